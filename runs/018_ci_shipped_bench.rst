CI with the shipped part's bench sign-off
=========================================

CI ran the bench sign-off of release 4.2's top without coverage or mutants
and release 5.0's slice without mutants, though release 5.0 ships those
sources. It now runs ``--only lock,design,bench,coverage,mutants`` on
``signoff/irrawaddy_fec_5_0.toml`` and ``signoff/fec_slice_5_0.toml``.
Every CI run below was made alone, on a fresh clone with an empty ``HOME``,
on the same machine and day.

The two runs
------------

Alone, with 3 jobs each and side by side, the two runs passed their five
checks:

=========  ========  ==========  =============  ===============
level      time      CPU time    all (of 30)    control (of 20)
=========  ========  ==========  =============  ===============
slice      210 s     353 s       28             15
top        666 s     1,583 s     27             18
=========  ========  ==========  =============  ===============

The survivors are the same, line for line, as in runs 107 and 108: SRAM
read enables and product register enables that change no output, a test
enable of a gate, and the reset of a credit station whose neighbours reset
on the same edges. CI's runs on commit b250825 left the same survivors.

::

  PASS  bench        15 of 15 items passed, 404 s
  PASS  coverage     3 of 3 items passed, 410 s
  PASS  mutants      2 of 2 items passed, 664 s

Schedule
--------

Added to the former schedule, the two runs lengthened CI by 140 to 306 s.
In that schedule a make step took 6 cores from a pool of 15 and a
sign-off run 3, but the CPU times showed that both use about 2 on average:
make steps 1.0 to 5.1 (views 2.5, placements 1.5), sign-off runs 1.4 to 2.5
(the mutant runs at the top 2.5). The machine was 6.8 cores busy on average
before the change and 8.0 after it.

Make steps run one at a time, and within each release's group the early
runs sit between them, so the make steps form one chain that sets the
length. It took 930 to 1,290 s of make steps alone, more when the machine
was full. The schedule that landed keeps 3
cores and the highest priority for the make steps, gives the early runs and
the three mutant runs at the top 12 cores at 2 a run, and lets the other
eight bench runs fill the rest at the lowest priority. The make steps then
run back to back, and the bench runs end well before the chain.

=========================================  =====  ========  ============
schedule                                   steps  CI time   cores busy
=========================================  =====  ========  ============
former, commit cacb16b                     70     1,636 s   6.8
former, with both runs                     71     1,942 s
former, with both runs, again              71     1,776 s   8.0
steps counted at 4 (make) and 2 (run)      71     1,449 s   9.2
make steps with 3 cores of their own       71     1,609 s   9.9
bench runs at the lowest priority          71     1,390 s   11.0
make steps at the highest priority         71     1,335 s   11.5
landed, commit b250825                     71     1,307 s   11.3
=========================================  =====  ========  ============

With cores of their own for the make steps but every bench run at the
early runs' priority, the early runs waited behind bench runs and the make
chain stood for about 180 s. The same 70 steps took 1,105 s on commit
a81994d and 1,274 s on commit e9fd4b1 on earlier days, so times vary by
day as well as by schedule.

Not met
-------

CI misses its aim of 20 minutes (1,200 s) by 107 s. In the landed run the
make steps alone took 1,201 s, so only fewer or shorter make steps would
bring CI under it. Release 4.2's top still runs its bench without coverage,
since release 5.0's run of the same sources and bench takes it.
