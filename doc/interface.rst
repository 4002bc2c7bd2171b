Interface
=========

irrawaddy-fec is the sender of one NIC port. It takes 64-byte beats from the
message buffer on its west edge, sends every source beat unchanged to the MAC on
its east edge, and after each window of source blocks sends up to ``N_ROWS``
repair packets built from that window. All ports are synchronous to ``clk``. A
cycle is one period of ``clk``, and "cycle c" is the cycle that ends with the
rising edge at which the values of cycle c are sampled.

The figures in this document are those of the ten-row part, ``N_ROWS`` = 10.
The eight-row part of release 4.0 differs only as its own section says.

Top-level ports
---------------

=================  ====  =====  =====  ==========================================
port               dir   width  edge   function
=================  ====  =====  =====  ==========================================
``clk``            in    1      west   clock, 1.0 GHz in mode ``func``
``rst_n``          in    1      west   reset, active low, synchronous
``mb_valid``       in    1      west   a beat is offered
``mb_data``        in    512    west   beat data, byte k in bits 8k+7 to 8k
``mb_desc``        in    64     west   beat descriptor
``mb_ready``       out   1      west   the block accepts a beat in this cycle
``lr_valid``       in    1      north  a loss report is present
``lr_data``        in    32     north  loss report
``tx_valid``       out   1      east   a beat is sent
``tx_data``        out   512    east   beat data, same byte order as ``mb_data``
``tx_desc``        out   64     east   east descriptor
``tx_credit``      in    1      east   one beat credit returned in this cycle
``scan_en``        in    1      south  scan shift enable, 0 in mode ``func``
``scan_in``        in    32     south  scan chain inputs
``scan_out``       out   32     south  scan chain outputs
=================  ====  =====  =====  ==========================================

Scan chains 0 to 7 are the top's own. Chain 8 + 3s + k is chain k of slice s,
with the slices in the order ``u_slice_n0`` to ``u_slice_n3``, then
``u_slice_s0`` to ``u_slice_s3``. In mode ``func`` ``scan_en`` must be 0 and
``scan_in`` is ignored.

Port timing
-----------

Every input is sampled and every output launched by a register clocked by
``clk``. Port budgets count from the mean arrival of the rising clock edge at
the registers of both levels: the top's own registers and those inside the
eight slices. The clock tree balances the two groups, so the mean over the
top's own registers, which the top's sign-off takes, lies within 13 ps of
that reference at SS and within 4 ps at FF. An input budget is the latest
(and earliest) time after the reference at which the input may change; an
output budget is the time that the receiver needs before the next reference
edge.

=========================================  ==========  ==========  ===========
ports                                      mode        input (ps)  output (ps)
=========================================  ==========  ==========  ===========
``mb_valid``, ``mb_data``, ``mb_desc``     ``func``    400, min 0
``mb_ready``                               ``func``                450, min 0
``lr_valid``, ``lr_data``                  ``func``    550, min 0
``tx_valid``, ``tx_data``, ``tx_desc``     ``func``                450, min 0
``tx_credit``, ``rst_n``, ``scan_in``      ``func``    400, min 0
``scan_en``                                ``func``    held at 0
``scan_out``                               ``func``                450, min 0
every port                                 ``shift``   4,000       4,000
=========================================  ==========  ==========  ===========

Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs load 5 fF. Mode
``shift`` runs ``clk`` at 10 ns; the rule for ``scan_en`` is in the document
*Integration notes*, section *Test*.

Message buffer input
--------------------

A beat is accepted in a cycle in which ``mb_valid`` and ``mb_ready`` are both
high. ``mb_ready`` does not depend on ``mb_valid`` in the same cycle, since it
is a register output. The message buffer may raise or drop ``mb_valid`` in any
cycle and need not hold a beat that was not accepted.

=============  =========================================================
``mb_desc``    field
=============  =========================================================
[1:0]          kind: 0 data, 1 configuration, 2 and 3 reserved
[2]            end of message, set on every beat of a message's last block
[7:3]          reserved, ignored
[15:8]         configuration register address (configuration beats)
[39:16]        reserved, ignored
[63:40]        tag, copied to ``tx_desc`` of the same beat
=============  =========================================================

Data beats form source blocks of exactly 64 beats, counted by the block from
reset. A window holds up to 32 blocks. It closes after its 32nd block, or
after a block whose first beat has the end-of-message bit set, whichever comes
first. The end-of-message bit is read on the first beat of each block and
ignored on the others. The tag is read on every data beat, so beats of one
block may carry different tags. Configuration beats and beats of a reserved
kind are accepted, are never sent east, use no credit and are not counted as
beats of a block, so they may appear between any two data beats. A reserved kind has no
other effect.

Admission
~~~~~~~~~

The block holds a credit count, which rises by one for each credit counted from
``tx_credit`` and falls at each accepted data beat. ``mb_ready`` is high in a
cycle when all of these hold:

* the block is out of reset (see `Reset`_),
* the block is not draining a window and is not in the three cycles that
  follow the acceptance of a configuration beat,
* the credit count is at least the need of the next data beat.

The need of a data beat is 1, except for the last beat of a window, whose need
is 1 + 64 R, where R is the window's repair count. The last beat's acceptance
reserves the credits of the whole drain, so no accepted beat ever waits and
repair beats need no further credit. Because ``mb_ready`` is computed one cycle
ahead, the credit count that it is checked against already includes the beat
accepted and the credit counted in the cycle before. ``mb_ready`` cannot know the kind of
the next beat, so a configuration beat offered where the next data beat would be
a window's last beat waits for the same 1 + 64 R credits.

``mb_ready`` is low in the 64 R cycles that follow the cycle in which a
window's last beat is accepted, and may be high again in the next one. With
enough credits the first beat of the next window is then accepted in cycle
c + 64 R + 1, where c is the cycle of the last beat, and leaves the east edge
directly behind the last repair beat. With R = 0 no cycle is lost.

Configuration
~~~~~~~~~~~~~

A configuration beat writes ``mb_data[31:0]`` to the register whose address is
``mb_desc[15:8]``. Writes to other addresses are ignored. Every register takes
effect for every source packet and every loss report that the block accepts
after the configuration beat, and for no earlier one, so a loss report in the
cycle in which the configuration beat is accepted still uses the old
``LOSS_SHIFT``. ``mb_ready`` is low in
the three cycles after a configuration beat is accepted, which gives the new
values time to reach the redundancy selector and the path choice.

=======  ===============  ======  ========  =========================================
addr     register         bits    reset     function
=======  ===============  ======  ========  =========================================
0x00     ``PATH_MASK``    [15:0]  0xFFFF    path p is active when bit p is set
0x01     ``REPAIR_MIN``   [3:0]   0         lower bound of R
0x01     ``REPAIR_MAX``   [11:8]  15        upper bound of R
0x02     ``LOSS_SHIFT``   [2:0]   3         moving-average shift s
0x10+i   ``THRESHOLD_i``  [7:0]   0xFF      i = 0 to 9, loss threshold of row i
=======  ===============  ======  ========  =========================================

Unused bits of a written value are ignored. ``THRESHOLD_i`` for i at or above
``N_ROWS`` is ignored.

Loss reports
------------

A loss report is taken in every cycle in which ``lr_valid`` is high. There is no
flow control, and one report is taken in every cycle.

===========  ===================================================
``lr_data``  field
===========  ===================================================
[3:0]        path p
[7:4]        reserved, ignored
[15:8]       loss sample x, lost packets per 256
[31:16]      reserved, ignored
===========  ===================================================

The path loss estimator keeps for each path a 12-bit average A with four
fraction bits, cleared by reset. A report updates its own path only:

.. code-block:: text

   d  = (x * 16) - A                 13-bit signed
   A' = A + (d >>> s)                arithmetic shift, rounds toward minus infinity

Reports are applied in the order received, so two reports on one path in
consecutive cycles both take effect, the second on the result of the first. The
loss of path p is ``A[11:4]``.

From release 4.2 a report of a path that is not active (bit p of
``PATH_MASK`` is 0) is dropped. No average changes, and the path's average
keeps the value that it had, so a path that is enabled again starts from the
loss it had when it was masked. The mask that a report sees follows
`Configuration`_: a report taken in the cycle in which a ``PATH_MASK`` write
is accepted sees the old mask, and a report taken one cycle later or after
sees the new one. In releases up to 4.1 every report is applied, and the
receive pipeline's reports of a masked path, which carries no packets, raise
its average towards 255.

Redundancy selection
--------------------

The worst loss W is the largest loss over the active paths, or 0 when no path is
active. The raw repair count is the number of rows i, 0 <= i < ``N_ROWS``, with
W > ``THRESHOLD_i``. The repair count is

.. code-block:: text

   R = min(max(raw, REPAIR_MIN), REPAIR_MAX, N_ROWS)

R is taken for a window when the window's first beat is accepted, in cycle c,
from the loss table as it stood after every report received up to cycle c - 4
and the configuration accepted before that beat. It is fixed for the whole
window.

Path choice
-----------

Each packet, source or repair, goes to one path. The block keeps the last path
used, 15 after reset. A packet takes the first active path after the last path
used, counting upward and wrapping from 15 to 0, and that path becomes the last
path used. With no active path every packet goes to path 0 and the last path
used is not changed. Packets take paths in the order in which they leave the
east edge.

Repair coding
-------------

Bytes are elements of GF(2^8) with polynomial x^8 + x^4 + x^3 + x^2 + 1
(0x11D). The coefficient of repair row r and block b of a window is

.. code-block:: text

   c(r, b) = 1 / (x_r + y_b),   x_r = 32 + r,   y_b = b

where + is addition in GF(2^8). Byte j of beat a of repair packet r is the sum
over the window's blocks b of c(r, b) times byte j of beat a of block b. The
window's source blocks pass unchanged, so the code is systematic, and a
receiver that holds the block count and any B of the B + R packets of a window
rebuilds all of them.

East output
-----------

``tx_valid`` is high for one cycle for each beat sent. ``tx_data`` and
``tx_desc`` are zero in every cycle in which ``tx_valid`` is low.

=============  ==================================================================
``tx_desc``    field
=============  ==================================================================
[1:0]          kind: 0 source, 1 repair
[5:2]          path
[21:6]         window number, 0 after reset, one higher for each window, wraps
[26:22]        index: block number in the window (source), row r (repair)
[30:27]        R of the window
[31]           first beat of the packet
[32]           last beat of the packet
[33]           end of message: the block's end-of-message bit (source), that of the
               window's last block (repair)
[38:34]        number of source blocks in the window minus 1 (repair), 0 (source)
[39]           last packet of the window: 1 on every beat of the window's last
               packet, 0 on every other beat (release 2.1; 0 on every beat in
               releases 1.0 to 2.0)
[63:40]        tag of the same ``mb_desc`` beat (source), tag of the window's last
               accepted data beat (repair)
=============  ==================================================================

Bit 39 marks the last packet of each window, so that the MAC can retire the
window's state without counting repair packets against R. The last packet is
repair row R - 1 when the window's R is greater than 0, and the window's last
source block when R is 0: its 32nd block, or the block whose end-of-message bit
closed it. Every beat of that packet carries 1 in bit 39, stalls between its
beats included, and every other beat carries 0. Bit 39 follows from the other
fields of the same beat: it is 1 on a repair beat exactly when bits [26:22]
equal R - 1, and on a source beat exactly when R is 0 and either bit 33 is 1 or
bits [26:22] are 31. It is registered with the rest of its beat, so it has the
beat's latency. A reset that discards a window's last packet before its first
beat reaches the east pins leaves the window unmarked, and one that cuts the
packet short leaves 1 only on the beats that reached the pins; the MAC clears
its window state at reset (see `Reset`_). Releases 1.0 to 2.0 sent 0 in bit 39 of every beat. Release 2.1
changed only this bit.

Every beat of every repair packet of a window carries the tag of the window's
last accepted data beat, which is beat 63 of its last block, and the
end-of-message bit of that block. A repair packet is therefore 1 in bit 33
exactly when its window was closed by an end of message, and this also holds
for a window whose 32nd block carries the mark. Configuration beats and beats of
a reserved kind are not data beats, so they never give their tag to a repair
packet. Release 1.0 sent 0 in both fields of every repair beat. Release 1.1
changed only these two fields of repair beats.

A source beat accepted in cycle c is on the east pins in cycle c + 9, so the
pass-through latency counted with both end cycles is 10 cycles. The repair
packets of a window leave directly after its last source beat, in row order,
64 beats each, with no empty cycle. The first repair beat is on the east pins
in cycle c + 10, where c is the cycle in which the window's last source beat was
accepted.

Credits
-------

``tx_credit`` high in a cycle returns one credit. The credit count is 12 bits
and saturates at 4095. In a cycle in which a beat is also accepted, the credit
is added before the beat's need is taken, so no credit is dropped then. A credit on the east pin in cycle t is counted in the
credit count in time for ``mb_ready`` of cycle t + 4. The credit loop L, from
a beat's acceptance to the first cycle in which the credit returned for it can
admit another beat, is therefore 13 cycles plus the MAC's delay from the east
pins to ``tx_credit``. For a MAC that sends a packet only once it holds all
of it, the delay counts from the packet's last beat.

The MAC must advertise at least 64 (``N_ROWS`` + 1) + L credits, where L is the
credit loop in cycles, MAC included. That figure sustains one beat per cycle.
With fewer than 64 (``N_ROWS`` + 1) the block can hold a window's last beat
while the MAC holds the beats of an unfinished packet, and both wait for ever.
Between the two figures admission only waits for credits in transit.

Reset
-----

``rst_n`` resets the whole transmit path: the message buffer, this block and
the MAC. It is sampled at every rising edge of ``clk``. Inside the block it
passes D = 4 registers to every register of both levels, so all registers enter
and leave reset together.

* Let ``rst_n`` be low in cycle T, and high in the cycle before. ``mb_ready``
  is low from cycle T + 1 on. The fourth register of the reset path is low from
  cycle T + 4, so every register of the block takes its reset value at the edge
  that ends cycle T + 4, and ``tx_valid`` is low from cycle T + 5 on. A beat
  accepted in cycle T or earlier that has not reached the east pins by cycle
  T + 4 is discarded, as is every repair beat not yet sent and every credit held.
* Let H be the first cycle after T in which ``rst_n`` is high. The registers
  take their reset values at the edges that end cycles T + 4 to H + 3, so the
  edge that ends cycle H + 4 is the first normal one. A credit on ``tx_credit``
  in cycle H + 4 or later counts. A credit in an earlier cycle is dropped.
* ``mb_ready`` stays low until credits have been counted, so cycle H + 8 is the
  earliest in which it can be high.
* The minimum reset length is 4 cycles of ``rst_n`` low. A shorter pulse is not
  supported.

After reset the window number is 0, the next data beat starts block 0 of a new
window, the loss table is cleared and every configuration register holds its
reset value. The message buffer must restart at a message boundary, and the MAC
must clear its credit state, take no beat before cycle H + 4, and advertise its
buffer again from cycle H + 4.

Requests that meet on one resource
----------------------------------

==============================================  ==================================================
case                                            outcome
==============================================  ==================================================
configuration beat and a window start           a configuration beat blocks admission for three
in one cycle                                    cycles, so the window's first beat is accepted
                                                later and uses the new values
configuration beat inside a block or window     applies to later windows (R, thresholds, range)
                                                and later packets (path mask); the block's beat
                                                count is not disturbed
configuration beat during a drain               not accepted until the drain has been issued
two loss reports on one path in consecutive     both applied, in order
cycles
credit returned in the cycle a beat is          both counted: the count falls by the beat's need
accepted                                        and rises by one
credit count at 4095, no data beat accepted     the credit is dropped
credit count at 4095, a data beat accepted      the credit is counted, and the count becomes
                                                4096 less the beat's need
loss report in the cycle of a ``LOSS_SHIFT``     the report uses the old shift, and a report one
write                                           cycle later the new one
loss report in the cycle of a ``PATH_MASK``      the report sees the old mask: it is applied if
write (release 4.2)                             its path was active and dropped if not
loss report one cycle after a ``PATH_MASK``      the report sees the new mask
write (release 4.2)
loss reports of a masked path (release 4.2)     dropped, and the path's average keeps its value;
                                                once the path is active again its reports update
                                                that value, and R is taken from it
two reports on one path in consecutive cycles,  the first sees the old mask and the second the
the first in the cycle of a ``PATH_MASK``       new one: a path masked by the write keeps the
write (release 4.2)                             first report's result, a path enabled by it
                                                takes only the second
every path masked (release 4.2)                 every report is dropped, W = 0, and packets go
                                                to path 0
loss report in cycle H + 3, the last cycle of   not taken, as in every release, because the
the west reset                                  report register is still in reset; a report in
                                                cycle H + 4 is applied, since every path is
                                                active after reset
reset asserted during a transfer                see `Reset`_; a beat accepted at the edge where
                                                ``rst_n`` is first low is in flight and may be
                                                discarded
end of message on any block of a window         the window closes after that block
no active path                                  packets go to path 0, W = 0
R = 0                                           no drain, no pause in admission
R = ``N_ROWS``                                  all rows drained
R = 0 in one window, R > 0 in the next          the second window's repair packets carry its own
                                                last tag and end-of-message bit
reset between a window's last beat and its      repair beats of that window that are not on the
drain, or during the drain                      east pins by cycle T + 4 are discarded (see
                                                `Reset`_), and the first window after reset
                                                carries its own tag
configuration or reserved beat as the next      the drain carries the tag of the window's last
beat accepted after a window's last data beat   data beat, never that of the other beat
reserved kind in ``mb_desc``                    beat accepted and discarded
R changed by a configuration beat between       each window's last packet is marked by the R that
windows                                         the window took at its first beat: row R - 1 of
                                                the old R, then row R - 1 (or the last source
                                                block) of the new one
R = 0 in one window, R > 0 in the next          the first window's last source block is marked
(last packet)                                   in bit 39, then the second window's row R - 1
R = ``N_ROWS`` (last packet)                    row ``N_ROWS`` - 1 is marked in bit 39
``REPAIR_MAX`` = 0                              R is 0 in every window, and the last source block
                                                of every window is marked in bit 39
end of message on a window's first block        the window has one block; with R = 0 that block
                                                is marked in bit 39, with R > 0 row R - 1 is
reset during a window's drain                   the discarded rows are never sent; if row R - 1
                                                had not started to leave, no beat of that window
                                                carries 1 in bit 39, and if it had, only its beats
                                                on the east pins by cycle T + 4 do
credit stall inside a window's last packet      every beat of the packet carries 1 in bit 39,
                                                before and after the stall, and no cycle with
                                                ``tx_valid`` low does
==============================================  ==================================================

Eight-row part
--------------

Release 4.0 is the same block built with ``N_ROWS`` = 8: eight repair rows a
slice and 64 SRAM macros in all. Its ports, their timing, the descriptor
fields and every rule above are those of release 2.1. Only what follows from
the row count differs, and the table gives each item with the figure of the
ten-row part beside it.

====================================  =============================  =============================
item                                  eight-row part                 ten-row part
====================================  =============================  =============================
repair count R of a window            0 to 8                         0 to 10
raw count                             rows 0 to 7 with               rows 0 to 9 with
                                      W > ``THRESHOLD_i``            W > ``THRESHOLD_i``
``THRESHOLD_8`` (0x18),               no register: a write is        registers of rows 8 and 9
``THRESHOLD_9`` (0x19)                ignored
``REPAIR_MAX`` of 9 to 15             same R as ``REPAIR_MAX`` = 8   9 or 10 limit R
``REPAIR_MIN`` of 9 to 15             R = 8 unless ``REPAIR_MAX``    R = ``REPAIR_MIN`` up to 10
                                      is lower
R at the worst loss                   8                              10
``tx_desc[26:22]`` of a repair beat   0 to 7                         0 to 9
need of a window's last beat          at most 513                    at most 641
longest window                        2,560 beats                    2,688 beats
least MAC advertisement               576 + L                        704 + L
====================================  =============================  =============================

The rows are those of the code in `Repair coding`_, rows 0 to 7, so a window
with R repair packets is the same on both parts for R up to 8.

The configuration registers have no read port. A write to 0x18 or 0x19 is a
configuration beat like any other: it is accepted, ``mb_ready`` is low in the
three cycles after it, and no register changes, so no later window's R depends
on it. The worst loss therefore raises the raw count to 8 at most: with W
above every ``THRESHOLD_i`` of rows 0 to 7, R = min(max(8, ``REPAIR_MIN``),
``REPAIR_MAX``, 8).

The MAC must advertise at least 64 (8 + 1) + L = 576 + L credits, where L is
the credit loop of `Credits`_, MAC included. With fewer than 576 a window at
R = 8 can wait for ever, as described there, and with fewer than 576 + L the
port can lose cycles. At R = 8 a window holds 2,048 source beats of 2,560, so
one beat a cycle at 1.0 GHz carries 409.6 Gbit/s of source data.

Clock gating
------------

Every clock gate is a ``clock_gate`` (an ICG cell). Its test enable is
``scan_en`` in every mode, so in mode ``shift`` every gated register and SRAM
port is clocked in every cycle. With ``scan_en`` low, a gated register or SRAM
port is clocked at the end of a cycle only in the cycles that the table gives,
and in no other. Release 4.1 adds the last four rows and the coefficient rule
below. A gate that runs in more cycles than these wastes power and changes
nothing at the ports, so only these rules, and not the port behaviour, show
it.

=============================  ===================================  ===========================================================
gate                           clocks                               cycles in which it runs (``scan_en`` low)
=============================  ===================================  ===========================================================
row r read port                SRAM ``rclk`` of row r               S1 holds a valid beat, r < S1's R, and the beat is a drain
                                                                    beat of row r or a source beat outside the window's first
                                                                    block
row r write port               SRAM ``wclk`` of row r               S2 holds a valid source beat and r < S2's R
row r product                  the 64 product registers of row r    S1 holds a valid source beat and r < S1's R
lane 0                         S1's lane 0 register of a slice      the slice's input holds a valid source beat
configuration                  every configuration register         the top's west reset is asserted, or a configuration
                                                                    write is registered
loss averages                  the 16 loss averages                 the top's west reset is asserted, or a loss report is
                                                                    registered whose path is active (release 4.2; up to
                                                                    release 4.1 any registered loss report)
chain coefficients             the coefficient fields of both       the issue stage takes a valid source beat with beat
                               chains' control at the issue stage   address 0
=============================  ===================================  ===========================================================

The multipliers of row r in a slice take a coefficient of zero in every cycle
in which row r's product gate does not run, so their outputs do not change in
rows at or above R. Lane 0, which S1 holds from one source beat to the next,
keeps every row's multiplier inputs still on drain and idle beats.

The coefficient fields of the chains' control hold a block's coefficients from
its first source beat until the first source beat of the next block, through
drain beats and idle cycles too. The slices read them only on source beats.
