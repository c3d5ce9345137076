.. ===========================================================================
.. interface.rst
.. Ports, registers and transfer rules
.. ===========================================================================

=================================
Horley-JDD Interface
=================================

.. sectnum::

The engine takes Bayer quads on one stream and returns RGB quads on another,
both on the core clock ``clk``. A 384-bit pass-through bus crosses the macro
beside them. The registers are reached through an APB3 slave on ``pclk``,
which is asynchronous to ``clk``. Each clock domain has its own active-low
reset, and 17 scan chains serve the test.

Every rule below names the testbench scenario that checks it. The scenarios
and the runs that hold them are listed in Section 7. The rules are those of
release 1.1. Release 1.0 differs only where the run enable is cleared, as
given in Section 6.1.

Clocks and modes
================

The macro has two modes. ``func`` is functional operation. ``shift`` is scan
shift, with ``scan_en`` high, both resets high and both clocks driven by the
tester. The clock periods are given in the following table.

=========  ========  =========  =============================================
Clock      ``func``  ``shift``  Domain
=========  ========  =========  =============================================
``clk``    889 ps    10 ns      Everything except the APB slave
``pclk``   10 ns     10 ns      APB slave, asynchronous to ``clk``
=========  ========  =========  =============================================

The macro is specified at these periods only. Both clocks have an
uncertainty of 27 ps for setup and 8 ps for hold. The wait states of
Section 4 hold for the ``func`` periods.

Ports
=====

Port timing
-----------

Every port is sampled or launched on the rising edge of its clock. An input
budget is the latest arrival after that edge which the macro accepts. An
output budget is the part of the period that the receiver outside takes, so
the output is valid that long before the next edge. Budgets count from the
mean clock arrival at the registers, and the minimum delay is 0 in both
directions. Inputs are driven by BUFx4_ASAP7_75t_L and outputs load 5 fF.
The budgets are given in the following table.

=============================================  ========  ============  ==========
Ports                                          Clock     ``func``      ``shift``
                                                         in and out    in and out
=============================================  ========  ============  ==========
``quad_valid``, ``quad_data``, ``quad_ready``  ``clk``   400 ps        4 ns
``rgb_ready``, ``rgb_valid``, ``rgb_data``     ``clk``   355 ps        4 ns
``pass_in_*``, ``pass_out_*``                  ``clk``   445 ps        4 ns
``scan_in[15:0]``, ``scan_out[15:0]``          ``clk``   444 ps        4 ns
``scan_en``                                    ``clk``   held low      held high
``rst_n``                                      ``clk``   asynchronous  held high
APB ports other than ``pclk`` and ``presetn``  ``pclk``  4 ns          4 ns
``scan_in[16]``, ``scan_out[16]``              ``pclk``  4 ns          4 ns
``presetn``                                    ``pclk``  asynchronous  held high
=============================================  ========  ============  ==========

The scan ports are timed in ``func`` as well, because their pins are timed
whatever ``scan_en`` holds. The asynchronous resets must reach the first
stage of their reset synchronizer within 889 ps. These budgets are checked by
static timing at sign-off, not by the testbench.

Quad input
----------

The quad input is on the west edge, in the band. Its ports are given in the
following table.

================  =====  =========  ==========================================
Port              Width  Direction  Function
================  =====  =========  ==========================================
``quad_valid``    1      in         Quad word valid
``quad_ready``    1      out        Engine accepts a quad in this cycle
``quad_data``     48     in         R, Gr, Gb, B (10 bits each), noise level
================  =====  =========  ==========================================

A quad is transferred on a rising edge of ``clk`` where both ``quad_valid``
and ``quad_ready`` are high. The source may change or withdraw an offer that
has not been taken. ``quad_ready`` is a register output and does
not depend on ``quad_valid`` (``stalls``). It is low in every cycle in which
the core holds the run enable clear. It falls on the take edge (Section 4)
of the write that clears the run enable, so a quad can be transferred on
that edge but on no later one until the core takes the write that sets the
run enable again (``tile_boundary``). A write of 1 while the run enable is
set changes nothing. Every scenario checks that
``quad_ready`` is low from the completion of the clearing write on. It is
also low while no buffer can take a tile (``stalls``).

RGB output
----------

The RGB output is on the east edge, in the band. Its ports are given in the
following table.

================  =====  =========  ==========================================
Port              Width  Direction  Function
================  =====  =========  ==========================================
``rgb_valid``     1      out        RGB word valid
``rgb_ready``     1      in         Receiver accepts the word in this cycle
``rgb_data``      120    out        Twelve 10-bit values
================  =====  =========  ==========================================

A word is transferred on a rising edge of ``clk`` where both ``rgb_valid``
and ``rgb_ready`` are high. Once ``rgb_valid`` is high, it and ``rgb_data``
hold until the word is taken, unless the core domain enters reset
(``stalls``). A finished tile is offered whether ``rgb_ready`` is high or
not, so a receiver may wait for ``rgb_valid`` (``stalls``). ``rgb_data`` is
defined only while ``rgb_valid`` is high.

Pass-through
------------

The pass-through bus enters on the west edge and leaves on the east edge.
Its ports are given in the following table.

===================  =====  =========  =======================================
Port                 Width  Direction  Function
===================  =====  =========  =======================================
``pass_in_valid``    1      in         Input word valid
``pass_in_data``     384    in         Input word
``pass_out_valid``   1      out        Output word valid
``pass_out_data``    384    out        Output word
===================  =====  =========  =======================================

``pass_out_valid`` equals ``pass_in_valid`` as sampled two ``clk`` edges
earlier, in every cycle of mode ``func`` from the second edge after ``clk``
starts. ``pass_out_data`` is defined only while ``pass_out_valid`` is high,
and then equals ``pass_in_data`` as sampled with that valid. The bus cannot
be refused and has no reset. Both rules hold while ``rst_n`` or ``presetn``
is low and run on unbroken after either rises (``pass_through``,
``reset_core``, ``reset_both``).

APB slave
---------

The APB3 slave is on the north edge. Its ports are given in the following
table.

=============  =====  =========  ==============================================
Port           Width  Direction  Function
=============  =====  =========  ==============================================
``pclk``       1      in         APB clock
``presetn``    1      in         APB reset, active low, asynchronous
``psel``       1      in         Slave selected
``penable``    1      in         Access phase
``pwrite``     1      in         Write when high, read when low
``paddr``      12     in         Byte address
``pwdata``     32     in         Write data
``prdata``     32     out        Read data, defined while ``pready`` is high
``pready``     1      out        Transfer completes on this rising edge
``pslverr``    1      out        Error response, defined while ``pready`` is
                                 high
=============  =====  =========  ==============================================

Core clock, reset and scan
--------------------------

The remaining ports are given in the following table.

=============  =====  =========  ==============================================
Port           Width  Direction  Function
=============  =====  =========  ==============================================
``clk``        1      in         Core clock
``rst_n``      1      in         Core reset, active low, asynchronous
``scan_en``    1      in         Scan shift when high, low in mode ``func``
``scan_in``    17     in         Chain inputs, chain 16 on ``pclk``
``scan_out``   17     out        Chain outputs, chain 16 on ``pclk``
=============  =====  =========  ==============================================

``scan_out`` has no function in mode ``func``.

Registers
=========

The APB3 slave decodes ``paddr[11:0]``. Every register is 32 bits wide and
lies in the core domain. The registers are given in the following table.

===========  ====================  ======  ======================================
Offset       Register              Access  Contents
===========  ====================  ======  ======================================
0x000        CONTROL               RW      [0] run enable, reset 0
0x004        STATUS                RO      [0] idle; [6:4], [10:8], [14:12] state
                                           of buffers 0, 1 and 2
0x008        TILE_COUNT            RO      [15:0] tiles drained since reset,
                                           wraps at 65,536
0x010        BLACK_LEVEL_R         RW      [9:0], reset 0
0x014        BLACK_LEVEL_GR        RW      [9:0], reset 0
0x018        BLACK_LEVEL_GB        RW      [9:0], reset 0
0x01C        BLACK_LEVEL_B         RW      [9:0], reset 0
0x020        WEIGHT_ADDRESS        RW      [7:0] weight memory word, reset 0
0x024        WEIGHT_COMMAND        WO      1 commit, 2 fetch; reads 0
0x040-0x05C  WEIGHT_DATA0 to 7     RW      staging word bits [32k+31:32k], reset 0
===========  ====================  ======  ======================================

Buffer state codes are 0 free, 1 filling, 2 full, 3 working and 4
draining. Unused bits read as zero and ignore writes. A tile counts as
drained when its last RGB word has been taken. Every register, mask and
reset value is checked by ``apb``.

Weight access
-------------

The weight memory is reached through a 256-bit staging register. Writing 1
to WEIGHT_COMMAND copies the staging register into the word at
WEIGHT_ADDRESS (commit). Writing 2 copies that word into the staging
register (fetch). Writing 0 does nothing. Commits and fetches are checked by
``apb`` and by every scenario that programs weights.

Error responses
---------------

An access completes with PSLVERR, and has no effect, in these cases:

* the core domain is in reset;
* ``paddr[1:0]`` is not zero, or the offset is not in the table;
* a write to STATUS or TILE_COUNT;
* a write to WEIGHT_COMMAND of a 32-bit value other than 0, 1 or 2;
* a commit or fetch while the engine is not idle.

A read that completes with PSLVERR returns zero. The cases are checked by
``apb``, the commit and fetch while busy also by ``stalls`` and
``run_enable``, and the access in core reset by ``reset_core`` and
``first_access``.

APB transfers
=============

Every transfer crosses to the core and back. The bridge raises its request
on the rising edge that ends the setup phase, or on the next one when the
setup phase follows straight on the completion of an access that the core
answered, because that access's acknowledge must first clear. The core
takes the request through a two-stage synchronizer and answers within 4
``clk`` cycles for a register access and within 6 for a commit or fetch,
which at the ``func`` periods is always inside the first access cycle. The
acknowledge returns through a two-stage synchronizer on ``pclk``. The
crossing therefore gives a range of 3 to 4 wait states, 4 when the request
waits for the acknowledge to clear.

The core takes a write on one ``clk`` edge, called the take edge, which is
the fourth rising edge of ``clk`` after the rising edge of ``pclk`` that
raises the request. At the ``func`` periods a write set up at a falling edge
of ``pclk``, other than straight on the completion of an access that the
core answered, is therefore taken 9 or 10 ``clk`` edges after its setup
phase begins, depending on the phase of the two clocks. Straight on such an
access it is taken one ``pclk`` cycle later. Where the ``pclk`` edge that
raises the request falls inside the setup time of the synchronizer's first
stage, the write may be taken one edge later. The rules of Section 6 count
from the take edge.

The wait states of each kind of access are given in the
following table, in ``pclk`` cycles.

==================================================  ===========  ==============
Access                                              Wait states  Checked by
==================================================  ===========  ==============
Register read or write                              3 to 4       every scenario
Commit or fetch                                     3 to 4       every scenario
Decode error (PSLVERR from the core)                3 to 4       every scenario
Any access while the core domain is in reset        0, PSLVERR   ``reset_core``
An access that ``rst_n`` cuts                       0 to 4       ``reset_both``
==================================================  ===========  ==============

An access whose setup phase ends on the first or second rising edge of
``pclk`` after ``presetn`` rises has 2 or 1 more wait states, while the
bridge leaves reset (``first_access``, ``reset_both``). A transfer with 3
wait states takes 5 ``pclk`` cycles from the start of its setup phase.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each is
synchronized to its own clock, so a domain enters reset on the second or
third edge of its clock after its reset falls and leaves it on the second
or third edge after the reset rises. The two resets may be asserted alone
or together, in any order and with any overlap, and each domain then
behaves as its own reset alone gives (``reset_both``).

Port and register values
------------------------

The outputs during each reset are given in the following table. "During"
runs from the third edge of the domain's clock after its reset falls.

=====================================  ==================================  ==============================
Port                                   ``rst_n`` low                       ``presetn`` low
=====================================  ==================================  ==============================
``quad_ready``                         Low                                 Unaffected
``rgb_valid``                          Low                                 Unaffected
``rgb_data``                           Undefined                           Unaffected
``pass_out_valid``, ``pass_out_data``  As in Section 2.4                   As in Section 2.4
``pready``                             High at once for a new access       Low
``pslverr``, ``prdata``                PSLVERR and zero for a new access   Undefined
``scan_out``                           No function                         No function
=====================================  ==================================  ==============================

The APB side sees the core reset once ``rst_n`` has been low on three rising
edges of ``pclk``. From then on a new access completes with PSLVERR and no
wait state. ``quad_ready`` and ``rgb_valid`` in core reset are checked in
every scenario, the APB outputs in core reset by ``reset_core``, and
``pready`` in APB reset by ``reset_apb``, ``reset_both`` and
``first_access``.

The registers after each reset are given in the following table, in which
the writable registers are CONTROL, the four BLACK_LEVEL registers,
WEIGHT_ADDRESS and WEIGHT_DATA0 to 7. No register can be read during either
reset, so the values are those that the first read after it returns.

===================  ==================================  ====================
Register or memory   ``rst_n``                           ``presetn``
===================  ==================================  ====================
Writable registers   Reset values                        Kept
STATUS               0x0000_0001, every buffer free      Engine runs on
TILE_COUNT           0                                   Counts on
Weight memory        Kept                                Kept
===================  ==================================  ====================

The ``rst_n`` column is checked by ``reset_core``, ``first_access`` and
``reset_both``, and the ``presetn`` column by ``reset_apb``.

Lengths and first transfers
---------------------------

``rst_n`` must stay low for at least 64 ``clk`` cycles and at least 4
``pclk`` cycles. The ``pclk`` side needs up to 3 edges for its synchronizer
to show the reset and one more for the bridge to complete an access and drop
its request, so that the core never leaves reset with a stale request up. The
``clk`` side needs 3 edges to enter reset and one to act. It must also
outlast the longest write pipeline, the 16-edge layer handoff, so that no
SRAM write of the old tile can follow the release. That need is about 23
cycles with the release synchronizer, and 64 covers it about three times
over. ``presetn`` must stay low for at least 4 ``pclk`` cycles, 3 edges for
its synchronizer and one for the bridge to clear its request. Both resets
are applied at their minimum lengths by ``reset_both``.

The first transfers after each reset are given in the following table.

=============  ================================================  ============================================
Interface      After ``rst_n`` rises                             After ``presetn`` rises
=============  ================================================  ============================================
APB            An access may start at once. One set up within    An access may start at once, with the extra
               3 ``pclk`` cycles of the rise may complete with   wait states of Section 4. An access found
               PSLVERR and no wait state. Later ones are         with ``psel`` and ``penable`` high when the
               answered.                                         reset ends runs as a new access.
Quad input     Quads may be offered at once. The first is        Unaffected
               taken only after the write that sets the run
               enable, and it is quad 0 of a tile.
RGB output     ``rgb_ready`` may be high at once                 Unaffected
=============  ================================================  ============================================

The APB rules are checked by ``first_access`` and ``reset_both``, and the
quad input by ``reset_core`` and ``first_access``.

Transfers in flight
-------------------

What becomes of a transfer under way when a reset falls is given in the
following table.

=======================  ==========================================  ============================================
Transfer                 ``rst_n`` falls                             ``presetn`` falls
=======================  ==========================================  ============================================
APB read                 Completes with OKAY or PSLVERR. OKAY data   The master resets with the slave and drops
                         is the register's value before the reset,   the access. No register changes. A read
                         never cleared data, and PSLVERR data is     that completes before the reset acts
                         zero.                                       returns its data with OKAY, never PSLVERR.
APB write                Completes with OKAY or PSLVERR, and may     Takes effect if ``presetn`` fell after the
                         land. A commit leaves the word old or       rising edge that ends its setup phase. Cut
                         new, never mixed.                           before that edge, it may take effect or
                                                                     not, as the master may still drive it
                                                                     there.
Quads of a partial tile  Discarded                                   Unaffected
Full and working tiles   Lost, every buffer free                     Unaffected
Draining tile            Lost with its word on offer, ``rgb_valid``  Unaffected
                         low
Pass-through words       Unaffected                                  Unaffected
=======================  ==========================================  ============================================

The ``rst_n`` column is checked by ``reset_both``, which sweeps the fall
through every ``pclk`` cycle of a read and of a commit, and by
``reset_core``. The ``presetn`` column is checked by ``reset_both``, which
sweeps a fall of minimum length before and after the rising edge of every
``pclk`` cycle of a read and of a write, and by ``reset_apb``.

Concurrent requests
===================

Where two requests meet on one address or resource, the outcome is given in
the following table. The rules refer to the take edge of each APB write
(Section 4).

+--------------------------+----------------------------------------------------+--------------------+
| Requests                 | Outcome                                            | Checked by         |
+==========================+====================================================+====================+
| Quad offered as the run  | Every quad transferred at the port enters the      | ``tile_boundary``  |
| enable is cleared        | filling tile, the quad transferred on the take     |                    |
|                          | edge of the clearing write included, unless the    |                    |
|                          | core domain enters reset. A tile whose last quad   |                    |
|                          | was transferred is kept and leaves in full. A tile |                    |
|                          | that still lacks quads is discarded whole, once    |                    |
|                          | its transferred quads have been taken in.          |                    |
+--------------------------+----------------------------------------------------+--------------------+
| Run enable cleared in    | The partial tile is discarded, and full, working   | ``run_enable``,    |
| mid tile                 | and draining tiles go on. The next quad after the  | ``tile_boundary``  |
|                          | run enable is set again is quad 0 of a tile.       |                    |
+--------------------------+----------------------------------------------------+--------------------+
| BLACK_LEVEL write while  | Quads transferred before the write began use the   | ``black_level``    |
| quads stream             | old level, and quads transferred after it          |                    |
|                          | completed the new one. Between them the level      |                    |
|                          | changes over once, at the first quad taken on or   |                    |
|                          | after the edge at which the core takes the write.  |                    |
+--------------------------+----------------------------------------------------+--------------------+
| WEIGHT_DATA write, then  | The commit stores the staging register as every    | ``apb``            |
| commit                   | write completed before it left it, back to back    |                    |
|                          | included.                                          |                    |
+--------------------------+----------------------------------------------------+--------------------+
| Fetch, then WEIGHT_DATA  | A read set up after the fetch completed returns    | ``apb``,           |
| read                     | the fetched word.                                  | ``workload``       |
+--------------------------+----------------------------------------------------+--------------------+
| Commit or fetch while    | PSLVERR, and neither the memory nor the staging    | ``apb``,           |
| the engine is not idle   | register changes.                                  | ``stalls``,        |
|                          |                                                    | ``run_enable``     |
+--------------------------+----------------------------------------------------+--------------------+
| STATUS read while a      | The states of one ``clk`` cycle inside the         | ``stalls``,        |
| buffer changes state     | transfer, from before or after the change, never a | ``end_of_stream``  |
|                          | mix. At most one buffer fills, none or two work,   |                    |
|                          | and the idle bit agrees.                           |                    |
+--------------------------+----------------------------------------------------+--------------------+
| TILE_COUNT read while a  | Counts every tile drained before the read began    | ``stalls``,        |
| tile drains              | and none drained after it completed.               | ``end_of_stream``  |
+--------------------------+----------------------------------------------------+--------------------+
| Run enable set again     | The draining tile goes on. The next tile fills     | ``run_enable``     |
| while a tile drains      | from quad 0 and starts beside it, and the tiles    |                    |
|                          | leave in the order in which they finished.         |                    |
+--------------------------+----------------------------------------------------+--------------------+
| ``rgb_ready`` held low   | The finished tile waits as a second draining       | ``stalls``         |
| while the next tile is   | buffer and leaves after the first. The held word   |                    |
| complete                 | stays on offer, and ``quad_ready`` stays low while |                    |
|                          | no buffer is free.                                 |                    |
+--------------------------+----------------------------------------------------+--------------------+
| Quad input, RGB output,  | Independent of one another, in any order.          | ``stalls``,        |
| pass-through and APB     | ``quad_ready`` does not follow ``quad_valid``.     | ``reset_core``,    |
|                          |                                                    | ``reset_both``     |
+--------------------------+----------------------------------------------------+--------------------+

Changes from release 1.0
------------------------

In release 1.0 ``quad_ready`` fell one edge after the take edge of the
clearing write, and the packer dropped every quad that it had not yet
written by then. A quad transferred on the take edge or on the edge after
it was lost with the partial tile, even as the tile's last, so a tile whose
quads had all been transferred could be discarded. The behaviour of the two
releases when the run enable is cleared is compared in the following table.
Every other rule is the same in both.

===========================================  ==============================  ==============================
Case                                         Release 1.0                     Release 1.1
===========================================  ==============================  ==============================
``quad_ready`` falls                         One edge after the take edge    On the take edge
Quad transferred on the take edge            Discarded                       Written into the filling tile
Quad transferred on the edge after it        Possible, and discarded         Not possible
Tile whose last quad was transferred         Sure to be kept only if that    Kept
                                             quad was transferred before
                                             the write began
Tile that still lacks quads                  Discarded whole                 Discarded whole, after its
                                                                             transferred quads are written
Next quad after the run enable is set again  Quad 0 of a tile                Quad 0 of a tile
===========================================  ==============================  ==============================

``quad_ready`` is a register output in both releases, and its arc from the
register to the pin is unchanged.

Release 2.1
-----------

Release 2.1, the low-power derivative, keeps every port, rule and cycle of
this document as release 2.0 has them. Its clock gates sit behind the port
registers, which stay as they are. In mode ``func``, from the first core
reset after power-up or mode ``shift``, each gated register holds the value
of release 2.0 on every edge on which it is read, so every port, including
``rgb_data`` while ``rgb_valid`` is low, is meant to take the value of
release 2.0 on each cycle. The locked testbench runs unchanged on it, and
the read-rule assertions of the Horley-JDD Engine Specification, Section
"Read rule", check the gated registers in every run of it on the RTL.

Checks
======

The testbench compares every RGB word with the bit-exact reference, and
each of its scenarios is selected by name in the plusarg ``+test``, several
to a run. The five runs are given in the following table.

=====  ===========================================================
Seed   Scenarios
=====  ===========================================================
1      ``workload``
2      ``stalls``, ``run_enable``
3      ``end_of_stream``, ``reset_apb``, ``reset_core``
4      ``reset_both``, ``tile_boundary``
5      ``apb``, ``parameters``, ``black_level``, ``pass_through``,
       ``first_access``
=====  ===========================================================

The scenario ``black_level`` runs its tile through an identity network, in
which each output quad holds the activations of the input quad at the same
position, so that every quad shows which black level it met.
``tile_boundary`` offers a tile's last quad for the edge before, on and
after the take edge of the write that clears the run enable, with the write
taken 9 and 10 ``clk`` edges after its setup phase begins. ``reset_both``
sweeps both resets through every ``pclk`` cycle of an access. The wait
states of Section 4 and the outputs in core reset are checked on every
access and cycle of every run.
