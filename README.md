# Horley-JDD

Horley-JDD is the joint demosaic-denoise engine of a camera ISP, built as a
hard macro for ASAP7 with a 1.125 GHz core clock. It runs a fixed network of
four 3x3 convolution layers with 16 hidden channels over Bayer quads, one
image tile of 24 x 40 quads at a time, and returns the RGB of the central
16 x 32 quads. The macro holds 16 instances of one hardened tile
(`jdd_tile`) and the top level (`jdd_top`) with 14 SRAMs of 256 x 128 bits.
The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
integration notes in [doc/integration.rst](doc/integration.rst).

![Top-level placement](doc/images/jdd_top.png)

The picture shows the top's placement of run R-15, drawn by `make picture`
without routing or supply grid. The two tile rows (north in R0, south
mirrored) are outlined and labelled. The 14 SRAMs stand in seven pairs
across the band (bN kM is bank M of activation buffer N, w lo and w hi are
the weight SRAMs). Each pair's logic-channel cells are green, the
pass-through repeaters yellow, and the two pass-through register stages
cyan at the west and east pins. The quad packer and RGB streamer are
magenta, and the shuffle, reduction and requantizer red.

![Tile placement](doc/images/jdd_tile.png)

The tile's placement of run R-12 (the same layout as R-16), drawn by `make picture-tile`. Weight-piece
registers are green, the window yellow, compressor stages cyan, slot and
partial sum magenta, and clock gates and tree red. Every pin lies on the
south edge on M5.

## Status

The figures below come from a clean rebuild of commit b988428 (layouts
identical to run R-15), with the tile's typical view rebuilt at commit
a16110d, and from the release runs on it. Runs are those of [runs/runs.rst](runs/runs.rst); the rebuild and
its runs are recorded in [runs/clean_rebuild.rst](runs/clean_rebuild.rst).

Release 1.0 of the macro is built from commit a16110d (layouts identical to
run R-15, first built at commit bf2a352). Both levels are signed off: the
release runs R-18 (tile, 29 checks) and R-19 (top, 31 checks) end in
SIGNOFF PASS, and [signoff/pending](signoff/pending) is empty. The clean
rebuild's whole runs were R-16 (tile, SIGNOFF PASS) and R-17 (top), which
failed only TT slack on a tile view that the clean build had written from
the placed tile; that was fixed in a16110d before the release runs.

Release 1.0 contains the RTL, the bench and model, the constraints, the
flow that rebuilds both levels, the committed LEF and Liberty views in
`views/`, and the hand-off set that `make handoff` gathers: the top's GDS
with the tiles merged, LEF, Liberty at SS and FF, the netlists and SPEF of
both levels and the SDC of both modes. The integration notes say what the
chip must provide and what rests on estimates.

Closed:

- The RTL of every unit at full size, the bit-exact model and both
  testbenches, frozen at commit a6f2cb6. All five top runs pass bit for
  bit, with 99.6% of lines and 98.9% of branches covered.
- The interface in [doc/interface.rst](doc/interface.rst) gives every port
  with its clock, edge and budget in each mode, the APB wait states, the
  pass-through, the resets and the outcome wherever requests meet, each
  rule with the testbench scenario that checks it.
- A clean rebuild of both levels in 257 s and all 16 own checks in 151 s;
  the layouts and the committed views come out identical.
- Whole runs of the clean rebuild: tile R-16 SIGNOFF PASS; release runs
  R-18 and R-19 SIGNOFF PASS at both levels.
- Flat setup at the top: +23.5 ps at SS in the flow's own timing, from
  +4.4 ps (R-11), with hold at FF still +10.1 ps
  ([runs/setup_margin.rst](runs/setup_margin.rst)).
- Scan shift checks every chain's order flop by flop, with the QN
  inversions, and each chain's length on its own; it fails when two flops
  of a chain are swapped or one flop moves between chains.
- Committed views in `views/` (the top's LEF and Liberty at SS and FF, the
  tile's LEF), compared with each rebuild by sign-off. `make handoff`
  gathers GDS with the tiles merged, LEF, Liberty, netlists, SPEF and SDC.
- The top's Liberty read against the port budgets: every margin positive
  at SS and FF ([runs/handoff_views.rst](runs/handoff_views.rst)).

Open:

- The plan's size estimates are missed: the tile has 8,017 cells against
  25,000 at the largest accepted `TILE_INPUT_CHANNELS` (4), and the top
  23,244 against 20,000. The function is neither padded nor cut.
- Three top mutants survive sign-off's mutants check
  ([doc/design_review.rst](doc/design_review.rst), "Surviving Mutants").
  26 and 99 are proved unobservable from reset by induction proofs of
  miters (`make mutant-induction`; 99 for `pclk` of at least two `clk`
  periods), since the equivalence tool gives no answer on them
  (`make mutant-proofs` fails). 27 is observable, as 12 cycles more per
  tile, and is not yet killed: the exact tile-period check that kills it
  is not in the committed bench.
- A quad accepted at the port in the cycle in which the run enable is
  cleared may be discarded with the partial tile, even when it was the
  tile's last quad (`quad_ready` stays high for one cycle after the clear).
  The interface states this rule and the `tile_boundary` scenario checks
  it; the RTL stays frozen.
- Top-level timing, power and IR rest on the typical-only SRAM model and
  are estimates. The DRC check leaves 140,218 markers in 13 rules that
  stock blocks break too unjudged, on 379 of 1,892 windows.
- The scan shift test runs at zero delay, and its order reference is traced
  from the flow's own clock-tree database.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV | 889 ps | tile +13.4 ps, top +28.5 ps setup slack | R-18, R-19 release |
| Hold at FF | 0 ps | tile +11.4 ps, top +9.7 ps | R-18, R-19 release |
| Hold at TT | 0 ps | tile +19.3 ps, top +16.3 ps | R-18, R-19 release |
| Flat timing across both levels | positive | setup +23.5 ps (SS), hold +10.1 ps (FF) | `make timing-flat`, clean rebuild |
| Throughput | at most 22 cycles per quad | 20.771 | workload run, R-19 |
| Skew in the core domain, flat | 100 ps | 51.1 ps (SS), 37.5 ps (FF) over 35,587 sinks | `make timing-flat`, clean rebuild |
| Path group shuffle to tile | positive | +137.1 ps setup (SS), +55.3 ps hold (FF) | `make timing-flat`, clean rebuild |
| Path group tile to reduction | positive | +114.9 ps setup (SS), +51.8 ps hold (FF) | `make timing-flat`, clean rebuild |
| Path group pass-through | positive | +71.2 ps setup (SS), +10.4 ps hold (FF) | `make timing-flat`, clean rebuild |
| SLVT share | 28% of cells | tile 15.2%, top 23.8% | `make timing-targets`, clean rebuild |
| Tile utilization | 57 to 62% | 60.1% routed | `make check-tile-final` |
| Channels between tiles | at most 10 um | 8.208 um | `make check-top-floorplan` |
| Outline | about 4:1, at most 183,370 um2 | 853.2 x 214.92 um, 3.97:1, 183,369.7 um2 | R-19 goals |
| Tile outline | at most 2,831.4 um2 | 98.928 x 28.62 um, 2,831.3 um2 | R-18 goals |
| Static IR, tile share | 1% | 0.086% | R-18 release |
| Static IR, top share | 2% | 0.77% (VDD), 0.64% (VSS), 40 um feed points | R-19 release |
| Power, workload at TT | none | 56.7 mW, SRAMs estimated | R-19 release |
| Cells, tile | estimate 25,000 | 8,017 | R-18 |
| Cells, top | estimate 20,000 | 23,244 | R-19 |

## Test

`bash .ci/run` installs what the tests use and runs `make ci`, which is the
test command. It runs the model's tests, the floorplan check cases, the
four-state reset check and its fault case, the tile flow through scan
stitching with its floorplan check and equivalence proof, the routed tile
whose views the top's early run reads, `signoff run --early` at both levels, and `signoff run --only lock,design,bench,coverage,mutants`
at both levels.

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges every level
  (`signoff run signoff/jdd_tile.toml`, then `signoff/jdd_top.toml`);
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step;
- OpenROAD and KLayout (pictures, GDS merge), ImageMagick (picture
  palettes), Verilator, and Python 3 with NumPy and pytest.

## Build

`make tile` builds the tile to GDS, `make tile-abstract` writes its views
for the top, `make top-gds` builds the top and `make top-views` writes its
LEF and Liberty. `make views` rebuilds the committed views in `views/`.
`make signoff` does all of that and then runs the own checks and one whole,
recorded sign-off run a level; `make signoff-release` follows it with the
release runs. `make handoff` collects the hand-off set in `build/handoff/`.
Each stage saves its database under `build/<level>/` and is redone when its
inputs' content changes. [DEVELOPERS.md](DEVELOPERS.md) says how to set up
the build folder and what follows a layout change. `make ci` is the
integration test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top and tile testbenches |
| `model/` | Bit-exact Python model, its tests and the vector generator |
| `tests/` | Generated vectors, floorplan check cases, reset and scan checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Stage scripts and settings by level |
| `tools/` | Everything that names the tools |
| `scripts/` | The project's own checks |
| `signoff/`, `designs/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Specification, interface, review, integration notes |
| `runs/` | Run table and run records |
| `views/` | Committed LEF and Liberty views, generated by `make views` |
