Release 3.0, the 1.1 GHz grade
==============================

Release 3.0 lays both levels out anew at 909 ps, in release 2.1's
footprint, with release 2.1's function (*Plan*, *Release 3.0*). The flow's
trials ran the top from the clock tree to the routed and extracted top in
about two minutes each and were judged by the flow's final report and by the
flat timing check on the flow's own extraction. Runs 37 to 41 are sign-off
runs in the working build, and runs 42 to 45 those of the clean build.

Budget
------

``make path-classes`` timed release 2.0's slice and release 2.1's top at
909 ps with their sign-off parasitics. Of the slice's 3,480 endpoints 542
are under 91 ps at 1,000 ps, and the worst class, the multipliers, read
-19.9 ps at 909 ps; the 2.1 top read -32.3 ps in the descriptor builder and
-17.1 ps in the loss estimator, 158 endpoints of it below zero. The same
runs on release 1.0's slice reproduce sign-off's figures within 0.05 ps.

::

  class            endpoints     worst  below 91
  multiplier             640     -19.9       199
  outputs                353      -4.1       252
  all                   3480     -19.9       542
  (slice 2.0 at 909 ps, SS)

  desc_builder            74     -32.3         6
  loss                   208     -17.1       158
  all                   9053     -32.3       221
  (top 2.1 at 909 ps, SS)

The slice's worst path lost 22 ps in release 2.0 in the repair after the
clock tree, which made the eleven cells of the path from ``s1_lanes[26]``
to ``g_row[9].s2_product[28]`` RVT once the cone met the setup margin
(cells 525.9 to 750.5 ps, wires and clocks 8.6 ps better; the plan gives
the cell changes).

Slice
-----

A synthesis at 909 ps reported the clock met by 2 ps on its estimate of
the layout, with 12,522 cells against 12,467, and 0.1 % less area. At the
start utilization of 53 % its floorplan came out three sites narrower than
release 2.0's (101.844 against 102.006 um), so the start utilization was
set to 52.85 %, inside the window of 52.82 to 52.87 % that gives release
2.0's outline. The first layout routed with +35.4 ps at SS and +9.7 ps of
hold at FF in the flow, and sign-off read +55.8 and +9.3 ps (run 37, which
failed only ``record``; run 39 recorded it). No change followed.

Top
---

=====  =========================================  ==========  ==========  =============  ==========  =======
trial  change                                     flow setup  flow hold   flat hold FF   hold bufs   result
                                                  SS (ps)     FF (ps)     (ps)
=====  =========================================  ==========  ==========  =============  ==========  =======
A      release 2.0's settings, hold margin 8      +20.9       -4.3                                   eight slice-to-port paths miss hold
B      hold margin 15 (run 38 signed it off:      +20.9       +2.9        -5             691         flat hold misses on ``mb_`` inputs
       setup +18.9, hold +2.9)
C      as B, hold margin 25                       +20.9       -51.8                      266 added   no room for hold cells
D      as C, trunk buffers every 80 um            +56.1       -55.0                                  no room; 40 ps more latency
E      as B, three balance stages                 +44.5       +9.4        -0.3 (3)       596 added   ``lr_`` inputs miss flat hold
F      as E, hold margin 16, 18, 20               +43.6       +10.8 (16)  -0.0 (16)      611 (16)    18 and 20: no room, repair stops
G      as E, inputs' min delay 13 ps earlier in   +39.7       +1.7        -1             1,003       over the 1,000 buffers allowed
       every stage
H      as E, a last stage for the inputs against  +44.5       -0.8 (1)    -0.8 (2)       660         no room at five ``lr_`` inputs
       flat timing's reference
I      as H, the LVT buffers left on those paths  +43.5       +9.8        +2 (2)         660         kept (runs 40 and 41)
       made RVT
=====  =========================================  ==========  ==========  =============  ==========  =======

(1) against the flat reference. (2) with sign-off's parasitics; the others
with the flow's.

Trial A was the first layout at 909 ps. Hold repair met its margin of 8 ps
before routing, and routing the 565 new buffers moved the clock of some
east port registers by up to 12 ps at FF, so eight paths from
``u_slice_s3`` to ``u_east_port.tx_data`` missed by up to 4.3 ps. A margin
of 15 ps (B) absorbed it, and run 38 signed the top off at +18.9 and
+2.9 ps, but the flat check missed hold at FF by 5 ps on 41 message-buffer
inputs. The top's tree had four delay stages in front of its leaves, and
the balance stage that a stage moves (31 ps at SS, 16 ps at FF) left the
top's registers 10 ps after the slices' at SS and 16 ps at FF, so flat
timing's reference, the mean over both levels, sat 13 ps before the top's
own at FF::

  before slow: top registers 460.7 ps, slice registers 577.2 ps, slices +116.5 ps
  balanced slow: top registers 584.1 ps, slice registers 574.1 ps, slices -10.0 ps
  balanced fast: top registers 347.5 ps, slice registers 331.7 ps, slices -15.8 ps

Larger margins for every path (C, F) found no room for hold cells in the
west region, and the repair stopped after a few dozen buffers with most
paths unrepaired. Three stages (E) put the top level with the slices at FF
and gained 24 ps of setup, since the top's own tree got one stage shorter;
the flat misses shrank to 0.3 ps on three loss-report inputs. Counting
every input's budget 13 ps earlier in every stage (G) took the buffers over
the limit. A last stage that repairs only the inputs against flat timing's
reference (H) found no room at five loss-report inputs, whose path is the
port's delay cell, an LVT buffer that repair had put in for the wire from
the north edge, and a hold buffer. Making those six LVT buffers RVT (I),
same footprint and wires, gave the last 2.7 ps::

  BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R: rebuffer4770
  cells made RVT: 6
  swapped fast: setup 186.7 ps, tns 0.0 ps; hold 1.9 ps, tns 0.0 ps

Run 40 was stopped when trial I replaced trial H's layout; run 41 is I.

Stages
------

Each level was judged at every stage at SS in mode ``func``, with scan flops,
clock gates, OCV and uncertainty in; classes were timed on the routed
layouts only (``make path-classes``).

=====  =====================  ===========  ============  =============  ===========  ==========
level  placement, ideal       tree,        global        detailed       last stage   sign-off
       clocks                 repaired     route,        route
                                           repaired
=====  =====================  ===========  ============  =============  ===========  ==========
slice  +11.4                  +31.3        +31.1         +35.4                       +55.8
top    +52.4                  +34.8        +55.9         +39.7          +43.5        +46.5
=====  =====================  ===========  ============  =============  ===========  ==========

Sign-off
--------

::

  fec_slice_3_0:     setup_slack_ns=0.055761 hold_slack_ns=0.009316 power_mw=49.957
  irrawaddy_fec_3_0: setup_slack_ns=0.046491 hold_slack_ns=0.009925 power_mw=409.21
                     grade_tx_gbps=563.26
  SIGNOFF PASS fec_slice_3_0: 29 passed
  SIGNOFF PASS irrawaddy_fec_3_0: 30 passed

The top's hold at FF is +9.9 ps in sign-off and +9.8 ps in the flow's
final report, where release 2.1 read +2.8 and +8.1 ps: the stages on
extracted wires now read the SDC after the parasitics. The mutants reach
27 of 30 and 15 of 20 in the slice, 26 of 30 and 19 of 20 at the top.

Worst path of each class, release 3.0 at 909 ps, SS (``make path-classes``,
on run 39's and run 41's parasitics):

======================  ======  ===============================================  ======  =====================================
class                   slack   path                                             stages  largest delays (ps)
======================  ======  ===============================================  ======  =====================================
slice multiplier        +59.0   ``s1_lanes[29]`` to ``g_row[5].s2_product[29]``  10      FAx1 176.2, XNOR2 94.1, FAx1 89.9
slice inputs            +55.8   ``in_ctrl[59]`` to ``s1_coefficients[42]``       2       BUFx2 77.9, hold BUFx2 60.6
slice outputs           +65.2   ``s1_repair_count[3]`` to ``out_ctrl[16]``       4       clock-to-output 76.6, BUFx2 61.6
slice macro write       +206.7  ``s2_first`` to a macro's ``wdata_in[36]``       8       clock-to-output 105.7, BUFx2 83.6
top inputs              +46.5   ``lr_data[13]`` to ``report_sample[5]``          3       delay cell 101.5, hold BUFx4 45.0
top west port           +58.2   ``credit_count[0]`` to ``mb_ready``              23      hold cell 105.4, clock-to-output 98.7
top loss estimator      +73.1   ``report_path[0]`` to ``averages[23]``           23      clock-to-output 76.7, OA332 40.1
top descriptor builder  +119.2  ``block_index[2]`` to ``window_number[15]``      18      clock-to-output 113.0, AO33 61.4
======================  ======  ===============================================  ======  =====================================

The inputs and the west port's ``mb_ready`` path carry hold cells, which the
setup budget of 329 ps (``lr_``) or 479 ps (``mb_``) inside the block pays
for.

Against release 2.0 and 2.1
---------------------------

=============================  =======================  =======================  ============
figure                         release 2.0 / 2.1        release 3.0              run or check
=============================  =======================  =======================  ============
setup at SS, slice / top       +71.1 / +73.9, +58.7     +55.8 / +46.5            39, 41
hold at FF, slice / top        +11.6 / +2.8             +9.3 / +9.9              39, 41
flat setup SS / hold FF        +61 / +4 ps              +49 / +2 ps              own checks
SLVT share                     3.1 %                    5.8 %                    ``vt-mix``
synthesized cells, slice/top   12,467 / 7,822, 7,947    12,522 / 7,857           39, 41
placed cells, slice / top      15,774 / 15,232          16,011 / 15,144          ``vt-mix``
hold buffers, top              660                      660                      own checks
spares, slice / top            270 / 510                270 / 585                floorplan checks
start utilization, slice       53.1 %                   53.0 %                   ``utilization``
power at TT, slice / top       45.6 / 373.3 mW          50.0 / 409.2 mW          39, 41
leakage at TT, slice           1.30 mW                  1.31 mW                  39
IR drop, slice VDD / VSS       0.45 / 0.43 %            0.49 / 0.47 %            39
IR drop, top VDD / VSS         1.32 / 1.23 %            1.45 / 1.35 %            41
top hold at FF, flow / sign-   +8.1 / +2.8 ps           +9.8 / +9.9 ps           41, ``10_final``
off
=============================  =======================  =======================  ============

Clean build
-----------

A clean checkout of commit 05651ae with an empty build folder ran ``make
signoff`` (exit 0, 4,278 s): it rebuilt releases 1.0, 1.1, 2.0 and 2.1, gave
SIGNOFF PASS for their six configurations, built release 3.0 and gave
SIGNOFF PASS for ``fec_slice_3_0`` and ``irrawaddy_fec_3_0`` (runs 42 and
43), with every own check passing. Its routed netlists and DEFs of both
levels equal the working build's (runs 39 and 41) byte for byte. ``signoff
run --release`` passed on both configurations (runs 44 and 45, 264 and
615 s), and ``make handoff`` built ``build/handoff_3_0``.

Two clean builds before it failed in release 3.0's part, each on something
that the working build had by hand: the last hold stage wrote its
parasitics into a folder that no rule made (commit 2f9d67d), and the
comparison of the abstracts read release 2.0's top abstract, which only its
hand-off had built (commit 05651ae). Both rules now make what they read.

Own checks
----------

``make release-3-0-own-checks release-3-0-check-fails``, in the clean
build's ``make signoff`` and on the working build alike:

============================  ======================================================
check                         result
============================  ======================================================
flat timing, func             SS setup +49 ps, hold +13 ps; FF setup +200 ps, hold +2 ps;
                              across slice edges setup +84 ps, hold +14 ps
flat timing, shift            SS setup +4.23 ns; FF hold +2 ps
port clocks                   pass at SS, TT and FF
clock slew                    clock pins 47.3 ps at TT (limit 60), 60.7 ps at SS,
                              45.7 ps at FF; tree pins up to 110.0 ps at SS, at the
                              inputs of the trunk's subtree buffers
Vt mix                        5.8 % SLVT (slice 5.7 %, top 7.1 %)
utilization, channels         start 53.0 % over the logic rows, channels 11.88 um
top floorplan and spares      585 spares, 4.02 %, farthest register 16.7 um
hold buffers                  660, at most 1,000
routed latency at 909 ps      pass-through 10, repair start 1, drain gap 0, 512 Gbit/s
                              a cycle (563 at the grade), ``last_packet`` passes
scan shift, four-state reset  3 chains of the slice, 32 of the top; no unknown output
equivalence                   routed top and routed slice equal to their RTL
abstracts                     slice 715 and top 1,256 pins, sizes equal to release 2.0's
failing copies                moved, renamed and dropped pins and a wider SIZE; a small
                              leaf buffer (150.6 ps); registers left on time; an XOR
                              made XNOR
============================  ======================================================

The probe with the neighbours' port registers 50 ps early
(``make release-3-0-flat-hold-early``) misses hold by 48 ps on 598
endpoints, every input exactly 50 ps worse than without it.

Not done or weak
----------------

* The budget was measured on release 2.0's layouts in the same session as
  the first layouts at 909 ps, not ahead of them.
* Flat hold at FF keeps +2 ps, on loss-report inputs whose register is
  clocked 45 ps after the top's mean, where the west region has no room
  for more hold cells.
* The start utilization of 52.85 % is tied to the grade's cell area; a
  netlist 0.05 % larger or smaller changes the outline, which the
  placed-design check and sign-off's ``frozen`` then catch.
* The tree's own pins reach 110 ps of slew at SS at the inputs of the
  trunk's subtree buffers; no limit applies there, and the clock pins meet
  60 ps at TT.
* Release 2.1's checks compared the abstracts' pins without their shapes,
  because the comparison's pattern missed the LEF's spacing; the pattern is
  fixed and the earlier releases' comparisons still pass.
