Release 2.0, spare cells and the top's hold buffers
===================================================

Release 2.0 builds both levels again from release 1.0's floorplans, with
release 1.1's function, spare cells at both levels and most of the top's hold
buffers recovered (*Plan*, *Release 2.0*). Runs 26 to 29 are whole sign-off
runs of ``fec_slice_2_0`` and ``irrawaddy_fec_2_0`` in the working build. The
top's trials T1 to T6 are flow runs to the routed and filled top, judged by
the flow's own extraction and by ``scripts/hold_groups.py``.

Hold buffers of release 1.1
---------------------------

``scripts/hold_groups.py`` traces every ``holdN`` instance of a routed netlist
back through buffers to the cell or port that drives it and forward to the
pins that it feeds. On release 1.1's top (and on release 1.0's, one fewer scan
link):

::

    message-buffer inputs   1411
    MAC outputs              735
    scan links                88
    register to register, top 85
    loss reports              33
    all                     2374
    FAIL 2374 hold buffers, at most 1000

A message-buffer input in release 1.1's sign-off at FF shows why. The input
may change at the reference register's early arrival, 269.3 ps, and the west
port register is clocked at 317.8 ps late, so the path needs 63 ps with hold
time and uncertainty, of which the port buffer gives 15::

    0.0000    0.2693 v input external delay
    0.0145    0.2846 v input2744/Y (BUFx2_ASAP7_75t_R)
    0.0325    0.3171 v hold5100/Y (HB3xp67_ASAP7_75t_R)
    0.0229    0.3400 v hold5101/Y (HB2xp67_ASAP7_75t_R)
              0.3178 ^ u_west_port.beat_data[285]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
              0.0074   slack (MET)

The MAC outputs are another matter. On a routed trial top without hold repair
before detailed routing, ``tx_data[0]`` passes hold at FF by 92.7 ps with no
hold buffer, since the east register's clock-to-output, the slew buffers and
the output buffer take about 100 ps. Their 735 buffers came from repair on
estimated wires after the tree and after global routing.

Minimum budgets
---------------

A minimum input delay of 20 ps on the ``mb_`` inputs was tried in sign-off's
``sdc`` check on release 1.1's layout:

::

    FAIL  sdc          19 of 20 items passed, 173 s
      fail input_delay/func: mb_data[0], mb_data[100], mb_data[101] and 545 more:
        [0.02, 0.4] ns against the mean clock arrival at SS (min at most 0, max at least 0.4)

The specification's limits hold every minimum input delay of the top at 0 ps,
and the derivation gives no positive budget either, since port registers may
lie 50 ps from their mean on both sides (*Plan*, *Release 2.0*). The hold
buffers were recovered at their other causes.

Top trials
----------

============================================================  =====  ==============  =======  ========
trial                                                         hold   message-buffer  MAC      setup SS
                                                              bufs   inputs          outputs  (flow)
============================================================  =====  ==============  =======  ========
T1 release flow, margin 5 ps                                  2,294  1,451           668
T2 margin 5 ps, HB3 and HB4 only                              2,137  1,349           628      +56.2
T3 as T2, no repair at global route                           1,202  1,085           0        +59.4
T4 as T3, repair only after detailed routing                  1,261  1,096           0        +31.5
T5 as T4, input registers on a leaf 35 ps ahead at SS         1,507  873             0        +22.0
T6 as T4, port buffers made delay cells                       1,055  938             0        +99.1
T7 as T6, delay cells kept from repair                        633    523             1        +60.6
T8 as T7, margin 8 ps                                         660    543             1        +60.6
============================================================  =====  ==============  =======  ========

T1 to T4 ran on release 1.0's RTL and slice, T5 to T8 on release 2.0's. T5
moved the input port registers onto a leaf of their own. Their inputs then
needed less, but the paths from them to the issue stage needed 477 buffers
between top registers, where T4 had 104, and the tree builder left 50 ps of
skew within the west region at FF. It was not kept. In T6 repair sized most of
the new port delay cells back into buffers (380 inputs kept a BUFx2 or BUFx4
and two HB3), so T7 keeps them from repair. T7's first sign-off (run 28)
missed hold at FF by 0.8 ps on four inputs, which the flow had passed at
+1.6 ps with a margin of 5 ps, and T8 repairs to 8 ps.

Spare cells
-----------

The first top layout with spares failed its floorplan check. The west and
east regions are placement fences, and legalization moved the 14 groups at the
die's edges out of them into the spine:

::

    FAIL spare spread: 2760 registers, 1609 farther than 30 um from a spare of some kind,
         the farthest u_west_port.beat_data[1]$_DFF_P_ at 85.6 um from its nearest flop
    FAIL spares in the west region, west of 25.10 um: flop 3 of at least 25,
         aoi22+oai22 5 of at least 50, buf 5 of at least 4

A group now joins the fence of its register. With 24 um squares the west
region still held only 22 spare flops and 44 multiplexer gates, so it has a
grid of its own, 12 x 18 um, and holds 28 and 56. Both checks were seen to
fail on a copy of each level's DEF with the spares of one region taken out
(``make spares-check-fails``): the slice without its west third's six groups
(247 registers farther than 30 um) and the top without its west region's
spares (0 flops of at least 25).

Frozen logic of the slice
-------------------------

The first slice run (run 26) failed ``frozen`` logic on 44 registers:

::

    fail logic: 44 changes: g_row[3].s2_product[58] (its logic differs from _23327_.SN on), ...

``_23327_`` is a full adder of a GF(2^8) multiplier, which release 1.0's
timing repair rebuilt as other gates (103 ``remap`` cells in release 1.0's
slice, 13 in release 2.0's). The 41 product registers whose fan-in holds such
an adder in release 2.0 but not in release 1.0 were found from the two
netlists and listed, and the last three changes were the scan outputs, now
driven by spare flops. Sign-off's ``equiv`` and ``rtl`` checks prove every
register.

Results
-------

=====================================  ==============  ==============  ===============  ===============
figure                                 slice 1.0/1.1   slice 2.0       top 1.1          top 2.0
=====================================  ==============  ==============  ===============  ===============
hold buffers                           373             383             2,374            660
placed cells                           15,440          15,774          17,009           15,232
standard-cell area (um2)               1,997.3         2,043.4         2,116.7          2,061.2
spares                                 none            270             none             510
setup at SS, level (ps)                +93.6           +71.1           +71.9            +73.9
hold at FF, level (ps)                 +10.4           +11.6           +7.4             +2.8
setup at SS, flat (ps)                                                 +68              +61
hold at FF, flat (ps)                                                  +6               +4
IR drop (%)                            0.45            0.45            1.32             1.32
power at the workload (mW)             45.4            45.6            372.2            373.3
router DRC markers                     0               0               0                0
=====================================  ==============  ==============  ===============  ===============

The spares by kind, in the routed DEFs:

=========  =====  ========  ========  ========  ========  ========  ========  ========  ========
level      flop   inverter  buffer    NAND2     NOR2      AOI22     OAI22     TIEHI     TIELO
=========  =====  ========  ========  ========  ========  ========  ========  ========  ========
slice      36     36        18        36        36        36        36        18        18
top        68     68        34        68        68        68        68        34        34
=========  =====  ========  ========  ========  ========  ========  ========  ========  ========

Sign-off's ``frozen`` check of the slice (run 27):

::

    PASS  frozen       6 of 6 items passed
            note: logic: frozen.except allows 80 changes
    figures: cells_added=745 cells_removed=447 cells_resized=1476 cells_moved=14229 nets_rerouted=16537

and of the top (run 29), whose logic is not kept:

::

    PASS  frozen       4 of 4 items passed
    figures: cells_added=3219 cells_removed=5064 cells_moved=11922 nets_rerouted=20440

The slice's setup slack fell from +93.6 to +71.1 ps. Its worst path at SS
now runs from lane 0's input register through a multiplier to a product
register (``s1_lanes[26]`` to ``g_row[9].s2_product[28]``), where release
1.0's ran to an ``out_lanes`` pin. The spare groups stand among the logic
that those paths cross; the cause was not traced further. The top's hold at FF is
+2.8 ps in sign-off, where the flow read +8.1 ps, and +4 ps in flat timing.
Its own checks were run on run 29's layout with its parasitics: flat timing
(setup +61 ps at SS, hold +4 ps at FF, both modes), port clocks, Vt mix 3.1 %,
utilization 53.1 % at start, top floorplan and spares, bus plan, routed
latency (10 cycles, repair start 1, no drain gap, ``repair_tag`` passing),
scan shift through 32 chains (longest 395 flops), the four-state reset run
and equivalence of the routed top to the patched RTL (8 s, exit 0).

Release runs
------------

A clean checkout of commit 4e75106 with an empty build folder ran ``make
signoff`` in 2,835 s (exit 0), beside a CI run. It rebuilt and signed off
release 1.0 (``fec_slice``, ``irrawaddy_fec``), release 1.1
(``irrawaddy_fec_eco``) and release 2.0 (runs 30 and 31), with every own
check passing on each release's layouts, and the routed netlists of all five
layouts equal, byte for byte, to those of the working build. ``signoff run
--release`` then passed on ``fec_slice_2_0`` (run 32, 228 s) and on
``irrawaddy_fec_2_0`` (run 33, 597 s), and ``make handoff`` built release 2.0's views
with their read-back and compared both abstracts with the released ones:

::

    SIGNOFF PASS fec_slice_2_0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS irrawaddy_fec_2_0: 31 passed; not applicable: antenna, rebuilt, faults
    PASS 660 hold buffers, at most 1000
    PASS fec_slice: size and 715 signal pins equal to build/fec_slice/views/fec_slice.lef
    PASS irrawaddy_fec: size and 1256 signal pins equal to build/irrawaddy_fec_eco/views/irrawaddy_fec.lef

The counting script fails on release 1.1's top (2,374 hold buffers, at most
1,000), and the abstract comparison fails when given the top's abstract
against the slice's, so both were seen to fail.

CI passed on commit 4e75106 in a fresh clone with an empty HOME, beside the
clean build: 21 steps in 955 s, the seven new ones being release 2.0's slice
through global placement with its spares and checks, its equivalence, both
early runs, the slice's views, the top's placement check and the spare
checks' failure without the spares of one region.

Not run: a flat run with the neighbour's port register 50 ps early, which the
review asked for (finding F4). Weak: release 2.0's clock tree and global
route stages of the top are copies of release 1.0's scripts with their
changes, since release 1.0's scripts stay as they were, and the top's hold at
FF is met by 2.8 ps in sign-off against 8.1 ps in the flow's own extraction.
