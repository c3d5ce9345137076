.. ===========================================================================
.. sram_clock_taps.rst
.. SRAM clocks on tree taps chosen by arrival
.. ===========================================================================

=======================================
SRAM Clocks on Taps Chosen by Arrival
=======================================

Run R-10 had missed setup by 13.1 ps at SS and the flat skew limit by
105 ps. The flat report put the spread among the SRAMs, not the flip-flops,
as its lines show.

.. code-block:: text

   SKEW flops count 35573 spread_ps 41.0
   SKEW srams count 14 spread_ps 205.1 earliest u_buffer0.u_bank0.u_memory/clk 279.4
        latest u_buffer1.u_bank0.u_memory/clk 484.5

The clock-tree stage hung each SRAM's clock gate on the input net of the
nearest ungated leaf buffer. Near the tile rows that leaf drives tile clock
pins, which the tree clocks about 200 ps ahead of the registers to make up
for the tiles' own latency, so three SRAMs were clocked early. The others
sat one gate delay behind their leaf, 40 to 50 ps after the register mean,
and the worst setup path ran from such an SRAM into
``u_window_shuffle.broadcast``.

The stage now times the built tree and takes every ungated tree net as a
tap, at the arrival of its driver's output. The delay through each gate is
measured on a first tap, and each gate then takes the tap that puts its SRAM
15 ps ahead of the register mean, an error of 1 ps being priced as 2 um of
wire. The SRAMs came out between 27.2 ps ahead of the mean and 14.4 ps
after it, against the stage's own limit of 40 ps. Run R-11 is the top
rebuilt from the clock-tree stage on, with the same placement as R-10. The
following table compares the two.

============================================  ===============  ===============
Figure                                        R-10             R-11
============================================  ===============  ===============
Setup WNS, clock tree / global route, SS      -41.0 / n/a      -36.6 / -11.1
Setup WNS / TNS, routed, SS (ps)              -13.1 / -20.9    +4.4 / 0
Hold WNS, routed, FF (ps)                     +9.6             +10.6
Flat setup SS / hold FF, func (ps)            -13.1 / n/a      +4.4 / +10.2
Flat clock skew, all sinks, SS / FF (ps)      205.1 / 130.3    48.7 / 39.1
SLVT share of netlist cells                   21.4%            21.0%
Sign-off setup SS / hold FF (ps)              n/a              +14.4 / +10.1
Sign-off clock skew / port skew (ps)          n/a              29.3 / 13.9
============================================  ===============  ===============

Sign-off's slack, clocks and electrical checks passed on R-11 in a partial
run (36, 16 and 13 items), with the worst setup path inside the register
file and the worst hold path on a scan link of the output streamer. The
project's flat timing passed in all four modes and corners, and so did the
three path groups. The SLVT share and the outline ratio passed their own
checks, so the pending rows for them and for flat timing are removed.

The same runs changed the tile's chain tracing to cut at a repair buffer
that also drives functional logic, as the top's already did. The rebuilt
tile and top are identical to the ones before, since no such buffer stood
on a chain's end. The tile's whole run on this tile (R-12) passed every
check, record included, with setup +13.4 ps at SS and hold +11.4 ps at FF.

Run R-13 is the top's whole sign-off run on the layout of R-11. Every check
passed but the record check, which failed only because the pending row for
the record had nothing left under it. Its lines for the checks that the
earlier runs had failed or left out read as follows.

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 510 points of
               power.sources; VSS at the 425 points of power.sources
   PASS  drc          3 of 3 items passed
         note: 141359 markers lie in 13 rules that stock blocks break too,
               and are not judged
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row jdd_top:record

The following table gives its main figures.

======================  ========================  ========================
Figure (R-13)           Value                     Limit
======================  ========================  ========================
Setup slack, SS         +14.4 ps                  0
Hold slack, FF          +10.1 ps                  0
Clock skew              29.3 ps                   within the port rule
Port skew, clk          13.9 ps                   44.5 ps
Clock slew, TT          30.8 ps                   60 ps
Power, workload         56.7 mW (estimate)
Static IR drop          0.77% VDD, 0.63% VSS      2%
Mutants                 three survivors           within the bars
Synthesized cells       23,244                    40,000
======================  ========================  ========================

The DRC markers are of the same 13 rules as in R-09, which the check does
not judge. The IR figures rest on the feed points of the integration
notes, one every 40 um along every M7 strap, and the SRAM power on the
1.6 mW of the specification.

Run R-14 repeated the top's whole run on the same layout once the record
row was removed. It ended in sign-off, with the figures of R-13 compared
against runs/signoff.csv.

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS jdd_top: 30 passed; not applicable: frozen, antenna,
         rebuilt, faults
