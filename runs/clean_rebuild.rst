.. ===========================================================================
.. clean_rebuild.rst
.. Clean rebuild and sign-off of both levels
.. ===========================================================================

==========================================
Clean Rebuild and Sign-off of Both Levels
==========================================

Both levels were rebuilt from a fresh clone of commit b988428 with
``build/`` linked to a new, empty folder, as the developers' note describes,
and ``make signoff`` was run once with its pinned thread counts (8 for
synthesis, layout and sign-off, 4 for flat timing and simulation) on a
15-core machine shared with lighter work.

Rebuild
=======

The rebuilt layouts equal those of run R-15: the top's routed netlist is
identical byte for byte, and so are the committed LEF and Liberty views, which
sign-off's rebuilt check compared (3 items at the top, 1 at the tile). The
stage times are given in the following table, in seconds from the start.

=======================================  ==========  ==========
Stage                                    Tile (s)    Top (s)
=======================================  ==========  ==========
Synthesis                                3           5
Floorplan, scan swap, grid, pins         3           15
Placement                                4           18
Scan stitching                           4           5
Clock tree                               9           19
Global routing                           10          26
Detailed routing                         4           69
Fill, extraction, final views            2           16
GDS (tile: with its abstract views)      14          54
Top LEF and Liberty                      n/a         24
Build, both levels                       40          257
Own checks, 16 targets                   151         151
=======================================  ==========  ==========

The own checks (``make signoff-checks``) all passed in 151 s: floorplan
checks of both levels, the tile's equivalence proof, the four-state reset
check and its fault case, scan shift and order at both levels with their
four fault cases, flat timing in all four mode and corner runs, the design
targets, the failing timing cases and the supply feed points.

=========================  ====================================================
Own check                  Result on the clean rebuild
=========================  ====================================================
Flat timing, func          setup +23.5 ps (SS), hold +10.1 ps (FF)
Flat skew, all sinks       51.1 ps (SS), 37.5 ps (FF), at most 100 ps
Path groups                all positive, worst +10.4 ps hold (pass-through in, FF)
SLVT share                 tile 15.2%, top 23.8%, at most 28%
Outline                    853.2 x 214.92 um, 3.97:1
Tile utilization           57.4% placed (its window 51.8 to 60.8%), 60.1% routed
Channels                   8.208 um between tiles, at most 10 um
Scan shift and order       17 chains at the top, 1 in the tile, every flop in place
Reset                      four-state check passes, its fault case fails
=========================  ====================================================

Whole runs
==========

The tile's whole run (R-16) ended in SIGNOFF PASS with 28 checks passed:
setup +13.4 ps at SS, hold +11.4 ps at FF, IR 0.086%, power 1.259 mW, die
2,831.3 um2 within the goal of 2,831.4 um2.

The top's whole run (R-17) took 6,176 s and failed one check, slack, in
the TT corner only:

.. code-block:: text

   fail hold/func/TT: -0.053581 ns (at least 0), u_tile_g1_l2/partial_sum[5]
        to u_tile_reduction.returned[137]$_DFF_P_/D; 85 of 14245 endpoints miss
   fail pulse_width/func/TT: -1.4064 ns (at least 0), u_tile_g0_l2/clk

Every other check passed: setup +28.5 ps at SS, hold +9.7 ps at FF, clock
skew 31.9 ps, port skew 15.3 ps, clock slew 32.6 ps, IR 0.77% (VDD) and
0.64% (VSS), power 56.9 mW, 140,218 DRC markers in 13 unjudged rules, die
183,369.7 um2 within the goal of 183,370 um2.

The cause was the tile's typical Liberty view. The Makefile chose the
database for the tile's views when make read it, and in a clean build the
first call, which builds the tile, found no routed tile yet and wrote every
view from the placed one. The top's build, in a second call, wrote the slow
and fast views and the LEF again from the routed tile, but never asked for
the typical view, which only sign-off's TT corner reads. A placed view has
an ideal clock, so the tile's outputs came early and its clock pin carried
a pulse-width arc that the top's clock could not meet. The views now always
come from the routed tile (commit a16110d), and the typical view rebuilt so
equals the one in the working build. Nothing else was rebuilt.

The routed tile's utilization was held to 57 to 62% only by the flow's
summary, so ``make check-tile-final`` now runs the floorplan checker's final
stage on it (60.1%, PASS, run on the identical working build after the
clean rebuild) and is one of the own checks.

Because the whole run recorded its TT hold figure, its record was not
kept: runs/signoff.csv keeps the rows of R-12 and R-14, which the release
runs compare with.

Release runs
============

After the fix, the clean clone was brought to commit a16110d and
``make signoff-build`` rebuilt only the tile's typical view (15 s). Then
``make signoff-release`` ran one release run a level, each of which runs
every check, compares its figures with the record and allows nothing open.

=============================  ===========================  ===========================
Figure                         Tile, R-18                   Top, R-19
=============================  ===========================  ===========================
Verdict                        SIGNOFF PASS, 29 passed      SIGNOFF PASS, 31 passed
Setup, SS                      +13.4 ps                     +28.5 ps
Hold, FF / TT                  +11.4 / +19.3 ps             +9.7 / +16.3 ps
Clock skew, port skew          n/a                          31.9 ps, 15.3 ps
Static IR drop                 0.086%                       0.77% VDD, 0.64% VSS
Power, workload at TT          1.259 mW                     56.69 mW
Die area (goal)                2,831.3 um2 (2,831.4)        183,369.7 um2 (183,370)
Record                         passed                       18 of 18 items within 2%
Time                           567 s                        5,661 s
=============================  ===========================  ===========================

.. code-block:: text

   SIGNOFF PASS jdd_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS jdd_top: 31 passed; not applicable: frozen, antenna, faults

The top's DRC check again left 140,218 markers in 13 unjudged rules on 379
of 1,892 windows, and the mutants check the same three survivors (see the
design review). The record compared was that of R-12 and R-14, within 2%
of every figure; it was not rewritten, because a release run can't write
it.

Release 1.1 from a clean clone
==============================

Release 1.1 was rebuilt from a fresh clone of commit 29c73ad with
``build/`` linked to a new, empty folder. ``make signoff-build-eco`` built
the tile, the 1.0 top and the ECO in 13.0 minutes, while the working
build's ECO stage ran beside it. ``make signoff`` then ran to its end with
exit status 0 in 107.3 minutes (own checks, whole runs R-34 and R-35, and
the partial run of the 1.0 configuration).

The clean build equals the working one: the MD5 sums of the tile's and the
1.0 top's final DEF, and of the ECO's final DEF, netlist, LEF and both
Liberty views, are the same. The ECO's GDS differs only in the time stamps
of its library and structure records (1,452 bytes, same length).

===================================  ====================================================
Step                                 Result
===================================  ====================================================
Own checks (20)                      all passed, the same figures as on R-30
R-34, tile, whole run                SIGNOFF PASS, 28 checks, 679 s; figures as R-21
R-35, 1.1 top, whole run             SIGNOFF PASS, 31 checks, routing last at 5,514 s
1.0 top, ``--only rebuilt``          PASS, 3 of 3 items: the 1.0 rebuild equals its committed views
Record                               rewritten with equal figures: runs/signoff.csv unchanged
===================================  ====================================================

.. code-block:: text

   own checks: all 20 passed
   SIGNOFF PASS jdd_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   PASS  frozen       7 of 7 items passed, 476 s
   PASS  drc          3 of 3 items passed, 2506 s
   PASS  routing      6 of 6 items passed, 5514 s
   figures: ... setup_slack_ns=0.028477 hold_slack_ns=0.009738 power_mw=56.693
   SIGNOFF PASS jdd_top_eco: 31 passed; not applicable: antenna, faults, record
   PASS  rebuilt      3 of 3 items passed, 3 s

The top's DRC check left 140,226 markers in the 13 unjudged stock-block
rules, as in R-33. The release runs of 1.1 (R-32, R-33) were run on the
working build, whose layouts the clean clone reproduced.
