Flat hold at the output ports
=============================

With both levels signed off (run 10), flat timing across both levels missed
hold at FF by 1.5 ps, on the output port ``tx_desc[26]``:

.. code-block:: text

   u_east_port.tx_desc[26]$_SDFF_PP0_/CLK   clock network delay 293.5
   tx_desc[26] (out)                         data arrival        351.5
   u_slice_n3/s1_lanes[122]$_DFF_P_/CLK      reference 372.7 - 27.7 CRPR
                                             data required       353.0
                                             slack               -1.5

The port budgets count from the mean clock arrival at the registers. The
top's sign-off takes the mean over the top's own registers, but the flat run,
which reads the same constraints on the linked netlist of both levels, takes
it over every register, and 9,112 of the 11,847 lie inside the slices, behind
their own trees, about 78 ps later. An output that meets hold against the
top's mean can therefore miss against the flat one.

The top's hold repair margin was raised from 5 to 15 ps (run 11). The top's
sign-off hold rose from +6.9 to +14.8 ps, but the flat miss only fell to
0.7 ps on five output ports, since the reference moves by far more than the
margin.

=================  ===========  ===========
run                top hold     flat hold
=================  ===========  ===========
10, 5 ps margin    +6.9 ps      -1.5 ps
11, 15 ps margin   +14.8 ps     -0.7 ps
=================  ===========  ===========

The miss stays open: either the specification states which registers the
port budgets count from, or the top repairs its outputs against the flat
reference, which needs about 80 ps more on each output path.
