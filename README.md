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

The current release is 2.1, the low-power derivative of release 2.0. On
the locked workload at TT it draws 51.54 mW as sign-off counts it (R-68)
and 48.13 mW with every tile counted flat (R-66), against 55.93 mW and
52.37 mW for release 2.0, in the same outline and with the same pins.
Both of its levels are signed off (R-65, R-68), and again from clean
clones of one commit (R-73, R-76, R-77), from which every level of
releases 1.x, 2.0 and 2.1 was rebuilt and signed off (R-69 to R-84).

![Low-power top placement](doc/images/jdd_top_low_power.png)

The picture shows the placement of the low-power top of release 2.1,
drawn by `make picture-low-power` in the colours of the compact top's
picture in the section on release 2.0, with the 42 clock gates that 2.1
adds ringed in white.

## Status

Release 2.1 is the current release. It is the low-power derivative: the
engine of release 2.0, cycle for cycle and in the same outline, pins and
pin order, with 42 clock gates on 2,389 of the top's own flip-flops, for an
integrator whose power budget release 2.0 does not meet. On the locked
workload at TT it draws 51.54 mW as sign-off counts it (R-68), against
55.93 mW for 2.0 (R-54) and a goal of at most 53.0 mW, and 48.13 mW with
every tile counted flat (R-66), against 52.37 mW. The saving lies in the
top's own logic, 11.88 to 7.77 mW: gated flip-flops -2.96 mW, their clock
wires -0.89 mW, the gates and their buffers +0.10 mW
([runs/low_power_power.rst](runs/low_power_power.rst)). The groups were
chosen from the share of edges on which each one's 2.0 load condition is
true, measured on the workload before the RTL changed
([runs/load_share.rst](runs/load_share.rst), R-63). The RTL change is a
patch on the compact RTL (`low_power/rtl.patch`) that make applies to a
copy, and the specification's section on the derivative gives the gated
groups, their enables and load shares, and the read rule.

The layouts of release 2.1 are those of commit 986bab5, signed off in the
whole runs R-65 and R-68 on the working build, whose records are
[runs/low_power_closure.rst](runs/low_power_closure.rst) and
[runs/low_power_power.rst](runs/low_power_power.rst). `make signoff`,
run as its parts by release from clean clones of commit c88cbd6, rebuilt
the layouts of every release with equal MD5 sums and signed every level
off again, followed by the release runs of 2.1 (R-69 to R-84,
[runs/clean_rebuild_3.rst](runs/clean_rebuild_3.rst)).

Release 2.0 against release 2.1 (2.0 from the clean rebuild R-52 to R-56,
2.1 from R-64 to R-68):

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| Die and pins | 735.696 x 185.49 um, 136,464 um2 | the same, held by sign-off's frozen check |
| Setup slack at SS, tile and top | +37.0 ps, +24.2 ps | +35.6 ps, +47.0 ps |
| Hold slack at FF, tile and top | +12.1 ps, +9.2 ps | +12.0 ps, +8.6 ps |
| Flat timing, setup SS / hold FF | +26.2 ps / +9.8 ps | +30.9 ps / +8.7 ps |
| Skew at SS, registers / with the SRAM clock pins (limit 100 ps) | 35.0 ps / 84.9 ps | 53.8 ps / 99.9 ps |
| Power, workload at TT, as sign-off counts (SRAMs estimated) | 55.93 mW | 51.54 mW |
| Power, every tile flat (SRAMs estimated) | 52.37 mW | 48.13 mW |
| Tile, own sign-off run | 1.1849 mW | 1.1745 mW |
| Top's own logic, flat | 11.88 mW | 7.77 mW |
| SLVT share, tile and top | 16.1%, 23.6% | 12.1%, 6.4% |
| Static IR at the top, VDD / VSS | 0.90% / 1.25% | 0.74% / 0.81% |
| Cells in synthesis, top | 25,505 | 24,298 |

Verdicts of release 2.1:

| Level | Run | Verdict |
|---|---|---|
| `jdd_tile_low_power` | R-65, whole run, working build | SIGNOFF PASS, 29 checks |
| `jdd_top_low_power` | R-68, whole run, working build | SIGNOFF PASS, 31 checks, power goal met |
| `jdd_top_low_power` | R-67, whole run before the port buffer fix | SIGNOFF FAIL: electrical, `rgb_ready` without a port buffer |
| Own checks on both low-power levels | `make low-power-checks`, 21 checks, on the layouts of R-65 and R-68 | all pass |
| Both low-power levels, clean clone of c88cbd6 | R-72 own checks, R-73 tile whole run, R-75 tile release run, R-76 top whole run, R-77 top release run | 21 of 21 pass; SIGNOFF PASS, 29 and 30 checks; SIGNOFF PASS, 31 and 32 checks, 51.54 mW |
| Both compact levels, clean clone of c88cbd6 | R-69 own checks, R-70 and R-71 whole runs | 19 of 19 pass; SIGNOFF PASS, 28 and 30 checks |
| Release 1.x, clean clone of c88cbd6 | R-81 own checks, R-82 tile whole run, R-83 1.1 top whole run, R-84 1.0 `--only rebuilt` | 20 of 20 pass; SIGNOFF PASS, 28 and 31 checks; PASS |

Closed in release 2.1:

- The measurement before the RTL change: for each register group of the
  top and tile (0, 0), the share of the workload's edges on which its 2.0
  load condition or its readers' strobe is true, and its flip-flop and
  clock wire power from the 2.0 layout (`make load-share`, R-63). It
  estimated 3.96 mW over the whole run for the chosen groups; 3.75 mW net
  was found (R-66).
- The RTL: gates on the exact 2.0 load condition drive the result word by
  copy and quarter (every quarter on every layer-4 slot edge), the output
  FIFO entries, the packer's fill registers and the register file's
  staging, control, tile count and response registers. Gates with a
  narrower enable drive the broadcast slices, the weight hold word and the
  return registers, under the read rule of the specification. The locked
  bench passes on the low-power RTL and netlists with exactly two tile
  periods of 10,635 cycles (20.771 cycles per quad), with coverage,
  mutants and gate simulation in R-68.
- The read-rule assertions, bound from outside the locked bench, compare
  every gated register with a copy of its 2.0 logic on the edges on which
  its readers sample it, in mode `func` from a core reset on. `make
  read-rule` runs them on the five locked runs and on four runs of a bench
  beside the locked one, in which a tile finishes and drains in mode
  `shift`, and both resets and a tile compared word for word follow (R-85,
  R-86, [runs/read_rule_shift.rst](runs/read_rule_shift.rst)). Six copies
  with one gate enable delayed by an edge are each refused (`make
  read-rule-broken`). Sign-off runs the assertions as an extra bench, and
  CI runs both targets.
- Both levels signed off with the 2.0 floorplans, pins and outline, which
  sign-off's frozen check holds at both levels, and every own check of the
  compact levels passes on the low-power ones: floorplan and scan targets,
  the proofs of the tile and of the stitched top against their RTL with
  the inverted-gate case, scan shift and order on every chain, the reset
  check, flat timing in both modes at both corners with the three path
  groups positive, skew and SLVT share.
- The flow: SLVT cells with 60 ps of slack go back to LVT after setup
  repair on the global routes (both levels), and the top's SRAM clock
  gates aim 47 ps ahead of the register mean with more weight on arrival
  ([runs/low_power_closure.rst](runs/low_power_closure.rst), R-64). The
  1.x and compact levels rebuild with equal DEF and netlists.
- The power breakdown of 2.1 against 2.0 by part, class, flavour and tile
  (`make low-power-power`, `make power-compare-low-power`, R-66), the
  Liberty comparison with 2.0 at SS and FF (`make
  low-power-liberty-compare`), the hand-off set (`make handoff-2.1`), the
  committed views in `low_power/views`, and the integration notes on what
  changes for the chip.
- The design review of the derivative (L1 to L5) with the test or run
  that covers each, in [doc/design_review.rst](doc/design_review.rst).
- `make signoff` from clean clones of commit c88cbd6, run as its parts by
  release, then the release runs of both low-power levels
  ([runs/clean_rebuild_3.rst](runs/clean_rebuild_3.rst), R-69 to R-84):
  every level passes, the DEF, netlists and views of 1.x and 2.0 equal
  those of R-52 to R-62 by MD5, and those of 2.1 the working build's. The
  first run of the 1.x part was cut off when its machine was shut down,
  and the part was run again from the start on the replacement machine.

Open in release 2.1:

- The skew over the registers and SRAM clock pins is 99.9 ps against a
  limit of 100 ps. The result word's 16 gated branches come out 10 to
  37 ps after the register mean on the routed top, although the tree
  balanced them right after it was built. Three ways of hanging the gates
  anew cost setup or skew elsewhere and were dropped (R-64).
- The read-rule assertions run in the RTL runs alone: sign-off takes no
  bind in the main bench's files, so they run in its extra bench, which
  counts for coverage and mutants but not at a release, and in
  `make read-rule`. Gate-level runs don't check them.
- The mode-shift runs of `make read-rule` can't tell the assertions from a
  variant that judges the `func` edges between mode `shift` and the next
  reset: in simulation the copies follow the registers through the shift
  and match them when it ends, so that variant passed too (R-87).
- 93 outputs of the top have a lower load limit in the Liberty view than in
  2.0, none under the 92.2 fF that 2.0 already had, against the 5 fF of the
  port budgets.
- The reserves were not needed and stay unused: `rgb_data` and `taken_data`
  (port registers, kept so that every port keeps its 2.0 value), the
  result path's stages 6 to 9, the tiles' clock tree.
- Mutant 100 of the mutants check (the register file's `accept` inverted
  in the logic of `command_address`) survives within the bar of R-68;
  the open items of release 2.0 below also hold for 2.1.

### Release 2.0

![Compact top placement](doc/images/jdd_top_compact.png)

The picture shows the placement of the compact top of release 2.0 (run
R-44, the layout of R-46), drawn by `make picture-compact`. The two tile
rows (north in R0, south mirrored) face the band, whose SRAM row has a
wide channel at its middle for the shuffle, reduction, requantizer and
registers (bN kM is bank M of activation buffer N, w lo and w hi the weight
SRAMs). Cells in the
SRAM channels are green (the middle channel's too), the pass-through
repeaters yellow and its stages cyan, the packer and streamer magenta, and
the shuffle, reduction and requantizer outside the channels red. The
released top and the tiles are drawn in `doc/images/`.

Release 2.0 stays buildable and signed off. It is the compact derivative: the
engine of release 1.1, cycle for cycle, in a die a quarter smaller
(735.696 x 185.49 um, 136,464 um2 against 183,370 um2), for an integrator
whose area budget release 1.x does not meet. Release 1.x spent its area on
wires: its band was sized by the 2,920 east-west nets at the busiest cut
through the SRAM row, most of them SRAM words running to far selections.
Release 2.0 chooses each bank's words beside its SRAMs in a module that
synthesis keeps whole (`bank_select`), keeps one copy of the result word
register beside each bank, and widens the middle channel of the SRAM row
for the central logic, which brings the busiest cut to 2,080 nets
([runs/compact_wires.rst](runs/compact_wires.rst)). The RTL change is a
patch on the 1.1 RTL (`compact/rtl.patch`) that make applies to a copy, so
the 1.x RTL, flow settings and configurations stay as they are. The
derivation is in the specification's section on the compact derivative.

The layouts are those of commit 26c075d. `make signoff`, run as its 2.0
and 1.x halves from two clean clones of commit 234190c, rebuilt them with
equal MD5 sums, and its runs R-52 to R-62 ([runs/clean_rebuild_2.rst](runs/clean_rebuild_2.rst)) give the
figures below, except where a figure names an older run of
[runs/runs.rst](runs/runs.rst).

Release 1.1 against release 2.0, from the whole runs of the clean rebuild
(1.1: R-58, R-59; 2.0: R-53, R-54) and their own checks (R-55, R-52):

| Figure | Release 1.1 | Release 2.0 |
|---|---|---|
| Die | 853.2 x 214.92 um, 183,370 um2, 3.97:1 | 735.696 x 185.49 um, 136,464 um2, 3.97:1 |
| Band between the tile rows | 153.36 um | 114.21 um |
| Tile | 98.928 x 28.62 um (2,831.3 um2) | 84.24 x 33.48 um (2,820.4 um2) |
| Nets at the busiest cut, placed (R-37, R-44) | 2,920 | 2,080 |
| Setup slack at SS, tile and top | +13.4 ps, +28.5 ps | +37.0 ps, +24.2 ps |
| Hold slack at FF, tile and top | +11.4 ps, +9.7 ps | +12.1 ps, +9.2 ps |
| Flat timing, setup SS / hold FF | +23.3 ps / +9.9 ps | +26.2 ps / +9.8 ps |
| Power, workload at TT (SRAMs estimated) | 56.69 mW | 55.93 mW |
| Cells in synthesis, top | 23,375 | 25,505 |
| SLVT share, tile and top | 15.2%, 23.7% | 16.1%, 23.6% |
| Static IR at the top, VDD / VSS | 0.77% / 0.64% | 0.90% / 1.25% |
| Wire length, top | 1,307,729 um | 1,150,449 um |
| Unjudged DRC markers, top (R-57) | 140,226, 55.9 per mm of wire (top and tiles) | 109,071, 49.1 per mm of wire (top and tiles) |

Verdicts of release 2.0:

| Level | Run | Verdict |
|---|---|---|
| `jdd_tile_compact` | R-53, whole run of `make signoff`, clean clone | SIGNOFF PASS, 28 checks |
| `jdd_top_compact` | R-54, whole run of `make signoff`, clean clone | SIGNOFF PASS, 30 checks |
| `jdd_tile_compact` | R-61, release run, clean clone | SIGNOFF PASS, 29 checks |
| `jdd_top_compact` | R-62, release run, clean clone | SIGNOFF PASS, 31 checks |
| Own checks on both compact levels | R-52, `make compact-checks`, 19 checks, clean clone | all pass |
| `jdd_tile_compact`, `jdd_top_compact` | R-47 to R-50, whole and release runs on the working build | SIGNOFF PASS, 28, 30, 29 and 31 checks |
| Release 1.x | R-58 to R-60 of the clean rebuild (see Release 1.1) | SIGNOFF PASS at the tile and the 1.1 top, 1.0's views held |

Closed in release 2.0:

- The wire count by cut and class on the placed 1.x and compact tops
  (`make band-count`, R-37 and R-44), and the derivation of the outline
  from it in the specification.
- The compact tile in 84.24 x 33.48 um, 59.3% utilized when routed, and
  the compact top in 735.696 x 185.49 um (136,464 um2, under the goal of
  137,500 um2), both signed off in whole and release runs. The compact
  top's global route has no overflow and its detailed route no violation.
- The locked testbench passes on the compact RTL and its netlists with
  exactly two tile periods of 10,635 cycles (20.771 cycles per quad), so
  no cycle at a port changed.
- The equivalence proof of the compact top's stitched netlist against its
  RTL passes in about 10 s, and a copy with one inverted gate is refused
  ([runs/top_equivalence.rst](runs/top_equivalence.rst), R-51). Its job
  had checked for pulses on crossings, which with two clocks set the
  synthesis stages aside and left the search without a relation between
  the registers. Without that check the proof claims function alone;
  sign-off's crossings check judges the crossings. The same job proves the
  1.0 top's stitched and routed netlists and the compact top's routed
  netlist. CI runs it.
- Every own check on the compact levels passes: floorplan and scan targets
  of both levels, the equivalence proofs of the tile and the top, scan
  shift and order on the tile and on all 17 chains of the top, the
  four-state reset check, flat timing in both modes at both corners with
  all three path groups positive, skew 35.0 ps (84.9 ps with the SRAM
  clock pins), and SLVT share (R-52).
- `make signoff` from clean clones of one commit, split into its 2.0 and
  1.x halves, ends with every step passing and reproduces the working
  build's DEF, netlists and views byte for byte (R-52 to R-62).
- The compact top's power by part, class and flavour on the workload at TT
  (`make compact-power`, [runs/compact_power.rst](runs/compact_power.rst),
  R-56): SRAMs 24.95 mW (estimate), 16 tiles 15.54 mW, top logic
  11.88 mW, 52.37 mW in all. The sum is 6.4% under sign-off's 55.93 mW,
  because sign-off counts every tile at the figure of tile (0, 0), whose
  group is the busiest; counted that way it is within 0.09%.
- The compact top's unjudged DRC markers by rule against 1.1's, per mm of
  wire and per SRAM (`make drc-markers-compact`,
  [runs/compact_drc_markers.rst](runs/compact_drc_markers.rst), R-57):
  12.1% fewer per mm. Four small rules rose by more than 10%, each with
  its cause in the record (GATE.S.1, 242 to 396 markers, at fillers in the
  unflipped row below the upper tiles).
- `make handoff-2.0` gathers the hand-off set of release 2.0, and the
  integration notes give what changes for the chip from 1.1.

Open in release 2.0:

- The busiest cut carries 2,080 nets, not the 1,600 that the derivation
  assumed. The outline drawn for 1,600 routes them (no overflow, M6 over
  the SRAMs at most 58.7% used), so the estimate's route fill of 0.7 was
  conservative; the count itself missed its aim.
- The SRAMs of the compact top are clocked up to 61.4 ps ahead of the
  registers' mean, against 15 ps in 1.x, for the streamer's long read of
  the westmost bank.
- Mutant 99 survives on the compact RTL as on 1.1. The compact patch leaves
  the register file as it is, so 1.1's induction proof of unobservability
  covers it. Timing, power and IR rest on the typical-only SRAM model and
  are estimates.
- The deck of sign-off's DRC check runs on a fifth of the windows (282 of
  1,406 on the compact top), so rules with a few dozen markers can move
  between layouts by sampling alone.

### Release 1.1

Release 1.1 stays buildable and signed off. It is a functional ECO on the
routed top of release 1.0 that keeps every quad transferred at the port
when the run enable is cleared: `quad_ready` falls on the `clk` edge that
takes the clearing write, and the quad transferred on that edge is
written. Its tile is that of 1.0. Its figures come from the layouts of
commit 67a573b and from runs R-20 to R-36, reproduced by the clean
rebuild of commit 234190c (R-55, R-58 to R-60).

Verdicts of release 1.1:

| Level | Run | Verdict |
|---|---|---|
| `jdd_tile` | R-21, whole run | SIGNOFF PASS, 28 checks |
| `jdd_tile` | R-32, release run | SIGNOFF PASS, 29 checks |
| `jdd_top` of 1.1 (`signoff/jdd_top_eco.toml`), ECO R-30 | R-31, whole run | SIGNOFF PASS, 31 checks |
| `jdd_top` of 1.1, ECO R-30 | R-33, release run | SIGNOFF PASS, 32 checks |
| `jdd_tile` and `jdd_top` of 1.1, clean clone | R-34 and R-35, whole runs of `make signoff` | SIGNOFF PASS, 28 and 31 checks |
| `jdd_tile` and `jdd_top` of 1.1, clean clone of 234190c | R-58 and R-59, whole runs of `make signoff`'s 1.x half | SIGNOFF PASS, 28 and 31 checks, figures as R-21 and R-31 |
| `jdd_top` of 1.0, clean clone of 234190c | R-60, `--only rebuilt` | PASS |
| `jdd_tile` and `jdd_top` of 1.1, clean clone of c88cbd6 | R-82 and R-83, whole runs of `make signoff-released` | SIGNOFF PASS, 28 and 31 checks, figures as R-21 and R-31 |
| `jdd_top` of 1.0, clean clone of c88cbd6 | R-84, `--only rebuilt` | PASS |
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
- The own equivalence proof of the 1.1 top's routed netlist gives no
  answer (R-51): the ECO edited the routed 1.0 netlist, so no synthesis
  describes its cells and the search finds no relation between the
  registers. The 1.0 top's netlists are proved, and sign-off's
  equivalence check passes on the 1.1 top (R-31, R-59).

## Targets

The targets of release 2.1 were measured on the low-power tile's whole run
R-65, the low-power top's whole run R-68 and the own checks on their
layouts (`make low-power-checks`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV | 889 ps | tile +35.6 ps, top +47.0 ps setup slack | R-65, R-68 |
| Hold at FF | 0 ps | tile +12.0 ps, top +8.6 ps | R-65, R-68 |
| Flat timing across both levels | positive | setup +30.9 ps (SS), hold +8.7 ps (FF) | `make low-power-timing-flat` |
| Throughput | at most 22 cycles per quad, exactly 2 tile periods of 10,635 cycles | 20.771 | workload run, R-68 |
| Skew in the core domain, flat | 100 ps | 53.8 ps (SS), 30.0 ps (FF) over 35,957 flip-flops; 99.9 ps with the SRAMs | `make low-power-timing-flat` |
| Path group shuffle to tile | positive | +66.2 ps setup (SS), +58.7 ps hold (FF) | `make low-power-timing-flat` |
| Path group tile to reduction | positive | +67.7 ps setup (SS), +41.1 ps hold (FF) | `make low-power-timing-flat` |
| Path group pass-through | positive | +88.2 ps setup (SS), +27.2 ps hold (FF) | `make low-power-timing-flat` |
| SLVT share | 28% of cells | tile 12.1%, top 6.4% | `make low-power-timing-targets` |
| Tile utilization | 57 to 62% | 59.2% routed | `make low-power-check-tile-final` |
| Channels between tiles | at most 10 um | 8.208 um | `make low-power-check-top-floorplan` |
| Outline and pins | those of release 2.0 | equal | frozen checks of R-65 and R-68 |
| Static IR, top share | 2% | 0.74% VDD, 0.81% VSS | R-68 |
| Power, workload at TT | at most 53.0 mW | 51.54 mW, SRAMs estimated | R-68 goals |
| Cells, tile | estimate 25,000 | 8,017 | R-65 |
| Cells, top | estimate 20,000 | 24,298 | R-68 |

The targets of release 2.0 were measured on the clean rebuild: the compact
tile's whole run R-53, the compact top's whole run R-54 and its own checks
R-52 (`make compact-checks`), which gave the figures of R-47, R-48 and the
own checks on the working build.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, OCV | 889 ps | tile +37.0 ps, top +24.2 ps setup slack | R-53, R-54 |
| Hold at FF | 0 ps | tile +12.1 ps, top +9.2 ps | R-53, R-54 |
| Flat timing across both levels | positive | setup +26.2 ps (SS), hold +9.8 ps (FF) | R-52 |
| Throughput | at most 22 cycles per quad, exactly 2 tile periods of 10,635 cycles | 20.771 | workload run, R-54 |
| Skew in the core domain, flat | 100 ps | 35.0 ps (SS), 23.3 ps (FF) over 35,957 flip-flops; 84.9 ps with the SRAMs | R-52 |
| Path group shuffle to tile | positive | +110.9 ps setup (SS), +55.4 ps hold (FF) | R-52 |
| Path group tile to reduction | positive | +115.1 ps setup (SS), +40.4 ps hold (FF) | R-52 |
| Path group pass-through | positive | +26.2 ps setup (SS), +34.5 ps hold (FF) | R-52 |
| SLVT share | 28% of cells | tile 16.1%, top 23.6% | R-52 |
| Tile utilization | 57 to 62% | 59.3% routed | R-52 |
| Channels between tiles | at most 10 um | 8.208 um | R-52 |
| Outline | about 4:1, at most 137,500 um2 | 735.696 x 185.49 um, 3.97:1, 136,464 um2 | R-54 goals |
| Tile outline | at most 2,831.4 um2 | 84.24 x 33.48 um, 2,820.4 um2 | R-53 goals |
| Static IR, top share | 2% | 0.90% VDD, 1.25% VSS | R-54 |
| Power, workload at TT | none | 55.9 mW, SRAMs estimated | R-54 |
| Cells, tile | estimate 25,000 | 8,017 | R-53 |
| Cells, top | estimate 20,000 | 25,505 | R-54 |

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
test command. It runs the model's tests, the floorplan, Liberty and
DRC-marker check cases, the four-state reset check and its fault case, the
read-rule assertions on the low-power RTL with their late-enable cases
(`make read-rule`, `make read-rule-broken`), and
`signoff run --only lock,design,bench` for each of the seven configurations
(`jdd_tile`, `jdd_top`, `jdd_top_eco`, `jdd_tile_compact`,
`jdd_top_compact`, `jdd_tile_low_power`, `jdd_top_low_power`), whose ECO,
compact and low-power sources it patches and holds to the released
descriptions first. It builds only the current designs, the compact and
low-power derivatives: each tile through routing and its views, which its
top reads, and each top through global placement and chain stitching. On
these it runs `signoff run --early` on the stitched layouts, the floorplan
check of the stitched tiles and tops and of the routed tiles, and the
proofs that the stitched netlists of the tiles and of the tops equal their
RTL, with each top's copy holding one inverted gate, which the proof must
refuse. From a clean clone with an empty build folder and an empty home folder,
`bash .ci/run` took 17 min 16 s at commit c4636bf on the first machine,
39 min 7 s on the replacement machine while the 1.x part of the clean
rebuild ran its own checks and tile sign-off, 34 min 55 s there with
nothing beside it at commit a798267, and 20 min 25 s with nothing beside it
at commit 6877357, which added the read-rule step. Every step passed each
time. The time depends on the machine: the replacement machine ran the
same steps at about half the speed of the first (the 1.x build took 20.6
against 10.1 min), and CI there took more than its aim of about 20 minutes.
Its parallel steps share the tiles' stamps, so each
stamp is written to a file named for the writing shell and moved into
place, which lets two steps check one stamp at once. The
1.x flows, coverage, mutants and whole sign-off runs are not in CI;
`make signoff` runs them.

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
`make signoff` does all of that for every release and then runs the own
checks and one whole, recorded sign-off run a level (tile, 1.1 top, compact
tile, compact top, low-power tile, low-power top) and the 1.0 top's
`--only rebuilt` run; `make signoff-release` follows it with the release
runs. `make signoff-released`, `make signoff-compact` and `make
signoff-low-power` are its parts for 1.x, 2.0 and 2.1, which may run side
by side from clones of their own. `make handoff` collects the hand-off set
of 1.1 in `build/handoff/`, `make handoff-2.0` that of 2.0 in
`build/handoff-2.0/` and `make handoff-2.1` that of 2.1.
Each stage saves its database under `build/<level>/` and is redone when its
inputs' content changes. [DEVELOPERS.md](DEVELOPERS.md) says how to set up
the build folder and what follows a layout change. `make ci` is the
integration test.

Release 2.0 builds the levels `tile_compact` and `top_compact` with the
same stages from their own settings (`flow/tile_compact.mk`,
`flow/top_compact.mk`): `make compact-source` patches a copy of the 1.1
RTL, `make tile_compact-gds` and `make top_compact-gds` build both levels,
`make compact-views-update` refreshes `compact/views/`, `make
compact-checks` runs the own checks and `make band-count` the wire count.

Release 2.1 builds `tile_low_power` and `top_low_power` in the same way:
`make low-power-source` applies `low_power/rtl.patch` to a copy of the
compact RTL, `make tile_low_power-gds` and `make top_low_power-gds` build
both levels, `make low-power-views-update` refreshes `low_power/views/`,
`make low-power-checks` runs the own checks, `make load-share` the load
shares of the 2.0 groups, `make read-rule` the read-rule assertions and
`make low-power-power` the power breakdown.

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
| `compact/` | Release 2.0: the RTL patch and the committed views of the compact levels |
