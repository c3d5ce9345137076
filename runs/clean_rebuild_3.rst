.. ===========================================================================
.. clean_rebuild_3.rst
.. Clean rebuild and sign-off of releases 2.0 and 2.1
.. ===========================================================================

==================================================
Releases 2.0 and 2.1: Sign-off From a Clean Clone
==================================================

.. sectnum::

``make signoff`` rebuilds every level of releases 1.x, 2.0 and 2.1 from
the committed files and signs each off. Its parts for 2.0 and 2.1 were run
from two fresh clones of commit c88cbd6, the commit that completed the
low-power derivative's layouts, checks, power breakdown, views and CI, each
with ``build/`` linked to a new, empty folder: ``make signoff-compact`` in
one and ``make signoff-low-power`` in the other, side by side. Place and
route ran at 8 threads and sign-off at ``-j 8``. The part for 1.x and the
release run of the low-power top have not been run from that commit yet.

Parts
=====

The parts and their times are given in the following table. Times are
wall clock with both parts and a CI run sharing the machine.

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
places it is running.

The verdict lines are these.

.. code-block:: text

   SIGNOFF PASS jdd_tile_compact: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS jdd_top_compact: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS jdd_tile_low_power: 29 passed; not applicable: macros, antenna, levels, faults, record
   SIGNOFF PASS jdd_tile_low_power: 30 passed; not applicable: macros, antenna, levels, faults
   SIGNOFF PASS jdd_top_low_power: 31 passed; not applicable: antenna, faults, record

R-76 recorded the same figures as R-68 in ``runs/signoff.csv`` but for the
power, 51.5405 against 51.5404 mW.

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
``compact/views``: jdd_tile.lef, jdd_top.lef, jdd_top_slow.lib,  equal
jdd_top_fast.lib
``tile_low_power``, ``top_low_power``: final.def, final.v,     equal to the
synth.v                                                        working build
``low_power/views``: jdd_tile.lef, jdd_top.lef,                equal
jdd_top_slow.lib, jdd_top_fast.lib
=============================================================  ==============

Not run
=======

The part for release 1.x (``make signoff-released``: the tile, the 1.0 top
and the ECO, their own checks, the whole runs of ``jdd_tile`` and
``jdd_top_eco`` and the 1.0 ``--only rebuilt`` run) and the release run of
the low-power top were not run from commit c88cbd6. The 1.x tile and the
1.0 top were rebuilt from a clone of commit 98fccae with equal DEF and
netlists (``runs/low_power_closure.rst``), and the flow files that 1.x
reads have changed since only inside settings that the low-power levels
alone give.
