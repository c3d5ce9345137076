.. ===========================================================================
.. low_power_power.rst
.. Power of the low-power top by part against 2.0
.. ===========================================================================

================================================
Low-Power Top: Power by Part against Release 2.0
================================================

.. sectnum::

Release 2.1 is the compact top with 42 clock gates on 2,389 of its own
flip-flops (Horley-JDD Engine Specification, Section "Low-power derivative
(release 2.1)"), and its tile is the compact tile with SLVT cells of slack
above 60 ps put back to LVT. The
goal is at most 53.0 mW on the locked workload at TT, counted as sign-off
counts it. Run R-66 splits the power of 2.1 by part, class and flavour with
``make low-power-power``, compares it with R-56 of release 2.0 part by part
and tile by tile, and splits the top's register power by the gated groups
against the estimate of R-63.

R-66 ran twice. The first pass took the top of the first whole sign-off
run of 2.1, R-67 (top DEF ``792e3139...``). The top was then built again
with a buffer on ``rgb_ready`` (``runs/low_power_closure.rst``, Port
buffer), and the second pass took the rebuilt top of R-68 (DEF
``e4cf467c...``). Both took the tile of R-65 (DEF ``50627bcf...``). The DEF
sums of R-65 and R-68 equal those in their sign-off reports. The tables
give the second pass. No row of the first pass differs from it by more
than 0.002 mW, and its results are kept in
``build/power_breakdown_low_power/first_layout``.

Method
======

Activity and power
------------------

``make low-power-power`` runs the targets of ``make compact-power`` in a
second make, with the levels, the bench source, the design file, the limits
file, the sign-off names and the output folder pointed at release 2.1. The
method is therefore that of R-56. The top bench's ``workload`` run on both
routed netlists gives the toggle counts, and the timer reads both netlists
flat, each tile with the tile's SPEF at its own path, at TT with mode func
and propagated clocks. Each SRAM adds the 1.6 mW of the specification to
its Liberty model. The results go to ``build/power_breakdown_low_power``.
``make compact-power`` does what it did for R-56. Run again on R-56's
activity, it wrote the same results, timer report and table byte for byte,
and printed the same lines.

The bench passed with 20.771 cycles per quad, as in R-56. The SAIF holds
240,643 nets, and the script set 746,777 of the 749,875 connected pins
from it (99.59%). The remaining 3,094 clock pins take their activity from
the clocks and 4 pins are propagated. The classes summed over the parts
give the timer's groups to the last printed digit.

.. code-block:: text

   Activity: 240643 nets matched, 746777 of 749875 connected pins set (99.59%), origins user 746777 propagated 4 clock 3094
   Pass-through: 772 cells named u_pass_through.*, 7197 with its wires and gated branches
   Check Total         summed 2.572454e-02 W, report_power 2.572454e-02 W

``make power-compare-low-power`` compares the results of both runs with
``scripts/power_breakdown.py --compare``, and writes
``build/power_breakdown_low_power/compare.txt``.

Register groups
---------------

``make low-power-power-groups`` runs the session again with
``scripts/load_share_power.tcl``, as ``make load-share`` did for R-63. The
gated flip-flops keep their names in 2.1. Both top netlists hold 5,707
flip-flops under the same names apart from the mapping suffix, and all 39
groups matched the RTL's counts. With ``GROUP_BRANCH_FILE`` set, the script
also follows each of the top's clock gates through the clock cells behind
it to its sinks. It gives the power of the gate and of those cells, the
groups of the flip-flops reached, and the toggle rates of the gate's clock
input and output, whose ratio is the share of edges on which the gate
opened. ``scripts/gated_group_power.py`` (``make power-groups-low-power``)
checks that each new gate clocks the flip-flops of one gated group alone
and that the gates of a group clock all of its flip-flops, and sets each
group against R-63. On the 2.0 layouts, the script with the addition wrote
R-63's group file again byte for byte.

A gate's cost in the tables below is the power of the gate and of the 236
buffers behind the 42 gates, less the clock wire share of their
flip-flops, which the flip-flop figures already hold.

Results
=======

By part and class
-----------------

The power of R-66 by part and class is given in the following table, in
the layout of R-56. The three leakage columns split each row's leakage by
flavour.

============================  ========  =========  ========  ========  ========  ========  ========  ========
Part                          Cells     Switching  Internal  Leakage   Total     Leakage   Leakage   Leakage
                                        (mW)       (mW)      (mW)      (mW)      RVT (uW)  LVT (uW)  SLVT (uW)
============================  ========  =========  ========  ========  ========  ========  ========  ========
SRAMs, Liberty model          14        0.015      0.726     1.805     2.546     n/a       n/a       n/a
SRAMs, 14 x 1.6 mW                                                     22.400
SRAMs, all 14 (estimate)                                               24.946
Tiles, clock network          2,880     1.052      0.842     0.011     1.905     0         11.2      0
Tiles, registers              30,336    0.989      3.477     0.096     4.562     0         95.6      0
Tiles, combinational          107,056   5.741      3.022     0.177     8.941     2.5       37.3      137.3
Tiles, all 16                 140,272   7.783      7.341     0.284     15.408    2.5       144.1     137.3
Top, clock network            787       1.492      1.368     0.003     2.863     0         2.5       0
Top, registers                4,937     0.098      2.572     0.015     2.685     0         14.6      0
Top, combinational            45,209    1.329      0.785     0.093     2.208     2.8       17.6      72.6
Top, pass-through             7,197     0.000      0.004     0.012     0.015     0.5       10.2      0.8
Top logic, all                58,130    2.919      4.729     0.122     7.770     3.3       45.0      73.4
Sum of the parts (estimate)                                            48.125
============================  ========  =========  ========  ========  ========  ========  ========  ========

The totals of both releases and their difference are given in the
following table.

============================  ========  ========  ========  ========  ========  =======
Part                          Cells     Cells     2.0       2.1       Change    Change
                              2.0       2.1       (mW)      (mW)      (mW)      (%)
============================  ========  ========  ========  ========  ========  =======
SRAMs, all 14 (estimate)      14        14        24.946    24.946    +0.000    +0.0
Tiles, clock network          2,880     2,880     1.903     1.905     +0.002    +0.1
Tiles, registers              30,336    30,336    4.571     4.562     -0.009    -0.2
Tiles, combinational          107,296   107,056   9.066     8.941     -0.125    -1.4
Tiles, all 16                 140,512   140,272   15.540    15.408    -0.132    -0.8
Top, clock network            449       787       3.836     2.863     -0.973    -25.4
Top, registers                4,937     4,937     5.652     2.685     -2.967    -52.5
Top, combinational            45,510    45,209    2.379     2.208     -0.171    -7.2
Top, pass-through             7,830     7,197     0.015     0.015     -0.000    -0.6
Top logic, all                58,726    58,130    11.882    7.770     -4.112    -34.6
Sum of the parts (estimate)                       52.369    48.125    -4.244    -8.1
============================  ========  ========  ========  ========  ========  =======

Switching, internal and leakage
-------------------------------

The change of each component from 2.0 to 2.1 is given in the following
table. The figures of 2.1 are those above and the figures of 2.0 those of
R-56. The SRAM allowance has no components and stays out.

============================  =========  =======  =========  =======  =========  =======
Part                          Switching  Change   Internal   Change   Leakage    Change
                              (mW)       (%)      (mW)       (%)      (mW)       (%)
============================  =========  =======  =========  =======  =========  =======
SRAMs, Liberty model          +0.000     +0.4     +0.000     +0.0     +0.000     +0.0
Tiles, clock network          +0.002     +0.2     +0.000     +0.0     +0.000     +0.0
Tiles, registers              -0.002     -0.2     -0.007     -0.2     +0.000     +0.1
Tiles, combinational          -0.012     -0.2     -0.076     -2.4     -0.038     -17.6
Tiles, all 16                 -0.012     -0.2     -0.082     -1.1     -0.038     -11.7
Top, clock network            -0.887     -37.3    -0.087     -6.0     +0.001     +94.3
Top, registers                +0.009     +10.6    -2.978     -53.7    +0.001     +7.2
Top, combinational            -0.019     -1.4     -0.038     -4.6     -0.114     -55.1
Top, pass-through             +0.000     n/a      +0.000     +0.0     -0.000     -0.8
Top logic, all                -0.897     -23.5    -3.103     -39.6    -0.112     -48.0
All cells                     -0.909     -7.8     -3.185     -19.9    -0.150     -6.3
============================  =========  =======  =========  =======  =========  =======

The change of leakage by flavour is given in the following table. The
flip-flops, clock buffers and clock gates are LVT in both releases.

============================  ========  =======  ========  =======  ========  =======
Part                          RVT       Change   LVT       Change   SLVT      Change
                              (uW)      (%)      (uW)      (%)      (uW)      (%)
============================  ========  =======  ========  =======  ========  =======
Tiles, clock network          +0.0      n/a      +0.0      +0.0     +0.0      n/a
Tiles, registers              +0.0      n/a      +0.1      +0.1     +0.0      n/a
Tiles, combinational          -0.0      -0.9     +4.1      +12.4    -41.9     -23.4
Tiles, all 16                 -0.0      -0.9     +4.2      +3.0     -41.9     -23.4
Top, clock network            +0.0      n/a      +1.2      +94.3    +0.0      n/a
Top, registers                +0.0      n/a      +1.0      +7.2     +0.0      n/a
Top, combinational            +0.1      +3.3     +10.6     +150.9   -124.9    -63.2
Top, pass-through             -0.1      -10.1    +0.0      +0.2     -0.1      -5.9
Top logic, all                +0.0      +0.8     +12.8     +39.9    -125.0    -63.0
All cells                     +0.0      +0.0     +17.0     +9.9     -166.9    -44.2
============================  ========  =======  ========  =======  ========  =======

The tiles hold 16,992 SLVT cells against 22,640 in 2.0, 353 fewer in each
tile, with as many more LVT cells, which SLVT recovery put back after
setup repair. The top's own logic holds 3,687 SLVT cells against 13,857,
on a layout built again from the new RTL with the same recovery.

Tiles
-----

The flat figure of each tile is given in the following table.

=================  ========  ========  ========  =======
Tile               2.0       2.1       Change    Change
                   (mW)      (mW)      (mW)      (%)
=================  ========  ========  ========  =======
``u_tile_g0_l0``   1.1906    1.1806    -0.0100   -0.8
``u_tile_g0_l1``   1.1880    1.1785    -0.0096   -0.8
``u_tile_g0_l2``   1.1865    1.1767    -0.0098   -0.8
``u_tile_g0_l3``   1.1861    1.1768    -0.0093   -0.8
``u_tile_g1_l0``   1.0303    1.0223    -0.0080   -0.8
``u_tile_g1_l1``   1.0328    1.0243    -0.0085   -0.8
``u_tile_g1_l2``   1.0373    1.0293    -0.0081   -0.8
``u_tile_g1_l3``   1.0291    1.0213    -0.0078   -0.8
``u_tile_g2_l0``   0.8365    0.8285    -0.0081   -1.0
``u_tile_g2_l1``   0.8267    0.8191    -0.0076   -0.9
``u_tile_g2_l2``   0.8299    0.8219    -0.0080   -1.0
``u_tile_g2_l3``   0.8316    0.8240    -0.0076   -0.9
``u_tile_g3_l0``   0.8373    0.8299    -0.0074   -0.9
``u_tile_g3_l1``   0.8318    0.8244    -0.0074   -0.9
``u_tile_g3_l2``   0.8321    0.8248    -0.0073   -0.9
``u_tile_g3_l3``   0.8338    0.8261    -0.0077   -0.9
All 16             15.540    15.408    -0.132    -0.8
=================  ========  ========  ========  =======

Totals
------

The totals, flat and with every tile counted at the flat figure of tile
(0, 0) as sign-off counts them, are given in the following table. All of
them rest on the typical-only SRAM model and are estimates.

=========================================  ========  ========  ========  =======
Figure                                     2.0       2.1       Change    Change
                                           (mW)      (mW)      (mW)      (%)
=========================================  ========  ========  ========  =======
Sum of the parts, flat tiles               52.369    48.125    -4.244    -8.1
Tile (0, 0), flat                          1.1906    1.1806    -0.0100   -0.8
Sum with every tile at tile (0, 0)         55.878    51.606    -4.272    -7.6
=========================================  ========  ========  ========  =======

Counted as sign-off counts it, 2.1 draws 51.606 mW, 1.394 mW under the
goal of 53.0 mW (estimate).

Against sign-off
================

The table step holds the sum with every tile at tile (0, 0) to the last
``power_mw`` of ``jdd_top_low_power`` in ``runs/signoff.csv``, and the flat
figure of tile (0, 0) to that of ``jdd_tile_low_power``, each within 2%, as
for R-56. The tile's own sign-off run recorded 1.17449 mW, against 1.1849
mW for 2.0, and tile (0, 0) is 0.52% above it, as it was 0.48% above in
R-56.

When the first pass finished, the record held no power row of the top. The
table step failed, as it must when there is no figure to check against,
and wrote the part table alone.

.. code-block:: text

   POWER FAIL: runs/signoff.csv records no power_mw of jdd_top_low_power, so the sum of 48.127 mW is not checked against sign-off

The first whole sign-off run of the top (R-67) then recorded 51.5439 mW on
the layout of the first pass, and ``make low-power-power-table`` put the
first pass 0.12% above it. The run after the port buffer (R-68, SIGNOFF
PASS) recorded 51.5404 mW on the layout of the second pass, whose DEF
equals the one in its report. The table step on the second pass gave the
following lines.

.. code-block:: text

   Sum with every tile at u_tile_g0_l0        51.606 mW
   Sign-off                                   51.5404 mW
   Difference from sign-off, same counting    +0.065 mW (+0.13%, at most 2%)
   POWER PASS: 48.125 mW flat, 51.606 mW as sign-off counts, +0.13% from sign-off's 51.5404 mW

The figures of R-66 against those of R-68 are given in the following
table, with the pass-through in the top's classes. Sign-off's SRAM figure
is its macro figure less the 16 tiles.

=========================================  ================  ====================
Figure                                     R-66 (mW)         R-68 (mW)
=========================================  ================  ====================
SRAMs, Liberty model and 14 x 1.6 mW       24.946            24.946
Tiles                                      15.408 (flat)     18.792 (16 x 1.17449)
Top, clock network                         2.864             2.840
Top, registers                             2.690             2.754
Top, combinational                         2.217             2.208
Top logic                                  7.770             7.803
Total                                      48.125            51.540
Tile (0, 0) alone                          1.1806            1.1745
Total with every tile at tile (0, 0)       51.606            51.540
=========================================  ================  ====================

As in R-56, nearly all of the flat sum's distance from sign-off, 3.384 of
3.416 mW, lies in the tiles, which sign-off counts at tile (0, 0). The
top's own logic is 0.033 mW (0.42%) below sign-off's, against 0.139 mW in
R-56, where the difference came from the two activity runs' handling of
unknown values. Sign-off's 51.54 mW is 4.39 mW below 2.0's 55.93 mW and
1.46 mW under the goal (estimate).

Where the saving came from
==========================

By part and class
-----------------

Of the 4.244 mW, 4.112 mW is in the top's own logic and 0.132 mW in the
tiles. The SRAMs are unchanged. The change of the top's own logic is split
in the following table. The gated groups' rows come from the group power of
both sessions, and the rest of the clock network is what remains of the
clock class once the flip-flops' clock wire and the new gates are taken
out.

===============================================  ========
Source                                           Change
                                                 (mW)
===============================================  ========
Gated groups, flip-flops                         -2.963
Gated groups, clock wire                         -0.890
New gates and the 236 buffers behind them        +0.101
Gated groups, net                                -3.752
Other top flip-flops, with their clock wire      +0.001
Rest of the top's clock network                  -0.189
Top, combinational                               -0.171
Pass-through                                     -0.000
Top logic, all                                   -4.112
===============================================  ========

The gates save where R-63 put the saving, in the internal power of the
flip-flops (-2.972 mW) and in the switching of their clock wires (-0.890
mW). The rest of the top's clock network drew 0.189 mW less. The tree
above the gates now drives 42 gate inputs in place of 2,389 clock pins,
which R-63 expected but did not count. Of the combinational 0.171 mW,
0.114 mW is leakage, from the SLVT cells put back to LVT. The other
0.057 mW is switching and internal power, which was not traced to its
cells.

The tiles' 0.132 mW comes from their own layout, not from the top's gates.
Their combinational leakage fell by 0.038 mW with SLVT recovery, and their
internal power by 0.082 mW. Every tile fell by 0.8 to 1.0%, groups 2 and 3
as much as groups 0 and 1, and the toggles of all tile nets in the run fell
by 0.09% only. The tile's own sign-off run, which does not see the top,
fell by 0.88% as well.

By gated group
--------------

The saving of each gated group over the whole workload run is given in the
following table, in uW. The flip-flop columns hold internal, switching and
leakage power with the clock wire share, and the estimate is R-63's saving
over the run without gate cost.

==========================  =====  =====  ========  ========  =========  ========  ========  ========
Group                       Flops  Gates  2.0       2.1       Gates and  Saving,   Saving,   Measured
                                          flops     flops     buffers    measured  R-63      less R-63
==========================  =====  =====  ========  ========  =========  ========  ========  ========
``broadcast``, 4 slices     384    4      678.68    48.04     11.31      619.33    642.72    -23.39
``held_word``, 2 halves     256    2      455.36    3.32      1.41       450.63    452.71    -2.08
``result_data``, 4 x 4      512    16     876.74    84.46     23.68      768.60    812.07    -43.46
``entry``, 4 entries        480    4      812.27    5.60      2.62       804.06    808.66    -4.60
Fill registers              51     1      88.72     2.57      1.85       84.31     86.86     -2.55
``returned``, 4 groups      352    4      674.10    190.66    53.47      429.98    548.89    -118.91
``staging``, 8 parts        256    8      431.70    2.89      3.98       424.83    430.37    -5.53
Control registers           49     1      87.03     1.27      1.30       84.46     85.90     -1.44
``tile_count``              16     1      28.65     0.08      0.46       28.12     28.61     -0.49
Response                    33     1      59.43     0.83      0.63       57.97     58.64     -0.67
Gated groups (estimate)     2,389  42     4,192.69  339.70    100.70     3,752.29  3,955.42  -203.14
==========================  =====  =====  ========  ========  =========  ========  ========  ========

The groups kept as in 2.0 (``rgb_data``, ``taken_data``, the result path
stages 6 to 9 and the command registers, 1,105 flip-flops) drew 5.30 uW
less, and the other 2,213 top flip-flops 5.93 uW more.

Each gate opened on the share of edges that R-63 measured for its group, as
the following table shows. The shares come from the toggle rates of each
gate's clock input and output in the run. The groups that the core reset
loads open on 229 more edges than R-63 counted, because its count started
after the first core reset.

==========================  =====  ============  ============
Group                       Gates  Opened,       Needed,
                                   run (%)       R-63 (%)
==========================  =====  ============  ============
``broadcast``, 4 slices     4      3.77-5.44     3.77-5.45
``held_word``, 2 halves     2      0.33          0.33
``result_data``, 4 x 4      16     6.70          6.70
``entry``, 4 entries        4      0.23          0.23
Fill registers              1      1.74          1.74
``returned``, 4 groups      4      12.71-18.84   12.62-18.75
``staging``, 8 parts        8      0.22          0.12
Control registers           1      1.25          1.15
``tile_count``              1      0.11          0.002
Response                    1      1.18          1.19
==========================  =====  ============  ============

The gated groups save 3.752 mW, 0.203 mW (5.1%) less than R-63's 3.955
mW. The gates and the buffers behind them take 100.7 uW of the
difference. The 42 gate cells take 27.1 uW of that, within the 17.3 to
31.0 uW that R-63 set for them, and the 236 buffers take 73.6 uW, which the
estimate left out. The four ``returned`` gates with their 48 buffers open
on 13 to 19% of the edges and take 53.5 uW. The flip-flops keep 89.8 uW
more internal power than the estimate gives them. This is the power that a
flip-flop takes for changes of its data and output, which no gate removes,
as R-63 expected for busy groups. The ``returned`` flip-flops hold 56.0 uW
of it, and keep 27% of their internal power of 2.0 while their gates open
on 15.8% of the edges on average. Their output switching also rose by 7.4
uW. The ``result_data`` flip-flops keep 9.2% of their internal power at
6.70%. The groups that seldom load save within 3% of the estimate.

The whole saving, 4.244 mW flat and 4.272 mW as sign-off counts, is larger
than that of the gated groups. The tree above the gates (0.189 mW), the
top's combinational logic (0.171 mW) and the tiles (0.132 mW) add 0.492 mW
to the flat figure, which R-63 did not count.

Failing cases
=============

Five make targets run the scripts on bad inputs and pass only on the
expected failure. Two are the cases of R-56 on the low-power levels, and
one holds the table to a record without the top's power row. The case of a
record 5% off (``make low-power-power-off-reference``) failed for want of
the row before the first sign-off run recorded it, and passed after.

.. code-block:: text

   $ make low-power-power-missing-activity
   POWER-FAIL: ACTIVITY_FILE build/power_breakdown_low_power/cases/no_such.saif is missing or empty
   compact-power-missing-activity: the session refused a missing activity file, as it must
   $ make low-power-power-no-record
   POWER FAIL: build/power_breakdown_low_power/cases/signoff_no_record.csv records no power_mw of jdd_top_low_power, so the sum of 48.125 mW is not checked against sign-off
   compact-power-no-record: the table refused to pass without a record to check against, as it must
   $ make power-compare-low-power-missing-part
   POWER FAIL: build/power_breakdown_low_power/cases/results_missing_part.tsv has no cells of part pass
   power-compare-low-power-missing-part: the comparison refused results without the pass cells, as it must
   $ make power-groups-low-power-missing-gate
   GROUP POWER FAIL: held_word, 2 halves: 1 of 2 clock gates found, clocking 128 of 256 flops
   power-groups-low-power-missing-gate: the table refused branches without u_window_shuffle.held_half[1].u_held_gate.u_icg, as it must
   $ make low-power-power-off-reference
   POWER FAIL: the sum with sign-off's tile counting is -4.65% from sign-off, over 2%
   compact-power-off-reference: the table refused a sum 5% off the record, as it must

By hand, the comparison also stopped on 2.1 results with the top's clock
cells moved to another class, on results with 15 tiles, on results whose
parts do not sum to the timer's total and on a word in place of a value.
The group table stopped on a gate that clocks two groups, on a group
whose flip-flop count differs between the releases, on a gate without a
clock rate and on a short line. The session stopped on copies of the group
script that take a data pin for a clock pin, any register for a clock
gate, and a clock pin of another name. ``make compact-power-no-record``
fails as expected on the records of 2.0, and ``make
compact-power-off-reference`` gave the lines of R-56 again.

.. code-block:: text

   POWER FAIL: build/power_breakdown_low_power/cases/results_clock_moved.tsv has no cells of top clock, which the other run has
   POWER FAIL: build/power_breakdown_low_power/cases/results_15_tiles.tsv: 15 tiles in the results, not 16
   GROUP POWER FAIL: clock gate u_window_shuffle.broadcast_slice[0].u_slice_gate.u_icg clocks broadcast_g0, held_word, not the flops of one gated row
   POWER-FAIL: clock gate u_input_packer.u_fill_gate.u_icg drives clock gate u_input_packer.fill_data[35]$_DFF_P_

Run time
========

The run times are given in the following table, each with 4 threads.

=================================  ============================================
Target                             Time
=================================  ============================================
``make low-power-power``           4 min 47 s in the first pass, 265 s for the
                                   workload run with its compile and 18 s for
                                   the session. 5 min 48 s in the second, 322 s
                                   and 22 s, beside a sign-off run.
``make low-power-power-groups``    21 to 24 s, of which 20 to 22 s for the
                                   session
``make low-power-power-table``     3 s, under a second for the table
``make power-compare-low-power``   2 s, under a second for the table
``make power-groups-low-power``    2 s, under a second for the table
=================================  ============================================

Not checked
===========

- The DEF of the first pass against R-67's report, which R-68 replaced.
  The first pass was checked against R-67's recorded figure alone.
- Glitch power, corners other than TT, and the active window apart from the
  whole run, as in R-56.
- How much of the 0.189 mW of the tree above the gates comes from the gates
  and how much from the new clock tree settings of the low-power top. The
  two were not built apart.
- How much of the tiles' internal power change comes from SLVT recovery and
  how much from the routing of the new layout.
- Which cells carry the 0.057 mW of switching and internal power that the
  top's combinational logic lost.
- Runs other than the workload. In the ``stalls`` run the read-rule gates
  open on other edges.
- The script ran in the timer of the layout tool only.
- The SRAM power is an estimate from the typical-only model and the
  specification's 1.6 mW, so every total here is an estimate.
