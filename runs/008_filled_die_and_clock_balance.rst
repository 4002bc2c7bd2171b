Filled die, clocks balanced across the levels, and port hold budgets
====================================================================

The layouts of 7de912c passed sign-off at both levels, but the die was a
third empty, the slices' registers were clocked 78 ps after the top's at SS,
flat timing missed hold at FF by 0.7 ps on five outputs, and each slice
carried about 640 hold buffers. Runs 12 and 13 are the whole sign-off runs of
the rebuilt slice and top.

Empty die
---------

The ten macros stood in one band of five pairs, so the slice was 131.1 um wide
and 54.8 um high, and the 3:1 die that four columns set was 597.8 x 199.3 um,
of which the two rows and the spine took 121.5 um of height. The slice now has
three pairs centred along its north edge and one pair at each end of its south
edge, flipped so that all data pins open onto the logic between the bands,
and its shape solves 4 w + 73 = 3 (2 h + 16) at 53 % (document *Plan*, section
*Floorplan*). The first global route overflowed by one track at six gcell
edges over the south pairs' inner macros, where the wires from their channels
cross on M6; with a 10 % routing reserve in place of 15 % it had no overflow
and the detailed router left no violation.

Clocks between the levels
-------------------------

The top's tree had balanced the slices' clock pins by the clock-tree paths of
their views, whose minimum is the SRAM branch, which is meant to lead. The
slices' registers came out late by 78 ps at SS and 44 ps at FF, so the flat
run's port reference, the mean over all 11,847 registers, lay far from the
top's own. The slices' pins now hang on a buffer of their own a stage ahead of
each leaf, and the CTS stage adds delay stages in front of the leaves until
the top's register mean meets the slices' register mean, read from the
slice's views step:

.. code-block:: text

   before slow: top registers 453.4 ps, slice registers 520.7 ps, slices +67.3 ps
   balance stage 0: BUFx4_ASAP7_75t_R in front of the leaves, slices +31.0 ps from the top
   balance stage 1: BUFx24_ASAP7_75t_R in front of the leaves, slices -0.0 ps from the top
   balanced fast: top registers 312.2 ps, slice registers 306.3 ps, slices -5.9 ps

Inside the slice the register tree had two BUFx24 stages at its root so that
the SRAM clocks lead; the SRAM branch is now built of SLVT gates and buffers
and leads by 94 ps at SS with no stage in front of the registers, whose mean
latency fell from 267 to 185 ps at SS (the views' figure, without the port's
driver).

Skew between the levels, the slices' register mean less the top's, from
``make port-clocks`` on the routed netlists with the sign-off parasitics:

=======  ================  ================
corner   7de912c (ps)      run 13 (ps)
=======  ================  ================
SS       +75.9 to +80.9    +8.7 to +12.6
TT       +54.4 to +59.4    +0.7 to +4.3
FF       +41.6 to +46.3    -3.2 to 0.0
=======  ================  ================

The balance is set at SS on placement estimates; the routed SS figure is
about 10 ps off it, within the 13 ps that the port budgets allow (document
*Plan*, section *Partition budgets*), and FF, where hold binds, is within
3 ps.

Hold buffers at the slice's ports
---------------------------------

The slice's inputs had a minimum budget of 0 ps against a register latency of
about 270 ps, so hold repair delayed every ``in_`` path. Its ``out_`` pins are
now held to change at least 30 ps plus the hold uncertainty after the mean
clock arrival, which the clock-to-output of its registers gives at FF with
about 15 ps to spare, and its ``in_`` pins and ``rst_n`` are taken to change
no earlier than 25 ps after it. The routed slice has 373 hold buffers in
place of 637, about 140 of them on inputs, 90 on outputs and 100 on scan
chains. The top has more (2,373 against 1,906), because its own registers now
wait for the slices' and every top port path needs more delay for its hold.

Before and after
----------------

=================================  ====================  ====================
figure                             7de912c (runs 9, 11)  runs 12, 13
=================================  ====================  ====================
slice                              131.1 x 54.8 um       102.0 x 72.1 um
slice area                         7,186 um2             7,354 um2
die                                597.8 x 199.3 um      481.1 x 160.4 um
die area (goal 80,000 um2)         119,114 um2           77,165 um2
slice setup SS / hold FF           +80.6 / +11.7 ps      +93.6 / +10.4 ps
top setup SS / hold FF             +71.9 / +14.8 ps      +71.9 / +8.2 ps
flat setup SS / hold FF, func      +9 / -0.7 ps          +67 / +7 ps
flat setup SS / hold FF, shift     not recorded          +4,408 / +7 ps
IR drop, slice / top               0.41 / 1.16 %         0.45 / 1.18 %
cells, all levels                  107,421               107,478
hold buffers, slice / top          637 / 1,906           373 / 2,373
power (workload)                   334.3 mW              334.5 mW
lanes, north chain, top wire       14,840 um             25,208 um
lanes, longest bit, both chains    521 um                725 um
descriptor spine, top wire         33,534 um             27,150 um
mb_data / tx_data, top wire        10,362 / 4,091 um     11,527 / 3,919 um
=================================  ====================  ====================

The lanes are longer at the top because the slice's edge pins now span 42 um
of its height rather than 26 um, and the hops between columns run between
them; every lane still meets setup with 194 ps at SS (document *Bus plan*).
The top's hold at FF fell from +14.8 to +8.2 ps with its hold margin
unchanged at 15 ps: the flow repairs on estimates, and the routed slack sits
below the margin.

Run 14 signed the slice off with its own bench (record 005), whose workload
gives the slice 45.4 mW in place of 40.7 mW. The top counts each slice with
its own run's power, so the top's power rose to 372.2 mW and its IR drop to
1.32 %; the figure was recorded from a power run on the same layouts.

Not done: the SRAM branch's lead is still set by a target at SS, and the
slice's register tree was not made shallower than the tree builder gives.
