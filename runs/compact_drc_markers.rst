.. ===========================================================================
.. compact_drc_markers.rst
.. DRC markers of the compact top against release 1.1
.. ===========================================================================

==============================================
Compact Top: DRC Markers Against Release 1.1
==============================================

.. sectnum::

The compact top of release 2.0 holds the 16 compact tiles and the 14 SRAMs
in a die of 735.696 x 185.49 um, against 853.2 x 214.92 um for the 1.1 top.
The channels between the SRAM row and the two rows of tiles are 14.04 and
16.17 um high, against 34.02 and 35.34 um. Sign-off's DRC check leaves
markers on both tops in rules that the kit's stock blocks break too, and
does not judge them. Run R-57 compares the two marker lists rule by rule
with ``make drc-markers-compact``, which reads the lists and the routed
DEFs and runs no DRC check.

Inputs
======

The lists are those left in the run folders of the two tops. Both come
from release runs, not from the whole runs R-31 and R-48 that the earlier
records quote. The report of each folder is marked as a release run, and
its DRC check took 2,667 s (R-33, against 2,386 s in R-31) and 2,079 s
(R-50, against 2,119 s in R-48). Each release run read the layout of its
whole run and left the same count. The SHA-256 sums of the DEF and GDS in
each report equal those of the current build, and each list is newer than
the GDS of its top and its tile. The inputs are given in the following
table.

=====  =====  ====================================================  ===========================  =============
Level  Run    Marker list                                           Routed DEFs (top, tile)      Windows
=====  =====  ====================================================  ===========================  =============
1.1    R-33   ``build/signoff/jdd_top_eco/drc/violations.txt``      ``build/eco``,               379 of 1,892
                                                                    ``build/tile``
2.0    R-50   ``build/signoff/jdd_top_compact/drc/violations.txt``  ``build/top_compact``,       282 of 1,406
                                                                    ``build/tile_compact``
=====  =====  ====================================================  ===========================  =============

.. code-block:: text

   note: the deck ran on 379 of the die's 1892 windows; --seed draws others
   note: 140226 markers lie in 13 rules that stock blocks break too, and are not judged
   note: the deck ran on 282 of the die's 1406 windows; --seed draws others
   note: 109071 markers lie in 14 rules that stock blocks break too, and are not judged

Wire length
===========

Rates are given per mm of routed wire of the top and its 16 tiles. The
script counts the centre-line length of every wire in the NETS section of
a DEF, without special nets, patches and vias, as sign-off counts its
``wire_length_um``. On all four layouts it gives the figure of the
sign-off report to a tenth of a micron. The figure of a top holds the top's
own nets only, because the tiles are macros in its DEF, so 16 times the
tile's wire is added. The record of the compact sign-off rounds the compact
top's figure to 1,150,400 um. The wire lengths are given in the following
table.

=======================  ==============  ==============
Wire (um)                1.1             2.0
=======================  ==============  ==============
Top's own nets           1,307,729.0     1,150,449.3
Tile                     75,000.3        66,815.1
Top plus 16 tiles        2,507,733.5     2,219,491.6
SRAMs in the top         14              14
=======================  ==============  ==============

The deck ran on about a fifth of the windows of each die, so every count is
that of a sample, and the rate per mm of the whole layout compares like
with like only while both samples hold the same share of the wire. Read
once from the window layouts in each DRC folder (the extent of their via
layers), the windows held 32.33% of the routed wire of top and tiles in
both runs, 51.3% and 52.9% of the top's own wire and 11.6% and 10.2% of the
tiles' wire. That reading was made with a script outside the project, and
the make target does not repeat it.

Markers by rule
===============

``make drc-markers-compact`` ran in 21 s and wrote
``build/drc_markers_compact/compare.txt``. It runs the following command.

.. code-block:: text

   python3 scripts/drc_markers.py compare \
       build/eco/final.def build/tile/final.def build/signoff/jdd_top_eco/drc/violations.txt \
       build/top_compact/final.def build/tile_compact/final.def \
       build/signoff/jdd_top_compact/drc/violations.txt --names 1.1 2.0

A marker counts as in a tile when its centre lies within a tile's outline,
and the rest lie in the top's own area, SRAMs included. The change is that
of the rate per mm. The markers are given in the following table.

================  ========  ========  =======  =======  =======  =========  ========  ========  ========  ========  ========
Rule              Markers             Per mm            Change   Per SRAM             In tiles            Top area
                  1.1       2.0       1.1      2.0               1.1        2.0       1.1       2.0       1.1       2.0
================  ========  ========  =======  =======  =======  =========  ========  ========  ========  ========  ========
V4.M5.AUX.2       41,818    32,372    16.6756  14.5853  -12.5%   2,987.00   2,312.29  5,232     5,403     36,586    26,969
V5.M6.AUX.2       31,364    24,159    12.5069  10.8849  -13.0%   2,240.29   1,725.64  761       498       30,603    23,661
V6.M7.AUX.2       25,718    17,589    10.2555  7.9248   -22.7%   1,837.00   1,256.36  5,408     3,276     20,310    14,313
V2.M3.AUX.2       18,638    15,230    7.4322   6.8619   -7.7%    1,331.29   1,087.86  2,613     2,716     16,025    12,514
M1.S.2            8,193     7,784     3.2671   3.5071   +7.3%    585.21     556.00    3,180     2,850     5,013     4,934
LIG.S.4-5         7,532     6,991     3.0035   3.1498   +4.9%    538.00     499.36    2,841     2,413     4,691     4,578
M4.S.5            5,052     3,585     2.0146   1.6152   -19.8%   360.86     256.07    1,162     926       3,890     2,659
M5.S.5            1,512     814       0.6029   0.3668   -39.2%   108.00     58.14     0         0         1,512     814
GATE.S.1          242       396       0.0965   0.1784   +84.9%   17.29      28.29     0         0         242       396
M4.S.3            49        57        0.0195   0.0257   +31.4%   3.50       4.07      9         19        40        38
V0.S.1            39        40        0.0156   0.0180   +15.9%   2.79       2.86      16        20        23        20
LIG.LISD.S.7      36        28        0.0144   0.0126   -12.1%   2.57       2.00      0         0         36        28
M4.S.4            33        25        0.0132   0.0113   -14.4%   2.36       1.79      9         3         24        22
GATE.ACTIVE.S.4   0         1         0.0000   0.0005   new      0.00       0.07      0         0         0         1
Total             140,226   109,071   55.9174  49.1423  -12.1%   10,016.14  7,790.79  21,231    18,124    118,995   90,947
================  ========  ========  =======  =======  =======  =========  ========  ========  ========  ========  ========

.. code-block:: text

   Rate up by more than 10%: GATE.S.1 M4.S.3 V0.S.1 GATE.ACTIVE.S.4

Per mm, the total fell by 12.1% and ten of the 14 rules fell or rose by
less than 10%. The largest falls are those of M5.S.5 (39.2%), V6.M7.AUX.2
(22.7%, while the top's M7 wire fell from 59,063 to 25,841 um) and M4.S.5
(19.8%). The falls were not traced further.

Rules whose rate rose
=====================

GATE.S.1 rose because the last row of cells below the upper tiles is
unflipped in 2.0 (y = 147.42 um) and flipped in 1.1 (y = 181.71 um), so
that in 2.0 its cells turn the upper ends of their gates to the tiles' row
cut, where no row beyond covers the 1 nm by which the gate of a one-site
filler falls short of those of the buffers beside it, and 275 of the 396
markers (25 of 36 stacks) lie in that row.

In the kit's cell layouts the gates of buffers and inverters run from -5 to
276 nm above the cell's lower edge, those of fillers and most other cells
to 275 nm, and the outer gate of AO332x1 and OA332x1 from -4 to 274 nm. The
gates of two abutting rows overlap and hide these steps, but the rows are
cut about 2 um around every macro. Each stack of about eleven markers lies
at a one-site filler between two buffers (repair buffers named
``rebuffer``, ``load_slew`` and ``max_length``) or at the outer gate of an
AO332x1 or OA332x1, in the last row before such a cut. The rows at the four cuts are
given in the following table, with their orientation and GATE.S.1 markers.

==========================  ========================  ========================
Row beside the cut          1.1                       2.0
==========================  ========================  ========================
Below the SRAM row          62.37 um, flipped, 132    47.25 um, flipped, 22
Above the SRAM row          150.93 um, flipped, 110   135.81 um, flipped, 99
Below the upper tiles       181.71 um, flipped, 0     147.42 um, unflipped, 275
Above the lower tiles       32.94 um, unflipped, 0    37.80 um, unflipped, 0
==========================  ========================  ========================

A flipped row below a cut and an unflipped row above one turn the lower
gate ends to it, where only the AO332x1 and OA332x1 gates step, and the 12
stacks of 1.1 and 2 of 2.0 in the rows below the SRAMs lie at those cells.
The flipped row below the upper tiles of 1.1 holds 60 one-site fillers
between two buffers, 27 of them in the deck's windows, and none has a
marker. The same row of 2.0 holds 98, of which 29 lay in the windows and 25
have markers, so a check of every window would find about three times as
many there.

M4.S.3 rose inside the tiles alone (9 to 19 markers, while the top's own
area went from 40 to 38), because the compact tile's own routing holds 13
such markers at eight pairs of M4 line ends on adjacent tracks against 6 at
four in the 1.1 tile, as the release runs R-49 and R-32 show, whose DRC
check covers every window of the tile, and the sample of either top meets
one and a half tiles' worth of them.

V0.S.1 gained a single marker (39 to 40), so its rate rose only because the
wire is 11.5% shorter, and 2.0 added nothing to this rule on the contacts
from the cells' local interconnect to M1, since the release runs of both
tiles leave 14 in the tile and the top's own area went from 23 to 20.

The single GATE.ACTIVE.S.4 marker lies 0.09 um inside the west edge of
``remap40689`` at (338.2, 61.3) um, the only AO211x2_ASAP7_75t_L cell in
either top or tile, so the rule comes with that stock cell and not with the
routing.

Tests
=====

The compare mode has small cases in ``tests/cases/drc_markers_compare``
and four tests in ``scripts/test_drc_markers.py``, which ``make ci``
runs. They check the wire length (a power stripe, a patch and vias add
none), every column of the table, the flag of a rate that rises by more
than 10% and not of one that rises by exactly 10%, and that the mode stops
with an error on a marker line that does not parse, a missing list, an
empty list, a tile without routing and a top without SRAMs. All 10 tests of
the file passed.

Not checked
===========

No DRC check was run, and the deck, its rules and its choice of windows
were taken as they are. About four fifths of each die lay outside the
windows, and the two samples cover different places, so a rule with a few
dozen markers can move by the draw alone. The SRAMs are black boxes taken
as their LEF pins in both runs, so nothing inside an SRAM was checked, and
the chip's DRC with real SRAM layouts decides on them. The lists of the
whole runs R-31 and R-48 were not kept, and those of the release runs
stand in for them. The share of wire in the windows and the causes above
were read from the DEFs, the lists, the window layouts and the kit's cell
layouts with scripts outside the project, and no altered layout was
checked to confirm them. The target does not split the markers over and
beside the SRAMs from the rest of the top's own area.
