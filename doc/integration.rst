Integration notes
=================

irrawaddy-fec is delivered as one hard block, ``irrawaddy_fec``, which holds
eight instances of the hardened partition ``fec_slice``. The ports and their
behaviour are specified in the document *Interface*; the floorplan, clocking
and budgets in the document *Plan*.

Hand-off views
--------------

``make handoff`` builds every view and copies it to ``build/handoff``. The
top's parasitics come from its whole sign-off run (``make signoff``), which
must have run first. No abstract or timing view of the top itself is built.

===============================  ==================================================
view                             source
===============================  ==================================================
``irrawaddy_fec.gds``            top GDS with the slice GDS merged in every instance
``irrawaddy_fec.v``              routed top netlist, slices as cells
``irrawaddy_fec.def``            routed top layout
``irrawaddy_fec_{SS,FF}.spef``   top parasitics, from the top's sign-off run
``fec_slice.gds``                partition GDS
``fec_slice.lef``                partition abstract
``fec_slice_{SS,TT,FF}.lib``     partition timing views, one corner a session
``fec_slice.v``                  routed partition netlist
``fec_slice_{SS,FF}.spef``       partition parasitics
``constraints/``                 SDC of both levels, modes ``func`` and ``shift``
``bus_plan.rst``                 the bus plan, also in the document *Bus plan*
``flat/``                        flat timing reports across both levels
===============================  ==================================================

The partition's timing views were written from the routed partition with its
extracted parasitics. The SRAM macro has a typical timing view only, so every
path that touches it is an estimate, derated by 10 % each way in the SDC.
ASAP7 has one set of RC rules, so the SS and FF parasitics are the same
extraction.

Connection
----------

The message buffer drives ``mb_*`` on the west edge, with ``mb_data[255:0]``
on the upper half and ``mb_data[511:256]`` on the lower half. Loss reports
enter on the north edge at its west end. The MAC takes ``tx_*`` on the east
edge in the same bit order. ``clk`` and ``rst_n`` enter on the west edge at
the spine's height, and the scan ports lie on the south edge.

=======================  ==========================  ==================
interface                input delay (ps)            output delay (ps)
=======================  ==========================  ==================
``mb_*``                 400                         450
``lr_*``                 550
``tx_*``                 400 (``tx_credit``)          450
others in ``func``       400                         450
every port in ``shift``  4,000                       4,000
=======================  ==========================  ==================

Delays count from the mean clock arrival at the block's registers. Drivers
are taken as ``BUFx2_ASAP7_75t_R`` and loads as 5 fF.

The MAC must advertise at least 64 (``N_ROWS`` + 1) + L credits, where L is
the credit loop (13 cycles plus the MAC's own delay), and must clear its
credit state whenever ``rst_n`` is low. The message buffer must restart at a
message boundary after a reset. Both rules are in the document *Interface*,
sections *Credits* and *Reset*.

Power
-----

The block's grid runs to M9. It is meant to be fed from bumps on M9 at a pitch
of 40 um per rail over the SRAM bands of both slice rows, as placed by the
flow and listed in the sign-off configuration as pad-sized feeds. The static
drop limit of 3 % per rail is shared as 1.0 % inside a slice and 2.0 % at the
top. The SRAM's Liberty charges energy on every edge of its clocks; the block
gates both clocks of every macro by its enables, and the power figures use the
Liberty values, which are above the requirement's estimate of 2 mW a macro.

Test
----

``scan_en`` high shifts 32 chains: chains 0 to 7 are the top's own, and chain
8 + 3s + k is chain k of slice s (``u_slice_n0`` to ``u_slice_n3``, then
``u_slice_s0`` to ``u_slice_s3``). Chains are at most 380 flops. ASAP7's scan
flop has only an inverting output, so some chains invert. ``make scan-sim``
traces each chain in the routed netlists, reports its length and polarity,
and shifts a pattern through every chain. In mode ``func`` ``scan_en`` must
be held low.

The tester shifts with ``clk`` at a period of 10 ns. It may change
``scan_en`` only in a cycle of at least 10 ns, between 1 ns and 4 ns after
the rising edge of ``clk`` that starts the cycle, as seen at the pins. The
next rising edge, which is the first to capture the new value, then comes at
least 6 ns after the change.

==================  ======================  ==================================
clock               change after the edge   stable before the next edge
==================  ======================  ==================================
10 ns (shift)       0.1 to 0.4 cycles       at least 0.6 cycles
1 ns (mission)      1 to 4 cycles           at least 6 cycles
==================  ======================  ==================================

A tester that runs ``clk`` at 1 ns around a change of ``scan_en`` must give
no rising edge in the nine cycles after the edge that precedes the change,
by stopping the clock or by stretching that cycle to 10 ns.

The rule follows from the layout flow's constraints. Layout times
``scan_en`` on the 1 ns clock with a multicycle path of 10 cycles for setup
and 9 for hold, so a change launched at one rising edge is needed only at the
edge 10 ns later, and its hold is checked against the launch edge itself.
That is true only when no edge of ``clk`` falls between the two. The window
ends at 4 ns because the port budget of mode ``shift`` is 4,000 ps. It starts
at 1 ns because the port budgets count from the mean clock arrival at the
registers, about 0.5 ns after the ``clk`` pin at SS, and a change must not
reach the registers before the launch edge has been taken.

``scan_en`` is timed in these places:

=========================  =================================================
where                      ``scan_en``
=========================  =================================================
layout flow                free, with the multicycle path above, so that
                           shift paths and ``scan_en`` itself get hold repair
sign-off, mode ``func``    held at 0 by case analysis
sign-off, mode ``shift``   free, at the 10 ns period with the budget of the
                           mode (6,000 ps at the slice's pins), from its port
                           to the scan enable of every scan flop and the test
                           enable of every clock gate; shift and functional
                           paths are timed in the same mode
flat timing                as in the two sign-off modes, across both levels
scan shift simulation      driven by the rule above, which an assertion
                           checks at every change of ``scan_en``
=========================  =================================================

Mode ``shift`` therefore signs off the paths that the multicycle path covers,
at the period that the rule gives them. The scan shift simulation runs
without delays. It checks the sequence that a tester must follow, not the
timing of the netlist.
