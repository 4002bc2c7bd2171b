# irrawaddy-fec

irrawaddy-fec is the erasure-coded multipath sender of one port of a 400G
storage-fabric NIC. It passes 4 KB source blocks from the message buffer to the
MAC unchanged, builds up to ten GF(2^8) repair packets with Cauchy coefficients
for every window of up to 32 blocks, and sprays source and repair packets over
up to 16 paths. The design is in ASAP7 at 1.0 GHz: a top level with the port
logic and five units, and eight instances of the hardened partition
`fec_slice`, each holding ten two-port SRAMs, one per repair row (80 macros,
107,478 cells in all by the sign-off count).

![Routed top level](doc/images/irrawaddy_fec_final.png)

The routed top, 481.1 x 160.4 um: the west region with the ports and units,
two rows of four slices facing the clock and descriptor spine, and the east
port. Each slice ([picture](doc/images/fec_slice_final.png)) holds three pairs
of macros along its outer edge and one pair at each end of its inner edge.
The pictures are drawn by the flows' picture stages and copied here by hand.

## Targets and results

Release 1.0 is commit cf7e50b. Every figure below comes from the layouts that
a clean checkout of that commit built with `make signoff`: its whole sign-off
runs (runs 15 and 16 in [runs/runs.rst](runs/runs.rst); the `--release` runs 17
and 18 are excerpted in [runs/signoff/](runs/signoff/)) and the project's own
checks run by the same command
([runs/009_release_1_0.rst](runs/009_release_1_0.rst)).

| target | requirement | measured | source |
|---|---|---|---|
| clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5 % OCV | slice +93.6 ps, top +71.9 ps, flat +67 ps | sign-off `slack`, `make checks` |
| hold at FF | 8 ps uncertainty | slice +10.4 ps, top +8.2 ps, flat +7 ps | sign-off `slack`, `make checks` |
| modes | `func` and `shift` | both timed at SS, TT and FF | sign-off `slack` |
| input delay | 400 ps (`mb_`, `tx_credit`), 550 ps (`lr_`) | in the SDC, held by sign-off | sign-off `sdc` |
| output delay | 450 ps to the MAC | in the SDC, held by sign-off | sign-off `sdc` |
| Vt mix | SLVT at most 28 % of cells | 4.3 % overall (slice 3.8 %, top 8.1 %) | `make vt-mix` |
| utilization | 53 % at start (partition) | 53.0 % by the floorplan script, 53.1 % by the own check | floorplan stage, `make utilization` |
| channels | at most 12 um | columns 11.99 um, spine 11.88 um | `make utilization`, top floorplan check |
| outline | 3:1, long side west to east | 481.1 x 160.4 um, 3.000:1, 77,165 um2 (goal 80,000) | sign-off `goals`, top floorplan check |
| slice outline | goal 7,550 um2 | 102.0 x 72.1 um, 7,354 um2 | sign-off `goals` |
| pin edges | data west to east, loss reports north | as placed, held by the top and slice floorplan checks | `make checks`, flow |
| layers | partition M1 to M6, top to M7, M8 and M9 power | slice M6, top M7 and M9 | sign-off `routing` |
| static IR drop | 3 % per rail (1.0 % slice, 2.0 % top) | slice 0.45 %, top 1.32 % (estimates, see below) | sign-off `ir` |
| pass-through | at most 12 cycles | 10 on RTL and on the routed netlists | bench, `make routed-latency` |
| repair timing | first repair beat in the cycle after the last source beat | 1 cycle, no drain gap | bench, `make routed-latency` |
| throughput | one beat per cycle | 512 Gbit/s | bench `workload` |

## Status

Closed: both levels give SIGNOFF PASS in whole runs and in `--release` runs
(runs 15 to 18, from a clean checkout with an empty build folder), and the
project's own checks pass: flat timing across both levels in both modes at SS and FF, the Vt mix, utilization and channels, the
clock arrival at the port registers of both levels, the top's floorplan
check, the bus plan, the latency checks on the routed netlists, the scan shift
through all 32 chains and the four-state reset run. The pending list
([signoff/pending](signoff/pending)) is empty.

Open and estimated: the SRAM macro has a typical timing and power view only,
so every path through it, the power figures (372 mW at the top, 363 mW of it
in the 80 macros) and the IR drop are estimates. ASAP7 has one set of RC
rules, so the slow and fast corners share one extraction. The scan shift
simulation runs without delays and checks the tester's sequence for
`scan_en`, not its timing, which sign-off times in mode `shift`. Eight of the
slice's 30 mutants survive every bench, none of which changes a slice output
(record runs/005_mutants.rst).

`N_ROWS` is 10, not the planned 8: a repair row costs about 1,150 cells a slice
rather than the requirement's 2,000, and ten rows come nearest the planned size
(record runs/003_row_count.rst). The design therefore has 80 SRAM macros. The
RTL was frozen at commit ed04b84 ("Add the RTL of both levels with
N_ROWS = 10") and has not changed since.

## Hand-off views

`make handoff` builds these into `build/handoff` from the layouts and the
top's sign-off run ([doc/integration.rst](doc/integration.rst) says how they
were made); for release 1.0 they came from runs 15 and 16.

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
| `bus_plan.rst`, `flat/` | the bus plan ([doc/bus_plan.rst](doc/bus_plan.rst)) and the flat timing reports |

## Repository

| path | contents |
|---|---|
| `rtl/` | RTL, one module per file; `fec_pkg.sv` sets `N_ROWS` |
| `models/` | simulation model of the SRAM macro |
| `tb/`, `tests/` | top-level testbench, own benches, and the model's vectors in `tests/cases/` |
| `model/` | Python reference model of the repair coding and decoder |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own) |
| `flow/` | layout stages of both levels, as Tcl scripts and make rules |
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
| `make signoff` | both levels to GDS, the whole sign-off of the slice and then the top, and the project's own checks |
| `make checks` | flat timing across both levels, Vt mix, utilization and channels, bus plan |
| `make routed-latency` | latency checks of the top bench on the routed netlists |
| `make scan-sim`, `make xprop-sim` | scan shift through every chain, and the four-state reset run |
| `make irrawaddy_fec-abstract` | the top's LEF and Liberty views and their read-back (needs the top's sign-off run) |
| `make handoff` | the hand-off views in `build/handoff` |
| `bash .ci/run` | the CI run, which is the test command |
