.. ===========================================================================
.. compact_signoff.rst
.. Sign-off of the compact tile and top
.. ===========================================================================

====================================
Compact Derivative: Sign-off Runs
====================================

Whole runs
==========

The compact tile's layout is that of R-38 and the compact top's that of
R-46, both at commit 26c075d. Each level had one whole recorded run
(``signoff run CONFIG -j 8 --record``, the tile with ``-j 6`` beside the
top's routing), the tile first, since the compact top's ``jdd_tile`` entry
names the compact tile's report (finding C3).

.. code-block:: text

   SIGNOFF PASS jdd_tile_compact: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS jdd_top_compact: 30 passed; not applicable: frozen, antenna, faults, record

The figures of both runs against those of release 1.1 (tile R-21, top
R-31, the top's IR from its release run R-33) are given in the following
table.

==========================  ===============  ===============  ===============  ===============
Figure                      Tile 1.1         Tile 2.0 (R-47)  Top 1.1          Top 2.0 (R-48)
==========================  ===============  ===============  ===============  ===============
Die area                    2,831.3 um2      2,820.4 um2      183,370 um2      136,464 um2
Setup slack, SS             +13.4 ps         +37.0 ps         +28.5 ps         +24.2 ps
Hold slack, FF              +11.4 ps         +12.1 ps         +9.7 ps          +9.2 ps
Power, workload             n/a              1.185 mW         56.69 mW         55.93 mW
Wire length                 75,000 um        66,815 um        1,307,730 um     1,150,400 um
Cells in synthesis          8,017            8,017            23,375           25,505
Static IR, VDD / VSS        0.086% (VSS)     passed           0.77% / 0.64%    0.90% / 1.25%
Cycles per quad             20.771           20.771           20.771           20.771
==========================  ===============  ===============  ===============  ===============

The top's report lines that matter here:

.. code-block:: text

   PASS  bench        9 of 9 items passed, 419 s
   PASS  mutants      2 of 2 items passed, 1551 s
           note: survivor 99 (control): .../rtl/register_file.sv:65: u_register_file.accept inverted ...
   PASS  ir           2 of 2 items passed, 3466 s
           drop/VDD 0.90257 % (at most 2), drop/VSS 1.2534 % (at most 2)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
           bench_cycles_per_quad 20.771 (at most 22), die_area_um2 1.3646e+05 (at most 1.375e+05)
   PASS  drc          3 of 3 items passed, 2119 s
           note: 109071 markers lie in 14 rules that stock blocks break too, and are not judged

The locked workload run passes on the compact RTL and on its gate
netlists, with two tile periods of exactly 10,635 cycles, so the patch
changed no cycle. Mutant 99 survives as in release 1.1, with the same
reading (Horley-JDD Design Review). The IR drop is higher than 1.1's,
because the compact die takes four of the chip's VSS straps and five of its
VDD straps, against five and six, over a band of the same load. The DRC
check ran on 282 of the die's 1,406 windows, as for 1.x, and its unjudged
markers were not compared with 1.1's.

Release runs
============

The release runs (``--release``) followed on the same layouts, the tile's
R-49 first and then the top's R-50, which read the tile's release report.
Both passed with the figures of their whole runs, and the top's record
check compared all 18 figures with R-48.

.. code-block:: text

   SIGNOFF PASS jdd_tile_compact: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jdd_top_compact: 31 passed; not applicable: frozen, antenna, faults

Own checks
==========

``make compact-checks`` ran every own check on the compact levels after
R-46. All 18 passed, and each bad case failed as it must. The figures are
given in the following table.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Tile floorplan, stitched and routed    57.3% placed, 59.3% routed (57 to 62%),
                                       131 pins in broadcast order on M5, one chain
                                       of 1,896 flip-flops, M1 to M5
Tile equivalence, stitched netlist     proved in 7 s
Tile scan shift and order              26,609 bits, no mismatch
Top floorplan, stitched                two rows of eight, 8.208 um channels, 14
                                       SRAMs in pairs, 17 chains complete
Four-state reset check                 passed on the compact RTL
Top scan shift and order               passed on all 17 chains
Flat timing, func                      +26.2 ps setup at SS, +9.8 ps hold at FF
Flat timing, shift                     +627.9 ps setup at SS, +9.8 ps hold at FF
Skew, flat                             35.0 ps (SS) and 23.3 ps (FF) over 35,957
                                       flip-flops, 84.9 ps and 53.8 ps with the
                                       14 SRAM clock pins
Shuffle to tile                        +110.9 ps setup (SS), +55.4 ps hold (FF)
Tile to reduction                      +115.1 ps setup (SS), +40.4 ps hold (FF)
Pass-through                           +26.2 ps setup (SS), +34.5 ps hold (FF)
SLVT share                             tile 16.1%, top 23.6% (at most 28%)
Feed points                            365 VDD, 292 VSS, matching the layout
=====================================  ==========================================

The equivalence proof of the compact top's stitched netlist gives no
answer after 1,800 s, and neither does the same job on the 1.x top, so it
fails; its copy with one gate inverted is refused in 64 s. The proof stays
open in ``signoff/pending`` and out of CI. Sign-off's own equivalence check
passed on the routed netlist in R-48.

Run R-51 (runs/top_equivalence.rst) later found the cause in the proof's
job, which had checked for pulses on crossings. Without that check the
proof passes in about 10 s, and the pending row was removed.
