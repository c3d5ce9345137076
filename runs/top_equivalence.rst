.. ===========================================================================
.. top_equivalence.rst
.. Equivalence proof of the top against its RTL
.. ===========================================================================

========================================
Top Level: Equivalence Proof Against RTL
========================================

.. sectnum::

The own equivalence proof of a top (``make equivalence-top``) compares the
stitched netlist of a top level with its RTL, with the 16 tiles and the 14
SRAMs as boxes whose pins are compared. Both clocks run from the core and
APB resets, and scan enable is held at 0. On the compact top the proof gave
no answer after its budget of 1,800 s, and so did the same job on the 1.x
top. Run R-51 found the cause in the proof's own report and log and
changed one setting of the job.

Cause
=====

The failed job was run again unchanged on the stitched compact top of
R-46 to read its whole report. The search for a relation between the
registers of both designs never ended, so no compare point was decided.
The counts are given in the following table.

==========================================  ==========  ==========
Item                                        Reference   Netlist
==========================================  ==========  ==========
Compare points                              4,275       27,103
  outputs of the top                        541         541
  inputs of registers                       60          22,888
  other, box pins among them                3,674       3,674
Register outputs                            5,730       5,727
Compare points decided                      0 of 4,275
Registers of the reference left unknown     2,943
==========================================  ==========  ==========

The reference holds 150 word registers, so its register inputs count as
60 points, while the netlist's 5,722 flip-flops bring four pins each.

The report names the cause. The stages of synthesis, which guide the
search from register to register, were set aside as data only, because
the register ``u_apb_bridge.captured_error`` has no partner of its own in
the reference. The report also lists 6,676 points that differ when
registers are paired by name or behaviour (``pready`` and the tiles'
``window_data`` first), and 2,943 registers of the reference that stayed
unknown. The tool's own lines are kept in tools/README.rst.

The stages were set aside by the proof's check for pulses on clocks,
resets and crossings, which is on by default. With two clocks it treats
every pclk register that takes data of the core clock as a crossing, and
asks for a partner of its own in the reference for each.
``captured_error`` and ``captured_read_data`` of the APB bridge take the
core's response, and the reference holds them inside word registers, so
no such partner exists. On the synthesized netlist of the same top,
without the layout's changes, the job stopped after 26 s on the same
check, at ``u_apb_bridge.captured_read_data[0]``. Register correspondence
itself was not the fault: the stages name every register of the APB
bridge as kept.

The points left open were listed for the relation that names alone give,
on the same job. Under it 17,978 of 27,089 goals were proved. The false
goals are led by the box pins of the 14 SRAMs (write enables, addresses
and 1,792 bits of write data) and of the 16 tiles (1,536 bits of window
data, weight index, output select, pipeline enable, weight load and
window shift), followed by the next states of registers in the
reference's order: the reset synchronizers, the APB bridge, the register
file and onward. The listing is cut short after these, so a count of the
9,111 open goals by unit was not obtained. Their spread over the SRAM
pins, the tile pins and the registers of the APB side shows that no
single unit holds them. The three registers of the reference without a
partner are bits 8 to 10 of the layer sequencer's ``tag_layer_one``, on
which no output rests, so synthesis removed them.

Fix
===

The top's job no longer checks for pulses on clocks, resets and
crossings, as the equivalence tool's notes ask for a design with several
clocks (tools/README.rst gives the setting). Nothing else in the job, the
netlists or the layout changed. The proof therefore claims function
alone, and the crossings between clk and pclk stay with sign-off's
crossings check, which passed in R-48.

Results
=======

Each job was run with ``make equivalence-top`` at 4 threads. The results
are given in the following table.

===================================  =========================  =========  ============
Netlist                              Guide                      Time       Result
===================================  =========================  =========  ============
Compact top, stitched (R-46)         its synthesis stages       10 s       equivalent
Compact top, stitched, one inverter  its synthesis stages       67 s       refused
made a buffer
Compact top, routed (R-46)           its synthesis stages       13 s       equivalent
Compact top, synthesized             its synthesis stages       10 s       equivalent
1.0 top, stitched                    its synthesis stages       10 s       equivalent
1.0 top, routed                      its synthesis stages       10 s       equivalent
1.1 top, routed (ECO R-30)           the 1.1 synthesis stages   1,203 s    no answer
1.1 top, routed (ECO R-30)           the 1.0 synthesis stages   493 s      no answer
===================================  =========================  =========  ============

Every pass compared all 4,275 points of the reference, with the fill and
decap cells of the routed netlists dropped as cells without function. The
method serves the 1.0 top without a change to its layout. It does not
serve the 1.1 top: the ECO of release 1.1 edited the routed 1.0 netlist,
so neither synthesis describes its cells, and the search again finds no
relation between the registers (25,553 points undecided when the budget
ended). Sign-off's equivalence check passed on the 1.1 top in R-31, and
the own proof of the 1.1 top stays open.

The fix changed no input of any layout stage, so the compact top's
netlists and DEF are those of R-46 and R-48. The clean rebuild of
release 2.0 (runs/clean_rebuild_2.rst) reproduced them with equal MD5
sums, and its own checks proved the stitched compact top again in 9 s.
CI now runs the proof and its inverted copy on the stitched compact top.

Not checked
===========

Pulses on clocks, resets and crossings are not looked for by this proof.
The SRAMs and tiles are compared at their pins only, and the tile's own
proof covers the tile's netlist. The 1.1 top's routed netlist has no own
proof.
