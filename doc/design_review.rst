.. ===========================================================================
.. design_review.rst
.. Review of the engine's plan and its fixes
.. ===========================================================================

=================================
Horley-JDD Design Review
=================================

.. sectnum::

Review
======

The plan of the engine (its architecture against the requirements) was
reviewed before design work by working concrete cases through it: normal
operation, limits, errors, resets and mode changes, and the area, timing and
power budgets. Findings R1 to R14 come from that review and S1 to S3 from a
second review of the corrected plan, and each of their fixes is now part of
the Horley-JDD Engine Specification or the Horley-JDD Interface. Findings E1
to E4 come from the review of the release 1.1 ECO (Section 4), C1 to C5
from the review of the compact derivative of release 2.0 (Section 5), and
L1 to L5 from the review of the low-power derivative of release 2.1
(Section 6).

Testbench runs are named by their ``+test`` plusarg, and implementation
runs (R-01 and on) are those of the Implementation Runs table. Where a check
covers only part of a fix, the table says which part is left unchecked.

Findings
========

The findings, their fixes and their coverage are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A tile loads 96-bit weight pieces, but the weight memory reads
       256-bit words. Driven straight onto the broadcast, piece 2 (bits 192
       to 287) is split across words 0 and 1. Stored two to a word, the
       pieces need 312 words plus 16 for parameters, more than the 256
       words of the memory. Layer 1 also needs 48 load cycles, not 36.
     - Medium
     - Pieces are packed contiguously in the order layer, lane, piece,
       group, and a 256-to-384-bit gearbox in the window shuffle turns
       three words into eight pieces. The load budget is 262 cycles, which
       gives 20.87 cycles per output quad.
     - ``workload`` and ``apb``, with all four layers loaded and every RGB
       word compared with the model
   * - R2
     - The handoff runs from an activation read address to a result write,
       and both ends are internal. The testbench sees neither of them.
     - Medium
     - An assertion in ``layer_sequencer`` checks the 16-edge limit for
       every position of every layer.
     - The handoff assertion, live in every run
   * - R3
     - Buffer roles change only at tile boundaries. In a stream of three
       tiles the RGB of the third stays in a working buffer and never
       leaves, and the first boundary after reset drains a buffer that
       holds no RGB.
     - High
     - Each buffer has one of five states (free, filling, full, working,
       draining). A finished tile's buffer goes to the output streamer at
       once, and the packer never takes the last free buffer while a full
       buffer waits for its partner.
     - ``end_of_stream``
   * - R4
     - The pass-through bus cannot be refused. A core reset of 64 cycles
       loses 64 beats, and while the engine is held in reset the classic
       demosaic path carries nothing.
     - High
     - The pass-through has no reset and runs whenever ``clk`` runs (its
       data rule is in S3).
     - ``pass_through``, with ``rst_n`` pulsed in mid-traffic and held low
   * - R5
     - After reset the weight memory holds unknown data and the first
       quads start tile 0 with it. While quads keep arriving the engine is
       never idle, so every weight access is refused.
     - Medium
     - A run enable in CONTROL resets to 0 and holds ``quad_ready`` low.
       The engine is idle only with the run enable clear and no buffer
       full, working or draining. A commit or fetch at any other time
       completes with PSLVERR and has no effect.
     - ``apb`` (commit refused while busy, accepted while idle, read back)
   * - R6
     - An APB write whose request is up when ``rst_n`` falls can land in
       the weight memory, and it completes with OKAY or PSLVERR depending
       on the phase of the reset.
     - Medium
     - Both responses are allowed and the write may land. The weight
       memory keeps its contents through a core reset, and PSLVERR
       continues for up to 3 ``pclk`` cycles after ``rst_n`` rises.
     - ``reset_both`` (``rst_n`` in every cycle of a read and a write)
   * - R7
     - The master starts an access as soon as ``presetn`` rises, but the
       reset synchronizer releases the bridge 2 to 3 ``pclk`` cycles
       later. The setup phase is missed, and the bus hangs or completes
       OKAY with no effect.
     - Medium
     - ``pready`` is low in reset, and an access found with ``psel`` and
       ``penable`` high when the reset ends runs as a new access.
       ``presetn`` is at least 4 ``pclk`` cycles long.
     - ``first_access``, ``reset_apb``
   * - R8
     - ``paddr[11:0]`` spans 4 KB against 8 KB of weights, and the SRAM
       has no write mask, so a 32-bit APB write cannot update part of a
       256-bit word.
     - Medium
     - Indirect access through WEIGHT_ADDRESS, a 256-bit staging register
       written 32 bits at a time (WEIGHT_DATA0 to 7), and WEIGHT_COMMAND
       for commit and fetch.
     - ``apb``
   * - R9
     - The tiles of groups 2 and 3 have no work in layer 1, and no tile
       has work during weight loads and handoffs. No tile input says so,
       and the tile cannot gate its pipeline clock.
     - Medium
     - A ``pipeline_enable`` input, one per group. The slot, compressor and
       sum registers hold while it is low.
     - ``jdd_tile_tb`` runs ``hold`` and ``random``
   * - R10
     - 25,000 cells give about 2,950 um2, which fills 59% of a 4,968 um2
       tile straight after synthesis. Layout adds 8 to 24%, so the routed
       tile would reach 64 to 74%.
     - High
     - Utilization is defined on the final layout at 60% (57 to 62%). The
       tile is sized from its placed area, taken as the scan netlist's area
       x 1.06 after a trial through clock tree and repair (R-01). At 8,017
       cells this gives a core of 2,700.7 um2 and, flattened for the 4:1
       outline (R-05), a tile of 98.928 x 28.62 um (2,831.3 um2) and a die
       of 853.2 x 214.92 um (3.97:1).
     - ``make check-tile-floorplan`` (in ``make signoff-checks`` and
       ``make ci``) holds the stitched tile to 51.8 to 60.8%, the final
       window less the growth still to come (57.4% on the tile of R-12).
       Sign-off reports 60.13% on the routed tile (R-08, R-12). No target
       holds the routed tile to 57 to 62%. The floorplan check has that
       window, but only its own test cases use it.
   * - R11
     - Sign-off adds the 1.6 mW of each SRAM to its Liberty power, which
       charges 1.345 pJ on every clock edge plus 0.13 mW of leakage. With
       a free-running clock each SRAM counts about 4.8 mW, three times the
       stated figure.
     - Medium
     - The wrapper gates each SRAM's clock by its chip enable, which leaves
       about 2 mW an SRAM. The 1.6 mW stays as a conservative figure,
       because sign-off can only add to the Liberty power.
     - The power and IR checks of the top's whole sign-off runs R-13 and
       R-14, with 1.6 mW an SRAM added (``power.macro_mw``): 56.7 mW on
       ``workload``, of which the SRAMs take 24.9 mW (about 1.8 mW each),
       and an IR drop of 0.77% (VDD) and 0.63% (VSS) against 2%. Both rest
       on the typical-only SRAM model.
   * - R12
     - Counted to the SRAM's write edge, the handoff table summed to
       exactly 16 edges and left no room for a retiming stage.
     - Medium
     - Round, shift, clamp and saturate go straight into the lane of the
       write register. The handoff takes 15 edges with one spare.
     - The handoff assertion, live in every run
   * - R13
     - The top counts all 16 tile copies with the power of the tile's own
       run, and a unit bench on random data misstates the real activity.
     - Medium
     - The tile's power comes from the top's workload run on tile (0, 0),
       whose group works in every layer. The tile bench serves coverage
       and mutants only.
     - ``workload`` for the activity. The tile's power check runs the
       top's bench with the tile at ``dut.u_tile_g0_l0`` and gives
       1.259 mW (R-12, 1.26 mW in R-08). The top's power check counts each
       of the 16 tiles at that figure (R-13, R-14).
   * - R14
     - The cell ceilings of 50,000 (tile) and 40,000 (top) are twice the
       estimates, and the size check allows 1.5 times the ceiling, so
       75,000 and 60,000 cells would pass.
     - None
     - Not changed. Synthesis settings alone move the cell count by half,
       and an area overrun is caught by the tile's utilization target and
       the outline fixed at RTL freeze. The first synthesis count is
       recorded and the sizing parameter is set from it.
     - The size check of sign-off: 8,015 cells against at most 75,000
       (R-12) and 23,225 against at most 60,000 (R-14). The utilization of
       R10, and the record check, which holds each level's die area to its
       recorded figure within 2% (R-12, R-14). The die area goals of the
       locked limits (2,831.4 and 183,370 um2) came after R-14 and have
       not yet been judged by a run.
   * - S1
     - The run enable is cleared after 300 of a tile's 960 quads. Either
       the filling buffer is never complete and the engine never becomes
       idle (every commit and fetch then gets PSLVERR), or the partial tile
       is ignored and the packer resumes at quad 300 after the run enable
       is set again. Every later tile is then misaligned by 660 quads,
       because the stream has no start-of-tile marker.
     - High
     - Clearing the run enable frees a filling buffer and returns the
       packer's quad count to zero. Full tiles still run and drain, and
       the engine is idle once no buffer is full, working or draining.
     - ``run_enable``
   * - S2
     - An APB read meets a core reset. The core has loaded the read data
       and raised its acknowledge, and ``pclk`` edge 1 takes the
       acknowledge into the first synchronizer flop. ``rst_n`` then falls,
       and within a few ns the core reset clears acknowledge and read data.
       The bridge sees the acknowledge after edge 2 and takes the cleared
       data at edge 3 with OKAY. A clear that meets the capture edge can
       also leave the data flops metastable.
     - Medium
     - The core's read data and error response registers have no reset and
       change only when the core accepts a new request, so they stay
       stable until the bridge has taken them.
     - ``reset_both`` (``rst_n`` at its minimum length in every cycle of a
       read and a write)
   * - S3
     - The plan made ``pass_out_data`` equal to ``pass_in_data`` two cycles
       earlier whenever ``clk`` runs, and also gated the data stages by
       valid. With valid 1 and data A, then valid 0 and data B, the gated
       stages still hold A where the rule asks for B.
     - Low
     - ``pass_out_valid`` always follows ``pass_in_valid`` by two cycles.
       ``pass_out_data`` is defined only while ``pass_out_valid`` is high,
       and each data stage is gated by the valid that comes with its input.
     - ``pass_through``

Surviving Mutants
=================

Sign-off's mutants check at the top left three mutants alive in runs R-14,
R-17 and R-19 (26, 27 and 99). From run R-20 on the workload run kills 27,
and 26 and 99 remain. None of the three is equivalent to the RTL at the
ports of its own module, so each was judged in the context that drives it.
Each mutant is a patch in ``tests/cases/mutants``, checked against the
check's own mutated netlist, and its line number is that of the release 1.0
RTL. The reading and state of each are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Finding
     - State
   * - 26
     - ``rtl/requantizer.sv`` line 217. Bit 9 of the next write word is
       inverted at every load of layers 1 to 3. A word takes four loads
       before its result write, and layer 4 sets the bit at slot 0, so
       every word reaches the SRAM correct while ``scan_en`` is low.
     - Proved unobservable from reset by an induction proof of a miter of
       the requantizer and its mutant behind the layer sequencer
       (``make mutant-induction``), with the datapath registers as cut
       points held equal and the reset synchronizers asserted at the start.
   * - 27
     - ``rtl/layer_sequencer.sv`` line 373. The written flag toggles
       outside PARAMETERS, so each layer's parameter load takes up to 7
       cycles instead of 4 and a tile 12 cycles more (21,294 against 21,270
       cycles for two tiles in steady state, 20.795 against 20.771 cycles
       per quad).
     - Observable, so the earlier reading that the guard is redundant was
       wrong. Killed from run R-20 on, because the workload run requires
       the two tiles in steady state to take exactly two tile periods of
       10,635 cycles (R-20, Exact Tile Period in the Workload Run).
       ``make mutant27-bench`` requires the workload run to fail on the
       mutant.
   * - 99
     - ``rtl/register_file.sv`` line 64. The command address is taken on
       the edges that do not accept a request. The bridge changes the
       address only with a new request, three ``pclk`` edges after the last
       one ended, so the address is the same on both edges whenever
       ``pclk`` is at least two ``clk`` periods.
     - Proved unobservable from reset for ``pclk`` of at least two ``clk``
       periods by an induction proof of a miter of the register file and
       its mutant behind the APB bridge. With ``pclk`` as fast as ``clk``,
       a short APB reset in the middle of a request makes it observable,
       which the functional clocks exclude.

The equivalence checker ends with no answer on 26 and 99 in their contexts
(``make mutant-proofs`` fails), and refuses 27 with a difference at the
weight memory's load pins in frame 136. ``make mutant-proofs-broken`` and
``make mutant-induction-broken`` show both flows refusing killed mutants.

Review of the Quad-Ready ECO
============================

Release 1.1 lowers ``quad_ready`` on the edge that takes the write clearing
the run enable and keeps every quad transferred up to that edge (Horley-JDD
Engine Specification, Section "Release 1.1"). The findings of the review of
this ECO, their fixes and their coverage are listed in the following table,
in which E is the ``clk`` edge on which the core takes the CONTROL write of
0 (the take edge of the Horley-JDD Interface, Section "APB transfers").

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Quads 0 to 958 are transferred one a cycle, and quad 959 on edge E.
       On E + 1 the low run enable clears the packer's write register and
       position, and the sequencer frees the filling buffer, since
       ``fill_complete`` is 0. The tile's last quad is lost although it was
       transferred. Gating ``quad_ready`` alone removes only the transfer on
       E + 1.
     - High
     - The packer's write register is no longer cleared by a low run
       enable, and the sequencer frees the filling buffer only once the
       packer holds no transferred quad, captured or being written. A low
       run enable thus discards the partial tile only after its
       transferred quads are written. The core reset keeps priority over
       both.
     - ``tile_boundary`` with the last quad on E - 1, E and E + 1, each
       with the write taken 9 and 10 ``clk`` edges after its setup phase
       begins. ``make eco-bench-on-1.0`` and ``make eco-bench-ready-only``
       require the patched bench to fail ``tile_boundary`` on the release
       1.0 RTL and on a copy that only gates ``quad_ready``
       (``tests/cases/eco/ready_gate_only.patch``).
   * - E2
     - A gate from the run-enable register to the west pin cannot meet the
       400 ps budget of the quad ports. The register lies near the north
       centre of the band, about 430 um from the quad pins.
     - High
     - ``quad_ready`` stays a register output. Its next value is gated by
       the next value of the run enable, which the register file forms from
       its write decode, so the new path runs from register to register
       within one period.
     - Run R-24 (Release 1.1 ECO), with the slack of the new paths at the
       slow and fast corners in both modes (``make eco-paths``) and the
       ``quad_ready`` arc before and after. ``make eco-liberty-compare``,
       which allows only the arcs of ``quad_ready`` to differ from release
       1.0, other arcs by the coupling of their nets to the new wires.
   * - E3
     - An incremental detailed route also moves wires that the ECO did not
       touch, clock trunks among them.
     - Medium
     - While the ECO is routed, every other net is held as special wiring,
       and only the wiring of the changed nets is spliced into the patched
       DEF.
     - The frozen check of sign-off on the ECO configuration
       (``signoff/jdd_top_eco.toml``), and ``make eco-liberty-compare``.
       Run R-22 (Release 1.1 ECO) also showed that a new cell placed under
       a held wire on M1 or M2 can't be reached, so new cells go only on
       filler sites that no such wire crosses. Run R-25 found six
       corner-to-corner spacing faults where new wires from OpenROAD's
       router turn beside held wires, so the changed nets are routed by the
       layout tool's router, as both levels of release 1.0 were (R-26).
       R-27 still found one such fault. The held wires had lost their
       patches when made special, so every patch is now held too, and the
       spliced layout is checked around each changed net (R-29). New wires
       keep clear of port nets, which a new wire beside ``prdata[18]`` had
       loaded by 0.005 fF (R-30).
   * - E4
     - ECO views committed beside those of release 1.0 break the rebuilt
       check of release 1.0's sign-off.
     - Medium
     - The ECO's views are committed in ``eco/views`` and built in
       ``build/eco/views``, and the entries of release 1.0 are unchanged.
       ``make handoff`` takes the top of release 1.1 from the ECO, and
       ``make signoff`` runs the release 1.0 configuration with
       ``--only rebuilt``.
     - That partial run, and the rebuilt check of the ECO configuration.

The review found no fault in four further cases. Scan shift is unaffected,
because the run-enable register and ``quad_ready`` are both scan flip-flops
with a synchronous reset. A core reset clears the run enable and
``quad_ready`` on one edge. A second CONTROL write is taken at least five
``pclk`` cycles after the first, long after the packer has emptied, so no
pending packer state meets it. A sign-off configuration that includes the
locked limits of ``jdd_top`` passes the lock check.

Review of the Compact Derivative
================================

The compact derivative (release 2.0) builds the engine of release 1.1 in an
outline a quarter smaller (Horley-JDD Engine Specification, Section
"Compact derivative (release 2.0)"). The findings of the review of its
plan, their fixes and their coverage are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - If only the pass-through may run over the SRAMs, the strips must
       carry 1,215 of 1,600 nets, which needs a band of 131.4 um and a die
       of about 149,600 um2, 9% over the target.
     - High
     - Every east-west net may use M6 over the SRAMs at the same route
       fill as in the strips, and the band is derived under that rule
       (``BAND_WIRES`` and ``SRAM_ROW_TRACKS`` of the top's floorplan).
     - The count by cut and class (R-37, R-44) and the compact top's
       global and detailed routes (R-46): no overflow, no router
       violation, at most 58.7% of the M6 tracks used over an SRAM.
   * - C2
     - An RTL change behind a parameter is simulated, mutated and compared
       as 1.x, because a configuration cannot set the top's parameters,
       and switching the default edits the frozen RTL.
     - Medium
     - The change is a patch on the 1.1 RTL (``compact/rtl.patch``) that
       make applies to a copy under ``build/compact/src``, with the new
       module ``bank_select``. ``rtl/`` and ``eco/`` are unchanged.
     - The compact top's design, bench, rtl and equivalence checks on the
       patched copy (R-48). The 1.x DEF and netlists are unchanged by the
       rebuild after the flow changes (R-46 record), and ``make signoff``
       runs the 1.0 configuration's ``--only rebuilt``.
   * - C3
     - The compact top can be judged against the 1.x tile's run, since
       both tiles are named ``jdd_tile``.
     - Low
     - The compact top's ``jdd_tile`` macro entry names the compact tile's
       LEF, GDS, Liberty and sign-off report.
     - The levels check of the compact top's whole run (R-48).
   * - C4
     - Counted as 2 x 192 broadcast and 2 x 176 sums, the plan's own nets
       leave only 479 of 1,600 for SRAM traffic, about 690 short.
     - Medium
     - The count on the placed 1.x top comes first, by cut and class with
       each net once. No arrangement tried reached 1,600: the busiest cut
       of the compact top carries 2,080 nets. The band drawn for 1,600
       routes them at a fill of 0.91 of its derived tracks, so the outline
       of the target stands.
     - ``make band-count``, runs R-37 to R-46 (runs/compact_wires.rst),
       and the specification's derivation.
   * - C5
     - A register in the spare handoff edge makes the tile period 10,636
       cycles and fails the locked workload run.
     - High
     - No datapath stage is added. The patch moves the buffer selections
       into ``bank_select`` and copies the result word register per bank,
       both of which change no cycle at a port.
     - The locked workload run on the compact RTL and netlists (R-47,
       R-48), which requires exactly two tile periods of 10,635 cycles,
       and the handoff assertion of ``layer_sequencer`` in every bench run.

The review found no fault in the target's arithmetic (742 x 185 um at 4.01:1
with an 85 x 33 um tile), the tile's 131 signal pins on an edge of about
85 um, the shorter broadcast and pass-through wires, the compact levels'
locked limits, or the lock check with the bench locked.

Low-Power Derivative
====================

The low-power derivative (release 2.1) is the engine of release 2.0 with
clock gates on the top's data registers (Horley-JDD Engine Specification,
Section "Low-power derivative (release 2.1)"). The findings of the review
of its plan, their fixes and their coverage are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 34 21

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - A rule that checks only the edge of a dropped load passes a gate
       enable taken one edge late: the result word's quarter 0 loses its
       load at edge E and takes slot 2's data at E+1, nothing reads at E,
       and the SRAM writes a wrong word at E+4.
     - High
     - A gate on the exact 2.0 load condition keeps its register equal to
       2.0's on every edge. A narrower enable (broadcast slices, weight
       hold word, return registers) must keep the register equal to 2.0's
       on every edge on which a reader samples it. Assertions bound to the
       design from outside the locked bench compare each gated register
       with a copy of its 2.0 logic on those edges.
     - ``make read-rule`` (the five locked runs and the four mode-shift
       runs with the assertions) and
       ``make read-rule-broken`` (six copies with one gate enable delayed
       by one edge, each refused by the assertions), the extra bench of the
       low-power top's sign-off (R-68), and the locked workload run.
   * - L2
     - In layer 4 the result word takes 40 bits on each of three slot
       edges, in 10-bit fields that cross the quarters, and clears bits
       [127:120]. One gate per quarter on its own slot leaves layer-3 bits
       in every layer-4 word.
     - High
     - Each quarter's gate opens on ``lane_enable & (lane_layer_four |
       lane_slot == q)``, so every quarter loads on every layer-4 slot
       edge: 33.7% of the active window's edges against 25% per quarter
       in layers 1 to 3.
     - The locked workload and edge runs, bit-exact against the model, on
       the low-power RTL and netlists (R-68), the read-rule assertion on the
       result word, and the load-share record (R-63).
   * - L3
     - At 1.8 uW per register the plan's groups give 3.90 mW against 3.93
       mW asked, before the gates, the layer-4 correction and the enable
       logic, so the estimate does not show that the target is reached.
     - High
     - The saving is worked group by group from measured load shares and
       the 2.0 layout's power, with reserves named, and the target stays
       at 53.0 mW.
     - The load-share and group power table (R-63), and the power
       breakdown of 2.1 against 2.0 (R-66): 3.75 mW net from the gated
       groups against 3.96 mW estimated, 51.54 mW in sign-off's count
       (R-68).
   * - L4
     - Moving layer 1's channels to groups 2 and 3 idles tile (0, 0),
       whose figure sign-off counts 16 times, and lowers the count with no
       real saving.
     - High
     - The tile's RTL is that of 2.0 and every tile's work per cycle is
       unchanged. The flat breakdown with all 16 tiles must show the
       saving as well as sign-off's count.
     - The equivalence of the low-power tile with its RTL, which is the
       compact tile's (``make low-power-equivalence-tile``), and the flat
       power breakdown of 2.1 against 2.0 tile by tile (R-66): every tile
       falls by 0.8 to 1.0%, and the top's logic by 4.11 mW.
   * - L5
     - A share of value changes misses loads of an equal value (zeros
       after ReLU, the empty channels of layer 1), so a gate sized from it
       opens too rarely.
     - Medium
     - The load share counts the edges on which each group's 2.0 load
       condition, or its readers' strobe, is true.
     - ``make load-share`` and its record (R-63).

