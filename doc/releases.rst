Releases
========

irrawaddy-fec has had nine releases. Each is a commit from which a clean
checkout with an empty build folder builds every release with ``make
signoff``. A later release adds its own patches, settings and stages, and
every earlier release still builds unchanged, with unchanged stage hashes,
but for one later stage: release 2.0's top ends with ``09_slice_edges``
(plan, *Release 2.0*, *Slice edges*), which routes one of its nets clear of
a slice's rail, and release 2.1's top starts from it. Both keep the figures
of their records (runs 114 and 115, run record *Release 2.0's top at the
slices' edges*).
Release 5.0 is the current part. A release adds one line to the README's
table of releases, its row to the table below and its column to *Targets by
release*, and replaces the README's figures of the current part.

=======  ========  =====================================  ==========  ============================================
release  commit    change                                 runs        records
=======  ========  =====================================  ==========  ============================================
1.0      cf7e50b   ten-row part, first sign-off           15 to 18    plan up to *RTL freeze*; run record
                                                                      *Release 1.0*; *Bus plan*
1.1      0ea93ae   repair tag and end-of-message bit on   19 to 25    plan, *Release 1.1*; run record *Release
                   repair beats, functional ECO on                    1.1, functional ECO on the routed top*;
                   release 1.0's routed top                           *Bus plan, release 1.1*
2.0      4e75106   new layouts with spare cells, fewer    26 to 33    plan, *Release 2.0*; run record *Release
                   hold buffers at the top                            2.0, spare cells and the top's hold
                                                                      buffers*; *Bus plan, release 2.0*
2.1      b6bf1b2   last-packet bit ``tx_desc[39]``, in    34 to 36    plan, *Release 2.1*; run record *Release
                   metal alone on release 2.0's top                   2.1, the last packet in metal alone*
3.0      05651ae   1.1 GHz grade of release 2.1 (909 ps)  37 to 45    plan, *Release 3.0*; run record *Release
                                                                      3.0, the 1.1 GHz grade*
4.0      81861fa   eight-row part (``N_ROWS`` = 8, 64     46 to 54    plan, *Release 4.0*; run record *Release
                   macros) at 1.0 GHz                                 4.0, the eight-row part*; *Bus plan,
                                                                      release 4.0*
4.1      e525d3e   power recovery on release 4.0,         55 to 76    plan, *Release 4.1*; run record *Release
                   a drop-in                                          4.1, power recovery on the eight-row
                                                                      part*; *Bus plan, release 4.1*
4.2      df07bb7   loss reports of inactive paths         77 to 88    plan, *Release 4.2*; run record *Release
                   dropped, in metal alone on release                 4.2, reports of inactive paths dropped*
                   4.1's top
5.0      0be1ab5   new base of the eight-row part from    89 to 112   plan, *Release 5.0*; run record *Release
                   release 4.2's RTL, a drop-in for                   5.0, a new base of the eight-row part*;
                   release 4.2                                        *Bus plan, release 5.0*
=======  ========  =====================================  ==========  ============================================

Each release from 1.1 on has a section in the design review (*Release 1.1
review* to *Release 5.0 review*). The ``--release`` runs of every release are
excerpted with the run records.

Targets by release
------------------

Release 1.0's figures are those of its own clean build (runs 15 to 18) and
were built again unchanged. Release 1.1's come from runs 21 to 25, release
2.0's from its clean build (runs 30 to 33), release 2.1's from runs 35 and 36,
release 3.0's from runs 42 to 45 and release 4.0's from runs 51 to 54.
Release 4.1's come from the working build's runs 64 and 72, which the clean
build's runs 73 to 76 repeat, release 4.2's from run 86 with release
4.1's slice, and release 5.0's from runs 107 and 108. Each release's own checks on its layouts give
the rest. The bus plans are the documents *Bus plan* (release 1.0), *Bus plan,
release 1.1*, *Bus plan, release 2.0*, *Bus plan, release 4.0*, *Bus plan, release 4.1* and *Bus
plan, release 5.0*.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - target
     - specification
     - release 1.0
     - release 1.1
     - release 2.0
     - release 2.1
     - release 3.0
     - release 4.0
     - release 4.1
     - release 4.2
     - release 5.0
     - source
   * - clock, setup at SS
     - 1.0 GHz (release 3.0: 1.1 GHz, 909 ps), 30 ps uncertainty, 5 % OCV
     - slice +93.6 ps, top +71.9 ps, flat +67 ps
     - top +71.9 ps, flat +68 ps
     - slice +71.1 ps, top +73.9 ps, flat +61 ps
     - top +58.7 ps, flat +59 ps
     - slice +55.8 ps, top +46.5 ps, flat +49 ps at 909 ps (1.1 GHz)
     - slice +83.4 ps, top +85.0 ps, flat +79 ps
     - slice +60.6 ps, top +47.6 ps, flat +43 ps
     - slice as 4.1, top +39.0 ps, flat +27 ps
     - slice +73.0 ps, top +56.4 ps, flat +57 ps
     - sign-off ``slack``, ``make checks``
   * - hold at FF
     - 8 ps uncertainty
     - slice +10.4 ps, top +8.2 ps, flat +7 ps
     - top +7.4 ps, flat +6 ps
     - slice +11.6 ps, top +2.8 ps, flat +4 ps
     - top +2.8 ps, flat +4 ps
     - slice +9.3 ps, top +9.9 ps, flat +2 ps
     - slice +12.1 ps, top +5.4 ps, flat +7 ps
     - slice +8.6 ps, top +8.0 ps, flat +8 ps
     - slice as 4.1, top +8.0 ps, flat +8 ps
     - slice +10.3 ps, top +3.9 ps, flat +5 ps
     - sign-off ``slack``, ``make checks``
   * - modes
     - ``func`` and ``shift``
     - both timed at SS, TT and FF
     - same
     - same
     - same
     - same
     - same
     - same
     - as release 4.1; flat setup in ``shift`` +4.083 ns
     - as release 4.1; flat setup in ``shift`` +3.835 ns at SS
     - sign-off ``slack``
   * - input delay
     - 400 ps (``mb_``, ``tx_credit``), 550 ps (``lr_``)
     - in the SDC, held by sign-off
     - same SDC
     - same SDC
     - same SDC
     - same SDC, clock at 909 ps
     - same SDC (1.0 GHz)
     - same SDC (1.0 GHz)
     - as release 4.1
     - as release 4.1
     - sign-off ``sdc``
   * - output delay
     - 450 ps to the MAC
     - in the SDC, held by sign-off
     - same SDC
     - same SDC
     - same SDC
     - same SDC, clock at 909 ps
     - same SDC (1.0 GHz)
     - same SDC (1.0 GHz)
     - as release 4.1
     - as release 4.1
     - sign-off ``sdc``
   * - Vt mix
     - SLVT at most 28 % of cells
     - 4.3 % (slice 3.8 %, top 8.1 %)
     - 4.3 % (top 8.0 %)
     - 3.1 % (slice 2.6 %, top 6.9 %)
     - 3.1 % (top 6.9 %), unchanged
     - 5.8 % (slice 5.7 %, top 7.1 %)
     - 1.4 % (slice 0.8 %, top 5.8 %)
     - 2.2 % (slice 1.6 %, top 6.0 %)
     - 2.2 % (slice 1.6 %, top 6.0 %)
     - 2.0 % (slice 1.5 %, top 5.9 %)
     - ``make vt-mix``
   * - utilization
     - 53 % at start (partition)
     - 53.0 % by the floorplan script, 53.1 % by the own check
     - slice unchanged
     - 53.1 %, spares not counted
     - unchanged
     - 53.0 % by the own check (setting 52.85 % for release 2.0's outline)
     - 53.0 % by the floorplan script, 53.1 % by the own check
     - 53.3 % setting for release 4.0's outline; 53.6 % by the floorplan check, 53.4 % by the own check
     - release 4.1's slice
     - 53.3 % setting in release 4.1's outline; 53.6 % by the floorplan check, 53.4 % by the own check
     - floorplan stage, ``make utilization``
   * - channels
     - at most 12 um
     - columns 11.99 um, spine 11.88 um
     - unchanged
     - unchanged
     - unchanged
     - unchanged
     - columns 11.97 um, spine 11.88 um
     - unchanged
     - as release 4.1
     - as release 4.1
     - ``make utilization``, top floorplan check
   * - outline
     - 3:1, long side west to east
     - 481.1 x 160.4 um, 3.000:1, 77,165 um2 (goal 80,000)
     - unchanged, held by ``frozen``
     - unchanged, held by ``frozen``
     - unchanged, held by ``frozen``
     - unchanged, held by ``frozen``
     - 440.6 x 146.9 um, 3.000:1, 64,721 um2 (goal 68,000)
     - release 4.0's, held by ``frozen``
     - release 4.1's, 64,721 um2
     - release 4.2's, held by ``frozen``
     - sign-off ``goals``, ``frozen``, top floorplan check
   * - slice outline
     - goal 7,550 um2
     - 102.0 x 72.1 um, 7,354 um2
     - the same slice
     - unchanged, held by ``frozen``
     - release 2.0's slice
     - release 2.0's, held by ``frozen``
     - 91.4 x 65.3 um, 5,974 um2 (goal 6,300)
     - release 4.0's, 5,974 um2 (goal 6,300)
     - release 4.1's
     - release 4.1's, held by ``frozen``
     - sign-off ``goals``
   * - pin edges
     - data west to east, loss reports north
     - as placed, held by the floorplan checks
     - pins and order unchanged
     - pins and order unchanged at both levels
     - pins and order unchanged
     - pins, order, direction and use equal to release 2.0's at both levels
     - release 2.1's ports and pin order, held by ``frozen``; new places
     - release 4.0's ports, pins and order, held by ``frozen``; both abstracts equal release 4.0's pin by pin
     - release 4.1's ports, pins and order; the top's abstract equal to release 4.1's pin by pin
     - release 4.2's ports, pins and order at the top, held by ``frozen``, abstract equal pin by pin; slice pins moved below the north band, names, directions and uses as release 4.1's
     - ``make checks``, sign-off ``frozen``, ``make handoff``
   * - layers
     - partition M1 to M6, top to M7, M8 and M9 power
     - slice M6, top M7 and M9
     - top M7 and M9
     - slice M6, top M7 and M9
     - top M7 and M9; M1 to M4 and V1 to V3 changed
     - slice M6, top M7 and M9
     - slice M6, top M7 and M9
     - slice M6, top M7 and M9
     - as release 4.1; M1 to M4 and V1 to V3 changed
     - slice M6, top M7 and M9
     - sign-off ``routing``
   * - static IR drop
     - 3 % per rail (1.0 % slice, 2.0 % top)
     - slice 0.45 %, top 1.32 % (estimates)
     - top 1.32 % (estimate)
     - slice 0.45 %, top 1.32 % (estimates)
     - top 1.32 % (estimate)
     - slice 0.49 %, top 1.45 % (estimates)
     - slice 0.48 %, top 1.40 % (estimates)
     - slice 0.48 %, top 1.37 % (estimates)
     - top 1.15 % VDD, 1.37 % VSS; slice as release 4.1
     - top 1.15 % VDD, 1.37 % VSS; slice 0.48 %
     - sign-off ``ir``
   * - pass-through
     - at most 12 cycles
     - 10 on RTL and on the routed netlists
     - 10
     - 10
     - 10
     - 10 at 909 ps
     - 10
     - 10
     - 10 cycles
     - 10 cycles
     - bench, ``make routed-latency``
   * - repair timing
     - first repair beat in the cycle after the last source beat
     - 1 cycle, no drain gap
     - 1 cycle, no drain gap
     - 1 cycle, no drain gap
     - 1 cycle, no drain gap
     - 1 cycle, no drain gap
     - 1 cycle, no drain gap
     - 1 cycle, no drain gap
     - 1 cycle, no drain gap
     - 1 cycle, no drain gap
     - bench, ``make routed-latency``
   * - throughput
     - one beat per cycle
     - 512 Gbit/s
     - 512 Gbit/s
     - 512 Gbit/s
     - 512 Gbit/s
     - 512 bits a cycle, 563 Gbit/s at 1.1 GHz
     - 512 Gbit/s, 409.6 Gbit/s of source data at R = 8
     - 512 Gbit/s, 409.6 Gbit/s of source data at R = 8
     - 512 Gbit/s
     - 512 Gbit/s
     - bench ``workload``
   * - grade throughput
     - ``grade_tx_gbps`` at least 563 Gbit/s (release 3.0)
     -
     -
     -
     -
     - 563.3 Gbit/s
     -
     -
     -
     -
     - sign-off ``goals``
   * - ECO size
     - goals of the ECO's configuration (plan, Release 1.1)
     -
     - 80 cells added (79 to 155), 29 removed (29), 0 moved (0), 207 nets rerouted (350)
     -
     - 0 cells added, removed, moved or resized (0), 21 nets rerouted (21)
     -
     -
     -
     - 0 cells added, removed, moved or resized (0), 53 nets rerouted (53)
     -
     - sign-off ``frozen``, ``goals``
   * - spare cells
     - slice at least 1 %, top at least 1.5 % of placed cells, every register within 30 um of each kind
     -
     -
     - slice 270 (1.8 %), top 510 (3.5 %), farthest register 18.3 and 19.5 um
     - 8 used, 502 left (3.4 %), farthest register 19.6 um
     - slice 270, top 585 (4.0 %), farthest register 16.7 um
     - slice 210 (1.7 %), top 675 (6.2 %), farthest register 20.0 and 18.3 um
     - slice 210 (1.7 %), top 600 (4.3 %), farthest register 18.8 and 19.5 um
     - 23 used, 577 left at the top (4.1 %), farthest register 25.1 um
     - slice 210 (1.7 %), top 810 (5.7 %), 64 flops and 128 AOI22 and OAI22 in the west region, every spare flop ungated, farthest register 20.0 and 19.7 um
     - placed-design checks of both levels
   * - eight-row source rate
     - ``source_gbps_at_eight_rows`` at least 400 Gbit/s (release 4.0)
     -
     -
     -
     -
     -
     - 409.6 Gbit/s
     - 409.6 Gbit/s
     - 409.6 Gbit/s
     - 409.6 Gbit/s
     - sign-off ``goals``
   * - hold buffers at the top
     - at most 1,000 (release 2.0)
     - 2,373
     - 2,374
     - 660 (and 556 input port buffers that are delay cells)
     - 660
     - 660
     - 606
     - 766
     - 766
     - 537 (328 of them the last repair's delay cells)
     - ``make release-2-0-hold-buffers``, ``make release-3-0-hold-buffers``, ``make release-4-1-hold-buffers``
   * - last-packet bit
     - ``tx_desc[39]`` on every beat of a window's last packet (release 2.1)
     -
     -
     -
     - on the RTL (bench, 12 runs) and the routed netlist (``last_packet``), proved equal to the patched RTL
     - on the RTL and the routed netlist at 909 ps, proved equal to the patched RTL
     - on the RTL and the routed netlist, proved equal to the patched RTL
     - on the RTL and the routed netlist, proved equal to the patched RTL
     - on the RTL and the routed netlist, proved equal to the patched RTL
     - on the RTL and the routed netlist, proved equal to the patched RTL
     - bench, ``make release-2-1-routed-latency``, ``make irrawaddy_fec_2_1-equivalence``
   * - power at TT on the workload
     - slice at most 43.5 mW, block at most 355.0 mW (release 4.1)
     -
     -
     -
     -
     -
     - slice 44.2 mW, block 362.4 mW
     - slice 43.1 mW, block 352.8 mW
     - slice 43.1 mW, block 352.8 mW
     - slice 43.0 mW, block 352.0 mW
     - sign-off ``power``, ``goals``

Release 5.0
-----------

Release 5.0 is a new base of the eight-row part: release 4.2's function and
top footprint, both levels laid out anew so that later changes find spares,
margin and routing room. Every spare flop of both levels takes an ungated
clock, the west region holds two changes of release 1.1's size above
release 2.0's floor less what one of release 4.2's takes, the top's clock
gates hang on a trunk buffer of their own and the slices' clock pins lie
within 1.3 ps, and the slice's lane pins move below its north band.
Releases 1.0 to 4.2 still build unchanged, with unchanged stage hashes.

Sign-off
~~~~~~~~

Both levels gave SIGNOFF PASS in the working build (runs 107 and 108), and
``--release`` passed on both (runs 109 and 110), and a clean checkout of
commit 0be1ab5 ran ``make signoff`` in 9,955 s with every job passing
(runs 111 and 112 for release 5.0), with the same layouts: slice +73.0 ps setup at SS, 43.01 mW; top
+56.4 ps setup at SS, +3.9 ps hold at FF, 352.02 mW, ``frozen`` holding
release 4.2's ports, pins, pin order and outline. Every own check passes on
its layouts, and every failing copy fails.

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures come from the working build's sign-off runs 107 and 108 and the
own checks on their layouts (``make release-5-0-own-checks``), in the table
of runs. The ``--release`` runs and the flat timing are excerpted with the
run records.

.. list-table::
   :header-rows: 1
   :widths: 14 30 34 22

   * - target
     - specification
     - release 5.0
     - from
   * - setup at SS
     - 1.0 GHz, 30 ps uncertainty, 5 % OCV; goals slice +55 ps, top +45 ps
       (release 5.0)
     - slice +73.0 ps, top +56.4 ps, flat +57 ps (bar 40)
     - runs 107, 108; flat timing
   * - hold at FF
     - 8 ps uncertainty
     - slice +10.3 ps, top +3.9 ps, flat +5 ps
     - runs 107, 108; flat timing
   * - modes
     - ``func`` and ``shift``
     - both timed at SS, TT and FF; flat setup in ``shift`` +3.835 ns
     - run 108; flat timing
   * - input delay
     - 400 ps (``mb_``, ``tx_credit``), 550 ps (``lr_``)
     - in the SDC, held by sign-off
     - run 108 (``sdc``)
   * - output delay
     - 450 ps to the MAC
     - in the SDC, held by sign-off
     - run 108 (``sdc``)
   * - Vt mix
     - SLVT at most 28 % of cells
     - 2.0 % (slice 1.5 %, top 5.9 %)
     - ``make release-5-0-checks``
   * - utilization
     - 53 % at start (partition)
     - 53.3 % set for release 4.1's outline, 53.6 % by the floorplan check,
       53.4 % by the own check
     - run 107, ``make release-5-0-checks``
   * - channels
     - at most 12 um
     - columns 11.97 um, spine 11.88 um
     - top floorplan check
   * - outline
     - 3:1, long side west to east, die at most 68,000 um2
     - 440.6 x 146.9 um, 3.000:1, 64,721 um2
     - run 108 (``goals``, ``frozen``)
   * - slice outline
     - at most 6,300 um2
     - 91.4 x 65.3 um, 5,974 um2, release 4.1's
     - run 107 (``goals``, ``frozen``)
   * - pin edges
     - data west to east, loss reports north
     - release 4.2's ports, pins and order, the top's abstract equal to
       release 4.2's pin by pin; the slice's lane pins moved below its north
       band
     - run 108 (``frozen``), ``make release-5-0-lef-drop-in``
   * - layers
     - partition M1 to M6, top to M7, M8 and M9 power
     - slice M6, top M7 and M9
     - runs 107, 108 (``routing``)
   * - static IR drop
     - 3 % per rail (1.0 % slice, 2.0 % top)
     - slice 0.48 %; top 1.15 % VDD, 1.37 % VSS (estimates)
     - runs 107, 108 (``ir``)
   * - pass-through
     - at most 12 cycles
     - 10 cycles
     - run 108, ``make release-5-0-routed-latency``
   * - repair timing
     - first repair beat in the cycle after the last source beat
     - 1 cycle, no drain gap
     - run 108, ``make release-5-0-routed-latency``
   * - throughput
     - one beat per cycle, at least 512 Gbit/s
     - 512 Gbit/s
     - run 108 (``goals``)
   * - source rate at R = 8
     - at least 400 Gbit/s
     - 409.6 Gbit/s
     - run 108 (``goals``)
   * - power at TT on the workload
     - slice at most 43.5 mW, block at most 355.0 mW
     - slice 43.01 mW, block 352.02 mW (estimates)
     - runs 107, 108 (``power``)
   * - clock slew
     - sign-off's 60 ps at TT
     - clock pins at most 39.4 ps at TT
     - run 108, own checks
   * - slices' clock pins
     - within 5 ps at SS and FF in both modes (release 5.0)
     - 1.3 ps at SS, 1.1 ps at FF
     - ``make release-5-0-clock-spread``
   * - spare cells
     - slice at least 1 %, top at least 1.5 % of placed cells, every register
       within 30 um of each kind, every spare flop ungated; west region two
       changes of release 1.1's size, a change of release 4.2's size beside
       three units (release 5.0)
     - slice 210 (1.7 %), top 810 (5.7 %), farthest register 20.0 and 19.7
       um, 136 spare flops all ungated; west 64 flops, 128 AOI22 and OAI22,
       32 BUF; 12, 13 and 13 groups beside the units
     - placed-design checks
   * - north band
     - no gcell above 85 % of its M6 tracks at global route (release 5.0)
     - not met: 87.5 %, 75 gcells over (release 4.1: 100 %, 1,027)
     - ``make release-5-0-band``
   * - hold buffers at the top
     - at most 1,000 (release 2.0)
     - 537, 328 of them the last repair's delay cells
     - ``make release-5-0-hold-buffers``
   * - last-packet bit
     - ``tx_desc[39]`` on every beat of a window's last packet (release 2.1)
     - on the RTL and the routed netlist
     - bench, own checks
   * - inactive paths
     - a report of a masked path changes no average (release 4.2)
     - on the RTL and the routed netlist; both routed levels proved equal to
       the RTL
     - ``inactive_paths``, own checks

The bench catches 28 of 30 and 15 of 20 mutants in the slice (run 107), and
27 of 30 and 18 of 20 at the top (run 108); the survivors are release 4.1's,
power-only gate enables that the power-intent checks catch and the credit
station's reset, proved equal at the ports. ``signoff/pending``
holds one row of the project's own, the north band's target, which three
kinds of fix missed (plan, *Release 5.0*, *North band*). CI passed its 70
steps in 1,105 s, run alone on a fresh clone with an empty HOME, on commit
a81994d, which differs from 0be1ab5 only in records, documents and the
power-by-R target (release 4.2's CI: 1,528 s).

Weak or open
~~~~~~~~~~~~

- The north band's M6 target (85 %) is missed: 87.5 % peak, 75 gcells over,
  listed in ``signoff/pending``; south M5 has 22 gcells over 85 %.
- The top's hold at FF is +3.9 ps, with 328 delay cells from the last
  repair, since the west region has no room for more of the hold repair's
  buffers.
- The own equivalence proof of the top starts from the interface's reset
  of four cycles.
- Antennas are not checked, since the kit has no antenna rules.
- No later change has been rehearsed on release 5.0's spares, and two
  changes of release 4.2's size at two units at once fit by count only.
- Paths through the SRAM macro, the power figures and the IR drop are
  estimates, because the macro has a typical timing and power view only.
- ASAP7 has one set of RC rules, so the slow and fast corners share one
  extraction.
- The top's VSS bumps start 21 um later than VDD's, since the bumps are
  release 4.0's and an input of the chip.
- The scan shift simulation runs without delays and checks the tester's
  sequence for ``scan_en``, not its timing, which sign-off times in mode ``shift``.
  Its run with every gate's functional enable held low checks the gates of
  scan registers only; the SRAM ports' gates clock no chain.
- Sign-off's mutant check simulates a netlist without the power-intent checks,
  so its draw keeps the slice's power-only survivors, which only the
  power-intent checks catch.
- Sign-off reads twelve bench runs a description, so release 4.2's and 5.0's
  list ``inactive_paths`` in place of ``credit_saturation``, which the own checks
  run on the RTL and the routed netlists.

Release 4.2
-----------

Release 4.2 drops the loss reports of paths that are not active, so a
masked path keeps its loss until it is enabled again and the block no
longer sends the largest repair count when it returns. It was made in metal
alone on release 4.1's routed top: 23 spare gates of the west region read
the report's path and the mask and drive the averages' clock gate, no cell
was added, removed, moved or resized, 53 nets were routed again, and only
M1 to M4 and V1 to V3 changed. The slice is release 4.1's. Releases 1.0 to
4.1 still build unchanged, with unchanged stage hashes.

Sign-off
~~~~~~~~

The top gave SIGNOFF PASS in the working build (run 86) and in a clean
checkout of commit df07bb7 (runs 87 and 88, ``--release`` included), whose
``make signoff`` rebuilt releases 1.0 to 4.1 with the same netlists in
10,125 s: setup +39.0 ps at SS, hold +8.0 ps at FF, flat +27 ps and +8 ps,
352.81 mW, ``frozen`` with base layers, clock tree, logic and V4 to M9 held.
Every own check passes on its layout, and every failing copy fails.

Weak or open
~~~~~~~~~~~~

- The west region keeps 52 AOI22 and OAI22 against the floor of 50.
- The own equivalence proof starts from the interface's reset of four
  cycles.
- Sign-off lists ``inactive_paths`` in place of ``credit_saturation``, which
  the own checks run.
- Antennas are not checked, since the kit has no antenna rules.

Release 4.1
-----------

Release 4.1 is release 4.0 at lower power, a drop-in with the same function,
ports, pins and outline at both levels. On sign-off's workload it draws
352.8 mW for the block and 43.1 mW for a slice (goals 355.0 and 43.5), against
release 4.0's 362.4 and 44.2 mW. The slices' multipliers stay still on drain
beats and in rows that a window does not use, and the top's configuration
registers, loss averages and chain coefficients are clocked only when they
take a value. Checks bound into the RTL hold every clock gate to the cycles
that the interface gives it, and the slice routes again with 10 % of each
layer kept back. Releases 1.0 to 4.0 still build unchanged, with unchanged
stage hashes.

Sign-off
~~~~~~~~

Release 4.1, the power recovery, is commit e525d3e. A clean checkout of it
with an empty build folder ran ``make signoff`` (exit 0, 8,237 s). It rebuilt
releases 1.0 to 4.0 and gave SIGNOFF PASS for their ten configurations, then
built release 4.1 and gave SIGNOFF PASS for ``fec_slice_4_1`` and
``irrawaddy_fec_4_1`` (runs 73 and 74), with every own check passing on each
release's layouts. ``signoff run --release`` passed on both (runs 75 and 76,
goals and ``frozen`` included), and ``make handoff`` built the views of
releases 3.0, 4.0 and 4.1. The routed netlists and DEFs of releases 4.0 and
4.1 from that build equal the working build's (runs 64 and 72) byte for byte.

Sign-off reads 43.116 mW for the slice and 352.79 mW for the block at TT on
its workload (goals 43.5 and 355.0, release 4.0 44.23 and 362.41 mW). Setup
at SS is +60.6 ps in the slice and +47.6 ps at the top, and hold at FF is
+8.6 and +8.0 ps (runs 64 and 72). ``frozen`` holds the top's ports, pins, pin
order and outline to release 4.0's routed top, and both abstracts equal
release 4.0's pin by pin. These own checks pass on its layouts:

- flat timing in both modes at SS and FF (setup +43 ps, hold +8 ps)
- the port register clocks, and clock slew (clock pins at most 40.5 ps at TT)
- both placed-design checks, with the spares in release 4.0's outline
- the Vt mix (2.2 % SLVT) and the count of 766 hold buffers
- the scan shift through every chain, and the four-state reset run
- the latency checks on the routed netlists, with ``last_packet``
- both routed levels' equivalence to the patched RTL, and the eight-row bench
- the power-intent checks on both benches, with their 14 failing copies
  (release 4.0's three power-only survivors among them)
- the proof that the top's surviving reset mutant of ``credit_station_0``
  changes no port under the reset rule

The bench catches 27 of 30 and 15 of 20 mutants in the slice, and 27 of 30
and 18 of 20 at the top. CI passed its 54 steps in 1,208 s (wall time, run
alone, in a fresh clone with an empty HOME) on commit 3e022cf, which differs
from e525d3e only in records and documents, with the steps of releases 4.0
and 4.1 beside the others. The commits that followed, up to the first of
release 4.2, change only documents and records. signoff/pending is empty.

Weak or open
~~~~~~~~~~~~

- Most of the slices' saving shows on their own bench, whose drain beats carry
  random coefficients. Inside the block release 4.1 saves 2.0 mW at R = 8 and
  21.4 mW at R = 0 (``make power-by-r``).
- The recovery's own saving was not measured. The input hold without delay
  cells, and gates on the top's 1,056 data registers, were not tried.
- Sign-off's mutant check simulates a netlist without the power-intent checks,
  so its draw keeps the slice's three power-only survivors, which only the
  checks on the top's bench catch.
- Against release 4.0's RTL the equivalence checker cannot close the new
  gates, so the benches stand in for that proof.
- The top's three gates make column 0's slices 15 ps later than the others.
- M6 over the slice's north band stays close to full.
- Half the slice's spare flops take a gated clock, as in every release since
  2.0.
- The scan shift run does not hold the gates' functional enables low.

These are discussed in the plan, *Release 4.1*, in the design review,
*Release 4.1 review*, and in the run record *Release 4.1, power recovery on
the eight-row part*.

Release 4.0
-----------

Release 4.0 is the eight-row part: release 2.1's function with ``N_ROWS`` =
8, eight SRAM macros a slice and 64 in the block, at 1.0 GHz. It serves a
port whose paths need at most eight repair packets a window. At R = 8 a
window is 2,048 source beats of 2,560, which carries 409.6 Gbit/s of source
data. One patch sets the row count and one the model's. The top keeps release
2.1's ports and the order of its pins on each edge, in an outline of its own:
a slice of 91.4 x 65.3 um, whose two macro bands interlock, and a die of
440.6 x 146.9 um. Releases 1.0 to 3.0 still build unchanged, with unchanged
stage hashes, and release 3.0's hand-off constraints now define each clock
once.

Sign-off
~~~~~~~~

Release 4.0, the eight-row part, is commit 81861fa. A clean checkout of it
with an empty build folder ran ``make signoff`` (exit 0, 5,920 s). It rebuilt
releases 1.0 to 3.0 and gave SIGNOFF PASS for their eight configurations,
then built release 4.0 and gave SIGNOFF PASS for ``fec_slice_4_0`` and
``irrawaddy_fec_4_0`` (runs 51 and 52), with every own check passing on each
release's layouts. ``signoff run --release`` passed on both (runs 53 and 54,
goals and ``frozen`` included), and ``make handoff`` built the views of
releases 3.0 and 4.0. Its routed netlists and DEFs equal those of the working
build's runs 49 and 50 byte for byte.

Sign-off reads setup +83.4 ps in the slice and +85.0 ps at the top at SS, and
hold +12.1 and +5.4 ps at FF. The slice is 5,974 um2 (goal 6,300), the die
64,721 um2 (goal 68,000), and ``source_gbps_at_eight_rows`` is 409.6.
``frozen`` holds the top's ports and pin order to release 2.1's routed top.
These own checks pass on its layouts:

- flat timing in both modes at SS and FF (setup +79 ps, hold +7 ps)
- the port register clocks (the slices' means 9.0 to 10.7 ps after the top's
  at SS, 1.3 to 3.3 ps at FF)
- clock slew in both modes at SS, TT and FF (clock pins at most 52.6 ps at TT)
- both placed-design checks, with the spares and the new outlines
- the Vt mix (1.4 % SLVT), utilization and channels, and 606 hold buffers
- the scan shift through the slice's 3 chains and the top's 32, and the
  four-state reset run
- the latency checks on the routed netlists, with ``last_packet``
- both routed levels' equivalence to the eight-row RTL
- the eight-row bench, which fails three of its five runs on the ten-row RTL

Release 3.0's hand-off constraints now define each clock once and time its
routed top as sign-off's files do. The bench catches 27 of 30 and 15 of 20
mutants in the slice, and 27 of 30 and 19 of 20 at the top. CI passed its 44
steps on that commit in about 1,150 s (wall time, run alone, in a fresh clone
with an empty HOME), with release 4.0's steps beside the others. The commits
that followed, up to the first of release 4.1, change only documents and
records. signoff/pending is empty.

Weak or open
~~~~~~~~~~~~

- The slice keeps 5 % of each layer back for the detailed router, where ten
  rows kept 10 %, because the east end of the north band was one track short
  at three gcells. M6 over the north band stays close to full, which leaves a
  change in metal there little room.
- Only one arrangement of the macros was laid out. The two others were sized
  on paper.
- The tree stage's estimate of the slices against the top is still about
  11 ps short at SS, so the routed means lie 4 to 6 ps outside its 5 ps.
- The difference between the top's VDD and VSS drop (1.18 and 1.40 %) and the
  gain of the top's setup were not analysed.
- The surviving mutants cost power or are equivalent under the reset rule, so
  no test can see them.

These are discussed in the plan, *Release 4.0*, in the design review,
*Release 4.0 review*, and in the run record *Release 4.0, the eight-row
part*.

Release 3.0
-----------

Release 3.0 is a 1.1 GHz grade of release 2.1, a drop-in at the same
footprint and pins. Its clock in mode ``func`` is 909 ps, which carries
400 Gbit/s of source data at every repair count (at R = 10 a window is 2,048
source beats of 2,688, which needs 1.025 GHz). Its function and every port's
cycle behaviour are release 2.1's, and no RTL changed. Both levels were
synthesized and laid out anew at 909 ps in release 2.0's outlines, with
release 2.0's pins and floorplans, and the top's flow now reads its
constraints after the extracted parasitics, as sign-off does. Releases 1.0,
1.1, 2.0 and 2.1 still build unchanged, with unchanged stage hashes.

Sign-off
~~~~~~~~

Release 3.0 is commit 05651ae. A clean checkout of it with an empty build
folder ran ``make signoff`` (exit 0, 4,278 s). It rebuilt releases 1.0, 1.1,
2.0 and 2.1 and gave SIGNOFF PASS for their six configurations, then built
release 3.0 and gave SIGNOFF PASS for ``fec_slice_3_0`` and
``irrawaddy_fec_3_0`` (runs 42 and 43), with every own check passing.
``signoff run --release`` passed on both (runs 44 and 45), and ``make
handoff`` built its views. Its routed netlists and DEFs equal those of runs
39 and 41 byte for byte.

At 909 ps sign-off reads setup +55.8 ps in the slice and +46.5 ps at the top
at SS, and hold +9.3 and +9.9 ps at FF. ``grade_tx_gbps`` is 563.3.
``frozen`` holds the slice's ports, pins, pin order and outline to release
2.0's slice and the top's to release 2.1's top, and the abstracts of both
levels equal release 2.0's pin by pin. These own checks pass on its layouts:

- flat timing in both modes at SS and FF (setup +49 ps, hold +2 ps)
- the port register clocks, and clock slew in both modes at SS, TT and FF
  (clock pins at most 47.3 ps at TT)
- the placed-design checks with the spares
- the Vt mix (5.8 % SLVT), utilization and channels, and the bus plan
- the latency checks on the routed netlists at 909 ps, with ``last_packet``
- the scan shift through the slice's 3 chains and the top's 32, and the
  four-state reset run
- the count of 660 hold buffers
- both routed levels' equivalence to their RTL
- the failing copies of each new check

The flow's top hold at FF (+9.8 ps) now agrees with sign-off's (+9.9 ps). The
bench catches 27 of 30 and 15 of 20 mutants in the slice, and 26 of 30 and 19
of 20 at the top. CI passed its 32 steps on that commit in 994 s, run alone.
The commits that followed, up to the first of release 4.0, change only
documents and records. signoff/pending is empty.

Weak or open
~~~~~~~~~~~~

- Flat hold at FF is met by 2 ps, on loss-report inputs whose register is
  clocked 45 ps after the top's mean and around which the west region has no
  room for more hold cells, so the last hold stage made six LVT buffers RVT.
- A neighbour whose port register launches 50 ps early breaks hold on 598
  inputs by up to 48 ps, which the integration notes leave to the neighbour.
- The slice's start utilization of 52.85 % is set so that its cell area gives
  release 2.0's outline.
- A metal-only change through a spare gate no longer fits the paths with
  under about 80 ps of slack (the inputs, the slice's multipliers).
- The tree's own pins reach 110 ps of slew at SS, where no limit applies.
- The budget was measured on release 2.0's layouts in the same session as the
  first layouts at 909 ps.

These are discussed in the plan, *Release 3.0*, in the design review,
*Release 3.0 review*, and in the run record *Release 3.0, the 1.1 GHz grade*.

Release 2.1
-----------

Release 2.1 marks every beat of a window's last packet in bit 39 of
``tx_desc``, which was 0, so that the MAC can retire a window without counting
repair packets. It was made in metal alone on release 2.0's routed top. Seven
spare gates of the west region decode the bit from the descriptor builder's
own drain-end comparison and drive the issue stage's bit 39 register, which
the descriptor stations already carried to the port, and a spare flop became
the port register of ``tx_desc[39]``. No cell was added, removed, moved or
resized, 21 nets were routed again, and only M1 to M4 and the vias V1 to V3
changed. Releases 1.0, 1.1 and 2.0 still build unchanged.

Sign-off
~~~~~~~~

Release 2.1 is commit b6bf1b2. A clean checkout of it with an empty build
folder ran ``make signoff`` (exit 0, 4,282 s beside a CI run). It rebuilt
releases 1.0, 1.1 and 2.0 with the same netlists and gave SIGNOFF PASS for all
five of their configurations, and then for ``irrawaddy_fec_2_1`` (run 35).
``signoff run --release`` passed on it (run 36), and ``make handoff`` built
its views. ``frozen`` holds release 2.0's ports, pins, pin order, outline,
base layers, clock tree, logic (four listed items aside) and layers V4 to M9,
and the goals of 0 cells added, removed, moved or resized and 21 nets
rerouted are met. These own checks pass on its layout:

- flat timing in both modes at SS and FF
- the port register clocks, with the spare flop among them
- the placed-design checks, with the used spares counted as ordinary cells
- the Vt mix, utilization and channels, and the bus plan
- the latency checks on the routed netlist, with the run ``last_packet``
- the scan shift through all 32 chains, and the four-state reset run
- the routed top's equivalence to the patched RTL, and the mapped patch's
  check
- the GDS comparison, which lists only M1 to M4 and V1 to V3 as changed

Release 2.1 starts from release 2.0's top as built today, whose last stage
routes one net clear of a slice's rail (plan, *Release 2.0*, *Slice edges*),
and routes the same 21 nets. Its sign-off, run 115, gives the figures of run
36, and its top passes ``make metal-spacing``.

The bench catches 26 of 30 mutants and 19 of 20 in control logic. CI passed
its 26 steps on that commit in 1,266 s. The commits that followed, up to the
first of release 3.0, change only documents and log excerpts of the tools.
signoff/pending is empty.

Weak or open
~~~~~~~~~~~~

- The new loads on the drain-end comparison cost the released drain-end paths
  15 ps of setup (sign-off +73.9 to +58.7 ps).
- The port register is a spare flop beside the released one, which now holds
  0, so sign-off's ``rtl`` check needs ``u_east_port.tx_desc[39]`` under
  ``retimed``.
- The mutant draw picked nothing in the new decode, whose eight hand-made
  mutants were caught six times, the other two being equivalent.
- The stage takes the last match where a query of the netlist finds more than
  one tap, which the equivalence proof would catch but the stage itself does
  not refuse.
- The hold at FF stays at release 2.0's +2.8 ps.
- The reviewer's findings on the section are answered in the review, none by a
  change of the layout.

These are discussed in the design review, *Release 2.1 review*, and in the
run record *Release 2.1, the last packet in metal alone*.

Release 2.0
-----------

Release 2.0 has release 1.1's function and footprint and new layouts of both
levels, so that the next change can be made in metal alone. Every level
carries spare cells in groups of 15 (two scan flops, AOI22, OAI22, NAND2,
NOR2, inverters, a buffer and tie cells), within 30 um of every register: 270
in the slice and 510 at the top. The top's hold buffers fell from 2,374 to
660, mostly because hold is now repaired only on the routed layout's extracted
wires and the input port buffers are delay cells. Releases 1.0 and 1.1 still
build unchanged, with their own scripts and settings.

Sign-off
~~~~~~~~

Release 2.0 is commit 4e75106. A clean checkout of it with an empty build
folder ran ``make signoff`` (exit 0, 2,835 s). It rebuilt every release and
gave SIGNOFF PASS for ``fec_slice``, ``irrawaddy_fec``, ``irrawaddy_fec_eco``,
``fec_slice_2_0`` and ``irrawaddy_fec_2_0`` (runs 30 and 31), and ``signoff
run --release`` passed on both release 2.0 configurations (runs 32 and 33).
The routed netlists of that build equal those of runs 27 and 29. ``frozen``
holds the slice's ports, pins, pin order, outline and logic to release 1.0's
slice, and the top's ports, pins, pin order and outline to release 1.1's top.
These own checks pass on its layouts:

- flat timing in both modes at SS and FF
- the clock arrival at the port registers
- the placed-design checks with the spares
- the Vt mix, utilization and channels, and the bus plan
- the latency checks with release 1.1's bench (``repair_tag`` included)
- the scan shift through all 32 chains, and the four-state reset run
- the hold-buffer count, and the routed top's equivalence to the patched RTL

The minimum budgets at the top's ports stay at 0 ps. The derivation gives no
positive budget, and the specification's limits hold them at 0 (plan,
*Release 2.0*).

Release 2.0's top as built today ends with the stage ``09_slice_edges``,
which routes the net ``net4680`` again, 15 nm from the south rail of
``u_slice_n3`` before it. Its sign-off, run 114, gives the figures of run 33,
and its top passes ``make metal-spacing``, which the own checks now run
(plan, *Release 2.0*, *Slice edges*).

Weak or open
~~~~~~~~~~~~

- The top's hold at FF is met by 2.8 ps, the thinnest of the three releases.
- A change of release 1.1's size would take 13 of the west region's 14 spare
  groups, up to about 48 um away.
- 41 product registers of the slice are excepted from frozen logic, because
  release 1.0's timing repair had restructured their multipliers.
- The port delay cells are counted apart from the hold buffers.
- The slice's abstract stops at its outline, 9 nm short of its rails on M1
  and M2 and up to 23 nm short of the vias on them. The top's last stage
  routes the top's nets clear of that metal, and the own metal-gap check
  holds it; sign-off's ``drc`` would not see such a gap (``signoff/pending``).

They come from findings F2 and F3 of the design review, *Release 2.0
review*, and from the run record *Release 2.0, spare cells and the top's hold
buffers*.

Release 1.1
-----------

Release 1.1 gives every beat of a repair packet the tag of its window's last
data beat and the end-of-message bit of its last block, where release 1.0 sent
0 in both fields. It was made as a functional ECO on the routed top of
release 1.0. 25 registers, 50 gates and 4 buffers were added in free sites,
and 29 cells that fed only the old fields were removed, with no released cell
moved. The slice and every other cell of the top are those of release 1.0,
which still builds unchanged. Release 1.1's change to the RTL is the patch
``eco/01_repair_tag_rtl.patch``, which make applies to a copy in the build
folder.

Sign-off
~~~~~~~~

Release 1.1 is commit 0ea93ae. A clean checkout of it with an empty build
folder built both releases with ``make signoff``, which gave SIGNOFF PASS for
``fec_slice``, ``irrawaddy_fec`` (release 1.0) and ``irrawaddy_fec_eco``
(release 1.1), and every own check passed on both top layouts. Its figures
come from runs 21 to 25, and its ``--release`` runs are runs 24 and 25.

The sign-off configuration ``irrawaddy_fec_eco`` freezes the release 1.0
top's ports, pins, pin order, outline, placement, clock tree and logic, and
lists the 51 registers and 29 removed cells that the change needs. Its bench
is release 1.0's with the patch of ``eco/``, and adds the run ``repair_tag``.
It catches 26 of 30 mutants and 19 of 20 in control logic.

Weak or open
~~~~~~~~~~~~

- Release 1.1's routed top is proved equal to its patched RTL, with the slices
  as boxes, by ``make irrawaddy_fec_eco-equivalence``, which was added after
  commit 0ea93ae and run on its clean build.
- The ECO cost 0.8 ps of the top's hold slack (run record *Release 1.1,
  functional ECO on the routed top*).

Release 1.0
-----------

Release 1.0 is the ten-row part, the sender of one port of a 400G
storage-fabric NIC. It passes 4 KB source blocks from the message buffer to
the MAC unchanged, builds up to ten GF(2^8) repair packets with Cauchy
coefficients for every window of up to 32 blocks, and sprays source and
repair packets over up to 16 paths. The design is in ASAP7 at 1.0 GHz: a top
level with the port logic and five units, and eight instances of the hardened
partition ``fec_slice``, each holding ten two-port SRAMs, one per repair row
(80 macros, 107,478 cells in all by the sign-off count).

``N_ROWS`` is 10, not the planned 8, because a repair row costs about 1,150
cells a slice rather than the requirement's 2,000, and ten rows come nearest
the planned size (run record *Choice of the row count*). The design therefore
has 80 SRAM macros. The RTL was frozen at
commit ed04b84 ("Add the RTL of both levels with N_ROWS = 10") and is the
released RTL of release 1.0.

Sign-off
~~~~~~~~

Release 1.0 is commit cf7e50b. Its figures are those of its own clean build
(runs 15 to 18, run record *Release 1.0*). Releases 1.0 and 1.1 each give
SIGNOFF PASS at every level in whole runs from a clean checkout with an empty
build folder, and in ``--release`` runs (release 1.0: runs 17 and 18, release
1.1: runs 24 and 25). The project's own checks pass on both top layouts:

- flat timing across both levels in both modes at SS and FF
- the Vt mix, utilization and channels
- the clock arrival at the port registers of both levels
- the top's floorplan check and the bus plan
- the latency checks on the routed netlists
- the scan shift through all 32 chains (the top's chain 1 now 376 flops)
- the four-state reset run

The pending list (signoff/pending) is empty.

Open and estimated
~~~~~~~~~~~~~~~~~~

- The SRAM macro has a typical timing and power view only, so every path
  through it, the power figures (372 mW at the top, 363 mW of it in the 80
  macros) and the IR drop are estimates.
- ASAP7 has one set of RC rules, so the slow and fast corners share one
  extraction.
- The scan shift simulation runs without delays and checks the tester's
  sequence for ``scan_en``, not its timing, which sign-off times in mode
  ``shift``.
- Eight of the slice's 30 mutants survive every bench, none of which changes
  a slice output (run record *Mutant survivors*).

Layout pictures
---------------

The pictures are drawn by the flows' picture stages and copied to doc/images
by hand.

==================================  =======  ===============================================
picture                             release  what it shows
==================================  =======  ===============================================
``irrawaddy_fec_final.png``         1.0      routed top
``fec_slice_final.png``             1.0      routed slice, with three pairs of macros along
                                             its outer edge and one pair at each end of its
                                             inner edge
``irrawaddy_fec_eco_patch.png``     1.1      the added cells as shaded boxes, in the west
                                             region around the descriptor builder
``irrawaddy_fec_2_0_final.png``     2.0      routed top, 481.1 x 160.4 um, with the west
                                             region holding the ports and units, two rows
                                             of four slices facing the clock and descriptor
                                             spine, and the east port
``irrawaddy_fec_2_0_spares.png``    2.0      the top's spare cells as boxes, with every other
                                             standard cell left out (``make spares-pictures``)
``fec_slice_2_0_spares.png``        2.0      the slice's spare cells, drawn alike
``irrawaddy_fec_2_1_patch.png``     2.1      the used spare gates as shaded boxes, in the same
                                             area (``make irrawaddy_fec_2_1-pictures``); the
                                             routed top looks like release 2.0's at this scale
``irrawaddy_fec_3_0_final.png``     3.0      routed top, in release 2.0's floorplan
``fec_slice_3_0_final.png``         3.0      routed slice, in release 2.0's floorplan
``irrawaddy_fec_4_0_final.png``     4.0      routed top
``fec_slice_4_0_final.png``         4.0      routed slice, with two pairs in each band
``fec_slice_4_0_place.png``         4.0      placed slice
``fec_slice_4_0_congestion.png``    4.0      the slice's use of the global routes' tracks
                                             (``make fec_slice_4_0-congestion``)
``irrawaddy_fec_4_1_final.png``     4.1      routed top
``fec_slice_4_1_final.png``         4.1      routed slice, with release 4.0's bands
``fec_slice_4_1_congestion.png``    4.1      the slice's use of the global routes' tracks
``irrawaddy_fec_5_0_final.png``     5.0      routed top, 440.6 x 146.9 um, release 4.2's
                                             outline, with the west region holding the
                                             ports and units, two rows of four slices facing
                                             the clock and descriptor spine, and the east
                                             port at the east edge
``fec_slice_5_0_final.png``         5.0      routed slice, with two pairs of macros in each
                                             of its two bands
``fec_slice_5_0_congestion.png``    5.0      the use of the slice's routing tracks at global
                                             route after the band's fix, against release
                                             4.1's before it
==================================  =======  ===============================================

Hand-off by release
-------------------

Every hand-off holds the views listed in the integration notes, *Hand-off
views*, which also say how they were made. ``make handoff`` builds those of
releases 3.0, 4.0 and 4.1.

=======  ======================  =====================  ================================================
release  command                 folder                 what differs
=======  ======================  =====================  ================================================
1.0      ``make handoff-1-0``    ``build/handoff``      bus plan of release 1.0
1.1      ``make handoff-eco``    ``build/handoff_1_1``  release 1.0's slice views, bus plan of
                                                        release 1.1
2.0      ``make handoff-2-0``    ``build/handoff_2_0``  both levels' abstracts compared with the
                                                        released ones
2.1      ``make handoff-2-1``    ``build/handoff_2_1``  release 2.0's slice, the top's abstract compared
                                                        with release 2.0's (size and every pin shape),
                                                        and ``masks.txt``, the GDS layers that differ
                                                        from release 2.0's top, which are the masks that
                                                        a fab needs for release 2.1
3.0      ``make handoff``        ``build/handoff_3_0``  the SDC of both levels at 909 ps (the 1.0 GHz
                                                        files that they read put in line, with one
                                                        definition of each clock), and both abstracts
                                                        compared with release 2.0's (size and every
                                                        pin's shapes, direction and use)
4.0      ``make handoff-4-0``    ``build/handoff_4_0``  the 1.0 GHz SDC and the bus plan of release 4.0
4.1      ``make handoff-4-1``    ``build/handoff_4_1``  the bus plan of release 4.1, and both abstracts
                                                        compared with release 4.0's (``make
                                                        release-4-1-lef-drop-in``)
=======  ======================  =====================  ================================================

Releases 1.0 and 1.1 hand over the same slice views.

Make targets by release
-----------------------

``make signoff`` builds both levels of release 1.0 to GDS, runs the whole
sign-off of the slice and then the top, and the project's own checks. It then
does the same for each later release in turn: release 1.1's ECO, release
2.0's two layouts, release 2.1's ECO, release 3.0's and release 4.0's two
layouts, and release 4.1's two layouts, each with its sign-off and own
checks. A later release's rules run with ``RELEASE`` set to it and read
``flow/release_X_Y.mk``.

=======  ==============================================  =====================================================
release  command                                         what it does
=======  ==============================================  =====================================================
1.0      ``make fec_slice``                              slice from RTL to routed database, GDS and views
1.0      ``make irrawaddy_fec``                          top from RTL to routed database and merged GDS
1.0      ``make checks``                                 flat timing across both levels, Vt mix, utilization
                                                         and channels, bus plan
1.0      ``make routed-latency``                         latency checks of the top bench on the routed
                                                         netlists
1.0      ``make scan-sim``, ``make xprop-sim``           scan shift through every chain, and the four-state
                                                         reset run
1.0      ``make irrawaddy_fec-abstract``                 the top's LEF and Liberty views and their read-back
                                                         (needs the top's sign-off run)
1.1      ``make irrawaddy_fec_eco``                      the patched RTL synthesized, the ECO on release
                                                         1.0's routed top, merged GDS
1.1      ``make eco-own-checks``                         the project's own checks on the ECO layout, with
                                                         the patched bench and RTL
2.0      ``make fec_slice_2_0``,                         release 2.0's slice and top, from the releases' own
         ``make irrawaddy_fec_2_0``                      rules with ``RELEASE=2.0`` (``flow/release_2_0.mk``)
2.0      ``make release-2-0-own-checks``                 the project's own checks on release 2.0's layouts
2.0      ``make spares-check-fails``                     the placed-design checks of both levels on layouts
                                                         without the spares of one region, which must fail
2.1      ``make irrawaddy_fec_2_1``                      the patched RTL synthesized, the patch on release
                                                         2.0's routed top in metal alone, merged GDS
                                                         (``flow/release_2_1.mk``)
2.1      ``make release-2-1-own-checks``                 the project's own checks on release 2.1's layout
2.1      ``make gds-layers``,                            the layer-by-layer comparison of release 2.0's and
         ``make gds-layers-check-fails``                 2.1's top GDS, and its failure on doctored copies
2.1      ``make mapped-patch``,                          release 2.1's mapped gates against the rule for
         ``make mapped-patch-check-fails``               every input, and a failing copy
3.0      ``make fec_slice_3_0``,                         release 3.0's slice and top at 909 ps, with
         ``make irrawaddy_fec_3_0``                      ``RELEASE=3.0`` (``flow/release_3_0.mk``)
3.0      ``make release-3-0-own-checks``,                the project's own checks on release 3.0's layouts,
         ``make release-3-0-check-fails``                and their failing copies
3.0      ``make handoff-3-0-sdc-check``,                 release 3.0's hand-off SDC with one definition of
         ``make handoff-3-0-sdc-check-fails``            each clock, timed against sign-off's, and the
                                                         check's failure on the in-line copies
4.0      ``make fec_slice_4_0``,                         release 4.0's slice and top at eight rows, with
         ``make irrawaddy_fec_4_0``                      ``RELEASE=4.0`` (``flow/release_4_0.mk``)
4.0      ``make release-4-0-own-checks``,                the project's own checks on release 4.0's layouts,
         ``make release-4-0-check-fails``                with the eight-row bench, and its failing run on
                                                         ten rows
4.0      ``make eight-rows-sim``                         the bench of the eight-row items
                                                         (``tests/eight_rows_tb.sv``)
4.1      ``make fec_slice_4_1``,                         release 4.1's slice and top, with ``RELEASE=4.1``
         ``make irrawaddy_fec_4_1``                      (``flow/release_4_1.mk``)
4.1      ``make release-4-1-own-checks``,                the project's own checks on release 4.1's layouts,
         ``make release-4-1-check-fails``                with the power-intent checks, the eight-row bench
                                                         and the credit stations' reset proof, and their
                                                         failing copies
4.0,     ``make power-breakdown``, ``make power-by-r``,  sign-off's workload power of releases 4.0 and 4.1
4.1      ``make power-by-r-4-1``                         by unit and stage, and the block's power at R = 0,
                                                         2, 4, 8 and idle on the routed netlists
2.0 to   ``make path-classes``                           setup at SS and hold at FF by path class, on
3.0                                                      release 2.0's, 2.1's and 3.0's layouts
1.0 to   ``make metal-spacing``,                         every metal gap of each release's routed top, slices
5.0      ``make metal-spacing-X-Y``,                     included, at the technology LEF's minimum spacing
         ``make metal-spacing-check-fails``              whatever the edges' lengths (each release's own
                                                         checks run its top's), and the check on small
                                                         layouts that it must pass or fail
=======  ==============================================  =====================================================

Each release from 1.1 on also has its own sign-off target (``make
signoff-eco``, ``make signoff-2-0``, ``make signoff-2-1``, ``make
signoff-3-0``, ``make signoff-4-0`` and ``make signoff-4-1``), which ``make
signoff`` runs in that order.
