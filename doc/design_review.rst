Design review
=============

The plan was reviewed against the requirement before design work, by
reviewers who had no part in it, and again after a second reading of the plan.
Each finding below is a case that failed on the plan as first written. The fix
is in the specification (documents *Plan* and *Interface*) and the RTL, and the
last column names the bench run or layout run that shows it. Bench runs are
named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Full window at R = 8 with ``mb_valid`` always high: the window counters
       sat at the issue stage, so ``mb_ready`` stayed high one cycle too long
       and the next window's first beat waited 512 drain cycles in the west
       port, 521 cycles from west to east.
     - serious
     - Beats and blocks are counted at admission. ``mb_ready`` falls in the
       cycle after a window's last beat is accepted and rises so that the next
       window follows the drain without a gap. End of message is read on the
       first beat of a block.
     - ``workload`` and ``windows``: ``passthrough_cycles`` measured on every
       beat, including the first beat after each drain and after a short
       window.
   * - R2
     - A 400G MAC returns 0.78 credits a cycle. With one credit left at a
       window's last beat the drain had about 112 empty slots, and a beat
       admitted during a credit pause waited past the latency limit.
     - serious
     - A beat is accepted only with its credit held, and a window's last beat
       only with 1 + 64 R credits held. The MAC's minimum advertisement is
       specified.
     - ``credits_400g``: bursty credits at the 400G average, repair start,
       drain gaps and latency checked on every window.
   * - R3
     - Counting both end cycles, nine registers are 10 cycles and three more
       stations would make 13, over the limit of 12.
     - serious
     - At most two stations may be added by layout. ``passthrough_cycles``
       counts both end cycles.
     - ``workload`` on RTL and on the routed netlist, against the limit of 12.
   * - R4
     - ``rst_n`` reached the east region about 6 cycles after the west, so
       credits returned as the MAC left reset were lost in east registers that
       were still in reset.
     - serious
     - A balanced reset tree of four registers to every register. The first
       cycle in which ``tx_credit`` counts is specified (H + 4).
     - ``reset_sweep``: a credit in cycle H + 4 counts and one in H + 3 is
       dropped.
   * - R5
     - An idle block holding all credits is reset alone: the credit count
       clears, the MAC has nothing to return, and the block never sends again.
     - serious
     - ``rst_n`` resets the whole transmit path. The MAC advertises again and
       the message buffer restarts at a message boundary.
     - ``reset_random``: resets in mid-traffic and mid-drain, followed by
       full-rate traffic whose repair packets are checked.
   * - R6
     - ``rst_n`` low at the end of cycle T: ``mb_ready`` for T + 1 was computed
       without the reset, so a beat was accepted at the edge that cleared the
       west port.
     - serious
     - ``mb_ready`` is cleared from the ``rst_n`` pin itself, low from T + 1.
     - ``reset_sweep``: reset asserted in each cycle of a transfer, no beat
       accepted once reset applies.
   * - R7
     - In mode ``shift`` the ICG's test enable is held high and the timer
       passes no clock through it, so the flow repaired no shift hold at the
       gated registers.
     - serious
     - The flow's SDC leaves ``scan_en`` free. Mode ``func`` holds it at 0 by
       case analysis, and mode ``shift`` times it at the 10 ns period.
     - Sign-off hold in mode ``shift`` at FF at both levels, and the scan shift
       simulation.
   * - R8
     - ``fakeregfile_64x64`` has all 208 signal pins on one 28 um side. Turned
       to face the logic, eight macros need 224 um of a 105 um slice.
     - serious
     - Upright macros in mirrored pairs sharing a pin channel of about 9.5 um.
       The slice width follows ``N_ROWS`` / 2 pairs.
     - Slice placement and global route with no overflow at the SRAM
       channels, with the layout picture.
   * - R9
     - The macro's Liberty charges 1.345 pJ on every edge of ``rclk`` and
       ``wclk``: 5.4 mW a macro at 1 GHz against the requirement's 2 mW.
     - serious
     - Each macro clock is gated by its enable. The grid is sized from the
       Liberty figure.
     - Sign-off power and ir at both levels.
   * - R10
     - SRAM inputs need 50 ps of hold at every corner: about five delay
       buffers an input, some 3,100 a slice.
     - serious
     - The SRAM clock pins are taken about 60 ps ahead of the register tree.
     - Slice hold at FF, with the hold-buffer count in the run records.
   * - R11
     - The IR split named no feeds, and point feeds read more than twice the
       drop of pad-sized feeds.
     - minor
     - Bumps on M9 at 40 um or less per rail over the SRAM bands, given to
       sign-off as pad-sized feeds.
     - Sign-off ir at the top.
   * - R12
     - 25 + 4 x 105 + 3 x 12 + 12 = 493 um, not 485.
     - minor
     - The die is derived from its parts in the floorplan script, which prints
       the sum.
     - Top floorplan stage log.
   * - R13
     - S2 held neither the first-block flag nor the repair count, so the write
       select and row enables could not be formed.
     - minor
     - Both are in S2.
     - ``workload`` (first block, R = 8) and ``windows`` (R = 0, partial R and
       R = ``N_ROWS``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - R = 2. A message of 20 blocks loses block 19, and a message of the same
       20 blocks plus a zero block 20 loses blocks 19 and 20. The receiver sees
       identical packets in both cases and cannot tell the window's length.
     - serious
     - Every repair beat carries the window's block count minus 1 in
       ``tx_desc[38:34]``. The reference decoder learns the count only from
       received packets.
     - ``windows`` and ``vectors`` check the field on every repair beat, and the reference
       model's self-check decodes both messages.
   * - S2
     - R = 8 and a MAC that starts a frame only when it is complete, at the
       plan's 64 ``N_ROWS`` + 1 + L credits: 63 beats of the last block wait in
       the MAC, the block holds fewer than 513 credits for beat 63, and both
       sides wait for ever.
     - serious
     - The mandatory minimum advertisement is 64 (``N_ROWS`` + 1) + L.
     - ``packet_mac``: a packet-holding MAC at exactly that advertisement.
   * - S3
     - A configuration beat in cycle c raises the repair minimum and a window
       starts in c + 1. The new value has not reached the selector, so the
       window is sent with the old R.
     - serious
     - Configuration applies to every packet accepted after it. ``mb_ready``
       is low for three cycles after a configuration beat.
     - ``config``: a configuration beat directly before a window's first beat.

Floorplan review
----------------

The floorplan was redesigned so that the slice rows fill the 3:1 die (document
*Plan*, section *Floorplan*). One reviewer who had no part in it got the
requirement and the revised section, and worked the cases below through it
with the kit's views. The reviewer also found sound: the read, XOR and write
path through each macro at SS (more than 500 ps of slack with the wire lengths
of either band), the drain select to the output register, the edge pins'
share of the M4 and M6 tracks (20 % and 31 %), the lanes over the north band
on M6, the top's bus lengths against the pass-through limit, and the die
equation.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Each pair's keep-out counted apart (three north pairs of 28.38 x
       29.08 um, two south pairs of 27.30 x 29.09 um) leaves 3,291 um2 of
       logic, 55.0 % at start.
     - serious
     - None needed: the north pairs stand 0.16 um apart, so their keep-outs
       overlap, and the floorplan sizes the slice on their union. The start
       utilization is measured on the placed floorplan over the rows outside
       the keep-outs and channels.
     - Slice floorplan check (53.2 %) and ``make utilization`` (53.1 %).
   * - F2
     - With the planned row heights the slice's edge pins miss the top's M4
       tracks by up to 18 nm in the mirrored row, and no y puts both M4 and
       M6 pins on track with the kit's M6 offset.
     - serious
     - Both levels start their M6 tracks on the M4 offset (12 nm), and the top
       places each row where its pins land on track, a few nanometres off the
       planned height; the top's pins follow the rows as placed.
     - Top floorplan check: every slice pin on the top's tracks in both rows;
       routed top with no router violation.
   * - F3
     - A north channel mouth carries 256 data, 24 address, 8 control and 128
       write-mask tie nets, 416 against about 460 vertical tracks.
     - serious
     - The tie cells and the SRAM clock gates stand in the channel beside
       their pins, which the plan now states, so the mouth carries the data,
       address and control nets only (about 63 %).
     - Slice global route with no overflow, and detailed route with no
       violation (run 12).
   * - F4
     - The plan put the addresses at the north edge. They are 14.7 to 16.9 um
       up the pin side, and the north edge has 0.89 um above the band, less
       than a keep-out, so no cell stands there.
     - minor
     - The pin order is given as in the macro's LEF, and the gates stand in
       the channel beside the clock pins.
     - Plan text.
   * - F5
     - Macros on whole rows put their pins on M4 tracks only every 2.16 um,
       and a 9.5 um channel puts the second macro off the site grid.
     - minor
     - Macros are placed exactly, off the site grid, with their origin on the
       M4 pitch; the 0.89 um strip above the north band and the sites beside
       the macros lie inside the keep-outs.
     - Slice floorplan check (macros legal, pins on tracks) and sign-off
       ``placement`` and ``macros``.
   * - F6
     - The section's sums did not close: 2 x 72.1 + 11.9 + 2 x 2.2 is 160.5,
       and 481.1 x 160.4 is 77,168.
     - minor
     - The plan quotes the floorplan scripts' exact terms.
     - Plan text, from the floorplan logs of run 12 and 13.
   * - F7
     - With a lane through all three slice stages in every slice, the chain
       would take 14 cycles.
     - minor
     - None needed: each lane passes six registers over the four slices, as
       the plan's Data path states; the section now refers to it.
     - ``make routed-latency``: 10 cycles on the routed netlists.
   * - F8
     - At the macros' Liberty power (about 5.9 mW a macro with both clocks
       running) an M5 strap at one end of a macro's supply bar drops about
       10 mV, and the channel rows float unless a strap crosses them.
     - minor
     - M5 straps every 2.64 um cross every macro and channel, and each pair
       is moved by whole sites until no strap ends on a supply bar. The macro
       clocks are gated, so the workload's power is below the Liberty figure.
     - Sign-off ``ir`` at both levels (run 12 and 13).

Closure findings
----------------

After both levels first passed sign-off, the layouts and their runs were read
again against the requirement and the plan. These findings were fixed at
their cause; runs/008 holds the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The slice of 131.1 x 54.8 um set a 3:1 die of 597.8 x 199.3 um whose
       rows and spine took 121.5 um of its height: 37 % of the die was empty
       (119,114 um2 against a goal of 80,000).
     - serious
     - Two macro bands and a slice shaped by 4 w + 73 = 3 (2 h + 16) at 53 %
       (Plan, Floorplan); the floorplan review above.
     - Sign-off ``goals`` at both levels (77,165 um2), top floorplan check,
       runs 15 to 18.
   * - C2
     - The top's tree balanced the slices' clock pins by their views'
       clock-tree paths, so the slices' registers were clocked 78 ps after the
       top's at SS, and flat timing missed hold by 0.7 ps at five outputs.
     - serious
     - The slices hang a stage ahead of the leaves and delay stages bring the
       two register means together, with the slice's register latency from its
       views step (Plan, Clocking); the port reference is stated in the
       document *Interface*, section *Port timing*.
     - ``make port-clocks`` at SS, TT and FF, and flat timing in both modes
       at SS and FF (hold +7 ps).
   * - C3
     - The slice's inputs had a minimum budget of 0 ps against a register
       latency of about 270 ps, so each slice carried about 640 hold buffers.
     - minor
     - Minimum budgets from what drives the pins (Plan, Partition budgets).
     - Slice sign-off ``sdc`` and ``slack`` (373 hold buffers), flat timing
       across slice edges (hold +30 ps at FF).
   * - C4
     - The flow's 10-cycle multicycle on ``scan_en`` had no proof or
       assertion, and both sign-off modes held ``scan_en`` by case analysis,
       so no signed-off constraint stood behind it.
     - minor
     - Mode ``shift`` times ``scan_en`` at 10 ns; the tester's rule is in the
       document *Integration notes*, section *Test*, and the scan shift
       simulation asserts it at every change.
     - Sign-off ``slack`` in mode ``shift`` at both levels, ``make scan-sim``.
   * - C5
     - No own check held the placed top's pin edges and layers, slice rows,
       channels, outline or halos.
     - minor
     - A floorplan check of the top, run after its placement, in
       ``make checks`` and in CI.
     - Top floorplan check; bad DEFs with a moved slice, a pin on the wrong
       edge or layer, or a 2.97:1 die each failed it.
   * - C6
     - The slice's mutant score needed an extra bench, which a release does
       not count (25 of 30 with the top bench alone). A watcher in the top
       bench cannot be used: sign-off rejects a bench that reaches inside the
       design.
     - minor
     - The slice bench, which predicts every slice output in every cycle, is
       the slice's own bench (runs/005).
     - Slice ``mutants`` at release: 27 of 30 and 15 of 20 (run 17).

Release 1.1 review
------------------

The section *Release 1.1* of the plan was reviewed by a reviewer who had no
part in it and got only the requirement, the change request and that section.
The reviewer worked the listed cases through the RTL change (a window closed by
its 32nd block that carries the end-of-message mark, a configuration beat after
a window's last data beat, R = 0 then R > 0, a reset before and during a drain,
back-to-back windows) and found them right. The findings below are the faults
that the reviewer showed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A 2:1 multiplexer cannot give 0 in idle cycles as release 1.0's NOR2
       did, and the new registers have no reset, so ``tx_desc[33]`` and
       ``[63:40]`` would be unknown after reset and later hold an old tag.
     - none
     - No fault: the east port holds ``tx_desc`` at zero whenever
       ``tx_valid`` is low (*Interface*, *East output*), and a drain, the
       only reader of the new registers, follows only the window close that
       loads them. The plan now says so.
     - Bench check of zero ``tx_desc`` with ``tx_valid`` low in every cycle of
       every run; four-state reset run on the patched RTL (0 errors).
   * - E2
     - The bound on ``nets_rerouted`` (160) lay below the sum of its own
       derivation (185), and the router also reroutes neighbours of changed
       nets: sign-off counted 207.
     - minor
     - Bound derived again from the categories that sign-off counts (new,
       removed and rerouted nets) with one neighbour for each changed
       released net: 350.
     - ECO sign-off ``goals``.
   * - E3
     - The bounds were upper limits only, so an ECO that skipped the removal
       of dead logic passed; hold buffers on the 26 changed scan links were
       not counted.
     - minor
     - ``cells_removed`` is exactly 29, ``cells_added`` at least 79 and at
       most 155 with the scan links counted. Fill is not counted by sign-off
       (29 removed in the run, none of them fill).
     - ECO sign-off ``goals``.
   * - E4
     - Random patterns only sample the compare, and with logic unfrozen no
       check held the rest of the top to release 1.0.
     - minor
     - ``logic`` is frozen, with the 51 changed registers listed, so every
       other register keeps release 1.0's next state; the equivalence checks
       hold the netlist to the patched RTL.
     - ECO sign-off ``frozen`` (logic, 51 changes allowed) and ``equiv``,
       ``rtl``.
   * - E5
     - New sinks on released clock leaves delay released registers that
       cannot be repaired, and the top's hold at the fast corner was only
       +8.2 ps.
     - minor
     - Clock leaves with less than 15 ps of hold slack at a released register
       are passed over, and repair never touches a clock net. Sign-off hold
       fell from +8.2 to +7.4 ps on ``mb_data[285]``, because the port
       budgets' reference, the mean clock arrival, moved 0.8 ps later with
       the new registers.
     - ECO sign-off ``slack`` and ``clocks``; flat timing on the ECO layout.
   * - E6
     - The spare-cell share of a metal-only ECO (0.4 %) was not the share of
       any stated cell count.
     - minor
     - 79 spare cells against the top's 16,958 placed cells, 0.47 %.
     - Plan, *Release 1.1*.
   * - E7
     - The plan did not show that the ECO leaves release 1.0's database
       untouched, so release 1.0's figures could be lost.
     - serious
     - The ECO reads release 1.0's database, netlist and parasitics and writes
       only to a build folder of its own; release 1.0's sign-off and hand-off
       read their own files. The plan says so.
     - ``make signoff`` from a clean checkout: release 1.0 and release 1.1
       each signed off in the same run.

Release 2.0 review
------------------

The section *Release 2.0* of the plan was reviewed by a reviewer who had no
part in it and got only the change request and that section. The reviewer
worked a register at the worst place that the spare grid allows, a change of
release 1.1's size built from the west region's groups, the minimum-budget
derivation and the input paths' hold need, and each frozen item against the
new flow. The spare flops' clocking and scan choice, the chain-end spares of
the slice, the top's logic left unfrozen, the exception for the product
registers and the hold table's totals were found right.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - F1
     - A group stands at the register nearest its square's middle, which
       bounds a register's distance to it only by the square's width plus
       height: 40 um in the slice and 48 um at the top, over the 30 um bar.
     - serious
     - The plan states the rule's bound and that the bar is held by
       measurement, not by the rule: the placed-design checks measure every
       register's distance to a spare of each kind and fail above 30 um. The
       farthest is 18.3 um in the slice and 19.5 um at the top.
     - Spare spread items of the slice's checks after global placement and
       placement and of the top's check after placement and routing;
       ``make spares-check-fails`` (247 registers over the bar without the
       slice's west third).
   * - F2
     - A change of release 1.1's size takes 13 of the west region's 14
       groups, the farthest about 48 um from the change, and leaves no room
       for a second such change there.
     - serious
     - Not changed: the request sizes the spares from one change of release
       1.1's size, which fits. The plan says that it takes 13 groups with
       wires of up to about 48 um, and that a second change of that size would
       use the spine's groups.
     - Top floorplan check, item "spares in the west region" (28 flops, 56
       multiplexer gates, 14 buffers; at least 25, 50 and 4).
   * - F3
     - The hold-buffer count leaves out the input port buffers that became
       delay cells, and 523 buffers for "one for nearly every input" did not
       match the reviewer's 470 inputs.
     - serious
     - The message-buffer group has 577 inputs. Every input has exactly one
       port buffer in both releases, which the electrical rules need, so a
       delay cell in that place adds no cell. The count and the record give
       the 556 port delay cells apart (release 1.1 had 196). On those paths
       release 1.1 had 1,988 cells and release 2.0 has 1,120.
     - ``make release-2-0-hold-buffers`` (prints both counts, fails above
       1,000; fails on release 1.1's top with 2,374).
   * - F4
     - The budget derivation took the skew of both sides' port registers,
       53 - 100 ps, where only the driving register's 50 ps counts against
       the receiving block's mean: 53 - 50 = +3 ps.
     - serious
     - Derivation corrected in the plan and the integration notes: +3 ps
       before any difference between the two blocks' means, so no positive
       budget is promised for any port group, which is also what the
       specification's limits hold at the top.
     - Sign-off ``sdc`` (minimum input delay at most 0 ps); the trial with
       20 ps failed it (runs/011). A flat run with the neighbour's register
       50 ps early was not run.
   * - F5
     - The hold need of the message-buffer inputs, 20 + 15 + 15 ps, did not
       add up to the 55 ps stated.
     - minor
     - The plan quotes release 1.1's sign-off path instead: reference 269 ps
       early, capture 318 ps late, 63 ps needed with hold time and
       uncertainty, 15 ps from the port buffer.
     - Record runs/011, section *Hold buffers of release 1.1*.
   * - F6
     - A margin of 5 ps less a 2 to 3 ps difference cannot give -0.8 ps.
     - minor
     - With a margin of 5 ps the flow's repair had stopped at +1.6 ps on four
       inputs, not at 5 ps, and sign-off read 2.4 ps less. The plan says so.
       With a margin of 8 ps the flow ends at +8.1 ps.
     - Runs 28 and 29, hold at FF.
   * - F7
     - The group table lists 15 cells and a further tie cell, 16, which
       would give 288, 224 and 320 spares.
     - minor
     - The tie cell that holds a group's inputs is in use and is not a
       spare. The plan says that a group is 15 spares and 16 cells.
     - Spare count item of both checks, which leaves out ``*_tie``.
   * - F8
     - The spare flops lengthen the scan chains, so the integrator's test
       patterns change, against "the integrator sees no change".
     - minor
     - The plan limits that sentence to the budgets, and the integration
       notes give the chain lengths and say that patterns must come from
       release 2.0's netlists.
     - Scan shift simulation of release 2.0 through all 32 chains (longest
       395 flops).
   * - F9
     - The groups that keep 12 to 62 buffers were not explained by their
       paths.
     - minor
     - The plan gives each group's cause: inputs at the mean arrival with
       buffer port cells (loss reports, reset, scan inputs), and launches
       across leaf buffers of the west region's tree, whose sinks spread over
       about 50 ps at FF (register to register, scan links). No cap a group
       was added; the total is capped.
     - ``make release-2-0-hold-buffers``.

Release 2.1 review
------------------

The section *Release 2.1* of the plan was reviewed by a reviewer who had no
part in it and got only the change request and that section. The reviewer
worked a spare kind that runs out near the change, the weakest drivers of the
new and changed nets, the ways the router or a repair could still touch a
mask, the port register's clock, reset and mid-drain behaviour, the hold
margins against the flow-to-sign-off gap, the ``nets_rerouted`` bound and the
spares left. Four findings concerned whether the seven gates give the
specification's bit; they are settled by the routed top's equivalence to the
patched RTL, whose bench checks the bit on every beat.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - F1
     - The decode has no input that says a beat is issued, so after a drain
       with R = 1 the bit could be 1 on idle cycles, and ``tx_desc[39]`` 1
       while ``tx_valid`` is low.
     - serious
     - No fix: the issue stage and the stations carry bit 39 like every other
       field, and the east port's register clears the whole descriptor while
       ``tx_valid`` is low, through the same gate as in release 2.0. The plan
       now says so.
     - The bench fails on ``tx_desc[39]`` 1 while ``tx_valid`` is low in every
       run (a copy that held the mark through idle cycles failed all runs);
       ``make release-2-1-routed-latency`` runs ``last_packet`` and three
       other runs on the routed netlist; equivalence of the routed top.
   * - F2
     - ``beat_valid`` might also be set by configuration beats or a held
       next-window beat, so the last repair packet could lose its mark.
     - serious
     - No fix: the RTL sets ``beat_valid`` for accepted data beats only, and a
       configuration beat is not accepted during a drain (*Interface*,
       requests that meet on one resource). The layout reads the same
       register.
     - ``last_packet`` run (back-to-back windows, R changed by configuration
       beats between windows) on the RTL and on the routed netlist;
       equivalence.
   * - F3
     - Which window's R ``count_zero`` reads is not shown; a change of R
       between windows could mark none or two packets.
     - serious
     - No fix: ``count_zero`` is the R = 0 test of the closing beat's own
       repair count, the value that the drain latches; the equivalence proof
       and sign-off's ``rtl`` check pair it with the RTL's
       ``beat_repair_count == 0``.
     - ``last_packet`` run, R = 0 then R > 0 and R changed between windows,
       with the bench's one-mark-per-window check; ``make
       irrawaddy_fec_2_1-equivalence``.
   * - F4
     - The plan does not claim the routed netlist equal to the RTL; the tap
       polarities of the full adders are asserted; ``retimed`` lets ``rtl``
       pass without pairing the port's driver.
     - serious
     - The plan now states the proof. The checker proves the routed top equal
       to the patched RTL with registers paired by behaviour, so the spare
       flop is paired with the RTL's ``tx_desc[39]``; sign-off's ``equiv``
       passes against the patched synthesis.
     - ``make irrawaddy_fec_2_1-equivalence`` (EQUIVALENT, 5 s); sign-off
       ``equiv`` and ``rtl``; ``make mapped-patch`` and
       ``mapped-patch-check-fails``.
   * - F5
     - Sharing a clock leaf does not fix the spare flop's arrival; setup at SS
       of its paths is not given.
     - moderate
     - The plan gives its arrival at SS (533.8 ps, 17.1 ps after the mean,
       within 0.2 ps of the latest port register). The leaf carries no clock
       gate.
     - ``make release-2-1-checks`` (port register clocks at SS, TT and FF,
       the spare flop counted); sign-off ``clocks`` and ``slack``; the flow's
       ``patch_paths.rpt``.
   * - F6
     - Reset: the new cone has no reset term, so ``tx_desc[39]`` could be X or
       1 after reset.
     - moderate
     - No fix: the east port clears the descriptor during reset as before, and
       the drain registers that the decode reads are reset or loaded before
       the first drain.
     - ``make release-2-1-xprop-sim`` (four-state reset run, no unknown on any
       output); ``reset_sweep``, ``reset_random`` and ``last_packet`` (resets
       in the drain).
   * - F7
     - The spare-selection rule is ambiguous (targets of gates picked before
       their inputs), the reach is not tied to the check's bar, and the
       script's behaviour when a kind runs out is not stated.
     - moderate
     - The plan now states the targets (the mean of the seven input drivers,
       the issue stage's register for the last gate), that reach is measured
       between cell centres as the check does, and that the stage stops with
       an error when no spare of a kind qualifies.
     - Top floorplan check on the routed top, spare spread (farthest register
       19.6 um); the stage's error path is in ``take_spare``.
   * - F8
     - No slew or capacitance is given for the weakest drivers (x1 NOR2 into
       19.9 um, the full adders' sums, the spare flop's QN).
     - moderate
     - No fix: sign-off's electrical check holds every net within the
       library's limits.
     - Sign-off ``electrical`` on ``irrawaddy_fec_2_1``.
   * - F9
     - Antenna repair, metal fill or a load on a net wired above M4 could
       still change cells or masks.
     - moderate
     - No repair step runs in the ECO; ASAP7 has no antenna rules and no metal
       fill in this flow (fill is cells, held by ``base_layers``). The stage
       gives no load to a net wired above M4, and the splice fails on one.
     - ``make gds-layers`` (only M1 to M4 and V1 to V3 differ) and
       ``gds-layers-check-fails``; sign-off ``frozen`` (``base_layers``,
       layers V4 to M9) and ``goals`` (0 cells added); the splice's checks.
   * - F10
     - The hold margins come from the worst paths only; new wires near the
       west port could couple onto a clock leaf.
     - moderate
     - No fix: hold is judged by sign-off itself on the patched layout, where
       the worst path is the same input as in release 2.0 at the same +2.8 ps;
       the plan's margins serve only to judge the flow's figure.
     - Sign-off ``slack`` at FF in both modes; flat timing (``make
       release-2-1-checks``).
   * - F11
     - The bound of 21 nets rests on one tie net per group.
     - minor
     - No fix: each group has one tie net, and the stage lists the 21 nets by
       name and reason.
     - Sign-off ``goals`` (``nets_rerouted`` 21, bound 21);
       ``touched_nets.txt`` of the stage.
   * - F12
     - The used spares are not under ``except``, which the request asks for.
     - minor
     - No fix: frozen logic names registers and outputs, and with the four
       items listed it reports no other difference.
     - Sign-off ``frozen`` and ``--release`` on ``irrawaddy_fec_2_1``.
   * - F13
     - The spares left are given by region totals, not by group near the
       next change; spare flops on the port's leaves are not counted.
     - minor
     - The plan now tabulates the groups around the descriptor builder and the
       east port, and counts 14 free spare flops on the port's leaves.
     - Top floorplan check; the stage's log of free spare flops.

Release 3.0 review
------------------

The section *Release 3.0* of the plan was reviewed by a reviewer who had no
part in it and got only the request for the grade and that section. The
reviewer worked through the classes that the budget leaves out, the Vt cap
on the multipliers, hold at FF after faster cells, the loss reports' 550 ps
at 909 ps, IR drop at the grade's power, the spares' drive at the new
period, the drop-in claim against both abstracts, and the settings that
steer a result (the start utilization, the 13 ps offset, the Vt swap of the
last stage and the redefined clock). Several findings asked for figures that
the record held and the section did not; the section now gives them, and
three findings changed it in substance (F5, F7, F15).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - F1
     - The minimum period of the slice's timing view (939.1 ps in release
       2.0) is a class of its own that no synthesis or sizing of the top
       removes, and no release 3.0 figure is given.
     - serious
     - The section now gives the grade's view: 861.3 ps at SS, so the top
       meets it by 47.7 ps. The figure is the slice's own clock pulse and
       tree, written into its view.
     - Sign-off ``slack`` of ``irrawaddy_fec_3_0`` (``min_period.rpt`` at
       SS, TT and FF, run 41); ``make fec_slice_3_0-views``.
   * - F2
     - The column at 909 ps is the column at 1,000 ps less 91 ps; half-cycle,
       multicycle, gating and recovery checks would lose other amounts, and
       some classes are left out without a rule.
     - serious
     - No fix: the column was timed at 909 ps (``make
       path-classes-slice_2_0_at_909`` and ``path-classes-top_2_1_at_909``),
       and it equals the other less 91 ps because every class is a
       full-cycle path. The design has one exception (the scan enable's
       multicycle, mode ``shift`` only) and no half-cycle path; gating,
       recovery and removal are in sign-off's ``slack``. The section now
       says which classes are left out and their figures.
     - ``make path-classes``; sign-off ``slack`` and ``exceptions`` (runs 39
       and 41).
   * - F3
     - The loss reports keep 909 - 550 - 30 = 329 ps inside the top, and no
       class shows their setup.
     - moderate
     - They are in the inputs' class, and at 909 ps they are the top's worst
       setup path: ``lr_data[13]`` into ``u_loss_estimator.report_sample[5]``
       at +46.5 ps, the sign-off figure. The section now names them.
     - ``make path-classes-top_3_0`` (``top_3_0_SS.tsv``); sign-off
       ``slack``; ``constrained`` finds no unconstrained endpoint.
   * - F4
     - SLVT in the slice more than doubled (about 410 to 913 cells) while
       leakage rose 0.8 %; the claim that it barely changes does not
       follow from the distance to the cap, and the multipliers' Vt is not
       shown.
     - moderate
     - Leakage at TT is the macros' (1.289 of 1.305 mW in both releases).
       The standard cells' leakage doubled, 7.5 to 15.9 uW, 13.6 uW of it
       in SLVT. The cap leaves 22 points of SLVT for later changes; the
       multiplier cones' own Vt mix was not tabulated.
     - Sign-off ``power`` (``instances.tsv``, runs 39 and 41); ``make
       vt-mix`` in ``release-3-0-checks``.
   * - F5
     - The section says the top's registers are level with the slices' at
       FF, yet the last stage counts inputs 13 ps earlier; the offset is
       not derived and flat hold fell to +2 ps.
     - serious
     - Fixed in the section: "level at FF" was the tree stage's estimate.
       On the routed layout the slices' registers are 15 to 18 ps ahead of
       the top's at FF, which puts flat timing's reference 13 ps before the
       top's own. Without the last stage flat hold read -0.3 ps (trial E),
       with it +2 ps.
     - ``make release-3-0-checks`` (port clocks at SS, TT and FF, flat timing
       at FF); record runs/013, trials E, H and I.
   * - F6
     - The clock moves under a data repair, the top's hold of +9.9 ps lies
       under its margin of 15 ps, the hold buffers stay at exactly 660, and
       the Vt swap lands on the top's worst setup class.
     - moderate
     - The 660 are counted anew and differ by group from release 2.0's (the
       section lists both). The repair aims at 15 ps on estimated wires
       before the changed nets are routed, and the ECO's detailed placement
       moves registers and their clock wires, which is why the margin is
       kept above the move. The six swapped buffers are data buffers of
       loss-report inputs; setup on that class is +46.5 ps after the swap.
     - ``make release-3-0-hold-buffers``; ``09_flat_hold.log`` lists the
       swapped cells; sign-off ``slack`` (run 41).
   * - F7
     - One stage is 31 ps at SS, so leaving it out cannot give 17 ps ahead
       from 10 ps behind, and an earlier capture clock costs input setup.
     - moderate
     - Fixed in the section, with the routed arrivals in place of the tree
       stage's estimate (the estimate is 40 ps short at SS). The section no
       longer credits the setup gain to a cause; two stages gave +19.9 ps in
       the flow and were not kept.
     - Port clocks of ``make release-3-0-checks``; record runs/013.
   * - F8
     - The drops rose in proportion to the power, as if scaled, and an
       average at TT hides the clock edge's drop.
     - minor
     - No fix: they are sign-off's static runs on the grade's layouts with
       the grade's power; the grid and the bumps are unchanged, so the
       static drop scales with the current. A dynamic drop is not judged.
     - Sign-off ``ir`` and ``power`` (runs 39 and 41).
   * - F9
     - A spare gate with 30 um of wire costs 70 to 84 ps as RVT at SS, more
       than the slack of several classes at 909 ps.
     - moderate
     - Not fixed: a metal-only change through a spare fits only paths with
       that slack. Release 2.1's change cost its paths 15 ps, and the
       grade's descriptor builder keeps +119.2 ps, so that change would fit
       again; the inputs (+46.5 ps) and the slice's inputs and multipliers
       (+55.8 and +59.0 ps) would not take one. No spare trial was run at
       909 ps. The top's spares rose to 585 because its registers fill 39
       squares of the grid, where release 2.0's filled 34.
     - Top floorplan check (585 spares, every register within 16.7 um);
       no run covers a change at 909 ps.
   * - F10
     - The drop-in claim is not backed in the section, and a comparison of
       size and pins misses obstructions, direction, use, antenna data,
       power pins and pin order.
     - serious
     - ``make lef-drop-in`` compares both abstracts with release 2.0's, which
       equal release 2.1's, and its failing copies move, rename and drop a
       pin and widen the size. It now also compares direction and use, with
       a copy whose input is an output. Obstructions and antenna data may
       differ in a new layout and are not compared; pin order and outline
       are held by sign-off's ``frozen``.
     - ``make lef-drop-in lef-drop-in-check-fails``; sign-off ``frozen``
       (runs 39 and 41).
   * - F11
     - That a redefined clock keeps its uncertainty, delays and exceptions
       is taken on trust, and other tools read an inlined copy.
     - moderate
     - No fix: checked in OpenSTA and in the layout tool on a one-register
       design before use (uncertainty of 30 ps and port delays of 600 ps
       kept at a period of 909 ps), and sign-off's ``sdc`` and
       ``constrained`` pass on the grade's files, with no unconstrained
       endpoint. The inlined copy is made by ``make`` from the two files.
     - Sign-off ``sdc``, ``constrained`` and ``exceptions`` (runs 39 and 41);
       the flat checks read the same files.
   * - F12
     - 52.85 % is chosen to hit an outline; the check tests the setting,
       and a 0.3 % change in area moves the outline again.
     - moderate
     - No fix: the placed-design check holds the outline itself to release
       2.0's floorplan, and the own utilization check measures 53.0 % over
       the logic rows. The section says the setting follows the cell area.
     - ``04_check_floorplan`` and ``05_check_floorplan`` of the slice;
       ``make utilization``; sign-off ``frozen``.
   * - F13
     - Keeping the slice's port budgets of 600 ps leaves 279 ps inside, and
       the slice's inputs set its worst figure for that reason.
     - minor
     - No fix: the budgets are the specification's derivation at the 1.0
       GHz grade, kept so that the top and the slice meet at the same split;
       flat timing keeps +84 ps across slice edges.
     - Flat timing in ``make release-3-0-checks``; sign-off ``slack`` of
       ``fec_slice_3_0``.
   * - F14
     - The repair that gave back the multipliers' slack in release 2.0 is
       kept; the cause is found but not removed.
     - moderate
     - No fix: the grade starts that repair from a synthesis at its own
       period and ends at +55.8 ps; the repair's trade of slack for area
       stays.
     - Sign-off ``slack`` of ``fec_slice_3_0`` (run 39); ``make
       path-classes-slice_3_0``.
   * - F15
     - Three classes miss, not two; the drain end is worst; the multipliers
       lost 28.9 ps; "tens of picoseconds" hides +5.9 and -4.1 ps.
     - minor
     - Fixed in the section.
     - ``make path-classes``.
   * - F16
     - Per-class figures at placement and global route, the synthesis
       estimate, the top's leakage, hold in mode ``shift``, clock slew,
       equivalence, routed latency and the earlier releases' hashes are
       not reported; the parasitics are read twice.
     - moderate
     - The section now gives the synthesis estimate, the top's leakage and
       the earlier releases' unchanged hashes; the record gives the own
       checks. Classes were judged on the routed layouts only. The SDC is
       read between two reads of the parasitics because a load set after
       them is timed wrongly until they are read again.
     - Record runs/013; ``make release-3-0-own-checks``.

Release 4.0 review
------------------

The section *Release 4.0* of the plan was reviewed by a reviewer who had no
part in it and got only the request for the eight-row part and that section.
The reviewer worked through the slice's height against the macros, the pins
of near and far instances in the new die, the top's logic in a lower west
region, the coefficient broadcast and control width at eight rows,
``REPAIR_MAX`` and threshold writes above row 7, the credit minimum, IR drop
in a smaller grid, the spares' distance, and flat hold at FF with the clock
balance as given. No finding changed a layout. Most asked for figures that
the record held and the section did not, and the section now gives them;
F3 and F10 changed what it claims.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - F1
     - At eight rows an index sized from the row count is 3 bits, so a write
       to ``THRESHOLD_8`` (0x18) or ``THRESHOLD_9`` (0x19) could land on row
       0 or 1 if the decode took the low bits of the address, and
       ``REPAIR_MAX`` of 9 to 15 could pass unclamped.
     - serious
     - None needed: the decoder compares the whole 8-bit address with 0x10 +
       i for each row that exists, and the selector clamps R to
       ``N_ROWS``. The section now reports the bench that shows both.
     - ``make eight-rows-sim``: ``threshold_rows_8_9`` (writes to 0x18 and
       0x19 change no R, at the worst loss with rows 0 to 7 at 0xFF R stays
       0), ``repair_max`` (``REPAIR_MAX`` 8 to 15 give R = 8); both fail on
       the ten-row RTL
   * - F2
     - The credit minimum and L are not given; a gate that used the written
       ``REPAIR_MAX`` of 15 would ask 1,024 credits and stall at 576 + L.
     - minor
     - The interface's section *Eight-row part* gives 576 + L, and the
       integration notes 590 for a MAC one cycle deep. The admission
       counts the window's R, which is clamped.
     - ``credit_minimum`` (576 + L = 592 with a MAC delay of 3: one beat a
       cycle, no drain gap), ``credit_below_minimum`` (575 credits: the
       last beat waits for ever), ``repair_max`` (``REPAIR_MAX`` = 15 gives
       R = 8)
   * - F3
     - The routed means lie 9.0 to 10.7 ps apart at SS, outside the tree
       stage's 5 ps, which a 27 ps step cannot reach; no step at FF is
       given, and the text gave 1.2 ps where the table gave 1.3 ps.
     - minor
     - The section now says that the 5 ps hold for the stage's estimate,
       that the routed means miss it by 4 to 6 ps at SS, and that the
       stage prints no step at FF; 1.2 ps is the stage's first estimate
       and 1.3 ps its figure after placing the tree.
     - port clocks in ``make release-4-0-checks`` (SS, TT, FF); flat timing
       at FF (+7 ps)
   * - F4
     - The flow's power estimate of 43.2 mW a slice lies under the measured
       44.2 mW, and the macro power's source is not stated.
     - minor
     - The 43.2 mW feed only the flow's own drop estimate at placement;
       sign-off's IR takes each slice's power from its views. The section
       now says that the macro power comes from the typical-only Liberty,
       so power and IR are estimates.
     - sign-off ``power`` and ``ir`` (runs 49, 50)
   * - F5
     - The die shrinks 16 % with 3 % less power, which predicts about
       1.53 % on VDD, yet VDD reads 1.18 %; no bump count is given.
     - minor
     - The section now gives the bumps (120 on VDD and 110 on VSS, against
       130 and 120). The difference between the rails was not analysed;
       both stay within the 2.0 % share, and with the scaled figure the sum
       with the slice's 0.48 % is 2.0 % of the 3 % limit.
     - sign-off ``ir`` (run 50); open: the VDD and VSS currents were not
       compared
   * - F6
     - The north corners lie up to 39 um from the middle of the slice, so
       the 30 um spare rule needs spares in each; the top's spares rose 32 %
       in less area.
     - minor
     - The spare stage puts a group in each grid square that holds a
       register, and the placed-design checks hold every register within
       30 um of each kind. The rise in count follows the squares that hold
       registers and was not analysed further.
     - placed-design checks of both levels: farthest register 20.0 um from
       a spare in the slice, 18.3 um at the top
   * - F7
     - The coefficient broadcast seems to be inside the 81-bit bundle, but
       the section lists both widths side by side.
     - minor
     - The section now says that the bundle holds 17 bits of beat control
       and the 64-bit broadcast.
     - slice floorplan check (674 lane and control pins), bus plan
   * - F8
     - The 53 % counts the four channels as keep-out; if cells may stand
       there, the start utilization is 38 %.
     - minor
     - The channels carry a soft placement blockage and take only the
       macros' pin cells; the section now says so. The definition is
       release 1.0's, and the check uses the same denominator.
     - ``make utilization`` (53.1 % over the logic rows outside the keep-outs
       and the channels)
   * - F9
     - The height is the bands plus a gap, not the bands alone, and 7.1 um
       is not a whole number of rows.
     - minor
     - The section now gives the bands (29.088 and 29.124 um) and the gap
       (7.128 um, 26 rows and a part); the floorplan stage solves the
       outline from the areas, not from a row count of the gap.
     - floorplan stage log (record runs/014)
   * - F10
     - The reserve was halved on every layer to clear one M6 spot, and the
       detailed route's result names no run.
     - minor
     - The section now says that the 5 % is a setting of release 4.0's
       slice alone and names run 47 (52 violations after the first pass,
       none at the end). The map shows M6 over the north band close to
       full; a change in metal that crosses the band there has little room,
       which is listed as a weakness.
     - run 47; ``make fec_slice_4_0-congestion``
   * - F11
     - Flat figures name no mode, and a flat +7 ps is consistent with the
       top's +5.4 ps only if the worst path is known.
     - minor
     - The section now gives both modes and the path: the top's worst hold
       is ``mb_data[273]`` into the west port, +5.4 ps in sign-off and +7 ps
       flat, where the reference is the mean over both levels, 1 to 2 ps
       later at FF.
     - ``make release-4-0-checks``: flat timing in both modes at SS and FF
   * - F12
     - Latency, ``last_packet``, the source rate, the benches, mutants,
       scan, the reset run and equivalence have no figure.
     - minor
     - The section now has a table of them.
     - ``make release-4-0-own-checks``, sign-off ``bench``, ``mutants``,
       ``goals`` (runs 49, 50)
   * - F13
     - Top setup rose 26.3 ps over release 2.1 with the same logic and was
       not traced.
     - minor
     - Release 2.1's worst was the drain-end comparison that its metal-only
       patch loaded, which release 4.0 synthesizes anew; against release
       2.0's new layout the worst path, the loss estimator's update, gained
       11.1 ps. The paths behind the gain were not traced.
     - sign-off ``slack`` (run 50); open: not traced
   * - F14
     - The slice's worst path at the clock-tree stage is not recorded.
     - minor
     - Added: ``s1_coefficients[0]`` to ``out_ctrl[17]``, from the stage's
       database reported with the ``func`` SDC.
     - the slice's report script on ``06_clock_tree.odb``
   * - F15
     - The hand-off check reads +46.6 ps against run 43's +46.5 ps, and
       only one view is given.
     - minor
     - The section now gives all four views. The hand-off file and the
       sign-off file give identical reports in the layout tool; the tool
       and sign-off differ by up to 0.3 ps with either file, since they pick
       different reference registers.
     - ``make handoff-3-0-sdc-check``

Release 4.1 review
------------------

The section *Release 4.1* of the plan was reviewed by a reviewer who had no
part in it and got only the request for the power recovery and that
section. The reviewer worked through a gated register read in the cycle its
enable rises, coefficients at a block boundary and in a window of one block,
a configuration write and a reset in mid-window, scan shift through gated
registers, R changing between windows, input hold at FF without the delay
cells and the drop with the new gates, and recomputed the section's sums and
margins. No finding changed a layout; R3 and R4 changed what the section
claims, and the others asked for figures or statements that it now gives.
The cases of a register read as its gate opens, the coefficients at a block
boundary and in a one-block window, R changing between windows and the drop
worked as written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - R1
     - Reset in mid-window: no port takes a transfer in reset, so a gate
       opened only by a loss report or a configuration write stays shut,
       its registers keep their old values, and the next window's R comes
       from stale averages.
     - serious as stated
     - None needed: both gates with a reset also run in every cycle of the
       west reset (the interface's table says so), so their registers reset
       as in release 4.0. The section now says it.
     - the locked bench's ``reset_sweep`` and ``reset_random`` (sign-off
       ``bench``, run 72); the top's power-intent check, which demands the
       gate in reset cycles; the four-state reset run
   * - R2
     - The start utilization setting rises to 53.3 % with more cells in
       the same outline.
     - minor
     - The request fixes the outline; the start utilization is 53.6 % by
       the floorplan check and 53.4 % by ``make utilization``, within their
       53 +- 1 points, as release 3.0's 52.85 %. Stated in the section.
     - slice floorplan check (``05_check_floorplan``), ``make
       release-4-1-checks`` utilization
   * - R3
     - The slice's description lists only the gate check, which none of
       release 4.0's three survivors fails; and a bind into ``fec_slice``
       might meet the slices' netlists in the top's netlist runs.
     - serious as stated
     - The section now says that only the top's bench catches the slice's
       survivors. In the top's netlist runs the whole block is one flat
       module, so the bind into ``fec_slice`` reaches no instance.
     - run 72: ``gatesim`` 24 of 24 and ``power`` built with the three
       check files; ``make power-intent-check-fails`` (each mutant on the
       slice or top bench named there)
   * - R4
     - The list of mutated copies adds up to an odd number, not 14.
     - minor
     - The list left out the zero-coefficient copy; the section now
       names all 14.
     - ``make power-intent-check-fails``
   * - R5
     - The top's breakdown rows sum to 8.144 of 8.544 mW.
     - minor
     - The row for the rest was 1.280 mW and is 1.680 mW.
     - ``make power-breakdown`` (run 50)
   * - R6
     - The gated registers' draws and savings disagree (a 0.14 mW saving of
       a 0.11 mW draw; under 3 % against 5 % of cycles).
     - minor
     - The section now gives each group's draw and saving from runs 50 and
       72, and "at most 5 %".
     - ``make power-breakdown`` (runs 50 and 72)
   * - R7
     - Input hold without the delay cells, and gates on the 1,056 data
       registers, are rejected without a run; the cell counts differ from
       the request's.
     - minor
     - Neither was tried; the section says so, with the estimate of about
       0.2 mW for the data registers and the 548 delay cells and 766 hold
       buffers (0.212 mW) of run 72 counted apart.
     - none; listed as not tried
   * - R8
     - The rail analysis gives the current a bump five times too high, the
       VSS offset as half a pitch, and a cause that the swapped solves do
       not fully bear out.
     - minor
     - Corrected to 4.71 and 4.31 mA and 21 um; the section now says the
       bumps explain most of the difference and the straps' meeting points
       the rest, and that the solves ran in a scratch session.
     - sign-off ``ir`` of runs 50 and 72; the scratch solves are not part
       of the project
   * - R9
     - Figures without a run; the recovery not measured alone; the 10 %
       reserve not shown on a map after the change.
     - minor
     - Runs are named in the section; the recovery's own saving stays
       unmeasured; the map of run 64's guides is in the section.
     - ``make fec_slice_4_1-congestion`` (run 64)
   * - R10
     - The clock tree, the descriptor stations and the macros by port clock
       are not weighed; the top's leakage is missing.
     - minor
     - Added: the tree and the stations with their figures, the read and
       write gates' 4,096 runs each, leakage 0.020 mW.
     - ``make power-breakdown``
   * - R11
     - Most of the slice's saving comes from the slice bench's random drain
       beats, which the block does not send.
     - minor
     - The section now compares the releases inside the block: 2.0 mW at
       R = 8, 21.4 mW at R = 0.
     - ``make power-by-r``, ``make power-by-r-4-1``
   * - R12
     - No partial proof against release 4.0 with the chain and lane 0 cut.
     - minor
     - Not tried; the section says so, and the benches stand.
     - none
   * - R13
     - The scan shift run does not hold the gates' functional enables low.
     - minor
     - Listed as a weakness; the power-intent checks hold every test enable
       to ``scan_en`` in every cycle.
     - ``make release-4-1-scan-sim``, ``make power-intent-sim``

Release 4.2 review
------------------

The section *Release 4.2* of the plan, as first written before its sign-off
run, was reviewed by a reviewer who had no part in it and got only the
request for the change and that section. The reviewer worked through a
spare kind running out near the loss estimator, the select nets' fan-out, a
report in the cycle of a ``PATH_MASK`` write and the cycle after, a mask
layer touched by the router, hold on a short new net into the gate's
enable and scan shift through the averages, and recomputed the budget. The
two findings called serious (F2, F7) asked for figures of the routed ECO
that the section did not yet give; sign-off's run 86 and the own checks
give them, and no layout changed. F1 and F7 corrected statements of the
section, and the others asked for figures, runs or statements that it now
gives or that the run record holds.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - F1
     - A spare kind runs out near the loss estimator: the count of AOI22
       and OAI22 left by group was wrong, and the west floor counts the
       two kinds together and no inverters.
     - moderate
     - The section now gives the count by group (``w1_6`` none, three
       groups one each) and says a change of this size cannot be made in
       the west region in metal again.
     - the top's floorplan check on the ECO layout (52 AOI22 and OAI22,
       15 buffers, 34 flops west of the first slice) and
       ``make release-4-2-spares-used-fails``
   * - F2
     - The select nets of bits 0 and 1 fan out to eight and four spare
       gates in several groups from a BUFx2 and an INVx1: slew or
       capacitance may break the limits, and resizing is not allowed.
     - serious
     - None needed: sign-off's electrical check passes at every corner and
       mode; the worst slew of any signal pin is 237 ps at SS
       (``spare_w1_5_oai220/A2``, the select of bit 1) against 320 ps, and
       the worst capacitance 3.7 fF against 23 fF.
     - sign-off ``electrical``, run 86
   * - F3
     - A report in the cycle of a ``PATH_MASK`` write: the stage counts
       from acceptance to the registers are asserted, not shown.
     - moderate
     - None needed: the run ``inactive_paths`` reports at every offset from
       two cycles before to three after the accepted beat, in both
       directions, and fails on release 4.1's RTL at offset +1. The
       request names ``LOSS_SHIFT`` as the precedent for a stated cycle;
       the mask follows the same rule, which the interface now gives.
     - ``make inactive-paths-sim``, ``make inactive-paths-fails-on-4-1``;
       ``inactive_paths`` on the routed netlists
       (``make release-4-2-routed-latency``)
   * - F4
     - A mask layer touched by the router on a changed net is caught only
       at the end, and no output is shown.
     - moderate
     - None needed: the GDS comparison lists M1 to M4 and V1 to V3 only,
       M1 through VIA12 instances alone, and sign-off's frozen ``layers``
       holds V4 to M9 with 0 changes. A copy with one V4 square fails the
       comparison.
     - ``make release-4-2-gds-layers``, ``release-4-2-gds-layers-fails``;
       sign-off ``frozen``, run 86
   * - F5
     - Hold into ENA: release 4.1's 181 ps does not bound the new, shorter
       path, and the reset tap and the hold buffers' nets are rerouted.
     - moderate
     - None needed: hold at FF into ENA is +162.5 ps in sign-off; worst
       hold at FF is +8.0 ps as in release 4.1, flat +8 ps in both modes.
     - sign-off ``slack``, run 86; flat timing in both modes
   * - F6
     - Scan shift through the averages: the gate's test enable and the
       carried run with the functional enable held low are not mentioned.
     - moderate
     - The section now names the run. It finds every clock gate by its
       cell, not by the driver of its enable, and holds the gate's own
       enable input, so the new OAI22 is held with the rest.
     - ``make release-4-2-scan-gates-low`` and
       ``release-4-2-scan-gates-low-fails`` (the averages' gate's test
       enable cut fails on chain 3)
   * - F7
     - The budget does not hold on its own numbers: bit 0 has seven levels
       after QN, the 5 ps buffer rule is unclear, and QN taps may cost up
       to 48 ps.
     - serious
     - The rule is now written out. On the routed ECO, setup at SS into
       ENA is +105.7 ps and the worst setup +39.0 ps (``path_mask[13]``,
       read at its QN, to ``worst[0]``); flat setup at SS is +27 ps.
     - sign-off ``slack``, run 86; ``make release-4-2-checks`` (flat
       timing)
   * - F8
     - The ``except`` may name registers whose logic is unchanged and miss
       the gate.
     - moderate
     - None needed: sign-off's logic comparison reports the 192 averages'
       registers, whose gate's enable changed, and no other point; every
       other frozen item passes with 0 changes.
     - sign-off ``frozen``, runs 83 and 86
   * - F9
     - The bound of 53 assumes one tie net a group.
     - minor
     - None needed: the groups tie every gate input low on one net, and
       the stage's list and sign-off both count 53.
     - ``touched_nets.txt`` of stage 02; sign-off ``goals``, run 86
   * - F10
     - The released enable's inverter is left without a load.
     - minor
     - The section names it; sign-off's structure and LVS checks pass.
     - sign-off ``structure``, ``lvs``, run 86
   * - F11
     - Equivalence needs the gate taken as an enable, and the mapped-patch
       check covers the tree alone.
     - moderate
     - The routed top is proved equal to the patched RTL from the
       interface's reset; a copy with a wrong mask tap is found different.
       Sign-off's ``equiv`` and ``rtl`` pass.
     - ``make release-4-2-equivalence``,
       ``release-4-2-equivalence-fails``; sign-off, run 86
   * - F12
     - Antennas on the new nets, which can take no diode.
     - moderate
     - Not checked: the kit has no antenna rules, and sign-off's
       ``antenna`` check does not apply to it.
     - none
   * - F13
     - The rows of requests that meet on one resource, and the mask's
       reset.
     - moderate
     - The rows are in *Interface*, *Requests that meet on one resource*;
       ``PATH_MASK`` resets to 0xFFFF with the west reset, so every path
       is active after reset.
     - ``inactive_paths`` (reports in H + 3 and H + 4); the four-state
       reset run (``make release-4-2-xprop-sim``)
   * - F14
     - Tests that the request asks for are not named.
     - moderate
     - The section's *Tests* and *Results* now name them.
     - runs 86 to 88 and the own checks of run record 016
   * - F15
     - Each spare's distance is given as a range and to an anchor, not to
       the pins it joins, and no routed length is given.
     - minor
     - The run record lists every spare with its distance to its anchor.
       Routed lengths by net are not given; the electrical and slack
       checks bound their effect.
     - run record 016

Release 5.0 review
------------------

The section *Release 5.0* of the plan, as first written before the last
layouts and sign-off runs, was reviewed by a reviewer who had no part in it
and got only the request for the release and that section. The reviewer
worked through release 4.2's change made again beside the loss estimator,
two such changes at once, a spare flop moved onto an ungated leaf, the top's
gates moved off column 0, a slice pin moved for the north band and the
band's relief spilling into M5 or the south band. The section then lacked
its *North band* part, which an edit had dropped, and the results. Of the
six serious findings, F3 changed the layout (32 spare groups in the west
region in place of 26), F9 and F13 are answered by the restored section and
the runs 107 and 108, F10 by a failing layout and the pending row, F11 by
counts and checks of the last repair's cells, and F7 by the port-clock
check's offsets. The tests that F1, F2, F4 and part of F5 ask for were not
run; they stand below as open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - F1
     - Release 4.2's change made again beside the loss estimator: the
       counts hold (five of the groups for nine OAI22), but reach, timing
       into the gate's enable and the select nets' slew are not shown.
     - moderate
     - The neighbourhood now holds 12 groups. No rehearsal of the change
       on release 5.0's layout was run; release 4.2's run 86 is the
       nearest figure (+105.7 ps into the enable, 237 ps worst slew).
     - open: an ECO rehearsal on a copy of run 108's database
   * - F2
     - Two changes of release 4.2's size at two units at once.
     - moderate
     - The neighbourhoods hold 12, 13 and 13 groups, so any two fit by
       count; no allocation was made on the layout.
     - open: an allocation of both changes to the nearest free groups
   * - F3
     - With 26 west groups, one change of release 4.2's size there left
       88 AOI22 and OAI22 against the bar of 100.
     - serious
     - The squares are 9 um high again: 32 groups, 128 AOI22 and OAI22,
       112 after such a change. The room that 26 groups were to give was
       lost to a spine station's full fence, which the last repair now
       leaves.
     - the top's floorplan check (``SPARE_WEST``, ``SPARE_NEAR``), run 108
   * - F4
     - A spare flop moved to the clock root may stretch a leaf past 50 um
       or get a leaf of its own.
     - moderate
     - The top's tree splits every leaf whose sinks span more than 50 um
       (``CLOCK_LEAF_SPAN``), spare flops included; the slice's tree has
       no span rule, and the slice's leaves were not measured.
     - clock slew at every clock pin (57.1 ps at SS, ``make
       release-5-0-clock-slew``); leaf spans: open
   * - F5
     - Scan links between an ungated spare and gated registers may lose
       hold in mode ``shift`` at FF.
     - moderate
     - Sign-off times hold in mode ``shift`` at every corner, scan links
       included; the chains keep their order (the spare stage stitches
       before the tree, and no later stage reorders).
     - runs 107 and 108 (``slack``, ``shift`` at FF); ``make
       release-5-0-scan-sim`` and ``release-5-0-scan-gates-low``
   * - F6
     - ``SPARE_UNGATED`` passed an odd number of inverters and ran only
       before the tree.
     - minor
     - The trace fails on an odd count of inverters, and runs on both
       routed layouts too. No failing copy with an inverter was made.
     - ``make release-5-0-slice-routed-spares``, the top's floorplan check
       on the routed top
   * - F7
     - The slices' offset to the top's registers moves, with no bar or
       sign-off figure.
     - serious
     - The port-clock check gives the routed offsets (+12.9 to +14.3 ps at
       SS, +3.4 to +4.7 ps at FF) within its 50 ps tolerance; flat hold at
       FF is +5 ps, +9 ps across the slice edges.
     - ``make release-5-0-checks`` (port clocks, flat timing)
   * - F8
     - The gated registers' offset to the slices is not given.
     - moderate
     - Flat timing covers every path between them and the slices; its
       worst across the slice edges is +71 ps setup at SS and +9 ps hold
       at FF.
     - flat timing, ``make release-5-0-checks``
   * - F9
     - The section gave no cause or fix for the north band.
     - serious
     - Restored: *North band* gives the nets by class, the causes, the
       moved pins with their places and the held registers. The top's
       pins are unchanged, and its stations keep their fences.
     - *Bus plan, release 5.0* (``mb_data`` 12,850 um of top wire against
       11,065, no station added); ``make release-5-0-routed-latency``
       (pass-through 10 cycles); ``make release-5-0-lef-drop-in``
   * - F10
     - The band's reserve and the figures of M5 and the south band had no
       bar, and no failing copy was congested.
     - serious
     - The reserve is 10 % of each layer; the script prints M5 and the
       south band beside M6. The target is missed and stands in
       ``signoff/pending``; release 4.1's slice is a failing layout.
     - ``make release-5-0-band``, ``release-5-0-band-fails``
   * - F11
     - The last repair's delay cells: places, shared nets, setup before
       routing, mode ``shift``, spares moved.
     - serious
     - The stage's log lists every cell with its pin, hold and setup; a
       cell for a station's register leaves its fence; setup is checked
       again by sign-off on the routed layout. Eleven spare cells moved by
       0.1 to 2.8 um in the repair's legalization, before any change uses
       them.
     - run 108 (``slack``, both modes), ``09_eco.log``
   * - F12
     - Hold buffers with the delay cells may pass 1,000.
     - moderate
     - ``hold_groups.py`` counts the delay cells too: 537 in all.
     - ``make release-5-0-hold-buffers``
   * - F13
     - No run showed the setup goals met, and the margins' offsets to
       sign-off were not given.
     - serious
     - Slice +73.0 ps (goal 55), top +56.4 ps (goal 45), flat +57 ps (bar
       40). The slice's recovery keeps 55 ps, the top's last repair 48 ps,
       which sign-off read 8 ps higher.
     - runs 107 and 108, flat timing
   * - F14
     - The clock spread had 0.2 ps of headroom.
     - moderate
     - The slice buffers are now chosen on extracted wires: 1.3 ps at SS,
       1.1 ps at FF, both modes.
     - ``make release-5-0-clock-spread``
   * - F15
     - No rule or check for a spare of each kind within 30 um of every
       register.
     - moderate
     - The placed-design checks of both levels fail when a register is
       farther; the farthest are 19.7 um (top) and 20.0 um (slice). The
       share counts placed standard cells other than spares, taps, fillers
       and decaps.
     - the floorplan checks of both levels
   * - F16
     - Power and Vt mix against release 4.1.
     - minor
     - Slice 43.01 mW, block 352.02 mW at TT; SLVT 2.0 % of both levels.
     - runs 107 and 108 (``power``), ``make release-5-0-checks`` (Vt mix)
   * - F17
     - Baselines to reconcile: west BUF count, column 0's lateness.
     - minor
     - Release 4.2's west region keeps 15 BUF; column 0 was 9.1 ps later
       at the slices' pins at SS and 17 ps at their registers, the
       request's 15 ps being the routed offset of release 4.1's plan. The
       bar applies at the pins.
     - the top's floorplan check on release 4.2 (release 4.2's checks),
       ``make release-4-2-clock-spread-fails``
