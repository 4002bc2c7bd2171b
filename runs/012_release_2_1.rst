Release 2.1, the last packet in metal alone
===========================================

Release 2.1 marks every beat of a window's last packet in bit 39 of
``tx_desc``, as a metal-only change of release 2.0's routed top (*Plan*,
*Release 2.1*). The flow's trials T1 to T7 ran the ECO stages to the routed
and extracted top and were judged by the flow's own report at SS; run 34 is
the whole sign-off run of ``irrawaddy_fec_2_1`` in the working build.

Where to decode
---------------

The first trials decoded the bit at the east edge, or one descriptor station
ahead of it, from the beat's own fields, as the MAC could. That decode is a
4-bit compare of the row with R - 1 and a test of R = 0 and of the index,
27 to 41 gates once the missing phases are added, and the groups within reach
of the last stations and the east port hold two or three of each kind. The
rest came from groups 57 to 130 um away, and the paths crossed the spine with
x1 gates:

======  ===================================================  =====  ===========  ==================
trial   decode                                               gates  setup (ps)   also
======  ===================================================  =====  ===========  ==================
T1      east port, from the cleared bits and the station     26     +13.5        a released gate's
        complements, port register by the port                                   slew 311 ps
T2      as T1, port register by the station                  26     -71.1
T3      east port, the cleared bits in the last gates only   41     -311.7
T4      east port, every gate in the port's groups           36     -35.9 to
                                                                    -163.9
T5      one station ahead, from the fourth station's bits    28     -124.5       in another order
                                                                                 +60.6 but slews of
                                                                                 409 and 419 ps
T6      as T5, a spare buffer on every net over 40 um        28     -2,516       buffers taken up
                                                                                 to 300 um away
T7      descriptor builder, its own drain-end comparison     7      +45.9
======  ===================================================  =====  ===========  ==================

In T1 the released gate that clears ``tx_desc[25]`` drove a new 60 um wire,
which left it a 311 ps slew and the released path to ``tx_desc[33]`` 13.5 ps
of slack. T7 reads seven nets of the descriptor builder, where the drain-end
comparison already gives the bit of a repair beat, and needs seven gates of
the west region's groups. The worst path of T7 is released: the drain-end
path into ``window_number``, which lost 15 ps to the new loads on the full
adders' sums. The patch's own paths keep +375.8 ps of setup into the issue
stage's register.

Equivalence of the port register
--------------------------------

With the spare flop and the released register of ``tx_desc[39]`` on one
input, the equivalence checker left the routed top undecided, finding no
relation between the registers, with 1,402 compare points in its diagnosis,
none of them near the change (its messages are in
``tools/logs/release_2_1_equivalence.txt``).
Variants of the netlist isolated the cause: the decode alone, with the
released register as the port register, proved equal, and the spare flop as
its copy did not. With the released register on the spare's tie the top
proves equal in 5 s, with registers paired by behaviour and ``scan_en`` held
at 0.

Sign-off's ``rtl`` check pairs registers by name, and failed on the released
register's next state and on the output it no longer drives::

    fail outputs: 1 of 578 outputs differ from the RTL: tx_desc[39]
    fail registers: 1 of 2827 registers' next states differ from the RTL: u_east_port.tx_desc[39]
    note: 1 registers of the final netlist have no partner: spare_19_3_flop1

With ``u_east_port.tx_desc[39]`` under ``retimed`` it passes, and ``equiv``
passes against the patched synthesis.

Bench and mutants
-----------------

The patched bench expects bit 39 on every beat of every run, checks it
against the beat's own fields and against the order of packets on the pins,
and fails on a mark while ``tx_valid`` is low. On the patched RTL its twelve
runs pass (the new ``last_packet`` in 11,434 cycles). Throwaway copies of the
RTL were run against the thirteen runs that the bench then had: bit 39 always
0 failed all of them, row R in place of R - 1 failed 12, the 32nd-block case
at R = 0 dropped failed 4 including ``last_packet``, and a mark held through
idle cycles failed all of them on the idle-cycle check. Sign-off allows twelve runs, so release 2.1's design leaves
out ``reset_random``'s second seed, which release 1.1 had.

Run 34's mutants score 26 of 30 (86.7 %) and 19 of 20 in control logic
(95 %); the survivors are release 1.0's known ones, none in release 2.1's
logic. The draw picked no mutant in the new decode, so eight were made by
hand in copies of the descriptor builder: six failed the bench, and only
``last_packet`` caught every one of them. The other two are equivalent to the
design and no input can catch them: selecting on ``drain_active`` in place of
``beat_valid``, since the two are never high together, and reading
``beat_repair_count`` during the drain, since it equals the latched R until
the next window starts.

Masks and frozen items
----------------------

The changed nets were first routed with the router's lowest layer at M1. Its
rings through pins that two inputs of one spare share were nine faults of the
wiring check; at M2 there were none. Four nets that the trials tapped had
released wiring in M5 or M6, and the router rerouted them on M2 to M4 or
joined them with a new V4 via, which the splice refused. The stage now gives
no load to such a net.

Sign-off's ``frozen`` and ``goals`` (run 34)::

    PASS  frozen       18 of 18 items passed
            note: logic: frozen.except allows 4 changes
    PASS  goals
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=21

The GDS comparison of release 2.0's and 2.1's tops (``make gds-layers``)::

    PASS cell fec_slice the same in both files
    PASS M1 (19/0) differs, allowed: instances 54 added of VIA_VIA12, 48 removed of VIA_VIA12
    PASS M2 (20/0) differs, allowed: 79 shapes removed, 94 added, 0.6468 um2 changed
    PASS V1 (21/0) differs, allowed
    PASS V2 (25/0) differs, allowed
    PASS M3 (30/0) differs, allowed: 37 shapes removed, 102 added, 1.8094 um2 changed
    PASS V3 (35/0) differs, allowed
    PASS M4 (40/0) differs, allowed: 5 shapes removed, 48 added, 1.4990 um2 changed
    7 of 51 layers differ, 0 failed

Results
-------

==========================================  ===================  ====================
figure                                      top 2.0              top 2.1
==========================================  ===================  ====================
spares used                                 none                 8: 3 NOR2, 2 NAND2,
                                                                 1 INV, 1 OAI22, 1 flop
nets rerouted                                                    21 (bound 21)
setup at SS, level, sign-off (ps)           +73.9                +58.7
hold at FF, level, sign-off (ps)            +2.8                 +2.8
setup at SS, flat (ps)                      +61                  +59
hold at FF, flat (ps)                       +4                   +4
worst hold at FF, flow's report (ps)        +8.1                 +8.1
worst hold path, flow                       ``drain_tag[19]/SI``  the same
worst hold path, sign-off                   ``mb_data[275]``     the same
IR drop (%)                                 1.32                 1.32
power at the workload (mW)                  373.3                373.3
router DRC markers                          0                    0
masks changed                                                    M1 to M4, V1 to V3
==========================================  ===================  ====================

The patch's paths in the flow's final report: setup +375.8 ps into the issue
stage's bit 39 register at SS and hold +31.8 ps at FF; the station's bit 39
into the spare flop hold +73.2 ps; the spare flop to ``tx_desc[39]`` setup
+273.1 ps and hold +49.9 ps. The spare flop's clock arrives at 533.8 ps at
SS, 17.1 ps after the mean of the port registers (rule 50 ps).

The own checks on the patched layout, with run 34's parasitics: flat timing
in both modes at SS and FF, port register clocks at SS, TT and FF with the
spare flop among them, the top floorplan check with 8 used spares counted as
ordinary cells and the 502 left meeting every bar (farthest register 19.6 um),
Vt mix, utilization and channels, the bus plan, the latency checks on the
routed netlist with the runs ``workload``, ``windows``, ``repair_tag`` and
``last_packet``, the scan shift through 32 chains (longest 395 flops), the
four-state reset run on the patched RTL, the routed top's equivalence to the
patched RTL, the mapped patch's check for all 16,384 input cases, and the GDS
comparison. ``make gds-layers-check-fails``, ``spares-used-check-fails`` and
``mapped-patch-check-fails`` show the three new checks failing on bad input.

Release runs
------------

A clean checkout of commit b6bf1b2 with an empty build folder ran ``make
signoff`` in 4,282 s (exit 0), beside a CI run. It rebuilt and signed off
releases 1.0 (``fec_slice``, ``irrawaddy_fec``), 1.1 (``irrawaddy_fec_eco``)
and 2.0 (``fec_slice_2_0``, ``irrawaddy_fec_2_0``), then release 2.1 (run
35), with every own check passing on each release's layouts, the three new
checks failing on their bad inputs, and the routed netlists of all six
layouts, and release 2.1's DEF, equal byte for byte to those of the working
build. ``signoff run --release`` then passed on ``irrawaddy_fec_2_1`` (run 36,
761 s), ``frozen`` with its ``base_layers`` and ``layers`` items and the goals
included, and ``make handoff`` built release 2.1's views with their read-back
in 32 s::

    SIGNOFF PASS irrawaddy_fec_2_1: 31 passed; not applicable: antenna, rebuilt, faults
    PASS irrawaddy_fec: size and 1256 signal pins equal to build/irrawaddy_fec_2_0/views/irrawaddy_fec.lef

Its ``masks.txt`` lists the same seven layers as above. The CI run beside it
passed its 26 steps in 1,266 s.
