.. ===========================================================================
.. compact_power.rst
.. Power of the compact top by part on the workload
.. ===========================================================================

==============================================
Compact Top: Power by Part on the Workload
==============================================

.. sectnum::

The compact top of release 2.0 holds 16 compact tiles, 14 SRAMs of
256 x 128 bits and its own logic, with the pass-through among it. Sign-off
gives its power on the locked workload at TT as one figure, 55.93 mW
(R-48). Run R-56 splits that power by part, by class of cell and by
threshold flavour with ``make compact-power``, on the routed layouts that
R-48 signed off (the SHA-256 sum of the top's DEF equals the one in its
report).

Method
======

Activity
--------

The activity comes from the top bench's ``workload`` run on the routed
netlists of both levels, the top and all 16 tiles at gate level, with the
kit's cell models and the SRAM model whose write is corrected as for the
ECO bench. The simulator runs in four states with delays off, clk at
0.889 ns and pclk at 10 ns, and counts every net over the whole run of
196.712 us, as sign-off's power check does. The bench passed with 20.771
cycles per quad and wrote the toggle counts of 241,456 nets as SAIF.

The SAIF names nets, with one scope for each module instance, and the
timer's ``read_saif`` takes only names of cell pins, so in a trial it set
the 1,062 ports and no cell pin. The script therefore gives each net's
toggle rate and duty to every cell pin on it with ``set_power_activity``.
This set 750,077 of the 755,458 connected pins (99.29%). The remaining
5,379 clock pins take their activity from the clocks and 2 pins are
propagated. The script fails below 95%.

Power
-----

The timer reads both netlists flat, as the flat timing check does. Each of
the 16 tile instances takes the tile's SPEF at its own path
(``read_spef -path``) and the top takes its own, so every tile figure
comes from its own cells, wires and activity, not from the tile's Liberty
view. The libraries are the TT views of all three flavours and the SRAM's
typical view, and the constraints are those of mode func with propagated
clocks. The classes follow the timer's own grouping. A cell is in the
clock network when every output carries a clock (tree buffers and
inverters, clock gates), a register when it holds state otherwise, and
combinational in all other cases. Each class summed over the parts equals
the group of ``report_power`` to the last printed digit, which the script
checks. Fill and tap cells are left out of the netlists and have no
Liberty view, so they count zero, as in sign-off.

The pass-through is its own 772 cells (``u_pass_through.*``, 770 stage
registers and 2 clock gates) and every cell on the bus between the ports
and the stages, found by walking the netlist back from the stages' data
and enable pins and from the ``pass_out_*`` ports to the next register or
port, and forward from the two clock gates to their registers. This gives
7,830 cells: 4,315 RVT and 1,961 LVT buffers (the repeater chains and the
gated clock branches among them), 770 inverters, 12 SLVT repeaters of the
valid bit and the 772 cells of the unit. The names alone
(``u_pass_through.*``, ``pass_*``) catch 2,702 of them.

Each SRAM counts with its Liberty model's power under the workload plus
the 1.6 mW that the specification adds (Horley-JDD Engine Specification,
Section 11.2). The SRAM model is typical only, so the SRAM figures and the
totals are estimates.

Results
=======

The power of R-56 by part and class is given in the following table. The
three leakage columns split each row's leakage by flavour.

============================  ========  =========  ========  ========  ========  ========  ========  ========
Part                          Cells     Switching  Internal  Leakage   Total     Leakage   Leakage   Leakage
                                        (mW)       (mW)      (mW)      (mW)      RVT (uW)  LVT (uW)  SLVT (uW)
============================  ========  =========  ========  ========  ========  ========  ========  ========
SRAMs, Liberty model          14        0.015      0.726     1.805     2.546     n/a       n/a       n/a
SRAMs, 14 x 1.6 mW                                                     22.400
SRAMs, all 14 (estimate)                                               24.946
Tiles, clock network          2,880     1.051      0.842     0.011     1.903     0         11.2      0
Tiles, registers              30,336    0.992      3.484     0.096     4.571     0         95.5      0
Tiles, combinational          107,296   5.753      3.098     0.215     9.066     2.5       33.2      179.2
Tiles, all 16                 140,512   7.795      7.424     0.322     15.540    2.5       139.9     179.2
Top, clock network            449       2.379      1.456     0.001     3.836     0         1.3       0
Top, registers                4,937     0.089      5.550     0.014     5.652     0         13.6      0
Top, combinational            45,510    1.349      0.823     0.207     2.379     2.7       7.0       197.6
Top, pass-through             7,830     0.000      0.004     0.012     0.015     0.6       10.2      0.9
Top logic, all                58,726    3.816      7.832     0.234     11.882    3.3       32.1      198.4
Sum of the parts (estimate)                                            52.369
============================  ========  =========  ========  ========  ========  ========  ========  ========

Flip-flops and clock buffers are LVT, so the clock network and registers
leak in LVT alone. The pass-through is idle in the workload, whose bus
holds valid and data low, so its figure is leakage and the clock pins of
its two valid registers and clock gates.

The tiles differ by input-channel group, as the flat figures below show.
Groups 2 and 3 are idle in layer 1, where only groups 0 and 1 are active
(Horley-JDD Engine Specification, Section 3).

=====  ==================  ==================
Group  Each tile (mW)      Four tiles (mW)
=====  ==================  ==================
0      1.186 to 1.191      4.751
1      1.029 to 1.037      4.130
2      0.827 to 0.837      3.325
3      0.832 to 0.837      3.335
=====  ==================  ==================

Against sign-off
================

Sign-off counts each of the 16 tiles at the 1.1849 mW of the tile's own
run, which takes its activity from the same workload on tile (0, 0)
(``u_tile_g0_l0``), and adds the SRAMs and the top's own cells. Its
figures against those of R-56 are given in the following table, with the
pass-through in the top's classes. Sign-off's SRAM figure is its macro
figure less the 16 tiles.

=========================================  ================  ================
Figure                                     R-56 (mW)         R-48 (mW)
=========================================  ================  ================
SRAMs, Liberty model and 14 x 1.6 mW       24.946            24.946
Tiles                                      15.540 (flat)     18.958 (16 x 1.1849)
Top, clock network                         3.837             3.770
Top, registers                             5.657             5.838
Top, combinational                         2.388             2.413
Top logic                                  11.882            12.021
Total                                      52.369            55.926
Tile (0, 0) alone                          1.1906            1.1849
Total with every tile at tile (0, 0)       55.878            55.926
=========================================  ================  ================

The sum of the parts is 3.557 mW (6.4%) below sign-off. Of that, 3.418 mW
comes from the tiles, because the flat run gives each tile its own
activity where sign-off counts all 16 at tile (0, 0), whose group is the
busiest. The rest, 0.139 mW (0.25%), lies in the top's own logic. Tile
(0, 0) itself is 0.48% above its own run. With every tile counted at the
flat figure of tile (0, 0), as sign-off counts them, the total is 55.878
mW, 0.09% below sign-off.

The tolerance is 2%, the band within which sign-off's record check holds a
recorded figure between runs. The script fails when the total with
sign-off's tile counting, or the flat figure of tile (0, 0) against the
tile's own run, is further from sign-off than that. Both are within it.

.. code-block:: text

   Check Total         summed 2.996865e-02 W, report_power 2.996865e-02 W
   Difference from sign-off, same counting    -0.048 mW (-0.09%, at most 2%)
   POWER PASS: 52.369 mW flat, 55.878 mW as sign-off counts, -0.09% from sign-off's 55.9255 mW

The top's 0.139 mW comes from the activity. Sign-off's own activity run is
two-state, with unknown values drawn at random, while this run counts no
transition to or from an unknown value. Unknown values are common here:
the SRAM model drives its read data unknown while its chip enable is low,
and 173,952 of the 178,656 tile nets are unknown for over half the run,
before their tile's first data. The top's leakage is 0.234 mW against
sign-off's 0.289 mW, most of it in SLVT (198.4 against 243.5 uW), because
leakage depends on the cells' input states and these follow the same
difference.

Failing cases
=============

The script stops with a non-zero exit when an input is missing, when the
activity sets under 95% of the pins, when a line of the timer's report or
of the results cannot be read, when the classes do not sum to the timer's
groups, and when a sum is off by more than the tolerance. Two make targets
run it on bad inputs and pass only on the expected failure.

.. code-block:: text

   $ make compact-power-missing-activity
   POWER-FAIL: ACTIVITY_FILE build/power_breakdown/cases/no_such.saif is missing or empty
   compact-power-missing-activity: the session refused a missing activity file, as it must
   $ make compact-power-off-reference
   POWER FAIL: the sum with sign-off's tile counting is -4.84% from sign-off, over 2%
   compact-power-off-reference: the table refused a sum 5% off the record, as it must

The table step also stopped with exit 1 on a copy of the results without
its Total line and on one with a word in place of a cell count, run by
hand.

Run time
========

``make compact-power`` took 5 min 10 s: 286 s for the workload run,
compile included, and 22 s for the flat power session, each with 4
threads. The table takes under a second.

Not checked
===========

- Glitch power: the workload run has no cell delays, as sign-off's has
  none.
- The steady-state window that the bench prints (152.4 to 191.5 us) was
  not taken apart from the whole run, which also holds the weight
  programming over the APB.
- The pass-through under traffic: the workload leaves the bus idle.
- Corners other than TT. The kit has one set of extraction rules, so the
  SPEFs are those of every corner.
- The tile's Liberty view as a source of the tile figure was neither used
  nor compared.
- The script ran in the timer of the layout tool only, not in OpenROAD's
  own binary.
- The SRAM power is an estimate from the typical-only model and the
  specification's 1.6 mW.
