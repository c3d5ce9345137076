.. ===========================================================================
.. top_band.rst
.. Band height of the first top floorplan
.. ===========================================================================

=============================
Top: Band Height at Placement
=============================

Runs R-02 and R-03 placed the same top netlist in two band heights. The
plan's band of about 130 um was derived from 1,121 wires. On the placed
design, 2,370 to 2,630 east-west nets cross a cut through the SRAM row next
to its middle, about 2.2 times that count, because the SRAM read and write
buses and their controls also run along the band. Over the SRAMs only M6
runs east to west (1,181 tracks in 84 um at 90%), so the strips north and
south of the SRAM row must carry the rest at 36.6 tracks per um, which gives
65.2 um of strips and a band of 149.31 um.

Both runs were also taken through a scratch global route. The results are
given in the following table.

=================================  ================  ================
Figure                             R-02              R-03
=================================  ================  ================
Band (um)                          128.25            149.31
Die (um)                           683.9 x 204.9     683.9 x 226.0
Placed WNS / TNS (ps)              +15.1 / 0         +17.9 / 0
WNS before setup repair (ps)       -597.5            -548.6
Die share over route capacity      8.1%              2.0%
Tightest spot                      122%              119%
WNS after global route (ps)        -112.0            -41.5
=================================  ================  ================

R-03's band was kept. The worst path after global route is the pass-through
crossing from the stage-1 registers at the west pins to the stage-2
registers at the east pins, about 680 um in one cycle. The outline came out
at 3.03:1, against about 4:1 in the requirements, because the tile is half
the planned area. A flatter tile is the next step. Soft blockages at the
SRAM channel mouths (6 um) and 16.2 um SRAM channels were tried in scratch
runs and gave no improvement, so neither is in the flow.
