.. ===========================================================================
.. signoff_4to1.rst
.. Sign-off runs on the 4:1 floorplan
.. ===========================================================================

=====================================
Sign-off Runs on the 4:1 Floorplan
=====================================

Run R-08 is a whole sign-off run of the tile on its 98.928 x 28.62 um
outline. Every check passed but two. The electrical check failed on the
scan enable's slew at the weight-piece clock gates, as the report's line
shows.

.. code-block:: text

   FAIL electrical  slew/func/SS: 16 pins over; worst
        weight_piece[0].u_piece_gate.u_icg/SE 0.5106 ns (at most 0.32)

Setup repair after global routing had hung those pins on a far buffer, and
the timer gives a net under case analysis no slew, so repair never saw it.
The tile's global-route stage now frees the scan enable for one more
electrical repair. On the rebuilt tile the electrical check passes (13 of 13
items). The record check failed because runs/signoff.csv has no row yet.

======================  ==============  ========================
Figure (R-08)           Value           Limit
======================  ==============  ========================
Setup slack, SS         +13.4 ps        0
Hold slack, FF          +11.4 ps        0
Clock skew              11.7 ps         within the port rule
Port skew               7.5 ps          5% or 30 ps
Clock slew, TT          21.2 ps         60 ps
Utilization             60.13%          57 to 62%
Power, workload         1.26 mW
Static IR drop          0.086%          1%
Router violations       0
Mutants                 30/30, 20/20
======================  ==============  ========================

Run R-09 is the top, routed on M1 to M7 with seventeen stitched chains and
the SRAM clock pins on the register tree. Its slack, clocks and electrical
checks passed: setup +28.3 ps at SS, hold +7.6 ps at FF, clock skew 48.8 ps,
port skew 25.2 ps and clock slew 26.7 ps. The project's flat timing of both
levels' final netlists and parasitics gave setup +18.6 ps (SS) and hold
+5.7 ps (FF), with 45.6 ps of skew over 35,573 core flip-flops, and every
path group positive in both modes and corners. The SLVT share of the top's
cells came to 28.6%, over the 28% limit, after hold and setup repair.

The top's stages are given in the following table, in ps at SS for setup
and at SS and FF for hold.

=====================================  ====================  ==================
Stage                                  Setup WNS / TNS       Hold WNS SS / FF
=====================================  ====================  ==================
Placement, ideal clock                 +5.2 / 0              +17.9 / n/a
Stitched                               -395 / -2,025         +17.9 / -10.9
Clock tree, after repair               -34.9 / -34.9         +26.8 / +10.1
Global route, before repair            -33.0                 n/a
Global route, after repair             +23.3 / 0             +31.4 / +10.2
Routed and finished                    +24.6 / 0             +29.7 / +9.2
=====================================  ====================  ==================

The stitched figure comes from the scan-out wires, which are unbuffered
until the clock-tree stage's repair. The top has 5,681 hold buffers, 820 of
them in the SRAM channels, and global routing left no overflow with the
layer adjustment at zero. Each SRAM's clock gate is taken off the tree
before it is built and hung afterwards on the net of the nearest ungated
leaf buffer. Before that, the SRAMs were clocked up to 370 ps late.

A first whole run of the top failed equivalence on two bits of
``u_tile_reduction.lane_bias``. Regrouping a scan chain by clock leaf had
cut the chain at a repair buffer that also drove functional logic and
rewired that logic to another flip-flop. The chain tracing now cuts at the
first shared net, and equivalence passes. The tile's own chain tracing has
the same weakness, though the tile passes equivalence.

The whole run of the final layout passed lock, design, bench, coverage,
gatesim, size, equiv, rtl, structure, placement, macros, grid, power, IR
(0.61% on VDD and 0.60% on VSS, fed over every M7 strap), DRC, LVS,
corners, parasitics, slack and electrical. DRC left 137,675 markers in 13
rules that a stock block also shows, which are not judged. The crossings
check failed for 80 crossings of the APB handshake that had no entry, and
the mutants check ran on the RTL from before the register-file fix, where
the workload failed with no mutant on. Both have since been answered: the
crossing entries are in the configuration, and the fixed RTL passes the
mutants check. A crossings run of its own with the entries passed (6 of 6
items, 172 s). A whole run with both is still to come.
