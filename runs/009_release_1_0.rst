Release 1.0
===========

Release 1.0 is commit cf7e50b ("Record the top's power with each slice at its
own bench's workload"). A clean checkout of it, with an empty build folder,
ran ``make signoff`` and then ``signoff run signoff/NAME.toml --release`` for
the slice and the top, one after the other on this machine.

=======================================  =========  ============  ==========
run                                      verdict    checks        time
=======================================  =========  ============  ==========
``make signoff``: flows, both whole      exit 0                   861 s
sign-off runs and the own checks
run 15, ``fec_slice`` whole              PASS       28 passed
run 16, ``irrawaddy_fec`` whole          PASS       29 passed
run 17, ``fec_slice`` ``--release``      PASS       28 passed     187 s
run 18, ``irrawaddy_fec`` ``--release``  PASS       29 passed     512 s
=======================================  =========  ============  ==========

The flows took 37 s for the slice and 87 s for the top on 6 threads a stage.
The routed netlists of the clean build have the same checksums as those of
runs 12 to 14, and every figure of runs/signoff.csv was met within its 2 %
(``record`` passed at both levels). The checkout has no copy of the locked
limits beside it, so ``lock`` was not applicable there; it passed in runs 12
to 14.

=================================  ==============  ==============
figure                             ``fec_slice``   ``irrawaddy_fec``
=================================  ==============  ==============
setup slack, SS                    +93.6 ps        +71.9 ps
hold slack, FF                     +10.4 ps        +8.2 ps
die                                102.0 x 72.1    481.1 x 160.4
                                   um, 7,354 um2   um, 77,165 um2
cells                              12,467          107,478 all levels
power, workload at TT              45.4 mW         372.2 mW
IR drop (limit)                    0.45 % (1.0)    1.32 % (2.0)
mutants, own bench                 27/30, 15/20    26/30, 19/20
lines and branches covered         100 %           100 %
=================================  ==============  ==============

The project's own checks, run by the same ``make signoff``, all passed:

=========================  =================================================
check                      result
=========================  =================================================
flat timing, func          setup +67 ps at SS, hold +7 ps at FF
flat timing, shift         setup +4,408 ps at SS, hold +7 ps at FF
clocks at port registers   slices +8.7 to +12.6 ps (SS), +0.7 to +4.3 ps
                           (TT), -3.2 to 0.0 ps (FF) from the top's mean
Vt mix                     4.3 % SLVT (slice 3.8 %, top 8.1 %)
utilization, channels      53.1 % at start; columns 11.99 um, spine 11.88 um
top floorplan              pins, rows, channels, outline, halos, chains
routed latency             pass-through 10, repair start 1, no drain gap,
                           512 Gbit/s
scan shift                 32 chains, longest 380 flops, 4,096 bits, no
                           ``scan_en`` change off the rule
four-state reset           892 cycles, no unknown control output
=========================  =================================================

Excerpts are in ``signoff/``: the two release runs and the flat timing
reports. Figures that rest on the SRAM's typical-only views (every path
through a macro, the power and the IR drop) are estimates.
