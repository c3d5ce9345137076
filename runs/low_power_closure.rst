.. ===========================================================================
.. low_power_closure.rst
.. Layout closure of the low-power tile and top
.. ===========================================================================

==============================================
Low-Power Derivative: Layout Closure
==============================================

.. sectnum::

The low-power levels are built with the floorplans, pins and settings of
release 2.0, from the RTL of 2.0 with ``low_power/rtl.patch``, which adds
42 clock gates to the top (Horley-JDD Engine Specification, Section
"Low-power derivative (release 2.1)"). The tile's RTL is unchanged. Run
R-64 is the series of builds of the low-power top that decided its flow
settings. Each variant was judged on the routed top with the own flat
timing check (``make low-power-timing-flat``) and the SLVT target
(``make low-power-timing-targets``), since the gated branches and the SRAM
taps moved only after the tree stage. Slack is the worst of mode func,
setup at SS and hold at FF. Skew is the spread of the mid arrivals at SS
over every core register and the 14 SRAM clock pins, whose limit is
100 ps (2.0: 84.9 ps).

First build
===========

With every setting of 2.0, the low-power top routed with no overflow and
no router violation, and flat timing passed in both modes at both
corners. Two figures were out of line, as given in the following table.

=============================  ==============  ==============
Figure                         2.0 (R-52)      2.1, first
=============================  ==============  ==============
Setup SS, flat                 +26.2 ps        +35.9 ps
Hold FF, flat                  +9.8 ps         +8.4 ps
Skew, registers                35.0 ps         63.5 ps
Skew, registers and SRAMs      84.9 ps         92.4 ps
SLVT share, top                23.6%           28.7%
=============================  ==============  ==============

The SLVT share broke its limit of 28%. Setup repair on the global routes
resized 22,938 cells of the low-power top against 16,386 of the 2.0 top,
8,970 of them by flavour, because more paths lay under its 20 ps margin.
The latest registers were the result word's quarters (up to 439.3 ps
against a mean of 397.5 ps), the earliest the output streamer's.

Causes and attempts
===================

SLVT share
----------

The repair has a power recovery mode (``repair_timing -recover_power``),
but it took its first step back on both levels, since it judges by area
and the step cost slack. Instead, after setup repair on the global routes,
every SLVT cell whose worst pin slack exceeds 60 ps is swapped to its LVT
twin, and setup repair runs again (``SLVT_RECOVERY_SLACK`` in
``flow/groute.tcl``). Cells that the flow holds fixed, such as the
pass-through repeaters, are left alone. The top swapped 8,333 cells and
the tile 353, and the shares fell to 6.4% and 12.1%. The tile's layout
then differs from 2.0's, so its configuration freezes the ports, pins,
pin order and outline of the 2.0 tile as the top's does.

Gated branches
--------------

Right after the tree was built, the registers behind every gate lay
within 6 ps of the register mean in the tree's own estimate. After the
tree stage's repair, 2,480 hold buffers and legalization, the result word's
16 branches lay 12 to 37 ps after the mean, and after routing 10 to 37 ps.
Three ways of hanging the gates anew were tried and dropped, as given in
the following table.

=============================================  ===============================================
Attempt                                        Result
=============================================  ===============================================
Gates on the tap of best arrival, once the     Routed setup -23.1 ps (flow), the requantizer's
tree is built                                  multiply; skew 91.5 ps
The same on the global routes, 2 or 8 ps of    Gates still 35.3 and 84.0 ps off after the move:
arrival against 1 um of distance               the far taps' wires made them late
Late gates one buffer nearer the root at the   Flat setup -28.6 ps, skew 109.5 ps: the moved
end of the tree stage                          loads made other branches late
=============================================  ===============================================

None was kept. The result word's branches stay late, and the skew is held
under its limit by the SRAMs' taps instead.

SRAM taps
---------

With the tile's new views, the top was built again from synthesis, and
one SRAM's gate found no tap near its aim, which left it 98 ps ahead of
the register mean and the skew at 130.0 ps. The variants of the SRAM taps
that followed are given in the following table. The weight is the number
of microns of distance that one picosecond of arrival error is worth. The
advance is the aim of the SRAMs ahead of the register mean.

======  ========  =========  ===========  =======  =======  ====================================
Weight  Advance   Clock      Setup SS     Hold FF  Skew     Note
        (ps)      repair
======  ========  =========  ===========  =======  =======  ====================================
2       50        on         +32.5 ps     +9.0 ps  130.0    One SRAM 98 ps ahead
5       50        on         +28.9 ps     +8.7 ps  101.1
5       50        off        +37.3 ps     +8.6 ps  100.7
7       50        on         +28.9 ps     +8.7 ps  101.1    Same taps as weight 5
10      50        off        -20.4 ps     +8.5 ps  86.5     Streamer's read of bank 0
10      50        on         -9.1 ps      +8.7 ps  86.0     Streamer's read of bank 0
5       42        on         -21.0 ps     +9.5 ps  n/a      Requantizer multiply
5       47        off        +31.9 ps     +8.7 ps  99.8     Kept
======  ========  =========  ===========  =======  =======  ====================================

"Clock repair off" passes ``-skip_last_gasp`` to setup repair at the tree
and the global routes, so that the repair leaves the clock tree as the
tree stage built it. With weight 10 the SRAM taps came within 32 ps of
one another, but bank 0 of the first activation buffer, the westmost, was
clocked latest of them, and the streamer's read from it into the FIFO
entries, which are now behind their own gates, missed by 20.4 ps. With an
advance of 42 ps the tree changed again and the requantizer's multiply
missed by 21.0 ps. Small changes of the SRAM aim thus move the whole tree,
and the kept setting was found by trying, not by a model of that effect.

Result
======

The kept flow is that of 2.0 with the SLVT recovery on both levels, and at
the top an SRAM arrival weight of 5, an advance of 47 ps and setup repair
that leaves the clock tree alone. The figures of the kept layouts are
given in the following table.

=============================  ==============  ==============
Figure                         2.0 (R-52)      2.1, kept
=============================  ==============  ==============
Setup SS, flat                 +26.2 ps        +31.9 ps
Hold FF, flat                  +9.8 ps         +8.7 ps
Skew, registers, SS            35.0 ps         53.1 ps
Skew, SRAM clock pins, SS      60.9 ps         46.3 ps
Skew, registers and SRAMs, SS  84.9 ps         99.8 ps
Skew, registers and SRAMs, FF  53.8 ps         59.3 ps
SLVT share, tile and top       16.1%, 23.6%    12.1%, 6.4%
Tile setup SS, flow            +35.2 ps        +34.0 ps
=============================  ==============  ==============

Every gate's enable is timed against the gate's own clock in the flat
check, and the worst of them, the pass-through's second-stage gate, has
302.8 ps at SS. All three path groups are positive.

The skew over the registers and SRAM pins lies 0.2 ps under its limit, so
a change of the top's flow or of the tile's views may well break it. This
is the weakest figure of the release.

Port buffer
===========

The first whole run of the kept top (R-67) passed every
check but one: ``electrical`` found ``rgb_ready`` meeting logic with no
buffer between. Setup repair on the global routes had hung the OR gate of
the streamer's take condition straight on the port net and buffered its
other loads. The global-route stage now gives such an input port a buffer
beside its pin again, after setup repair and ahead of hold repair
(``PORT_BUFFER_REPAIR``, a BUFx12f). On the rebuilt top only ``rgb_ready``
took one, and flat timing gave +30.9 ps setup at SS, +8.7 ps hold at FF
and 99.9 ps of skew.

Sign-off
========

The whole runs of both levels are given in the following table, each with
the configuration of its level and ``--record``.

=====  ======================  ===============================================  =========
Run    Level                   Verdict                                          Time
=====  ======================  ===============================================  =========
R-65   ``jdd_tile_low_power``  SIGNOFF PASS, 29 checks                          10 min
R-67   ``jdd_top_low_power``   SIGNOFF FAIL, 30 checks passed, electrical       58 min
                               failed on ``rgb_ready``
R-68   ``jdd_top_low_power``   SIGNOFF PASS, 31 checks                          59 min
=====  ======================  ===============================================  =========

The first run of the tile was stopped after 75 s, when its LVS check found
the GDS older than the layout: the routed tile had been rebuilt without
``make tile_low_power-gds``. The figures of the two passing runs are given
in the following table against the whole runs of 2.0 (R-53, R-54).

===============================  ==============  ==============
Figure                           2.0             2.1
===============================  ==============  ==============
Tile setup SS / hold FF          +37.0 / +12.1   +35.6 / +12.0
Tile power, workload at TT       1.1849 mW       1.1745 mW
Top setup SS / hold FF           +24.2 / +9.2    +47.0 / +8.6
Top power, SRAMs estimated       55.93 mW        51.54 mW
Static IR, VDD / VSS             0.90% / 1.25%   0.74% / 0.81%
===============================  ==============  ==============

The power goal of at most 53.0 mW passes with 1.46 mW to spare. The tile
figures are those of the tile's own run, which sign-off counts 16 times at
the top. The own checks of both levels (``make low-power-checks``, 21
checks) pass on the layouts of R-65 and R-68.

Release 1.x and 2.0 unchanged
=============================

The flow changes sit behind settings that only the low-power levels give,
but they change the scripts of the tree and global-route stages of every
level. A clone of commit 98fccae with an empty build folder rebuilt the
1.x tile, the 1.0 top and both compact levels (``make tile-final
top-final tile_compact-gds top_compact-gds``, 197 s and 162 s). Their
final DEF and netlists, and the tops' synthesized netlists, equal the
working build's by MD5. The GDS files differ, as they hold the time of
their writing.

Not checked
===========

The variants were built one at a time from the same inputs, and each
build repeats exactly, but no variant was built twice. The skew margin was
not tried against the fast corner's own limit in any variant but the
kept one. The reasons why the result word's branches come out late after
the tree stage were not found beyond the stage at which they move.
