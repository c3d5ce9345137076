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

Three ECO runs decided the method, each on the database of R-19's layout.
Their figures are given in the following table.

=====  =========================================  =======  =======  ======  ============
Run    Change                                     Added    Removed  Nets    Router
=====  =========================================  =======  =======  ======  ============
R-22   cells placed on any filler site            34       8        85      2 shorts
R-23   filler sites clear of M1 and M2 wires      34       8        85      clean
R-24   released AND3 of ``quad_ready`` kept       31       5        80      clean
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

ECO of release 1.1
==================

R-24 is the ECO of release 1.1. It added the following cells, and no
released cell moved.

=====================================  =====  ==========================================
Cells                                  Count  Reason
=====================================  =====  ==========================================
Gates from the patched synthesis       26     new next state of the 8 registers
Isolation buffers                      4      released nets that gained a far load
Buffer of timing repair                1      long branch to the sequencer
Released gates removed                 5      old next state, left without loads
Fillers removed and added              108, 28  sites of new and removed cells
=====================================  =====  ==========================================

It touched these released cells: the D pins of the 7 changed registers
other than ``quad_ready``, input A of ``_44092_`` (the AND3 before
``quad_ready``), and the drivers of the 4 isolated nets, which gained one
load each. The 80 rerouted nets are the 31 new ones and every released net
whose pins changed. Every other net was held as special wiring while the
router ran, and only the changed nets' wiring was spliced into the DEF.
The router's last round had no violation, and the stage took 396 s.

Timing
======

The new paths were timed flat with extracted parasitics at both levels
(``make eco-paths``), each mode and corner in a session of its own. Their
worst slacks are given in the following table, in ps.

=======================================  ========  ========  ========  ========
Path                                     func SS   func FF   shift SS  shift FF
=======================================  ========  ========  ========  ========
To ``quad_ready``, setup                 +184.7    +505.3    +9295.7   +9616.3
To ``quad_ready``, hold                  +211.0    +90.3     +211.0    +90.3
To ``fill_write``, setup                 +562.3    +698.3    +9673.3   +9809.3
To ``fill_write``, hold                  +89.2     +37.5     +89.2     +37.5
To the sequencer, setup                  +136.2    +482.1    +9247.2   +9593.1
To the sequencer, hold                   +75.3     +34.8     +75.3     +34.8
=======================================  ========  ========  ========  ========

The worst setup path to ``quad_ready`` starts at the run-enable register,
whose next value crosses the band behind an isolation buffer. The path from
``quad_valid`` to ``quad_ready`` is the released one.

The ``quad_ready`` arc moved by 0.15 ps at SS and 0.08 ps at FF in the
Liberty views. In the flat session the clock-to-pin arrival at SS is
821.3 ps against 821.1 ps before. Its port slack reads +76.3 ps against
+55.7 ps, because the budget's reference register, the one nearest the
mean clock arrival, is another one in the rebuilt netlist. Flat timing of
the whole ECO top gives +23.4 ps setup at SS and +10.1 ps hold at FF in
mode func, with 51.1 ps of clock skew at SS and 37.6 ps at FF.

Liberty against release 1.0
===========================

``make eco-liberty-compare`` compares the 1.1 views with the 1.0 views arc
by arc. Only ``quad_ready`` may change, by at most 10 ps, and the cell area
by the new cells. Other pins may move only by the coupling of their nets
to the new wires, at most 1.5 ps on a table entry, 0.005 fF on a
capacitance and 0.1% on a table index. Both corners pass.

.. code-block:: text

   slow: PASS liberty compare: 1071 pins and 2125 arcs ..., other pins within 1.5 ps,
         0.005 fF and 0.1% of an index (largest 1.120): 5 allowed, 0 not allowed,
         0 over budget, 911 within tolerance
   fast: PASS ... (largest 0.390): 5 allowed, 0 not allowed, 0 over budget,
         651 within tolerance

The largest move is 1.12 ps on the ``quad_valid`` hold arc at SS, and four
``prdata`` outputs gained 0.001 fF of pin capacitance.
