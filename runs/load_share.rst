.. ===========================================================================
.. load_share.rst
.. Register load shares and group power of the compact top
.. ===========================================================================

=================================================
Compact Top: Register Load Shares on the Workload
=================================================

.. sectnum::

The compact top of release 2.0 clocks most of its own data registers on
every edge. Only the tiles' registers, the SRAM banks, the requantizer's
parameters and the pass-through sit behind clock gates. Run R-63 measures,
for each register group that a low-power derivative could gate, the share
of edges of the locked workload on which the group must load, and takes
the group's power from the flat power session of R-56 on the routed
layouts that R-48 signed off. The table now includes the groups of the
register file (``u_register_file``). The savings derived from both are
estimates, and section 5 lists the groups chosen for gating.
``make load-share`` runs the measurement and writes
``build/load_share/table.txt``.

Method
======

Load conditions
---------------

The top bench runs ``+test=workload`` with ``+period_ns=0.889``, as the
power run does, on the 2.0 RTL (the patched copy in ``build/compact/src``
with the file list of ``designs/jdd_top_compact.json``), the project's
model of the LVT clock gate and the SRAM model whose write is corrected as
for the ECO bench. A probe module (``scripts/load_share_probe.sv``) is
bound into ``jdd_top``, so the bench files stay as they are. On every
rising edge of ``dut.clk`` from the first one that samples the core reset
low after it was high, the probe counts the edges on which each condition
holds, with the values that the edge samples. An unknown value counts as
false. At the end of the simulation it prints one line for each count
(``LOAD_SHARE name count edges``), and the same again for the active
window (``LOAD_SHARE_ACTIVE``), from the first quad taken to the last RGB
word taken. That window is the bench's power window, 152.4 to 191.5 us.
The bench passed with 20.771 cycles per quad, as in R-56.

A group must load on an edge only where a later edge reads the value that
it takes. The conditions were read from the RTL and are given in the
following table, with the load of 2.0.

==============================  ======================  =========================================
Group                           Load in 2.0             Needed load
==============================  ======================  =========================================
``broadcast[96g +: 96]``        every edge              ``(column_read | gear_valid) &
                                                        group_active[g]``
``held_word``                   every edge              ``command_gear_valid``
``result_data``, quarter q      ``lane_enable``         ``lane_enable & (lane_layer_four |
                                                        lane_slot == q)``
``entry[i]``                    ``data_valid &          the same
                                write_pointer == i``
``rgb_data``                    ``take``                ``pop = take & (filled != 0)``
``taken_data``                  every edge              ``accept``
Fill registers                  ``quad_taken``          the same
``returned``, group g           every edge              ``pipeline_enable[g]`` one edge before
Result path, stage s            every edge              ``tag_valid[s]``
``staging[32p +: 32]``          ``core_reset |          the same
                                fetch_done |
                                (register_write &
                                select_weight_data &
                                weight_data_index ==
                                p)``
Control registers               ``core_reset |          the same
                                register_write``
``tile_count``                  ``core_reset |          the same
                                tile_drained``
Response                        ``respond``             the same
Command registers               ``accept``              the same
==============================  ======================  =========================================

The tiles of group g take the broadcast on the edge after the one on which
``window_shift[g]`` and ``weight_load`` load, and both load with the
broadcast. The held word is read through ``gear_word`` on the edge that
samples ``shuffle_gear_valid``, which is ``command_gear_valid`` one edge
later. A tile's partial sum changes only on an edge that its pipeline gate
passes, which is one where ``pipeline_enable[g]`` was high before the edge,
and ``returned`` takes it one edge later. Group g of ``returned`` holds
the sums of tiles 4g to 4g + 3, and quarter q of ``result_data`` is bits
[32q +: 32] of each of its four copies. The fill registers are
``fill_data``, ``fill_address``, ``fill_bank`` and ``write_last``.

The register file's groups are enable flops with hold multiplexers in 2.0,
so their load in 2.0 is the load they need. The probe takes their
conditions from the signals of ``u_register_file``, bound through
``jdd_top``. The registers of each group are given in the following table.

===================  ============================================================  =====
Group                Registers                                                     Flops
===================  ============================================================  =====
Staging part p       ``staging[32p +: 32]``, p from 0 to 7                         32
Control registers    ``run_enable_reg``, ``black_r_reg``, ``black_gr_reg``,        49
                     ``black_gb_reg``, ``black_b_reg``, ``weight_address_reg``
``tile_count``       ``tile_count``                                                16
Response             ``crossing_read_data``, ``crossing_error``                    33
Command registers    ``command_write``, ``command_address``, ``command_data``      45
===================  ============================================================  =====

``respond`` is ``state == STATE_EXECUTE``, and ``accept`` here is the
register file's own, not the input packer's.

The result path registers belong to the stage of the tag that their
selects come from. Their stages are given in the following table.

=====  ===========================================================  =====
Stage  Registers                                                    Flops
=====  ===========================================================  =====
6      ``u_tile_reduction.lane_bias`` (``return_slot``)             128
7      ``u_tile_reduction.lane_sum``, ``u_requantizer.lane_scale``  212
       and ``lane_shift`` (``sum_slot``, ``sum_layer_one``)
8      ``u_requantizer.product_low``, ``product_sum``,              340
       ``product_scale``, ``product_shift``
9      ``u_requantizer.rounded``, ``rounded_shift``                 212
10     ``u_requantizer.result_data`` (``lane_enable``)              512
=====  ===========================================================  =====

Power
-----

The group power comes from the session of ``scripts/power_breakdown.tcl``
as ``make compact-power`` runs it: TT libraries, both routed netlists flat
with each tile's SPEF read at its own path, the SAIF of R-56 given to every
cell pin, and mode func with propagated clocks. With
``POWER_EXTRA_SCRIPT`` set, that session ends with
``scripts/load_share_power.tcl``. Without it the script prints and writes
what it did for R-56, which was checked on a run of the session alone. The
SAIF is read as it stands, and its session repeated R-56's cross-check to
the last digit (``Check Total summed 2.996865e-02 W``).

The script matches each group's flops by instance name in the top's
netlist (``u_window_shuffle.broadcast[k]``, ``u_register_file.staging[k]``
and so on, slices and parts by bit index) and fails when a group's count
differs from the RTL's. All 39 groups matched their counts. Each flop's
internal, switching and leakage power is the timer's figure for the
instance, whose sums equal ``report_power`` by the session's own check.
The clock wire share of a group is, for each clock net that reaches one
of its clock pins, the switching power of that net's driver times the
group's clock pins on the net over all sinks on it. Every one of the 433
nets has one driver with one output. Tile (0, 0) (``u_tile_g0_l0``) is
split into its window, its pipeline (slot copies, both tree stages and
``partial_sum``) and its twelve weight pieces, and its clock network cells
are those of the session's clock class.

Results
=======

Load shares
-----------

Counting started on the first edge after the core reset and covered
221,042 edges, 44,019 of them in the active window. The counts are given
in the following table.

========================================  =======  =========  ======  =========
Count                                     Edges    Run (%)    Edges   Active (%)
========================================  =======  =========  ======  =========
Broadcast read, groups 0 and 1 (each)     12,048   5.45       12,048  27.37
Broadcast read, groups 2 and 3 (each)     8,336    3.77       8,336   18.94
``command_gear_valid``                    720      0.33       720     1.64
Held word read, not layer 1 phase 0       672      0.30       672     1.53
``lane_enable``                           40,832   18.47      40,832  92.76
``result_data`` quarter, each of 0 to 3   14,816   6.70       14,816  33.66
``lane_enable & lane_layer_four``         6,144    2.78       6,144   13.96
``entry[i]``, each of 0 to 3              512      0.23       512     1.16
``take``                                  221,042  100.00     44,019  100.00
``pop``                                   2,048    0.93       2,048   4.65
``accept``                                3,840    1.74       3,840   8.72
``quad_taken``                            3,840    1.74       3,840   8.72
``returned``, groups 0 and 1 (each)       41,456   18.75      41,456  94.18
``returned``, groups 2 and 3 (each)       27,900   12.62      27,900  63.38
``tag_valid[s]``, each of 6 to 10         40,832   18.47      40,832  92.76
Tile (0, 0) ``window_shift``              11,328   5.12       11,328  25.73
Tile (0, 0) ``pipeline_enable``           41,456   18.75      41,456  94.18
Tile (0, 0) piece i, each of 0 to 8       16       0.01       16      0.04
Tile (0, 0) piece i, each of 9 to 11      12       0.01       12      0.03
Staging, parts 0 to 2, 4 and 5 (each)     259      0.12       0       0.00
Staging, part 3                           258      0.12       0       0.00
Staging, parts 6 and 7 (each)             257      0.12       0       0.00
Control registers                         2,536    1.15       0       0.00
``tile_count``                            4        0.002      3       0.007
``respond``                               2,622    1.19       0       0.00
``accept`` of the register file           2,622    1.19       0       0.00
========================================  =======  =========  ======  =========

Every load of the engine's groups falls in the active window. The rest of
the run is the weight programming over the APB, in which the engine is
idle. Groups 2 and 3 stand still in layer 1, so their counts are lower,
and pieces 9 to 11 are not loaded in layer 4. The register file works the
other way round. Its loads come from that programming, and in the active
window only ``tile_count`` loads, on 3 edges.

Power by group
--------------

The power of each group's flops in R-56's session is given in the
following table. The clock wire column holds each group's share of its
clock nets.

===============================  ======  =========  =========  ========  ==========
Group                            Flops   Internal   Switching  Leakage   Clock wire
                                         (uW)       (uW)       (uW)      (uW)
===============================  ======  =========  =========  ========  ==========
``broadcast`` slice 0            96      128.32     1.24       0.259     43.14
``broadcast`` slice 1            96      127.59     0.93       0.257     40.54
``broadcast`` slice 2            96      126.80     0.84       0.255     40.05
``broadcast`` slice 3            96      126.67     0.81       0.254     40.73
``held_word``                    256     351.09     0.50       0.666     103.10
``result_data`` quarter 0        128     168.65     1.19       0.335     48.58
``result_data`` quarter 1        128     169.30     1.29       0.339     48.53
``result_data`` quarter 2        128     169.29     1.27       0.338     48.67
``result_data`` quarter 3        128     169.32     1.24       0.339     48.07
``entry[0]``                     120     157.92     0.14       0.340     45.30
``entry[1]``                     120     158.11     0.14       0.335     44.90
``entry[2]``                     120     158.03     0.08       0.310     44.30
``entry[3]``                     120     157.82     0.08       0.310     44.15
``rgb_data``                     120     158.50     0.28       0.310     39.82
``taken_data``                   48      65.85      0.11       0.124     18.22
Fill registers                   51      69.00      0.19       0.134     19.40
``returned`` group 0             88      131.81     6.54       0.255     34.96
``returned`` group 1             88      129.89     6.88       0.245     35.65
``returned`` group 2             88      123.82     4.13       0.244     35.31
``returned`` group 3             88      124.77     4.07       0.244     35.28
Result path stage 6              128     183.28     7.92       0.341     52.31
Result path stage 7              212     315.22     10.62      0.609     86.81
Result path stage 8              340     506.14     17.97      0.989     132.20
Result path stage 9              212     309.19     13.68      0.610     81.38
``staging``, 8 parts             256     331.53     0.13       0.700     99.34
Control registers                49      67.70      0.00       0.128     19.20
``tile_count``                   16      22.45      0.00       0.041     6.16
Response                         33      46.39      0.00       0.084     12.95
Command registers                45      59.92      0.18       0.121     18.47
Groups above, command left out   3,449   4,754.44   82.28      9.390     1,349.07
All top flops                    5,707   5,552.64   88.62      15.876    1,583.84
Tile (0, 0) window               288     31.14      23.44      0.994     5.94
Tile (0, 0) pipeline             456     214.23     52.88      1.583     32.77
Tile (0, 0) weight pieces        1,152   15.72      0.02       3.393     0.03
Tile (0, 0) clock network        180     55.94      73.15      0.694
===============================  ======  =========  =========  ========  ==========

The eight staging parts lie within 0.13 uW of each other in internal
power and within 1.07 uW in clock wire. The groups, without the command
registers, hold 60% of the top's flops and 86% of their internal power.
All 5,707 top flops include the 770 of the pass-through, which is idle in
the workload. Their clock wire share, 1.584 mW, is 67% of the switching
power of the top's clock network in R-56 (2.379 mW). The rest drives the
tiles, the SRAMs, the clock gates and the tree's inner nets. Tile (0, 0)
shows what the gates of 2.0 give: its 1,152 weight piece flops, loaded 16
times each, take 15.7 uW of internal power, while 96 flops of a broadcast
slice take 128 uW.

Expected saving
===============

The saving of gating a group is estimated as (internal power + clock wire
share) x (1 - needed share). It is given in the following table, for the
needed share of the whole run and for that of the active window, both
against the run's power. The rows of one register are taken together, and
the command registers are measured but left out of the sum.

===============================  ========  ==========  ==========  ==========  ===========  ===============================
Group                            Load in   Needed,     Saving,     Needed,     Saving,      Note
                                 2.0 (%)   run (%)     run (uW)    active (%)  active (uW)
===============================  ========  ==========  ==========  ==========  ===========  ===============================
``broadcast``, 4 slices          100       3.77-5.45   642.72      18.9-27.4   517.59
``held_word``                    100       0.33        452.71      1.64        446.76
``result_data``, 4 quarters      18.47     6.70        812.07      33.66       577.44
``entry``, 4 entries             0.23      0.23        808.66      1.16        801.11
``rgb_data``                     100       0.93        196.48      4.65        189.09
``taken_data``                   100       1.74        82.61       8.72        76.74
Fill registers                   1.74      1.74        86.86       8.72        80.69
``returned``, 4 groups           100       12.6-18.8   548.89      63.4-94.2   136.23
Result path, stages 6 to 9       100       18.47       1,358.68    92.76       120.66
``staging``, 8 parts             0.12      0.12        430.37      0.00        430.87
Control registers                1.15      1.15        85.90       0.00        86.90
``tile_count``                   0.002     0.002       28.61       0.007       28.61
Response                         1.19      1.19        58.64       0.00        59.34
Command registers                1.19      1.19        77.46       0.00        78.39        not gated: crossing destination
Sum without command (estimate)                         5,593.19                3,552.03
===============================  ========  ==========  ==========  ==========  ===========  ===============================

Over the run, the sum is 5.59 mW, 10.7% of the flat 52.369 mW of R-56 and
47% of the top's own logic (11.882 mW). Over the active window it is 3.55
mW. The stage and ``returned`` registers save little there, because their
tags are valid on 93% of its edges, while the broadcast, held word, output
and input registers keep most of their saving. The register file's groups
do not load in the window, apart from 3 edges of ``tile_count``, so there
they save the whole of their internal and clock wire power.

The cost of a gate comes from the timer's report of the top's two
``ICGx1_ASAP7_75t_L`` (``u_pass_through.u_data_gate1.u_icg`` and
``u_data_gate2.u_icg``), whose enable is low in the workload, so that their
clock pin alone switches. Each takes 0.412 uW of internal power at 1.125
GHz and TT. One gate for each of the 35 rows of the group power table
in the sum would take 14.4 uW. A gate whose output toggles takes more:
tile (0, 0)'s pipeline gate (``ICGx2``, enabled on 18.75% of edges) takes
0.737 uW and its window gate (``ICGx5``) 0.609 uW.

The estimate leans both ways. The internal power of a flop includes what
its data and output changes take, which gating does not remove. In the
entry flops, whose data seldom change, a flop takes 1.32 uW, while a flop
of the stage 8 or ``returned`` registers takes about 1.5 uW. The
difference, up to 12% of a busy group's internal power, stays. On the
other side, the gated flops' outputs would change less, which lowers the
switching power of their fan-out, and the tree buffers ahead of a gate
could shrink. Neither is counted. The saving over the active window takes
the run's power for each edge, which the clock pins set in most flops.

Conditions against the RTL
==========================

Most conditions set for the measurement match the RTL. That of
``rgb_data`` is the load of 2.0 rather than the needed one, two are wider
than needed, and the fill registers, the entries and the register file's
groups already load only when needed:

- ``rgb_data`` loads on ``take`` in 2.0, and ``rgb_ready`` is high on every
  edge of the workload, so a gate on ``take`` would never close. The
  register needs to load only on ``pop``, because ``rgb_data`` is defined
  only while ``rgb_valid`` is high (Horley-JDD Interface, RGB output), and
  ``rgb_valid`` falls on a ``take`` with an empty FIFO. The table uses
  ``pop`` (0.93% of the run). Note that ``rgb_data`` then differs from
  2.0's while ``rgb_valid`` is low, so an equivalence proof against 2.0
  must mask it with ``rgb_valid``.
- ``held_word`` is not read in phase 0 of layer 1, where ``gear_word``
  takes the memory word alone, so 672 of the 720 edges of
  ``command_gear_valid`` need it. Its bits [63:0] are read only in phase 1
  of layers 2 to 4. The table keeps ``command_gear_valid``, as the
  difference is 0.02% of the run.
- In layer 4, ``result_data`` takes 10-bit fields, so slot s writes bits
  [40s +: 40] of each copy, not quarter s, and bits [127:120] are cleared
  on every layer 4 write. The quarter condition with ``lane_layer_four`` is
  therefore safe but wide. To keep every bit as the RTL loads it, quarter
  0 needs slot 0 of layer 4 alone, quarters 1 and 2 two slots each, and
  quarter 3, whose top byte is cleared on every layer 4 write, all three:
  10,720, 12,768, 12,768 and 14,816 edges instead of 14,816 each.
- ``entry[i]`` and the fill registers already load only under their
  conditions in 2.0, through a hold multiplexer (synthesis maps them to
  enable flops). A gate there saves the clock pins and wire, not loads.
- The register file's groups are such enable flops too. The staging parts
  all load on ``fetch_done`` and each alone on a write to its own word.
  The control registers load as a group on every register write, and each
  takes the new value only where its own select also holds. All groups but
  the response and the command registers are cleared by the core reset,
  so their conditions include it. The response has no reset, so that a
  core reset cannot clear data that the bridge may still take.

``group_active`` is taken from ``u_window_shuffle`` itself, and matches
``layer_one ? (g < 2) : 1``.

Groups to gate
==============

The groups to gate were chosen from these results. They are given in the
following table with the enable of each gate, whether the enable opens on
the same edges as the load of 2.0 or on fewer, and the saving over the
active window from section 3. The savings are estimates.

==================================  =====  =====  ==============================  ======================  ==========
Group                               Flops  Gates  Enable                          Against 2.0             Saving,
                                                                                                          active (uW)
==================================  =====  =====  ==============================  ======================  ==========
``broadcast`` slices g0 to g3       384    4      read strobe,                    narrower                517.59
                                                  ``(column_read | gear_valid)
                                                  & group_active[g]``
``held_word``, two halves           256    2      ``command_gear_valid``          narrower                446.76
``result_data``, 4 x 4 quarters     512    16     ``lane_enable &                 exact, per-bit load     577.44
                                                  (lane_layer_four |              condition
                                                  lane_slot == q)``
``entry[0]`` to ``entry[3]``        480    4      ``data_valid &                  exact                   801.11
                                                  write_pointer == i``
Fill registers                      51     1      ``quad_taken``                  exact                   80.69
``returned`` g0 to g3               352    4      ``return_enable[g]``            narrower, equal to 2.0  136.23
                                                                                  on every edge after
                                                                                  reset
``staging`` parts 0 to 7            256    8      ``core_reset | fetch_done |     exact                   430.87
                                                  (register_write &
                                                  select_weight_data &
                                                  weight_data_index == p)``
Control registers                   49     1      ``core_reset |                  exact                   86.90
                                                  register_write``
``tile_count``                      16     1      ``core_reset | tile_drained``   exact                   28.61
Response                            33     1      ``respond``                     exact                   59.34
Sum                                 2,389  42                                                             3,165.54
==================================  =====  =====  ==============================  ======================  ==========

The 16 gates of ``result_data`` are one for each quarter of each of its
four copies. The two halves of ``held_word`` share the enable, so the
table gives their saving as one. In layer 4 the 10-bit fields and the
cleared top byte cross the quarters of ``result_data``, so every quarter
opens on every layer 4 slot edge. Each quarter then opens on 33.66% of the
active window's edges, where in the other layers it takes one slot edge in
four (25%). The narrower split of section 4 for quarters 0 to 2 is not
taken. The saving of ``returned`` is that of the measured condition,
``pipeline_enable[g]`` one edge before.

The groups that stay as they are in 2.0 are given in the following table,
with the reason and the saving over the active window that they leave.

============================  =====  ===========================================================  ==========
Group                         Flops  Reason                                                       Saving,
                                                                                                  active (uW)
============================  =====  ===========================================================  ==========
``rgb_data``                  120    Port register. A gate on ``pop`` would change the port's     189.09
                                     value while ``rgb_valid`` is low.
``taken_data``                48     Port register, which takes ``quad_data`` as it stands.       76.74
Command registers             45     Destination of a qualified clock-domain crossing.            78.39
Result path, stages 6 to 9    892    92.8% of the active edges load, so four narrower enables     120.66
                                     would save about 0.12 mW.
============================  =====  ===========================================================  ==========

``rgb_data`` and ``taken_data`` are kept as in 2.0, so that every port
keeps the value of 2.0 on every cycle. They and the result path stages are
held in reserve.

The 42 gates cost 0.41 uW each when idle and 0.74 uW when their output
toggles (section 3), 17.3 to 31.0 uW in all, about 0.03 mW. Sign-off
counted 2.0 at 55.93 mW on the workload, and the goal is at most 53.0 mW,
2.93 mW less. Sign-off's power check, like R-56, takes its activity over
the whole workload run, of which the weight programming with the engine
idle is 77%, so the run columns give its count. Over the whole run the
gated groups save 3.96 mW, and 3.92 mW after the dearer gate cost, 0.99 mW
more than the goal asks (estimate). Over the active window alone they save
3.17 mW, and 3.13 mW after the gate cost, still 0.20 mW more than the goal. The clock tree buffers above the new gates would switch less
as well, which the estimate leaves out and which adds to the saving. The
reserves are ``rgb_data`` and ``taken_data`` (0.27 mW), the result path
stages 6 to 9 (0.12 mW), the top's clock tree and the cell sizes of the
tiles. All figures in this section are estimates.

Failing cases
=============

``scripts/load_share.py`` stops with exit 1 when a count line is missing,
repeated or cannot be read, when a count exceeds the edges, when no edge
was counted, and when the group power lacks a group, the total or an
``ICGx1_ASAP7_75t_L``. ``scripts/load_share_power.tcl`` stops when a
group's flop count differs from the RTL's, when a clock net has other than
one driver with one output, and when the gate report cannot be read. The
make target below runs the table on the counts of the last run without the
line of ``returned_g2``, and passes only on the expected failure.

.. code-block:: text

   $ make load-share-missing-group
   LOAD SHARE FAIL: build/load_share/cases/missing_group.txt: LOAD_SHARE has no line for returned_g2
   load-share-missing-group: the table refused counts without returned_g2, as it must

The table also stopped with exit 1 on counts with a word in place of a
count, on counts with every edge total set to 0, on counts without one
line of the active window, and on a missing and on a shortened group power
file. The session stopped on a sample tile that does not exist
(``GROUP_TILE=u_tile_g9_l0``). These were run by hand before the register
file's groups were added. After that, the make target above passed again,
and the table stopped on counts without the line of ``command_accept`` and
on group power without the command registers. The session stopped on a
copy of the power script that expects 44 command flops. The lines of these
cases are below.

.. code-block:: text

   LOAD SHARE FAIL: build/load_share/cases/unreadable.txt:16: cannot read 'LOAD_SHARE entry_2 many 221042'
   LOAD SHARE FAIL: build/load_share/cases/zero.txt: LOAD_SHARE counted no edge
   LOAD SHARE FAIL: build/load_share/cases/no_active.txt: LOAD_SHARE_ACTIVE has no line for tag_valid_7
   LOAD SHARE FAIL: build/load_share/cases/groups_short.tsv: no power for group stage_8
   POWER-FAIL: group tile_window matches 0 flops, 288 expected
   LOAD SHARE FAIL: build/load_share/cases/no_command.txt: LOAD_SHARE has no line for command_accept
   LOAD SHARE FAIL: build/load_share/cases/groups_no_command.tsv: no power for group command
   POWER-FAIL: group command matches 45 flops, 44 expected

Run time
========

With the register file's groups, ``make load-share`` took 27 s from an
empty output folder, 9 s for the workload run on the RTL and 17 s for the
flat power session, each with 4 threads. The first run after the probe
changed took 34 s, of which 10 s for the workload run. The table takes
under a second, and ``make load-share-missing-group`` 2 s.

Not checked
===========

- The shares of other runs than the workload. In the ``stalls`` run
  ``rgb_ready`` falls, which changes ``take`` and ``pop``.
- The power of the enable logic that each gate needs, and of the clock
  tree after a change. The tree would be rebuilt behind the new gates.
- Timing of the enables at the new gates, each of which must settle
  before the rising edge that it gates.
- Glitch power and corners other than TT, as in R-56.
- Tiles other than tile (0, 0). Groups 2 and 3 load less (R-56).
- That the RTL with the gates passes the bench and equivalence. No RTL was
  changed.
- The shares of the enables of section 5 as the new RTL forms them. The
  probe counts the conditions of section 1, and ``return_enable`` in
  particular was not counted.
- The clock tree buffers above the new gates, whose saving is left out.
