# =============================================================================
# test_check_floorplan.py
# Floorplan checker on small cases and the built tile
# =============================================================================

import filecmp
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECKER = os.path.join(ROOT, "scripts", "check_floorplan.py")
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")
GENERATOR = os.path.join(CASES, "generate.py")
TILE_BUILD = os.path.join(ROOT, "build", "tile")


def run_checker(*arguments):
    result = subprocess.run([sys.executable, CHECKER, *arguments], cwd=ROOT,
                            capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def item_status(output):
    status = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] in ("PASS", "FAIL"):
            status[words[1]] = words[0]
    return status


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

# Name, level, layout, settings folder, options, failing item, text of its
# message. A good case has no failing item.
CASE_TABLE = [
    ("tile_good_placed",       "tile", "tile_good",            "flow",    [],                              None,                ""),
    ("tile_good_final",        "tile", "tile_good",            "flow",    ["--stage", "final", "--stitched"], None,             ""),
    ("tile_unstitched",        "tile", "tile_unstitched",      "flow",    [],                              None,                ""),
    ("tile_unstitched_flag",   "tile", "tile_unstitched",      "flow",    ["--stitched"],                  "chains",            "unstitched"),
    ("tile_pin_side",          "tile", "tile_pin_side",        "flow",    [],                              "pin-sides",         "partial_sum[3] is on the north edge"),
    ("tile_pin_order",         "tile", "tile_pin_order",       "flow",    [],                              "pin-sides",         "window_data[11] at x 6.000 does not follow window_data[10]"),
    ("tile_not_scan",          "tile", "tile_not_scan",        "flow",    [],                              "chains",            "window_reg_5 is DFFHQNx1_ASAP7_75t_L, not a scan flip-flop"),
    ("tile_scan_enable",       "tile", "tile_scan_enable",     "flow",    [],                              "chains",            "window_reg_2/SE is on window_shift"),
    ("tile_broken_chain",      "tile", "tile_broken_chain",    "flow",    ["--stitched"],                  "chains",            "window_reg_4 is on no chain"),
    ("tile_utilization",       "tile", "tile_utilization",     "flow",    [],                              "utilization",       "67.6% is outside 51.8 to 60.8%"),
    ("tile_utilization_final", "tile", "tile_good",            "flow",    ["--utilization-window", "60", "62"], "utilization",  "58.7% is outside 60.0 to 62.0%"),
    ("tile_keep_out",          "tile", "tile_keep_out",        "flow",    [],                              "keep-outs",         "sum_adder_0 (FAx1_ASAP7_75t_L) at (18.000 3.900 19.458 4.170) leaves the core"),
    ("tile_high_wire",         "tile", "tile_high_wire",       "flow",    [],                              "routing-layers",    "net window_shift is routed on M6, above M5"),
    ("tile_supply_m6",         "tile", "tile_supply_m6",       "flow",    [],                              "routing-layers",    "supply VDD on M6, above M5"),
    ("tile_settings_m7",       "tile", "tile_good",            "flow_m7", [],                              "routing-layers",    "tile.place SIGNAL_LAYERS=M2-M7 tops out at M7, not M5"),
    ("tile_unrouted_final",    "tile", "tile_unrouted",        "flow",    ["--stage", "final", "--stitched"], "routing-layers", "the final layout has no signal routing"),
    ("top_good",               "top",  "top_good",             "flow",    ["--stitched"],                  None,                ""),
    ("top_tile_orientation",   "top",  "top_tile_orientation", "flow",    ["--stitched"],                  "macro-orientation", "tile tile_0_0 in the south row is N, not MX (FS)"),
    ("top_sram_orientation",   "top",  "top_sram_orientation", "flow",    ["--stitched"],                  "macro-orientation", "SRAM pair 4 (sram_6, sram_7) is N/FN, not MY/R0 (FN/N)"),
    ("top_channel",            "top",  "top_channel",          "flow",    ["--stitched"],                  "macro-orientation", "between tiles tile_3_1 and tile_4_1 is 12.000 um"),
    ("top_keep_out",           "top",  "top_keep_out",         "flow",    ["--stitched"],                  "keep-outs",         "chain_16_tail (SDFHx1_ASAP7_75t_L) at (129.500 52.000 130.850 52.270) overlaps the keep-out of sram_6"),
    ("top_pin_side",           "top",  "top_pin_side",         "flow",    ["--stitched"],                  "pin-sides",         "pin rgb_valid is on the north edge, not the east edge"),
    ("top_pass_height",        "top",  "top_pass_height",      "flow",    ["--stitched"],                  "pin-sides",         "pass_in_valid/pass_in_data span is centred -18.000 um from the band centre"),
    ("top_channel_rows",       "top",  "top_channel_rows",     "flow",    ["--stitched"],                  "keep-outs",         "channel between tiles tile_2_1 and tile_3_1 (94.000 94.000 102.000 106.000) is 0% blocked, and rows run through it"),
    ("top_chain_tile",         "top",  "top_chain_tile",       "flow",    ["--stitched"],                  "chains",            "chain 3 passes 0 tiles, not 1"),
]

# The compact levels are held to the released levels' rules, with settings
# that take the released ones by reference. A good case passes only when the
# references are read, since a level without place settings fails its
# routing layers.
COMPACT_TABLE = [
    ("tile_compact_good_placed", "tile_compact", "tile_good",        "flow",            [],                                 None,             ""),
    ("tile_compact_good_final",  "tile_compact", "tile_good",        "flow",            ["--stage", "final", "--stitched"], None,             ""),
    ("tile_compact_pin_side",    "tile_compact", "tile_pin_side",    "flow",            [],                                 "pin-sides",      "partial_sum[3] is on the north edge"),
    ("tile_compact_utilization", "tile_compact", "tile_utilization", "flow",            [],                                 "utilization",    "67.6% is outside 51.8 to 60.8%"),
    ("tile_compact_settings_m7", "tile_compact", "tile_good",        "flow_compact_m7", [],                                 "routing-layers", "tile_compact.place SIGNAL_LAYERS=M2-M7 tops out at M7, not M5"),
    ("top_compact_good",         "top_compact",  "top_good",         "flow",            ["--stitched"],                     None,             ""),
    ("top_compact_chain_tile",   "top_compact",  "top_chain_tile",   "flow",            ["--stitched"],                     "chains",         "chain 3 passes 0 tiles, not 1"),
]
CASE_TABLE += COMPACT_TABLE

# The low-power levels take the compact levels' settings, which take the
# released ones. A good case passes only when all three files are read.
LOW_POWER_TABLE = [
    ("tile_low_power_good_placed", "tile_low_power", "tile_good",      "flow",              [],                                 None,             ""),
    ("tile_low_power_good_final",  "tile_low_power", "tile_good",      "flow",              ["--stage", "final", "--stitched"], None,             ""),
    ("tile_low_power_pin_side",    "tile_low_power", "tile_pin_side",  "flow",              [],                                 "pin-sides",      "partial_sum[3] is on the north edge"),
    ("tile_low_power_settings_m7", "tile_low_power", "tile_good",      "flow_low_power_m7", [],                                 "routing-layers", "tile_low_power.place SIGNAL_LAYERS=M2-M7 tops out at M7, not M5"),
    ("top_low_power_good",         "top_low_power",  "top_good",       "flow",              ["--stitched"],                     None,             ""),
    ("top_low_power_chain_tile",   "top_low_power",  "top_chain_tile", "flow",              ["--stitched"],                     "chains",         "chain 3 passes 0 tiles, not 1"),
]
CASE_TABLE += LOW_POWER_TABLE


@pytest.mark.parametrize("name, level, layout, flow, options, failing, message", CASE_TABLE,
                         ids=[case[0] for case in CASE_TABLE])
def test_case(name, level, layout, flow, options, failing, message):
    code, output = run_checker("--level", level,
                               "--def", os.path.join(CASES, layout + ".def"),
                               "--lef", os.path.join(CASES, "cells.lef"),
                               "--flow-dir", os.path.join(CASES, flow),
                               *options)
    status = item_status(output)
    assert "SUMMARY" in output, output

    if failing is None:
        assert code == 0, output
        assert set(status.values()) == {"PASS"}, output
    else:
        assert code != 0, output
        assert status.pop(failing) == "FAIL", output
        assert set(status.values()) == {"PASS"}, output
        assert message in output, output


def test_case_missing_layout():
    code, output = run_checker("--level", "tile",
                               "--def", os.path.join(CASES, "absent.def"),
                               "--lef", os.path.join(CASES, "cells.lef"),
                               "--flow-dir", os.path.join(CASES, "flow"))
    assert code != 0, output
    assert set(item_status(output).values()) == {"FAIL"}, output
    assert "not built" in output


# A compact level whose settings file is missing can't be judged
def test_case_compact_without_settings():
    code, output = run_checker("--level", "tile_compact",
                               "--def", os.path.join(CASES, "tile_good.def"),
                               "--lef", os.path.join(CASES, "cells.lef"),
                               "--flow-dir", os.path.join(CASES, "flow_m7"))
    assert code != 0, output
    assert set(item_status(output).values()) == {"FAIL"}, output
    assert "cannot run" in output and "tile_compact.mk" in output, output


# A low-power level whose compact settings file is missing can't be judged
def test_case_low_power_without_compact_settings():
    code, output = run_checker("--level", "tile_low_power",
                               "--def", os.path.join(CASES, "tile_good.def"),
                               "--lef", os.path.join(CASES, "cells.lef"),
                               "--flow-dir", os.path.join(CASES, "flow_m7"))
    assert code != 0, output
    assert set(item_status(output).values()) == {"FAIL"}, output
    assert "cannot run" in output and "tile_compact.mk" in output, output


def test_case_files_match_generator(tmp_path):
    subprocess.run([sys.executable, GENERATOR, "--folder", str(tmp_path)], check=True,
                   capture_output=True, text=True)
    generated = sorted(os.path.relpath(os.path.join(folder, file), tmp_path)
                       for folder, _, files in os.walk(tmp_path) for file in files)
    assert generated, "the generator wrote nothing"
    for file in generated:
        committed = os.path.join(CASES, file)
        assert os.path.isfile(committed), f"{file} is generated but not in {CASES}"
        assert filecmp.cmp(committed, os.path.join(tmp_path, file), shallow=False), \
            f"{file} differs from the generator's output"


# -----------------------------------------------------------------------------
# Built tile
# -----------------------------------------------------------------------------

def kit_lef():
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", "flow/platform.mk",
         "--eval", "print-lef: ; @echo $(TECH_LEF) $(SC_LEF)", "print-lef"],
        cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    return result.stdout.split()


# The placed tile, before and after its chain is stitched
@pytest.mark.parametrize("stage, options", [("place", []), ("stitch", ["--stitched"])])
def test_built_tile(stage, options):
    layout = os.path.join(TILE_BUILD, f"{stage}.def")
    assert os.path.isfile(layout), f"the tile is not built: {layout} is missing (make tile-{stage})"
    code, output = run_checker("--level", "tile", "--stage", "place",
                               "--def", layout,
                               "--lef", *kit_lef(),
                               "--flow-dir", os.path.join(ROOT, "flow"),
                               *options)
    print(output)
    assert code == 0, output
    assert set(item_status(output).values()) == {"PASS"}, output
