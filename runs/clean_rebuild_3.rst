.. ===========================================================================
.. clean_rebuild_3.rst
.. Clean rebuild and sign-off of releases 1.x, 2.0 and 2.1
.. ===========================================================================

=======================================================
Releases 1.x, 2.0 and 2.1: Sign-off From a Clean Clone
=======================================================

.. sectnum::

``make signoff`` rebuilds every level of releases 1.x, 2.0 and 2.1 from
the committed files and signs each off. It was run as parts by release
from fresh clones of commit c88cbd6, the commit that completed the
low-power derivative's layouts, checks, power breakdown, views and CI,
each with ``build/`` linked to a new, empty folder: ``make
signoff-compact`` in one clone and ``make signoff-low-power`` in another,
side by side; then ``make signoff-release`` of the low-power top, and
``make signoff-released`` for release 1.x in a third clone. Place and
route ran at 8 threads and sign-off at ``-j 8``.

The first run of the 1.x part (R-78 to R-80) was cut off: the machine was
shut down while the whole run of the 1.1 top ran, and its build folder
and logs went with it. The 1.x part was then run again, from the start,
from a new fresh clone of c88cbd6 on the replacement machine (R-81 to
R-84).

Parts
=====

The parts and their times are given in the following table. Times are
wall clock. The 2.0 and 2.1 parts shared the machine with each other and
with a CI run. R-77 shared it with the 1.x build of R-78, which took
10.1 min; the own checks of R-78 and the runs R-79 and R-80 ran alone.
On the replacement machine, R-81 and R-82 shared it with a CI run, and
R-83 and R-84 ran alone.

=====  ====================================================  ==============  =====================
Run    Part                                                  Time            Result
=====  ====================================================  ==============  =====================
R-69   2.0: both compact levels to GDS, own checks           6.3 min         19 of 19 pass
R-70   2.0: ``jdd_tile_compact``, whole run                  12.2 min        SIGNOFF PASS
R-71   2.0: ``jdd_top_compact``, whole run                   69.0 min        SIGNOFF PASS
R-72   2.1: both low-power levels to GDS, own checks         about 5 min     21 of 21 pass
R-73   2.1: ``jdd_tile_low_power``, whole run                13.4 min        SIGNOFF PASS
R-74   2.1: ``jdd_top_low_power``, whole run                 stopped         see below
R-75   2.1: ``jdd_tile_low_power``, release run              14.1 min        SIGNOFF PASS
R-76   2.1: ``jdd_top_low_power``, whole run again           58.4 min        SIGNOFF PASS
R-77   2.1: ``jdd_top_low_power``, release run               54.0 min        SIGNOFF PASS
R-78   1.x: tile, 1.0 top and ECO to GDS, own checks         about 18 min    20 of 20 pass
R-79   1.x: ``jdd_tile``, whole run                          8.1 min         SIGNOFF PASS
R-80   1.x: ``jdd_top_eco``, whole run                       cut off         no verdict
R-81   1.x again: tile, 1.0 top and ECO to GDS, own checks   20.6 + 9.4 min  20 of 20 pass
R-82   1.x again: ``jdd_tile``, whole run                    18.3 min        SIGNOFF PASS
R-83   1.x again: ``jdd_top_eco``, whole run                 158.2 min       SIGNOFF PASS
R-84   1.x again: ``jdd_top``, ``--only rebuilt``            4 s             PASS
=====  ====================================================  ==============  =====================

``make signoff-compact`` ended with exit 0 after 87.5 min, and its whole
runs, which rewrite their rows of ``runs/signoff.csv``, left that file as
committed, so every recorded figure of release 2.0 came out the same.

The first whole run of the low-power top (R-74) ran side by side with the
tile's release run (R-75), which empties the tile's sign-off folder when it
starts. The top's power and IR checks read the tile's report from that
folder while it was empty and ended in errors ("there is no file
build/signoff/jdd_tile_low_power/report.json"), so R-74 was stopped after
its DRC check and run again once R-75 had written its report (R-76). R-76
therefore reads the tile's figures from its release run, which equal those
of its whole run. A level's release run must not start while a top that
places it is running. The release run of the low-power top (R-77) followed
in the same clone once R-76 had ended, and its ``record`` check held 18 of
18 items to the figures that R-76 had recorded.

The first run of the 1.x part gave the figures of R-55, R-58 and R-59
wherever it got to: the own checks passed 20 of 20 (flat timing +23.3 ps
setup at SS and +9.9 ps hold at FF, skew 34.9 ps over the flip-flops and
52.4 ps with the SRAM clock pins), and the tile's whole run R-79 passed
with +13.4 ps setup, +11.4 ps hold at FF and 1.2593 mW. The machine was
shut down during R-80, and its build and logs were lost with it; the
verdict lines of R-77 and R-79 below were copied from their logs before
then. The second run of the 1.x part (R-81 to R-84) rebuilt every 1.x
layout on the replacement machine with the same MD5 sums and gave the
same own-check figures: flat timing, skew, and SLVT share of 15.2% at
the tile and 23.7% at the 1.1 top.

The verdict lines are these.

.. code-block:: text

   SIGNOFF PASS jdd_tile_compact: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS jdd_top_compact: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS jdd_tile_low_power: 29 passed; not applicable: macros, antenna, levels, faults, record
   SIGNOFF PASS jdd_tile_low_power: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS jdd_top_low_power: 31 passed; not applicable: antenna, faults, record
   SIGNOFF PASS jdd_top_low_power: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS jdd_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS jdd_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS jdd_top_eco: 31 passed; not applicable: antenna, faults, record
   PASS  rebuilt      3 of 3 items passed, 4 s

in the order of R-70, R-71, R-73, R-75, R-76, R-77, R-79, R-82, R-83 and
R-84.

R-76 recorded the same figures as R-68 in ``runs/signoff.csv`` but for the
power, 51.5405 against 51.5404 mW. The whole runs of the 1.x part, which
rewrite their rows too, left ``runs/signoff.csv`` as committed in both
of its clones, so the figures of R-58 and R-59 came out the same: the
1.1 top at +28.5 ps setup at SS, +9.7 ps hold at FF and 56.69 mW (R-83),
the tile at +13.4 ps, +11.4 ps and 1.259 mW (R-79, R-82). R-83 took
158.2 min on the replacement machine with nothing beside it, against
R-59's 93.0 min on the first machine; its IR and routing checks ended
after 147 and 158 min.

Layouts against the working build
=================================

The final DEF, the final and synthesized netlists of both levels of each
release, and the committed views equal the working build's by MD5, as
given in the following table. For 2.0 the working build's sums are those
of the clean rebuild R-52 to R-62, so the compact layouts are unchanged
from release 2.0's sign-off.

=============================================================  ==============
Files                                                          MD5
=============================================================  ==============
``tile_compact``, ``top_compact``: final.def, final.v,         equal to R-52
synth.v                                                        to R-62
``compact/views``: jdd_tile.lef, jdd_top.lef,                  equal
jdd_top_slow.lib, jdd_top_fast.lib
``tile_low_power``, ``top_low_power``: final.def, final.v,     equal to the
synth.v                                                        working build
``low_power/views``: jdd_tile.lef, jdd_top.lef,                equal
jdd_top_slow.lib, jdd_top_fast.lib
``tile``, ``top`` (1.0), ``eco`` (1.1): final.def, final.v     equal to R-52
                                                               to R-62
``tile``, ``top``: synth.v, first run (R-78)                   equal to the
                                                               working build
``views``: jdd_tile.lef, jdd_top.lef, jdd_top_slow.lib,        equal
jdd_top_fast.lib; ``eco/views``: jdd_top.lef,
jdd_top_slow.lib, jdd_top_fast.lib
=============================================================  ==============

The sums of the 1.x DEF files and final netlists are those given in
``runs/compact_wires.rst`` (DEF: tile 525cdaeb, 1.0 top c403d63f, 1.1 top
a27c2189; netlists: ab36534c, 608a4852, 10169132), and both runs of the
1.x part gave them. The working build went with the first machine, so the
synthesized netlists of the second run (tile 857c668d, 1.0 top ba0a7554)
were compared with nothing; the final netlists made from them are equal.
The views of 1.x were compared with the committed ones byte for byte in
both runs.

Not checked
===========

The GDS files were not compared byte for byte, since they hold the time
of their writing. Every part read the same typical-only SRAM model, so
timing, power and IR at the top remain estimates.
