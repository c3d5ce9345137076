.. ===========================================================================
.. read_rule_shift.rst
.. Read-rule assertions across mode shift
.. ===========================================================================

======================================
Read-Rule Assertions across Mode Shift
======================================

The read-rule assertions (``tests/low_power/read_rule_check.sv``) hold each
gated register of release 2.1 to a copy of its 2.0 logic on the edges on
which its readers sample it. They armed once, after the first core reset,
and never saw ``scan_en``. In mode ``shift`` every clock gate is open, so a
gated register loads on every edge while its copy loads as 2.0 would, and
the state that the shift leaves was then judged as if it were 2.0's. The
gates behave as the Horley-JDD Engine Specification gives them (Section
"Scan and test"); the assertions were wrong.

Runs
====

``make read-rule`` runs the five locked runs of the top bench and, since
commit e88de31, four runs of ``tests/low_power/read_rule_shift_tb.sv``, a
bench beside the locked one. In each of its rounds both resets are applied
at their minimum lengths, the workload's network is loaded through the
staging register with its black levels, CONTROL is written with 1, and a
tile of 960 quads follows with ``quad_valid`` high on every cycle. 10,400
to 10,600 cycles after the tile's last quad, shortly before its last
layer-4 write, the quad stream stops, ``scan_en`` rises and ``clk`` runs at
10 ns for 1,500 cycles, in which the tile finishes and starts to drain.
``scan_en`` then falls, ``clk`` returns to 889 ps, and 20 ns later the next
round's resets fall. The last round's tile is compared word for word with
the workload's reference, and TILE_COUNT must read 1. A run also fails
unless each of the six checks prints its start line after the last return
to mode ``func``, which shows that it judged again after the reset.

=====  ===========================  ===================================================
Run    Plusargs                     Inputs in mode ``shift``
=====  ===========================  ===================================================
1      ``+shifts=random +seed=1``   random on every input but the clocks, resets and
                                    ``scan_en``
2      ``+shifts=still +seed=2``    still, ``rgb_ready`` high
3      ``+shifts=stalled +seed=3``  still, ``rgb_ready`` low, so the words left in the
                                    FIFO are taken in mode ``func``
4      ``+shifts=stalled,random``   two rounds with a shift, then the compared tile
       ``+seed=4``
=====  ===========================  ===================================================

The simulator starts every register at 0 in these runs. From unknown
starts, trial runs showed every word taken in mode ``shift`` unknown: the
SRAMs of the draining buffer are clocked there with an unknown address, the
SRAM model then makes every word unknown, and the assertions compare an
unknown register with an unknown copy as equal.

R-85: before the mend
=====================

``make read-rule`` at commit e88de31, with the assertions as they were,
failed in 1 min 42 s. The five locked runs passed. The mode-shift runs gave:

.. code-block:: text

   mode-shift run 1: +shifts=random +seed=1
     exit 1 in 8 s, log build/read_rule/shift1.log
     ERROR: tests/low_power/read_rule_check.sv:312: read rule: output_streamer entry 3 differs from 2.0 as rgb_data takes it
   mode-shift run 2: +shifts=still +seed=2
     exit 0 in 7 s, log build/read_rule/shift2.log
     BENCH PASS 1 shifts, 512 words of tile 1 compared, 512 words before not compared
   mode-shift run 3: +shifts=stalled +seed=3
     exit 1 in 7 s, log build/read_rule/shift3.log
     ERROR: tests/low_power/read_rule_check.sv:312: read rule: output_streamer entry 1 differs from 2.0 as rgb_data takes it
   mode-shift run 4: +shifts=stalled,random +seed=4
     exit 1 in 15 s, log build/read_rule/shift4.log
     ERROR: tests/low_power/read_rule_check.sv:312: read rule: output_streamer entry 1 differs from 2.0 as rgb_data takes it
   read rule: FAIL

In run 1 the first pop in mode ``shift`` came 48 cycles after ``scan_en``
rose, and the first message 5 cycles later. In runs 3 and 4 the message came
on the first ``clk`` edge of mode ``func`` after the shift, before the
resets. Every run, run 2 included, also failed because no check compared
after the shift: each printed its start line once. Run 2 drains the whole
tile in mode ``shift`` with ``rgb_ready`` high, so it pops nothing in mode
``func`` before the resets and gave no read-rule message.

R-86: after the mend
====================

The arming of every checker now clears on an edge that finds ``scan_en``
high and judges no such edge. It arms again only after the next core
reset, and the copies follow the registers until then, as at power-up.
``make read-rule`` with the mend (commit 5783cb5) passed in 1 min 26 s:

.. code-block:: text

   mode-shift run 1: +shifts=random +seed=1
     BENCH PASS 1 shifts, 512 words of tile 1 compared, 512 words before not compared
   mode-shift run 2: +shifts=still +seed=2
     BENCH PASS 1 shifts, 512 words of tile 1 compared, 512 words before not compared
   mode-shift run 3: +shifts=stalled +seed=3
     BENCH PASS 1 shifts, 512 words of tile 1 compared, 20 words before not compared
   mode-shift run 4: +shifts=stalled,random +seed=4
     BENCH PASS 2 shifts, 512 words of tile 2 compared, 532 words before not compared
   read rule: PASS, 5 runs and 4 mode-shift runs

``make read-rule-broken`` on the mend refused each of its six copies with
one gate enable late by an edge (``read rule broken: PASS, 6 cases``).
Sign-off's lock, design and bench checks of ``jdd_top_low_power`` passed on
the mend, and so did its coverage check (386 s), which runs the assertions
in its extra bench in Verilator: the workload run and the run of seed 3
each printed the six start lines and ``BENCH PASS``.

R-87: checks of the new checks
==============================

Three inputs were run once, each with the mended assertions unless named:

- The bench with run 1's plusargs on the copy with FIFO
  entry 2's enable late by an edge failed in the compared tile after the
  shift: ``read rule: output_streamer entry 2 differs`` and ``BENCH FAIL
  RGB word 2 of tile 1: got 000000000000000000007655707675, expected
  78f7a52e929f66718969dda15ca3d6``. The word comparison and the re-armed
  assertions both see a fault after mode shift.
- Assertions that never arm again after mode shift: ``make read-rule``
  failed on every mode-shift run with "was never compared after the last
  mode shift" for all six checks.
- Assertions that stay armed through mode shift and only skip the edges on
  which ``scan_en`` is high, so that they judge the ``func`` edges before
  the next reset: ``make read-rule`` passed. In simulation the copies that
  follow the registers while the check skips leave both equal when the
  shift ends, and the return and broadcast copies, which are 2.0's logic,
  load from the same inputs. The runs therefore cannot tell this variant
  from the mend; it survives, and the mend's waiting for the reset rests
  on the specification's rule that the state after mode ``shift`` stands
  until a core reset, not on a run.
