Integration notes
=================

irrawaddy-fec is delivered as one hard block, ``irrawaddy_fec``, of
481.140 x 160.380 um, which holds eight instances of the hardened partition
``fec_slice``. The ports and their behaviour are specified in the document
*Interface*; the floorplan, clocking and budgets in the document *Plan*. The
figures below come from the whole sign-off runs and the project's own checks
on the layouts named in the README.

Hand-off views
--------------

``make handoff`` builds every view of release 3.0 and copies it to
``build/handoff_3_0``. ``make handoff-2-1`` does the same for release 2.1 in
``build/handoff_2_1``, ``make handoff-2-0`` for release 2.0 in
``build/handoff_2_0``, ``make handoff-1-0`` for release 1.0 in
``build/handoff``, and ``make handoff-eco`` for release 1.1 in
``build/handoff_1_1``. The top's parasitics and timing views come from its
whole sign-off run (``make signoff``), which must have run first. Release 1.1
changes only the top, whose repair beats carry their window's tag and
end-of-message bit (*Interface*, *East output*). Its ports, pins, outline,
supplies and clock are those of release 1.0, and both releases hand over the
same slice views.

Release 2.0 has release 1.1's function and new layouts of both levels, with
spare cells. The slice's and the top's pins, pin order and outline are those
of release 1.1, and ``make handoff`` compares both new abstracts with the
released ones (size and every pin shape). The integrator's floorplan and the
slices' places serve release 2.0 unchanged. Its minimum budgets are release
1.1's (section *Connection*).

Release 2.1 is release 2.0 changed in metal alone. Every beat of a window's
last packet carries 1 in bit 39 of ``tx_desc``, which was 0 in every earlier
release: repair row R - 1 when R is greater than 0, and otherwise the source
block that closed the window (*Interface*, *East output*). The MAC may retire
a window's state on the last beat that carries the mark, or count packets as
before. Bit 39 has its beat's latency, is 0 whenever ``tx_valid`` is low, and
no other field, port, timing or budget changes. The slice and its views are
release 2.0's, and the top's pins, pin order, outline and supplies are
release 2.0's, which ``make handoff`` checks on the new abstract. The masks
that change are M1 to M4 and V1 to V3 (``masks.txt`` in the hand-off), and
the scan chains keep their order: the spare flop that now drives
``tx_desc[39]`` sat in its chain already, and the released register, which
holds 0, stays in its own.

Release 3.0 is a 1.1 GHz grade of release 2.1 and a drop-in for it: ``clk``
runs at 909 ps in mode ``func``, and the function, every port's behaviour
cycle for cycle, the outline, pins, pin order, supplies, bumps and port
budgets in picoseconds are release 2.1's. ``make handoff`` compares both
abstracts with release 2.0's, which release 2.1 shares, pin by pin (shapes,
direction and use), so the chip's floorplan and the pin table below serve it
unchanged. Its Liberty views at SS, TT and FF are new, written from both
levels' new layouts, and carry the grade's arcs; the slice's view gives a
minimum clock period of 861 ps at SS. The constraints are handed over with
the 1.0 GHz files that they read put in line and one definition of ``clk``,
at 909 ps, in place of the 1.0 GHz one; they time the routed top as
sign-off's files do (*Plan*, *Release 4.0*, section *Release 3.0's hand-off
constraints*). The block takes 409 mW in the
workload at TT, against 373 mW at 1.0 GHz, and its static drop is 1.45 % on
VDD and 1.35 % on VSS at the top, 0.49 % in a slice. Scan shift stays at
10 ns.

==================================  ===================================================
view                                what it is
==================================  ===================================================
``irrawaddy_fec.gds``               top GDS with the slice GDS merged in every instance
``irrawaddy_fec.lef``               abstract of the top: signal pins, VDD and VSS on the
                                    M8 and M9 straps, obstructions on M1 to M7
``irrawaddy_fec_{SS,TT,FF}.lib``    timing model of the routed top, one corner a
                                    session, with the slices as their own views
``irrawaddy_fec.v``                 routed top netlist, slices as cells
``irrawaddy_fec.def``               routed top layout
``irrawaddy_fec_{SS,FF}.spef``      top parasitics, from the top's sign-off run
``fec_slice.gds``                   partition GDS
``fec_slice.lef``                   partition abstract
``fec_slice_{SS,TT,FF}.lib``        partition timing views, one corner a session
``fec_slice.v``                     routed partition netlist
``fec_slice_{SS,FF}.spef``          partition parasitics
``constraints/``                    SDC of both levels, modes ``func`` and ``shift``
``bus_plan.rst``                    the bus plan, also in the documents *Bus plan*
                                    and *Bus plan, release 1.1*
``flat/``                           flat timing reports across both levels
==================================  ===================================================

The timing views are written from the layout constraints without their
driving cells, so that no port driver is counted into the arcs. The read-back
of the top's views (``make irrawaddy_fec-abstract``) links a wrapper that
instantiates the block on its LEF and Liberty and times it at each corner.
ASAP7 has one set of RC rules, so the SS and FF parasitics are the same
extraction.

Clock
-----

``clk`` enters on the west edge at the spine's height, on M4. Port budgets
count from the mean arrival of the clock at the registers of both levels,
which the block's tree balances (document *Interface*, section *Port timing*).

======  ====================  ==========================  =========================
corner  mean arrival at the   spread at the port          slices' register mean
        top's registers (ps)  registers (ps, limit 50)    less the top's (ps)
======  ====================  ==========================  =========================
SS      482                   17.6                        +13.2 to +16.1
TT      360                   14.6                        +6.0 to +8.6
FF      288                   13.3                        +2.4 to +4.7
======  ====================  ==========================  =========================

In release 3.0 the top's registers' mean arrival is 560, 418 and 333 ps at
SS, TT and FF, the port registers spread over 28 ps against a limit of
45.5 ps at 909 ps, and the slices' register mean lies 22 to 25, 18 to 21
and 15 to 18 ps before the top's (run 41 and its own checks); the clock slew
at the register pins is at most 47 ps at TT. The figures in the table are
release 2.0's (run 31 and its own checks); release 1.0's were
481, 360 and 289 ps, with spreads of 9.8 to 11.2 ps and the slices within
-3.2 to +12.6 ps of the top. The clock slew at the register pins is at most
49 ps at TT. In mode ``shift``
the clock runs at 10 ns.

Connection
----------

The pins lie on the edges and layers below, and every pin is on its layer's
track grid.

==========  =====  ===========================================================
edge        layer  pins
==========  =====  ===========================================================
west        M4     ``mb_data[255:0]`` beside the north slice row, bit 0 at the
                   top; ``mb_desc``, ``mb_valid``, ``mb_ready``, ``clk`` and
                   ``rst_n`` at the spine; ``mb_data[511:256]`` beside the
                   south row
north       M5     ``lr_valid`` and ``lr_data`` over the west region
east        M4     ``tx_data[255:0]`` beside the north row, bit 0 at the top;
                   ``tx_desc``, ``tx_valid`` and ``tx_credit`` at the spine;
                   ``tx_data[511:256]`` beside the south row
south       M5     ``scan_en`` and chains 0 to 7 under the west region, each
                   slice column's chains under the channel west of it
==========  =====  ===========================================================

=======================  ==========================  ==================
interface                input delay (ps)            output delay (ps)
=======================  ==========================  ==================
``mb_*``                 400                         450
``lr_*``                 550
``tx_*``                 400 (``tx_credit``)         450
others in ``func``       400                         450
every port in ``shift``  4,000                       4,000
=======================  ==========================  ==================

Every minimum delay is 0 ps, in release 2.0 as before: the chip may change an
input at the block's mean clock arrival and sample an output there. A
minimum budget would be the driving register's clock-to-output at FF and its
shortest wire, about 53 ps for a register and buffer of this library, less
the offset that the driving block's port register may have from that
block's mean, up to 50 ps, and less any difference between the two blocks'
means. That leaves at most 3 ps, so no budget is asked of the chip, and the
specification's limits hold the top's minimum input delays at 0 ps
(*Plan*, *Release 2.0*).

The block absorbs no earlier change than that. In release 3.0, with every
input from the message buffer, the loss reports and the MAC changing 50 ps
before the mean, flat hold at FF misses by 48 ps on 598 endpoints (*Plan*,
*Release 3.0*). A neighbour whose port register is clocked ahead of its own
block's mean must therefore delay its outputs by that much itself.

=============================  =========  ======================================================
port group                     minimum    release 2.0 at FF in mode ``func``, on run 29's parasitics
=============================  =========  ======================================================
``mb_valid``, ``mb_data``,     0 ps       hold met by 2.8 ps
``mb_desc``
``lr_*``                       0 ps       hold met by 8.0 ps
``tx_credit``                  0 ps       hold met by 20.5 ps
``rst_n``                      0 ps       hold met by 16.5 ps
``tx_*`` outputs               0 ps       change no earlier than 57 ps after the mean
``mb_ready``                   0 ps       changes no earlier than 83 ps after the mean
=============================  =========  ======================================================

Drivers are taken as ``BUFx2_ASAP7_75t_R`` and loads as 5 fF.

The MAC must advertise at least 64 (``N_ROWS`` + 1) + L credits, where L is
the credit loop (13 cycles plus the MAC's own delay), 718 credits for a MAC
that returns a credit one cycle after it takes a beat (document *Interface*,
section *Credits*). What the MAC and the message buffer must do after a
reset, with the first cycle in which the MAC may take a beat, is in the
document *Interface*, section *Reset*.

Reset
-----

``rst_n`` is synchronous and active low. It passes four registers to every
register of both levels, so all registers enter and leave reset in the same
cycle, and ``mb_ready`` is low from the cycle after ``rst_n`` is first sampled
low. The minimum reset length is 4 cycles. The first cycle in which
``tx_credit`` counts and the first accepted transfer on each port are given in
the document *Interface*, section *Reset*.

Power
-----

The block's grid has rails on M1 and M2, straps on M5 to M7 and a mesh on M8
and M9 (2 um straps every 6 um), which are the supply pins. It is fed from
bumps on M9, 40 um apart on each rail, in two rows over the north macro band
of each slice row; ``signoff/irrawaddy_fec_bumps.toml`` lists their places.
Each slice joins the top's grid through its M6 straps. The static drop limit of
3 % per rail is shared as 1.0 % inside a slice and 2.0 % at the top; sign-off
measured 0.45 % in the slice and 1.32 % at the top, both estimates (below).

The SRAM's Liberty charges energy on every edge of its clocks; the block gates
both clocks of every macro by its enables. The workload's power is 372 mW,
363 mW of it in the 80 macros; each slice counts with the 45.4 mW of its own
bench's workload.

SRAM views
----------

``fakeregfile_64x64`` has a typical timing and power view only. Every path
that touches a macro is timed with that view derated by 10 % each way, and
the power, the IR drop and those paths' slack are estimates. The macro has no
layout; its GDS cell is empty and it is checked by its LEF pins.

Test
----

``scan_en`` high shifts 32 chains: chains 0 to 7 are the top's own, and chain
8 + 3s + k is chain k of slice s (``u_slice_n0`` to ``u_slice_n3``, then
``u_slice_s0`` to ``u_slice_s3``). Chains are at most 380 flops. ASAP7's scan
flop has only an inverting output, so some chains invert. ``make scan-sim``
traces each chain in the routed netlists, reports its length and polarity,
and shifts a pattern through every chain. In mode ``func`` ``scan_en`` must
be held low.

The tester shifts with ``clk`` at a period of 10 ns. It may change
``scan_en`` only in a cycle of at least 10 ns, between 1 ns and 4 ns after
the rising edge of ``clk`` that starts the cycle, as seen at the pins. The
next rising edge, which is the first to capture the new value, then comes at
least 6 ns after the change.

==================  ======================  ==================================
clock               change after the edge   stable before the next edge
==================  ======================  ==================================
10 ns (shift)       0.1 to 0.4 cycles       at least 0.6 cycles
1 ns (mission)      1 to 4 cycles           at least 6 cycles
==================  ======================  ==================================

A tester that runs ``clk`` at 1 ns around a change of ``scan_en`` must give
no rising edge in the nine cycles after the edge that precedes the change,
by stopping the clock or by stretching that cycle to 10 ns.

The rule follows from the layout flow's constraints. Layout times
``scan_en`` on the 1 ns clock with a multicycle path of 10 cycles for setup
and 9 for hold, so a change launched at one rising edge is needed only at the
edge 10 ns later, and its hold is checked against the launch edge itself.
That is true only when no edge of ``clk`` falls between the two. The window
ends at 4 ns because the port budget of mode ``shift`` is 4,000 ps. It starts
at 1 ns because the port budgets count from the mean clock arrival at the
registers, about 0.5 ns after the ``clk`` pin at SS, and a change must not
reach the registers before the launch edge has been taken.

``scan_en`` is timed in these places:

=========================  =================================================
where                      ``scan_en``
=========================  =================================================
layout flow                free, with the multicycle path above, so that
                           shift paths and ``scan_en`` itself get hold repair
sign-off, mode ``func``    held at 0 by case analysis
sign-off, mode ``shift``   free, at the 10 ns period with the budget of the
                           mode (6,000 ps at the slice's pins), from its port
                           to the scan enable of every scan flop and the test
                           enable of every clock gate; shift and functional
                           paths are timed in the same mode
flat timing                as in the two sign-off modes, across both levels
scan shift simulation      driven by the rule above, which an assertion
                           checks at every change of ``scan_en``
=========================  =================================================

Mode ``shift`` therefore signs off the paths that the multicycle path covers,
at the period that the rule gives them. The scan shift simulation runs
without delays. It checks the sequence that a tester must follow, not the
timing of the netlist.

Spare cells
-----------

Release 2.0 holds spare cells at both levels for a metal-only change. Each
group has two scan flops on the clock tree and in a scan chain with D tied
low, two AOI22, two OAI22, two NAND2, two NOR2, two inverters, a buffer and a
high and a low tie cell, all with inputs tied low and outputs open. A change
cuts a spare's tie and wires its pins on the signal layers. Every register is
within 30 um of a spare of each kind, along x plus along y.

=========  ======  ======  ==============================================
level      groups  spares  where
=========  ======  ======  ==============================================
slice      18      270     every 20 um square that holds a register
top        34      510     the west region in 12 x 18 um squares, the
                           spine and east region in 24 um squares
=========  ======  ======  ==============================================

Their instances are named ``spare_COLUMN_ROW_KIND``, and the tie cell that
holds a group's inputs ``spare_COLUMN_ROW_tie``. The spare flops lengthen the
scan chains to at most 395 flops. The slice's three chains end in 16, 8 and 12
spare flops, and the top's spare flops sit within its chains, so the tester's
patterns for release 2.0 must be generated from its own netlists.

Eight-row part, release 4.0
---------------------------

Release 4.0 is a block of 440.640 x 146.880 um with eight repair rows a slice
(``N_ROWS`` = 8, 64 SRAM macros), at 1.0 GHz. Its ports, their edges, layers
and timing, and the order of the pins along each edge are release 2.1's, so
the chip's buses keep their order, but the pins stand at new places, since
the die is 40.500 um narrower and 13.500 um lower. What the part does
differently at its ports is in the document *Interface*, section *Eight-row
part*. ``make handoff-4-0`` builds its views in ``build/handoff_4_0``, with
the files of the table above and the 1.0 GHz constraints. The partition is
91.422 x 65.340 um, with 81-bit ``in_ctrl`` and ``out_ctrl`` buses.

==============================  =====  ========================  ========================
pins                            edge   release 2.1 (um)          release 4.0 (um)
==============================  =====  ========================  ========================
``mb_data[255:0]``              west   y 86.364 to 158.172       y 79.596 to 144.684
``mb_desc``, ``mb_valid``,      west   y 74.412 to 86.124        y 67.692 to 79.404
``mb_ready``, ``clk``,
``rst_n``
``mb_data[511:256]``            west   y 2.364 to 74.172         y 2.412 to 67.500
``lr_valid``, ``lr_data``       north  x 2.268 to 20.796         x 2.316 to 22.716
``tx_data[255:0]``              east   y 86.364 to 158.172       y 79.596 to 144.684
``tx_desc``, ``tx_valid``,      east   y 74.412 to 86.124        y 67.692 to 79.404
``tx_credit``
``tx_data[511:256]``            east   y 2.364 to 74.172         y 2.412 to 67.500
``scan_en``, ``scan_in``,       south  x 2.556 to 366.156        x 2.604 to 336.252
``scan_out``
==============================  =====  ========================  ========================

The clock enters on the west edge at the spine, as before. On the routed
layout the slices' register mean lies 9.0 to 10.7 ps after the top's at SS
and 1.3 to 3.3 ps after it at FF (run 50 and its own checks), and the clock
slew at the register pins is at most 52.6 ps at TT.

The grid is release 2.0's, and the bumps follow the new die:
``signoff/irrawaddy_fec_4_0_bumps.toml`` lists their places
(``make bumps-4-0`` writes it from the power-grid stage). The workload takes
362 mW at TT, and the static drop is 1.18 % on VDD and 1.40 % on VSS at the
top and 0.48 % on VDD and 0.46 % on VSS in a slice, estimates as before.

The MAC must advertise at least 64 (8 + 1) + L = 576 + L credits, 590 for a
MAC that returns a credit one cycle after it takes a beat (L = 14).

Power recovery, release 4.1
---------------------------

Release 4.1 is a drop-in for release 4.0: the same ports, pins, pin order,
layers, outline and timing at both levels (both abstracts equal release
4.0's pin by pin), the same function at every port, and the same grid and
bumps (``signoff/irrawaddy_fec_4_0_bumps.toml``). ``make handoff-4-1``
builds its views in ``build/handoff_4_1``. Inside, the slices' multipliers
stay still on drain beats and in rows at or above R, and the top's
configuration registers, loss averages and chain coefficients are clocked
only when they take a value (the document *Interface*, section *Clock
gating*); in mode ``shift`` every gated register is clocked through its
test enable on ``scan_en``.

The block's power at TT on the routed netlists, with R set by
configuration and full windows at one beat a cycle (``make
power-by-r-4-1``, estimates, since the SRAM model is typical-only):

=====================  ==========  ==========  ==========  ==========  ==========
R                      0           2           4           8           no beat
=====================  ==========  ==========  ==========  ==========  ==========
block (mW)             42.4        133.0       213.4       350.5       20.0
of it in the macros    8.3         90.0        162.5       286.6       8.3
release 4.0 (mW)       63.8        148.6       224.1       352.6       21.9
=====================  ==========  ==========  ==========  ==========  ==========

Sign-off's figure, 352.8 mW, takes each slice at its own bench's power
(43.1 mW); the grid is sized for the macros' Liberty with both clocks
running, above all of these. The static drop is 1.15 % on VDD and 1.37 % on
VSS at the top and 0.48 % and 0.46 % in a slice. On the routed layout the
slices' registers come 5 to 7 ps after the top's at SS, and those of
``u_slice_n0`` and ``u_slice_s0``, whose clock buffer also drives the top's
three gates, 20 to 22 ps after; at FF within 1 ps, and 8 to 10 ps for
column 0. Clock pins see at most 40.5 ps of slew at TT.

Loss reports of inactive paths, release 4.2
-------------------------------------------

Release 4.2 changes one rule at the ports: a loss report whose path is not
active (bit p of ``PATH_MASK`` is 0) is dropped, and the path's average
keeps its value until the path is enabled again (the document *Interface*,
sections *Loss reports* and *Requests that meet on one resource*). A report
taken in the cycle in which a ``PATH_MASK`` write is accepted sees the old
mask, and one taken a cycle later the new one, as for ``LOSS_SHIFT``. The
receive pipeline may therefore keep reporting every path at its interval:
a masked path no longer climbs to the maximum while it is off, and the
firmware can enable it again without a burst of repair packets. Nothing
else changes at the ports, and a system that never masks a path sees
release 4.1's behaviour.

Release 4.2 is release 4.1's top changed in metal alone, with release 4.1's
slice, so its cells, pins, pin order, outline, grid and bumps are release
4.1's, and the top's abstract equals release 4.1's pin by pin. Only the
masks M1 to M4 and V1 to V3 of the top differ; ``make handoff-4-2`` builds
the views in ``build/handoff_4_2`` with ``masks.txt``, the per-layer
comparison of both tops' GDS with the slices merged. The change took 23 of
the west region's spares, which leaves 52 AOI22 and OAI22 there against the
floor of 50, so the next change in metal must be small or lie elsewhere.
Setup at SS is +39.0 ps at the top (+27 ps flat) and hold at FF +8.0 ps, and
the power at TT is 352.8 mW as in release 4.1.

New base, release 5.0
---------------------

Release 5.0 is a drop-in for release 4.2. Its function at the ports is
release 4.2's, loss reports of inactive paths dropped included, and its top
keeps release 4.2's outline, ports, pins, pin order, grid and bumps; the
top's abstract equals release 4.2's pin by pin (``make
release-5-0-lef-drop-in``). ``make handoff-5-0`` builds the views in
``build/handoff_5_0``. Every mask differs from release 4.2's, since both
levels are laid out anew.

Inside, the slice keeps its outline and port names but its edge pins move:
the lowest 20 bits of each lane stand below the north band and the other
pins lower than before, each input level with its output twin, so the
buses between slices stay straight. The slice is an internal partition, and
only the top's own pins face the chip. Every spare flop of both levels
takes an ungated clock, the west region holds 64 spare flops and 128 AOI22
and OAI22, enough for two changes of release 1.1's size above release
2.0's floor or one of each kind made so far, and the slices' clock pins lie
within 1.3 ps of each other. Setup at SS is +56.4 ps at the top (+57 ps
flat), +73.0 ps in the slice, hold at FF +3.9 ps at the top, and the power
at TT is 352.0 mW.
