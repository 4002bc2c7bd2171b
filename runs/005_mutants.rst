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
