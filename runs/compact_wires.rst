.. ===========================================================================
.. compact_wires.rst
.. Wire count and placements of the compact top
.. ===========================================================================

=======================================
Compact Top: Wires Across the SRAM Row
=======================================

Run R-37 counted the east-west nets across the SRAM row of the placed
release 1.x top (``build/top/place.def``) with ``make band-count``, at the
west edge, middle and east edge of every SRAM. The busiest cut lies at the
east edge of weight SRAM 0, next to the weight pair's channel, with 2,920
nets. The middle of that SRAM, which the placed timing report counts, has
2,576.

.. code-block:: text

     x (um) SRAM                               cut    pass_thro broadcast returning read_data write_dat address_c  other  total
     412.81 u_weight_memory.u_sram_low         middle       385        51        77      1141       383        58    481   2576
     421.17 u_weight_memory.u_sram_low         east         385        48        76      1310       527        58    516   2920
   Busiest cut: 2920 nets at x 421.168 um (east of u_weight_memory.u_sram_low.u_memory)

Read data make up 1,310 of them. A trace of the crossing nets to their
first and last registers showed 718 nets at the middle cut that each carry
one SRAM's raw read bit to both the shuffle's broadcast register and the
streamer's FIFO: the choices of buffer were not made beside the banks. A
further 382 are the three buffers' write words, each running from one
multiplexer to its four banks along the whole row, and most of the rest of
"other" is the requantizer's and the reduction's own pipeline, which the
placer spread over the weight SRAMs.

Placements of the compact top
=============================

Runs R-38 to R-46 built the compact tile and then placed the compact top
in the outline of the target (a band of 114.21 um for 1,600 nets), except
where the table says otherwise. Each run changed one thing, judged at
placement by the count and the placed slack. The results are given in the
following table.

=====  ==========================================  =======  =======  ======  =======
Run    Change                                      Busiest  Read     Write   Placed
                                                   cut      data     data    WNS (ps)
=====  ==========================================  =======  =======  ======  =======
R-37   release 1.x, band for 2,600                 2,920    1,310    527     n/a
R-39   RTL patch: streamer picks by bank first,     2,666    1,086    405     -20.9
       result register copied per bank
R-40   bank gates held in placement regions        3,901    1,736    894     -996.5
R-41   band for 2,666, bank gates anchored in      2,824    1,212    343     +42.4
       their channels for a second placement
R-42   weight pair's channel 54 um                 2,524    895      429     +45.1
R-43   bank selects in a module kept whole         2,426    804      411     +25.5
R-44   weight pair's channel 86.4 um               2,080    706      413     +28.6
=====  ==========================================  =======  =======  ======  =======

R-39 cut the write data at the busiest cut by a quarter but left the read
data high. The streamer's and the shuffle's choices were still merged by
synthesis with their later choices of bank and row, so raw SRAM bits kept
running to the middle and east of the band.

R-40 put the gates of each bank (read selection, write and address
multiplexers, the bank's copy of the result register) into a placement
region over the bank's three SRAMs. The placer placed each region's cells
apart from the rest of the netlist, without their nets to it, so the
placed WNS fell to -996.5 ps and the count rose to 3,901. The regions were
dropped.

R-41 drew the band for the 2,666 nets of R-39 (3.24:1, 167,000 um2) and,
on that outline, anchored 4,146 gates in the channel at the SRAM pins that
they serve for a second round of global placement. The count did not fall
(2,777 without the anchors, 2,824 with them), because most crossing read
nets were already outputs of gates beside the SRAMs, each still carrying
one SRAM's bit. The anchors were dropped and the target outline kept.

R-42 widened the weight pair's channel to 54 um, so that the central logic
stands between SRAMs rather than over them. "Other" fell at the weight
SRAMs but the logic still spilled over bank 1. R-43 moved both choices of
buffer into ``bank_select``, one per bank, which synthesis keeps whole; the
read data at the middle fell to the two selected words a bank and reader.
R-44 widened the middle channel to 86.4 um, which took the central logic
off the neighbouring SRAMs. Its busiest cut lies at the west edge of bank
2, buffer 1.

.. code-block:: text

     x (um) SRAM                               cut    pass_thro broadcast returning read_data write_dat address_c  other  total
     456.34 u_buffer1.u_bank2                  west         385       196       129       706       413        44    207   2080
     270.94 u_buffer1.u_bank1                  middle       385       266       103       452       284        38    316   1844
   Busiest cut: 2080 nets at x 456.336 um (west of u_buffer1.u_bank2.u_memory)

No arrangement tried reached 1,600. The write words still cross one SRAM
of each bank group, since a bank's three copies span two channels, and the
broadcast and sums of the outer groups cross the bank SRAMs on their way
to the middle.

Global route and timing
=======================

R-44 was taken through stitching, clock tree and global routing in the
target outline. Global routing had no overflow, but setup missed by
65.8 ps (TNS -4,637 ps) at SS. Every failing path ran from the westmost
SRAM (bank 0, buffer 0) to the streamer's FIFO at the east end, about
400 um, with the SRAM clocked 15 ps ahead of the registers' mean as in
release 1.x.

.. code-block:: text

   Startpoint: u_buffer0.u_bank0.u_memory
   Endpoint: u_output_streamer.entry[382]$_DFFE_PP_
     0.0 ... 497.4 ^ u_buffer0.u_bank0.u_memory/clk (fakeram_256x128)
           737.2 v u_buffer0.u_bank0.u_memory/rd_out[22] (fakeram_256x128)
           895.2 v u_bank_select0/_039_/Y (AO332x2_ASAP7_75t_SL)
          1344.4 v remap55438/Y (AO21x1_ASAP7_75t_SL)
                             -65.8   slack (VIOLATED)

R-45 clocked the SRAMs 60 ps ahead. The tree's taps are coarse, and one
SRAM came out 96.7 ps from the mean, over the stage's bound of 80 ps, so
the clock-tree stage stopped. R-46 clocked them 50 ps ahead with a bound of
100 ps. The SRAMs came out from 61.4 ps ahead to 13.6 ps behind the mean,
and the top routed clean.

===========================  ===============  ===============
Figure                       R-44             R-46
===========================  ===============  ===============
SRAM clock advance           15 ps            50 ps
WNS after clock tree, SS     +24.4 ps         +26.1 ps
WNS after global route, SS   -65.8 ps         +30.0 ps
TNS after global route, SS   -4,637 ps        0
Hold after global route, FF  +10.2 ps         +10.3 ps
Global route overflow        0                0
Router violations            not routed       0
WNS routed, SS               not routed       +25.9 ps
Hold routed, FF              not routed       +9.8 ps
SLVT share at global route   21.1%            20.2%
===========================  ===============  ===============

The routed wires of R-46 across each cut were counted from its routed DEF.
Over the SRAMs at most 58.7% of the M6 tracks are used (east of bank 2,
buffer 2). At the busiest cut the strips carry 312 wires on M2, 487 on M4
and 330 on M6, and only 14 run over the tile rows. The band, drawn for
1,600 nets at a route fill of 0.7, thus carries 2,080 nets at a fill of
0.91 of its derived tracks. The estimate's fill of 0.7 is conservative for
this layout, and the outline of the target stands.

Release 1.x rebuilt
===================

The changes of this work touch the synthesis script, the top's floorplan
script and the Makefile's rules of the top and the views. ``make
signoff-build-eco`` then redid the synthesis of the tile, the 1.0 top and
the ECO and the 1.0 top's floorplan, whose outputs equalled the old ones,
so no later stage was redone. The MD5 sums of the final DEF and netlist of
the tile, the 1.0 top and the ECO are the same before and after.

.. code-block:: text

   525cdaebd85bad55e656bb651d9fbc35  build/tile/final.def
   c403d63f45fcc3f184cb1fa26b8636a3  build/top/final.def
   a27c2189c2163dd4eed0da63dcd4827c  build/eco/final.def
   ab36534c32a29d59b4752e8e8a07836c  build/tile/final.v
   608a485224da781f942bf0335585f6c2  build/top/final.v
   10169132356fe17808c91d94067549d7  build/eco/final.v

After the rebuild, sign-off's partial runs held 1.x to its committed
views and frozen layout: ``signoff/jdd_top.toml --only rebuilt`` and
``signoff/jdd_tile.toml --only rebuilt`` passed (3 of 3 and 1 of 1 items),
and ``signoff/jdd_top_eco.toml --only frozen,rebuilt`` passed both checks
(the frozen check 7 of 7 items, with its 5 listed changes).

Unchecked here: the routed count of release 1.x, whose routed DEF was not
read for wires, and any SRAM order other than that of release 1.x.
