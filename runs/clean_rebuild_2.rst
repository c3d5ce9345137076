.. ===========================================================================
.. clean_rebuild_2.rst
.. Clean rebuild and sign-off of releases 1.1 and 2.0
.. ===========================================================================

==================================================
Releases 1.1 and 2.0: Sign-off From a Clean Clone
==================================================

.. sectnum::

``make signoff`` rebuilds every level of both releases from the committed
files and signs each off. It was run from fresh clones of commit 234190c,
the commit that made the compact top's equivalence proof pass (R-51),
each with ``build/`` linked to a new, empty folder. Its two halves ran in
two clones side by side, ``make signoff-compact`` for release 2.0 and the
steps of ``make signoff-released`` for release 1.x, with one whole
sign-off run at a time. The release runs of 2.0's two levels followed with
``make signoff-release SIGNOFF_LEVELS="jdd_tile_compact jdd_top_compact"``.
Place and route ran at 8 threads and sign-off at ``-j 8``.

Parts
=====

The parts and their times are given in the following table. The 1.x half
ran its build and own checks while the 2.0 half ran, then waited for the
2.0 whole runs to end before its own whole runs.

=====  ====================================================  ==============  ===========
Run    Part                                                  Time            Result
=====  ====================================================  ==============  ===========
R-52   2.0: both compact levels to GDS with views            2.7 min         built
R-52   2.0: ``make compact-checks``                          2.5 min         19 of 19 pass
R-53   2.0: ``jdd_tile_compact``, whole run                  9.1 min         SIGNOFF PASS
R-54   2.0: ``jdd_top_compact``, whole run                   53.9 min        SIGNOFF PASS
R-55   1.x: tile, 1.0 top and ECO to GDS with views          10.3 min        built
R-55   1.x: ``make signoff-checks-eco``                      2.8 min         20 of 20 pass
R-58   1.x: ``jdd_tile``, whole run                          8.4 min         SIGNOFF PASS
R-59   1.x: ``jdd_top_eco``, whole run                       93.0 min        SIGNOFF PASS
R-60   1.x: ``jdd_top``, ``--only rebuilt``                  3 s             PASS
R-61   2.0: ``jdd_tile_compact``, release run                9.4 min         SIGNOFF PASS
R-62   2.0: ``jdd_top_compact``, release run                 69.3 min        SIGNOFF PASS
=====  ====================================================  ==============  ===========

The verdict lines of the whole runs are these.

.. code-block:: text

   SIGNOFF PASS jdd_tile_compact: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS jdd_top_compact: 30 passed; not applicable: frozen, antenna, faults, record
   SIGNOFF PASS jdd_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS jdd_top_eco: 31 passed; not applicable: antenna, faults, record
   PASS  rebuilt      3 of 3 items passed, 2 s

and those of the release runs these.

.. code-block:: text

   SIGNOFF PASS jdd_tile_compact: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS jdd_top_compact: 31 passed; not applicable: frozen, antenna, faults

Every whole run wrote its figures to ``runs/signoff.csv`` in its clone,
and neither clone's copy differs from the committed file, so every
recorded figure was reproduced. The release runs' ``record`` check passed
17 of 17 and 18 of 18 items against that record. From the first clone to
the end of the last release run took 4 h 9 min.

Figures
=======

The figures of the clean runs equal those of the earlier runs on the
working build in every digit that the record keeps. The main ones are
given in the following table.

==========================  ================  ================  ================  ================
Figure                      Tile 2.0 (R-53)   Top 2.0 (R-54)    Tile 1.x (R-58)   Top 1.1 (R-59)
==========================  ================  ================  ================  ================
Setup slack, SS             +37.0 ps          +24.2 ps          +13.4 ps          +28.5 ps
Hold slack, FF              +12.1 ps          +9.2 ps           +11.4 ps          +9.7 ps
Power, workload at TT       1.185 mW          55.93 mW          1.259 mW          56.69 mW
Static IR drop              0.09%             0.90%, 1.25%      0.086%            0.77%, 0.64%
Unjudged DRC markers        10,423            109,071           10,361            140,226
Cells in synthesis          8,017             25,505            8,017             23,375
Wire length                 66,815 um         1,150,449 um      75,000 um         1,307,729 um
Earlier runs                R-47, R-49        R-48, R-50        R-21, R-34        R-31, R-35
==========================  ================  ================  ================  ================

The top's IR drop is given for VDD and then VSS.

The own checks of 2.0 (R-52) gave the figures of ``make compact-checks``
on the working build: flat timing +26.2 ps setup at SS and +9.8 ps hold at FF in
mode func, path groups shuffle to tile +110.9 ps and +55.4 ps, tile to
reduction +115.1 ps and +40.4 ps, pass-through +26.2 ps and +34.5 ps,
SLVT 16.1% (tile) and 23.6% (top), and the stitched compact top proved
equal to its RTL in 9 s. The own checks of 1.1 (R-55) gave those of R-30:
flat timing +23.3 ps and +9.9 ps, skew 52.4 ps (SS) and 37.5 ps (FF).

Comparison with the working build
=================================

The MD5 sums of the following files of the clean builds equal those of
the working build, from which runs R-46 to R-50 and R-30 to R-33 were
made:

- 2.0: the compact tile's and top's final DEF and netlist, their
  synthesized netlists, the top's stitched DEF, and the four views in
  ``build/compact/views/``;
- 1.x: the tile's, the 1.0 top's and the ECO top's final DEF and netlist.

The compact views built in the clean clone also equal the committed ones
in ``compact/views/`` byte for byte, as each compact run's ``rebuilt``
check found, and the 1.x runs' ``rebuilt`` checks held the 1.0 and 1.1
rebuilds to ``views/`` and ``eco/views/``.

Working build
=============

Before the clean clones were made, a dry run of make (``make -n
signoff-compact``) in the working checkout started real sign-off runs,
because make carries out every recipe line that calls make, and the
``signoff`` lines share a recipe line with one. The make was stopped at
once, but the runs it had started went on: the compact tile's ended with
SIGNOFF PASS, and the compact top's emptied its folder and ended without a
report. The reports of R-47 to R-50 are therefore no longer in the working
build. Their figures stand in their records and were
reproduced by R-53, R-54, R-61 and R-62. No committed file changed.

Not checked
===========

The GDS files were not compared byte for byte, since they hold the time
of their writing. The clean runs read the same typical-only SRAM model,
so timing, power and IR at the top remain estimates.
