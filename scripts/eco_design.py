#!/usr/bin/env python3
# =============================================================================
# eco_design.py
# Design description of the ECO top from the released one
# =============================================================================

import argparse
import json
import sys


def moved(path, source_dir):
    if path.startswith(("rtl/", "tb/")):
        return f"{source_dir}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="released design description")
    parser.add_argument("--source-dir", required=True, help="folder holding the patched rtl/ and tb/")
    parser.add_argument("--add", nargs="*", default=[], metavar="FILE",
                        help="new files of the patch, listed before the top's file wherever it stands")
    parser.add_argument("--top-file", default="rtl/jdd_top.sv")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    source_dir = arguments.source_dir.rstrip("/")
    for key in ("files", "bench"):
        files = design[key] if key == "files" else design["bench"]["files"]
        if arguments.top_file in files:
            at = files.index(arguments.top_file)
            files[at:at] = arguments.add
    design["files"] = [moved(path, source_dir) for path in design["files"]]
    design["bench"]["files"] = [moved(path, source_dir) for path in design["bench"]["files"]]

    unmoved = [path for path in design["files"] + design["bench"]["files"]
               if not path.startswith(source_dir + "/")]
    if unmoved:
        print(f"eco design: files outside rtl/ and tb/: {' '.join(unmoved)}")
        return 1

    with open(arguments.out, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")
    print(f"eco design: {arguments.out} from {arguments.design}, "
          f"{len(design['files'])} RTL and {len(design['bench']['files'])} bench files in {source_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
