.. ===========================================================================
.. specification.rst
.. Engine specification
.. ===========================================================================

=====================================
Horley-JDD Engine Specification
=====================================

.. sectnum::

Design
======

Horley-JDD is the joint demosaic-denoise engine of a camera ISP, built as a
hard macro on ASAP7 with a core clock of 1.125 GHz (889 ps). It runs a fixed
network of four 3x3 convolution layers over Bayer quads, one image tile at a
time. A tile enters as 24 x 40 quads in raster order and leaves as the RGB of
its central 16 x 32 quads. The supplier sends the 4-quad halo around each
tile, so the engine never pads.

Two instances of the macro cover a 12 MP sensor at 30 fps, which is 45 M
output quads per second for each instance. At 1.125 GHz that allows 25 core
cycles per output quad. The design target is 22.

The macro holds 16 instances of one hardened tile (``jdd_tile``) and the top
level (``jdd_top``), with 14 SRAMs of 256 x 128 bits (``fakeram_256x128``).
The two levels are the sign-off levels.

Arithmetic
==========

Input conversion
----------------

Each quad arrives as four 10-bit planes and an 8-bit noise level. The input
packer subtracts the black level of each plane, clamps at zero and shifts
right by 2:

.. code-block:: text

   a = max(0, p - black_level) >> 2        (0 to 255)

The noise level passes unchanged. Layer 1 reads the five results as input
channels 0 to 4 (R, Gr, Gb, B, noise). Input channels 5 to 7 read as zero.

Convolution
-----------

For output channel ``o`` at position ``(r, c)`` every layer computes

.. code-block:: text

   acc = bias[o] + sum over ci, dr, dc of  a[ci][r+dr-1][c+dc-1] * w[o][ci][dr][dc]

with ``dr`` and ``dc`` from 0 to 2. Activations are unsigned 8-bit, weights
signed 8-bit and the bias signed 32-bit. The sum is formed modulo 2^32 and
read as a signed 32-bit number. The products of one tile and one output
channel (36 of them) always fit a signed 22-bit sum, and four such sums fit
24 bits, so only the bias add can wrap.

Requantization
--------------

The sum is multiplied by the unsigned 16-bit scale of its channel, which
gives an exact signed 48-bit product ``y``. With the channel's shift ``s``
(0 to 31) the result is

.. code-block:: text

   q = (y + 2^(s-1)) >> s     when s > 0 (arithmetic shift)
   q = y                      when s = 0
   out = min(max(q, 0), limit)

where ``limit`` is 255 in layers 1 to 3 and 1023 in layer 4. The model and
the RTL agree bit for bit.

Layers
------

Positions are counted in absolute tile coordinates, so every layer reads and
writes each position at its own row and column.

=====  ======  =====  ==================  =========  ==========  ======
Layer  Cin     Cout   Rows x columns      Positions  Cycles per  Cycles
                                                     position
=====  ======  =====  ==================  =========  ==========  ======
1      5 (8)   16     1..22 x 1..38       836        4           3,344
2      16      16     2..21 x 2..37       720        4           2,880
3      16      16     3..20 x 3..36       612        4           2,448
4      16      12     4..19 x 4..35       512        3           1,536
=====  ======  =====  ==================  =========  ==========  ======

Output channel ``k`` of layer 4 (0 to 11) is colour ``k mod 3`` (R, G, B)
of pixel ``k div 3``, with pixels in the order R, Gr, Gb, B of the Bayer
quad.

Data formats
============

Stream words
------------

The quad input word carries the following fields.

==============  ==========================
Bits            Field
==============  ==========================
``[9:0]``       R
``[19:10]``     Gr
``[29:20]``     Gb
``[39:30]``     B
``[47:40]``     noise level
==============  ==========================

The RGB output word holds layer 4 channel ``k`` in bits ``[10k+9:10k]``,
``k`` from 0 to 11, which makes 120 bits.

Output quads leave in raster order of the 16 x 32 output, row by row. Output
quad ``(i, j)`` is position ``(i + 4, j + 4)`` of the input tile.

Activation buffers
------------------

Each activation buffer has four banks of one 256 x 128 SRAM. Row ``r`` of a
tile lies in bank ``r mod 4`` at word ``(r div 4) x 40 + c``, so 240 of the
256 words are used. A word holds 16 channels of 8 bits, channel ``n`` in
bits ``[8n+7:8n]``.

==================  ===============================================
Written by          Word contents
==================  ===============================================
Input packer        channels 0 to 4 as in the conversion above, bits
                    ``[127:40]`` zero
Layers 1 to 3       output channels 0 to 15, 8 bits each
Layer 4             RGB word in bits ``[119:0]``, bits ``[127:120]``
                    zero
==================  ===============================================

A tile runs on a working pair of buffers. Layer 1 reads the input buffer
and writes the other one, layer 2 reads that and writes the input buffer,
and so on, so layer 4 writes the RGB back into the input buffer.

Weight memory
-------------

The weight memory is two 256 x 128 SRAMs read together as one 256-bit word.
SRAM 0 holds word bits ``[127:0]`` and SRAM 1 bits ``[255:128]``.

A weight piece is 96 bits, laid out like one window column: the weight of
tile-local input channel ``ch`` (0 to 3) at kernel row ``dr`` is in bits
``[(dr x 4 + ch) x 8 +: 8]``. Piece ``p`` of a tile (0 to 11) holds kernel
column ``dc = p mod 3`` of its output slot ``p div 3``.

Tiles stand in a 4 x 4 array of input-channel group ``g`` by output lane
``l``. Tile ``(g, l)`` reads input channels ``4g`` to ``4g + 3`` and, in
output slot ``s``, computes output channel ``o = 4s + l``.

The pieces of a layer are packed contiguously from the layer's base word, in
the order lane, piece, group. Piece number ``k = (l x P + p) x G + g``
starts at bit ``k x 96`` of the layer's region, where ``P`` is the number of
pieces per tile and ``G`` the number of active groups.

=====  ===  ===  =========  ========  ===============
Layer  G    P    Base word  Words     Load cycles
=====  ===  ===  =========  ========  ===============
1      2    12   0          36        48 + 4
2      4    12   36         72        72 + 4
3      4    12   108        72        72 + 4
4      4    9    180        54        54 + 4
=====  ===  ===  =========  ========  ===============

Words 234 to 239 are unused. Words 240 to 255 hold the requantizer
parameters, four words a layer from word ``240 + 4 x (layer - 1)``.

======  ====================================================
Word    Contents
======  ====================================================
+0      bias of channels 0 to 7, channel ``j`` in ``[32j+31:32j]``
+1      bias of channels 8 to 15, channel ``8+j`` in ``[32j+31:32j]``
+2      scale of channels 0 to 15, channel ``j`` in ``[16j+15:16j]``
+3      shift of channels 0 to 15, channel ``j`` in ``[16j+4:16j]``;
        bits ``[16j+15:16j+5]`` are ignored
======  ====================================================

Layer 4 uses channels 0 to 11; the parameters of channels 12 to 15 are
ignored there.

Processing order
================

Within a layer the sequencer visits rows from top to bottom. A row starts
with two refill cycles that shift the columns left of and at the first
position into the tile windows. Each position then takes one cycle per output
slot (four, or three in layer 4). The first slot cycle of a position shifts
the next column into the windows, and the output slots follow in order 0, 1,
2 (and 3). One column read serves each refill cycle and each position.

At the start of each layer the sequencer loads that layer's weights and then
its four parameter words. A layer starts its first read only after the
previous layer has written its last word and its own weights and parameters
are loaded. The requantizer parameters of a layer are loaded only after the
last result of the previous layer has passed the requantizer.

Throughput
----------

The budget for one tile is given in the following table.

=====================================================  ======
Item                                                   Cycles
=====================================================  ======
Convolution, four layers                               10,208
Row starts, 2 cycles for each of 76 rows               152
Weight and parameter loads (52 + 76 + 76 + 58)         262
Layer handoffs, at most 4 x 16                         64
Total for 512 output quads                             10,686
=====================================================  ======

This gives 20.87 cycles per output quad against the target of 22. A weight
load is bound by the weight memory (256 bits a cycle) in layers 2 to 4 and by
the two active groups (192 bits a cycle, 48 cycles) in layer 1. The input
(960 quads) and the output (512 quads) stream through the spare buffers at up
to one quad a cycle, which takes 1,472 cycles, well inside one tile time.

The budget counts every layer handoff in full. In the schedule the handoffs
after layers 1 to 3 overlap the next layer's weight load, which takes at
least 48 cycles, so only the handoff after layer 4 adds to the tile. A layer
4 position has three slots, one fewer than the allocation of Section 8
assumes, so its result write comes 14 edges after its read address loads,
12 cycles after its last slot. The sequencer then starts the next tile in
one cycle, from its idle state. With the next tile already full, as it is
while the input keeps up, the tile period in steady state is

.. code-block:: text

   10,208 + 152 + 262 + 12 + 1 = 10,635 cycles

which gives 20.77 cycles per output quad. The workload run measured exactly
this period on the RTL (run R-20).

Tile
====

Each ``jdd_tile`` is one input-channel group (``TILE_INPUT_CHANNELS`` = 4
channels) against one output lane. The build uses 4; the plan accepts 2 to 4,
with the cycles per quad doubling at 2. The tile's widths follow the parameter, but
the top's shuffle, gearbox and sequencer are written for 4 only.

Function
--------

The window is a three-column shift register of 3 x 96 bits. Column 0 is the
oldest (``c - 1``) and column 2 the newest (``c + 1``). On a rising edge with
``window_shift`` high, column 0 takes column 1, column 1 takes column 2 and
column 2 takes ``window_data``.

The weights of four output slots (1,152 bits) stay in flip-flops as twelve
96-bit pieces. On a rising edge with ``weight_load`` high, piece
``weight_index`` takes ``window_data``. Indices 12 to 15 load nothing.

In each cycle the tile multiplies the window by the three pieces of output
slot ``output_select`` and sums the 36 products:

.. code-block:: text

   sum = sum over dc, dr, ch of  window[dc][(dr*4+ch)*8 +: 8] (unsigned)
                               * piece[3*slot + dc][(dr*4+ch)*8 +: 8] (signed)

The products are summed by one compressor tree over all partial-product
bits, with a single carry-propagate adder at the end, following the
tree-height reduction of "Compiling for Reconfigurable Computing: A Survey",
Section 4.2.1.

Pipeline
--------

``output_select`` and the window are sampled at the same rising edge ``n``,
so a window shift and output slot 0 go together in one cycle. The
compressor has two register stages and the carry-propagate adder a third:
the sum appears on ``partial_sum`` after edge ``n + 3``. The registers of the
slot, both compressor stages and ``partial_sum`` advance only on edges where
``pipeline_enable`` is high, and hold otherwise.

The tile has no reset, because no tile state outlives a layer's weight load
and window refill.

Clock gating
------------

The tile has three kinds of clock gate: one for each weight piece (enabled
by its load strobe), one for the window (``window_shift``) and one for the
pipeline (``pipeline_enable``).

Port budgets
------------

The tile is signed off alone, so its ports carry budgets of their own. They
split one core cycle between the band registers and the tile's registers.
The figures below are for the slow corner with the 5% derate, which leaves
862 ps of the 889 ps period after uncertainty.

A broadcast bit leaves a band register about 84 ps after the clock. Its
route to the farthest pin of group 0 or 3 is about 480 um along the band
and 65 um across it. Repeated on M4 and M6 at about 65 ps per 100 um, that
route takes about 372 ps. With 30 ps for clock skew the band side needs
about 486 ps. Inside the tile the longest input path is a load strobe into a
weight-piece clock gate, about 250 ps including the gate's early clock. The
two needs add to 736 ps, and the margin of 126 ps is split between them.

A partial sum leaves its register and output buffer about 130 ps after the
clock, and the return route with register setup and skew needs about 432
ps. The same split serves both directions.

The budgets are given in the following table. In mode ``shift`` every port
has 4 ns in and out.

=========================================  =========  =========  =================  ======
Ports                                      Input      Output     Driver             Load
=========================================  =========  =========  =================  ======
``window_data``, controls, ``scan_in``     560 ps                BUFx4_ASAP7_75t_L
``partial_sum``, ``scan_out``                         560 ps                        10 fF
=========================================  =========  =========  =================  ======

The minimum delay is 0 in both directions, because the earliest arrival at
the fast corner, less the skew allowance, is about zero. Should the band
route not fit its share, the handoff budget's spare edge allows a retiming
register on the broadcast or return wires.

Top units
=========

The top level contains the units in the following table.

=========================  =========================  ==========================================
Unit                       Module                     Function
=========================  =========================  ==========================================
Input packer               ``input_packer``           Quad handshake, black-level correction,
                                                      writes the filling buffer in raster order
Activation buffers         ``activation_buffer`` x 3  Four SRAM banks each, one unit at a time
Weight memory              ``weight_memory``          Two SRAMs read as one 256-bit word
Window shuffle             ``window_shuffle``         Column read across banks, row rotation,
                                                      384-bit broadcast, weight gearbox
Reduction                  ``tile_reduction``         Return registers, four-group add, bias
Requantizer                ``requantizer``            Scale, round, clamp, saturate, write word
Layer sequencer            ``layer_sequencer``        Counters, buffer states, load schedule,
                                                      handoff check
Output streamer            ``output_streamer``        Drains the finished tile as RGB stream
Registers                  ``register_file``,         APB3 slave on ``pclk``, crossing and core
                           ``apb_bridge``             registers on ``clk``
Pass-through               ``pass_through``           384-bit bus with valid, two stages
Wrappers                   ``sram_256x128``,          The only places that instantiate kit
                           ``clock_gate``,            cells or macros
                           ``synchronizer``,
                           ``reset_synchronizer``
=========================  =========================  ==========================================

Broadcast
---------

The window shuffle drives one 384-bit broadcast. Group ``g`` takes bits
``[96g +: 96]``, and the broadcast bit order is
``((g x 3 + row) x 4 + channel) x 8 + bit``, where ``row`` 0 is ``r - 1``.
During a weight load the same bits carry one piece for each active group.

The controls of tile ``(g, l)`` are ``window_shift``, ``output_select``,
``weight_index`` (shared by all tiles), ``weight_load`` (one strobe per tile)
and ``pipeline_enable`` (one per group).

Weight gearbox
--------------

Three memory words (768 bits) hold eight pieces. In layers 2 to 4 they give
two broadcast cycles of four pieces: word 0 and the low half of word 1, then
the high half of word 1 and word 2. In layer 1 they give four broadcast
cycles of two pieces (192 bits each).

Buffer states
=============

Each of the three activation buffers is in one of five states.

==========  ===================================================
State       Meaning
==========  ===================================================
Free        Holds nothing that is needed
Filling     The input packer writes the next tile into it
Full        Holds a complete input tile, waiting to start
Working     One of the pair that the layers read and write
Draining    Holds RGB that the output streamer reads out
==========  ===================================================

The transitions are as follows.

* The packer takes a free buffer for filling when the run enable is set and
  no buffer is filling. It never takes the last free buffer while a full
  buffer waits for its partner.
* After the 960th quad a filling buffer becomes full.
* A tile starts when a buffer is full and another is free. Both become
  working.
* When layer 4 writes its last word, the input buffer becomes draining and
  the other working buffer becomes free in the same cycle.
* When the streamer has sent the last quad of a draining buffer, the buffer
  becomes free. Draining buffers are sent in the order in which their tiles
  finished.
* Clearing the run enable lowers ``quad_ready`` on the edge that takes the
  write. A quad transferred up to that edge is still written, and the
  filling buffer is held while a quad is in the packer. If that quad was
  the tile's 960th, the buffer becomes full. Otherwise the filling buffer
  becomes free once the packer is empty and the packer's quad count returns
  to zero, so the partly received tile is discarded whole and the next quad
  after the run enable is set again is quad 0 of a tile. Full, working and
  draining buffers go on.

The last tile of a stream therefore drains without further input, and a
buffer never drains before it holds RGB. A buffer is accessed by one unit in
any cycle.

The engine is idle when the run enable is clear and no buffer is full,
working or draining.

The packer captures each transferred quad in a register and writes it on
the next edge from its write register. ``quad_ready`` is a register whose
next value needs the run enable both as it is held and as it will be after
the edge. The register file gives that next value from its write decode, so
``quad_ready`` falls on the edge that takes the clearing write. The write
register is cleared by the core reset alone, never by a clear run enable,
so the quad captured on the clearing edge is written on the edge after it.
On that edge the write register takes the captured quad's address and the
packer's position returns to zero. The sequencer treats the run enable as
set while the packer holds a captured quad or a pending write, and frees
the filling buffer only when neither holds. A packer that holds a quad
always has a filling buffer, so the same condition leaves the allocation of
a free buffer as it was.

Pipeline and layer handoff
==========================

The handoff budget is at most 16 cycles from the clock edge that loads an
activation read address to the edge at which the SRAM takes the result
write. The allocation is given in the following table, in clock edges.

================================================================  ======
Stage                                                             Edges
================================================================  ======
Read address register to SRAM output                              1
Bank select, row rotation, broadcast register                     1
Band to tile window register                                      1
Tile compress (two stages) and carry-propagate add                3
Tile to band return register                                      1
Four-group add and bias                                           1
Scale multiply (two stages)                                       2
Round, shift, clamp and saturate into the write register lane     1
Output slots after the first                                      3
SRAM write edge                                                   1
Total                                                             15
================================================================  ======

One edge is spare for a retiming stage on the broadcast or return wires. An
assertion in ``layer_sequencer`` checks the 16-edge limit for every
position of every layer, because neither end is visible at a port.

Clocks, resets and modes
========================

The clocks, modes and resets as the ports see them, with the minimum reset
lengths and the transfers around a reset, are given in the Horley-JDD
Interface, Sections "Clocks and modes" and "Resets". This section covers
how the design meets them.

Clocks
------

``clk`` clocks everything except the APB slave, which runs on ``pclk``. The
only crossing is the APB bridge. Its request and acknowledge cross through
two-stage synchronizers, and address, data and response are held stable
while the handshake signal that qualifies them is up.

Resets
------

``rst_n`` and ``presetn`` each pass through a ``reset_synchronizer`` (two
stages) to a synchronous reset, because no ASAP7 scan flip-flop has an
asynchronous reset. ``rst_n`` also has a two-stage copy in the ``pclk``
domain, which tells the bridge that the core is in reset. The bridge then
refuses new accesses and gives PSLVERR to a request that the core has not
acknowledged. The core's read data and error response registers have no
reset and change only when the core accepts a new request, so a reset never
clears read data that the bridge may still take with OKAY. While the APB
domain is in reset the bridge drops its request, so the core drops its
acknowledge. The tiles and the pass-through have no reset.

Scan
----

Every flip-flop is a mux-D scan flip-flop (SDFH, output QN only, so chains
invert). Each tile has one chain. The top has 17 chains: chain ``k`` (0 to
15) runs through tile ``k`` and a share of the top's ``clk`` flip-flops, and
chain 16 holds the ``pclk`` flip-flops. Scan ports stand in the RTL with
outputs tied low and are stitched after the first global placement. No
chain ends on a synchronizer's first stage.

Clock gates are ``clock_gate`` wrappers around the kit's ICG cell, with the
test enable on ``scan_en``. They gate the tile's weight pieces, window and
pipeline, the pass-through data stages, the requantizer parameters and each
SRAM's clock (by its chip enable, in the ``sram_256x128`` wrapper).

Pass-through
------------

The pass-through's port rules are given in the Horley-JDD Interface,
Section "Pass-through". Each data stage is clock-gated by the valid that
accompanies its input.

Floorplan
=========

The macro is 853.2 x 214.92 um (183,370 um2, 3.97:1). Its sizes follow
from the tile's placed area and from the wires that cross the centre band,
as derived below. The figures come from the first placements and are fixed
at RTL freeze.

Tile array
----------

The 16 tiles stand in two rows of eight with the band between them. The
north row is placed in R0 and the south row mirrored (MX), so that the pins
of every tile, which lie on one edge in broadcast bit order, face the band.
Tiles route on M1 to M5, and the top routes over them on M6 and M7. The
tiles ``(g, l)`` are placed as given in the following table, with columns
counted from the west.

======  ==========  ==========
Column  North (R0)  South (MX)
======  ==========  ==========
0       (0, 0)      (0, 2)
1       (0, 1)      (0, 3)
2       (1, 0)      (1, 2)
3       (1, 1)      (1, 3)
4       (2, 0)      (2, 2)
5       (2, 1)      (2, 3)
6       (3, 0)      (3, 2)
7       (3, 1)      (3, 3)
======  ==========  ==========

Each group's 96 broadcast bits thus stay within one block of 2 x 2 tiles,
and the four group sums of each lane return along the band to the
reduction at its centre. The channels between tile columns are 8.208 um
wide (19 placement sites, at most 10 um), which keeps the tiles' M5 pins on
their tracks. They carry no tile pins and no rows, because all pins face
the band.

Tile size
---------

Tile utilization is measured on the final layout as the area of cells,
buffers, clock tree and taps, without fill, over the tile's core area. The
target is 60% (57 to 62%). The plan sized the tile from the synthesized
area times 1.15. The first placement and a trial through clock tree and
repair showed 5% of growth from the scan netlist, so the flow sizes the
core from the scan netlist's area times 1.06. The steps are given in the
following table.

==============================  ================  ===========================
Quantity                        Value             Derivation
==============================  ================  ===========================
Synthesized cells and area      8,017, 1,362 um2  ``TILE_INPUT_CHANNELS`` = 4
Scan netlist area               1,501 um2         every flip-flop as SDFH
Placed area                     1,591 um2         1,501 x 1.06
Core area at 60%                2,701 um2         1,591 / 0.60 plus taps
Tile outline                    98.928 x 28.62    shape from the outline
==============================  ================  ===========================

The plan's estimate was 25,000 cells and a tile of about 112 x 51 um. At
4 input channels the tile has a third of those cells. Smaller values of
``TILE_INPUT_CHANNELS`` make it smaller still, so 4 is kept and the
difference stands as a miss of the estimate, with the function neither
padded nor cut.

Band
----

The band holds the SRAM row and the top's logic. Over the SRAMs only M6
runs east to west, because the SRAMs block M1 to M4, and M5 and M7 run
north to south. The band's height is therefore set by the east-west wires
that cross the SRAM row. The plan counted 1,121 of them (pass-through 385,
broadcast 2 x 192, returning sums 2 x 176). The placed design shows 2,516
to 2,631 nets across the busiest SRAM, because the SRAM read and write
buses and their controls also run along the band. The band is sized for
2,600.

.. code-block:: text

   tracks needed      2,600 / 0.7 (route fill)           = 3,714
   over the SRAMs     84 um x 0.9 / 0.064 um (M6)        = 1,181
   strips             (3,714 - 1,181) / 36.63 per um     = 69.1 um
   band               84 + 69.1                          = 153.36 um

The strips north and south of the SRAM row offer 36.63 east-west tracks per
micron, a quarter of M2, three quarters of M4 and 90% of M6. The top's own
cells fill about 5% of the band outside the SRAMs, so the band's height is
set by its wires alone.

Outline
-------

The outline sets the tile's shape. With margins of 2.16 um at every edge
the die is

.. code-block:: text

   width  = 8 x 98.928 + 7 x 8.208 + 2 x 2.16  = 853.2 um
   height = 2 x 28.62  + 153.36    + 2 x 2.16  = 214.92 um

which gives 3.97:1. The first floorplan, with a tile of 77.76 x 36.18 um,
came to 3.03:1, so the tile was flattened at the same area.

SRAM row
--------

The 14 SRAMs (16.72 x 84 um, with all pins on one long edge on M4) stand
in one row across the middle of the band. They form seven pairs. In each
pair the west SRAM is placed MY and the east one R0, so that both pin edges
face a shared logic channel. The order from west to east is given in the
following table.

====  ==================================  ==================================
Pair  West (MY)                           East (R0)
====  ==================================  ==================================
1     Bank 0, buffer 0                    Bank 0, buffer 1
2     Bank 0, buffer 2                    Bank 1, buffer 0
3     Bank 1, buffer 1                    Bank 1, buffer 2
4     Weight SRAM 0 (bits ``[127:0]``)    Weight SRAM 1 (bits ``[255:128]``)
5     Bank 2, buffer 0                    Bank 2, buffer 1
6     Bank 2, buffer 2                    Bank 3, buffer 0
7     Bank 3, buffer 1                    Bank 3, buffer 2
====  ==================================  ==================================

The three copies of each bank sit together, because the shuffle's first
selection is by bank, and the weight SRAMs sit in the middle next to the
broadcast register.

Each SRAM input needs about 50 ps of hold at every corner, which is about
five buffers. An SRAM has 138 inputs (8 address, 128 data, chip enable and
write enable), which makes about 690 buffers an SRAM and 9,700 in all. A
channel serves two SRAMs, about 1,380 buffers or 100 um2 of cells, which
fill about 2.4 um of width along the 84 um pin edge at 50% density. The
channels are 10.8 um wide, and the rest of the width serves pin access
and the bank's read selection. The SRAMs of neighbouring pairs stand 1.08
um apart back to back, so the row is 14 x 16.72 + 7 x 10.8 + 6 x 1.08 =
316.2 um long, centred in the band, with the weight pair's channel on the
die's centre line.

Unit placement
--------------

The top's units are placed along the data flow. The input packer lies at
the west end of the band beside the quad pins, and the output streamer at
the east end beside the RGB pins. The window shuffle's broadcast register,
the reduction and the requantizer lie at the centre next to the weight
SRAMs. The APB bridge and the registers lie at the north centre of the
band, below the APB pins, whose wires cross the north tile row on M7.

The pass-through has its first stage at the west pins and its second at
the east pins, each register on its own pin's row. A bit crosses the die
in one cycle, which the placer's own buffering (about 1 ps per micron) did
not meet at global route. Each bit therefore runs on a fixed chain of six
LVT BUFx12f repeaters at most 150 um apart along its row, mostly on M6,
which repair leaves alone. Where a chain crosses the SRAM row, its
repeaters stand in SRAM channels 1, 4 and 7. The valid bit also enables the
second stage's clock gate, so its chain uses SLVT repeaters every 80 um.

Power
=====

Grid
----

The supply grid of each level uses the layers given in the following
table.

======  ==========  =============  ==========================================
Level   Rails       Straps         Supply pins or sources
======  ==========  =============  ==========================================
Tile    M1 and M2   M5             Pins on the M5 straps
Top     M1 and M2   M5, M6, M7     Sources on the M7 straps every 40 um
======  ==========  =============  ==========================================

The top's M6 and M7 straps cross the tiles, and M6 lands on the tiles' M5
supply pins. The top's M5 straps cross the SRAMs' M4 supply stripes. The
integrating chip feeds the macro from its own M8 straps, one of each net
every 40 um, onto the top's M7 straps, and M8 and above stay free for the
chip. The top's IR analysis therefore places its sources on the M7 straps
every 40 um along each strap (Horley-JDD Integration Notes, Section 5).

IR drop
-------

The static drop is at most 3% of the supply per rail, from the M7 sources
to any cell. It is shared between the levels, because their drops add. The
tile may drop 1%, from its M5 supply pins to its cells, and the top 2%,
from the M7 sources to its own cells, the SRAMs and the tiles' supply pins.

Each SRAM counts at 1.6 mW, which sign-off adds to the power of the SRAM's
Liberty model, since it can only add to Liberty and cannot replace it. The
model charges 1.345 pJ on each clock edge plus 0.13 mW of leakage, about
3.2 mW at 1.125 GHz with a free-running clock. The ``sram_256x128`` wrapper
therefore gates each SRAM's clock by its chip enable, which leaves about
2 mW an SRAM with the 1.6 mW included. The figure is conservative, and
because the SRAM model is typical only, every SRAM power figure is an
estimate.

The tile's power, which the top counts for each of its 16 copies, comes
from the top's workload run on tile (0, 0), whose group works in every
layer. The tile's own bench gives no power figure.

Threshold voltages
------------------

LVT is the base flavour, and flip-flops and clock buffers are LVT. SLVT is
used on critical paths and is at most 28% of the cells of each level. RVT
may be used where the slack allows it, for example in hold buffers.

Verification
============

The top testbench is self-checking and written from this specification.
It compares every RGB word that leaves the engine with the bit-exact
reference model. Each run is selected by the plusarg ``+test=NAME``, and
the runs are given in the following table.

=================  ==========================================================
Run                Checks
=================  ==========================================================
``workload``       At least three tiles in steady state with the quad input
                   offered every cycle and ``rgb_ready`` high. Prints the
                   throughput figure and gives the activity for power.
``stalls``         Random stalls on ``quad_valid`` and ``rgb_ready``. Output
                   in order, and ``rgb_valid`` and ``rgb_data`` held until
                   the word is taken. STATUS and TILE_COUNT read back to
                   back while the buffers change state.
``end_of_stream``  The input stops after the last tile. Every output quad of
                   every tile arrives, and no buffer drains before it holds
                   RGB. STATUS and TILE_COUNT read back to back through
                   the tile.
``apb``            Every register written and read back, weight commit and
                   fetch, and each PSLVERR case of the Horley-JDD Interface,
                   a commit while busy among them.
``reset_core``     ``rst_n`` alone in mid-traffic. Ports and registers as the
                   Horley-JDD Interface gives them under "Resets", accesses
                   in reset refused at once, the weight memory kept and the
                   pass-through unbroken.
``reset_apb``      ``presetn`` alone in mid-traffic. ``pready`` low in reset,
                   and the quad and RGB streams unaffected.
``reset_both``     Both resets at their minimum lengths from a random start
                   state, then ``rst_n`` in every ``pclk`` cycle of an APB
                   read and of a commit, and ``presetn`` before and after
                   the rising edge of every cycle of a read and of a write.
                   Each access ends as the interface allows.
``first_access``   An APB access in the first ``pclk`` cycle after each
                   reset ends.
``pass_through``   Random valid and data, with ``rst_n`` pulsed in
                   mid-traffic and held low. ``pass_out_valid`` follows in
                   every cycle and ``pass_out_data`` while it is high.
``run_enable``     The run enable cleared after 300 of a tile's 960 quads.
                   The partial tile is discarded and full tiles finish. The
                   run enable is set again while the finished tile drains,
                   the next tile is correct, and the idle engine takes a
                   commit.
``tile_boundary``  The run enable cleared with a tile's last quad offered
                   for the edge before, on and after the edge that takes
                   the CONTROL write, with the write taken 9 and 10 ``clk``
                   edges after its setup phase begins. A tile whose quads
                   were all transferred is kept and compared word for word,
                   ``quad_ready`` is low from the taking edge until the run
                   enable is set again, and the tile after a discarded one
                   is compared.
``black_level``    Black-level writes while a tile streams through an
                   identity network. Each output quad shows which level its
                   input quad met.
``parameters``     A network in which every position of a layer holds the
                   same values, with the expected output formed from the
                   requantizer rules of Section 2. Probes each channel's
                   bias, scale and shift, the ignored shift bits and layer
                   4's unused channels.
=================  ==========================================================

The scenarios run in five combined runs, to stay within the bench's time,
which the Horley-JDD Interface lists under "Checks". Every run also checks
the wait states of each APB access.

The assertion in ``layer_sequencer`` checks the handoff limit in every run.

The workload run prints the sustained throughput as
``FIGURE cycles_per_quad``. It counts the ``clk`` cycles from the first
RGB word of the second tile to the first RGB word of the fourth and divides
them by the 1,024 output quads in between. The figure must not exceed 22,
and the cycles counted must be exactly two tile periods (Section 4.1).

The tile has a bench of its own (``jdd_tile_tb``), which compares every
``partial_sum`` with a sum formed in the bench. Its run ``random`` drives
random windows, weights, slots and controls, including loads to indices 12
to 15. The run ``extremes`` reaches the largest and smallest sums
(1,165,860 and -1,175,040), and ``hold`` checks that the pipeline holds
under patterns of ``pipeline_enable``. The bench serves the tile's level as
an extra bench for coverage and mutants.

The RTL is frozen at commit a6f2cb6, the register file's constant-select
change, which is the last change that the layout and sign-off runs called
for. All runs together then reach 99.6% of the lines and 98.9% of the
branches, and coverage runs in the integration test with the benches and
mutants. An RTL change after the freeze needs a reason from a report, a
review or a failing test, which its commit names.

Tile utilization is checked on the placed and routed tile by the
project's utilization script, and the SLVT share of each level is counted
on its final netlist. Power and static IR drop are checked by the power and
IR runs of sign-off at each level.

Release 1.1
===========

Release 1.1 is a functional ECO on the routed top of release 1.0, made so
that no quad transferred at the port is lost when the run enable is
cleared. In release 1.0 ``quad_ready`` fell one edge after the edge that
took the clearing write, and a low run enable cleared the packer's write
register and freed the filling buffer at once. A quad transferred on either
of those edges was therefore dropped, and a tile whose quads had all been
transferred could be discarded. Release 1.1 lowers ``quad_ready`` on the
edge that takes the write, writes every quad transferred up to that edge
and holds the filling buffer until the packer is empty (Section 7). Only
the top's input packer, layer sequencer and register file change, with their
connections, and ``quad_ready`` remains a register output. The frozen RTL
stays that of release 1.0, and the ECO is applied to it as a patch. The
review of the change is given in the Horley-JDD Design Review, Section
"Review of the Quad-Ready ECO", and the rules at the ports of both releases
in the Horley-JDD Interface, Section "Concurrent requests".

Compact derivative (release 2.0)
================================

The compact derivative is the engine of release 1.1 in a smaller outline,
for an integrator whose area budget the 183,370 um2 of release 1.x does not
meet. Its levels are ``jdd_tile_compact`` and ``jdd_top_compact``, whose
modules keep the names ``jdd_tile`` and ``jdd_top``. Ports, port budgets,
clocks, modes, resets, function and every cycle at a port are those of
release 1.1. The target is a die of at most 137,500 um2, a quarter less
than release 1.x, at about 4:1.

Wires across the SRAM row
-------------------------

The band's height is set by the east-west nets that cross the SRAM row,
where only M6 passes over an SRAM. ``scripts/band_count.py`` counts them on
a placed top at the west edge, the middle and the east edge of every SRAM.
A net counts once at a cut when it has pins on both sides of it, and takes
the first of the following classes that it meets.

==================  ==========================================================
Class               Nets
==================  ==========================================================
Pass-through        from the ``pass_in`` pins and the pass-through registers
                    through repeaters, and into the ``pass_out`` pins
Broadcast           from the shuffle's broadcast register to the tiles
Returning sums      from the tiles' ``partial_sum`` pins to the first register
Read data           from an SRAM's read port through logic to the first
                    register
Write data          from the last register through logic into an SRAM's
                    write data
Address, control    from the last register into an SRAM's address, chip
                    enable and write enable
Other               every other net
==================  ==========================================================

The busiest cuts of the placed release 1.x top and of the placed compact
top are given in the following table (runs R-37 and R-44).

==================  ====================  ====================
Class               1.x, east of weight   Compact, west of
                    SRAM 0 (x 421.2 um)   bank 2 buffer 1
                                          (x 456.3 um)
==================  ====================  ====================
Pass-through        385                   385
Broadcast           48                    196
Returning sums      76                    129
Read data           1,310                 706
Write data          527                   413
Address, control    58                    44
Other               516                   207
Total               2,920                 2,080
==================  ====================  ====================

In release 1.x every SRAM's read word ran along the band, because the
shuffle's and the streamer's choices of buffer were merged by synthesis
with their later choices of bank and row and placed near their far
registers. The write data of each buffer ran to all four of its banks from
one multiplexer. The logic at the middle of the band (shuffle, reduction,
requantizer and registers) spread over the weight SRAMs, so its own wires
crossed them too.

Means
-----

The compact derivative takes the following means, each judged on a placed
top (runs R-39 to R-44).

1. Each bank's words of the reading and of the draining buffer are chosen
   in a module of their own (``bank_select``), one per bank, which
   synthesis keeps whole. Its gates are placed in the logic channels beside
   the bank's three SRAMs, so that one word a bank and reader runs along
   the band.
2. The result word register stands in one copy per bank, so that each
   SRAM's write data multiplexer lies beside it and only the lane values
   run along the band. Every copy takes the same writes.
3. The weight pair's channel at the middle of the row is widened from 10.8
   to 86.4 um and holds the central logic, whose wires then cross no SRAM.
4. The three copies of each bank stay together, in the order of release
   1.x.

Means 1 and 2 are a patch on the RTL of release 1.1 (``compact/rtl.patch``),
which make applies to a copy under ``build/compact/src``. They change no
cycle at any port and add no register stage to the datapath, so the tile
period stays 10,635 cycles. Both are purely structural: the words at every
SRAM pin are those of release 1.1 whenever the SRAM reads or writes.

Derivation
----------

The outline is drawn for 1,600 nets at the busiest cut, the most that the
target allows with a tile of about 85 x 33 um. Every east-west net may use
M6 over the SRAMs at the same route fill as in the strips.

.. code-block:: text

   tracks needed      1,600 / 0.7 (route fill)           = 2,286
   over the SRAMs     84 um x 0.9 / 0.064 um (M6)        = 1,181
   strips             (2,286 - 1,181) / 36.63 per um     = 30.2 um
   band               84 + 30.2, in whole rows           = 114.21 um

The tile keeps the core area of release 1.x (2,701 um2, 60% of the placed
scan netlist) in a new shape of 62 double rows (33.48 um) by 195 steps of
0.432 um (84.24 um), which keeps its die under the 2,831.4 um2 of release
1.x. With channels of 8.208 um and margins of 2.16 um the die is

.. code-block:: text

   width  = 8 x 84.24 + 7 x 8.208 + 2 x 2.16  = 735.696 um
   height = 2 x 33.48 + 114.21    + 2 x 2.16  = 185.49 um

which gives 136,464 um2 at 3.97:1. The placed compact top counts 2,080 nets
at its busiest cut, which is 0.91 of the band's 2,286 tracks rather than
the estimate's 0.7. Its global route has no overflow, and the routed top
uses at most 58.7% of the M6 tracks over any SRAM (R-46). The figures of
both releases are given in the following table.

==================================  ==================  ==================
Quantity                            Release 1.x         Release 2.0
==================================  ==================  ==================
Nets at the busiest cut (placed)    2,920               2,080
Band                                153.36 um           114.21 um
Tile                                98.928 x 28.62 um   84.24 x 33.48 um
Tile area                           2,831.3 um2         2,820.4 um2
Channel between tiles               8.208 um            8.208 um
Edge margin                         2.16 um             2.16 um
SRAM row                            316.16 um           391.76 um
Die                                 853.2 x 214.92 um   735.696 x 185.49 um
Die area                            183,370 um2         136,464 um2
Aspect ratio                        3.97:1              3.97:1
==================================  ==================  ==================

SRAM row and clocking
---------------------

The SRAM pairs stand in the order of release 1.x, with the weight pair's
channel of 86.4 um on the die's centre line, so the row is 14 x 16.72 +
6 x 10.8 + 86.4 + 6 x 1.08 = 391.76 um long. The streamer's read of the
westmost bank then crosses about 400 um of band in one cycle. It missed by
65.8 ps at global route while the SRAMs were clocked 15 ps ahead of the
registers' mean arrival, as in release 1.x, so the compact top clocks them
50 ps ahead, which the paths into the SRAMs can spare. Each SRAM's clock
gate hangs on the tap nearest that target, and the SRAMs lie from 61.4 ps
ahead of to 13.6 ps behind the mean (R-46), within a bound of 100 ps.

The pass-through keeps its repeater chains of release 1.x at most 150 um
apart, which on the shorter die gives five repeaters a bit.

Low-power derivative (release 2.1)
==================================

The low-power derivative is the engine of release 2.0 with clock gates on
the top's data registers, for an integrator whose power budget release
2.0 does not meet. Its levels are ``jdd_tile_low_power`` and
``jdd_top_low_power``, whose modules keep the names ``jdd_tile`` and
``jdd_top``. Function, every cycle at a port, ports, port budgets, clocks,
modes, resets, outline, pin shapes and every limit are those of release
2.0, and so is the work of every tile on every cycle. The target is at most
53.0 mW on the locked workload at TT, counted as for release 2.0, which
drew 55.93 mW.

Most of release 2.0's top registers are clocked on every edge and hold
their value through a multiplexer or have no hold at all. The share of
edges on which each group must load was measured on the workload before
the RTL changed (R-63). The whole run, over which the power is counted,
spends 77% of its edges on the weight programming with the engine idle.
The active window runs from the first quad taken to the last RGB word
taken.

Gated groups
------------

The gated groups, their enables and their load shares are given in the
following table. Every gate is a ``clock_gate`` with ``scan_en`` as its
test enable, placed in the unit that holds its registers.

==============================  =========  =====  ==========================================  ======  ======  ========
Registers                       Flops      Gates  Enable                                      Run     Active  Kind
==============================  =========  =====  ==========================================  ======  ======  ========
``broadcast``, slice g          4 x 96     4      ``(column_read | gear_valid) &              5.45%   27.37%  Read
                                                  group_active[g]``                           3.77%   18.94%  rule
``held_word``, two halves       2 x 128    2      ``held_load`` (the sequencer's              0.33%   1.64%   Read
                                                  ``command_gear_valid``)                                     rule
``result_data``, copy c,        16 x 32    16     ``lane_enable & (lane_layer_four |          6.70%   33.66%  Exact
quarter q                                         lane_slot == q)``
``entry[i]``                    4 x 120    4      ``data_valid & write_pointer == i``         0.23%   1.16%   Exact
Fill registers                  51         1      ``quad_taken``                              1.74%   8.72%   Exact
``returned``, group g           4 x 88     4      ``return_enable[g]``                        18.75%  94.18%  Read
                                                                                              12.62%  63.38%  rule
``staging``, part p             8 x 32     8      ``core_reset | fetch_done |                 0.12%   0.00%   Exact
                                                  (register_write & select_weight_data &
                                                  weight_data_index == p)``
Control registers               49         1      ``core_reset | register_write``             1.15%   0.00%   Exact
``tile_count``                  16         1      ``core_reset | tile_drained``               0.00%   0.01%   Exact
``crossing_read_data``,         33         1      ``respond``                                 1.19%   0.00%   Exact
``crossing_error``
==============================  =========  =====  ==========================================  ======  ======  ========

The shares of the broadcast slices and return registers are for groups 0
and 1 on the first line and groups 2 and 3 on the second. Those of the
return registers are of the tiles' pipeline enable one edge before, which
``return_enable`` covers. In all, 42 gates drive 2,389 flip-flops.

An exact gate opens on every edge on which a bit that it drives takes a
new value in release 2.0, so its registers equal release 2.0's on every
edge. In layer 4 the result word takes 10-bit fields on three slot edges
and clears bits [127:120], and these cross the quarters, so every quarter
opens on every layer-4 slot edge. A quarter therefore opens on 33.66% of
the active edges, against one slot edge in four in layers 1 to 3.

Read rule
---------

A read-rule gate opens on fewer edges than release 2.0 loaded. In mode
``func``, from the first core reset after power-up or mode ``shift``, its
registers must equal release 2.0's on every edge on which a reader samples
them. The registers, their readers and the readers' strobes are given in
the following table.

======================  ===============================================  ==============================================
Registers               Readers                                          Sampled on an edge where
======================  ===============================================  ==============================================
``broadcast``, slice g  Window and weight pieces of the tiles of         ``window_shift[g]`` or ``weight_load[4g + l]``
                        group g                                          is high
``held_word``           Broadcast register, through ``gear_word``        ``gear_valid`` is high
``returned``, group g   Four-group add into ``lane_sum``                 Every edge after the first core reset edge
======================  ===============================================  ==============================================

A slice's gate opens on the edge on which its group's strobe is set, so it
takes the same word that release 2.0 would hold there. The hold word loads
on the edge before ``gear_valid`` rises, when the command stage ahead of it
is set. The return registers of group g load on an edge where a command
tag in stages 3 to 6 is valid for the group, which covers every edge after
one on which the tiles' pipeline ran, and on every edge of a core reset.
A core reset clears the tags while a tile may still take one edge, and it
lasts at least 62 edges, so the load on the reset edges that follow keeps
the registers equal to release 2.0's. The read-rule assertions
(``tests/low_power/read_rule_check.sv``) compare every gated register with
a copy of its release 2.0 logic on these edges in every run of the top
bench on the RTL, and in the runs of ``make read-rule`` that pass through
mode ``shift`` between tiles (``tests/low_power/read_rule_shift_tb.sv``).

In mode ``func``, from the first core reset after power-up or mode
``shift``, the ports keep the values of release 2.0 on every cycle.
``rgb_data`` and ``taken_data`` are port registers and stay as they are, as
do the destinations of the APB crossing (``command_data``,
``command_address``, ``command_write``) and the result path's stages 6 to
9, which load on 92.8% of the active edges.

Scan and test
-------------

Every gate passes the clock while ``scan_en`` is high, so in mode
``shift`` every flip-flop shifts as in release 2.0. A gated register then
loads on every edge, and after mode ``shift`` the state is whatever the
shift left, as at power-up, until a core reset. No flip-flop is added or
removed, and the chains, their order and their lengths are those of
release 2.0.

Tile
----

The tile's RTL is that of release 2.0, whose weight pieces, window and
pipeline are already gated. Tile (0, 0) loads its window on 25.73% of the
active edges and runs its pipeline on 94.18%.

