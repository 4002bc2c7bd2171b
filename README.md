# irrawaddy-fec

irrawaddy-fec is the erasure-coded multipath sender of one port of a 400G
storage-fabric NIC. It passes 4 KB source blocks from the message buffer to the
MAC unchanged, builds up to eight GF(2^8) repair packets with Cauchy
coefficients for every window of up to 32 blocks, and sprays source and repair
packets over up to 16 paths. The design is in ASAP7 at 1.0 GHz: a top level
with the port logic and five units, and eight instances of the hardened
partition `fec_slice`, each holding eight two-port SRAMs, one per repair row
(`N_ROWS` = 8, 64 macros in the block). Synthesis gives 10,270 cells a slice
and 7,619 at the top (runs 107 and 108). At R = 8 a window is 2,048 source beats
of 2,560, so one 512-bit beat a cycle carries 409.6 Gbit/s of source data.

The current part is release 5.0 (commit 0be1ab5), release 4.2's function and
top footprint with both levels laid out anew. A clean checkout of 20f29bd with
an empty build folder ran `make signoff` in 9,423 s to SIGNOFF PASS for all
fifteen configurations, own checks passed. The figures below are from runs
107 to 112 and the own checks on their layouts ([runs/runs.rst](runs/runs.rst),
[runs/signoff/](runs/signoff/)). CI passed its 72 steps in 827 s, alone on a
fresh clone of 2dcad86.

<img src="doc/images/irrawaddy_fec_5_0_final.png" width="600" alt="Routed top, release 5.0">

## Targets and results

| target | specification | release 5.0 | from |
|---|---|---|---|
| setup at SS | 1.0 GHz, 30 ps uncertainty, 5 % OCV; goals slice +55, top +45 ps | slice +73.0 ps, top +56.4 ps, flat +57 ps (bar 40) | runs 107, 108; flat timing |
| hold at FF | 8 ps uncertainty | slice +10.3 ps, top +3.9 ps, flat +5 ps | runs 107, 108; flat timing |
| modes | `func`, `shift` | at SS, TT, FF; flat setup in `shift` +3.835 ns | run 108; flat timing |
| input delay | 400 ps (`mb_`, `tx_credit`), 550 ps (`lr_`) | in the SDC | run 108 (`sdc`) |
| output delay | 450 ps to the MAC | in the SDC | run 108 (`sdc`) |
| Vt mix | SLVT at most 28 % | 2.0 % (slice 1.5 %, top 5.9 %) | `make release-5-0-checks` |
| utilization | 53 % at start (partition) | 53.3 % set, 53.6 % floorplan check, 53.4 % own check | run 107, `make release-5-0-checks` |
| channels | at most 12 um | columns 11.97 um, spine 11.88 um | top floorplan check |
| outline | 3:1, west to east, at most 68,000 um2 | 440.6 x 146.9 um, 3.000:1, 64,721 um2 | run 108 (`goals`, `frozen`) |
| slice outline | at most 6,300 um2 | 91.4 x 65.3 um, 5,974 um2 | run 107 (`goals`, `frozen`) |
| pin edges | data west to east, loss reports north | release 4.2's ports, pins, order; slice lane pins below the north band | run 108 (`frozen`), `make release-5-0-lef-drop-in` |
| layers | partition to M6, top to M7, M8 and M9 power | slice M6, top M7 and M9 | runs 107, 108 (`routing`) |
| static IR drop | 3 % a rail (slice 1.0 %, top 2.0 %) | slice 0.48 %; top 1.15 % VDD, 1.37 % VSS (estimates) | runs 107, 108 (`ir`) |
| pass-through | at most 12 cycles | 10 cycles | run 108, `make release-5-0-routed-latency` |
| repair timing | first repair beat the cycle after the last source beat | 1 cycle | as for pass-through |
| throughput | at least 512 Gbit/s | 512 Gbit/s | run 108 (`goals`) |
| source rate at R = 8 | at least 400 Gbit/s | 409.6 Gbit/s | run 108 (`goals`) |
| power at TT | slice at most 43.5 mW, block 355.0 mW | slice 43.01 mW, block 352.02 mW (estimates) | runs 107, 108 (`power`) |
| clock slew | 60 ps at TT | at most 39.4 ps | run 108, own checks |
| slices' clock pins | within 5 ps at SS and FF | 1.3 ps SS, 1.1 ps FF | `make release-5-0-clock-spread` |
| spare cells | slice 1 %, top 1.5 %, each kind within 30 um, flops ungated; west two changes of 1.1's size, one of 4.2's at three units | slice 210 (1.7 %), top 810 (5.7 %), within 20.0 and 19.7 um, 136 flops ungated; west 64 flops, 128 AOI22/OAI22, 32 BUF; 12, 13, 13 groups at the units | placed-design checks |
| north band | no gcell above 85 % of M6 at global route | not met: 87.5 %, 75 gcells over | `make release-5-0-band` |
| hold buffers at the top | at most 1,000 | 537 (328 delay cells) | `make release-5-0-hold-buffers` |
| last-packet bit | `tx_desc[39]` on a window's last packet | RTL and routed netlist | bench, own checks |
| inactive paths | a masked path's report changes no average | RTL and routed netlist; both levels proved equal to the RTL | `inactive_paths`, own checks |

## Open items

Sections are the plan's (*Release 5.0* unless named) or the design review's.

- North band: M6 peaks at 87.5 %, 75 gcells over 85 % (release 4.1: 100 %, 1,027), a row of [signoff/pending](signoff/pending) (*North band*).
- South M5 has 22 gcells over 85 % (*North band*).
- The top's hold at FF is +3.9 ps, with 328 delay cells, as the west region is full (*Margins and repair*).
- No change has been rehearsed on the spares, and two of release 4.2's size fit by count only (*Release 5.0 review*, F1, F2).
- SRAM paths, power and IR drop are estimates from the macro's typical-only view (integration notes, *SRAM views*).
- ASAP7 has one set of RC rules, so SS and FF share one extraction (integration notes, *Hand-off views*).
- The VSS bumps (release 4.0's, a chip input) start 21 um after VDD's (*Release 4.1*, *Carried from release 4.0's review*).
- The routed top's own equivalence proof starts from the 4-cycle reset (*Tests*).
- Antennas are not checked, since the kit has no antenna rules (*Release 4.2 review*, F12).
- Scan shift is simulated without delays (the `scan_en` sequence, not its timing), and with gate enables low only scan registers' gates (integration notes, *Test*).
- Mutants caught: slice 28/30 and 15/20, top 27/30 and 18/20 (runs 107, 108, CI); survivors: power-only gate enables (the power-intent checks catch them) and the credit station's reset (proved equal at the ports) (*Release 4.1*, *Power intent*).
- Sign-off's DRC samples windows and misses gaps at short edges; `make metal-spacing` stands in (a 'tool:' row; [019](runs/019_slice_edges.rst)).
- CI's time against its 1,200 s aim depends on the day: 1,307 s in [018](runs/018_ci_shipped_bench.rst), 827 s on 2dcad86.
- Sign-off reads twelve bench runs, so `inactive_paths` replaces `credit_saturation`, which the own checks run (*Release 4.2*, *Tests*).

## Releases

Each builds from this checkout with unchanged stage hashes, but for a later last stage of 2.0's top, which 2.1's starts from ([019](runs/019_slice_edges.rst)). Status, figures and weaknesses are in [doc/releases.rst](doc/releases.rst).

| release | commit | change | record |
|---|---|---|---|
| 1.0 | cf7e50b | ten-row part, 80 macros | [009](runs/009_release_1_0.rst) |
| 1.1 | 0ea93ae | repair beats' tag and end bit, ECO on 1.0's top | [010](runs/010_release_1_1_eco.rst) |
| 2.0 | 4e75106 | new layouts with spare cells | [011](runs/011_release_2_0.rst) |
| 2.1 | b6bf1b2 | last-packet bit, metal only on 2.0's top | [012](runs/012_release_2_1.rst) |
| 3.0 | 05651ae | 1.1 GHz grade of 2.1 | [013](runs/013_release_3_0.rst) |
| 4.0 | 81861fa | eight-row part, 64 macros | [014](runs/014_release_4_0.rst) |
| 4.1 | e525d3e | power recovery, drop-in for 4.0 | [015](runs/015_release_4_1.rst) |
| 4.2 | df07bb7 | inactive paths' reports dropped, metal only on 4.1's top | [016](runs/016_release_4_2.rst) |
| 5.0 | 0be1ab5 | new base from 4.2's RTL, drop-in for 4.2 | [017](runs/017_release_5_0.rst) |

## Building and testing

Tools and the steps they run are in [tools/README.rst](tools/README.rst). The project also needs the installed sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, KLayout's Python module and Python 3 with NumPy. Make `build/` a link to a cache folder.

- `make signoff` builds releases 1.0 to 5.0 to GDS with their sign-off and own checks.
- `make handoff-5-0` builds release 5.0's views into `build/handoff_5_0`.
- `bash .ci/run` is the test command.

Make targets, CI steps, hand-off folders and the repository map are in [doc/building.rst](doc/building.rst).
