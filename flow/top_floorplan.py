#!/usr/bin/env python3
# =============================================================================
# top_floorplan.py
# Top outline, tile slots and SRAM row
# =============================================================================

import argparse
import json
import math
import sys

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------


def read_macro(lef_files, name):
    for lef_file in lef_files:
        master = None
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master == name and len(words) >= 4 and words[0] == "SIZE":
                    return float(words[1]), float(words[3])
    sys.exit(f"top_floorplan: no macro {name} in {' '.join(lef_files)}")


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def microns(value):
    return round(value, 4)


# Free tracks per micron of height, from PITCH:SHARE for each layer.
def tracks_per_micron(layers):
    return sum(float(share) / float(pitch) for pitch, share in (layer.split(":") for layer in layers))


# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--tile-channel", type=float, required=True)
    parser.add_argument("--edge-margin", type=float, required=True)
    parser.add_argument("--band-wires", type=int, required=True)
    parser.add_argument("--sram-tracks", nargs="+", required=True, metavar="PITCH:SHARE")
    parser.add_argument("--strip-tracks", nargs="+", required=True, metavar="PITCH:SHARE")
    parser.add_argument("--route-fill", type=float, required=True)
    parser.add_argument("--strip-min", type=float, required=True)
    parser.add_argument("--sram-channel", type=float, required=True)
    parser.add_argument("--pair-channels", type=float, nargs="+", metavar="WIDTH",
                        help="the channel of each pair, west to east, in place of --sram-channel")
    parser.add_argument("--sram-gap", type=float, required=True)
    parser.add_argument("--sram-order", nargs="+", required=True)
    parser.add_argument("--site-width", type=float, required=True)
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--x-step", type=float, required=True)
    parser.add_argument("--y-step", type=float, required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--json", required=True)
    options = parser.parse_args()

    tile_width, tile_height = read_macro([options.tile_lef], options.tile)
    sram_width, sram_height = read_macro([options.sram_lef], options.sram)

    # Tile row: columns on a pitch that keeps every tile's M5 pins on the
    # top's tracks and its edges on the site grid.
    for figure, value in (("tile width", tile_width), ("tile channel", options.tile_channel),
                          ("edge margin", options.edge_margin)):
        if abs(value / options.x_step - round(value / options.x_step)) > 1e-6:
            sys.exit(f"top_floorplan: {figure} {value} is not a multiple of {options.x_step} um")
    if abs(tile_height / options.row_height - round(tile_height / options.row_height)) > 1e-6:
        sys.exit(f"top_floorplan: tile height {tile_height} is not a whole number of rows")
    column_pitch = tile_width + options.tile_channel
    row_width = options.columns * tile_width + (options.columns - 1) * options.tile_channel
    die_width = row_width + 2 * options.edge_margin

    # Band: the east-west wires at the middle of the SRAM row run over the
    # SRAMs on M6 alone, and in the logic strips north and south of them on
    # M2, M4 and M6. Each layer counts with the share of its tracks that the
    # straps, rails and cell pins leave, and the router fills that to the
    # route fill. The strips carry what the SRAM row cannot, and are never
    # under the least height.
    needed_tracks = options.band_wires / options.route_fill
    sram_tracks = sram_height * tracks_per_micron(options.sram_tracks)
    wire_strips = (needed_tracks - sram_tracks) / tracks_per_micron(options.strip_tracks)
    strips = max(wire_strips, 2 * options.strip_min)
    band_height = snap_up(sram_height + strips, options.row_height)
    core_height = 2 * tile_height + band_height
    die_height = core_height + 2 * options.edge_margin

    core = [options.edge_margin, options.edge_margin,
            options.edge_margin + row_width, options.edge_margin + core_height]
    band = [core[0], core[1] + tile_height, core[2], core[3] - tile_height]

    # -------------------------------------------------------------------------
    # Tile slots
    # -------------------------------------------------------------------------

    # The north row is R0 with its pins at its south edge, the south row MX
    # with its pins at its north edge, so both face the band.
    tiles = []
    for column in range(options.columns):
        x = core[0] + column * column_pitch
        tiles.append(("north", column, x, band[3], "R0"))
        tiles.append(("south", column, x, core[1], "MX"))

    # -------------------------------------------------------------------------
    # SRAM row
    # -------------------------------------------------------------------------

    # Pairs stand back to back. In each pair the west SRAM is mirrored (MY),
    # so that both pin edges face the logic channel between them.
    if len(options.sram_order) % 2:
        sys.exit("top_floorplan: the SRAM order must hold whole pairs")
    pairs = len(options.sram_order) // 2
    pair_channels = options.pair_channels or [options.sram_channel] * pairs
    if len(pair_channels) != pairs:
        sys.exit(f"top_floorplan: {len(pair_channels)} channel widths for {pairs} SRAM pairs")
    for width in pair_channels:
        if abs(width / options.site_width - round(width / options.site_width)) > 1e-6:
            sys.exit(f"top_floorplan: channel {width} is not a whole number of sites")
    pair_x = [pair * (2 * sram_width + options.sram_channel + options.sram_gap) for pair in range(pairs)]
    if options.pair_channels:
        pair_x = [sum(2 * sram_width + width + options.sram_gap for width in pair_channels[:pair])
                  for pair in range(pairs)]
    sram_row_width = pair_x[-1] + 2 * sram_width + pair_channels[-1]
    sram_x0 = snap_down((core[0] + core[2]) / 2 - sram_row_width / 2, options.site_width)
    sram_y = snap_down((band[1] + band[3]) / 2 - sram_height / 2, options.y_step)
    if sram_y - band[1] < options.strip_min or band[3] - sram_y - sram_height < options.strip_min:
        sys.exit("top_floorplan: the SRAM row leaves a logic strip under the least height")

    srams = []
    channels = []
    for pair in range(pairs):
        west_x = sram_x0 + pair_x[pair]
        east_x = west_x + sram_width + pair_channels[pair]
        srams.append((options.sram_order[2 * pair], west_x, sram_y, "MY"))
        srams.append((options.sram_order[2 * pair + 1], east_x, sram_y, "R0"))
        channels.append([west_x + sram_width, sram_y, east_x, sram_y + sram_height])
    sram_row = [sram_x0, sram_y, sram_x0 + sram_row_width, sram_y + sram_height]

    # -------------------------------------------------------------------------
    # Results
    # -------------------------------------------------------------------------

    die = [0.0, 0.0, die_width, die_height]
    figures = {
        "tile_um": [tile_width, tile_height],
        "sram_um": [sram_width, sram_height],
        "tile_channel_um": options.tile_channel,
        "edge_margin_um": options.edge_margin,
        "tile_row_width_um": microns(row_width),
        "tile_column_x_um": [microns(x) for row, _, x, _, _ in tiles if row == "north"],
        "band_wires": options.band_wires,
        "band_tracks_needed": round(needed_tracks),
        "band_tracks_over_srams": round(sram_tracks),
        "band_strip_tracks_per_um": microns(tracks_per_micron(options.strip_tracks)),
        "band_strips_um": microns(wire_strips),
        "band_height_um": microns(band_height),
        "die_um": [microns(value) for value in die],
        "core_um": [microns(value) for value in core],
        "band_um": [microns(value) for value in band],
        "die_area_um2": microns(die_width * die_height),
        "aspect_ratio": microns(die_width / die_height),
        "sram_row_um": [microns(value) for value in sram_row],
        "sram_channel_um": options.sram_channel,
        "sram_pair_channels_um": pair_channels,
        "sram_channels_um": [[microns(value) for value in box] for box in channels],
        "logic_strip_um": [microns(sram_y - band[1]), microns(band[3] - sram_y - sram_height)],
    }
    with open(options.json, "w") as json_file:
        json.dump(figures, json_file, indent=2)
        json_file.write("\n")

    with open(options.tcl, "w") as tcl_file:
        tcl_file.write(f"set die_area  {{{' '.join(f'{v:.4f}' for v in die)}}}\n")
        tcl_file.write(f"set core_area {{{' '.join(f'{v:.4f}' for v in core)}}}\n")

    with open(options.plan, "w") as plan:
        plan.write(f"set band_box {{{' '.join(f'{v:.4f}' for v in band)}}}\n")
        for row, column, x, y, orient in tiles:
            plan.write(f"set tile_slot({row},{column}) {{{x:.4f} {y:.4f} {orient}}}\n")
        for label, x, y, orient in srams:
            plan.write(f"set sram_slot({label}) {{{x:.4f} {y:.4f} {orient}}}\n")

    print(f"top_floorplan: die {die_width:.3f} x {die_height:.3f} um "
          f"({die_width / die_height:.2f}:1), band {band_height:.2f} um "
          f"({options.band_wires} wires: {needed_tracks:.0f} tracks, {sram_tracks:.0f} over the SRAMs, "
          f"strips {wire_strips:.1f} um), "
          f"SRAM row {sram_row_width:.2f} um from x {sram_x0:.3f}")


if __name__ == "__main__":
    main()
