Release 4.2, reports of inactive paths dropped
==============================================

Release 4.2 drops the loss reports of paths whose ``PATH_MASK`` bit is 0, as
a metal-only change of release 4.1's routed top on its spare cells (*Plan*,
*Release 4.2*). Runs 77 to 82 are trials of the ECO stages in the working
build, judged on the flow's extraction of the ECO layout, runs 83 to 86 its
sign-off runs, and runs 87 and 88 those of the clean build.

Trials
------

Run 77 stopped in the spare stage. The first mapping took ``report_valid``'s
complement at the AND before the gate's enable, but that net is wired up to
M6:

::

  wired on a held layer: valid_n (net5408)

The patch then drove the enable pin itself, from the released enable, the
reset and the tree (26 gates). Run 78 routed clean, but every input taken at
a register's QN slowed the paths through it by 25 to 48 ps:

::

  final slow: setup -7.2 ps, tns -7.2 ps; hold 28.4 ps, tns 0.0 ps
  u_cfg_decoder.path_mask[6]$_SDFFE_PP1P_/QN     40.8 ps before, -7.2 ps after
  u_cfg_decoder.path_mask[10]$_SDFFE_PP1P_/QN    38.2 ps before, -3.9 ps after

Run 79 took each input from the net behind its register with the most slack
and gave every path bit a spare buffer, the nearest left. Bit 0's buffer
came 31.8 um from its register and drove eight multiplexers through an INVx1
with 17.2 fF, so the tree itself missed at the gate (setup -31.4 ps from
``report_path[0]`` to ENA). Run 80 drove bits 0 and 1 from their own
buffers, which feed only scan inputs, split bit 0's true polarity over two
inverters anchored at the mask registers, and replaced the last three gates
by one OAI22 on the reset, ``report_valid`` and the tree (23 gates): setup
-1.6 ps, at ``path_mask[10]``, whose QN had gained the load where a slew
buffer 1 um away has the same slack. Run 81 takes such a buffer wherever its
slack is within 5 ps of the register's: +15.7 ps in the flow, +39.0 ps in
sign-off. Run 82 routed the same nets in M2 and M3 alone with no violation,
but with M4 held the spare stage found no input for ``path_mask[7]``:

::

  no net behind u_cfg_decoder.path_mask\[7\]$_SDFFE_PP1P_ lies on the layers that may change

so M1 to M4 stay the masks that may change.

=====  =============================================  ==========  ========
run    trial                                          setup SS    hold FF
=====  =============================================  ==========  ========
77     enable's AND rewired                           stopped
78     26 gates, inputs at QN                         -7.2 ps     +8.9 ps
79     inputs by slack, a buffer for every path bit   -31.4 ps    +8.9 ps
80     23 gates, anchors, one OAI22 on ENA            -1.6 ps     +8.9 ps
81     buffers taken within 5 ps of QN                +15.7 ps    +8.9 ps
82     run 81 with M2 and M3 alone                    stopped
=====  =============================================  ==========  ========

Spares used
-----------

Each gate, the spare it took and its distance in um to the gate's anchor
(stage 02's ``spares_used.txt``):

::

  path_0_low   inv    spare_w0_5_inv1          11.1
  path_0_high  inv    spare_w2_6_inv0           9.5
  path_1       inv    spare_w1_7_inv1          11.9
  path_n_2     buf    spare_w0_7_buf0          12.4
  path_2       inv    spare_w0_7_inv0           0.2
  path_n_3     buf    spare_w0_6_buf0          15.0
  path_3       inv    spare_w0_6_inv1           0.8
  pair_0       aoi22  spare_w0_6_aoi220        11.7
  pair_1       oai22  spare_w0_6_oai221         9.7
  pair_2       aoi22  spare_w1_5_aoi220        10.7
  pair_3       oai22  spare_w1_5_oai221        10.8
  pair_4       aoi22  spare_w1_6_aoi221         7.2
  pair_5       oai22  spare_w1_6_oai220         8.7
  pair_6       aoi22  spare_w1_6_aoi220         6.6
  pair_7       oai22  spare_w1_6_oai221         6.1
  quad_0       aoi22  spare_w0_6_aoi221         0.8
  quad_1       oai22  spare_w1_5_oai220         0.6
  quad_2       aoi22  spare_w2_6_aoi220         5.8
  quad_3       oai22  spare_w2_6_oai220         4.3
  octet_0      aoi22  spare_w0_5_aoi220        12.2
  octet_1      oai22  spare_w2_6_oai221         1.2
  inactive     oai22  spare_w0_5_oai220        16.7
  enable       oai22  spare_w1_7_oai220         8.7

Sign-off
--------

Run 83 failed ``design``, ``frozen`` and ``record``. Sign-off reads at most
twelve runs from a description (``bench/runs: 13 runs (at most 12)``), so
release 4.2's lists ``inactive_paths`` in place of ``credit_saturation``,
which the own checks run on the RTL and on the routed netlists. Its logic
comparison found the 192 registers of the averages changed (``its logic
differs from u_loss_estimator.u_average_gate.u_cell.GCLK on``), which
``except`` now names with its reason. Run 84 failed only ``record``, and run
86 is the run with ``--record``. The own equivalence proof of the routed top
against the patched RTL (run 85) ended undecided from any power-up state,
finding no relation between the registers (the message is in
``tools/README.rst``), and passes from the interface's reset of four
cycles, which it now names.
Release 4.1's proof passes as before without it.

Run 86, before and after (excerpt in
``runs/signoff/release_4_2_irrawaddy_fec_4_2.txt``):

================================  ==================  ==================
figure                            release 4.1 (74)    release 4.2 (86)
================================  ==================  ==================
spares used                       0                   AOI22 7, OAI22 9,
                                                      INV 5, BUF 2
nets rerouted                     not a goal          53
frozen lines                      ports, pins, pin    all 18 items pass;
                                  order, outline      logic changed at the
                                                      192 averages only
setup at SS, top                  +47.6 ps            +39.0 ps
setup at SS, flat                 +43 ps              +27 ps
hold at FF, top                   +8.0 ps             +8.0 ps
hold at FF, flat                  +8 ps               +8 ps
setup / hold into the gate's ENA  +365.7 / +181.3 ps  +105.7 / +162.5 ps
IR drop VDD / VSS                 1.15 / 1.37 %       1.15 / 1.37 %
power at TT                       352.79 mW           352.81 mW
router DRC markers                0                   0 (ECO route)
stock DRC markers, not judged     366,462             366,474
masks that changed                all                 M1, V1, M2, V2, M3,
                                                      V3, M4
================================  ==================  ==================

Own checks on the ECO layout, all passing: flat timing in both modes at SS
and FF, port register clocks, clock slew at every corner and mode (worst
clock pin 40.5 ps at TT), the top's floorplan check with the used spares
left out (and failing once they are counted), Vt mix, utilization and
channels, 766 hold buffers, scan shift through every chain with and without
the gates' enables held low, the four-state reset run, the routed top equal
to the patched RTL, the top's abstract equal to release 4.1's pin by pin,
the mapped patch against its rule in 4,194,304 cases, and the per-layer GDS
comparison (M1 to M4 and V1 to V3 differ, the slice cell and every base
layer the same). The routed netlists run ``workload``, ``windows``,
``repair_tag``, ``last_packet``, ``inactive_paths`` and
``credit_saturation`` with their latency figures (10 cycles through, repair
start 1, drain gap 0). Every failing copy fails with its own message: the
new run on release 4.1's RTL, ten power-intent copies, two scan copies, a
wrong mask tap in the equivalence proof and in the mapped patch, a V4
square in the GDS.

Sign-off's mutants of the patched top reach the bars, 27 of 30 and 18 of 20,
with release 4.1's survivors: the slice's power-only faults, which only the
bound checks see and which the top's power-intent runs catch, and the reset
of ``credit_station_0``, proved equal at the ports under the reset rule
(``make release-4-2-credit-station``).

Not done: the routed length of each new net is not tabled; the spare stage
measures each spare's distance to its anchor, not to every pin it joins.
Antennas are not checked, since the kit has none. The own equivalence
proof needs the reset that the interface requires, where earlier releases
proved from any power-up state.

Clean build
-----------

A clean checkout of commit df07bb7 with an empty build folder ran ``make
signoff`` (exit 0, 10,125 s, with CI running beside it for its first 33
minutes). It rebuilt releases 1.0 to 4.1 and gave SIGNOFF PASS for their
twelve configurations, then built release 4.2 and gave SIGNOFF PASS for
``irrawaddy_fec_4_2`` (run 87), with every own check and every failing copy
passing on each release's layouts. ``signoff run --release`` passed on it
(run 88, 741 s, ``frozen`` with ``base_layers`` and ``layers`` and the goals
included; excerpt in ``runs/signoff/release_4_2_irrawaddy_fec_4_2.txt``),
and ``make handoff`` built the views of releases 3.0, 4.0, 4.1 and 4.2. The
clean build's routed netlists and DEFs of releases 4.1 and 4.2 equal the
working build's byte for byte, so release 4.1 was rebuilt unchanged.

