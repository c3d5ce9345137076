.. ===========================================================================
.. eco.rst
.. Release 1.1 functional ECO on the released top
.. ===========================================================================

=========================
Release 1.1 ECO
=========================

Release 1.1 changes the packer and the layer sequencer so that no quad
transferred at the port is lost when the run enable is cleared. The change
is the RTL patch ``eco/rtl.patch``, made on the released routed top by
``flow/eco.py`` (``make eco-run``). The released RTL, scripts and
configuration are unchanged, and ``make`` still rebuilds release 1.0.

Change
======

The RTL patch is the smallest that gives the rule. The register file
gives the run enable's next value, and the packer's ``quad_ready`` needs the
run enable both now and after the edge, so it falls on the edge that takes
the clearing write and stays a register output. The packer's write register
is no longer cleared by a low run enable, so the quad captured on that edge
is written on the next. The sequencer holds the run enable while the packer
holds a captured quad or a pending write, so the filling buffer is kept
until both are done. No flop is added, and no scan chain changes.

The ECO finds the changed registers by the patch's own list
(``eco/registers``), takes their next-state logic from a synthesis of the
patched RTL, and cuts it at every net that the released netlist already
computes. Cut candidates come from 512-bit random signatures, and the solver
proves each cut, since a difference that needs a rare input (an address
decode) leaves the signatures equal. The 14 listed registers are reduced to
8 whose next state changes: ``quad_ready``, ``fill_write``,
``state_of[0,3,6]`` and ``fill_select[0..2]``. The solver proves the other
six ``state_of`` bits unchanged.

Runs
====

Four ECO runs decided the method, each on the database of R-19's layout.
Their figures are given in the following table.

=====  =========================================  =======  =======  ======  ============
Run    Change                                     Added    Removed  Nets    Router
=====  =========================================  =======  =======  ======  ============
R-22   cells placed on any filler site            34       8        85      2 shorts
R-23   filler sites clear of M1 and M2 wires      34       8        85      clean
R-24   released AND3 of ``quad_ready`` kept       31       5        80      clean
R-26   changed nets routed by the layout tool     31       5        80      clean
R-28   spliced layout checked, fault blocked      31       5        80      1 short
R-29   held wires keep their patches              31       5        80      clean
R-30   changed nets clear of port nets            31       5        80      clean
=====  =========================================  =======  =======  ======  ============

R-22 placed each new cell on the filler sites nearest its loads. Two new
nets ended in shorts on M2 against held wires, which pass over fillers but
block the pins of a cell placed under them. Releasing the two held nets for
a second round stopped the router (DRT-0218, a guide not joined to its
pins). R-23 places a new cell only where no M1 or M2 wire, with a margin of
two sites, crosses the filler span, and its first round was clean.

R-23 took ``quad_ready``'s next state from synthesis as an AND4 in place of
the released AND3, whose third input comes from ``quad_valid``. The
Liberty comparison then showed the ``quad_valid`` setup arc 11.05 ps later
at SS.

.. code-block:: text

   DIFF pin quad_valid arc clk setup_rising #1 fall_constraint: 64 of 64 differ,
        largest +11.050 ps at entry 14 (-103.680 -> -92.630) (not allowed)

R-24 keeps the released gate where the new next state is the old one ANDed
with new terms. The new term joins an input that no port reaches, through a
new AND2 (``eco_44330``), and every arc from ``quad_valid`` stays as it was.

The whole sign-off run of R-24, R-25, passed every check but DRC, which
found six corner-to-corner spacing faults at the new wires, where they
turn beside held wires.

.. code-block:: text

   FAIL  drc   3 of 5 items passed
         fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm'
              at (440.85, 167.00), (444.74, 165.10), (439.40, 165.18)
         fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm'
              at (379.39, 167.46), (387.21, 165.31), (439.88, 164.76)

OpenROAD's router, which routed R-22 to R-24 in the ECO's own session,
reported none of them against the held wires. The layout tool's router,
which routed both levels of release 1.0 with no such fault, checks corner
spacing. R-26 therefore routes the changed nets in a session of that router
(``flow/eco_route.tcl``) on the held DEF. Its report also lists the held
wires among themselves, cut into special pieces (minimum area, corners), and
none of those pieces is written back. It had no violation on a changed net,
and the cells and nets are those of R-24.

ECO of release 1.1
==================

R-30 is the ECO of release 1.1, with the cells of R-24. It added the
following cells, and no released cell moved.

=====================================  ========  ==========================================
Cells                                  Count     Reason
=====================================  ========  ==========================================
Gates from the patched synthesis       26        new next state of the 8 registers
Isolation buffers                      4         released nets that gained a far load
Buffer of timing repair                1         long branch to the sequencer
Released gates removed                 5         old next state, left without loads
Fillers removed and added              108, 28   sites of new and removed cells
=====================================  ========  ==========================================

It touched these released cells: the D pins of the 7 changed registers
other than ``quad_ready``, input A of ``_44092_`` (the AND3 before
``quad_ready``), and the drivers of the 4 isolated nets, which gained one
load each. The 80 rerouted nets are the 31 new ones and every released net
whose pins changed. Every other net was held as special wiring while the
router ran, and only the changed nets' wiring was spliced into the DEF.
The router's only round had no violation, nor had the check of the spliced
layout, and the stage took 298 s.

Timing
======

The new paths of R-30 were timed flat with extracted parasitics at both
levels (``make eco-paths``), each mode and corner in a session of its own.
Their worst slacks are given in the following table, in ps.

=======================================  ========  ========  ========  ========
Path                                     func SS   func FF   shift SS  shift FF
=======================================  ========  ========  ========  ========
To ``quad_ready``, setup                 +198.9    +515.1    +9309.9   +9626.1
To ``quad_ready``, hold                  +199.9    +83.2     +199.9    +83.2
To ``fill_write``, setup                 +579.2    +711.9    +9690.2   +9822.9
To ``fill_write``, hold                  +84.3     +34.6     +84.3     +34.6
To the sequencer, setup                  +136.1    +482.2    +9247.1   +9593.2
To the sequencer, hold                   +71.2     +32.4     +71.2     +32.4
=======================================  ========  ========  ========  ========

The worst setup path to ``quad_ready`` starts at the run-enable register,
whose next value crosses the band behind an isolation buffer. The path from
``quad_valid`` to ``quad_ready`` is the released one.

The ``quad_ready`` arc of the Liberty views moved by +0.40 ps at SS and
+0.19 ps at FF. In the flat sessions its port slack in mode func is +55.2 ps
at SS and +227.4 ps at FF, against +55.7 ps and +233.2 ps for release 1.0,
and its hold slack +247.2 ps and +136.0 ps against +247.0 ps and +141.4 ps.
Flat timing of the whole ECO top gives +23.3 ps setup at SS and +9.9 ps hold
at FF in mode func, every path group positive, with 52.4 ps of clock skew at
SS and 37.5 ps at FF. R-24's netlist had given the port budgets another
reference register, 20.7 ps later at SS, which moved the output budgets by
up to 20.6 ps with every arrival unchanged. R-26's netlist, which R-30
keeps, gives the released reference back. The setup slacks of R-30 equal
R-26's, and its hold slacks are up to 0.9 ps better.

Liberty against release 1.0
===========================

``make eco-liberty-compare`` compares the 1.1 views with the 1.0 views arc
by arc. Only ``quad_ready`` may change, by at most 10 ps, and the cell area
by the new cells. Other pins may move only by the coupling of their nets
to the new wires, at most 1.5 ps on a table entry, 0.005 fF on a
capacitance and 0.1% on a table index. R-24 passed at both corners, with
1.12 ps as the largest move on another pin. R-26, routed by the other
router, failed on one pin at both corners.

.. code-block:: text

   slow: FAIL liberty compare: ... (largest 1.090): 5 allowed, 13 not allowed,
         0 over budget, 4288 within tolerance
   DIFF pin prdata[18] attribute capacitance: 1 of 1 differ, largest +0.005 fF
        at entry 0 (4.091 -> 4.096) (not allowed)
   DIFF pin prdata[18] arc pclk rising_edge #1 cell_fall: table index_2 differ (not allowed)

A new wire ran beside the net of ``prdata[18]``, whose pin capacitance
grew by 0.005 fF (0.12%), and the view's table indices followed it. The
tolerances were not widened to take it in. R-30 keeps the new wires clear
of port nets (see the routing fault of R-27 below) and passes at both
corners, the largest move on another pin 1.09 ps at SS.

Not run
=======

The ECO's gate-level netlist was simulated by sign-off's gatesim check only,
and the scan shift test ran at zero delay. No hold-time repair was needed
or run on the new paths after routing.

Sign-off of R-26
================

The whole run R-27 passed 30 checks, DRC, frozen, equivalence, bench,
gatesim, mutants, slack (+28.5 ps setup at SS, +9.7 ps hold at FF), IR,
power (56.7 mW) and goals among them, and failed one: routing.

.. code-block:: text

   FAIL  routing  5 of 6 items passed
         fail rules/Corner_Spacing/M2: 1 ... _00391_ and net37580 at 437.837 165.645 um
   SIGNOFF FAIL jdd_top_eco (not signed off): 30 passed; failed: routing

``_00391_`` is a released net that the ECO rerouted, and ``net37580`` a
held one. The ECO router's report had listed no violation on a changed
net, so the fault was not seen before sign-off.

Routing fault of R-27
=====================

The two nets end on neighbouring pins of the released gate ``_29221_``
(B2 and B3, 36 nm apart). In release 1.0 ``_00391_`` reached B2 from the
west on M2 and ran past B3's landing. R-26 reached B2 from the east and
ended its M2 wire 22 nm from the patch that widens B3's landing.

R-28 added a check of the spliced layout after each routing round, over
every changed net's wiring with a margin of 1 um, in which the held nets
are ordinary wires again. It found the fault of R-27 and an end-of-line
fault at the same place. A routing blockage over the gap then made the
router short ``_00391_`` into the blockage, because B2 has its only access
on that track.

The cause lay in the held wiring. The path iterator that turned each held
net into special wiring leaves out a wire's patches (``RECT`` in the DEF),
so the router saw 104,107 fewer shapes than the layout holds. B3's landing
looked 14 nm shorter, and every other patch was missing too. R-29 reads the
patches from the DEF and holds them with the rest of each net. The router
then reported no violation at all, where it had reported 66,220 among held
wires alone, and the check of the spliced layout found none.

R-29 still failed the Liberty comparison on ``prdata[18]``, as R-26 did.
The rerouted net ``_05286_`` ran on M4 for 0.24 um at 96 nm from the
port's net, which grew the pin's load by 0.005 fF. R-30 keeps the changed
nets 0.3 um clear of every held port net on its own layers, by routing
blockages in the routing session only, and the comparison passes at both
corners.

.. code-block:: text

   slow: PASS liberty compare: 1071 pins and 2125 arcs ... (largest 1.090):
         5 allowed, 0 not allowed, 0 over budget, 4309 within tolerance
   fast: PASS liberty compare: 1071 pins and 2125 arcs ... (largest 0.360):
         5 allowed, 0 not allowed, 0 over budget, 4279 within tolerance

Sign-off of R-30
================

The whole run R-31 on the layout of R-30 passed every check, and the own
checks on the same layout passed all 20 (``make signoff-checks-eco``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 555 s
   PASS  drc          3 of 3 items passed, 2386 s
   PASS  routing      6 of 6 items passed, 5621 s
   figures: ... setup_slack_ns=0.028477 hold_slack_ns=0.009738 power_mw=56.693
   SIGNOFF PASS jdd_top_eco: 31 passed; not applicable: antenna, faults, record

The own checks were run with the layout tool at four threads. The ECO
stage's inputs include the thread count, so that make rebuilt ``eco.def``
(but not ``final.def``, which sign-off read) during the run. The rebuilt
database was not compared with the one of R-30 during that run.

``make eco-build`` at the stage's eight threads then ran the ECO stage
again (351 s). Its ``eco.def`` came out equal in content to R-30's, so make
redid none of the later stages, and the MD5 sums of ``final.def``,
``final.gds``, ``final.v``, the LEF and both Liberty views equal those
taken from R-30 before the own checks.

Release run R-33
================

The release run of the 1.1 top, ``signoff run signoff/jdd_top_eco.toml -j 8
--release`` on the layout of R-30 (commit 29c73ad, the database rebuilt
above), passed all 32 judged checks, the record among them, in 101.7
minutes. Its figures equal those of R-31 in every digit that the record
keeps. Its DRC check ran the deck on 379 windows and left 140,226 markers
in the 13 unjudged stock-block rules, as did R-31 on the same layout (its
log gives 140,226). An earlier version of this record gave 140,224 for
R-31; that was the count of the earlier ECO layouts of R-25 and R-27. The
markers that the ECO adds and removes are given in the section on R-36.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 546 s
   PASS  drc          3 of 3 items passed, 2667 s
   PASS  slack        36 of 36 items passed, 4726 s
   PASS  routing      6 of 6 items passed, 6074 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... setup_slack_ns=0.028477 hold_slack_ns=0.009738 power_mw=56.693
   SIGNOFF PASS jdd_top_eco: 32 passed; not applicable: antenna, faults

DRC markers of the ECO: R-36
============================

R-36 is a partial run of the 1.0 configuration, ``signoff run
signoff/jdd_top.toml --only drc -j 8`` with its own ``--out`` (28.4
minutes), on the 1.0 top's layout as built from commit 2ae1818, whose DEF
equals the one of the clean rebuild of R-35. It left 140,218 markers in the
13 unjudged rules, the count of R-19 on the same layout (R-19's marker list
was not kept, so the two were compared by count only).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1702 s
           note: the deck ran on 379 of the die's 1892 windows; --seed draws others
           note: 140218 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL jdd_top (not signed off): 1 passed; not run: ...

``make drc-markers`` (``scripts/drc_markers.py``) compared its marker list
with that of the release run R-33 of 1.1, marker by marker, and named the nets whose routing
touches each marker that differs (a V5 via for a V5 rule, an M4 wire or
patch for an M4 rule). 10 markers of 1.0 are gone and 18 are new in 1.1,
all in the band between x = 364 and 470 um. Each of the 28 touches at least
one of the ECO's 80 rerouted nets; no marker changed anywhere else, and the
markers in the tiles are the same 21,231.

=============  ======  ======  ====  ===============================================
Rule           1.0     1.1     Gone  New, by net
=============  ======  ======  ====  ===============================================
V5.M6.AUX.2    31,356  31,364  6     14: ``_05291_`` 4, ``net46313`` 2, ``_05286_``
                                     2, and 2 on each of the three new branch nets
M4.S.5         5,052   5,052   4     4: ``_00389_`` and ``_00391_`` (2 each), each
                                     beside a held net
=============  ======  ======  ====  ===============================================

The six V5 markers that are gone were all on ``net46313``, which the ECO
rerouted. The new M4.S.5 markers are parallel runs between an ECO wire and
a held wire on the next track. The ECO's check of the spliced layout (see
Routing fault of R-27), which applies the router's own rules over every
changed net, reported no violation for R-30, so neither rule is among those
that it checks. The ECO thus adds eight markers of a rule that sign-off
does not judge and that the kit's stock blocks break too, and changes no
marker away from the nets that it rerouted.

The script stops with an error on a marker line that does not parse and on
a top that does not hold 16 tiles or holds a turned one. Its test
(``scripts/test_drc_markers.py``, in ``make ci``) runs it on the small
cases of ``tests/cases/drc_markers``, those bad inputs among them. Of 22
mutants of the script tried by hand, the test killed 21; the survivor,
which reads the DEF past its components for tiles, gives the same output
on these cases and on both built tops.
