Release 4.1, power recovery on the eight-row part
================================================

Release 4.1 is release 4.0 at lower power, with the same function, ports,
pins and outline (*Plan*, *Release 4.1*). Each measure was judged by sign-off's
own power check on a routed trial (``signoff run ... --only power``, a few
minutes a level), from the breakdown of release 4.0's runs 49 and 50
(``make power-breakdown``). Runs 55 to 64 are the slice's trials and its
sign-off, runs 65 to 72 the top's, and runs 73 to 76 those of the clean
build.

Slice
-----

Release 4.0's breakdown put 3.56 mW of the slice's 8.6 mW outside the
macros into the multiplier cones, the logic into the product registers.
Sign-off's slice bench drives random lanes and coefficients on every beat,
drain beats and idle cycles included, so the cones switch in cycles whose
products no register takes. The first patch gave each row's multipliers a
coefficient of zero unless its product gate runs.

Run 55 stopped at global route with 10 % of each layer kept back, as release
4.0's slice did, at the band's east edge:

::

  violation type: Horizontal congestion
    comment: capacity:1 usage:2 congestion:1
    bbox = (71.2500, 43.3200) - (71.8200, 43.8900) on Layer -
  global_route.tcl, 47 global routes overflow at 2 places

The guides of a later trial counted 309 nets that cross x = 71.5 um on M6
within the band's heights: 55 from an input buffer at the west edge to a lane
register at the east, 61 into or out of the output buffers, 36 product
registers to their write-data gates, 21 coefficient inputs, 17 scan links.
A placement region to keep the lane registers below the band (run 58)
stopped global placement at once, since the placer closes a region that
holds cells to every other cell and found no rows left for the rest (the
message is in ``tools/README.rst``). Runs 56 and 59 to 62 tried power measures at 5 %
and 10 %:

=====  ================================================  ==========  ========  ==========
run    change                                            reserve     overflow  power (mW)
=====  ================================================  ==========  ========  ==========
56     power recovery after the tree, SRAM gates ICGx2   10 %        1         not routed
57     run 56 at 5 %                                     5 %         0         43.426
59     buffers of timing-driven placement removed        10 %        1         not routed
60     run 59 at 5 %, SRAM gates ICGx5 again             5 %         0         43.576
61     lane 0 gated by AND gates ahead of the cones      5 %         1         not routed
62     lane 0 register on a clock gate instead           5 %         1         not routed
63     run 62 with a routability-driven placement pass   10 %        0         43.087
64     run 63 in release 4.0's outline                   10 %        0         43.116
=====  ================================================  ==========  ========  ==========

Removing the placement's buffers (run 60) took 0.40 mW of buffers out and
repair put 0.45 mW back as larger ones, so it was dropped. The SRAM gates at
ICGx2 saved 0.01 mW, since a gate's power is mostly the 25 fF clock pin that
it drives, so they stay ICGx5. Lane 0's fan-out to the 64 multipliers was
375 buffers and inverters drawing 0.85 mW (run 60); clocking its register
only on source beats keeps them still on drain beats without gates in the
path.

The routability pass (``flow/fec_slice/routability.tcl``), an incremental
global placement that spreads cells where the global routes are short,
gave no overflow at 10 % (run 63), and the slice routed with no violation.
Run 63's slice came out 91.692 um wide: the floorplan sizes the outline from
the cell area at 53 %, and the patch adds 8.6 um2. The start utilization of
53.3 % gives release 4.0's 91.422 x 65.340 um again (run 64), and the
floorplan check holds the outline to release 4.0's. Run 64 passed sign-off
with ``--record`` (excerpt in ``runs/signoff/release_4_1_fec_slice_4_1.txt``, from the clean build):

::

  figures: power_mw=43.116 setup_slack_ns=0.060615 hold_slack_ns=0.008552
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS fec_slice_4_1: 28 passed

Top
---

The top's three gates are placed in the west region with their registers.
The top's tree stage builds trees only under the trunk's leaves it names, so
a gate's own net needs naming too, and its registers need a leaf for the
stage's report (run 65 stopped on ``key ... not known in dictionary``). With
each gate a sink of its leaf (run 66), the gated registers came out about
100 ps after the others, and hold before the repair on extracted wires was
-118 ps at SS. With each gate on its column's slice buffer, a stage ahead of
the leaves (run 67), hold before the repair was -71.3 ps, as in release 4.0
(-75.4 ps), but the repair still stopped after 68 hold buffers, finding no
room in the rows (as in release 3.0, ``tools/README.rst``), and run 68
without the power stage after 20. The cause was the slice's width: the top's
floorplan takes the west region as what the 3:1 die leaves, and four slices
1.080 um wider left it that much narrower, with no room beside the
message-buffer inputs. With the slice in release 4.0's outline (run 69) the
repair placed 650 hold buffers and met hold.

Run 66 also took the output port buffers out after the tree; the setup
repair that followed added 637 buffers elsewhere, so later runs keep them.

Run 69's trial sign-off (``--only power``) gave 7.836 mW for the top's own
cells, against 8.544 mW in release 4.0, and its whole trial run failed
``equiv`` on four spare flops: the spares' stage gives a spare flop the
clock of its nearest register, which in the west region was behind a gate.
The tree stage now moves such a spare to the gate's leaf (six spares).

Run 70 failed only sign-off's ``clocks``:

::

  fail slew/func/TT: 61.795 ps (at most 60), u_east_port.tx_desc[37]$_SDFF_PP0_/CLK; 25 of 2792 pins over

The leaf behind those pins ran 56 um along the spine's east end, 99.7 um of
wire, where release 4.0's was 38.7 um; the tree builder prices clock wire at
M5's resistance. Aiming every leaf at 54 ps instead of 60 (run 71) moved the
balance between the levels from slices 7.4 ps early to 9.9 ps late, and the
repair on extracted wires then ran out of room beside the spine for the hold
of two reset stations into the slices (-30.0 and -16.2 ps at FF). The tree
stage now splits the four leaves whose sinks span more than 50 um (56 to 70
um; every other leaf spans 32 um at most) between two buffers of one stage
(run 72); the balance stayed at 8.9 ps, and the repair met hold with 750
buffers.

Run 72 passed sign-off with ``--record`` (excerpt in
``runs/signoff/release_4_1_irrawaddy_fec_4_1.txt``, from the clean build):

::

  PASS  clocks       10 of 10 items passed
  PASS  power        3 of 3 items passed
        note: each fec_slice counts with the 43.12 mW of its own run
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  figures: power_mw=352.79 setup_slack_ns=0.047615 hold_slack_ns=0.008009
  SIGNOFF PASS irrawaddy_fec_4_1: 30 passed

The own checks on runs 64 and 72 (``make release-4-1-own-checks``) first
failed in two places that the new RTL moved: the bus plan looked for the
chain coefficients among the control bundle's registers, and the top's
equivalence read the top's units without the gate wrapper they now
instantiate. Both were mended in the scripts, and every own check then
passed: flat setup +43 ps and hold +8 ps, 766 hold buffers, clock pins at
most 40.5 ps at TT, both abstracts equal to release 4.0's, the
power-intent checks and their 14 failing copies, and the credit-station
proof and its failing copy.

The block's power by R on the routed netlists (``make power-by-r`` and
``make power-by-r-4-1``, 98 % of the pins from the dump):

=====  ===================  ===================
R      release 4.0 (mW)     release 4.1 (mW)
=====  ===================  ===================
0      63.800               42.368
2      148.644              132.981
4      224.104              213.427
8      352.563              350.518
idle   21.926               20.015
=====  ===================  ===================

Inside the block the slices' coefficients change once a block, so release
4.1 saves 2.0 mW at R = 8 where the two sign-off runs, each slice taken from
its own bench's random drain beats, show 9.6 mW.

Not done: the recovery's saving alone was not measured; the input hold
without delay cells and gates on the top's data registers were not tried;
no partial proof against release 4.0's RTL was attempted; the scan shift
run does not hold the gates' functional enables low. In the slice, about
half of the spare flops (14 of 28) take a product or lane gate's clock, as
in every release since 2.0, so a metal-only change that uses one of them
gets a gated clock; the top's spares are now all on ungated leaves.

Clean build
-----------

A clean checkout of commit e525d3e with an empty build folder ran ``make
signoff`` (exit 0, 8,237 s, with CI running beside it for 26 minutes). It
rebuilt releases 1.0 to 4.0 and gave SIGNOFF PASS for their ten
configurations, then built release 4.1 and gave SIGNOFF PASS for
``fec_slice_4_1`` and ``irrawaddy_fec_4_1`` (runs 73 and 74), with every own
check passing on each release's layouts. ``signoff run --release`` passed on
both (runs 75 and 76, 222 s and 561 s, ``frozen`` and goals included), and
``make handoff`` built the views of releases 3.0, 4.0 and 4.1. The clean
build's routed netlists and DEFs of releases 4.0 and 4.1 equal the working
build's byte for byte, so release 4.0 was rebuilt unchanged.

