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
``jdd_tile`` and 14 SRAMs of 256 x 128 bits. The outline is about
965 x 241 um and is fixed at RTL freeze. The LEF gives the final size. An
ISP that covers a 12 MP sensor at 30 fps uses two macros.

The function, the ports and the registers are specified in the Horley-JDD
Engine Specification and the Horley-JDD Interface. These notes cover what
the chip must provide around the macro.

Deliverables
============

The build produces the following views of the macro from a clean checkout,
and ``make handoff`` gathers them in one folder with their checksums.

=========  ==============================================================
View       Contents
=========  ==============================================================
GDS        Full layout, with the tile and SRAM layouts merged in
LEF        Outline, pins, obstructions on M1 to M7, supply pins on the
           M7 straps
Liberty    Timing and power at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C)
Netlist    Verilog of the routed top and tile, with the scan chains
           stitched
SPEF       Extracted parasitics of the routed top and tile
SDC        Port constraints of the modes ``func`` and ``shift``
=========  ==============================================================

The kit's SRAM model has a typical corner only (0.7 V, 25 C). Both Liberty
views take the SRAM arcs from it, so the timing of paths through the SRAMs
is an estimate at SS and at FF.

Pins
====

The pins are grouped by interface on the edges given in the following
table. Their exact positions and layers are in the LEF.

==============  ===============================================  ==================  ==========
Interface       Ports                                            Edge                Budget
==============  ===============================================  ==================  ==========
Quad input      ``quad_valid``, ``quad_ready``,                  West, band          400 ps
                ``quad_data[47:0]``
RGB output      ``rgb_valid``, ``rgb_ready``,                    East, band          355 ps
                ``rgb_data[119:0]``
Pass-through    ``pass_in_valid``, ``pass_in_data[383:0]``       West, mid height    445 ps
Pass-through    ``pass_out_valid``, ``pass_out_data[383:0]``     East, mid height    445 ps
APB3            ``pclk``, ``presetn``, ``psel``, ``penable``,    North               4 ns
                ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,
                ``prdata[31:0]``, ``pready``, ``pslverr``
Core            ``clk``, ``rst_n``                               North, centre
Test            ``scan_en``, ``scan_in[16:0]``,                  North               4 ns in
                ``scan_out[16:0]``                                                   ``shift``
==============  ===============================================  ==================  ==========

A budget is the part of the clock period that belongs to the chip, in and
out. An input must reach its pin no later than the budget after the clock
edge, and an output leaves the budget for the chip's wire and capture
register before the next edge. Budgets count from the mean clock arrival at
the macro's registers, and the Liberty views give the macro's clock
insertion delay, which the chip's clock tree balances against its own
registers. In ``shift`` every port has 4 ns in and out. The views assume a
BUFx4_ASAP7_75t_L driver on every input and a 5 fF load on every output.

The pass-through bus enters on the west edge and leaves on the east edge
at the same height, so that the classic demosaic path can run straight
through the macro. It has exactly two register stages on ``clk``.

Clocks and resets
=================

The macro has two clocks, given in the following table.

=========  ===========  ===========  ===========================================
Clock      ``func``     ``shift``    Domain
=========  ===========  ===========  ===========================================
``clk``    889 ps       10 ns        Core and pass-through
``pclk``   10 ns        10 ns        APB slave, asynchronous to ``clk``
=========  ===========  ===========  ===========================================

Both resets are active low and asynchronous. They may be asserted and
released at any time, because each passes through a synchronizer inside
the macro. Their minimum lengths are given in the following table, and
both clocks must run during ``rst_n``.

=============  ==================================================
Reset          Minimum length
=============  ==================================================
``rst_n``      64 ``clk`` cycles and 4 ``pclk`` cycles
``presetn``    4 ``pclk`` cycles
=============  ==================================================

During ``rst_n``, ``quad_ready`` and ``rgb_valid`` are low and every new
APB access completes with PSLVERR, which continues for up to 3 ``pclk``
cycles after ``rst_n`` rises. The weight memory keeps its contents. During
``presetn``, ``pready`` is low. The pass-through keeps running in either
reset as long as ``clk`` runs, and a reset of the engine never loses a
pass-through beat.

After power-up the weight memory holds unknown data. Software writes the
weights, the requantizer parameters and the black levels while the run
enable is clear (its reset value), and then sets the run enable.

Power
=====

The macro has one supply (VDD and VSS), which the chip feeds from its own
M8 straps onto the macro's M7 straps. The M7 straps are the macro's supply
pins in the LEF. The chip must provide the following over the macro:

* A VDD strap and a VSS strap on M8 every 40 um, each running east to
  west across the whole width of the macro. Six or seven straps of each
  net then cross its height.
* Straps at least 1.0 um wide (half the layer's maximum of 2 um), which
  leaves room for a via array onto each M7 strap.
* V7 vias at every crossing of an M8 strap with an M7 strap of the same
  net.

The pitch follows from the macro's M7 straps. The drop along an M7 strap
between two feed points grows with the square of their spacing. At 40 um
it stays a small part of the top's 2% share, and at 80 um it would be four
times as large. The position of the straps is free, since a shift moves
the feed points without changing their spacing.

The macro's IR analysis feeds each rail at source points on its M7 straps
every 40 um, where the M8 straps cross them. The static drop from those
points to any cell is at most 3% of the supply per rail, shared as 1% in
the tile and 2% in the top. Any drop in the chip's grid above M7 adds to
it and belongs to the chip's own budget.

Each SRAM counts at 1.6 mW in the macro's power figures, which sign-off
adds to the SRAM's Liberty power. The SRAM figures rest on a typical-only
model and are estimates.

Keep-outs
=========

Within the outline, M1 to M7 belong to the macro. The chip places no cell
and routes no wire there on those layers. M8 and above are free for the
chip's signals and grid, apart from the straps that the Power section asks
for.

Scan
====

The macro has 17 scan chains, from ``scan_in[k]`` to ``scan_out[k]``, which
shift with ``scan_en`` high and both clocks at 100 MHz from the tester.
Chains 0 to 15 each run through one tile and a share of the top's ``clk``
flip-flops. Chain 16 holds the ``pclk`` flip-flops, so no chain crosses
between the clock domains. Every clock gate is open while ``scan_en`` is
high.

Every flip-flop is a mux-D scan flip-flop with an inverted output (SDFH,
QN only), so every stage of a chain inverts. The pattern generator must
take the inversion into account. The stitched netlist gives the order and
length of each chain. In the layout of run R-11 the chains have the lengths
given in the following table.

==============================  ===========  ===================
Chains                          Flip-flops   ``scan_out``
==============================  ===========  ===================
0, 1, 3, 6, 7, 8, 10, 12 to 15  2,223        inverted
2, 4, 5, 9, 11                  2,224        true
16                              86           true
==============================  ===========  ===================

A layout change can move flip-flops between the shares of chains 0 to 15,
so the lengths must be read again from each delivered netlist.
