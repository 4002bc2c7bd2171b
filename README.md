# irrawaddy-fec

irrawaddy-fec is the erasure-coded multipath sender of one port of a 400G
storage-fabric NIC. It passes 4 KB source blocks from the message buffer to the
MAC unchanged, builds up to ten GF(2^8) repair packets with Cauchy coefficients
for every window of up to 32 blocks, and sprays source and repair packets over
up to 16 paths. The design is in ASAP7 at 1.0 GHz: a top level with the port
logic and five units, and eight instances of the hardened partition
`fec_slice`, each holding ten two-port SRAMs, one per repair row (80 macros,
107,421 cells in all by the sign-off count).

![Routed top level](doc/images/irrawaddy_fec_final.png)

The routed top: the west region with the ports and units, two rows of four
slices facing the clock and descriptor spine, and the east port. The picture
is drawn by `make irrawaddy_fec` (flow/irrawaddy_fec/picture.tcl) and copied
here by hand.

## Targets and results

Figures come from the whole sign-off runs and the project's own checks made on
the layouts built from commit 7de912c (the flow and RTL are unchanged since),
excerpted in [runs/signoff/](runs/signoff/).

| target | requirement | measured | source |
|---|---|---|---|
| clock, setup at SS | 1.0 GHz, 30 ps uncertainty, 5 % OCV | slice +80.6 ps, top +71.9 ps, flat +9 ps | sign-off `slack`, `make checks` |
| hold at FF | 8 ps uncertainty | slice +11.7 ps, top +14.8 ps, flat **-0.7 ps** (open, below) | sign-off `slack`, `make checks` |
| modes | `func` and `shift` | both timed at SS, TT and FF | sign-off `slack` |
| input delay | 400 ps (`mb_`, `tx_credit`), 550 ps (`lr_`) | in the SDC, held by sign-off | sign-off `sdc` |
| output delay | 450 ps to the MAC | in the SDC, held by sign-off | sign-off `sdc` |
| Vt mix | SLVT at most 28 % of cells | 1.5 % overall (slice 0.4 %, top 10.7 %) | `make vt-mix` |
| utilization | 53 % at start (partition) | 53.0 % by the floorplan script, 53.8 % by the own check | floorplan stage, `make utilization` |
| channels | at most 12 um | columns 11.98 um, spine 11.88 um | `make utilization` |
| outline | 3:1, long side west to east | 597.8 x 199.3 um | top floorplan stage |
| pin edges | data west to east, loss reports north | as placed by the floorplan scripts | slice: `scripts/check_floorplan.py`; top: not checked by a script |
| layers | partition M1 to M6, top to M7, M8 and M9 power | slice M6, top M7 and M9 | sign-off `routing` |
| static IR drop | 3 % per rail (1.0 % slice, 2.0 % top) | slice 0.41 %, top 1.16 % (estimates, see below) | sign-off `ir` |
| pass-through | at most 12 cycles | 10 on RTL and on the routed netlists | bench, `make routed-latency` |
| repair timing | first repair beat in the cycle after the last source beat | 1 cycle, no drain gap | bench, `make routed-latency` |
| throughput | one beat per cycle | 512 Gbit/s | bench `workload` |

## Status

Both levels are signed off by the sign-off command: the last whole runs gave
SIGNOFF PASS for `fec_slice` (27 checks) and for `irrawaddy_fec` (29 checks,
including `levels`, which reads the slice's run on the same GDS). The bench,
coverage (100 % of lines and branches), mutants, equivalence, timing in both
modes at SS, TT and FF with extracted parasitics, DRC, LVS, power and IR drop
all pass at both levels. The latency checks pass on the routed netlists
(`make routed-latency`), as do the scan shift through all 32 chains and the
four-state reset run.

The design is not yet signed off as the requirement defines it, because one of
the project's own checks fails. Flat timing across both levels misses hold at
FF by 0.7 ps on five output ports (`tx_desc[26]` is the worst). The flat run
takes the port budgets' reference from the mean clock arrival over all
registers of both levels, which lies about 78 ps later than the mean over the
top's own registers that the top's sign-off uses, so an output with 15 ps of
hold margin at the top reads negative there. Either the specification settles
which registers the port budget counts from, or the top repairs its outputs
against the flat reference. This and the other open items are listed in
[signoff/pending](signoff/pending):

- the top's pin sides are placed by script but held by no own check;
- the flow's multicycle on `scan_en` (used only for repair) has no proof or
  bench assertion;
- the slice's mutant score needs its extra bench, which a release run does not
  count.

The SRAM macro has a typical timing and power view only, so every path through
it, the power figures (334 mW at the top, 326 mW of it in the 80 macros) and
the IR drop are estimates. ASAP7 has one set of RC rules, so the slow and fast
corners share one extraction. The flat timing reads the top's parasitics from
its sign-off run, and the bus plan ([doc/bus_plan.rst](doc/bus_plan.rst)) is
generated from the same data.

`N_ROWS` is 10, not the planned 8: a repair row costs about 1,150 cells a slice
rather than the requirement's 2,000, and ten rows come nearest the planned size
(record runs/003_row_count.rst). The design therefore has 80 SRAM macros and a
wider slice. The RTL was frozen at commit ed04b84 ("Add the RTL of both levels
with N_ROWS = 10").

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
| `make handoff` | the hand-off views in `build/handoff` |
| `bash .ci/run` | the CI run, which is the test command |
