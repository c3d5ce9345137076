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

![Top-level layout](doc/images/jdd_top.png)

The picture shows the top's routed layout (run R-11) without its supply grid:
the north tile row in R0, the south row mirrored, the SRAM row in the
centre band, and the pins on their edges. It is drawn by `make picture`.

## Status

Both levels are signed off: the tile's whole run (R-12) and the top's
(R-14) end in SIGNOFF PASS, and [signoff/pending](signoff/pending) is
empty.

Closed:

- The RTL of every unit at full size, the bit-exact model and both
  testbenches. All five top runs pass bit for bit. The RTL is frozen at
  commit a6f2cb6, with 99.6% of lines and 98.9% of branches covered, and
  coverage runs in CI.
- Both levels placed, routed and streamed on the 4:1 floorplan, with 17
  scan chains at the top and one in the tile, each flushed by the
  project's scan shift simulation on the final netlists.
- The tile's whole sign-off run R-12: SIGNOFF PASS, setup +13.4 ps at SS,
  hold +11.4 ps at FF.
- The top's whole sign-off run R-13 on the layout R-11 passed every
  judged check but record, which failed only on its pending row with
  nothing left under it. With the row removed, the repeat run R-14 ends
  in SIGNOFF PASS: setup +14.4 ps at SS, hold +10.1 ps at FF, IR 0.77%
  (VDD) and 0.63% (VSS) fed at the 40 um points of the integration notes,
  power 56.7 mW. The DRC check leaves 141,359 markers in 13 rules that
  stock blocks break too unjudged.
- The project's own checks: floorplan, scan shift at both levels, the
  four-state reset check, flat timing of both levels in every mode and
  corner, the three path groups, skew, SLVT share, outline ratio and the
  supply feed points, each seen to fail on a bad input.
- `make signoff` rebuilds both levels, runs every own check and one whole
  sign-off run a level. `make handoff` gathers the hand-off set: GDS, LEF,
  Liberty at SS and FF, netlists, SPEF and SDC.

Open:

- The plan's size estimates are missed: the tile has 8,017 cells against
  25,000 at the largest accepted `TILE_INPUT_CHANNELS` (4), and the top
  23,244 against 20,000. The function is neither padded nor cut.
- Three top mutants survive, judged unobservable by reading but not
  proved: one inverted bit of the write data that the four slot loads
  cancel, a redundant guard in the sequencer, and the command registers'
  load condition, whose fields are held for two edges before the accept.
- Top-level timing, power and IR rest on the typical-only SRAM model and
  are estimates.
- The scan shift test checks shift only, with zero delay, and a chain's
  route through its tile is checked only by its length.

## Targets

The figures below come from the layouts built at commit 38b0a5a; no later
commit changes a stage's inputs. Runs are those of the table in
[runs/runs.rst](runs/runs.rst).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV | 889 ps | tile +13.4 ps, top +14.4 ps setup slack | R-12, R-14 sign-off |
| Hold at FF | 0 ps | tile +11.4 ps, top +10.1 ps | R-12, R-14 sign-off |
| Flat timing across both levels | positive | setup +4.4 ps (SS), hold +10.2 ps (FF) | `make timing-flat`, R-11 |
| Throughput | at most 22 cycles per quad | 20.771 | workload run |
| Skew in the core domain, flat | 100 ps | 48.7 ps (SS), 39.1 ps (FF) over 35,587 sinks | `make timing-flat`, R-11 |
| Path group shuffle to tile | positive | +109.3 ps setup (SS), +65.4 ps hold (FF) | `make timing-flat`, R-11 |
| Path group tile to reduction | positive | +103.7 ps setup (SS), +51.8 ps hold (FF) | `make timing-flat`, R-11 |
| Path group pass-through | positive | +51.3 ps setup (SS), +23.6 ps hold (FF) | `make timing-flat`, R-11 |
| SLVT share | 28% of cells | tile 15.2%, top 21.0% | `make timing-targets`, R-11 |
| Tile utilization | 57 to 62% | 60.13% | R-12 sign-off |
| Channels between tiles | at most 10 um | 8.208 um | `make check-top-floorplan` |
| Outline | about 4:1 | 853.2 x 214.92 um, 3.97:1 | `make timing-targets`, R-11 |
| Static IR, tile share | 1% | 0.086% | R-12 sign-off |
| Static IR, top share | 2% | 0.77% (VDD), 0.63% (VSS), 40 um feed points | R-13 sign-off |
| Cells, tile | estimate 25,000 | 8,017 | first synthesis, R-01 |
| Cells, top | estimate 20,000 | 23,244 | synthesis, R-13 sign-off |

## Test

`bash .ci/run` installs what the tests use and runs `make ci`, which is the
test command. It runs the model's tests, the floorplan check cases, the
four-state reset check and its fault case, the tile flow through scan
stitching with its floorplan check and equivalence proof, `signoff run
--early` at both levels, and `signoff run --only lock,design,bench,coverage,mutants`
at both levels.

The project needs these tools on the machine:

- `signoff`, the sign-off command, which judges every level
  (`signoff run signoff/jdd_tile.toml`, then `signoff/jdd_top.toml`);
- the synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), which also says which tool runs each
  step;
- OpenROAD and KLayout (pictures, GDS merge), Verilator, and Python 3 with
  NumPy and pytest.

## Build

`make tile` builds the tile to GDS, `make tile-abstract` writes its views
for the top, `make top-gds` builds the top and `make top-views` writes its
LEF and Liberty. `make signoff` does all of that and then runs the own
checks and the sign-off command at both levels, and `make handoff`
collects the hand-off set in `build/handoff/`. Each stage saves its database
under `build/<level>/` and is redone when its inputs' content changes.
`make ci` is the integration test.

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
