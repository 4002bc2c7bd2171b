Release 5.0, a new base of the eight-row part
=============================================

Release 5.0 lays out both levels anew from release 4.2's RTL, a drop-in for
release 4.2 with new spares, clock balance and north band (*Plan*, *Release
5.0*). Runs 89 to 106 are its trials in the working build, runs 107 and 108
the whole sign-off runs that wrote its rows of ``signoff.csv``, and runs 109
and 110 its ``--release`` runs on the same layouts. The slice
of run 98 was laid out with eight threads; built again with the default
six it gave the same DEF and netlist byte for byte, and the top's stages
ran with their default.

Slice
-----

Run 89 kept 50 ps of setup through the power recovery, where release 4.1
kept 20 ps, and global routing overflowed by one track at two gcells at the
west end of the north band, and at one with 5 % kept back. With release
4.1's settings and the spare flops on the clock root, run 90 signed off at
+60.0 ps and 43.14 mW, every check passing but ``record``.

Fourteen layouts in a build of their own (run 95) tried the north band's
two causes: the lane pins at the band's heights and the rows' cones on the
wrong side of their macros. Moving 16 to 32 bits of the lanes below the
band, holding the product registers where their channels open, and both
together brought the gcells over 85 % from 1,027 down to 53 to 117 in the
best runs; a region reserve of 26 % on M6 overflowed at twelve gcells, and
holding cones as well as registers overflowed at two. None met the peak.
Run 96 took the best, 80 pins a side moved and the product registers held,
into release 5.0's flow:

::

  band   layer    peak     wires  gcell at (um)  gcells over limit overflow
  north  M6     100.0%   8 of 8     37.62  37.05    2891         62        0
  south  M5     100.0%  10 of 10    18.24  26.79    2891         19        0

The maps of the routes' use of the tracks show where it went, before
(``doc/images/fec_slice_4_1_congestion.png``) and after
(``doc/images/fec_slice_5_0_congestion.png``): the north band's outer
macros go from near full to about two thirds, and the outer south macros,
under no lane before, now carry the moved bits. Run 96 missed the slice's
setup goal at sign-off:

::

  fail setup_slack_ns: 0.053121 (at least 0.055)
  in_ctrl[1] to u_lane_gate.u_cell/ENA, 48.33 ps in the flow

The gate is clocked at the tree's root, 136 ps before the registers that
set the input ports' budgets, and the moved pins lengthened the tree by
19 ps. Repairing to 55 ps on the global routes (run 97) resized 846 cells
for four endpoints, and its 96 hold buffers overflowed one gcell of the
strip. Keeping 55 ps through the power recovery (run 98) gave +73.0 ps,
+10.3 ps of hold and 43.01 mW, and the band at 87.5 % with 75 gcells over.

Top
---

Runs 91 to 106 are sign-off runs of the timing, clock and electrical checks
alone, with the clock spread and flat timing on their parasitics.

==========  ============================================  ========  =======  ============  ========
run         change                                        setup SS  hold FF  spread SS/FF  flat SS
==========  ============================================  ========  =======  ============  ========
91          gates on their own trunk buffer at their      +42.6     -0.2
            mean place
92          last repair keeps 38 ps, delay cells at       +46.2     +4.8     12.1 ps
            register pins
93          gates' buffer beside the branch               +47.7     +3.7     4.0 / 3.5     +36
94          balance target 10 ps early                    +49.9     +5.3     1.5 / 0.9     +49
99          run 98's slice, three layouts                 stopped
100         26 west groups, balance target 0              +42.8     +2.8     5.5 ps        +33
101         repairs keep 40 and 48 ps, gates fed from     +57.9     -31.1    5.1 ps        +58
            the trunk's middle
102         delay cells sized from HB1 to HB4             +65.4     -11.5    4.8 / 3.9     +63
103         cells further back on the hold path           +65.4     +1.8     4.8 / 3.9     +63
104         32 west groups                                +56.4     +3.5     5.0 / 4.0     +57
105         slice buffers chosen at the slow corner       +56.4     +3.6     1.3 / 4.6     +56
106         slice buffers chosen at both corners          +56.4     +3.9     1.3 / 1.1     +57
==========  ============================================  ========  =======  ============  ========

Run 91's worst setup path ran from ``mb_valid`` into the west port through
an 85 ps delay cell that the hold repair had put on a net of the input's
cone, and one scan input kept -0.2 ps of hold where the repair found no
room (``RSZ-9913``). Run 93's flat setup missed its 40 ps bar on the west
port's inputs, whose budgets count from the mean clock over both levels
while the slices came 12.9 ps after the top's registers.

Run 99 stands for the layouts on run 98's slice whose last repair stopped
or broke setup. The legalizer found the spine's station fences full once
the delay cells joined them; a cell taken out of the west region's fence was
placed across its edge, 13 um from its register, and its slew broke setup
by 154 ps.

::

  [ERROR DPL-0038] Utilization greater than 100%, impossible to legalize: 48 sites short.

Run 101's last repair put delay cells only in front of register pins, and
two pins whose setup could not take one kept their hold misses:

::

  u_west_port.mb_ready$_SDFF_PP0_/D keeps -37.0 ps of hold at slow: setup 140.2 ps
  u_west_port.credit_count[11]$_SDFF_PP0_/D keeps -27.9 ps of hold at slow: setup 100.7 ps

Run 103 puts such a cell in front of the first pin further back on the hold
path with setup to spare:

::

  HB2xp67_ASAP7_75t_R in front of _14137_/A3 for u_west_port.credit_count[11]$_SDFF_PP0_/D: hold 10.9 ps, setup 321.5 ps

From run 100 on, the west branch's columns came 3 to 5 ps after the east
branch's at the slices' pins. Run 106's last repair measures them on its
extraction and chooses the four slice buffers together:

::

  slice buffers BUFx16f_ASAP7_75t_L, BUFx16f_ASAP7_75t_L, BUFx24_ASAP7_75t_L, BUFx24_ASAP7_75t_L:
    columns spread 1.7 ps at the slow corner, 1.5 ps at the fast one

Sign-off and own checks
-----------------------

Runs 107 and 108 passed every check (``SIGNOFF PASS``), ``record`` writing
the rows. ``make release-5-0-own-checks`` and ``make
release-5-0-check-fails`` passed on their layouts and run 108's parasitics
(excerpts in ``signoff/release_5_0_*.txt``):

::

  PASS spare flops clocked from port clk over buffers and inverters alone: 108 of 108, 0 not
  PASS spares in the west region, west of 27.02 um: flop 64 of at least 50, aoi22+oai22 128 of at least 100, buf 32 of at least 8 (0 short)
  PASS spares near u_loss_estimator, 12 groups within 30 um of the centroid (15.69, 114.92) um of its 205 registers
  mode func corner SS: late arrival 301.8 to 303.2 ps, spread 1.3 ps
  mode func corner FF: late arrival 183.9 to 185.1 ps, spread 1.1 ps
  PASS 537 hold buffers, at most 1000
  OPEN north band M6 over its target, listed in signoff/pending as band_5_0:north_m6

The failing copies failed as they must: the slice check on release 4.1's
placed slice (14 of 28 spare flops behind a gate), the top's floorplan
check without the 165 spares near the loss estimator and without the 465 of
the west region, the clock spread on release 4.2's top (9.1 ps at SS, 6.3
ps at FF) and without its parasitics, the band script on a report cut
short, without M6 and on release 4.1's slice, and scan shift with a gate's
test enable cut.

The block's power by repair count on the routed netlists (``make
power-by-r-5-0``, 855 s):

==========  ================  ================  ==================
R           release 4.1       release 5.0       difference
==========  ================  ================  ==================
0           42.37 mW          41.82 mW          -0.55 mW
2           132.98 mW         132.33 mW         -0.65 mW
4           213.43 mW         212.50 mW         -0.93 mW
8           350.52 mW         349.88 mW         -0.64 mW
idle        20.02 mW          20.43 mW          +0.41 mW
==========  ================  ================  ==================

Clean build
-----------

A clean checkout of commit 0be1ab5 with an empty build folder ran ``make
signoff`` in 9,955 s, with exit status 0: every one of its 40 jobs passed,
and the fifteen configurations of releases 1.0 to 5.0 gave SIGNOFF PASS
(release 5.0: runs 111 and 112). The layouts came first, about 25 minutes
in the lane, and the sign-off runs followed one at a time on 12 cores,
from 271 s (a slice) to 1,211 s (release 1.0's top, while other runs of
the working build shared the machine). Release 5.0's DEFs and netlists of
both levels, and release 4.1's and 4.2's, equal the working build's byte for
byte.

CI passed its 70 steps in 1,105 s, run alone on a fresh clone of commit
a81994d with an empty HOME; beside the clean build, at the lowest
priority, it had passed in 2,393 s.

Before and after
----------------

=======================================  ========================  ========================
figure                                   release 4.1 slice,        release 5.0 (runs 107,
                                         release 4.2 top           108)
=======================================  ========================  ========================
spares, slice: groups, spares            14, 210                   14, 210
spares, top: groups, spares              40, 600 (23 used)         54, 810
west region: flops, AOI22 and OAI22,     34, 52, 15                64, 128, 32
BUF
spare flops on ungated leaves, slice /   14 of 28 / 80 of 80       28 of 28 / 108 of 108
top
slices' clock pins, spread SS / FF       9.1 / 6.3 ps              1.3 / 1.1 ps
north band M6 peak, gcells over 85 %     100 %, 1,027              87.5 %, 75
placed cells, slice / top                13,253 / 14,699           13,039 / 15,084
setup at SS, slice / top / flat          +60.6 / +39.0 / +27 ps    +73.0 / +56.4 / +57 ps
hold at FF, slice / top / flat           +8.6 / +8.0 / +8 ps       +10.3 / +3.9 / +5 ps
IR drop, slice / top, worse rail         0.48 / 1.37 %             0.48 / 1.37 %
power at TT, slice / block               43.12 / 352.81 mW         43.01 / 352.02 mW
hold buffers at the top                  766                       537
router markers, slice / top              0 / 0                     0 / 0
frozen, top (from release 4.2's top)     ports, pins, pin order,   ports, pins, pin order,
                                         outline, base layers,     outline: 0 changes each
                                         clock tree, logic,
                                         layers V4 to M9
frozen, slice (from release 4.1's        not a release of its own  ports, outline: 0 changes
slice)                                                             each
=======================================  ========================  ========================

Not met or not checked
----------------------

The north band's M6 target is missed and listed in ``signoff/pending``;
south M5 went from none to 22 gcells over 85 %. The top's hold at FF is
+3.9 ps, from 328 delay cells placed by the last repair where the hold
repair found no room. No rehearsal of a later change on the spares was
run, and the slice's leaf spans were not measured. The routed top is proved
equal to its RTL from the interface's reset only.
