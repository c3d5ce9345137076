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

Release 1.1 is the current release. It is a functional ECO on the routed
top of release 1.0 that keeps every quad transferred at the port when the
run enable is cleared: `quad_ready` now falls on the `clk` edge that takes
the clearing write, the quad transferred on that edge is written, and a
tile whose last quad was transferred is kept. In 1.0 such a quad, even a
tile's last, could be discarded with the partial tile. The tile is the
same as in 1.0. The figures below come from the layouts of commit 67a573b
and from runs R-20 to R-36 of [runs/runs.rst](runs/runs.rst); R-33 to R-35
ran at commit 29c73ad and R-36 at 2ae1818, whose layouts are the same.

Verdicts of release 1.1:

| Level | Run | Verdict |
|---|---|---|
| `jdd_tile` | R-21, whole run | SIGNOFF PASS, 28 checks |
| `jdd_tile` | R-32, release run | SIGNOFF PASS, 29 checks |
| `jdd_top` of 1.1 (`signoff/jdd_top_eco.toml`), ECO R-30 | R-31, whole run | SIGNOFF PASS, 31 checks |
| `jdd_top` of 1.1, ECO R-30 | R-33, release run | SIGNOFF PASS, 32 checks |
| `jdd_tile` and `jdd_top` of 1.1, clean clone | R-34 and R-35, whole runs of `make signoff` | SIGNOFF PASS, 28 and 31 checks |
| `jdd_top` of 1.1, earlier ECO R-26 | R-27, whole run | SIGNOFF FAIL: routing, 1 corner-spacing fault on M2 at a rerouted net |
| `jdd_top` of 1.0 | committed views against the rebuild (`--only rebuilt`) | PASS |
| Own checks on the 1.1 top | `make signoff-checks-eco`, 20 checks | all pass |

Both release runs of 1.1 passed: the tile's R-32 and the top's R-33, on
the layout of R-30 rebuilt by make with equal MD5 sums. Those of 1.0 were
R-18 and R-19, both SIGNOFF PASS.

The ECO ([runs/eco.rst](runs/eco.rst)) is the stage `make eco-run`
(`flow/eco.py`). It takes the next-state logic of the eight changed
registers from a synthesis of the patched RTL, cut at every net that the
released netlist already computes, with each cut proved by a solver. Its
figures are given in the following table.

| ECO figure | Value | Goal |
|---|---|---|
| Cells added | 31 (26 gates, 4 isolation buffers, 1 repair buffer) | at most 40 |
| Released cells replaced | 5 gates left without loads | listed in the frozen table |
| Released cells moved | 0 | 0 |
| Nets rerouted | 80, every other wire held with its patches, port nets kept 0.3 um clear | at most 100 |
| New path to `quad_ready` (from the run-enable register) | +198.9 ps setup SS, +83.2 ps hold FF | positive |
| New paths to the sequencer | +136.1 ps setup SS, +32.4 ps hold FF | positive |
| New path to `fill_write` | +579.2 ps setup SS, +34.6 ps hold FF | positive |
| `quad_ready` arc against 1.0 | +0.40 ps SS, +0.19 ps FF | within 10 ps |
| Other Liberty arcs against 1.0 | at most 1.09 ps (SS), 0.36 ps (FF); no capacitance moved beyond 0.005 fF | within 1.5 ps, 0.005 fF, 0.1% |

The release contains the RTL and bench of 1.0 with the patches in `eco/`
that make applies to a copy, the ECO stage and its sign-off configuration
with a `[frozen]` table, the 1.1 views committed in `eco/views/`, and the
1.1 hand-off set from `make handoff` (`make handoff-1.0` gathers 1.0's).
The interface gives the 1.1 rule and what 1.0 did, and the integration
notes what changed at the ports.

Closed:

- The RTL of every unit at full size, the bit-exact model and both
  testbenches. The released RTL stays frozen at commit a6f2cb6; 1.1
  changes it only through `eco/rtl.patch`. All five top runs pass bit for
  bit on 1.1.
- Mutant 27 is killed: the workload run requires exactly two tile periods
  of 10,635 cycles ([runs/mutant27.rst](runs/mutant27.rst), R-20).
- The patched bench checks the 1.1 rule in `tile_boundary` with the last
  quad one edge before, on and after the edge that takes the clearing
  write, at both latencies of the request synchronizer. It fails on the
  1.0 RTL and on a copy that only gates `quad_ready`
  (`make eco-bench-on-1.0`, `make eco-bench-ready-only`).
- Flat timing of the 1.1 top: +23.3 ps setup at SS, +9.9 ps hold at FF in
  mode func, every path group positive, skew 52.4 ps (SS) and 37.5 ps (FF).
- Scan shift and order on all 17 chains and the four-state reset check
  pass on the 1.1 top; the ECO added no flop.
- The 1.1 top is signed off: its whole run R-31 on the ECO R-30 ends in
  SIGNOFF PASS, with frozen, equivalence, bench, gate simulation, mutants,
  slack (+28.5 ps setup at SS, +9.7 ps hold at FF), DRC and routing among
  its 31 checks.
- Sign-off's frozen check against the released layout: ports, pins, pin
  order, outline, clock tree and placement are as in 1.0 (R-31).
- The arc-by-arc Liberty comparison with 1.0 passes at SS and FF: only
  `quad_ready` moves, and every other arc by at most 1.09 ps
  (`make eco-liberty-compare`, R-30).
- `make signoff` rebuilds the tile, the 1.0 top and the ECO, runs the own
  checks on the 1.1 top, a whole sign-off of the tile and of the 1.1 top,
  and holds 1.0's rebuild to its committed views. Run from a clean clone of
  commit 29c73ad it ended with every step passing (R-34, R-35) in about two
  hours, and its DEF, netlists and views equal those of the working build
  ([runs/clean_rebuild.rst](runs/clean_rebuild.rst)).

Open:

- The plan's size estimates are missed: the tile has 8,017 cells against
  25,000 at the largest accepted `TILE_INPUT_CHANNELS` (4), and the top
  23,244 (1.0 synthesis) against 20,000. The function is neither padded
  nor cut.
- Two top mutants survive sign-off's mutants check, 26 and 99. They are
  proved unobservable from reset by induction proofs of miters
  (`make mutant-induction`; 99 for `pclk` of at least two `clk` periods),
  since the equivalence tool gives no answer on them (`make mutant-proofs`
  fails). Sign-off's mutants check on the 1.1 RTL leaves the same two.
- The ECO's goals on added cells and rerouted nets were set after a trial
  route. The whole runs R-25 and R-27 of earlier ECO layouts failed on
  spacing faults at new wires, because the held wires had lost their
  patches in the routing session ([runs/eco.rst](runs/eco.rst)).
- Top-level timing, power and IR rest on the typical-only SRAM model and
  are estimates. The DRC check leaves 140,226 markers (R-31, R-33, R-35)
  in 13 rules that stock blocks break too, which it does not judge: 8 more
  of rule V5.M6.AUX.2 than 1.0's 140,218, and every marker that differs
  from 1.0 lies on a net that the ECO rerouted (`make drc-markers`, R-36). The chip's DRC with real SRAM
  layouts decides on them.
- The scan shift test runs at zero delay, and its order reference is traced
  from the flow's own clock-tree database of 1.0.

## Targets

The targets of release 1.1 were measured on the tile's whole run R-21, the
1.1 top's whole run R-31 and the own checks on the 1.1 top (R-30).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV | 889 ps | tile +13.4 ps, top +28.5 ps setup slack | R-21, R-31 |
| Hold at FF | 0 ps | tile +11.4 ps, top +9.7 ps | R-21, R-31 |
| Flat timing across both levels | positive | setup +23.3 ps (SS), hold +9.9 ps (FF) | `make timing-flat` on 1.1, R-30 |
| Throughput | at most 22 cycles per quad, exactly 2 tile periods of 10,635 cycles | 20.771, 21,270 cycles | workload run, R-31 |
| Skew in the core domain, flat | 100 ps | 52.4 ps (SS), 37.5 ps (FF) over 35,587 sinks | `make timing-flat` on 1.1, R-30 |
| Path group shuffle to tile | positive | +137.1 ps setup (SS), +55.3 ps hold (FF) | `make timing-flat` on 1.1, R-30 |
| Path group tile to reduction | positive | +114.9 ps setup (SS), +51.6 ps hold (FF) | `make timing-flat` on 1.1, R-30 |
| Path group pass-through | positive | +66.0 ps setup (SS), +9.9 ps hold (FF) | `make timing-flat` on 1.1, R-30 |
| SLVT share | 28% of cells | tile 15.2%, top 23.7% | `make timing-targets` on 1.1, R-30 |
| Tile utilization | 57 to 62% | 60.1% routed | `make check-tile-final` |
| Channels between tiles | at most 10 um | 8.208 um | `make check-top-floorplan` |
| Outline | about 4:1, at most 183,370 um2 | 853.2 x 214.92 um, 3.97:1, 183,369.7 um2 | frozen as in 1.0, R-31 |
| Tile outline | at most 2,831.4 um2 | 98.928 x 28.62 um, 2,831.3 um2 | R-21 goals |
| Static IR, tile share | 1% | 0.086% | R-21 |
| Static IR, top share | 2% | passed (R-31 ir check) | R-31 |
| Power, workload at TT | none | 56.7 mW, SRAMs estimated | R-31 |
| ECO size | at most 40 cells added, 100 nets rerouted, no cell moved | 31 added, 5 replaced, 80 nets, none moved | R-30, frozen check of R-31 |
| Cells, tile | estimate 25,000 | 8,017 | R-21 |
| Cells, top | estimate 20,000 | 23,405 in the synthesis of the 1.1 RTL | R-31 |

## Test

`bash .ci/run` installs what the tests use and runs `make ci`, which is the
test command. It runs the model's tests, the floorplan check cases, the
four-state reset check and its fault case, the tile flow through scan
stitching with its floorplan check and equivalence proof, the routed tile
whose views the top's early run reads, `signoff run --early` at both levels, and `signoff run --only lock,design,bench,coverage,mutants`
at both levels. For release 1.1 it also runs the Liberty comparison's
cases and `signoff run --only lock,design,bench,mutants` on the 1.1 top,
whose sources it patches first.

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges every level
  (`signoff run signoff/jdd_tile.toml`, then `signoff/jdd_top.toml`);
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step;
- OpenROAD and KLayout (pictures, GDS merge, and the ECO, which runs in
  OpenROAD's Python), the Z3 solver (the ECO's proofs of equal nets),
  `patch`, ImageMagick (picture palettes), Verilator, and Python 3 with
  NumPy and pytest.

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

Release 1.1 adds the ECO stages of the following table, which start from
the released routed top and leave its build as it is.

| Stage | Target | Script | Result |
|---|---|---|---|
| Patched sources | `make eco-source` | `eco/rtl.patch`, `eco/tb.patch` | `build/eco/src/` |
| Synthesis of the patched RTL | `make eco-synth` | synthesis script of the top | `build/eco/synth.v` |
| ECO | `make eco-run` | `flow/eco.py`, `flow/eco_netlist.py` | `build/eco/eco.def`, `eco_report.json` |
| Final views | `make eco-final`, `make eco-gds` | `flow/eco_final.tcl`, `flow/stream.py` | database, DEF, netlist, SPEF, GDS |
| Timing views | `make eco-views`, `make eco-views-update` | `flow/abstract.tcl` | `build/eco/views/`, `eco/views/` |
| New paths | `make eco-paths` | `scripts/eco_paths.tcl` | slack of the new paths, `quad_ready` arc |
| Liberty against 1.0 | `make eco-liberty-compare` | `scripts/compare_liberty.py` | arc-by-arc comparison |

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
| `views/` | Committed LEF and Liberty views of 1.0, generated by `make views` |
| `eco/` | Release 1.1: RTL and bench patches, changed registers, committed views |
