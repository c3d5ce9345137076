# Working on Horley-JDD

This note is for engineers who build, change or sign off the macro. The
design and its targets are in the [README](README.md), the tools and the
stage each one runs in [tools/README.rst](tools/README.rst).

## Build folder

Every result goes to `build/`, which is never committed. Make it a link to
a folder outside the checkout, so that a new checkout or a clean clone can
reuse or drop it at will:

```sh
mkdir -p /var/cache/horley-jdd/build
ln -sfn /var/cache/horley-jdd/build build
```

For a clean rebuild, point the link at a new, empty folder. A full build of
both levels needs about 4 GB there.

## Stages

Each stage of each level saves its database under `build/<level>/` with a
stamp that holds a hash of its inputs' content and settings. A stage is
redone when that content changes, never because of a file date, so a fresh
checkout over an existing build folder rebuilds nothing. Threads are pinned
(8 for synthesis and layout, 4 for flat timing and simulation, 8 for a
sign-off run), and a stage run again at the same count gives the same
result.

| Target | Result |
|---|---|
| `make tile-gds`, `make tile-abstract` | routed tile, its GDS, LEF and Liberty at SS, TT and FF |
| `make top-gds`, `make top-views` | routed top with the tiles merged, its LEF and Liberty at SS and FF |
| `make views` | the committed views rebuilt in `build/views/` |
| `make signoff-build` | all of the above |
| `make eco-source`, `make eco-synth` | the patched RTL and bench in `build/eco/src/`, their synthesis |
| `make eco-run` | the ECO on the released routed top: `build/eco/eco.def` and `eco_report.json` |
| `make eco-final`, `make eco-gds`, `make eco-views` | the ECO top's database, netlist, SPEF, GDS, LEF and Liberty in `build/eco/` |
| `make eco-views-update` | the ECO top's views copied to `eco/views/` |
| `make signoff-checks` | the project's own checks of release 1.0, listed in `scripts/signoff.mk` |
| `make signoff-checks-eco` | the same checks with the top's run on the ECO top |
| `make compact-source`, `make compact-design` | the compact RTL (1.1 with `compact/rtl.patch`) in `build/compact/src/`, and the compact levels' descriptions |
| `make tile_compact-gds`, `make top_compact-gds` | the compact tile and top to GDS in `build/tile_compact/` and `build/top_compact/` |
| `make compact-views`, `make compact-views-update` | the compact levels' LEF and Liberty in `build/compact/views/`, copied to `compact/views/` |
| `make compact-checks` | the own checks on the compact tile and top |
| `make band-count` | the east-west nets across the SRAM row of the placed 1.x and compact tops |
| `make signoff-build-compact` | both compact levels to GDS with their views |
| `make low-power-source`, `make low-power-design` | the low-power RTL (2.0 with `low_power/rtl.patch`) in `build/low_power/src/`, and the low-power levels' descriptions |
| `make tile_low_power-gds`, `make top_low_power-gds` | the low-power tile and top to GDS in `build/tile_low_power/` and `build/top_low_power/` |
| `make low-power-views`, `make low-power-views-update` | the low-power levels' LEF and Liberty in `build/low_power/views/`, copied to `low_power/views/` |
| `make low-power-checks` | the own checks on the low-power tile and top |
| `make low-power-liberty-compare` | the low-power levels' Liberty at SS and FF against the compact levels', every change in `build/low_power/liberty_compare/` and the largest of each kind shown, failing only where a view is missing, unreadable or lacks a pin, arc or table of the other |
| `make low-power-liberty-compare-broken` | the same compare on a copy of the low-power top's SS view without one pin, which it must refuse |
| `make signoff-build-low-power` | both low-power levels to GDS with their views, and the compact levels' final layouts that they keep |
| `make signoff` | build, own checks, whole recorded runs of the tile, the ECO top, the compact tile and top, the low-power tile and top, and the released top's committed views |
| `make signoff-release` | after `make signoff`, one release run of each of those six levels (`SIGNOFF_LEVELS` narrows the list) |
| `make signoff-released`, `make signoff-compact`, `make signoff-low-power` | the three parts of `make signoff` (1.x levels with the released top's views, 2.0's levels and 2.1's levels), for a rebuild split between clones of one commit |
| `make load-share`, `make load-share-missing-group` | the share of the workload's edges on which each register group of the 2.0 top and tile (0, 0) loads, with each group's power from the 2.0 layout, and its failing case |
| `make read-rule`, `make read-rule-broken` | the five locked top runs and the four mode-shift runs (`tests/low_power/read_rule_shift_tb.sv`) on the low-power RTL with the read-rule assertions, and the copies with one gate enable delayed by an edge, which they must refuse |
| `make low-power-power`, `make power-compare-low-power` | the low-power top's power by part, class and flavour on the workload at TT, and the table of 2.1 against 2.0 by part and tile |
| `make compact-power` | the compact top's power by part, class and flavour on the workload at TT |
| `make drc-markers`, `make drc-markers-compact` | sign-off's unjudged DRC markers of 1.1 against 1.0, and of 2.0 against 1.1 |
| `make equivalence-top` | the stitched netlist of a top (`EQUIV_TOP_LEVEL`, the compact top by default) proved against its RTL |
| `make handoff`, `make handoff-1.0`, `make handoff-2.0` | the hand-off set of release 1.1 in `build/handoff/`, of release 1.0 in `build/handoff-1.0/`, of release 2.0 in `build/handoff-2.0/` |
| `make handoff-2.1` | the hand-off set of release 2.1 in `build/handoff-2.1/`, from the low-power levels |
| `make picture`, `make picture-tile`, `make picture-compact` | the layout pictures in `doc/images/` |
| `make picture-low-power` | the low-power top's picture in `doc/images/`, with its 42 new clock gates ringed |
| `make ci` | the integration test that CI runs |

## After a layout change

- Run `make views-update` and commit `views/`, since sign-off compares the
  committed LEF and Liberty with each rebuild. For the compact levels run
  `make compact-views-update` and commit `compact/views/`, and for the
  low-power levels `make low-power-views-update` and `low_power/views/`.
- Run `make power-sources` if the top's straps moved, and commit
  `signoff/jdd_top.sources.toml`, or `make compact-power-sources` and
  `signoff/jdd_top_compact.sources.toml` for the compact top, or
  `make low-power-power-sources` and `signoff/jdd_top_low_power.sources.toml`
  for the low-power top.
- Redraw the pictures, and record the run in `runs/` with its commit.

## Sign-off

The `signoff` command judges each level against the locked limits in
`signoff/*.limits.toml`, which are never edited. Only one whole run goes at
a time, and every partial run gets its own `--out` folder. What is not met
goes into `signoff/pending` with its figure and reason, and the README says
which level is then not signed off.
