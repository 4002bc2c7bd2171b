Release 4.0, the eight-row part
===============================

Release 4.0 builds release 2.1's function with ``N_ROWS`` = 8 in an outline
of its own, at 1.0 GHz (*Plan*, *Release 4.0*). The slice's layout runs from
synthesis to its views in about 40 s and the top's in about 2 minutes, so the
trials ran whole and were judged at placement and global route. Runs 46 to
50 are those of the working build, and runs 51 to 54 those of the clean
build.

Slice
-----

The floorplan stage, unchanged, solved the outline at eight rows:

::

  cells as placed  1482.2 um2 = synthesized 1387.2 + scan flops 72.5 + a tie cell a load 22.4
  pairs            2 north, 1 south-west, 1 south-east, each 2 x 8.36 macro + 9.50 channel = 26.22 um
  core area        5972.1 um2 = logic 2796.6 (1482.2 um2 / 0.53) + band keep-outs 1587.8 + 1587.8
  core height      65.340 um, rows nearest 5972.1 um2 / 91.574 um from 4 w + 73.0 = 3.0 (2 h + 16.0)
  core width       91.422 um = 5972.1 um2 / 65.340 um, snapped to sites
  die of the top   438.7 x 146.7 um at these shares
  utilization      53.0 % of 2798.0 um2 outside the bands

The placement picture (``doc/images/fec_slice_4_0_place.png``) shows the
two bands interlocked and the logic in an H. Run 46 stopped at global route,
which overflowed by one track at three gcells (setup +32.4 ps and hold
+8.4 ps after its repair), all at x 71.25 to 71.82 um
over the east macro of the second north pair, where only M6 carries
horizontal wires:

::

  violation type: Horizontal congestion
    comment: capacity:8 usage:9 congestion:1
    bbox = (71.2500, 39.9000) - (71.8200, 40.4700) on Layer -
  ... (45.03 to 45.60, 46.74 to 47.31)
  global_route.tcl, 47 global routes overflow at 3 places

The nets there are the multiplier inputs, read addresses, outputs and scan
links that cross the band's east end into the north-east corner. Keeping 5 %
of every layer back instead of 10 % (``FEC_SLICE_ROUTE_ADJUSTMENT``, release
4.0 only) gave no overflow, and detailed routing converged to no violation
in five passes (run 47). Setup at SS was +68.2 ps at placement, +40.1 ps
after the tree, +49.6 ps after global route and +63.0 ps after detailed
route in the flow's view, and +83.4 ps in sign-off, on the multiplier path
``s1_lanes[31]`` to ``g_row[1].s2_product[26]``.

Run 47 failed only ``record``, since the configuration had no row in
``runs/signoff.csv``; run 49 is the same layout with ``--record``:

::

  PASS  ir           2 of 2 items passed
        drop/VDD 0.47786 % (at most 1), 3.34 mV at g_row[0].u_row.u_macro
  PASS  mutants      2 of 2 items passed
        all 90 % (at least 85), 27 of 30 caught; control 75 % (at least 70), 15 of 20 caught
  SIGNOFF PASS fec_slice_4_0: 28 passed

The three survivors of the draw hold a clock gate's test enable inverted, a
row's product enable at 1 and the first-block term of a read enable at 0.
Each only clocks a register or reads a macro in a cycle that needs no
access, so no bench sees it at the ports; they are power faults, listed in
the review.

Top
---

The top's floorplan stage derived the die from the slice's abstract:

::

  die width  440.640 um = west 27.024 + 4 x slice 91.422 + 3 x channel 11.970 + east 12.018
  die height 146.880 um = 2 x slice 65.340 + spine 11.880 + 2 x margin 2.160
  outline 440.640 x 146.880 um, aspect 3.0000 : 1

Its placed-design check passed (675 spares, 6.2 % of the placed cells, the
farthest register 18.3 um from a spare; the west region's spares 38 flops,
76 AOI22 and OAI22 and 19 buffers). The tree stage, with release 2.0's
balance of 5 ps, put two stages in front of the top's leaves:

::

  balance stage 0: BUFx4_ASAP7_75t_R in front of the leaves, slices +25.7 ps from the top
  balance stage 1: BUFx12_ASAP7_75t_R in front of the leaves, slices -1.2 ps from the top
  balanced slow: top registers 518.4 ps, slice registers 517.1 ps, slices -1.3 ps
  balanced fast: top registers 303.6 ps, slice registers 300.9 ps, slices -2.7 ps

On the routed layout the port clocks check reads the slices 9.0 to 10.7 ps
after the top at SS (top mean 529.3 ps) and 1.3 to 3.3 ps after it at FF
(308.4 ps). Hold was repaired after detailed routing with 576 buffers, 606
in all, and the final report read setup +71.0 ps and hold +8.0 ps.

Run 48, the first sign-off of the top, failed ``frozen``, ``levels`` and
``record``. ``frozen`` could not read its start, release 2.1's routed top,
with the eight-row slice's abstract:

::

  ERROR frozen       0 of 1 items passed, 36 s
        error run: openroad exited with 1: [WARNING ODB-0100] error: netlist
        component-pin (u_slice_n1, in_ctrl[81]) is not defined

The start is now a copy of that top without its slices
(``scripts/def_without_instances.py``), which keeps its ports, pins and
order; a copy with the pins alone was refused, since the check wants cells
in the start's netlist. ``levels`` failed because the slice's own run had
failed on ``record``. Run 50, with the slice signed off in run 49, passed:

::

  PASS  frozen       2 of 2 items passed
  PASS  ir           drop/VDD 1.1821 % (at most 2), 8.27 mV at u_slice_n0
                     drop/VSS 1.4049 % (at most 2), 9.83 mV at u_slice_s1
  PASS  mutants      all 27 of 30 caught (1 set aside), control 19 of 20 caught
  PASS  goals        7 of 7: bench_tx_gbps 512, source_gbps_at_eight_rows 409.6,
                     passthrough 10, repair start 1, drain gap 0, die 64721 um2 (at most 68000)
  SIGNOFF PASS irrawaddy_fec_4_0: 30 passed

Own checks
----------

``make release-4-0-own-checks release-4-0-check-fails`` passed on the
layouts of runs 49 and 50:

=====================================  ==============================================
check                                  result
=====================================  ==============================================
flat timing, func                      setup +79 ps at SS, hold +7 ps at FF
flat timing, shift                     setup +4,195 ps at SS, hold +7 ps at FF
port clocks                            slices +9.0 to +10.7 ps (SS), +1.3 to +3.3 ps
                                       (FF) from the top's mean
clock slew                             clock pins at most 52.6 ps at TT (limit 60),
                                       58.9 ps at SS; tree pins 89.2 ps at SS
Vt mix                                 1.4 % SLVT (slice 0.8 %, top 5.8 %)
utilization                            53.1 % at start over the logic rows
channels                               columns 11.970 um, spine 11.880 um
hold buffers                           606 (limit 1,000), 544 on message-buffer inputs
routed latency                         passthrough 10, repair start 1, drain gap 0,
                                       512 Gbit/s, with ``last_packet``
scan shift                             slice 3 chains, top 32 chains
four-state reset run                   passed
equivalence                            top with the slices as boxes and the whole
                                       slice, against the eight-row RTL
eight-row bench                        5 runs pass; on release 2.1's ten rows
                                       ``repair_max``, ``threshold_rows_8_9`` and
                                       ``worst_loss`` fail
=====================================  ==============================================

Clean build
-----------

A clean checkout of commit 81861fa with an empty build folder ran ``make
signoff`` (exit 0, 5,920 s). It rebuilt releases 1.0 to 3.0 and gave SIGNOFF
PASS for their eight configurations, with their own checks passing, then
built release 4.0 and gave SIGNOFF PASS for ``fec_slice_4_0`` (run 51) and
``irrawaddy_fec_4_0`` (run 52), with ``make release-4-0-own-checks
release-4-0-check-fails`` and release 3.0's hand-off constraint checks
passing. ``signoff run --release`` then passed on both (runs 53 and 54, 240
and 539 s), and ``make handoff`` built the views of releases 3.0 and 4.0.
The routed netlists and DEFs of both release 4.0 levels, and those of
release 3.0, equal those of the working build byte for byte. The
``--release`` runs are in ``runs/signoff/release_4_0_*.txt``, with an
excerpt of the flat timing.

The draws of mutants left three survivors in the slice and three at the top
(runs 53, 54). In the slice they hold a row's product enable at 1, a clock
gate's test enable inverted in mode ``func``, or a term of a read enable at
1, so a register is clocked or a macro read in a cycle that needs neither;
at the top two are of the same kind, in a slice instance, and one holds the
reset of ``credit_station_0`` off. Every register of the credit path is
reset in the same cycles, so after a reset of the specified four cycles the
station holds the value that its reset predecessor passed it, and the
mutant is equivalent under the reset rule of the specification; the others
cost power and are invisible at the ports. None has a test that could fail
on it, and no test was added.

Not run or weak
---------------

* The arrangement was judged on one layout of each kind; the other two
  arrangements of the plan were sized and not built.
* The slice keeps 5 % of every layer back for the detailed router where
  the earlier releases kept 10 %; detailed routing converged, but with less
  reserve.
* The clock tree stage's estimate of the slices against the top is still
  about 11 ps short at SS.
* The three slice survivors of the mutant draw are power faults that the
  bench cannot see at the ports.
