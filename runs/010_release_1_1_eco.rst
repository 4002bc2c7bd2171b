Release 1.1, functional ECO on the routed top
=============================================

Release 1.1 gives every repair beat the tag of its window's last data beat and
the end-of-message bit of its last block (*Interface*, *East output*). It was
made as a scripted ECO on the routed release 1.0 top (*Plan*, *Release 1.1*).
Runs 19 and 20 are whole sign-off runs of the configuration
``irrawaddy_fec_eco`` in the working build; runs 21 to 23 and the
``--release`` runs 24 and 25 come from a clean checkout (see *Release runs*
below).

Finding the patch
-----------------

The first way of finding the changed registers compared the structure of each
register's fan-in in the synthesized netlists of the released and the patched
RTL. It reported 633 changed registers, most of them in the configuration
decoder, the loss estimator and the control bundles, where synthesis had only
swapped pins or restructured logic:

::

    endpoints compared: 6202, changed: 633
    new logic cells: 1721

The patch is now found by simulating the patched netlist and the released
layout's netlist on the same 4,096 random patterns at every register output,
input port and slice output. Exactly the 25 new registers and descriptor bits
33 and 40 to 63 differ, and every other input of the new logic is a net of the
layout:

::

    endpoints compared: 6170, changed: 50
    new registers: 25
    new logic cells: 50
      OAI22x1_ASAP7_75t_L 3
      OAI22x1_ASAP7_75t_R 47
    layout nets read: 150

The script fails when nothing differs (the released netlist given as the
patched one) and when the layout lacks a register that the netlist has (a
netlist with ``u_west_port.block_last`` deleted), and both were seen to fail.

Layout
------

The first layout loaded four released nets of the descriptor builder, the two
phases of the window-close and beat-valid selects, with 25 new loads each. At
the slow corner the worst path went through one of them, an OR2 with a fan-out
of 32 and a slew of 250 ps, and the flow's setup slack fell from +58.1 to
+32.4 ps:

::

    28   31.0  200.3  165.0  684.8 ^ u_west_port.beat_valid$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_L)
    32   32.3  249.7  137.1  948.5 ^ _12693_/Y (OR2x2_ASAP7_75t_R)
                            32.4   slack (MET)

Each of those nets now drives its new loads through a buffer of its own, and
the flow's setup slack is +58.1 ps again.

The first sign-off run (19) failed ``parasitics`` on 72 nets: the new
registers had been created with bare brackets in their names, where the
database keeps the brackets of an escaped name escaped, so the DEF named
their pins in a form that sign-off did not join to the nets. With the
database's form, all nets are extracted. The same run showed that ``frozen``
logic also counts the register after the new ones in scan chain 1
(``u_west_port.block_count[0]``, whose scan input changed), which is now
listed, and that sign-off counts 207 rerouted nets where the stage rerouted
134: 80 new nets, 29 nets of removed cells and 98 released nets whose wires
changed, 44 of them neighbours that the router ripped up. The plan's bound was
derived again (finding E2 of the design review).

::

    nets routed again: 134
    cells added: 80, removed: 29
    released fill put back: 33362, left out under new cells: 95

Bench
-----

The bench of release 1.1 is release 1.0's with the patch
``eco/03_repair_tag_bench.patch``: every repair beat's tag and end-of-message
bit are predicted by the scoreboard and checked on the east pins against the
window's last source beat, and the run ``repair_tag`` adds the cases of the
*Interface* (2,335 repair beats checked in 8,848 cycles). All 12 runs pass in
29 s together, coverage is 100 % of lines and branches, and mutants are
caught 26 of 30 and 19 of 20 in control logic. The five survivors are release
1.0's (a reset of ``credit_station_0`` that only a pulse shorter than the
specified 4 cycles would show, and four power-saving enables in the slice that
no output can see); the mutant of the new logic in the draw,
``block_end_of_message`` stuck at 0 into ``drain_end_of_message``, was caught.

The patched bench was seen to fail on release 1.0's RTL in 11 of 12 runs (the
run ``credit_saturation`` sends no repair packet), and on a scratch RTL that
took the tag from the first beat of the window's last block, in the same 11
runs. The patched model's self-check failed on two scratch models, one with the
first block's tag and one with the end-of-message bit set only for short
windows.

Result
------

===============================  ===========================  ===========================
figure                           release 1.0 (run 16)         release 1.1 (run 20)
===============================  ===========================  ===========================
cells added / removed            0 / 0                        80 / 29
cells resized / moved            0 / 0                        0 / 0
nets rerouted                    0                            207
top cells placed                 16,958                       17,009
setup slack at SS, top           +71.9 ps                     +71.9 ps
hold slack at FF, top            +8.2 ps                      +7.4 ps
flat setup at SS, flat hold FF   +67 ps, +7 ps                +68 ps, +6 ps
IR drop, top (limit 2.0 %)       1.32 %                       1.32 %
power, workload at TT            372.15 mW                    372.2 mW
router DRC markers               0                            0
mutants, top bench               26/30, 19/20                 26/30, 19/20
===============================  ===========================  ===========================

The hold slack fell by 0.8 ps on ``mb_data[285]``: the port budgets count from
the mean clock arrival over the top's registers, and the 25 new registers on
the west clock leaves arrive later than that mean. The ``frozen`` check of run
20:

::

    PASS  frozen       8 of 8 items passed
            note: placement: frozen.except allows 29 changes
            note: clock_tree: frozen.except allows 25 changes
            note: logic: frozen.except allows 51 changes

Besides sign-off's ``equiv`` and ``rtl`` checks, the routed ECO netlist is
proved equal to the patched RTL with the slices as boxes
(``make irrawaddy_fec_eco-equivalence``, 2 s, exit 0). Release 1.0's routed
netlist against the patched RTL fails that proof (exit 1), as it must.

Release runs
------------

A clean checkout of commit 0ea93ae, with an empty build folder and the locked
files beside it, ran ``make signoff`` and then ``signoff run --release`` for
the slice and for ``irrawaddy_fec_eco``, one after the other. A CI run went on
beside ``make signoff`` on five cores, so its time is longer than alone.

===============================================  =========  ============  ==========
run                                              verdict    checks        time
===============================================  =========  ============  ==========
``make signoff``: release 1.0 and release 1.1,   exit 0                   1,731 s
their sign-off runs and own checks
run 21, ``fec_slice`` whole                      PASS       29 passed
run 22, ``irrawaddy_fec`` whole (release 1.0)    PASS       30 passed
run 23, ``irrawaddy_fec_eco`` whole              PASS       31 passed
run 24, ``fec_slice`` ``--release``              PASS       29 passed     194 s
run 25, ``irrawaddy_fec_eco`` ``--release``      PASS       31 passed     521 s
===============================================  =========  ============  ==========

Release 1.0 was built again unchanged: its routed top netlist has the same
checksum as in the clean build of release 1.0, its bus plan is the committed
one, and runs 21 and 22 met every figure of runs/signoff.csv within 2 %. The
figures of release 1.1 in the table above are those of runs 23 and 25, which
equal run 20's. Sign-off counts 107,426 cells at all levels for release 1.1
against 107,478 for release 1.0, because it counts the top's synthesized
netlist, and the patched RTL synthesized to 7,730 logic cells against 7,782;
the layout has 51 cells more than release 1.0's.

The project's own checks on the ECO layout, run by the same ``make signoff``:

=========================  =================================================
check                      result
=========================  =================================================
flat timing, func          setup +68 ps at SS, hold +6 ps at FF
flat timing, shift         setup +4,406 ps at SS, hold +6 ps at FF
clocks at port registers   slices +8.2 to +12.0 ps (SS), +0.4 to +4.0 ps
                           (TT), -3.5 to -0.3 ps (FF) from the top's mean
Vt mix                     4.3 % SLVT (top 8.0 %)
utilization, channels      unchanged, pass
top floorplan              pins, rows, channels, outline, halos, chains
routed latency             pass-through 10, repair start 1, no drain gap,
                           512 Gbit/s; ``repair_tag`` passes on the netlist
scan shift                 32 chains, top chain 1 of 376 flops, 4,096 bits
four-state reset           892 cycles, no unknown control output
equivalence                routed top equal to the patched RTL (added after
                           0ea93ae, run on the same build)
=========================  =================================================

``make handoff`` and ``make handoff-eco`` then built both releases' views, and
the read-back of release 1.1's LEF and Liberty passed at SS, TT and FF. The
LEF of release 1.1 equals release 1.0's. Of the bus plan
(*Bus plan, release 1.1*) only the descriptor spine's wire changed, by 2 um,
and the slacks by at most 20 ps. Excerpts of runs 24 and 25 and of the flat
timing are in ``signoff/``.
