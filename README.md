# irrawaddy-fec

irrawaddy-fec is the erasure-coded multipath sender of one port of a 400G
storage-fabric NIC. It passes 4 KB source blocks from the message buffer to the
MAC unchanged, builds up to eight GF(2^8) repair packets with Cauchy
coefficients for every window of up to 32 blocks, and sprays source and repair
packets over up to 16 paths. The design is in ASAP7 at 1.0 GHz: a top level
with the port logic and five units, and eight instances of the hardened
partition `fec_slice`, each holding eight two-port SRAMs, one per repair row
(`N_ROWS` = 8, 64 macros in the block). Synthesis gives 10,270 cells a slice
and 7,659 at the top (runs 64 and 86). At R = 8 a window is 2,048 source beats
of 2,560, so one 512-bit beat a cycle carries 409.6 Gbit/s of source data.

The current part is release 5.0, a new base of the eight-row part: release
4.2's function and top footprint with both levels laid out anew, so that the
changes to come find spares, margin and routing room again. Every spare flop
takes an ungated clock, the west region holds 64 spare flops and 128 AOI22
and OAI22, the top's clock gates hang on a trunk buffer of their own so that
the slices' clock pins lie within 1.3 ps, and the slice's lane pins move
below its north band. Both levels give SIGNOFF PASS (runs 107 and 108, and
109 and 110 with `--release`); the records are in
[runs/017_release_5_0.rst](runs/017_release_5_0.rst) and the plan's section
*Release 5.0*. Release 5.0 is commit 0be1ab5: a clean checkout of it with an
empty build folder ran `make signoff` in 9,955 s and gave SIGNOFF PASS for
all fifteen configurations of releases 1.0 to 5.0 (release 5.0: runs 111
and 112), with the same release 5.0 layouts as the working build; later
commits add records, documents and the power-by-R target.

<img src="doc/images/irrawaddy_fec_5_0_final.png" width="600" alt="Routed top level, release 5.0">

Release 5.0's routed top is 440.6 x 146.9 um, release 4.2's outline. The
west region holds the ports and units, two rows of four slices face the
clock and descriptor spine, and the east port lies at the east edge. Each
slice holds two pairs of macros in each of its two bands
([slice](doc/images/fec_slice_5_0_final.png), and the use of its routing
tracks at global route before and after the band's fix,
[release 4.1](doc/images/fec_slice_4_1_congestion.png) and
[release 5.0](doc/images/fec_slice_5_0_congestion.png)).

## Targets and results

The figures come from the working build's sign-off runs 107 and 108 and the
own checks on their layouts (`make release-5-0-own-checks`), in
[runs/runs.rst](runs/runs.rst); the `--release` runs and the flat timing are
excerpted in [runs/signoff/](runs/signoff/).

| target | specification | release 5.0 | from |
|---|---|---|---|
| setup at SS | 1.0 GHz, 30 ps uncertainty, 5 % OCV; goals slice +55 ps, top +45 ps (release 5.0) | slice +73.0 ps, top +56.4 ps, flat +57 ps (bar 40) | runs 107, 108; flat timing |
| hold at FF | 8 ps uncertainty | slice +10.3 ps, top +3.9 ps, flat +5 ps | runs 107, 108; flat timing |
| modes | `func` and `shift` | both timed at SS, TT and FF; flat setup in `shift` +3.835 ns | run 108; flat timing |
| input delay | 400 ps (`mb_`, `tx_credit`), 550 ps (`lr_`) | in the SDC, held by sign-off | run 108 (`sdc`) |
| output delay | 450 ps to the MAC | in the SDC, held by sign-off | run 108 (`sdc`) |
| Vt mix | SLVT at most 28 % of cells | 2.0 % (slice 1.5 %, top 5.9 %) | `make release-5-0-checks` |
| utilization | 53 % at start (partition) | 53.3 % set for release 4.1's outline, 53.6 % by the floorplan check, 53.4 % by the own check | run 107, `make release-5-0-checks` |
| channels | at most 12 um | columns 11.97 um, spine 11.88 um | top floorplan check |
| outline | 3:1, long side west to east, die at most 68,000 um2 | 440.6 x 146.9 um, 3.000:1, 64,721 um2 | run 108 (`goals`, `frozen`) |
| slice outline | at most 6,300 um2 | 91.4 x 65.3 um, 5,974 um2, release 4.1's | run 107 (`goals`, `frozen`) |
| pin edges | data west to east, loss reports north | release 4.2's ports, pins and order, the top's abstract equal to release 4.2's pin by pin; the slice's lane pins moved below its north band | run 108 (`frozen`), `make release-5-0-lef-drop-in` |
| layers | partition M1 to M6, top to M7, M8 and M9 power | slice M6, top M7 and M9 | runs 107, 108 (`routing`) |
| static IR drop | 3 % per rail (1.0 % slice, 2.0 % top) | slice 0.48 %; top 1.15 % VDD, 1.37 % VSS (estimates) | runs 107, 108 (`ir`) |
| pass-through | at most 12 cycles | 10 cycles | run 108, `make release-5-0-routed-latency` |
| repair timing | first repair beat in the cycle after the last source beat | 1 cycle, no drain gap | run 108, `make release-5-0-routed-latency` |
| throughput | one beat per cycle, at least 512 Gbit/s | 512 Gbit/s | run 108 (`goals`) |
| source rate at R = 8 | at least 400 Gbit/s | 409.6 Gbit/s | run 108 (`goals`) |
| power at TT on the workload | slice at most 43.5 mW, block at most 355.0 mW | slice 43.01 mW, block 352.02 mW (estimates) | runs 107, 108 (`power`) |
| clock slew | sign-off's 60 ps at TT | clock pins at most 39.4 ps at TT | run 108, own checks |
| slices' clock pins | within 5 ps at SS and FF in both modes (release 5.0) | 1.3 ps at SS, 1.1 ps at FF | `make release-5-0-clock-spread` |
| spare cells | slice at least 1 %, top at least 1.5 % of placed cells, every register within 30 um of each kind, every spare flop ungated; west region two changes of release 1.1's size, a change of release 4.2's size beside three units (release 5.0) | slice 210 (1.7 %), top 810 (5.7 %), farthest register 20.0 and 19.7 um, 136 spare flops all ungated; west 64 flops, 128 AOI22 and OAI22, 32 BUF; 12, 13 and 13 groups beside the units | placed-design checks |
| north band | no gcell above 85 % of its M6 tracks at global route (release 5.0) | not met: 87.5 %, 75 gcells over (release 4.1: 100 %, 1,027) | `make release-5-0-band` |
| hold buffers at the top | at most 1,000 (release 2.0) | 537, 328 of them the last repair's delay cells | `make release-5-0-hold-buffers` |
| last-packet bit | `tx_desc[39]` on every beat of a window's last packet (release 2.1) | on the RTL and the routed netlist | bench, own checks |
| inactive paths | a report of a masked path changes no average (release 4.2) | on the RTL and the routed netlist; both routed levels proved equal to the RTL | `inactive_paths`, own checks |

The bench catches 28 of 30 and 15 of 20 mutants in the slice (run 107), and
27 of 30 and 18 of 20 at the top (run 108); the survivors are release 4.1's,
power-only gate enables that the power-intent checks catch and the credit
station's reset, proved equal at the ports. [signoff/pending](signoff/pending)
holds one row of the project's own, the north band's target, which three
kinds of fix missed (plan, *Release 5.0*, *North band*). CI passed its 70
steps in 1,105 s, run alone on a fresh clone with an empty HOME, on commit
a81994d, which differs from 0be1ab5 only in records, documents and the
power-by-R target (release 4.2's CI: 1,528 s).

## Releases

Every release still builds from the current checkout with unchanged stage
hashes. The status, figures and weaknesses of each are kept in
[doc/releases.rst](doc/releases.rst).

| release | commit | change | records |
|---|---|---|---|
| 1.0 | cf7e50b | ten-row part (`N_ROWS` = 10, 80 macros) | [009](runs/009_release_1_0.rst), plan up to *RTL freeze* |
| 1.1 | 0ea93ae | repair beats carry their window's tag and end-of-message bit, as a functional ECO on release 1.0's top | [010](runs/010_release_1_1_eco.rst), plan *Release 1.1* |
| 2.0 | 4e75106 | new layouts of both levels with spare cells, 660 hold buffers at the top | [011](runs/011_release_2_0.rst), plan *Release 2.0* |
| 2.1 | b6bf1b2 | last-packet bit `tx_desc[39]`, in metal alone on release 2.0's top | [012](runs/012_release_2_1.rst), plan *Release 2.1* |
| 3.0 | 05651ae | 1.1 GHz grade (909 ps) of release 2.1 | [013](runs/013_release_3_0.rst), plan *Release 3.0* |
| 4.0 | 81861fa | eight-row part (`N_ROWS` = 8, 64 macros) at 1.0 GHz | [014](runs/014_release_4_0.rst), plan *Release 4.0* |
| 4.1 | e525d3e | power recovery, a drop-in for release 4.0 | [015](runs/015_release_4_1.rst), plan *Release 4.1* |
| 4.2 | df07bb7 | loss reports of inactive paths dropped, in metal alone on release 4.1's top | [016](runs/016_release_4_2.rst), plan *Release 4.2* |
| 5.0 | 0be1ab5 | new base of the eight-row part from release 4.2's RTL, a drop-in for release 4.2 | [017](runs/017_release_5_0.rst), plan *Release 5.0* |

## Open items

These hold for release 5.0 (plan, *Release 5.0*, and the design review,
*Release 5.0 review*).

- The north band's M6 target is missed: 87.5 % at its fullest gcell and 75
  gcells over 85 %, against 100 % and 1,027 in release 4.1, and south M5
  now has 22 gcells over 85 %.
- The top's hold at FF is +3.9 ps. The west region has no room left for the
  hold repair's own buffers, and the last repair places 328 delay cells in
  front of register pins or further back on their hold paths.
- No later change has been rehearsed on release 5.0's spares, and two
  changes of release 4.2's size at two units at once fit by count only.
- Paths through the SRAM macro, the power figures and the IR drop are
  estimates, because the macro has a typical timing and power view only.
- ASAP7 has one set of RC rules, so the slow and fast corners share one
  extraction.
- The top's VSS bumps start 21 um later than VDD's, since the bumps are
  release 4.0's and an input of the chip.
- The scan shift simulation runs without delays and checks the tester's
  sequence for `scan_en`, not its timing, which sign-off times in mode `shift`.
  Its run with every gate's functional enable held low checks the gates of
  scan registers only; the SRAM ports' gates clock no chain.
- Sign-off's mutant check simulates a netlist without the power-intent checks,
  so its draw keeps the slice's power-only survivors, which only the
  power-intent checks catch.
- The own equivalence proof of the routed top starts from the interface's
  four-cycle reset; from any power-up state it finds no relation between the
  registers. Antennas are not checked, since the kit has no antenna rules.
- Sign-off reads twelve bench runs a description, so release 4.2's and 5.0's
  list `inactive_paths` in place of `credit_saturation`, which the own checks
  run on the RTL and the routed netlists.

## Hand-off views

`make handoff` builds the views of releases 3.0, 4.0, 4.1, 4.2 and 5.0.
`make handoff-5-0` builds release 5.0's into `build/handoff_5_0`, with its
bus plan ([doc/bus_plan_5_0.rst](doc/bus_plan_5_0.rst)); its top's abstract
keeps release 4.2's pins and outline. `make handoff-4-2` builds release 4.2's alone into `build/handoff_4_2`, from
the ECO database with release 4.1's slice, and adds `masks.txt`, the GDS
layers that differ from release 4.1's top, which are the masks that a fab
needs for release 4.2. `make handoff-4-1` builds release 4.1's into
`build/handoff_4_1`, with its bus plan
([doc/bus_plan_4_1.rst](doc/bus_plan_4_1.rst)).
The commands and folders of the earlier releases are listed in
[doc/releases.rst](doc/releases.rst), and
[doc/integration.rst](doc/integration.rst) says how the views were made.

Each folder holds the top's GDS with the slice GDS merged in every instance,
the slice's GDS, the LEF abstract and Liberty views at SS, TT and FF of both
levels, the routed netlists, the top's DEF, the parasitics at SS and FF, the
SDC of both levels in modes `func` and `shift`, the bus plan and the flat
timing reports.

## Repository

| path | contents |
|---|---|
| `rtl/` | RTL of release 1.0, one module per file; `fec_pkg.sv` sets `N_ROWS` |
| `eco/` | patches to the RTL, the reference model and the bench: release 1.1's (01 to 03), release 2.1's (04 to 06), release 4.0's row count (07, 08), release 4.1's power patch (09) and release 4.2's RTL, bench and power-intent check (10 to 12); release 5.0 builds from release 4.2's patched copy |
| `models/` | simulation model of the SRAM macro |
| `tb/`, `tests/` | top-level testbench, own benches, and the model's vectors in `tests/cases/` |
| `model/` | Python reference model of the repair coding and decoder |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own); `*_3_0/` for the 1.1 GHz grade |
| `flow/` | layout stages of both levels, as Tcl scripts and make rules; the settings of releases 2.0 to 5.0 in `release_2_0.mk` to `release_5_0.mk`, the spare stages `spares.tcl` and `spares_ungated.tcl`, changed top stages in `irrawaddy_fec_2_0/`, `irrawaddy_fec_2_1/`, `irrawaddy_fec_3_0/`, `irrawaddy_fec_4_1/` and `irrawaddy_fec_5_0/`, release 4.2's ECO stages in `irrawaddy_fec_4_2/`, and release 5.0's slice stages in `fec_slice_5_0/` |
| `scripts/` | the project's own checks, and `signoff_jobs.mk`, the jobs of `make signoff` |
| `signoff/` | sign-off configurations, locked limits, bump places and the pending list |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | plan, interface, design review, integration notes, bus plans, releases |
| `runs/` | table of runs, a record of each run that decided something, and sign-off excerpts |
| `tools/` | tool versions, their command lines and synthesis scripts |

## Building

The tools and the steps they run are listed in
[tools/README.rst](tools/README.rst). The project also needs the installed
sign-off command `signoff`, the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`, KLayout's Python module and Python 3 with NumPy.

`build/` holds every output. Make it a link to a cache folder before the first
run. Each stage reruns only when the content of its inputs changes.

| command | what it does |
|---|---|
| `make model` | reference model self-check, and the vectors compared with the committed ones |
| `make signoff` | every release from 1.0 to 5.0 built to GDS, each with its sign-off of both levels and the project's own checks: layouts and own checks one at a time in one lane, sign-off runs one at a time on 12 cores in another, a table of every job at the end, and a failing exit status if any job failed |
| `make fec_slice_5_0`, `make irrawaddy_fec_5_0` | release 5.0's slice and top, with `RELEASE=5.0` (`flow/release_5_0.mk`) |
| `make signoff-5-0` | release 5.0's sign-off of both levels and its own checks, on the earlier releases' builds |
| `make release-5-0-own-checks`, `make release-5-0-check-fails` | the project's own checks on release 5.0's layouts, with the spares' rules, the slices' clock spread and the north band, and their failing copies |
| `make irrawaddy_fec_4_2` | release 4.2: the patched RTL synthesized, the ECO on release 4.1's routed top in metal alone, merged GDS (`flow/release_4_2.mk`) |
| `make signoff-4-2` | release 4.2's sign-off and its own checks |
| `make release-4-2-own-checks`, `make release-4-2-check-fails` | the project's own checks on release 4.2's layout, with the inactive-path bench, the power-intent checks and the scan run with the gates' enables held low, and their failing copies |
| `make fec_slice_4_1`, `make irrawaddy_fec_4_1` | release 4.1's slice and top, with `RELEASE=4.1` (`flow/release_4_1.mk`) |
| `make signoff-4-1` | release 4.1's sign-off of both levels and its own checks |
| `make release-4-1-own-checks`, `make release-4-1-check-fails` | the project's own checks on release 4.1's layouts, with the power-intent checks, the eight-row bench and the credit stations' reset proof, and their failing copies |
| `make power-breakdown`, `make power-by-r-4-1` | sign-off's workload power by unit and stage, and the block's power at R = 0, 2, 4, 8 and idle on the routed netlists |
| `make handoff`, `make handoff-5-0`, `make handoff-4-2`, `make handoff-4-1` | the hand-off views described above, after `make signoff` |
| `bash .ci/run` | the CI run, which is the test command |

The targets of the earlier releases are listed in
[doc/releases.rst](doc/releases.rst).

`bash .ci/run` runs these steps on every landing, in groups by release
side by side on one pool of 15 cores; its make steps run one at a time,
since releases share build folders, and each sign-off step runs on 3 cores:

- releases 1.0 and 1.1: the model, the sign-off of sources and bench with
  coverage and mutants, the slice through global placement and the
  equivalence of that netlist, the top's placement check, and the early
  sign-off of both levels and of the patched top's synthesis
- release 2.0: its slice and top through placement with the spares, their
  early sign-off, and the spare checks on layouts without the spares of one
  region
- release 2.1: its bench on the patched sources, its mapped patch, and the
  early sign-off of its synthesis
- release 3.0: its slice and top as for release 2.0, and its hand-off
  constraints
- releases 4.0 and 4.1: the patched sources, the sign-off of sources and
  bench, their own benches (the eight-row items, the power-intent checks)
  with their failing copies, and the slice and top as for release 2.0
- release 4.2: its patched sources, the sign-off of its top's sources and
  bench (without coverage), the power-intent checks and the mapped patch
  with their failing copies; then the new run's failure on release 4.1's
  RTL, its synthesis and its early sign-off
- release 5.0: the sign-off of the slice's sources and bench, the slice
  through global placement with its spare checks, its equivalence and
  early sign-off, the slice to its views, the band script's failing copies,
  and the top's synthesis and early sign-off

CI does not lay out release 4.2, since its ECO starts from release 4.1's
routed top, nor release 5.0's top; `make signoff` does both.
