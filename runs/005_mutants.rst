Mutant survivors
================

The first mutant runs left survivors at both levels.

=========  ==============  ============  =================
level      bench           all (of 30)   control (of 20)
=========  ==============  ============  =================
top        top bench       24            19
top        improved        26            19
slice      top bench       25            14
slice      with own bench  27            15
=========  ==============  ============  =================

At the top, a threshold bit and the low bit of the worst loss survived: the
loss run now tests every threshold at W = T and W = T + 1. The four that still
survive change nothing at the pins: the reset of one credit station whose
neighbours reset on the same edges, the product clock enable (power only), and
the read clock gate and an extra SRAM read, which the macro ignores while
``ren_in`` is low.

In the slice, ``s2_valid`` stuck high, a bit of ``s1_repair_count`` and
``s1_valid`` change the slice's own outputs, but the east port and the drain
hide them at the top's pins. A slice bench (tests/fec_slice_tb.sv), with its
own model of what the slice shows one and three cycles after its inputs, now
joins the slice's sign-off as an extra bench and catches all three. The rest
only change clock gates or SRAM read enables.

An extra bench counts for mutants but not at a release, so a release run of
the slice would fall back to 25 of 30.

Slice bench at a release
------------------------

The three catches that need the slice bench show only on the slice's own
``out_lanes`` and ``out_ctrl``. Between beats the issue stage sends bundles of
the drain kind, which write no row, and the east port holds ``tx_data`` and
``tx_desc`` at zero while ``tx_valid`` is low, so no test at the top's pins can
reach them.

A watcher in the top bench that read ``dut.u_slice_n0`` by hierarchical
reference was tried first. The sign-off command rejects any bench that reaches
inside ``dut``, in its design check:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 4 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/irrawaddy_fec_tb.sv:76 dut.u_slice_n0

The top bench was left as it was. The slice bench now predicts every value of
``out_lanes`` and ``out_ctrl`` in every cycle from a model of the stage table
(Plan, sections Partition ports and Slice stages), with the reset station
inside the slice, and stops at the first mismatch. Its new ``reset`` test
places resets of 4 to 10 cycles at random points of windows and drains, offers
valid beats in every cycle of each reset and in the first cycle with ``rst_n``
high, all of which the slice must refuse, and restarts with a window's first
block. The earlier slice bench passed with the reset of ``s1_valid`` or
``s2_valid`` removed, or with the slice's reset station held high; the
``reset`` test fails on each.

The slice bench counts at a release only as the bench of the slice's design
description, so the slice's design description now names ``fec_slice_tb``
with the runs ``workload``, ``windows`` (seeds 1 and 2) and ``reset`` (seeds
1 and 2), and its sign-off configuration has no extra bench. The top bench
still tests all eight slices in place at the top's sign-off.

=========================================  ============  =================
slice benches                              all (of 30)   control (of 20)
=========================================  ============  =================
top bench alone                            25            14
top bench and the slice bench as extra     27            15
slice bench alone, as the design's bench   27            15
bar                                        26            14
=========================================  ============  =================

With the slice bench alone, the draws of ``--seed 2`` and ``--seed 3`` gave
29 and 27 of 30, and 18 of 20 each. Its runs take under a second in all, lines
and branches stay at 100 %, and the gate-level runs pass on the synthesized and
final netlists of the slice. The top's figures are unchanged at 26 of 30 and
19 of 20.

The figures come from these runs, each with its own ``--out`` folder:

.. code-block:: text

   signoff run signoff/fec_slice.toml -j 4 --only lock,design,bench,coverage,mutants
   signoff run signoff/irrawaddy_fec.toml -j 4 --only lock,design,bench,coverage,mutants

``--release`` does not combine with ``--only`` ("a release runs every check:
drop --only"), so the release figure is the one that the mutant check notes as
the design's own bench alone. The whole run of the slice with its own bench
(run 14) passed, with 27 of 30 and 15 of 20. Its power now comes from the
slice bench's ``workload`` run (45.4 mW in place of 40.7 mW, and an IR drop of
0.45 % in place of 0.41 %), and the slice no longer prints the ``bench_``
figures, which runs/signoff.csv no longer holds for it.

Eight mutants of the first draw survive every bench, and none changes an
output of the slice. Five add SRAM reads (``read_enable`` with ``s1_valid``,
the kind select, the drain row compare or ``~s1_first`` stuck high), whose
data no write or drain uses. Two load the product registers in cycles whose
products no write uses. One inverts the test enable of a read clock gate, which
only clocks the macro while ``ren_in`` stays low.
