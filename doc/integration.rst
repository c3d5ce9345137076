.. ===========================================================================
.. integration.rst
.. Notes for integrating the macro into a chip
.. ===========================================================================

=================================
Horley-JDD Integration Notes
=================================

.. sectnum::

Macro
=====

Horley-JDD is delivered as one hard macro, ``jdd_top``, on ASAP7. It runs
its core at 1.125 GHz and contains 16 copies of the hardened tile
``jdd_tile`` and 14 SRAMs of 256 x 128 bits. An ISP that covers a 12 MP
sensor at 30 fps uses two macros.

The function is specified in the Horley-JDD Engine Specification, and the
ports, registers, transfers and resets in the Horley-JDD Interface. These
notes give what the chip must provide around the macro and what the
delivered views rest on. Every figure names the run that made it, from the
Implementation Runs table.

Deliverables
============

``make handoff`` gathers the views of release 1.1 in the following table in
one folder, with their checksums, and ``make handoff-1.0`` those of release
1.0. The LEF and both Liberty views are also committed, those of 1.1 in
``eco/views/`` and those of 1.0 in ``views/``, and sign-off compares each
set with its rebuild. Section 12 gives what changed from 1.0 to 1.1.

=========  ==============================================================
View       Contents
=========  ==============================================================
GDS        Full layout with the tile layouts merged in. The 14 SRAM
           cells are empty (Section 11).
LEF        Outline, signal pins, obstructions on M1 to M7 and on the
           threshold-voltage layers, supply pins on the M7 straps
Liberty    Timing of mode ``func`` at SS (0.63 V, 100 C) and at FF
           (0.77 V, 0 C), without power
Netlist    Verilog of the routed top and tile, with the scan chains
           stitched
SPEF       Extracted parasitics of the routed top and tile, one set that
           serves both corners
SDC        Port constraints of the modes ``func`` and ``shift``
=========  ==============================================================

Outline and pins
================

Outline
-------

The macro is a rectangle with its origin at the south-west corner. Two
rows of eight tiles run along the north and south edges, and the band
between them holds the SRAM row and the top's logic. The outline is fixed
at RTL freeze, and its figures are given in the following table.

==========================  ==========================  ===================
Figure                      Value                       Source
==========================  ==========================  ===================
Size                        853.2 x 214.92 um           LEF, R-19
Area                        183,369.7 um2               R-19
Aspect ratio                3.97:1                      R-19
Band between the tile rows  153.36 um                   R-05
Layers used                 M1 to M7                    R-19
==========================  ==========================  ===================

The LEF gives no symmetry, and the macro was analysed in R0 only. Its
supply straps run north to south on M7 and take the chip's M8 straps
across them (Section 5), so it must not be turned by 90 degrees. A mirror
image keeps that crossing, but it moves pin groups to the opposite
edge and has not been analysed.

Pin map
-------

Every pin is a rectangle on the outline, 0.24 um deep. The pin groups lie
on the edges and layers given in the following table, with positions
along the edge in um from the origin. The LEF gives each pin's position.

============  ===============================================  =====  =====  =====================  ======
Group         Ports                                            Layer  Edge   Span (um)              Pitch
============  ===============================================  =====  =====  =====================  ======
Quad input    ``quad_valid``, ``quad_ready``,                  M4     West   y 134.064 to 143.448   0.192
              ``quad_data[47:0]``
RGB output    ``rgb_valid``, ``rgb_ready``,                    M4     East   y 134.064 to 157.272   0.192
              ``rgb_data[119:0]``
Pass-through  ``pass_in_valid``, ``pass_in_data[383:0]``       M6     West   y 82.880 to 132.064    0.128
Pass-through  ``pass_out_valid``, ``pass_out_data[383:0]``     M6     East   y 82.880 to 132.064    0.128
APB, core     APB3 ports, ``pclk``, ``presetn``, ``clk``,      M7     North  x 416.768 to 433.504   0.192
              ``rst_n``, ``scan_en``, ``scan_in[16]``,
              ``scan_out[16]``
Scan          ``scan_in[15:0]``, ``scan_out[15:0]``            M7     North  x 51.136 to 802.080
============  ===============================================  =====  =====  =====================  ======

Each ``pass_out_data`` bit leaves at the height at which its
``pass_in_data`` bit enters, so that the classic demosaic path can run
straight through the macro on two register stages. The pins of scan chain
``k`` (0 to 15) lie as a pair above the tile column of tile ``k``.

Keep-outs
=========

The LEF obstructs M1 to M7 and the threshold-voltage layers over the whole
outline, so the chip places no cell and routes no wire there on those
layers. M8 and above are free for the chip's signals and grid. The macro
has no shape there (routing and supply top layer M7, no M8 wire in R-19),
and the chip's only required use of M8 over it is the strap set of
Section 5.

The macro's own cells and tiles stand 2.16 um or more inside the outline,
and each pin reaches the outline on its own layer. No check of the chip's
cells or wires against the macro's edge has been run, so the chip's own
halo rule applies.

Supply
======

The macro has one supply (VDD and VSS). Its supply pins are 85 straps of
each net on M7, 0.544 um wide and 10 um apart, running north to south from
y = 2.151 to 212.769 um. The VDD straps are centred at x = 5.748 + 10k um
and the VSS straps at x = 4.660 + 10k um, for k from 0 to 84.

The chip feeds these straps from its own M8 straps, each of which runs east
to west across the whole width of the macro, is at least 1.0 um wide (half
the layer's maximum of 2 um) and has a V7 via array at every crossing with
an M7 strap of its net. The macro's IR analysis assumes the strap positions
of the following table and takes every crossing as an ideal source.

=====  ===========================  ======  ===========================
Net    M8 strap centres             Straps  Feed points on M7 (R-19)
=====  ===========================  ======  ===========================
VDD    y = 10 + 40j um, j = 0 to 5  6       510
VSS    y = 30 + 40j um, j = 0 to 4  5       425
=====  ===========================  ======  ===========================

The static drop from those points to any cell is limited to 3% of the
supply per rail, shared as 1% in the tile and 2% in the top. The IR
results are given in the following table.

.. refresh after rebuild

=========================  ===========================  ======  ===========
Part                       Drop                         Limit   Run
=========================  ===========================  ======  ===========
Top, from the M7 feeds     0.77% VDD, 0.64% VSS         2%      R-19
Tile, from its M5 pins     0.073% VDD, 0.086% VSS       1%      R-18
=========================  ===========================  ======  ===========

The drop along an M7 strap between two feed points grows with the square
of their spacing, so that part of the drop would be four times as large at
a pitch of 80 um. Other strap positions at the same pitch move the feed
points along the M7 straps and have not been analysed. The resistance of
the chip's M8 straps and V7 vias lies outside the analysis and comes out of
the chip's own share of the drop.

Clocks and timing
=================

The clock periods, the port budgets and the drivers and loads that they
assume are given in the Horley-JDD Interface, sections "Clocks and modes"
and "Port timing". A budget counts from the mean clock arrival at the
macro's registers.

The Liberty views give the insertion delay from each clock pin to the
registers as a ``min_clock_tree_path`` and a ``max_clock_tree_path`` arc.
Their rising values at a clock transition of 0 ps, from the views of run
R-15 (``views/`` at commit d3dfd70), and the mean arrival at the registers
from sign-off's partial run on R-15 are given in the following table, in
ps. The mean counts from the edge at the input of the driver that the
constraints place on the clock pin.

.. refresh after rebuild

========  ======  ========  ========  ======================
Clock     Corner  Earliest  Latest    Mean at the registers
========  ======  ========  ========  ======================
``clk``   SS      384.1     450.6     450.4
``clk``   FF      237.0     283.1     282.2
``pclk``  SS      46.0      50.6      66.9
``pclk``  FF      29.7      33.1      39.9
========  ======  ========  ========  ======================

The chip's clock tree must clock its own registers on the macro's ports at
the macro's mean arrival. The views of R-15 were timed in OpenSTA against
the full budgets, zero minimum delays and the clock uncertainty of the
constraints (27 ps for setup, 8 ps for hold), with no on-chip variation.
The margins that this leaves for the chip's port registers to be clocked
early or late against that mean, over both corners, are given in the
following table.

.. refresh after rebuild

========  ========  ================================  ========  ================================
Clock     Early     Bound by                          Late      Bound by
========  ========  ================================  ========  ================================
``clk``   41.7 ps   hold of ``pass_in_data`` at FF    62.0 ps   hold of ``scan_out`` at FF
``pclk``  13.9 ps   hold of ``pwdata`` at FF          50.7 ps   hold of ``prdata`` at FF
========  ========  ================================  ========  ================================

Without the scan chain ends, which have no function in mode ``func``, the
late margin of ``clk`` is 86.8 ps (hold of ``pass_out_data`` at FF). The
chip's own timing of the views, with its derates, judges the ports.

The views hold mode ``func`` only. Mode ``shift`` is timed by sign-off on
the macro's netlist and parasitics, where every port has 4 ns (R-19).

Each Liberty view, the tile's included, is written in a run of its own
that reads the libraries of its corner alone: the cells of that corner,
the SRAM's typical-only view, and at the top the tile's view of the same
corner. A run that held several corners would write the FF view with SS
delays and hide hold misses at the chip. The logs of the runs that wrote
the views of 1.0 (``make top-views``) and of 1.1 (``make eco-views``) in
the build of 2026-12-24 were read for this: the SS runs read SS cell
libraries and ``jdd_tile_slow`` only, the FF runs FF cell libraries and
``jdd_tile_fast`` only, and the tile's SS, FF and TT runs the cells of
their own corner only. The insertion delays of the first table above, FF
well below SS, agree.

Resets
======

Both resets are active low and asynchronous, and each is synchronized
inside the macro. The chip must hold them low for at least the lengths of
the following table, with the clocks given there running.

=============  ========================================  ==================
Reset          Minimum length                            Clocks running
=============  ========================================  ==================
``rst_n``      64 ``clk`` cycles and 4 ``pclk`` cycles   ``clk``, ``pclk``
``presetn``    4 ``pclk`` cycles                         ``pclk``
=============  ========================================  ==================

The two resets may be asserted and released in any order and with any
overlap. At power-up the chip starts both clocks, holds both resets for
their lengths and then releases them. The weight memory holds unknown data
until software loads it. What each reset does to the ports, registers and
transfers, and when the first transfer may follow, is given in the
Horley-JDD Interface, section "Resets". In mode ``shift`` both resets are
held high.

Scan
====

The macro has 17 scan chains, from ``scan_in[k]`` to ``scan_out[k]``.
Chains 0 to 15 are clocked by ``clk``, and each runs through one tile and a
share of the top's ``clk`` flip-flops. Chain 16 holds the ``pclk``
flip-flops, so no chain crosses between the clock domains.

For shift the tester drives ``scan_en`` high, holds both resets high and
runs both clocks at 10 ns. Every clock gate is open while ``scan_en`` is
high, the SRAMs' included, so the shift may write the SRAMs. After mode
``shift`` the chip applies both resets and software loads the weights
again, as at power-up. In mode ``func`` the chip holds ``scan_en`` low. Inside the macro
``scan_en`` reaches the flip-flops through a buffer tree.

Every flip-flop is a mux-D scan flip-flop with an inverted output (SDFH,
QN only), so every stage of a chain inverts, and a chain of odd length
returns its input inverted. The chains of the layout of run R-11, checked
by ``make top-shift``, are given in the following table.

.. refresh after rebuild

==============================  ===========  ===================
Chains                          Flip-flops   ``scan_out``
==============================  ===========  ===================
0, 1, 3, 6, 7, 8, 10, 12 to 15  2,223        inverted
2, 4, 5, 9, 11                  2,224        true
16                              86           true
==============================  ===========  ===================

Each tile holds 1,896 of a chain's flip-flops. A layout change can move
top flip-flops between chains 0 to 15, so the order and length of each
chain must be read from each delivered netlist.

Power
=====

Run R-19 gave 56.7 mW for the macro at TT (0.7 V, 25 C). The activity comes
from the top testbench's run ``test=workload``, between 152,364.8 ns and
191,496.8 ns, where a quad is offered in every cycle and ``rgb_ready``
stays high, with ``clk`` at 889 ps and ``pclk`` at 10 ns. That run has no cell delays,
so glitch power is left out. The figure is made up as given in the
following table.

.. refresh after rebuild

=========================================  ==========  ======
Part                                       Power (mW)  Run
=========================================  ==========  ======
Top's clock tree                           4.00        R-19
Top's sequential cells                     5.28        R-19
Top's combinational cells                  2.31        R-19
16 tiles at 1.259 mW each                  20.15       R-18
14 SRAMs, Liberty power                    2.55        R-19
14 SRAMs, 1.6 mW each added by sign-off    22.40       R-19
Total                                      56.69       R-19
=========================================  ==========  ======

The tile's 1.259 mW comes from the same run and window, with tile (0, 0),
whose group works in every layer, standing for all 16. Leakage accounts
for 2.09 mW of the top's cells and SRAMs.

Design rule markers
===================

Sign-off's DRC check of run R-19 passed with no judged violation. It ran
the kit's 258 rules on 379 of the die's 1,892 windows, and it took each
SRAM, which has no layout, as its LEF pins. It left 140,218 markers in 13
rules that the kit's stock blocks break too, which it does not judge. The
release run R-33 of 1.1 passed the same way, with 140,226 markers in the
same rules. They are given in the following table, which
``make drc-markers`` (``scripts/drc_markers.py``) prints from the two
runs' marker lists.

.. refresh after rebuild

==============  ===========================================  =======  =======  ========
Rule            Check                                        1.0      1.1      In tiles
==============  ===========================================  =======  =======  ========
V4.M5.AUX.2     V4 as wide as the M5 wire across it          41,818   41,818   5,232
V5.M6.AUX.2     V5 as wide as the M6 wire across it          31,356   31,364   761
V6.M7.AUX.2     V6 as wide as the M7 wire across it          25,718   25,718   5,408
V2.M3.AUX.2     V2 as wide as the M3 wire across it          18,638   18,638   2,613
M1.S.2          M1 spacing beside a long edge                8,193    8,193    3,180
LIG.S.4-5       LIG spacing between short edges              7,532    7,532    2,841
M4.S.5          M4 parallel run on adjacent tracks           5,052    5,052    1,162
M5.S.5          M5 parallel run on adjacent tracks           1,512    1,512    0
GATE.S.1        Gate pitch                                   242      242      0
M4.S.3          M4 tip-to-tip spacing                        49       49       9
V0.S.1          V0 spacing                                   39       39       16
LIG.LISD.S.7    LIG to LISD corner spacing                   36       36       0
M4.S.4          M4 tip-to-tip notch                          33       33       9
Total                                                        140,218  140,226  21,231
==============  ===========================================  =======  =======  ========

The markers in the tiles are the same in both releases. Of the markers
that differ, 10 of 1.0 are gone and 18 are new in 1.1, all in the band and
each on a via or wire of one of the nets that the ECO rerouted (run record
Release 1.1 ECO, R-36).

The markers cover only the windows that the deck ran on. The chip's own
DRC of the merged layout, with real SRAM layouts in place, decides on the
whole macro.

Estimates and the kit's SRAM
============================

The figures that rest on estimates are given in the following table.

=================  ============================================================
Figure             Rests on
=================  ============================================================
SRAM paths         The SRAM's typical-only view, which both Liberty views and
                   sign-off read at every corner. The constraints give its arcs
                   a derate of 10% against 5% elsewhere.
Power (Section 9)  The SRAM's Liberty power plus the 1.6 mW of the
                   specification, and activity without cell delays
IR (Section 5)     The power above
DRC and LVS        Nothing inside the SRAMs, which have no layout
=================  ============================================================

The flow reads the kit's ``fakeram_256x128`` LEF and NLDM Liberty from the
ASAP7 platform. What these views hold and lack is given in the following
table.

=========  ==========================================  ==========================================
View       Holds                                       Lacks
=========  ==========================================  ==========================================
LEF        A 16.72 x 84 um block with 267 signal pins  Any layout. The flow leaves the SRAM cells
           on M4 along one long edge, VDD and VSS      empty in the GDS.
           stripes on M4 across its width, and
           obstructions on M1 to M4
Liberty    One typical corner (0.7 V, 25 C), clock to  SS and FF corners, any dependence on slew
           output 218 ps, setup and hold 50 ps on      or load in the delays and checks, and
           every input, minimum period 157 ps,         supply pin attributes
           1.345 pJ per clock transition, 0.013 pJ
           per input transition and 128.9 uW of
           leakage
=========  ==========================================  ==========================================

A chip that tapes out needs a memory of the same outline and pins with its
own layout and views. The timing, power, IR drop and DRC of the macro must
then be run again with it.

Changes from release 1.0
========================

Release 1.1 is a functional ECO on the routed top of release 1.0. A quad
transferred at the port on the edge that takes the write clearing the run
enable is now kept, and ``quad_ready`` falls on that edge, as the Horley-JDD
Interface gives in its section on concurrent requests. The tile is the
same, and no port, pin, outline, supply strap or clock-tree cell changed.

The evidence that only ``quad_ready`` changed at the ports is given in the
following table.

=================================  ============================================================
Check                              Result
=================================  ============================================================
Sign-off's frozen check            Ports, pins, pin order, outline, clock tree and placement
                                   as in 1.0; 31 cells added, 5 replaced, none moved
Liberty arcs, SS and FF            ``quad_ready`` within 0.40 ps of 1.0. Every other arc within
                                   1.5 ps (largest 1.09 ps, the ``quad_valid`` hold arc at SS),
                                   every pin capacitance within 0.005 fF
LEF                                Outline, pins and obstructions from the same routed layout
=================================  ============================================================

The arcs of other pins move only because their nets couple to the new
wires. The ECO, its runs and the new paths' slack are recorded in the run
record Release 1.1 ECO (runs R-22 to R-31). The new wires keep 0.3 um
from the wires of every other port's net on their own layers.


Release 2.0, the compact derivative
===================================

Release 2.0 is the engine of release 1.1 in a smaller outline, for a chip
whose area budget the 183,370 um2 of 1.x does not meet. Its macro and tile
keep the names ``jdd_top`` and ``jdd_tile``, so a chip uses one release or
the other. ``make handoff-2.0`` gathers its views, the same set as 1.1's,
in ``build/handoff-2.0``, and its LEF and Liberty are committed in
``compact/views``.

What stays the same
-------------------

Ports, their names, directions and widths, the edges and layers of every
pin group, the port budgets, drivers and loads, the clocks, modes and
resets, the function and every cycle at a port are those of release 1.1,
as the Horley-JDD Interface gives them. The locked testbench passes on the
RTL of release 2.0 with the throughput of 1.1 (20.771 cycles per quad, tile
period 10,635 cycles). The supply straps keep their width, pitch and
offsets, and the chip's M8 straps keep their pitch of 40 um and their
positions (VDD at y = 10 + 40j um, VSS at y = 30 + 40j um).

What changes
------------

The outline, the pin positions along each edge and the number of supply
straps and feed points change, as given in the following table (views of
run R-46, ``compact/views/jdd_top.lef``). Spans are pin edges in um from
the origin.

===========================  ===============================  ===============================
Figure                       Release 1.1                      Release 2.0
===========================  ===============================  ===============================
Size                         853.2 x 214.92 um                735.696 x 185.49 um
Area                         183,369.7 um2                    136,464.3 um2
Band between the tile rows   153.36 um                        114.21 um
Quad pins, west, M4          y 134.064 to 143.448             y 119.328 to 128.760
RGB pins, east, M4           y 134.064 to 157.272             y 119.328 to 142.584
Pass-through pins, M6        y 82.880 to 132.064              y 68.160 to 117.344
APB, core and test, north    x 416.768 to 433.504             x 358.016 to 375.008
Scan chain pins, north       x 51.136 to 802.080              x 43.776 to 691.936
Supply straps on M7          85 of each net, y 2.151 to       73 of each net, y 2.151 to
                             212.769                          183.339
M8 straps over the macro     6 VDD, 5 VSS                     5 VDD, 4 VSS
Feed points (VDD, VSS)       510, 425                         365, 292
===========================  ===============================  ===============================

The VDD straps stand at x = 5.748 + 10k um and the VSS straps at x = 4.660
+ 10k um, for k from 0 to 72. The pins of each group keep their order and
pitch, and each ``pass_out_data`` bit still leaves at the height at which
its ``pass_in_data`` bit enters.

Timing views against 1.1
------------------------

The ranges of the Liberty arcs of both releases, over every entry of each
arc's table, are given in the following table in ps, as read from
``eco/views`` and ``compact/views``. Inputs give the setup and hold
constraint at the pin, outputs the delay from the rising clock.

================  ==========  ==================  ==================  ==================  ==================
Pins              Arc         1.1, SS             2.0, SS             1.1, FF             2.0, FF
================  ==========  ==================  ==================  ==================  ==================
Quad in           setup       -249.5 to -85.7     -126.0 to 34.7      -172.2 to -57.4     -105.6 to -24.9
Quad in           hold        209.4 to 342.1      77.4 to 271.1       153.1 to 231.4      90.2 to 177.9
``quad_ready``    clock to Q  728.4 to 936.0      667.2 to 871.8      437.1 to 543.2      401.8 to 505.9
``rgb_ready``     setup       -71.3 to 6.3        -33.7 to 44.3       -59.6 to -8.4       -27.2 to 23.7
``rgb_ready``     hold        284.1 to 390.8      231.6 to 307.9      183.0 to 246.8      145.7 to 194.2
RGB out           clock to Q  618.3 to 1022.8     501.8 to 886.0      366.1 to 541.8      297.4 to 470.5
Pass-through in   setup       -274.2 to -88.9     -168.7 to 45.8      -184.4 to -88.5     -130.3 to -22.9
Pass-through in   hold        205.5 to 369.6      76.9 to 277.3       156.1 to 246.0      93.5 to 192.1
Pass-through out  clock to Q  615.4 to 1031.7     506.4 to 897.6      361.6 to 547.9      302.8 to 478.9
``clk``           insertion   384.1 to 519.9      314.7 to 478.6      237.0 to 337.3      197.6 to 311.3
================  ==========  ==================  ==================  ==================  ==================

The clock's insertion delay is 40 to 70 ps shorter in 2.0 at SS, so every arc
moves with it. The port budgets count from the mean clock arrival at the
macro's registers, not from the clock pin, and sign-off's timing check
holds every port of release 2.0 to them in both modes at both corners.
The APB ports keep their 4 ns budget, against which their arcs of both
releases are small.


Release 2.1, the low-power derivative
=====================================

Release 2.1 is the engine of release 2.0 with clock gates on the top's data
registers, for a chip whose power budget release 2.0 does not meet. It is
a drop-in for 2.0: the macro and tile keep the names ``jdd_top`` and
``jdd_tile``, and a chip uses one of the releases. ``make handoff-2.1``
gathers its views, the same set as 2.0's, in ``build/handoff-2.1``, and its
LEF and Liberty are committed in ``low_power/views``.

What stays the same
-------------------

Outline, pin shapes, pin order and layers, supply straps and feed points
are those of release 2.0, and sign-off's frozen check holds the layouts of
both levels to the 2.0 layouts of the same level. The LEF of the top equals
2.0's but for its header. Ports, port budgets, drivers and loads, clocks,
modes, resets, the function and every cycle at a port are those of 2.0, as
the Horley-JDD Interface gives them (Section "Release 2.1"). The scan
chains, their count, order and lengths are unchanged, and every clock gate
is transparent while ``scan_en`` is high.

What changes
------------

The power on the locked workload at TT, counted as sign-off counts it
(every tile at the figure of its own run), is given in the following table
from the whole runs R-54 and R-53 of 2.0 and R-68 and R-65 of 2.1.

=============================  ==============  ==============
Figure                         Release 2.0     Release 2.1
=============================  ==============  ==============
Macro, SRAMs included          55.93 mW        51.54 mW
Tile, each                     1.185 mW        1.175 mW
=============================  ==============  ==============

The SRAM figures in both rest on the kit's typical-only model, so the
totals are estimates.

Timing views against 2.0
------------------------

The ranges of the Liberty arcs of both releases, over every entry of each
arc's table, are given in the following table in ps, as read from
``compact/views`` and ``low_power/views``, in the terms of the table for
2.0 above. ``make low-power-liberty-compare`` lists every change.

================  ==========  ==================  ==================  ==================  ==================
Pins              Arc         2.0, SS             2.1, SS             2.0, FF             2.1, FF
================  ==========  ==================  ==================  ==================  ==================
Quad in           setup       -126.0 to 34.7      -193.7 to -18.6     -105.6 to -24.9     -135.6 to -21.6
Quad in           hold        77.4 to 271.1       129.2 to 280.9      90.2 to 177.9       95.3 to 189.5
``quad_ready``    clock to Q  667.2 to 871.8      679.7 to 948.8      401.8 to 505.9      406.0 to 541.4
``rgb_ready``     setup       -33.7 to 44.3       -13.9 to 66.6       -27.2 to 23.7       -21.1 to 31.8
``rgb_ready``     hold        231.6 to 307.9      190.4 to 293.2      145.7 to 194.2      124.1 to 186.5
RGB out           clock to Q  501.8 to 886.0      486.5 to 908.3      297.4 to 470.5      293.2 to 478.4
Pass-through in   setup       -168.7 to 45.8      -197.1 to -0.9      -130.3 to -22.9     -141.3 to -41.2
Pass-through in   hold        76.9 to 277.3       114.3 to 289.7      93.5 to 192.1       106.6 to 199.7
Pass-through out  clock to Q  506.4 to 897.6      483.8 to 906.9      302.8 to 478.9      293.0 to 477.2
``clk``           insertion   314.7 to 478.6      305.7 to 484.5      197.6 to 311.3      189.1 to 307.2
================  ==========  ==================  ==================  ==================  ==================

The arcs move because repair sized and placed the cells at the ports anew
and the clock tree was built again with the gates in it. The largest
rises are at the highest loads of the tables, far above the 5 fF that the
port budgets give. 93 outputs have a lower load limit than in 2.0 (86 from
184.3 to 92.2 fF, 7 from 368.6 to 184.3 fF) and 22 a higher one, because
their last buffers changed size, and no output's limit lies under the 92.2
fF that 2.0 already had at other outputs. The tile's arcs move by at most
7 ps at SS and 3 ps at FF in delay, and by up to 42 ps in the setup and
hold constraints of ``window_data``, whose input paths the flavour recovery
changed; no tile arc was traced to its cells one by one. Sign-off's timing check holds every port of both levels
to the budgets in both modes at both corners.
