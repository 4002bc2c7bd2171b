# irrawaddy-fec

irrawaddy-fec is the erasure-coded multipath sender of one port of a 400G
storage-fabric NIC. It passes 4 KB source blocks from the message buffer to the
MAC unchanged, builds up to ten GF(2^8) repair packets with Cauchy coefficients
for every window of up to 32 blocks, and sprays source and repair packets over
up to 16 paths. The design is in ASAP7 at 1.0 GHz: a top level with the port
logic and five units, and eight instances of the hardened partition
`fec_slice`, each holding ten two-port SRAMs, one per repair row (80 macros,
107,478 cells in all by the sign-off count).

Release 1.1 gives every beat of a repair packet the tag of its window's last
data beat and the end-of-message bit of its last block, where release 1.0 sent
0 in both fields. It was made as a functional ECO on the routed top of
release 1.0: 25 registers, 50 gates and 4 buffers were added in free sites and
29 cells that fed only the old fields were removed, with no released cell
moved. The slice and every other cell of the top are those of release 1.0,
which still builds unchanged.

Release 2.0 has release 1.1's function and footprint and new layouts of both
levels, so that the next change can be made in metal alone. Every level
carries spare cells in groups of 15 (two scan flops, AOI22, OAI22, NAND2,
NOR2, inverters, a buffer and tie cells), within 30 um of every register: 270
in the slice and 510 at the top. The top's hold buffers fell from 2,374 to
660, mostly because hold is now repaired only on the routed layout's
extracted wires and the input port buffers are delay cells. Releases 1.0 and
1.1 still build unchanged, with their own scripts and settings.

Release 2.1 marks every beat of a window's last packet in bit 39 of
`tx_desc`, which was 0, so that the MAC can retire a window without counting
repair packets. It was made in metal alone on release 2.0's routed top: seven
spare gates of the west region decode the bit from the descriptor builder's
own drain-end comparison and drive the issue stage's bit 39 register, which
the descriptor stations already carried to the port, and a spare flop became
the port register of `tx_desc[39]`. No cell was added, removed, moved or
resized, 21 nets were routed again, and only M1 to M4 and the vias V1 to V3
changed. Releases 1.0, 1.1 and 2.0 still build unchanged.

Release 3.0 is a 1.1 GHz grade of release 2.1, a drop-in at the same
footprint and pins: 909 ps in mode `func`, which carries 400 Gbit/s of
source data at every repair count (at R = 10 a window is 2,048 source beats
of 2,688, which needs 1.025 GHz). Its function and every port's cycle
behaviour are release 2.1's, and no RTL changed. Both levels were
synthesized and laid out anew at 909 ps in release 2.0's outlines, with
release 2.0's pins and floorplans, and the top's flow now reads its
constraints after the extracted parasitics, as sign-off does. Releases 1.0,
1.1, 2.0 and 2.1 still build unchanged, with unchanged stage hashes.

Release 4.0 is the eight-row part: release 2.1's function with `N_ROWS` =
8, eight SRAM macros a slice and 64 in the block, at 1.0 GHz, for a port
whose paths need at most eight repair packets a window (at R = 8 a window is
2,048 source beats of 2,560, 409.6 Gbit/s of source data). One patch sets
the row count and one the model's. The top keeps release 2.1's ports and
the order of its pins on each edge, in an outline of its own: a slice of
91.4 x 65.3 um, whose two macro bands interlock, and a die of 440.6 x
146.9 um. Releases 1.0 to 3.0 still build unchanged, with unchanged stage
hashes, and release 3.0's hand-off constraints now define each clock once.

Release 4.1 is release 4.0 at lower power, a drop-in with the same function,
ports, pins and outline at both levels: 352.8 mW for the block and 43.1 mW
for a slice on sign-off's workload (goals 355.0 and 43.5), against 362.4 and
44.2 mW. The slices' multipliers stay still on drain beats and in rows that
a window does not use, and the top's configuration registers, loss averages
and chain coefficients are clocked only when they take a value. Checks bound
into the RTL hold every clock gate to the cycles that the interface gives
it, and the slice routes again with 10 % of each layer kept back. Releases
1.0 to 4.0 still build unchanged, with unchanged stage hashes.

![Routed top level, release 2.0](doc/images/irrawaddy_fec_2_0_final.png)

Release 2.0's routed top, 481.1 x 160.4 um: the west region with the ports
and units, two rows of four slices facing the clock and descriptor spine, and
the east port. Each slice ([picture](doc/images/fec_slice_final.png), release
1.0) holds three pairs of macros along its outer edge and one pair at each
end of its inner edge. Release 2.0's spare cells are the boxes in the
pictures of the [top](doc/images/irrawaddy_fec_2_0_spares.png) and of the
[slice](doc/images/fec_slice_2_0_spares.png) (`make spares-pictures`), drawn
with every other standard cell left out. Release 1.0's routed top is
[here](doc/images/irrawaddy_fec_final.png), and release 1.1's added cells are
the shaded boxes in [this picture](doc/images/irrawaddy_fec_eco_patch.png) of
the west region around the descriptor builder. Release 2.1's routed top
looks the same at this scale; its used spare gates are the shaded boxes in
[this picture](doc/images/irrawaddy_fec_2_1_patch.png) of the same area
(`make irrawaddy_fec_2_1-pictures`). Release 3.0's routed
[top](doc/images/irrawaddy_fec_3_0_final.png) and
[slice](doc/images/fec_slice_3_0_final.png) have the same floorplans.
Release 4.0's routed [top](doc/images/irrawaddy_fec_4_0_final.png) and
[slice](doc/images/fec_slice_4_0_final.png) (placed
[here](doc/images/fec_slice_4_0_place.png)) have two pairs in each of the
slice's bands, and release 4.1's
[top](doc/images/irrawaddy_fec_4_1_final.png) and
[slice](doc/images/fec_slice_4_1_final.png) keep them, with the slice's
[use of the global routes' tracks](doc/images/fec_slice_4_1_congestion.png).
The pictures are drawn by the flows' picture stages and copied here by
hand.

## Targets and results

Release 1.0 is commit cf7e50b, release 1.1 is commit 0ea93ae, release 2.0
is commit 4e75106, release 2.1 is commit b6bf1b2, release 3.0 is commit
05651ae (its figures come from runs 42 to 45 and its own checks,
[runs/013_release_3_0.rst](runs/013_release_3_0.rst)) and release 4.0 is
commit 81861fa (runs 51 to 54 and its own checks,
[runs/014_release_4_0.rst](runs/014_release_4_0.rst); bus plan
[doc/bus_plan_4_0.rst](doc/bus_plan_4_0.rst)), and release 4.1 is commit
e525d3e (runs 64 and 72 and its own checks,
[runs/015_release_4_1.rst](runs/015_release_4_1.rst); bus plan
[doc/bus_plan_4_1.rst](doc/bus_plan_4_1.rst)). A clean
checkout of 0ea93ae with an empty build folder built both releases with
`make signoff`, which gave SIGNOFF PASS for `fec_slice`, `irrawaddy_fec`
(release 1.0) and `irrawaddy_fec_eco` (release 1.1), and every own check
passed on both top layouts. Release 1.0's figures are those of its own clean
build (runs 15 to 18 in [runs/runs.rst](runs/runs.rst),
[runs/009_release_1_0.rst](runs/009_release_1_0.rst)) and were built again
unchanged; release 1.1's come from runs 21 to 25
([runs/010_release_1_1_eco.rst](runs/010_release_1_1_eco.rst)), and the
`--release` runs are excerpted in [runs/signoff/](runs/signoff/). Release
2.0's figures come from its clean build, runs 30 to 33, and its own checks
([runs/011_release_2_0.rst](runs/011_release_2_0.rst)); its bus plan is
[doc/bus_plan_2_0.rst](doc/bus_plan_2_0.rst). Release 2.1's figures come
from its clean build, runs 35 and 36, and its own checks
([runs/012_release_2_1.rst](runs/012_release_2_1.rst)).

| target | requirement | release 1.0 | release 1.1 | release 2.0 | release 2.1 | release 3.0 | release 4.0 | release 4.1 | source |
|---|---|---|---|---|---|---|---|---|---|
| clock, setup at SS | 1.0 GHz (release 3.0: 1.1 GHz, 909 ps), 30 ps uncertainty, 5 % OCV | slice +93.6 ps, top +71.9 ps, flat +67 ps | top +71.9 ps, flat +68 ps | slice +71.1 ps, top +73.9 ps, flat +61 ps | top +58.7 ps, flat +59 ps | slice +55.8 ps, top +46.5 ps, flat +49 ps at 909 ps (1.1 GHz) | slice +83.4 ps, top +85.0 ps, flat +79 ps | slice +60.6 ps, top +47.6 ps, flat +43 ps | sign-off `slack`, `make checks` |
| hold at FF | 8 ps uncertainty | slice +10.4 ps, top +8.2 ps, flat +7 ps | top +7.4 ps, flat +6 ps | slice +11.6 ps, top +2.8 ps, flat +4 ps | top +2.8 ps, flat +4 ps | slice +9.3 ps, top +9.9 ps, flat +2 ps | slice +12.1 ps, top +5.4 ps, flat +7 ps | slice +8.6 ps, top +8.0 ps, flat +8 ps | sign-off `slack`, `make checks` |
| modes | `func` and `shift` | both timed at SS, TT and FF | same | same | same | same | same | same | sign-off `slack` |
| input delay | 400 ps (`mb_`, `tx_credit`), 550 ps (`lr_`) | in the SDC, held by sign-off | same SDC | same SDC | same SDC | same SDC, clock at 909 ps | same SDC (1.0 GHz) | same SDC (1.0 GHz) | sign-off `sdc` |
| output delay | 450 ps to the MAC | in the SDC, held by sign-off | same SDC | same SDC | same SDC | same SDC, clock at 909 ps | same SDC (1.0 GHz) | same SDC (1.0 GHz) | sign-off `sdc` |
| Vt mix | SLVT at most 28 % of cells | 4.3 % (slice 3.8 %, top 8.1 %) | 4.3 % (top 8.0 %) | 3.1 % (slice 2.6 %, top 6.9 %) | 3.1 % (top 6.9 %), unchanged | 5.8 % (slice 5.7 %, top 7.1 %) | 1.4 % (slice 0.8 %, top 5.8 %) | 2.2 % (slice 1.6 %, top 6.0 %) | `make vt-mix` |
| utilization | 53 % at start (partition) | 53.0 % by the floorplan script, 53.1 % by the own check | slice unchanged | 53.1 %, spares not counted | unchanged | 53.0 % by the own check (setting 52.85 % for release 2.0's outline) | 53.0 % by the floorplan script, 53.1 % by the own check | 53.3 % setting for release 4.0's outline; 53.6 % by the floorplan check, 53.4 % by the own check | floorplan stage, `make utilization` |
| channels | at most 12 um | columns 11.99 um, spine 11.88 um | unchanged | unchanged | unchanged | unchanged | columns 11.97 um, spine 11.88 um | unchanged | `make utilization`, top floorplan check |
| outline | 3:1, long side west to east | 481.1 x 160.4 um, 3.000:1, 77,165 um2 (goal 80,000) | unchanged, held by `frozen` | unchanged, held by `frozen` | unchanged, held by `frozen` | unchanged, held by `frozen` | 440.6 x 146.9 um, 3.000:1, 64,721 um2 (goal 68,000) | release 4.0's, held by `frozen` | sign-off `goals`, `frozen`, top floorplan check |
| slice outline | goal 7,550 um2 | 102.0 x 72.1 um, 7,354 um2 | the same slice | unchanged, held by `frozen` | release 2.0's slice | release 2.0's, held by `frozen` | 91.4 x 65.3 um, 5,974 um2 (goal 6,300) | release 4.0's, 5,974 um2 (goal 6,300) | sign-off `goals` |
| pin edges | data west to east, loss reports north | as placed, held by the floorplan checks | pins and order unchanged | pins and order unchanged at both levels | pins and order unchanged | pins, order, direction and use equal to release 2.0's at both levels | release 2.1's ports and pin order, held by `frozen`; new places | release 4.0's ports, pins and order, held by `frozen`; both abstracts equal release 4.0's pin by pin | `make checks`, sign-off `frozen`, `make handoff` |
| layers | partition M1 to M6, top to M7, M8 and M9 power | slice M6, top M7 and M9 | top M7 and M9 | slice M6, top M7 and M9 | top M7 and M9; M1 to M4 and V1 to V3 changed | slice M6, top M7 and M9 | slice M6, top M7 and M9 | slice M6, top M7 and M9 | sign-off `routing` |
| static IR drop | 3 % per rail (1.0 % slice, 2.0 % top) | slice 0.45 %, top 1.32 % (estimates) | top 1.32 % (estimate) | slice 0.45 %, top 1.32 % (estimates) | top 1.32 % (estimate) | slice 0.49 %, top 1.45 % (estimates) | slice 0.48 %, top 1.40 % (estimates) | slice 0.48 %, top 1.37 % (estimates) | sign-off `ir` |
| pass-through | at most 12 cycles | 10 on RTL and on the routed netlists | 10 | 10 | 10 | 10 at 909 ps | 10 | 10 | bench, `make routed-latency` |
| repair timing | first repair beat in the cycle after the last source beat | 1 cycle, no drain gap | 1 cycle, no drain gap | 1 cycle, no drain gap | 1 cycle, no drain gap | 1 cycle, no drain gap | 1 cycle, no drain gap | 1 cycle, no drain gap | bench, `make routed-latency` |
| throughput | one beat per cycle | 512 Gbit/s | 512 Gbit/s | 512 Gbit/s | 512 Gbit/s | 512 bits a cycle, 563 Gbit/s at 1.1 GHz | 512 Gbit/s, 409.6 Gbit/s of source data at R = 8 | 512 Gbit/s, 409.6 Gbit/s of source data at R = 8 | bench `workload` |
| grade throughput | `grade_tx_gbps` at least 563 Gbit/s (release 3.0) | | | | | 563.3 Gbit/s |  | | sign-off `goals` |
| ECO size | goals of the ECO's configuration (plan, Release 1.1) | | 80 cells added (79 to 155), 29 removed (29), 0 moved (0), 207 nets rerouted (350) | | 0 cells added, removed, moved or resized (0), 21 nets rerouted (21) |  |  | | sign-off `frozen`, `goals` |
| spare cells | slice at least 1 %, top at least 1.5 % of placed cells, every register within 30 um of each kind | | | slice 270 (1.8 %), top 510 (3.5 %), farthest register 18.3 and 19.5 um | 8 used, 502 left (3.4 %), farthest register 19.6 um | slice 270, top 585 (4.0 %), farthest register 16.7 um | slice 210 (1.7 %), top 675 (6.2 %), farthest register 20.0 and 18.3 um | slice 210 (1.7 %), top 600 (4.3 %), farthest register 18.8 and 19.5 um | placed-design checks of both levels |
| eight-row source rate | `source_gbps_at_eight_rows` at least 400 Gbit/s (release 4.0) | | | | | | 409.6 Gbit/s | 409.6 Gbit/s | sign-off `goals` |
| hold buffers at the top | at most 1,000 (release 2.0) | 2,373 | 2,374 | 660 (and 556 input port buffers that are delay cells) | 660 | 660 | 606 | 766 | `make release-2-0-hold-buffers`, `make release-3-0-hold-buffers`, `make release-4-1-hold-buffers` |
| last-packet bit | `tx_desc[39]` on every beat of a window's last packet (release 2.1) | | | | on the RTL (bench, 12 runs) and the routed netlist (`last_packet`), proved equal to the patched RTL | on the RTL and the routed netlist at 909 ps, proved equal to the patched RTL | on the RTL and the routed netlist, proved equal to the patched RTL | on the RTL and the routed netlist, proved equal to the patched RTL | bench, `make release-2-1-routed-latency`, `make irrawaddy_fec_2_1-equivalence` |
| power at TT on the workload | slice at most 43.5 mW, block at most 355.0 mW (release 4.1) | | | | | | slice 44.2 mW, block 362.4 mW | slice 43.1 mW, block 352.8 mW | sign-off `power`, `goals` |

## Status

Release 4.1, the power recovery, is commit e525d3e. A clean checkout of it
with an empty build folder ran `make signoff` (exit 0, 8,237 s), which
rebuilt releases 1.0 to 4.0 and gave SIGNOFF PASS for their ten
configurations, and then built release 4.1 and gave SIGNOFF PASS for
`fec_slice_4_1` and `irrawaddy_fec_4_1` (runs 73 and 74), with every own
check passing on each release's layouts; `signoff run --release` passed on
both (runs 75 and 76, goals and `frozen` included), and `make handoff`
built the views of releases 3.0, 4.0 and 4.1. Its routed netlists and DEFs
of releases 4.0 and 4.1 equal the working build's (runs 64 and 72) byte for
byte. Sign-off
reads 43.116 mW for the slice and 352.79 mW for the block at TT on its
workload (goals 43.5 and 355.0; release 4.0 44.23 and 362.41), setup
+60.6 ps in the slice and +47.6 ps at the top at SS, and hold +8.6 and
+8.0 ps at FF (runs 64 and 72). `frozen` holds the top's ports, pins, pin
order and outline to release 4.0's routed top, and both abstracts equal
release 4.0's pin by pin. The own checks on its layouts: flat timing in
both modes at SS and FF (setup +43 ps, hold +8 ps), the port register
clocks, clock slew (clock pins at most 40.5 ps at TT), both placed-design
checks with the spares in release 4.0's outline, the Vt mix (2.2 % SLVT),
766 hold buffers, the scan shift through every chain, the four-state reset
run, the latency checks on the routed netlists with `last_packet`, both
routed levels' equivalence to the patched RTL, the eight-row bench, the
power-intent checks on both benches with their 14 failing copies (release
4.0's three power-only survivors among them), and the proof that the top's
surviving reset mutant of `credit_station_0` changes no port under the
reset rule. The bench catches 27 of 30 and 15 of 20 mutants in the slice
and 27 of 30 and 18 of 20 at the top. CI passed its 54 steps in 1,208 s
(wall time, run alone, in a fresh clone with an empty HOME, on commit
3e022cf, which differs from e525d3e only in records and documents), with
the steps of releases 4.0 and 4.1 beside the others; later commits change
only documents and records. signoff/pending is empty.

Weak or open in release 4.1: most of the slices' saving shows on their own
bench, whose drain beats carry random coefficients; inside the block
release 4.1 saves 2.0 mW at R = 8 and 21.4 mW at R = 0 (`make power-by-r`);
the recovery's own saving was not measured, and the input hold without
delay cells and gates on the top's 1,056 data registers were not tried;
sign-off's mutant check simulates a netlist without the power-intent
checks, so its draw keeps the slice's three power-only survivors, which
only the checks on the top's bench catch; against release 4.0's RTL the
equivalence checker cannot close the new gates, so the benches stand; the
top's three gates make column 0's slices 15 ps later than the others; M6
over the slice's north band stays close to full; half the slice's spare
flops take a gated clock, as since release 2.0; and the scan shift run
does not hold the gates' functional enables low (plan, *Release 4.1*;
review, *Release 4.1 review*; record runs/015_release_4_1.rst).

Release 4.0, the eight-row part, is commit 81861fa. A clean checkout of it
with an empty build folder ran `make signoff` (exit 0, 5,920 s), which
rebuilt releases 1.0 to 3.0 and gave SIGNOFF PASS for their eight
configurations, and then built release 4.0 and gave SIGNOFF PASS for
`fec_slice_4_0` and `irrawaddy_fec_4_0` (runs 51 and 52), with every own
check passing on each release's layouts; `signoff run --release` passed on
both (runs 53 and 54, goals and `frozen` included), and `make handoff`
built the views of releases 3.0 and 4.0. Its routed netlists and DEFs equal
those of the working build's runs 49 and 50 byte for byte. Sign-off reads
setup +83.4 ps in the slice and +85.0 ps at the top at SS, and hold +12.1 and
+5.4 ps at FF; the slice is 5,974 um2 (goal 6,300) and the die 64,721 um2
(goal 68,000); `source_gbps_at_eight_rows` is 409.6. `frozen` holds the
top's ports and pin order to release 2.1's routed top. The own checks on
its layouts: flat timing in both modes at SS and FF (setup +79 ps, hold
+7 ps), the port register clocks (the slices' means 9.0 to 10.7 ps after
the top's at SS, 1.3 to 3.3 ps at FF), clock slew in both modes at SS, TT
and FF (clock pins at most 52.6 ps at TT), both placed-design checks with
the spares and the new outlines, the Vt mix (1.4 % SLVT), utilization and
channels, 606 hold buffers, the scan shift through the slice's 3 chains and
the top's 32, the four-state reset run, the latency checks on the routed
netlists with `last_packet`, both routed levels' equivalence to the
eight-row RTL, and the eight-row bench, which fails three of its five runs
on the ten-row RTL. Release 3.0's hand-off constraints now define each
clock once and time its routed top as sign-off's files do. The bench
catches 27 of 30 and 15 of 20 mutants in the slice and 27 of 30 and 19 of
20 at the top. CI passed its 44 steps on that commit in about 1,150 s
(wall time, run alone, in a fresh clone with an empty HOME), with release
4.0's steps beside the others; later commits change only documents and
records. signoff/pending is empty.

Weak or open in release 4.0: the slice keeps 5 % of each layer back for the
detailed router, where ten rows kept 10 %, because the east end of the north
band was one track short at three gcells, and M6 over the north band stays
close to full, which leaves a change in metal there little room; only one
arrangement of the macros was laid out, the two others being sized on
paper; the tree stage's estimate of the slices against the top is still
about 11 ps short at SS, so the routed means lie 4 to 6 ps outside its 5 ps;
the difference between the top's VDD and VSS drop (1.18 and 1.40 %) and
the gain of the top's setup were not analysed; and the surviving mutants
cost power or are equivalent under the reset rule, so no test can see them
(plan, *Release 4.0*; review, *Release 4.0 review*; record
runs/014_release_4_0.rst).

Release 3.0 is commit 05651ae. A clean checkout of it with an empty build
folder ran `make signoff` (exit 0, 4,278 s), which rebuilt releases 1.0,
1.1, 2.0 and 2.1 and gave SIGNOFF PASS for their six configurations, and
then built release 3.0 and gave SIGNOFF PASS for `fec_slice_3_0` and
`irrawaddy_fec_3_0` (runs 42 and 43), with every own check passing; `signoff
run --release` passed on both (runs 44 and 45), and `make handoff` built its
views. Its routed netlists and DEFs equal those of runs 39 and 41 byte for
byte. At 909 ps sign-off reads setup +55.8 ps in the slice and +46.5 ps at
the top at SS, and hold +9.3 and +9.9 ps at FF; `grade_tx_gbps` is 563.3.
`frozen` holds the slice's ports, pins, pin order and outline to release
2.0's slice and the top's to release 2.1's top, and the abstracts of both
levels equal release 2.0's pin by pin. The own checks on its layouts: flat
timing in both modes at SS and FF (setup +49 ps, hold +2 ps), the port
register clocks, clock slew in both modes at SS, TT and FF (clock pins at
most 47.3 ps at TT), the placed-design checks with the spares, the Vt mix
(5.8 % SLVT), utilization and channels, the bus plan, the latency checks on
the routed netlists at 909 ps with `last_packet`, the scan shift through the
slice's 3 chains and the top's 32, the four-state reset run, 660 hold buffers, both routed levels'
equivalence to their RTL, and the failing copies of each new check. The
flow's top hold at FF (+9.8 ps) now agrees with sign-off's (+9.9 ps). The
bench catches 27 of 30 and 15 of 20 mutants in the slice, 26 of 30 and 19 of
20 at the top. CI passed its 32 steps on that commit in 994 s, run alone; later commits change only documents and records.
signoff/pending is empty.

Weak or open in release 3.0: flat hold at FF is met by 2 ps, on loss-report
inputs whose register is clocked 45 ps after the top's mean and around
which the west region has no room for more hold cells, so the last hold
stage made six LVT buffers RVT; a neighbour whose port register launches
50 ps early breaks hold on 598 inputs by up to 48 ps, which the integration
notes leave to the neighbour; the slice's start utilization of 52.85 % is
set so that its cell area gives release 2.0's outline; a metal-only change
through a spare gate no longer fits the paths with under about 80 ps of
slack (the inputs, the slice's multipliers); the tree's own pins reach
110 ps of slew at SS, where no limit applies; and the budget was measured
on release 2.0's layouts in the same session as the first layouts at 909 ps
(plan, *Release 3.0*; review, *Release 3.0 review*; record
runs/013_release_3_0.rst).

Release 2.1 is commit b6bf1b2. A clean checkout of it with an empty build
folder ran `make signoff` (exit 0, 4,282 s beside a CI run), which rebuilt
releases 1.0, 1.1 and 2.0 with the same netlists and gave SIGNOFF PASS for
all five of their configurations, and then for `irrawaddy_fec_2_1` (run 35);
`signoff run --release` passed on it (run 36), and `make handoff` built its
views. `frozen` holds release 2.0's ports, pins, pin order, outline, base
layers, clock tree, logic (four listed items aside) and layers V4 to M9, and
the goals of 0 cells added, removed, moved or resized and 21 nets rerouted
are met. Every own check passes on its layout: flat timing in both modes at
SS and FF, the port register clocks with the spare flop among them, the
placed-design checks with the used spares counted as ordinary cells, the Vt
mix, utilization and channels, the bus plan, the latency checks on the routed
netlist with the run `last_packet`, the scan shift through all 32 chains, the
four-state reset run, the routed top's equivalence to the patched RTL, the
mapped patch's check and the GDS comparison, which lists only M1 to M4 and V1
to V3 as changed. The bench catches 26 of 30 mutants and 19 of 20 in control
logic. CI passed its 26 steps on that commit in 1,266 s; later commits change
only documents and tools/ log excerpts. signoff/pending is empty.

Weak or open in release 2.1: the new loads on the drain-end comparison cost
the released drain-end paths 15 ps of setup (sign-off +73.9 to +58.7 ps); the
port register is a spare flop beside the released one, which now holds 0, so
sign-off's `rtl` check needs `u_east_port.tx_desc[39]` under `retimed`; the
mutant draw picked nothing in the new decode, whose eight hand-made mutants
were caught six times, the other two being equivalent; the stage takes the
last match where a query of the netlist finds more than one tap, which the
equivalence proof would catch but the stage itself does not refuse; the hold
at FF stays at release 2.0's +2.8 ps; and the reviewer's findings on the
section are answered in the review, none by a change of the layout
(doc/design_review.rst, *Release 2.1 review*).

Release 2.0 is commit 4e75106. A clean checkout of it with an empty build
folder ran `make signoff` (exit 0, 2,835 s), which rebuilt every release and
gave SIGNOFF PASS for `fec_slice`, `irrawaddy_fec`, `irrawaddy_fec_eco`,
`fec_slice_2_0` and `irrawaddy_fec_2_0` (runs 30 and 31), and `signoff run
--release` passed on both release 2.0 configurations (runs 32 and 33). The
routed netlists of that build equal those of runs 27 and 29. `frozen` holds
the slice's ports, pins, pin order, outline and logic to release 1.0's slice
and the top's ports, pins, pin order and outline to release 1.1's top. Every
own check passes on its layouts: flat timing in both modes at SS and FF, the
clock arrival at the port registers, the placed-design checks with the
spares, the Vt mix, utilization and channels, the bus plan, the latency
checks with release 1.1's bench (`repair_tag` included), the scan shift
through all 32 chains, the four-state reset run, the hold-buffer count and
the routed top's equivalence to the patched RTL. The minimum budgets at the
top's ports stay at 0 ps: the derivation gives no positive budget, and the
specification's limits hold them at 0 (plan, *Release 2.0*).

Weak or open in release 2.0: the top's hold at FF is met by 2.8 ps, the
thinnest of the three releases; a change of release 1.1's size would take 13
of the west region's 14 spare groups, up to about 48 um away; 41 product
registers of the slice are excepted from frozen logic, because release 1.0's
timing repair had restructured their multipliers; and the port delay cells
are counted apart from the hold buffers (findings F2, F3 and the record).

Closed: release 1.0 and release 1.1 each give SIGNOFF PASS at every level in
whole runs from a clean checkout with an empty build folder, and in
`--release` runs (release 1.0: runs 17 and 18; release 1.1: runs 24 and 25).
The project's own checks pass on both top layouts: flat timing across both
levels in both modes at SS and FF, the Vt mix, utilization and channels, the
clock arrival at the port registers of both levels, the top's floorplan check,
the bus plan, the latency checks on the routed netlists, the scan shift
through all 32 chains (the top's chain 1 now 376 flops) and the four-state
reset run. The pending list ([signoff/pending](signoff/pending)) is empty.

Release 1.1's sign-off configuration `irrawaddy_fec_eco` freezes the release
1.0 top's ports, pins, pin order, outline, placement, clock tree and logic,
and lists the 51 registers and 29 removed cells that the change needs. Its
bench is release 1.0's with the patch of `eco/`, and adds the run
`repair_tag`; it catches 26 of 30 mutants and 19 of 20 in control logic.

Open and estimated: the SRAM macro has a typical timing and power view only,
so every path through it, the power figures (372 mW at the top, 363 mW of it
in the 80 macros) and the IR drop are estimates. ASAP7 has one set of RC
rules, so the slow and fast corners share one extraction. The scan shift
simulation runs without delays and checks the tester's sequence for
`scan_en`, not its timing, which sign-off times in mode `shift`. Eight of the
slice's 30 mutants survive every bench, none of which changes a slice output
(record runs/005_mutants.rst). Release 1.1's routed top is proved equal to
its patched RTL, with the slices as boxes, by `make irrawaddy_fec_eco-equivalence`,
which was added after commit 0ea93ae and run on its clean build. The ECO cost
0.8 ps of the top's hold slack (see the record).

`N_ROWS` is 10, not the planned 8: a repair row costs about 1,150 cells a slice
rather than the requirement's 2,000, and ten rows come nearest the planned size
(record runs/003_row_count.rst). The design therefore has 80 SRAM macros. The
RTL was frozen at commit ed04b84 ("Add the RTL of both levels with
N_ROWS = 10") and is the released RTL of release 1.0. Release 1.1's change to
it is the patch `eco/01_repair_tag_rtl.patch`, which make applies to a copy in
the build folder.

## Hand-off views

`make handoff` builds the views of releases 3.0, 4.0 and 4.1. Release 3.0's
go into `build/handoff_3_0`, with the SDC of both levels at 909 ps (the
1.0 GHz files that they read put in line, with one definition of each
clock), and both abstracts are compared with release 2.0's (size and every
pin's shapes, direction and use). `make handoff-4-0` builds release 4.0's
into `build/handoff_4_0`, with the 1.0 GHz SDC and its bus plan
([doc/bus_plan_4_0.rst](doc/bus_plan_4_0.rst)), and `make handoff-4-1`
release 4.1's into `build/handoff_4_1`
([doc/bus_plan_4_1.rst](doc/bus_plan_4_1.rst)), whose abstracts `make
release-4-1-lef-drop-in` compares with release 4.0's. `make handoff-2-1` builds release 2.1's views
into `build/handoff_2_1`, with release 2.0's slice, compares the top's abstract with release 2.0's (size and
every pin shape), and adds `masks.txt`, the GDS layers that differ from
release 2.0's top, which are the masks that a fab needs for release 2.1.
`make handoff-2-0` builds release 2.0's views into `build/handoff_2_0` and
compares both levels' abstracts with the released ones. `make handoff-1-0`
builds release 1.0's into `build/handoff`, and `make handoff-eco` release
1.1's into `build/handoff_1_1`
([doc/integration.rst](doc/integration.rst) says how they were made).
Releases 1.0 and 1.1 hand over the same slice views.

| view | what it is |
|---|---|
| `irrawaddy_fec.gds` | top GDS with the slice GDS merged in every instance |
| `irrawaddy_fec.lef` | abstract of the top: pins, VDD and VSS on M8 and M9, obstructions |
| `irrawaddy_fec_{SS,TT,FF}.lib` | timing model of the routed top, read back into a wrapper and timed |
| `irrawaddy_fec.v`, `irrawaddy_fec.def` | routed top netlist and layout |
| `irrawaddy_fec_{SS,FF}.spef` | top parasitics from its sign-off run |
| `fec_slice.gds`, `fec_slice.lef` | partition GDS and abstract |
| `fec_slice_{SS,TT,FF}.lib`, `fec_slice_{SS,FF}.spef` | partition timing views and parasitics |
| `fec_slice.v` | routed partition netlist |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `bus_plan.rst`, `flat/` | the bus plan ([doc/bus_plan.rst](doc/bus_plan.rst); release 1.1: [doc/bus_plan_1_1.rst](doc/bus_plan_1_1.rst)) and the flat timing reports |

## Repository

| path | contents |
|---|---|
| `rtl/` | RTL of release 1.0, one module per file; `fec_pkg.sv` sets `N_ROWS` |
| `eco/` | patches to the RTL, the reference model and the bench: release 1.1's (01 to 03), release 2.1's (04 to 06) and release 4.0's row count (07, 08) |
| `models/` | simulation model of the SRAM macro |
| `tb/`, `tests/` | top-level testbench, own benches, and the model's vectors in `tests/cases/` |
| `model/` | Python reference model of the repair coding and decoder |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own); `*_3_0/` for the 1.1 GHz grade |
| `flow/` | layout stages of both levels, as Tcl scripts and make rules; release 2.0's settings in `release_2_0.mk`, its spare stage `spares.tcl` and its changed top stages in `irrawaddy_fec_2_0/`; release 2.1's ECO in `release_2_1.mk` and `irrawaddy_fec_2_1/`; release 3.0's settings in `release_3_0.mk` and its top stages on extracted wires in `irrawaddy_fec_3_0/`; release 4.0's settings in `release_4_0.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits, bump places and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | plan, interface, design review, integration notes, bus plan |
| `runs/` | table of runs, a record of each run that decided something, and sign-off excerpts |
| `tools/` | tool versions, their command lines and synthesis scripts |

## Building

The tools and the steps they run are listed in
[tools/README.rst](tools/README.rst). The project also needs the installed
sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, KLayout's Python module and Python 3 with NumPy.

`build/` holds every output; make it a link to a cache folder before the first
run. Each stage reruns only when the content of its inputs changes.

| command | what it does |
|---|---|
| `make model` | reference model self-check, and the vectors compared with the committed ones |
| `make fec_slice` | slice from RTL to routed database, GDS and views |
| `make irrawaddy_fec` | top from RTL to routed database and merged GDS |
| `make signoff` | both levels to GDS, the whole sign-off of the slice and then the top, and the project's own checks; then release 1.1's ECO, its sign-off and the own checks on its layout; then release 2.0's two layouts, their sign-off and own checks; then release 2.1's ECO, its sign-off and own checks; then release 3.0's two layouts, their sign-off and own checks; then release 4.0's two layouts, their sign-off and own checks |
| `make fec_slice_2_0`, `make irrawaddy_fec_2_0` | release 2.0's slice and top, from the releases' own rules with `RELEASE=2.0` (`flow/release_2_0.mk`) |
| `make release-2-0-own-checks` | the project's own checks on release 2.0's layouts |
| `make spares-check-fails` | the placed-design checks of both levels on layouts without the spares of one region, which must fail |
| `make irrawaddy_fec_eco` | release 1.1: the patched RTL synthesized, the ECO on release 1.0's routed top, merged GDS |
| `make eco-own-checks` | the project's own checks on the ECO layout, with the patched bench and RTL |
| `make checks` | flat timing across both levels, Vt mix, utilization and channels, bus plan |
| `make routed-latency` | latency checks of the top bench on the routed netlists |
| `make scan-sim`, `make xprop-sim` | scan shift through every chain, and the four-state reset run |
| `make irrawaddy_fec-abstract` | the top's LEF and Liberty views and their read-back (needs the top's sign-off run) |
| `make irrawaddy_fec_2_1` | release 2.1: the patched RTL synthesized, the patch on release 2.0's routed top in metal alone, merged GDS (`flow/release_2_1.mk`) |
| `make release-2-1-own-checks` | the project's own checks on release 2.1's layout |
| `make gds-layers`, `make gds-layers-check-fails` | the layer-by-layer comparison of release 2.0's and 2.1's top GDS, and its failure on doctored copies |
| `make mapped-patch`, `make mapped-patch-check-fails` | release 2.1's mapped gates against the rule for every input, and a failing copy |
| `make fec_slice_3_0`, `make irrawaddy_fec_3_0` | release 3.0's slice and top at 909 ps, from the releases' own rules with `RELEASE=3.0` (`flow/release_3_0.mk`) |
| `make release-3-0-own-checks`, `make release-3-0-check-fails` | the project's own checks on release 3.0's layouts, and their failing copies |
| `make fec_slice_4_0`, `make irrawaddy_fec_4_0` | release 4.0's slice and top at eight rows, from the releases' own rules with `RELEASE=4.0` (`flow/release_4_0.mk`) |
| `make release-4-0-own-checks`, `make release-4-0-check-fails` | the project's own checks on release 4.0's layouts, with the eight-row bench, and its failing run on ten rows |
| `make fec_slice_4_1`, `make irrawaddy_fec_4_1` | release 4.1's slice and top, with `RELEASE=4.1` (`flow/release_4_1.mk`) |
| `make release-4-1-own-checks`, `make release-4-1-check-fails` | the project's own checks on release 4.1's layouts, with the power-intent checks, the eight-row bench and the credit stations' reset proof, and their failing copies |
| `make power-breakdown`, `make power-by-r`, `make power-by-r-4-1` | sign-off's workload power of releases 4.0 and 4.1 by unit and stage; the block's power at R = 0, 2, 4, 8 and idle on the routed netlists |
| `make eight-rows-sim` | the bench of the eight-row items (`tests/eight_rows_tb.sv`) |
| `make handoff-3-0-sdc-check`, `make handoff-3-0-sdc-check-fails` | release 3.0's hand-off SDC with one definition of each clock, timed against sign-off's, and the check's failure on the in-line copies |
| `make path-classes` | setup at SS and hold at FF by path class, on release 2.0's, 2.1's and 3.0's layouts |
| `make handoff`, `make handoff-4-1`, `make handoff-4-0`, `make handoff-2-1`, `make handoff-2-0`, `make handoff-1-0`, `make handoff-eco` | the hand-off views of releases 3.0, 4.0 and 4.1 in `build/handoff_3_0`, `build/handoff_4_0` and `build/handoff_4_1`, of release 2.1 in `build/handoff_2_1`, of release 2.0 in `build/handoff_2_0`, of release 1.0 in `build/handoff`, of release 1.1 in `build/handoff_1_1` |
| `bash .ci/run` | the CI run, which is the test command |
