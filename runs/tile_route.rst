.. ===========================================================================
.. tile_route.rst
.. First routed tile and its sign-off run
.. ===========================================================================

==============================
Tile: First Route and Sign-off
==============================

Run R-04 took the first tile outline (77.76 x 36.18 um) through stitching,
clock tree, repair at both corners, global and detailed routing, finishing
and the GDS merge, and then through a whole sign-off run. The figures after
each stage are given in the following table, in ps.

====================================  =================  ==========  ================  =====
Stage                                 Setup WNS SS / FF  TNS SS      Hold WNS SS / FF  Util.
====================================  =================  ==========  ================  =====
Stitched, ideal clock                 -6.0 / +197        -6          +19.9 / +4.4      57.4%
Clock tree built, before repair       -85.7 / +99.7      -810        -15.0 / -14.2     58.9%
Clock tree, after repair              +10.5 / +126.5     0           +27.3 / +12.1     59.9%
Global route, after repair            +2.9               0           FF +12.6          60.2%
Detailed route                        +18.1 / +134.9     0           +30.0 / +12.0     60.2%
Sign-off                              +17.6 (SS)         0           +12.1 (FF)        60.23%
====================================  =================  ==========  ================  =====

The chain was first stitched by location alone. After the clock tree it
needed about 1,130 hold buffers and the tile reached 62.5%, over the 62%
limit, because all 1,001 scan links with under 12 ps of hold slack joined
flops on different clock leaves. The chain is therefore stitched again by
clock leaf once the tree is built. Its wire grew from 2,707 to 4,242 um, the
hold buffers fell to about 320 and utilization to 60.2%.

The first finished figures were taken without wires, because the router's
extraction reaches the timer only through a written and read SPEF. With
that fixed, the flow's figures agree with sign-off's within 0.5 ps.

The sign-off run passed placement, routing, DRC, LVS, grid, slack, clocks,
electrical, equivalence, RTL and structure. Clock skew was 8.4 ps, port
skew 4.9 ps, latency 178 ps at SS and clock slew at typical 22 ps. It
failed the bench, coverage, mutants, gatesim, power and IR, because the
tile's configuration did not name the SRAM macro that the top's bench
needs, and the record, which had no row yet. With the SRAM named, a scratch
run passed the bench, power (1.24 mW) and IR, and gatesim failed from
random starts on an APB reset check of the bench that judged pready before
the reset synchronizer had acted. The bench has since been corrected.
