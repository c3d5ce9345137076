.. ===========================================================================
.. mutant27.rst
.. Exact tile period in the workload run
.. ===========================================================================

=====================================
Exact Tile Period in the Workload Run
=====================================

Survivor 27 of the top's mutants check inverts the held written flag of
the layer sequencer, so that each layer's parameter load waits on a flag
that toggles every cycle. A tile then takes 12 cycles more, which the
workload run let pass, because it only held the throughput figure to the
target of 22 cycles per quad (20.795 against 20.771).

The specification now derives the tile period of the schedule in its
section on throughput: 10,208 convolution cycles, 152 row starts and 262
load cycles, with the handoffs of layers 1 to 3 hidden under the next
layer's weight load, and only the handoff after layer 4 (12 cycles after
its last slot) and one cycle to start the next tile added. That gives
10,635 cycles. The workload run, R-20, measured it on the RTL as 21,270
cycles for two tiles in steady state, and a probe bound into the layer
sequencer for this run alone gave 10,635 cycles between tile starts, 12 of
them in the finishing state and 16 in parameter loads. The bench holds the
period as one constant and fails the workload run unless the cycles from
the first word of the second tile to the first word of the fourth are
exactly two periods.

The bench passed on the RTL and failed on a copy with the mutant's patch,
both in the simulator, as follows.

.. code-block:: text

   RTL        steady state: 21270 cycles for 1024 output quads (172143.3 ns to 191052.3 ns)
              BENCH PASS
   mutant 27  steady state: 21294 cycles for 1024 output quads (172164.6 ns to 191095.0 ns)
              BENCH FAIL two tiles in steady state took 21294 cycles, 21270 expected (tile period 10635)

``make mutant27-bench`` repeats the second run and passes only on that
failure. Sign-off's bench and mutants checks were then run alone on the
changed bench, and the mutants check caught 27 in the workload run.

.. code-block:: text

   PASS  bench        9 of 9 items passed, 250 s
   PASS  mutants      2 of 2 items passed, 800 s
           note: survivor 26 (all): rtl/requantizer.sv:217
           note: survivor 99 (control): rtl/register_file.sv:64
   SIGNOFF PARTIAL jdd_top (not signed off): 2 passed

The mutants check before and after the change is given in the following
table. The earlier column is that of the release run R-19.

===============================  =====================  =====================
Figure                           R-19                   R-20
===============================  =====================  =====================
Mutants caught, all modules      28 of 30               29 of 30
Mutants caught, control logic    19 of 20               19 of 20
Survivors                        26, 27, 99             26, 99
Workload, two tiles (cycles)     21,270, not checked    21,270, exactly 2 x
                                                        10,635
Cycles per quad                  20.771                 20.771
===============================  =====================  =====================

The committed bench also passed on the routed top netlist of release 1.0,
with the tiles from their RTL and no delays, in the workload run from
three random starts and from all ones, and in the four other runs from one
random start each. Sign-off's own gatesim check, its coverage check and
the whole sign-off were not run on the changed bench, and the bench was
not run on the tile's routed netlist.
