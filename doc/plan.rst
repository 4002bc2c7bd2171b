Plan
====

irrawaddy-fec is the erasure-coded multipath sender of one port of a 400G
storage-fabric NIC, in ASAP7 at 1.0 GHz. It has one clock ``clk``, one reset
``rst_n`` and two levels: the top ``irrawaddy_fec`` and eight instances of the
hardened partition ``fec_slice``. Its ports and behaviour are specified in the
document *Interface*.

Data path
---------

The block never stalls inside. Every stage advances in every cycle and carries
a valid bit, and flow control acts only at admission in the west port.

The 64-byte beat is split into two chains of four slices. The north chain
(``u_slice_n0`` to ``u_slice_n3``) carries bytes 0 to 31 and the south chain
(``u_slice_s0`` to ``u_slice_s3``) bytes 32 to 63. Each chain is a bus of four
64-bit lanes and a control bundle. A slice takes lane 0 as its own eight bytes,
passes lanes 1 to 3 down by one lane through its input register, and appends its
own output as lane 3. After four slices the lanes hold the four outputs in byte
order. Every lane passes six registers in the chain: k feedthrough registers,
the three slice stages and 3 - k feedthrough registers for lane k.

=================  ==========  =============================================
stage              where       registers
=================  ==========  =============================================
west port          top         ``mb_`` inputs, admission counters, credits
issue              top         lanes, control bundles, descriptor
chain              slices      six registers for every lane
east port          top         ``tx_`` outputs
=================  ==========  =============================================

The descriptor and the transmit valid bit pass six spine stations between the
issue register and the east port, so they stay aligned with the lanes.

Partition ports
---------------

``fec_slice`` has the parameter ``N_ROWS``. Its control bundle is
``CTRL_W`` = 17 + 8 ``N_ROWS`` bits wide.

=================  ====  ==========  ==============================================
port               dir   width       function
=================  ====  ==========  ==============================================
``clk``            in    1           clock
``rst_n``          in    1           synchronous reset from the top's reset tree
``in_lanes``       in    256         lane k in bits 64k+63 to 64k
``in_ctrl``        in    ``CTRL_W``  control bundle of the beat on lane 0
``out_lanes``      out   256         lanes after this slice
``out_ctrl``       out   ``CTRL_W``  control bundle, one cycle later
``scan_en``        in    1           scan shift enable
``scan_in``        in    3           scan chain inputs
``scan_out``       out   3           scan chain outputs
=================  ====  ==========  ==============================================

=====================  ==========================================================
control bundle bits    field
=====================  ==========================================================
[0]                    valid
[1]                    kind: 0 source beat, 1 drain beat
[2]                    first block of the window (source beats)
[8:3]                  beat address a
[12:9]                 drain row (drain beats)
[16:13]                repair count R of the window
[24+8r:17+8r]           coefficient of row r for this block (source beats)
=====================  ==========================================================

``out_lanes`` lanes 0 to 2 are ``in_lanes`` lanes 1 to 3 one cycle later.
``out_lanes`` lane 3 is the slice's output three cycles after its lane 0 input:
the source data unchanged for a source beat, or word a of the drained row for a
drain beat. ``out_ctrl`` is ``in_ctrl`` one cycle later. An invalid beat gives
zero on lane 3.

Slice stages
------------

============  ================================================================
stage         content
============  ================================================================
S1            input register: lanes, control bundle
S1 to S2      ``N_ROWS`` x 8 GF(2^8) products of lane 0 by the coefficients;
              SRAM read of address a in rows below R, unless first block;
              drain: read of address a in the drain row
S2            products, lane 0, address, kind, first-block flag, R, drain row
S2 to S3      write data: the product in the first block, else read data XOR
              product, written at address a in rows below R
S3            output lane
============  ================================================================

Each row is a two-port SRAM ``fakeregfile_64x64`` (64 words of 64 bits) behind
the wrapper ``sram_2p_64x64``. A beat reads address a at the edge that loads S2
and writes address a one edge later, when the next beat reads a + 1, so no
forwarding is needed. The first block writes without reading, so the SRAMs need
no clearing. Each macro's ``rclk`` and ``wclk`` are gated by the read and write
enables through ``clock_gate``, the wrapper of the ASAP7 ICG cell, because the
macro's Liberty charges energy on every clock edge. The product registers are
clock gated by row.

Reset tree
----------

``rst_n`` passes four registers to every register of both levels: the pin
register, a station in the west region, a station for each slice or region on
the spine, and a station inside each slice or top region. All registers leave
reset at the same edge. ``mb_ready`` is also cleared from the pin itself, so it
is low in the cycle after ``rst_n`` is first sampled low.

The minimum reset length is four cycles of ``rst_n`` low. One cycle would
already reach every register, since each station passes the pulse on, but four
cycles keep the pulse at least as long as the tree is deep, so that every
register sees its reset for at least one full edge while the message buffer and
the MAC, reset by the same pin, drop what is in flight. The cycle-level timing
is in the document *Interface*, section *Reset*.

Latency and credits
-------------------

A source beat accepted in cycle c passes nine registers: the west port, the
issue register, the six chain registers of its lane and the east port. It is
on the east pins in cycle c + 9. Counted as the requirement counts it, with
both end cycles, that is 10 cycles against the limit of 12. Two port registers, three slice stages and four
stations (the issue register and three feedthroughs) are used, so layout may
add at most two more stations on the way.

The drain starts in the issue slot after a window's last source beat and
follows the same nine registers, so the first repair beat is on the east pins
one cycle after the last source beat and the drain has no gap.

=====================================================  ========
credit loop part                                       cycles
=====================================================  ========
acceptance to the east pins                            9
east input register and two spine stations             3
credit count to ``mb_ready``                           1
MAC, east pins to ``tx_credit``                        m
=====================================================  ========

For a MAC that sends a packet only once it holds all of it, m counts from the
packet's last beat on the east pins to the first credit returned for that
packet.

The loop L is 13 + m cycles. A window's last beat needs 1 + 64 R credits, and
a MAC that starts a frame only when it holds the whole packet can keep up to 63
beats of the current block. The MAC must therefore advertise at least
64 (``N_ROWS`` + 1) + L credits, 718 for m = 1 at ``N_ROWS`` = 10, and that
figure also sustains one beat per cycle through every drain.

Partition budgets
-----------------

Every ``in_`` and ``out_`` pin of the slice is registered on both sides: the
issue register or a neighbour's S1 or S3 register drives it, and the
receiving S1 register samples it. ``rst_n`` comes from a reset station of the
top. The cycle is split between the two slices and the channel between them,
with the setup uncertainty of 30 ps taken on the receiving side. Budgets count
from the mean clock arrival at the slice's registers.

=========================  ======  ==================  ==================  ===========
ports                      mode    input (ps)          output (ps)         inside (ps)
=========================  ======  ==================  ==================  ===========
``in_*``, ``rst_n``        func    max 600, min 25                         370
``out_*``                  func                        max 600, min -30    370
``scan_in``, ``scan_en``   func    max 600, min 0
``scan_out``               func                        max 600, min 0
``in_*``, ``rst_n``        shift   max 6000, min 25
``out_*``                  shift                       max 6000, min -30
other ports                shift   max 6000, min 0     max 6000, min 0     3,970
=========================  ======  ==================  ==================  ===========

Inside the slice each side has 1,000 - 600 - 30 = 370 ps, for a clock-to-output
or a setup time and the wire to the pin, and the 230 ps left over the two sides
pays for the channel wire and the clock skew between neighbours. In ``shift``
the slice keeps 3,970 ps of its 10,000 ps period, which leaves the top's
4,000 ps port budget and up to 2,000 ps of top wiring.

The minimum budgets follow from what drives the pins. An ``out_`` pin must
change no earlier than 30 ps plus the 8 ps hold uncertainty after the slice's
mean clock arrival; at FF a register's clock-to-output and the output buffer
give about 55 ps, so this costs few hold buffers. An ``in_`` pin and
``rst_n`` are then taken to change no earlier than 25 ps after the receiving
slice's mean. The two add up while

   30 + 8 + channel wire >= 25 + (receiving mean - driving mean),

so the register means of neighbouring slices, and of the top and the slices,
may differ by up to 13 ps. The top's clock tree balances the levels to a few
picoseconds (section Clocking). Scan inputs and ``scan_en`` come straight from
the top's pins and keep a minimum of 0 ps. Flat timing across both levels is
the check that the budgets add up.

Floorplan
---------

The die is made of its parts: a west region for the ports, the issue stage and
the five units, four slice columns with three column channels between them, and
an east region for the east port, side by side along the long edge, and two
rows of slices facing a spine between them. Its outline is 3:1 with the long
side running west to east. The slice is shaped so that the rows fill the
die's height: with a slice of width w and height h, a west region of 25 um,
channels and spine of 12 um, an east region of 12 um and margins of 2 um,

   4 w + 73 = 3 (2 h + 16),

and w h is the slice's area at the start utilization of 53 %. The slice
floorplan script solves the two, and the top floorplan script derives the die
from the slice as placed, printing both sums.

Each repair row is one ``fakeregfile_64x64`` of 8.36 x 28 um with all 208
signal pins on one 28 um side on M4. Counted from the data end of that side,
read data take 0.1 to 6.2 um, write data 7.4 to 13.5 um, the read and write
addresses 14.7 to 16.9 um, the write mask 18.1 to 24.2 um, and the enables and
clocks 25.4 to 25.8 um. The macros stand in mirrored pairs whose pin sides face a
shared channel of 9.5 um, so a pair is 26.22 um wide. The pairs lie in two
bands along the slice's long edges:

=================  ======================================================
band               arrangement
=================  ======================================================
north              the larger half of the pairs (three at ``N_ROWS`` = 10),
                   centred on the north edge, upright (MY and R0), so the
                   data pins lie at the south end of each channel
south              the other pairs (two), one at the west end and one at the
                   east end of the south edge, flipped (R180 and MX), so their
                   data pins lie at the north end of each channel
=================  ======================================================

The data pins of every macro thus open onto the logic between the bands,
which forms a T: a strip of about 14 um across the slice between the bands,
and the middle of the south edge between the two south pairs. The clock pins
lie at the far end of each channel, near the north edge for the north band and
near the south edge for the south pairs, and the SRAM clock gates stand in
the channel beside them. The channels are kept free of logic by a soft
blockage, for the pin escapes and the cells that repair adds there: the tie
cell of each write-mask pin, which is tied high, and hold buffers. Every macro
has a keep-out of 1.08 um. Each pair
stands on whole sites where no M5 strap ends over the macros' M4 supply bars,
and the flipped macros are lifted by 8 nm so that their pins lie on the M4
tracks.

The ``in_`` pins lie on the west edge and the ``out_`` pins on the east edge at
equal heights, on M4 and M6 in turn, over the height above the south pairs
(about 29 to 71 um). Adjacent slices therefore join by straight wires across
the column channel, and lanes pass over the macros on M6. Each lane passes
six registers over the four slices of its chain (section *Data path*), so the
hops need no station of their own. ``clk``, ``rst_n``,
``scan_en`` and the scan ports face the spine on M5, between the two south
pairs.

At ``N_ROWS`` = 10 the slice synthesizes to 12,467 cells, macros and clock
gates included; with scan flops and a tie cell for each tied load they take
1,809 um2 as placed. At 53 % that is 3,414 um2 of logic, and with the keep-outs
of the five pairs the slice is 102.006 x 72.090 um (267 rows, 7,354 um2). The
floorplan check measures 53.2 % over the area outside the placed pairs and
their keep-outs. The die is 481.140 x 160.380 um (77,165 um2): a west region
of 25.104 um, four slices, three column channels of 11.994 um and an east
region of 12.030 um wide, and two slices, a spine of 11.880 um and two
margins of 2.160 um high.

The south row is placed mirrored (MX), so that both rows face the spine with
their clock and control pins. The slice starts its M6 tracks on the M4 offset
(12 nm), so that its edge pins lie on one residue of each layer's pitch, and
the top starts its M4 and M6 tracks on the same offsets. The top then places
each row where its pins land on those tracks, upright at a multiple of
0.192 um and mirrored with its top edge at 0.024 um plus a multiple of
0.192 um, which moves the rows a few nanometres off their planned heights.

Slice signals use M1 to M6 and the top's signals M1 to M7. M8 and M9 carry
only power.

Clocking
--------

``clk`` enters at the west edge at the spine's height and runs east on a trunk
of BUFx24 repeaters along the spine to its middle, where two equal branches
run to the middles of the two column pairs. Each branch drives a leaf buffer
at the middle of each of its columns, under which the tree builder balances
the top's registers of that column, and a slice buffer in the spine between
the clock pins of the column's two slices, a stage ahead of the leaves.

The slices' registers see the clock at their pin plus the mean latency of
their own tree, which the slice's views step writes for each corner (185 ps at
SS and 101 ps at FF on the last routed slice). The top's tree is balanced on
the mean arrival over the registers of both levels, because the port budgets
of both levels and the flat timing count from it: delay stages go in front of
the four leaves or the four slice buffers until the top's register mean lies
within a few picoseconds of the slices' at SS. The same stages then bring FF
within about 10 ps, since buffers slow down alike at both corners.

Inside a slice the SRAM clock gates are taken off the clock net before the
register tree is built, placed beside their macros' clock pins at the outer
ends of the channels, and fed from a branch of their own, made of SLVT cells:
a BUFx24 root at the clock pin and a BUFx12f leaf for each channel. The macros'
clock pins thus lead the register mean by about 90 ps at SS and 35 ps at FF,
so that the 50 ps of hold at the SRAM inputs is met by skew rather than by
delay buffers, with no delay stage in front of the register tree. The read
side has the setup margin to pay for it: read data reaches the write data pins
about 320 ps after the clock edge in a 1,000 ps cycle.

Clock gates are the ASAP7 ICG cell behind the wrapper ``clock_gate``, with the
test enable on ``scan_en``. Each macro's ``rclk`` and ``wclk`` and each row of
product registers has its own gate.

Test
----

Scan flops are swapped in after the floorplan and stitched by location after
the first global placement. Scan flops have no reset pin, so every reset is
synchronous. Each slice has three chains of about 380 flops, with ports
declared in its RTL, and the top has eight. The flow's constraints leave
``scan_en`` free, so that shift paths through the clock gates get hold repair.
Mode ``func`` holds it at 0 by case analysis. Mode ``shift``, where the clock
runs at 10 ns, leaves it free and times it from its port to every scan enable
and clock-gate test enable, which is what the flow's multicycle path on
``scan_en`` stands for. The tester's rule for ``scan_en`` is in the
document *Integration notes*, section *Test*.

Power
-----

The macro's Liberty charges 1.345 pJ on every edge of ``rclk`` and ``wclk``,
5.4 mW a macro with both clocks free-running, against the requirement's
estimate of 2 mW at full load. The clock gates stop both clocks of every row
that a beat does not use, and the grid is sized from the Liberty figure.

The static IR-drop limit of 3 % per rail is shared between the levels: 1.0 %
inside a slice and 2.0 % at the top. The top grid runs to M9 and is fed from
bumps on M9 at a pitch of 40 um per rail, over the SRAM bands of both rows,
given to sign-off as pad-sized feeds.

RTL freeze
----------

The RTL was frozen at the commit that added it, "Add the RTL of both levels
with N_ROWS = 10". Every later change came from the layout, the benches or
the documents, and a change to the RTL now needs a reason from a report, a
review or a failing test.

Release 1.1
-----------

Release 1.1 changes two fields of repair beats and nothing else: every beat of
a repair packet carries the tag of its window's last data beat in
``tx_desc[63:40]`` and the end-of-message bit of the window's last block in
``tx_desc[33]`` (*Interface*, *East output*). Release 1.0 sent 0 in both. The
change is made as a functional ECO on the routed top of release 1.0, so that
the slice, its database, GDS and views, and every released cell of the top
stay as signed off.

The change and its size
~~~~~~~~~~~~~~~~~~~~~~~

The descriptor builder keeps the tag and the end-of-message bit of the beat
that closes a window, beside the repair count and block count that it already
keeps, and the repair descriptor reads them in place of the two zero fields.
The descriptor is only formed in the west region, so the change can be made at
the top alone. No port, pin, slice input or spine station changes, and the
drain's timing is untouched.

The patch to the RTL is the file ``eco/01_repair_tag_rtl.patch``. Synthesis of
the patched RTL, with the release's script and settings, gives 25 more
registers (``drain_tag`` and ``drain_end_of_message``). The registers whose
inputs change are found by simulating the patched netlist and the released
layout's netlist on the same 4,096 random patterns at every register output,
input port and slice output. Exactly 50 differ: the 25 new registers and bits
33 and 40 to 63 of ``issue_descriptor``. Their new fan-in is one 2:1 multiplexer
each, which synthesis builds as an OAI22 reading both phases of the select, so
the patch is 25 registers and 50 gates. Every other input of those gates is a
net that the released layout already has (the window-close decode, the
beat-valid phases and the tag and end-of-message registers), and the ECO reads
those nets rather than build the logic again.

========================================  =====  ===========================================
item                                      cells  from
========================================  =====  ===========================================
new registers                             25     synthesized patch
new multiplexer gates (OAI22)             50     synthesized patch
load-isolation buffers                    4      one for each released net given 25 new loads
released gates left without a load        25     one NOR2 for each changed descriptor bit
released buffers left without a load      4      on the beat-valid net that fed those gates
========================================  =====  ===========================================

Method
~~~~~~

The release database has no spare cells, so this is an all-layer ECO: new
cells are placed in free sites, which changes the base layers. A metal-only ECO
would have needed, placed beforehand in the west region and clocked and
scan-stitched by the release's own flow, at least 25 spare flip-flops and 50
spare gates able to form a 2:1 multiplexer, plus four buffers, all with tied
inputs: 79 cells, 0.47 % of the top's 16,958 placed cells.

The ECO reads release 1.0's routed database, its netlist and its parasitics,
and writes only to a build folder of its own, so release 1.0's databases,
sign-off and hand-off are rebuilt and judged as before. The stages are:

#. the patch is found as above and written as a list of cells and connections;
#. fill is taken out, the new cells and registers are created and connected,
   and the four released nets that each get 25 new loads (the two phases of
   the window-close select and of the beat-valid select) drive them through a
   buffer of their own, so that each released net gains one load, not 25;
#. the 25 changed register inputs are moved to the new logic, and every gate
   that then drives nothing is removed, back through its inputs;
#. the new registers take the clock and scan-enable nets of the nearest
   released registers, at most three new clock loads and two new scan-enable
   loads a net. A clock leaf is passed over where a released register on it
   has less than the hold repair margin (15 ps at the fast corner, from the
   release's parasitics), because its clock arrives later with the new loads
   and released cells are not repaired. The top has no clock gate, so every
   leaf is free-running. The new registers are stitched into the top chain
   that passes nearest to them, which then has 376 flops against the limit of
   380;
#. released cells are locked, and the new cells are legalized into free sites;
#. repair sizes and buffers only new cells and the nets whose pins changed,
   with the release's margins (20 ps setup, 15 ps hold), and never a clock net;
#. the wires of every net with a new or changed pin are removed and routed
   again incrementally;
#. released fill goes back under its own name wherever no new cell stands, the
   remaining sites are filled by the release's final stage, and the GDS is
   written with the slices merged.

The new registers have no reset, like the repair count and block count that
they sit beside. They are read only by a drain, and a drain follows only a
window close, which loads them. The east port holds ``tx_desc`` at zero while
``tx_valid`` is low, so their value after reset never reaches a pin.

Frozen items and targets
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration ``irrawaddy_fec_eco`` includes the same locked
limits and bump places as ``irrawaddy_fec``. Its frozen start is the routed
top of release 1.0. Ports, pin shapes, pin order, outline, placement, clock
tree and logic are kept, with these exceptions and the reason that the change
needs them:

=====================================  =======  ======================================
cells                                  count    frozen item that they change
=====================================  =======  ======================================
new registers                          25       clock tree (new sinks), logic
descriptor bits 33 and 40 to 63        25       logic (next state)
register after the new ones in chain   1        logic (scan input)
released cells left without a load     29       placement (removed)
=====================================  =======  ======================================

Added cells need no exception, since placement counts only released cells
that moved or were removed, and fill is not counted. The netlist is not
frozen, since the function changes, but frozen logic holds every other
register's next state to release 1.0, and the equivalence checks hold the
whole netlist to the patched RTL.

The goals bound the change by the patch's size:

===============  ==========  ===================================================================
figure           bounds      derivation
===============  ==========  ===================================================================
cells_moved      0           no released cell may move
cells_removed    29 exactly  the released fan-in of the 25 changed bits that serves nothing else
cells_added      79 to 155   75 cells of the patch and 4 isolation buffers, and at most one
                             repair buffer for each of the 50 changed inputs and of the 26
                             changed scan links
nets_rerouted    up to 350   new nets (79 of the patch and up to 76 of repair), the 29 nets of
                             removed cells, up to 82 released nets whose pins change (30 read by
                             the patch, 25 clock and 25 scan-enable leaves, 2 chain links), and
                             one neighbour for each of those that the router may rip up and
                             route anew
===============  ==========  ===================================================================

Release 2.0
-----------

Release 2.0 has release 1.1's function and footprint and new layouts of both
levels. It is the base for the next change, which is to be made in metal
alone, so both levels carry spare cells. The top also drops most of its hold
buffers. The RTL is the released RTL with release 1.1's patch, judged by
release 1.1's bench.

Both levels are built again from release 1.0's floorplans, macro places and
power grids, which no run gave a reason to change. The slice keeps release
1.0's synthesis and global placement, so its scan chains keep their order.
The top is a new synthesis of the patched RTL with the release's script. The
slice's pins and outline, and the top's ports, pins, pin order and outline,
are those of release 1.1.

Spare cells
~~~~~~~~~~~

Release 1.1's change is the example to size from. In the west region it
needed 25 registers, 50 gates that each formed a 2:1 multiplexer from both
phases of its select, and 4 buffers to keep a released net from 25 new loads.
A change of that kind reads existing nets and drives existing pins, so it
needs flops, gates able to form a multiplexer, inverters for a missing phase,
NAND2 and NOR2 for decode, buffers, and tie cells for constants. The spares
come in groups of 15, and a group is 16 cells with the tie cell that holds
its inputs:

=========================  =====  =================================================
cell                       count  use
=========================  =====  =================================================
``SDFHx1``                 2      register, clocked and in a scan chain
``AOI22x1``, ``OAI22x1``   2, 2   2:1 multiplexer, and AND-OR or OR-AND of two terms
``NAND2x1``, ``NOR2x1``    2, 2   decode
``INVx1``                  2      select phase, polarity
``BUFx2``                  1      load isolation, repeater
``TIEHIx1``, ``TIELOx1``   1, 1   constants
=========================  =====  =================================================

A further ``TIELOx1`` in every group ties all inputs of the group's spares.
The gates are ``dont_touch`` and their outputs are open. Spare flops hang on
the clock tree like any register and are in a scan chain, with D tied low.
Using one then changes only the wiring of its D and QN pins. Its clock is
already balanced, since the tree was built with it, and the chain already
passes through it, so the flop is scan tested with no change to the chains.
The cost is the clock power of the spare flops, 36 in the slice (3 % of its
registers) and 68 at the top (2.5 %). In the slice the spare flops are added
at the ends of the chains, so that no released register's scan input changes.
At the top, whose chains are stitched anew, each spare flop joins the chain
link where it adds the least wire.

The groups stand on a grid. A group is placed in every grid square that
holds a register, at the register nearest the square's middle, which lies in
the logic and clear of macros, keep-outs and blockages. The bar is 30 um from
every register to a spare of each kind, measured along x and along y, which
a change can route on M2 to M4 in a few tracks. The rule alone bounds that
distance only by the square's width plus its height (40 um in the slice,
48 um at the top), so the placed-design checks measure it for every
register, and the farthest is 18 to 20 um.

=====================  ===========  ======  =======  ===========================
level                  grid (um)    groups  spares   farthest register (um)
=====================  ===========  ======  =======  ===========================
slice                  20 x 20      18      270      18.3
top, west region       12 x 18      14      210
top, spine and east    24 x 24      20      300      19.5 over the top
=====================  ===========  ======  =======  ===========================

The west region holds 28 spare flops, 56 multiplexer gates and 14 buffers,
more than release 1.1's change used there. Such a change takes 13 of its 14
groups, so it fits once, and its farthest groups lie up to about 48 um from
the logic that it changes. A second change of that size in the same region
would use the spine's groups. The slice has no such example,
and its grid is set by the reach alone. Spares are 1.8 % of the slice's other
placed cells (at least 1 %) and 4.6 % of the top's at placement (at least
1.5 %). The utilization of 53 % at start counts no spare, since the spares
are added after global placement.

A group joins the placement fence of its register at the top, or
legalization would move it out of the west and east regions. The
placed-design checks of both levels hold the spares' count, kinds, ties and
spread, and the share of the west region at the top.

A metal-only change of release 1.1's size would use the west region's spare
flops as the 25 new registers and its AOI22 and OAI22 gates as the 50
multiplexers, with spare inverters where a select phase is missing and
spare buffers for load isolation. It would cut the ties of the used inputs,
route to the nearest groups and keep every cell, fill cell and base layer
in place (``frozen`` keeping ``base_layers``).

Hold at the top
~~~~~~~~~~~~~~~

Release 1.1's top holds 2,374 hold buffers. They were counted by the group of
paths that they delay, by tracing each one back to the cell or port that
drives its chain and forward to the pins that it feeds
(``scripts/hold_groups.py``, run on release 2.0's top by ``make
release-2-0-hold-buffers``, which fails above 1,000).

============================  ===========  ===========
group                         release 1.1  release 2.0
============================  ===========  ===========
message-buffer inputs         1,411        543
loss reports                  33           12
credit                        0            0
reset and test inputs         15           17
MAC outputs                   735          1
scan links                    88           22
register to register, top     85           61
top to slice                  7            4
all                           2,374        660
============================  ===========  ===========

The MAC outputs' buffers came from repair on estimated wires. On the routed
top the east port's outputs pass hold at FF by about 90 ps without them: the
register's clock-to-output, the slew buffers and the output buffer take about
100 ps. Release 2.0 repairs hold only once, after detailed routing, on
extracted wires, with a margin of 8 ps, where release 1.0 repaired it after
the tree, after global routing and after detailed routing with 15 ps. With a
margin of 5 ps the flow's repair stopped at +1.6 ps on four inputs, and
sign-off, with its own extraction, read -0.8 ps there.

An input of the message buffer may change at the mean clock arrival of the
top's registers, taken at a reference register's early arrival. In release
1.1's sign-off at FF that is 269 ps, and the west port register is clocked at
318 ps late: its place near the end of the west region's tree and the 5 %
derates each way on some 300 ps of tree make 49 ps. With 7 ps of hold time
and 8 ps of uncertainty each such path needs 63 ps, of which a BUFx2 port
buffer gives 15. Repair gave
each a buffer and two delay cells. In release 2.0 a port buffer that feeds
one register is an ``HB4xp67`` delay cell (about 42 ps at FF), kept from
repair, so most such paths need one delay cell more. That group keeps 543
buffers, about one for each of its 577 inputs, because the need follows from
the tree's depth and the derates. The port buffers are counted apart: every
input has exactly one in both releases, and 556 of them are now delay cells,
where release 1.1 had 196.

The groups that keep more than a few buffers have these paths. The loss
reports and the reset and scan inputs may also change at the mean arrival,
and their port buffers, which feed more than one register or are not on the
list of delay-cell ports, stay buffers. Between top registers and on scan
links, a register launches to its neighbour on another leaf buffer of the
west region's tree, whose sinks spread over about 50 ps at FF, and such a
path has only a clock-to-output to pay for it.

The minimum budgets at the top's ports stay at 0 ps. A minimum budget is the
driving register's clock-to-output at FF and its shortest wire, less the
clock skew allowed between that register and the mean clock arrival that the
budget counts from. A register and port buffer of this library give about
53 ps at FF. The specification lets the driving block's port register lie
up to 50 ps early of its own block's mean (5 % of the period), which leaves
3 ps before any difference between the two blocks' means is counted, so no
positive budget can be promised for any port group. The specification's
limits hold every minimum input delay of the top at 0 ps, and a trial with
20 ps on the ``mb_`` inputs failed sign-off's ``sdc`` check. The budgets that
the integrator sees do not change.

Moving the input port registers ahead of the others on a leaf of their own
was tried and not kept. Paths from those registers to the issue stage then
needed the buffers that the ports saved, and the tree builder's skew within
the west region rose to 50 ps (record runs/011).

Frozen items
~~~~~~~~~~~~

Each level has its own sign-off configuration, with the same locked limits:
``fec_slice_2_0`` starts from release 1.0's routed slice and
``irrawaddy_fec_2_0`` from release 1.1's routed top.

==========  ======================================  ==============================================
level       kept                                    excepted, and why
==========  ======================================  ==============================================
slice       ports, pins, pin order, outline, logic  the spares and the scan outputs that the spare
                                                    flops now drive; 41 product registers whose
                                                    multiplier full adders release 1.0's timing
                                                    repair rebuilt as other gates, where the new
                                                    layout keeps them as synthesized
top         ports, pins, pin order, outline         logic is not kept: the top is a new synthesis
                                                    where release 1.1's was release 1.0's with a
                                                    patch, and its chains are stitched anew
==========  ======================================  ==============================================

At both levels sign-off's ``equiv`` and ``rtl`` checks and the project's
equivalence proof of the routed top hold the function.

Slice edges
~~~~~~~~~~~

The slice's rows reach its outline, so the rails of its first and last rows
lie 9 nm outside it on M1 and M2, and the vias that its grid drops on them
reach 12 to 23 nm outside it on M3 to M5. The slice's abstract has
obstructions up to the outline only, so the top's router does not see that
metal. The top's last routed stage, ``09_slice_edges``, reads that metal
from the slice's GDS (``scripts/block_overhang.py``: 139 rectangles a slice,
8 on M1, 8 on M2 and 41 on each of M3 to M5), finds every net of the top
with a wire or via within its layer's minimum spacing of it at any of the
eight slices, and routes those nets again with the metal shown to the router
as obstructions, which it removes before the database is written. The stage
fails if a net is still too close afterwards. In release 2.0's top it routes
one net again, ``net4680``, whose M2 wire lay 15 nm below the south rail of
``u_slice_n3``; the flow's timing is the same before and after (setup
+60.7 ps at SS, hold +8.1 ps at FF). Release 2.1 starts from this routed
top.

Sign-off's layout rules read a die of this size in sampled windows, and its
first spacing rule of M1, M2 and M3 passes over a gap that meets an edge of
36 nm or less. ``make metal-spacing`` therefore measures every gap of every
metal layer of each release's routed top, slices included, at the
technology LEF's minimum spacing, whatever the edges' lengths
(``scripts/metal_spacing.py``), and each release's own checks run it on
its top. ``make metal-spacing-check-fails`` holds it to small layouts that
it must pass or fail. The item stands in ``signoff/pending`` with a reason
that starts with 'tool:'.

Release 2.1
-----------

Release 2.1 marks the last packet of each window in bit 39 of ``tx_desc``
(*Interface*, *East output*), so that the MAC can retire a window's state
without counting repair packets. It is a metal-only change of release 2.0's
routed top: no cell is added, removed, moved or resized, fill included, and
only M1 to M4 and the vias V1 to V3 change. The slice is release 2.0's.

The change
~~~~~~~~~~

The descriptor builder already knows, for every beat it forms, whether the
beat belongs to the window's last packet. A source beat does when its block
closes the window (``block_closes_window``) and the window's R is 0. A
repair beat does when ``drain_row`` equals ``drain_repair_count - 1``, the
comparison that ends the drain. The RTL patch (``eco/04``) puts that bit into
bit 39 of ``next_descriptor``, which was a constant 0. The issue stage's
register and the six descriptor stations already carry bit 39 to the east
port's register, so the bit has the latency of its beat and is cleared with
the rest of the beat while ``tx_valid`` is low. No other field, path or
timing changes.

The same bit could be decoded at the east edge from the beat's fields (kind,
row, R, end of message and index), as the MAC could. That takes 27 to 38
gates, where release 2.0's spares at the east edge and at the last stations
offer two or three groups within reach, and every such trial in the flow
missed setup at SS, by 36 to 733 ps, on wires from spares up to 130 um
apart (record runs/012). The
descriptor builder's own logic gives the decode in seven gates in the west
region, which holds 14 groups for exactly such changes.

Mapped patch
~~~~~~~~~~~~

The patch reads seven released nets, each found by a query of the netlist
from a named register, so that the script does not depend on generated net
names:

================  ================================================================
input             found as
================  ================================================================
beat_valid_n      QN of ``u_west_port.beat_valid``
closes_window_n   QN of ``u_west_port.block_closes_window``
mismatch_0        XNOR2 behind the QN of ``u_desc_builder.drain_row[0]``
mismatch_1 to 3   sum of the full adder that takes ``drain_row[1]`` to ``[3]``
count_zero        AND4 whose inverse feeds the gate of ``u_desc_builder.drain_active``
================  ================================================================

The mismatch bits are 1 where ``drain_row`` differs from
``drain_repair_count - 1``, and ``count_zero`` is 1 where the closing beat's R
is 0. ``flow/irrawaddy_fec_2_1/last_packet.tcl`` holds the gates, and
``make mapped-patch`` checks them against the rule for every value of the two
registers, both repair counts and the drain row (16,384 cases):

==================  ======  ================================================
gate                kind    function
==================  ======  ================================================
rows_low_same       NOR2    bits 0 and 1 of the row agree
rows_high_same      NOR2    bits 2 and 3 agree
row_differs         NAND2   the row is not R - 1
beat_valid          INV     a source beat
closes              NOR2    a source beat whose block closes the window
closes_zero_n       NAND2   not (closes and R = 0)
last_packet         OAI22   (source and closes and R = 0) or (drain and row = R - 1)
==================  ======  ================================================

That is three NOR2, two NAND2, one INV and one OAI22. The OAI22 takes
``closes_zero_n`` on both B inputs. ``last_packet`` drives the D pin of
``u_issue_stage.issue_descriptor[39]``, which a tie cell held low. The check
of the gates rests on the inputs' meanings in the table; the routed top
itself is proved equal to the patched RTL, with the slices as boxes, by
``make irrawaddy_fec_2_1-equivalence``, and sign-off's ``equiv`` and ``rtl``
checks pass on it. The bit needs no qualifier of its own: the east port's
register clears the whole descriptor while ``tx_valid`` is low, bit 39
included, as it did the constant before.

A spare flop becomes the port register of ``tx_desc[39]``. It is the free
spare flop nearest the port's output inverter among those on a clock leaf of
the east port registers, so that the port-register rule holds by
construction: ``spare_19_3_flop1``, on ``clknet_leaf_1_clknet_trunk_leaf_3``
with 25 of the east port registers. Its clock arrives at 533.8 ps at SS,
17.1 ps after the mean of the top's port registers and within 0.2 ps of the
latest, where the rule allows 50 ps. It takes the next state of ``tx_desc[39]``
from the released register's D net and drives the port's inverter. The
released register takes the spare's tie in turn, so it holds 0 like a spare
flop. Left on the same input, it is a copy that the equivalence proof could
not pair (the check ended undecided). Both flops keep their clocks, scan
enables and places in their chains.

Each gate takes the spare of its kind nearest the mean place of the seven
input nets' drivers, and the last gate the spare nearest the issue stage's
register. A spare is taken only if every register keeps a spare of that kind
within 30 um, measured between cell centres as the placed-design check does;
if no spare of a kind qualifies, the stage stops with an error. The gates are
taken from the output backwards:

===================  ======  ==================  =====================
gate                 kind    spare               distance to its
                                                 target (um)
===================  ======  ==================  =====================
last_packet          OAI22   spare_w1_4_oai220   10.6
closes_zero_n        NAND2   spare_w1_4_nand20   3.5
closes               NOR2    spare_w1_4_nor21    4.4
beat_valid           INV     spare_w1_4_inv1     3.3
row_differs          NAND2   spare_w1_4_nand21   4.9
rows_high_same       NOR2    spare_w1_4_nor20    4.6
rows_low_same        NOR2    spare_w1_5_nor20    14.4
port register        SDFHx1  spare_19_3_flop1    10.3 (to the inverter)
===================  ======  ==================  =====================

Group ``w1_4`` (at x 18 to 20 um, y 83 um) gives six gates and group
``w1_5``, 18 um north of it, gives the third NOR2, since ``w1_4`` has only
two. The longest
new net, ``rows_low_same``, has 19.9 um of wire, and the longest changed net,
the next state of ``tx_desc[39]`` from its slew buffer to the spare flop,
29.7 um, so no spare buffer is needed to drive either, and sign-off's
electrical check holds every net within the library's slew and capacitance
limits. Every
used spare's inputs are all driven, and the other spares of the three groups
keep their ties.

Masks
~~~~~

The change may touch M1 to M4 and V1 to V3. The new wires join cells that
stand a few microns apart, the east pins are on M4, and the 21 nets that
change are all wired within M1 to M4 in release 2.0, so those masks are
enough. A net whose released wiring reaches M5 or above is never given a new
load, because the router would join it with a new V4 via: of the taps first
tried at the east edge, the QN of the last station's bit 22 and every net of
bit 23 on its way to the port were such nets. The GDS comparison of release
2.0's and 2.1's tops (``make gds-layers``) lists the layers that differ: M1 to
M4 and V1 to V3, with the slice cell the same. M1 changes only through the
landing pads of new V1 vias.

Method
~~~~~~

The router moves wires of other nets to make room, on any layer. So the
change is routed in a scratch copy of the patched DEF in which every other net
is a special net whose wires are special wires (``scripts/held_wiring.py
hold``), the router is held to M2 to M4, and the routed nets' wiring is
spliced into the patched DEF (``scripts/held_wiring.py splice``). The splice
fails unless every other net, the components, pins and supply nets equal
release 2.0's DEF, every new wire lies in M1 to M4, and any released wiring of
a changed net above M4 is kept as it was. The stages, each saved:

======  ===================================================  ===============
stage   content                                              tool
======  ===================================================  ===============
01      synthesis of the patched RTL, release 1.1's script   synthesis
02      the patch on the spares, connections only            layout, by odb
03      the changed nets routed, others held                 router
04      their wiring spliced into release 2.0's DEF          Python
05, 06  database, netlist, extraction and timing reports     layout
07      GDS with the slices merged                           KLayout
======  ===================================================  ===============

A net that gains a load keeps its wiring and the router extends it. A net that
loses a pin, and each new net, is routed anew. All stages run in about a
minute.

Timing in metal alone
~~~~~~~~~~~~~~~~~~~~~

Release 2.0's top read +8.1 ps of hold at FF in the flow's final report and
+2.8 ps in sign-off (run 29). The worst paths differ: the flow's is a scan
path between top registers, sign-off's is the message-buffer input
``mb_data[275]``, which the flow reads at +8.6 ps. Timed in one tool with
each extraction and each setup, the two causes are:

* The flow reads its SDC before any wires are extracted, so the register
  from which ``at_mean_arrival`` counts the port budgets is picked on a clock
  tree without wires. That register's early arrival at FF is 4.8 ps later
  than that of the register that sign-off picks, which reads its parasitics
  first and times one corner a run. Every input path gains those 4.8 ps in
  the flow.
* The two extractions differ by about 1 ps on the worst paths: sign-off's
  lumps straight runs of the clock trunk, which clocks every register 6 to
  7 ps later, and gives short data nets 10 to 25 % less capacitance.

On register paths the flow's figure can be counted on less 5 ps (the largest
measured gap is 4.2 ps), and on input paths less 8 ps. The flow reads output
hold about 31 ps worse than sign-off, so it needs no margin there. The
patch's own paths are register paths: the decode into the issue stage's
register has +31.8 ps of hold at FF and +375.8 ps of setup at SS in the flow,
the station's bit 39 into the spare flop +73.2 ps of hold, and the spare flop
to the port +49.9 ps of hold, so all of them keep more than that margin.
The new loads on the full adders' sums cost the drain-end paths 15 ps of
setup in the flow (+60.6 to +45.9 ps) and in sign-off (+73.9 to +58.7 ps).

Frozen items and targets
~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off configuration ``irrawaddy_fec_2_1`` starts from release 2.0's
routed top and keeps its ports, pins, pin order, outline, base layers, clock
tree and logic, and the layers V4 to M9. Frozen logic excepts four items, as
the check names them: ``u_issue_stage.issue_descriptor[39]``, whose next state
is the decode; ``spare_19_3_flop1`` and the port ``tx_desc[39]``, which it now
drives; and ``u_east_port.tx_desc[39]``, which holds 0. The used spare gates
are not items of their own, since frozen logic compares registers and
outputs, and they lie in the cone of the issue stage's register. Sign-off's
``rtl`` check pairs registers by name, so the configuration lists
``u_east_port.tx_desc[39]`` under ``retimed``.

===============  ======  ============================================================
figure           bound   derivation
===============  ======  ============================================================
cells_added      0       a metal-only change
cells_removed    0
cells_moved      0
cells_resized    0
nets_rerouted    21      7 outputs of the used gates; 7 input nets that gain a load;
                         the next state of ``tx_desc[39]``, which moves from the
                         released register to the spare flop; the released register's
                         QN, which loses the port's inverter; the spare flop's chain
                         link, which gains it; and 4 tie nets that lose pins (groups
                         ``w1_4``, ``w1_5`` and ``19_3``, and the tie cell of the
                         issue stage's bit 39)
===============  ======  ============================================================

Spares left
~~~~~~~~~~~

The change uses eight of the top's 510 spares. The west region keeps 28
spare flops, 55 AOI22 and OAI22 gates and 14 buffers against release 1.1's
25, 50 and 4, so a change of release 1.1's size still fits there once. Its
NOR2 gates fall from 28 to 25 and its NAND2 gates from 28 to 26. The east
region (east of 470 um) keeps 13 of its 14 spare flops and all its gates. The
placed-design check of the routed top counts the used spares as ordinary
cells, and the remaining ones still meet every bar: 502 spares (3.41 % of the
other cells), every kind present, and every register within 19.6 um of a
spare of each kind. Around the descriptor builder and the east port the
groups keep:

=======  ====  ======  ======  =====  =====  ===  ===
group    flop  AOI22   OAI22   NAND2  NOR2   INV  BUF
=======  ====  ======  ======  =====  =====  ===  ===
w1_4     2     2       1       0      0      1    1
w1_5     2     2       2       2      1      2    1
w1_3     2     2       2       2      2      2    1
w0_4     2     2       2       2      2      2    1
19_3     1     2       2       2      2      2    1
=======  ====  ======  ======  =====  =====  ===  ===

The next change in the descriptor builder would take its NAND2 and NOR2
gates from ``w0_4``, ``w1_5`` and ``w1_3``, 13 to 19 um away. Fourteen spare
flops remain on clock leaves of the east port registers, and the released
register of ``tx_desc[39]``, now holding 0 on a clock leaf of the port, can
serve as one more.
Release 3.0
-----------

Release 3.0 is a 1.1 GHz grade of release 2.1. Its function, ports and
cycle behaviour are release 2.1's, and it is a drop-in at the same footprint:
the top's outline, ports, pins and pin order, and the slice's outline and
pins, are those of release 2.1 and 2.0. Only the period changes, to 909 ps in
mode ``func``. Scan shift stays at 10 ns, and the uncertainties, derates,
port delays in picoseconds, Vt cap, utilization, channels, layers and IR
shares are those of the 1.0 GHz grade. Both levels are laid out anew from a
synthesis at 909 ps, and no RTL change was needed.

The grade
~~~~~~~~~

A window at R = ``N_ROWS`` = 10 holds 32 blocks of 64 source beats and ten
repair packets of 64 beats, 2,688 beats in all, of which 2,048 carry source
data. 400 Gbit/s of source data is 781.25 million beats of 512 bits a
second, so the port must send 1.0254 G beats a second at R = 10. At 1.0 GHz
it carries 390 Gbit/s of source data there; at 1.1 GHz it carries 429
Gbit/s, 7.3 % above the line rate. The bench counts 512 bits a cycle as
512 Gbit/s, its figure at 1 GHz, and sign-off's ``grade_tx_gbps`` divides it
by 0.909 ns (563.3 Gbit/s).

Budget
~~~~~~

Every path loses 91 ps. Release 2.0's layouts were timed at 909 ps with
sign-off's parasitics and everything else of sign-off's setup, to see which
path classes release 3.0 has to gain back (``make path-classes``, with the
class tables beside ``scripts/path_classes.tcl``; record runs/013). Setup is
at SS in mode ``func``. Every class is single-cycle, so each loses exactly
the 91 ps; the table leaves out classes with no setup endpoint and the top's
configuration and west port registers (+354.6 and +130.3 ps).

=================================  ===========  ==========  ==========  ===========================================
class                              2.0 / 2.1    same        3.0         measure
                                   at 1,000 ps  at 909 ps   at 909 ps
=================================  ===========  ==========  ==========  ===========================================
slice: input register, multiplier  +71.1        -19.9       +59.0       synthesis at 909 ps, repair at the tree
to product register
slice: macro read-modify-write     +176.1       +85.1       +206.7      none needed
slice: input ports to registers    +141.2       +50.2       +55.8       none needed
slice: registers to output ports   +86.9        -4.1        +65.2       synthesis and placement at 909 ps
slice: scan inputs (``SI``)        +161.8       +70.8       +59.2       none needed
slice: drain and control           +172.5       +81.5       +127.3      none needed
top: drain end, descriptor         +58.7        -32.3       +119.2      synthesis at 909 ps
builder (release 2.1)
top: loss estimator                +73.9        -17.1       +73.1       synthesis at 909 ps
top: issue stage                   +180.3       +89.3       +170.3      none needed
top: spine stations                +541.2       +450.2      +491.8      none needed
top: ``mb_``, ``lr_`` and          +96.9        +5.9        +46.5       none taken; worst at 909 ps is ``lr_data``
``tx_credit`` inputs                                                        into the loss estimator
top: outputs to the MAC            +277.6       +186.6      +184.0      none needed
top: to and from the slices        +247.6       +156.6      +228.9      none needed
top: reset stations                +149.7       +58.7       +108.3      none needed
each level                         slice +71.1  -19.9       +55.8       sign-off: slice +55.8, top +46.5
                                   top +58.7    -32.3       +46.5
=================================  ===========  ==========  ==========  ===========================================

Three classes miss, and a fourth nearly does. In release 2.1 the drain-end
comparison into the descriptor builder, which carries the patch's new loads,
is worst (-32.3 ps). The slice's multiplier paths, from the input registers
of lane 0 and the coefficients through a GF(2^8) multiplier to a product
register, are the slice's worst paths (-19.9 ps); in release 2.0 their worst
lost 28.9 ps against release 1.0 (see below). The loss estimator's update of
``averages`` from ``report_path`` is 29 stages deep and mostly SLVT already
(-17.1 ps), and the slice's outputs miss by 4.1 ps with the port budget of
600 ps. The inputs of the top keep +5.9 ps. The 2.0 slice's timing view also
gives a minimum clock period of 939.1 ps at its clock pin, which the top
would miss by 30.1 ps; the grade's slice view gives 861.3 ps (+47.7 ps in
run 41).

What the plan does about each class:

* Synthesis at 909 ps. The synthesis sizes and picks the Vt of every cell for
  the grade's period, where release 2.0 reused release 1.0's synthesis at
  1,000 ps, and the estimate of the layout that it reports met 909 ps by 2 ps
  in the slice and 1 ps at the top. This is the measure for the
  multipliers and the loss estimator. The Vt cap of 28 % is far away (about
  6 % of cells are SLVT), so the synthesis may use SLVT where it needs it.
* Placement and clock tree as release 2.0's, with the cell area of the
  grade. Useful skew is not used: the port-register rule leaves it no room
  at the ports, and no class needed it.
* Retiming in RTL only where a layout misses. None did.

Why the slice's worst path moved in release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 kept release 1.0's synthesis and global placement, and its
worst setup fell from +93.6 to +71.1 ps. Release 1.0's worst path was an
output, ``s1_lanes[168]`` to ``out_lanes[104]``, and its multiplier paths
kept +100.0 ps. In release 2.0 the path from ``s1_lanes[26]`` to
``g_row[9].s2_product[28]`` runs through the same instances, placed within
1.2 um of where they were (one buffer 7.8 um), and fell from +286.8 to
+71.1 ps. Its wires got 3.9 ps faster and its clocks 4.7 ps better, but its
cells got 224.6 ps slower: all eleven are RVT in release 2.0, where release
1.0 had four SLVT and three LVT among them (two full adders 117.3 and 100.7
ps against 67.9 and 65.6, three buffers 70 to 84 ps against 35 to 42).

The cells were the same up to placement. They changed in the repair after
the clock tree, which sizes all cells for slack and area together: once the
cone cleared the setup margin of 20 ps, release 2.0's repair traded its
slack for area and leakage (3,267 cells resized, 1,114 to another Vt, where
release 1.0's resized 3,759, 2,031 to another Vt, and rebuilt 74 cones of
logic). Across the 640 multiplier endpoints the mean slack moved by -0.5 ps;
only the tail moved. Neither the spare cells, placed 2 to 7 um from the
cone, nor the 41 product registers that release 1.0's repair had rebuilt
play a part. Release 3.0 builds on a synthesis at 909 ps, whose cells are
already sized for the grade, so the repair starts nearer its target.

Constraints
~~~~~~~~~~~

The grade's constraints read the 1.0 GHz grade's files and define the clock
again at 909 ps; OpenSTA keeps a redefined clock's uncertainty, and the port
delays and exceptions name the clock, so they stay. Mode ``shift`` reads the
1.0 GHz file unchanged. Synthesis reads SDC files only from its own folder
and the sign-off helper's, so it reads a copy of the grade's file with the
sourced file put in line, which ``make handoff`` also hands over.

The slice keeps its port budgets of 600 ps (section Partition budgets). At
909 ps that leaves 909 - 600 - 30 = 279 ps inside the slice on each side,
and 2 x 600 - 909 + 30 = 321 ps for the channel wire and the skew between
neighbours, where the 1.0 GHz grade had 370 and 230 ps. The grade's slice
meets its port paths with that budget at SS; the flat timing of both levels
is the check that the budgets add up, and its worst setup across a slice
edge is +84 ps at SS.

Floorplan
~~~~~~~~~

The slice's floorplan stage derives the outline from the cell area at the
start utilization. The grade's cells as placed take 1,804.0 um2 against
release 2.0's 1,809.4 um2, which at 53 % gives a core three sites narrower.
The grade therefore starts at 52.85 %, the utilization at which its cells
fill release 2.0's free area, and the floorplan gets release 2.0's outline
(102.006 x 72.090 um), macro places and pins. The placed-design check holds
the outline to release 2.0's floorplan and the setting to 53 +- 1 %. The top
derives its floorplan from the slice's abstract and keeps release 2.0's.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

The grade's slice has a longer tree than release 2.0's (its registers' mean
arrival is 577 ps at SS, against 524 ps), so the top's tree adds delay
stages in front of its own leaves until the two means agree within the
balance at SS, on the tree stage's estimated wires. A stage moves the top's
mean by about 31 ps at SS and 16 ps at FF there. The estimate puts the top
too early: on the routed layout the top's registers come 40 ps later at SS
and 17 ps later at FF than the tree stage reckons, against the slices'
registers in their own extraction.

Four stages, as a balance of 5 ps asked, left the routed top's registers
about 16 ps after the slices' at FF by the estimate plus that error, so flat
timing, which counts the top's port budgets from the mean over both levels'
registers, read the message-buffer inputs' hold 5 ps short while the top
passed alone. With a balance of 20 ps the tree stops at three stages. On
the routed layout (``make release-3-0-checks``, port clocks) the slices'
registers are then 22 to 25 ps ahead of the top's at SS and 15 to 18 ps at
FF, and flat timing's reference lies 13 ps before the top's own at FF.
Setup at SS rose from +18.9 ps (four stages, run 38) to +46.5 ps (run 41);
two stages gave +19.9 ps in the flow, so three were kept. The paths behind
the difference in setup were not traced one by one.

Hold is repaired after detailed routing with a margin of 15 ps. With 8 ps,
as in release 2.0, routing the repair's buffers moved the clock of some east
port registers by up to 12 ps at FF, and eight paths from the slices missed
by up to 4.3 ps. A last stage (``09_flat_hold``) repairs the inputs' hold
once more with the input budgets counted 13 ps earlier, which is where flat
timing's reference lies at FF (``constraints/irrawaddy_fec_3_0/flat_hold.sdc``,
read by layout only). A margin of 16 ps or more for all paths found no room
for the buffers in the west region, and so did this stage at five
loss-report inputs. On those paths the stage makes the LVT and SLVT buffers
RVT, which keeps their footprint and wiring and adds 2.7 ps (six
``BUFx2``). Flat hold at FF is +2 ps, on those inputs, whose register is
clocked 45 ps after the top's mean, close to the limit of the port-register
rule. The top keeps 660 hold buffers, as release 2.0 did by chance: 544 on
message-buffer inputs, 14 on loss reports, 18 on reset and test inputs, 41
on scan links, 41 between top registers and 2 into the slices, where
release 2.0 had 543, 12, 17, 22, 61 and 4, and one on a MAC output.

The flow now reads its constraints as sign-off does. Release 2.1's plan
found that the flow read the SDC before extraction, so that the reference
register of the port budgets was picked on a tree without wires, 4.8 ps late
at FF. The grade's stages on extracted wires read the SDC again after each
read of the parasitics, and the parasitics once more, since a port load set
after them is timed wrongly until they are read again
(``flow/irrawaddy_fec_3_0/extracted.tcl``). The flow's final report and
sign-off then agree:

=======================  ======  ==================  ==============  ==========
release, level           corner  flow, final report  sign-off        difference
=======================  ======  ==================  ==============  ==========
2.0 and 2.1, top         FF      +8.1 ps             +2.8 ps         5.3 ps
3.0, top                 FF      +9.8 ps             +9.9 ps         0.1 ps
3.0, top                 SS      +43.5 ps (setup)    +46.5 ps        3.0 ps
3.0, slice               FF      +9.7 ps             +9.3 ps         0.4 ps
=======================  ======  ==================  ==============  ==========

A neighbour's port register 50 ps early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's minimum input delay is 0 ps at every port of the top.
A flat run at FF with every input from a neighbouring block (``mb_``,
``lr_``, ``tx_credit``) changing 50 ps earlier than that
(``tests/cases/neighbour_registers_early.sdc``, ``make
release-3-0-flat-hold-early``) misses hold by 48 ps on 598 endpoints, the loss reports and the
message-buffer descriptor first. Every such input
moves by exactly 50 ps, so the block's own margin on them is the few
picoseconds that the plain run shows. A neighbour whose port register is
clocked ahead of its block's mean must therefore delay its outputs itself,
as the integration notes say; the block does not absorb it. The run is a
probe beside the checks, since no limit asks for it.

Results
~~~~~~~

=============================  =======================  =======================
figure                         release 2.0 / 2.1        release 3.0
=============================  =======================  =======================
period                         1,000 ps                 909 ps
setup at SS, slice             +71.1 ps                 +55.8 ps
setup at SS, top               +73.9 / +58.7 ps         +46.5 ps
setup at SS, flat              +61 / +59 ps             +49 ps
hold at FF, slice              +11.6 ps                 +9.3 ps
hold at FF, top                +2.8 ps                  +9.9 ps
hold at FF, flat               +4 ps                    +2 ps
SLVT share                     3.1 % (slice 2.6 %,      5.8 % (slice 5.7 %,
                               top 6.9 %)               top 7.1 %)
cells, slice (synthesis)       12,467                   12,522
cells, top (synthesis)         7,822 / 7,947            7,857
standard cells placed,         15,774 and 15,232        16,011 and 15,144
slice and top
hold buffers at the top        660                      660
spares                         270 and 510              270 and 585
slice leakage at TT            1.30 mW                  1.31 mW
top leakage at TT, own cells   0.022 mW                 0.021 mW
slice power at TT              45.6 mW                  50.0 mW
top power at TT                373.3 mW                 409.2 mW
IR drop, slice                 VDD 0.45 %, VSS 0.43 %   VDD 0.49 %, VSS 0.47 %
IR drop, top                   VDD 1.32 %, VSS 1.23 %   VDD 1.45 %, VSS 1.35 %
=============================  =======================  =======================

The power rises with the clock, by 9.6 % in the slice, almost all of it in
the macros' clock energy (35.9 to 39.3 mW). Leakage barely changes, since
the SLVT share stays far below the cap of 28 %. The drop per rail stays
within the shares of 1 % and 2 %.

Shared scripts
~~~~~~~~~~~~~~

Release 3.0 runs the same stage rules as releases 1.0 and 2.0, with release
2.0's settings, through ``make RELEASE=3.0`` (``flow/release_3_0.mk``). The
rules name the constraints, the start utilization, the outline check, the
scripts of the stages on extracted wires and the routed database that the
final stage reads through variables whose defaults are the earlier
releases', so their stage hashes are unchanged: ``make`` of releases 1.0,
1.1, 2.0 and 2.1 after these changes found no stage whose inputs changed.
What differs is written
once in ``flow/release_3_0.mk``, ``flow/irrawaddy_fec_3_0`` and
``constraints/*_3_0``:

====================================  ===============================================
item                                  release 3.0
====================================  ===============================================
constraints                           the 1.0 GHz files, clock defined again at 909 ps
slice start utilization               52.85 %, for release 2.0's outline
top clock balance                     20 ps at SS (three delay stages)
top hold margin                       15 ps
stages on extracted wires             SDC read again after the parasitics
last stage, ``09_flat_hold``          inputs' hold against flat timing's reference,
                                      LVT and SLVT buffers made RVT where no buffer fits
====================================  ===============================================

Release 4.0
-----------

Release 4.0 is the eight-row part: release 2.1's function with ``N_ROWS`` =
8, eight ``fakeregfile_64x64`` macros a slice and 64 in the block, at
1.0 GHz, in an outline of its own. It serves a port whose paths need at most
eight repair packets a window. Its top has release 2.1's ports, and keeps the
order of release 2.1's pins on each edge, so that the integration keeps its
buses in the same order. The pins' positions follow the new outline. Every
target is the 1.0 GHz grade's. Releases 1.0 to 3.0 build as before, with
their stage hashes.

The part
~~~~~~~~

At R up to 8 a window holds at most 2,048 source beats and 512 repair beats,
so one beat a cycle at 1.0 GHz carries 2,048 / 2,560 x 512 = 409.6 Gbit/s of
source data at every repair count that the part supports. The row count is
set by one patch to the package (``eco/07_eight_rows_rtl.patch``), on top of
release 2.1's patches. The model gets a patch of its own
(``eco/08_eight_rows_model.patch``), since it fixed the part's row count at
ten: it keeps the code's ten rows for the committed vectors, whose window of
ten rows the bench compares up to ``N_ROWS``, and limits a window of the part
to eight. No other RTL changes. With eight rows the control bundle that
passes through the slices (``in_ctrl`` and ``out_ctrl``) is 81 bits wide
instead of 97: 17 bits of beat control and the coefficient broadcast of eight
8-bit coefficients, 64 bits instead of 80. Each slice edge therefore carries
256 lane bits and 81 control bits. The slice synthesizes to 10,075 cells
(12,467 at ten rows) and the top to 7,605 (7,947). What the part does
differently at its ports is in the interface's section *Eight-row part*,
and ``tests/eight_rows_tb.sv`` shows each item (``make eight-rows-sim``).

Outline and macros
~~~~~~~~~~~~~~~~~~

The floorplan equations of section *Floorplan*, solved at eight rows by the
slice's floorplan stage, give this outline:

==============================  ==============================================
item                            eight rows
==============================  ==============================================
cells as placed                 1,482.2 um2 (synthesized 1,387.2, scan flops
                                72.5, a tie cell a load 22.4)
logic at 53 %                   2,796.6 um2
macro pairs and keep-outs       two pairs north, one south-west, one
                                south-east, 1,587.8 um2 for each band
slice                           91.422 x 65.340 um (5,973.5 um2), 242 rows
start utilization               53.0 % of 2,798.0 um2 outside the bands
die                             440.640 x 146.880 um (64,721 um2), 3.0000:1
==============================  ==============================================

The ten-row slice has three pairs in its north band, and its south pairs lie
under the ends of that band, so the bands overlap over most of the width and
the logic between them needs its own strip of about 14 um. At eight rows the
same rule (the larger half of the pairs north and centred, the rest at the
two ends of the south edge) puts two pairs in each band, and the bands
interlock: the north pairs stand over the gap between the south pairs, and
the bands overlap over only 9 um at each side, where 7.128 um separate their
keep-outs (26 rows and a part). The slice's height is the two bands, 29.088
um in the south (the macros lifted 8 nm onto the M4 tracks) and 29.124 um in
the north, and that gap: 65.340 um against 72.090 um at ten rows. The logic
forms an H: the two north corners above the
south pairs, the middle of the south edge between them, and the strip that
joins them.

The arrangement follows the data flow:

* The lanes enter on the west edge and leave on the east edge at equal
  heights, over the height above the south pairs (29.6 to 64.8 um). The
  registers of the lanes that only pass a slice stand along the way at those
  heights (x 0.6 to 89.1 um, y 28.6 to 64.8 um), and their wires cross the
  north band on M6.
* Each pair's pin sides face its shared channel, and every channel opens
  onto logic without a macro across it: the north channels (27.7 to 37.2 um
  and 54.1 to 63.6 um) onto the middle of the south edge, which spans 27.3
  to 64.1 um, and the south channels (8.4 to 17.9 um and 73.5 to 83.0 um)
  onto the north corners, which end at 18.3 um and start at 73.0 um.
* The multiplier cones run from lane 0's input registers and the
  coefficients, which the placer keeps west of the middle (means at x 21.7
  and 34.7 um), to each row's product registers beside its macro: rows 0 and
  4 in the north-west corner, rows 1, 5 and 6 in the middle of the south
  edge, rows 3 and 7 at the north-east corner and the east end of the strip,
  and row 2 across the strip in the middle.
* The SRAM clock branch reaches the clock pins at the far end of each
  channel, near the north edge for the north pairs and near the south edge
  for the south pairs, as at ten rows. ``clk``, ``rst_n`` and the scan ports
  lie on the south edge between the south pairs, which face the spine.

The start utilization is counted over the rows outside the pairs and
their keep-outs, channels included, as since release 1.0: the channels
carry a soft placement blockage and take only the cells that the macros'
pins need (the write-mask tie cells, the SRAM clock gates and hold
buffers), so they are not logic area.

Two other arrangements were sized and not built. One band of four pairs
needs 107.1 um of width, and the top's 3:1 then asks a slice of 107.1 x
75.8 um (8,120 um2, against the limit of 6,300 um2). Three pairs north and
one south is the ten-row arrangement with one pair less, and needs its
strip again (about 72 um of height).

The arrangement was judged at placement on the picture
(``doc/images/fec_slice_4_0_place.png``) and at global route on the router's
congestion report and a map of the routes' use of the tracks
(``doc/images/fec_slice_4_0_congestion.png``, ``make
fec_slice_4_0-congestion``). With 10 % of every layer kept for the detailed
router, as at ten rows, global routing overflowed by one track at three
gcells over the east end of the north band (x 71.3 um, y 40 to 47 um), where
M6 alone carries wires west to east into the north-east corner. With 5 %
kept back, a setting of release 4.0's slice alone, it routed without
overflow, and detailed routing went from 52 violations after its first pass
to none (run 47). The map shows where the tracks go: M6 over the north band is
close to full, most of all over the band's two outer macros, which the
pass-through lanes and the multiplier inputs cross, while the strip, the
corners and the middle of the south edge use about half their tracks, and
the outer macros of the south pairs, under no lane, carry almost nothing.
The map counts each guide's crossings of gcell edges against the track grid,
less the layers that the macros block, so it estimates the router's own
count (29 gcells read over, where the router found none).

The top is derived from the slice as placed: two rows of four slices facing
the spine, column channels of 11.970 um, a spine of 11.880 um, margins of
2.160 um, an east region of 12.018 um, and a west region of 27.024 um, which
takes the width left by the 3:1. The west region is 146.880 um high against
160.380 um at ten rows, and wider, so it holds the top's logic and ports at
the same density:

======================  =====================  =====================
west region             release 2.0 / 2.1      release 4.0
======================  =====================  =====================
size                    25.104 x 160.380 um    27.024 x 146.880 um
cells after placement   1,077.3 um2, 26.8 %    1,052.3 um2, 26.5 %
cells when routed       1,245.1 um2, 30.9 %    1,211.6 um2, 30.5 %
======================  =====================  =====================

The slice's edge pins lie on one residue of the M4 and M6 pitches, so one set
of pin positions lands on the top's tracks in the upright north row and the
mirrored south row alike, and the near and the far instances of a chain
join by straight wires across the column channels (the top's floorplan check:
2,732 pins of each row on the top's tracks).

Budgets and repair
~~~~~~~~~~~~~~~~~~

The partition budgets are those of section *Partition budgets*, at 600 ps
for the slice's inputs and outputs and 25 ps of minimum input delay, since
the slice's stages and the top's stations are unchanged. The repair after the
tree and after global routing works with a setup margin of 20 ps and a hold
margin of 10 ps in the slice, and 20 ps and 8 ps at the top, release 2.0's
settings. The slice's worst setup path at SS at each stage:

========================  ==========  ==================================================
stage                     slack       worst path
========================  ==========  ==================================================
placement, ideal tree     +68.2 ps    ``s1_coefficients[36]`` to ``out_ctrl[53]``
clock tree, repaired      +40.1 ps    ``s1_coefficients[0]`` to ``out_ctrl[17]`` (+38.9 ps
                                      with the ``func`` SDC)
global route, repaired    +49.6 ps    to ``out_ctrl[72]``
detailed route            +63.0 ps    to ``out_ctrl[72]``
sign-off                  +83.4 ps    ``s1_lanes[31]`` to ``g_row[1].s2_product[26]``
========================  ==========  ==================================================

The flow's view of an output counts the 600 ps budget from an ideal
reference, so its worst are outputs; sign-off's is a multiplier path, at
+83.4 ps, with the outputs at +90.1 ps. The repair did not trade the
multiplier paths for area as it did in release 2.0 (+71.1 ps there).

Clock balance
~~~~~~~~~~~~~

The top's tree balances the mean arrival at the slices' registers, from
their timing views (199 ps at SS and 107 ps at FF), against the top's own,
with delay stages in front of the top's leaves until the two lie within
5 ps at SS by the stage's estimate, release 2.0's setting. The first stage,
a BUFx4, left the slices 25.7 ps after the top by that estimate, and the
second, a BUFx12, 1.2 ps before it (1.3 ps once the stage had placed and
repaired the tree), so the step is about 27 ps at SS. The stage prints no
step at FF. On the routed layout, read
from sign-off's parasitics (``make release-4-0-checks``, port clocks), the
slices' registers come after the top's:

======  ==================  ==============  ==================
corner  tree stage          routed          estimate's error
======  ==================  ==============  ==================
SS      slices -1.3 ps      +9.0 to +10.7   about 11 ps
FF      slices -2.7 ps      +1.3 to +3.3    about 5 ps
======  ==================  ==============  ==================

The error is a quarter of release 3.0's (40 ps at SS), whose slice tree was
longer (577 ps at SS). On the routed layout the means are 4 to 6 ps further
apart at SS than the 5 ps that the stage balances to, which a step of 27 ps
cannot mend, and within 3.3 ps at FF, where hold is judged. Flat timing
therefore needs no stage of its own. In mode ``func`` flat hold at FF is
+7 ps, on the message-buffer inputs (``mb_data[273]`` into
``u_west_port.beat_data[273]``, the top's own worst, +5.4 ps in sign-off,
where the reference is the top's own mean, 1 to 2 ps earlier), and flat
setup at SS +79 ps, on the slices' multiplier paths. In mode ``shift`` flat
hold at FF is +7 ps on the same inputs and setup at SS +4,195 ps.

Results
~~~~~~~

=============================  =======================  =======================
figure                         release 2.1              release 4.0
=============================  =======================  =======================
repair rows, macros            10 a slice, 80           8 a slice, 64
cells, slice (synthesis)       12,467                   10,075
cells, top (synthesis)         7,947                    7,605
standard cells placed,         15,774 and 15,232        12,916 and 15,039
slice and top
slice outline                  102.006 x 72.090 um,     91.422 x 65.340 um,
                               7,354 um2                5,974 um2 (goal 6,300)
die                            481.140 x 160.380 um,    440.640 x 146.880 um,
                               77,165 um2               64,721 um2 (goal 68,000)
setup at SS, slice             +71.1 ps                 +83.4 ps
setup at SS, top               +58.7 ps                 +85.0 ps
setup at SS, flat              +59 ps                   +79 ps
hold at FF, slice              +11.6 ps                 +12.1 ps
hold at FF, top                +2.8 ps                  +5.4 ps
hold at FF, flat               +4 ps                    +7 ps
SLVT share                     3.1 % (slice 2.6 %,      1.4 % (slice 0.8 %,
                               top 6.9 %)               top 5.8 %)
hold buffers at the top        660                      606
spares                         270 and 510              210 and 675
slice leakage at TT            1.30 mW                  1.04 mW
top leakage at TT, own cells   0.022 mW                 0.020 mW
slice power at TT              45.6 mW                  44.2 mW
top power at TT                373.3 mW                 362.4 mW
IR drop, slice                 VDD 0.45 %, VSS 0.43 %   VDD 0.48 %, VSS 0.46 %
IR drop, top                   VDD 1.32 %, VSS 1.23 %   VDD 1.18 %, VSS 1.40 %
=============================  =======================  =======================

=======================================  =================================================
check                                    release 4.0
=======================================  =================================================
locked bench, 12 runs on the patched     pass, in sign-off's ``bench`` (run 50)
sources
slice bench at eight rows, 5 runs        pass (run 49)
eight-row bench, 5 runs                  pass; on release 2.1's ten rows ``repair_max``,
                                         ``threshold_rows_8_9`` and ``worst_loss`` fail
routed netlists, workload, windows,      pass-through 10 cycles, first repair beat 1 cycle
``repair_tag`` and ``last_packet``       after the last source beat, no drain gap, 512
                                         bits a cycle
``source_gbps_at_eight_rows``            409.6 Gbit/s (goal at least 400)
mutants                                  slice 27 of 30, 15 of 20 in control; top 27 of 30,
                                         19 of 20 in control
scan shift                               slice 3 chains, top 32 chains, no bit wrong
four-state reset run                     no control output unknown after reset
equivalence                              routed top (slices as boxes) and routed slice
                                         equal to the eight-row RTL
spares                                   every register within 30 um of each kind, the
                                         farthest 20.0 um in the slice, 18.3 um at the top
=======================================  =================================================

Release 4.0's figures come from the sign-off runs 49 and 50 and the own checks
on their layouts (record runs/014). Power falls little, since the workload
sends its windows at R = 8 on both parts and the clocks of idle macros are
gated: 35.7 mW of the slice's 44.2 mW is in its eight macros. The top's VSS
drop rises to 1.40 %, at ``u_slice_s1``, and stays within the 2.0 % share;
the difference from VDD (1.18 %) was not analysed. The new die has 120
bumps on VDD and 110 on VSS, against 130 and 120. Sign-off's IR runs take
each slice's power from its own views; the 43.2 mW a slice in the flow's
settings serves only the flow's own drop estimate at placement. The macros'
power comes from their typical-only Liberty, so power and IR are estimates,
as in every release. Setup at the top rose to +85.0 ps, on the loss
estimator's update, which was also release 2.0's worst (+73.9 ps). Release
2.1's +58.7 ps was the drain-end comparison that its metal-only patch loaded,
which release 4.0 synthesizes anew. The paths behind the rise were not
traced one by one. The Vt mix fell
because the slice's repair needed few SLVT cells at eight rows.

Shared scripts
~~~~~~~~~~~~~~

Release 4.0 runs the stage rules of releases 1.0 to 3.0 with release 2.0's
settings, through ``make RELEASE=4.0`` (``flow/release_4_0.mk``). What
differs is written there once:

====================================  ===============================================
item                                  release 4.0
====================================  ===============================================
sources                               release 2.1's patches and ``eco/07``, ``eco/08``,
                                      applied to a copy in ``build/eco_4_0``
slice package                         the patched ``fec_pkg``, so the slice synthesizes
                                      at eight rows
slice global-route reserve            5 % of every layer (10 % before)
top power estimate                    eight macros a slice (43.2 mW)
stages on extracted wires             release 3.0's, SDC read again after the parasitics
constraints, clock balance,           release 2.0's (1.0 GHz files, 5 ps, hold margin
hold repair                           8 ps); no last hold stage
bumps                                 ``signoff/irrawaddy_fec_4_0_bumps.toml``
====================================  ===============================================

Release 2.1 now names its six patches instead of every file of ``eco/``, so
that its sources, and with them every stage hash of releases 2.1 and 3.0,
stay as they were when ``eco/07`` and ``eco/08`` were added; ``make`` of
releases 1.0 to 3.0 found no stage whose inputs changed. Sign-off's
``frozen`` check reads release 2.1's routed top with the eight-row slice's
abstract, which lacks the ten-row slice's pins, so it reads a copy of that
top without its slices (``make irrawaddy_fec_2_1-without-slices``); ports
and pin order are the items held.

Release 3.0's hand-off constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0's SDC files source the 1.0 GHz files and define ``clk`` again at
909 ps, and tools differ in what a redefinition keeps. The hand-off now
carries files with one definition of each clock, the grade's period in place
of the sourced definition (``scripts/handoff_sdc.py``, in
``build/handoff_sdc_3_0``); the layouts, the flow's constraints and the stage
hashes of release 3.0 are unchanged. ``make handoff-3-0-sdc-check`` times
release 3.0's routed top in sessions of their own with the sign-off SDC and
with the hand-off file, in both modes at SS and FF, and the two reports of
each view are the same to the last digit:

======  ======  ==========  =========  ==========================
mode    corner  setup (ps)  hold (ps)  sign-off, run 43 (ps)
======  ======  ==========  =========  ==========================
func    SS      +46.599     +29.765    +46.491, +29.665
func    FF      +186.946    +9.941     +186.934, +9.925
shift   SS      +4,244.158  +29.765    +4,243.995
shift   FF      +5,085.286  +9.941     +5,084.987
======  ======  ==========  =========  ==========================

The layout tool and sign-off differ by up to 0.3 ps with either file, with
the same endpoint counts; the two pick different reference registers for the
mean clock arrival. ``make handoff-3-0-sdc-check-fails`` finds
``clk`` defined twice in the four in-line flow and func files that the
hand-off carried before; the shift files define it once.

Release 4.1
-----------

Release 4.1 is release 4.0 at lower power, a drop-in for it: the same
function, clock, ports, pins, pin order and die outline, and the slice in
release 4.0's outline, with both levels laid out anew. Its goals are the
specification's: at most 43.5 mW for the slice and 355.0 mW for the block,
at TT on sign-off's workload, with every bar of release 4.0. Releases 1.0 to
4.0 build as before, with their stage hashes.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off takes power from the workload run of each level's own bench on its
routed netlist, and the block's figure is its own cells plus each slice at
its own run's power. ``make power-breakdown`` splits each run's per-instance
power by unit and stage: registers, macros, gates and port cells by name,
and every other cell with the first of those that its outputs reach. On
release 4.0 (runs 49 and 50):

==============================  ==========  ===================================  ==========
slice                           mW          top's own cells                      mW
==============================  ==========  ===================================  ==========
macros                          35.674      clock network                        1.542
multiplier cones (logic into    3.556       west port registers                  1.097
the product registers)
product registers               0.997       east port registers                  1.074
write data (logic into the      0.883       issue stage, lanes                   0.964
macros)
clock network                   0.807       descriptor stations                  0.544
port buffers and their logic    0.879       logic into the east port             0.461
S1 registers                    0.713       port buffers                         0.432
SRAM port gates                 0.191       loss averages and their logic        0.362
S2, S3 and the rest             0.534       configuration and its logic          0.147
                                            hold buffers, port delay cells       0.241
                                            the rest                             1.680
total                           44.234      total                                8.544
==============================  ==========  ===================================  ==========

By kind, the slice's figure is 35.67 mW of macros, 5.52 mW of logic, 2.02 mW
of registers and 1.01 mW of clock network. Leakage is 1.04 mW in the slice
and 0.020 mW in the top's cells, all but 0.005 mW of the slice's in the
macros' Liberty, so threshold voltage has nothing to give. The macros'
clocks already run only in the cycles that use a port: over the workload's
5,140 cycles each row's read gate and write gate run 4,096 times each
(activity of run 49), which is what two windows at R = 8 need (31 of 32
blocks read and 32 write 64 beats each, and the drain reads 64 beats a
row). The macros' energy is therefore the least that the access pattern
allows, 35.67 mW split evenly between the read and the write clocks.

The slice's bench drives random lanes and coefficients on every beat,
drain beats and idle cycles included: its coefficient bits toggle 0.108
times a cycle (run 49's activity), against 0.006 inside the block (``make
power-by-r``). So the multiplier cones switched in cycles whose products no
register takes, far more in the slice's own bench than in the block. At the
top a register draws about 1.1 uW from its clock pin alone (the loss
averages, 192 registers that hold, drew 0.217 mW in run 50). The loss
averages, the configuration registers and the 128 coefficient registers of
the chains' control take a new value in at most 5 % of cycles (a loss
report), and drew 0.246, 0.111 and about 0.14 mW of the issue stage's
0.279 mW of control registers.

Measures
~~~~~~~~

RTL changes are one patch, ``eco/09_power_recovery_rtl.patch``, on top of
``eco/01`` to ``eco/08``. The interface's section *Clock gating* gives the
cycles in which each gate runs. The top's two gates with a reset, on the
configuration registers and the loss averages, run in every cycle of the
west reset as well, so their registers reset as before.

==========================================  ========================================  ====================
measure                                     figure behind it                          saving, run
==========================================  ========================================  ====================
a row's coefficient is zero unless its      cones 3.56 mW, switching on drain and     slice -0.81 mW with
product gate runs (slice)                   idle beats and in rows at or above R      recovery (run 57)
power recovery after the tree: setup        slice +68 ps at placement and +83 ps      not measured alone
slack beyond the 20 ps margin given to      at sign-off (runs 47, 49)
smaller cells (both levels)
lane 0's register clocked only on source    lane 0's fan-out to the cones: 375        slice -0.34 mW
beats (slice)                               buffers and inverters, 0.85 mW (run 60)   (runs 63 against 57)
loss averages on a gate (top)               192 registers, 0.246 mW, a new value      -0.207 mW (run 72)
                                            in 5 % of cycles
configuration registers on a gate (top)     91 registers, 0.111 mW, written only by   -0.111 mW (run 72)
                                            configuration beats
chain coefficients on a gate (top)          128 registers loaded every cycle, new     -0.143 mW (run 72)
                                            values once a block
==========================================  ========================================  ====================

The slice's cones fell from 3.556 to 2.493 mW and its total from 44.234 to
43.116 mW (run 64); the top's own cells fell from 8.544 to 7.864 mW (run
72), of which 0.461 mW in the gated registers, 0.133 mW in the clock
network, whose gated branches stop, and the rest in the recovery. The
savings of runs 57 and 63 add to 1.15 mW, against 1.118 mW between runs 49
and 64.

Weighed and not taken, each on its figure:

* The top's 548 port delay cells (input buffers made delay cells, release
  2.0's rule) and 766 hold buffers draw 0.212 mW in all (run 72), since a
  delay cell switches little charge. An earlier clock for the port
  registers would meet input hold without some of them, but takes the same
  time from their paths into the issue stage; it was not tried.
* Smaller SRAM port gates (ICGx2 for ICGx5) saved 0.01 mW (run 57): a gate's
  power is the 25 fF clock pin that it drives.
* Removing the buffers that timing-driven placement kept took 0.40 mW of
  them out, and repair put 0.45 mW of larger ones back (run 60).
* Taking the top's output port buffers out (run 66) was followed by a
  repair that added 637 buffers elsewhere; that run was not measured for
  power, and the buffers stay.
* Gates on the west port's and the issue stage's 1,056 data registers would
  save their clock power in drain cycles, about 0.2 mW, but put those
  registers behind a gate at the message-buffer inputs, where hold is
  tightest; not tried.
* The clock tree (0.81 mW in the slice, 1.41 mW at the top) and the
  descriptor stations (0.55 mW, loaded on every valid beat) were left as
  they are: the tree's leaves are sized for the 60 ps clock-pin slew, and
  the stations change on every beat.

Power by repair count
~~~~~~~~~~~~~~~~~~~~~

``make power-by-r`` runs ``tests/power_runs_tb.sv`` on the block's routed
netlists (top and slices) with R set by configuration (``REPAIR_MIN`` =
``REPAIR_MAX`` = R) and full windows at one beat a cycle, and a run with no
valid beat, and computes power on the flat design with sign-off's libraries
and parasitics, at TT:

=====  ======  ==================  ==================  ==================
R      cycles  top's cells (mW)    slice cells (mW)    block (mW)
=====  ======  ==================  ==================  ==================
               4.0      4.1        4.0      4.1        4.0      4.1
0      2,048   8.996    8.231      46.512   25.845     63.800   42.368
2      2,176   8.842    8.080      49.808   34.872     148.644  132.981
4      2,304   8.704    7.945      52.968   43.030     224.104  213.427
8      2,560   8.472    7.719      57.537   56.246     352.563  350.518
idle   2,048   4.891    4.245      8.743    7.477      21.926   20.015
=====  ======  ==================  ==================  ==================

The slice cells are the eight slices' together; the macros add 8.29 mW of
leakage at R = 0 and 286.55 mW at R = 8 on both releases. Inside the block
the slices' coefficients change once a block and lane 0 holds through the
drain, so at R = 8 release 4.1 saves 2.0 mW of the block's cells, not the
9.6 mW that the two sign-off runs show, which take each slice from its own
bench's random drain beats. The saving grows as R falls, since rows at or
above R keep their cones still: 21.4 mW at R = 0. The runs leave out loss
reports, glitches and scan mode.

Power intent
~~~~~~~~~~~~

A gate that runs in more cycles than its rule changes nothing at the ports,
so release 4.0's draw left three slice survivors that only waste power: a
row's product enable held at 1, a read enable's first-block term stuck, and
a clock gate's test enable inverted at the cell inside its wrapper. Checks
written from the interface's section *Clock gating* are bound into the
design: into ``fec_slice`` (every row's read, write and product gates, the
lane 0 gate and the zero coefficient, each gate against its cycles and each
test enable against ``scan_en``), into the top's three units (each gate's
gated clock against its cycles) and into ``clock_gate`` (a rising edge of
the gated clock only with an enable high, none missing, and a known test
enable). Sign-off compiles a description's files beside the flattened
netlist in its netlist runs, so a bind into the description's own top would
stop them. The top's description therefore lists all three files, and its
netlist runs, where the top is one flat module, build with them (run 72,
``gatesim`` and ``power``). The slice's description lists the gate check
alone, and only the top's bench catches the slice's three survivors. ``make
power-intent-check-fails`` shows 14 mutated copies of the RTL failing with a
checker's message while the bench itself passes: release 4.0's three
survivors, the zero coefficient, both pins of the cell inside the wrapper,
and the enable and the test enable of each of the four gates that release
4.1 adds.

Sign-off's mutant check simulates a netlist that Yosys writes without
assertions, so it cannot use these checks, and its draw on release 4.1
keeps the slice's survivors (slice 27 of 30, 15 of 20 in control logic;
top 27 of 30, 18 of 20). The top's survivor in ``credit_station_0``, whose
reset is removed, is proved equal at the ports under the interface's reset
rule (at least 4 cycles of reset), by k-induction at depth 10 on the RTL
with the units that it does not reach cut at their pins (``make
credit-station-reset-proof``); with a 3-cycle reset the same proof fails,
and removing the east port's credit reset fails it too (``make
credit-station-reset-proof-fails``).

Equivalence
~~~~~~~~~~~

Both routed levels are proved equal to release 4.1's RTL (``make
release-4-1-equivalence``, and sign-off's ``equiv`` and ``rtl``). Against
release 4.0's RTL the checker cannot close it (``make
release-4-1-against-4-0``): the top's synthesized netlist differs at the
slices' ``in_ctrl`` coefficient pins, which now hold a block's
coefficients through its drain, and the slice's proof found no relation
between the registers once lane 0's register loads in fewer cycles. No
partial proof with those registers cut was tried. The benches stand for
release 4.0's function: the locked bench's twelve runs (sign-off's
``bench`` of the top), the slice bench's five and the eight-row bench's
five, all unchanged, pass on release 4.1's sources.

Layout
~~~~~~

The floorplan derives the slice's outline from its cell area at the start
utilization, and the patch adds 8.6 um2 of cells, which gave a slice 0.270
um wider at 53 % (run 63). A setting of 53.3 % gives release 4.0's outline,
91.422 x 65.340 um, and the start utilization is 53.6 % by the slice's
floorplan check and 53.4 % by ``make utilization``, within their 53 +- 1
points, as release 3.0 did with 52.85 %. The top's die, pins and pin order
follow, sign-off's ``frozen`` holds them to release 4.0's routed top, and
both abstracts equal release 4.0's pin by pin (``make
release-4-1-lef-drop-in``).

Release 4.0's slice kept only 5 % of each layer back at global route,
since M6, the only layer that crosses the north band's macros, was one
track short at its east end. Most lane pins stand at the band's heights:
the edge above the corner pairs runs from 29.6 to 64.8 um and the band from
36.2 um up. The guides of run 60 counted 309 nets that cross x = 71.5 um on
M6 at the band's heights, among them 55 from an input buffer at the west
edge to a lane register at the east and 61 into or out of the output
buffers. A placement region to keep the lane registers below the band
stopped the placer, which closes a region that holds cells to every other
cell (run 58). A routability-driven pass of global placement
(``flow/fec_slice/routability.tcl``), which spreads cells where the global
routes are short of tracks, gave no overflow with 10 % kept back (runs 63
and 64), and the slice routes with 10 % again. The lane pins stay at the
band's heights, so M6 over the band stays close to full: the map of run
64's guides (``doc/images/fec_slice_4_1_congestion.png``) reads 537 gcells
with every track left after the 10 % in use and 21 over (release 4.0: 375
and 29 after 5 %), where the router itself found none.

The top's three gates stand in the west region. The top's tree is built
only under the trunk's leaves that it names, so each gate's net is named
too, and each gate hangs on its column's slice buffer, a stage ahead of
the leaves, so that the gate and its tree take about a leaf tree's time.
As a sink of its leaf, a gate put its registers about 100 ps late, and hold
before the repair on extracted wires was -118 ps (run 66). A spare flop
takes the clock of its nearest register, which in the west region can be
behind a gate; the tree stage moves such a spare to the leaf (six spares).
One leaf along the spine's east end spanned 56 um and read 61.8 ps at its
clock pins at TT (run 70), so the stage splits the four leaves whose sinks
span more than 50 um between two buffers of one stage (run 72).

Clock balance
~~~~~~~~~~~~~

The tree stage balances as release 4.0's. Before it the slices' registers
came 72.0 ps after the top's by the stage's estimate at SS; a BUFx4 in front
of the leaves took that to 41.0 ps, a second BUFx4 to 14.2 ps and a BUFx12
to 8.7 ps before (8.9 ps once the tree was placed; 7.7 ps at FF), so the
last step is about 23 ps. On the routed layout (``make
release-4-1-checks``, port clocks) the slices come after the top:

======  ==================  ==============================  ==================
corner  tree stage          routed                          estimate's error
======  ==================  ==============================  ==================
SS      slices -8.9 ps      +5.1 to +6.8, columns 1 to 3;   about 14 ps; 29 to
                            +19.9, +22.3 in column 0        31 ps in column 0
FF      slices -7.7 ps      -0.7 to +1.0, columns 1 to 3;   about 7 ps; 15 to
                            +7.6, +10.2 in column 0         18 ps in column 0
======  ==================  ==============================  ==================

The three gates load column 0's slice buffer, which drives ``u_slice_n0``
and ``u_slice_s0``, and that column's slices come 15 ps later than the
others. Flat timing needs no stage of its own: in mode ``func`` flat setup
at SS is +43 ps (a configuration register into the redundancy selector) and
flat hold at FF +8 ps, and in mode ``shift`` +4,082 ps and +8 ps.

Carried from release 4.0's review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's drop differs by rail mostly because of its bumps. Both rails carry
517.7 mA through the same straps and vias, but the power-grid stage puts 120
VDD bumps in 12 columns from x 29.6 to 425.6 um, 36 um apart, and 110 VSS
bumps in 11 columns from 50.6 to 410.6 um: VSS starts 21 um later and has
no column at the east end. Over ``u_slice_s1`` two VSS columns stand in the
channels and one at a slice's edge, against three VDD columns over it, so
that slice sees 113.2 mOhm to its VSS bumps against 82.9 mOhm to VDD, and a
VSS bump carries 4.71 mA on average against 4.31 mA. Solved again on
release 4.0's routed top with sign-off's currents, VSS fed at VDD's columns
drops 8.77 mV instead of 9.83, and VDD fed at VSS's columns 10.96 mV
instead of 8.27; the remaining difference comes from where each rail's M7
straps meet the slices' M6 straps. These solves ran in a scratch session
and are not part of the project. Release 4.1 keeps the grid and bumps, and
its drop is 1.15 % on VDD and 1.37 % on VSS at the top (run 72), 0.48 % and
0.46 % in the slice (run 64).

Results
~~~~~~~

=============================  =======================  =======================
figure                         release 4.0              release 4.1
=============================  =======================  =======================
slice power at TT              44.2 mW                  43.1 mW (goal 43.5)
block power at TT              362.4 mW                 352.8 mW (goal 355.0)
top's own cells                8.54 mW                  7.86 mW
leakage, slice and top cells   1.04 and 0.020 mW        1.04 and 0.020 mW
cells, slice (synthesis)       10,075                   10,270
cells, top (synthesis)         7,605                    7,640
standard cells placed,         12,916 and 15,039        13,253 and 14,699
slice and top
setup at SS, slice             +83.4 ps                 +60.6 ps
setup at SS, top               +85.0 ps                 +47.6 ps
setup at SS, flat              +79 ps                   +43 ps
hold at FF, slice              +12.1 ps                 +8.6 ps
hold at FF, top                +5.4 ps                  +8.0 ps
hold at FF, flat               +7 ps                    +8 ps
SLVT share                     1.4 % (slice 0.8 %,      2.2 % (slice 1.6 %,
                               top 5.8 %)               top 6.0 %)
hold buffers at the top        606                      766
spares                         210 and 675              210 and 600
IR drop, slice                 VDD 0.48 %, VSS 0.46 %   VDD 0.48 %, VSS 0.46 %
IR drop, top                   VDD 1.18 %, VSS 1.40 %   VDD 1.15 %, VSS 1.37 %
clock pins' slew at TT         52.6 ps                  40.6 ps
global route reserve, slice    5 %                      10 %
=============================  =======================  =======================

=======================================  =================================================
check                                    release 4.1
=======================================  =================================================
locked bench, 12 runs, with the power    pass, in sign-off's ``bench`` of the top (run 72)
intent checks
slice bench, 5 runs                      pass (run 64)
eight-row bench, 5 runs                  pass on release 4.1's sources
power-intent checks                      pass on both benches (``make power-intent-sim``);
                                         14 mutated copies caught
routed netlists, workload, windows,      pass-through 10 cycles, first repair beat 1 cycle
``repair_tag`` and ``last_packet``       after the last source beat, no drain gap, 512
                                         bits a cycle
mutants                                  slice 27 of 30, 15 of 20; top 27 of 30, 18 of 20;
                                         the top's reset survivor proved equal
scan shift                               slice 3 chains, top 32 chains, no bit wrong
four-state reset run                     no control output unknown after reset
equivalence                              both routed levels equal to release 4.1's RTL
abstracts                                both equal to release 4.0's pin by pin
=======================================  =================================================

The figures come from the sign-off runs 64 and 72 and the own checks on
their layouts (record runs/015). Setup fell where the recovery gave slack to
smaller cells down to the repair's margin of 20 ps in the flow. The slice's
hold is within its margin and its leakage unchanged. The SRAM-based figures
stay estimates, as in every release.

The scan shift run (``make release-4-1-scan-sim``) shifts with ``scan_en``
high and does not force the gates' functional enables low, so it would not
show a test enable that fails in a cycle whose functional enable happens to
be high; the power-intent checks hold every test enable to ``scan_en``.

Shared scripts
~~~~~~~~~~~~~~

Release 4.1 runs the stage rules of the releases before it with release
2.0's settings, through ``make RELEASE=4.1`` (``flow/release_4_1.mk``). New
stages run only where a release sets them, and every earlier stage hash is
unchanged:

====================================  ===============================================
item                                  release 4.1
====================================  ===============================================
sources                               release 4.0's patches and ``eco/09``, in
                                      ``build/eco_4_1``
slice start utilization               53.3 %, outline held to release 4.0's
slice placement                       a routability-driven pass after global
                                      placement (``04_routability``)
slice and top power recovery          a stage after the tree (``06_power``)
slice global-route reserve            10 % of every layer
top tree                              ``flow/irrawaddy_fec_4_1/cts.tcl``: gates on
                                      the slice buffers, spares off gated nets,
                                      leaves over 50 um split
stages on extracted wires             release 3.0's
bumps                                 release 4.0's (``make bumps-check-4-1``)
====================================  ===============================================

Release 4.2
-----------

Release 4.2 drops the loss reports of inactive paths (*Interface*, *Loss
reports*). A masked path carries no packets, so the receive pipeline reports
it as 255 lost per 256, and in release 4.1 its average climbs towards the
maximum while it is off; when the firmware enables it again, the block sends
the largest repair count until the average falls. In release 4.2 a report
whose ``PATH_MASK`` bit is 0 changes no average. It is a metal-only change of
release 4.1's routed top: no cell is added, removed, moved or resized, fill
included, and only M1 to M4 and the vias V1 to V3 change. The slice is
release 4.1's.

The change
~~~~~~~~~~

The loss estimator registers a report (``report_valid``, ``report_path``,
``report_sample``) in the cycle after it is taken, and updates the averages
one edge later. The configuration registers are written at the edge that
ends the cycle after a configuration beat is accepted. A report taken in
cycle c therefore reads the mask in cycle c + 1, which is the mask before a
``PATH_MASK`` write whose beat is accepted in cycle c, and a report taken in
cycle c + 1 reads the new one. That is the rule of *Interface*,
*Configuration*, which ``LOSS_SHIFT`` already follows, so no cycle needs to
be stated apart.

The RTL patch (``eco/10``) gives the loss estimator the mask and forms
``report_active = report_valid & path_mask[report_path]``. It is the enable
of the averages' clock gate, which was ``~rst_n | report_valid``, and the
condition of the update. In the layout the gate carries the drop alone: once
the gate does not run, no average changes, whatever its next-state logic
gives, so one pin changes where the update's sixteen write enables would
need sixteen. *Interface*, *Clock gating*, gives the gate's new cycles, and
``eco/12`` changes the power-intent check of that gate to match. The bench
patch (``eco/11``) drops the same reports in the bench's reference model and
adds the run ``inactive_paths``.

Budget
~~~~~~

The gate hangs on the first column's slice buffer, so its clock reaches it
at 288.5 ps at SS, where the report and mask registers are clocked at 530 to
537 ps. Release 4.1's figures on its routed top, from the flow's extraction
and sign-off's run 74:

==============================================  ===========  ============
path or net (setup at SS, hold at FF)           flow         sign-off
==============================================  ===========  ============
``report_valid`` to the gate's ENA, setup       457.5 ps     not reported
                                                             (the reset's
                                                             path is worst)
west reset to the gate's ENA, setup             365.7 ps     365.7 ps
``report_valid`` to the gate's ENA, hold        181.3 ps     181.3 ps
``report_path`` QN, worst path through it       37.7 ps      47.6 ps
``path_mask`` QN, worst path through it         38.1 ps      56.2 ps
                                                             (``worst[0]``)
==============================================  ===========  ============

The new logic runs from the QN of a path or mask register, at about 600 to
640 ps, to ENA, required at 1,219.9 ps: about 580 ps for a tree of five gates
and the final one, about 90 ps a level with 10 to 20 um of wire between
spare groups. Hold has 181 ps of room, since the gate is clocked 70 ps
before the registers at FF. The tight part is not the new path but its
inputs: the registers' QN nets start the loss update and the worst loss, the
top's worst paths, with 38 to 52 ps in the flow. A new x1 load 10 um away
cost those paths 25 to 48 ps in the first trial (run 78), so each input is
taken from the net behind its register, through buffers, with the most
slack. Where that net is the register's QN, a buffer behind the register
whose slack is at most 5 ps lower is taken instead, because a buffer drives
the new load with far less delay.

Mapped patch
~~~~~~~~~~~~

``flow/irrawaddy_fec_4_2/inactive_drop.tcl`` holds the gates, and
``make release-4-2-mapped-patch`` checks them against the rule for every
value of the west reset, ``report_valid``, the path and the mask (4,194,304
cases). Each level of the tree is a 2:1 multiplexer by one path bit, in an
AOI22 or an OAI22, both of which invert, so four levels from the mask's
complement give the complement of the selected bit:

===========  ======  ==============================================================
gate         kind    function
===========  ======  ==============================================================
path_0_low   INV     path bit 0, for pairs 0 to 3
path_0_high  INV     path bit 0, for pairs 4 to 7
path_1       INV     path bit 1
path_n_2     BUF     complement of bit 2, one load on the register's buffer
path_2       INV     path bit 2
path_n_3     BUF     complement of bit 3
path_3       INV     path bit 3
pair_0 to 7  AOI22,  mask of path 2k or 2k + 1 by bit 0 (four of each kind)
             OAI22
quad_0 to 3  AOI22,  complement of the mask of paths 4k to 4k + 3 by bit 1
             OAI22
octet_0, 1   AOI22,  mask of paths 8k to 8k + 7 by bit 2
             OAI22
inactive     OAI22   complement of ``PATH_MASK[report_path]`` by bit 3
enable       OAI22   not (``rst_n`` and (inactive or not ``report_valid``)), on ENA
===========  ======  ==============================================================

That is 23 gates: seven AOI22, nine OAI22, five INV and two BUF. The last
OAI22 takes the reset on both B inputs. Bits 0 and 1 come from buffers that
drive only a scan input, so they drive the first two levels themselves; bits
2 and 3 come from buffers on the loss update's paths and take one spare
buffer each there. The released enable's inverter keeps its input and loses
its one load, ENA; the AND before it still drives the averages' next-state
logic. ``report_valid`` is read at its register's QN, and the reset at the
nearest net of the same reset station's tree (``net419``, 19.8 um from the
gate) that is wired in M1 to M4.

The inputs, found by query from the named registers (``taps.txt``, slack at
SS on release 4.1's extraction):

===========  ==================================  ========
input        driver                              slack
===========  ==================================  ========
path bit 0   ``rebuffer3753``                    758.8 ps
path bit 1   ``rebuffer3754``                    748.7 ps
path bit 2   ``rebuffer7047``                    43.1 ps
path bit 3   ``rebuffer7048``                    37.7 ps
mask bit 0   ``rebuffer258``                     74.8 ps
mask bit 1   ``hold7080``                        727.5 ps
mask bit 2   ``hold7100``                        729.8 ps
mask bit 3   ``u_cfg_decoder.path_mask[3] QN``   47.6 ps
mask bit 4   ``hold7095``                        736.1 ps
mask bit 5   ``hold7076``                        748.4 ps
mask bit 6   ``u_cfg_decoder.path_mask[6] QN``   40.8 ps
mask bit 7   ``u_cfg_decoder.path_mask[7] QN``   51.8 ps
mask bit 8   ``rebuffer266``                     524.2 ps
mask bit 9   ``u_cfg_decoder.path_mask[9] QN``   67.0 ps
mask bit 10  ``load_slew5170``                   38.2 ps
mask bit 11  ``hold7086``                        752.4 ps
mask bit 12  ``load_slew5171``                   78.2 ps
mask bit 13  ``u_cfg_decoder.path_mask[13] QN``  43.0 ps
mask bit 14  ``hold7088``                        742.4 ps
mask bit 15  ``rebuffer271``                     57.4 ps
===========  ==================================  ========

Every buffer behind mask bits 3, 6, 7, 9 and 13 is wired in M5 or above, so
those bits are read at their registers.

Each gate takes the spare of its kind nearest its anchor: the mean place of
the drivers of its data inputs (a multiplexer's A1 and B1), for the two
inverters of bit 0 the mask registers of their half, and for the last gate
the clock gate. A spare is taken only if every register keeps a spare of
that kind within 30 um; otherwise the stage stops. Seven groups of the west
region give the 23 gates:

=========  =======================================================  ==========
group      spares used (gate)                                       distance to
                                                                    anchor (um)
=========  =======================================================  ==========
``w0_5``   inv1 (path_0_low), aoi220 (octet_0), oai220 (inactive)   11.1 to 16.7
``w0_6``   buf0 (path_n_3), inv1 (path_3), aoi220 (pair_0),         0.8 to 15.0
           oai221 (pair_1), aoi221 (quad_0)
``w0_7``   buf0 (path_n_2), inv0 (path_2)                           0.2, 12.4
``w1_5``   aoi220 (pair_2), oai221 (pair_3), oai220 (quad_1)        0.6 to 10.8
``w1_6``   aoi221, oai220, aoi220, oai221 (pair_4 to 7)             6.1 to 8.7
``w1_7``   inv1 (path_1), oai220 (enable)                           8.7, 11.9
``w2_6``   inv0 (path_0_high), aoi220, oai220 (quad_2, 3),          1.2 to 9.5
           oai221 (octet_1)
=========  =======================================================  ==========

Masks
~~~~~

The change may touch M1 to M4 and V1 to V3, as release 2.1's did. A net whose
released wiring leaves those layers is given no new load, because the router
would join it with a via on a held layer. M2 and M3 alone were tried (run
82): the routed nets fit, but with M4 held every net behind ``path_mask[7]``
is out of reach, since its wiring uses M4, and most of the buffered inputs
of the table above too, which leaves the registers' QN pins with 38 to 52 ps
of slack for the rest. M1 changes only through the landing pads of new V1
vias. ``make release-4-2-gds-layers`` reads both tops' GDS, slices merged,
and lists the layers that differ: M1 to M4 and V1 to V3, with the slice cell
the same. The V4 to M9 masks, the base layers and the slices' masks are
release 4.1's.

Method
~~~~~~

The stages are release 2.1's, on release 4.1's routed database, each
saved:

======  =========================================================  ===========
stage   content                                                    tool
======  =========================================================  ===========
01      synthesis of the patched RTL with release 4.1's script      synthesis
        and settings, for sign-off's equivalence
02      the spares found, the inputs chosen by slack, the gates     layout
        connected; changed nets unrouted (``spare_eco.tcl``)
03      every other net held as special wiring, the changed nets    router
        routed in M2 to M4 (release 2.1's ``route.tcl``)
04      their wiring spliced into the patched DEF; every other      own script
        net, component, pin and supply net checked against
        release 4.1's
05, 06  the database, its netlist, extraction and reports           layout
07      GDS with release 4.1's slices merged                        KLayout
======  =========================================================  ===========

The routed nets take 6 s. The router reported no violation.

Frozen items and targets
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/irrawaddy_fec_4_2.toml`` starts from release 4.1's routed top and
keeps its ports, pins, pin order, outline, base layers, clock tree and
logic, and holds the wires, vias and fill of V4 to M9. The logic differs
only at the 192 registers of the 16 averages, whose gate now runs on active
paths' reports, and they stand under ``except`` with that reason. Its own
goals are 0 cells added, removed, moved and resized, and at most 53 nets
rerouted: one new net for each of the 23 gates, the 22 nets that gain a load
(20 inputs of path and mask, ``report_valid``'s QN and the reset), the
released enable's net, and the tie net of each of the seven groups used.

Spares left
~~~~~~~~~~~

The top's floorplan check counts no used spare. West of the first slice it
finds 34 flops, 52 AOI22 and OAI22 and 15 buffers, where it asks for 25, 50
and 4, so the next change in the west region can take two more AOI22 or
OAI22 there before the check fails; the groups nearest the loss estimator
have few left: ``w1_6`` none, ``w0_6`` one OAI22, ``w2_6`` and ``w1_5``
one AOI22 each, ``w0_5`` one of each, ``w1_7`` three and ``w0_7`` all four.
The floor counts the two kinds together and no inverters, of which this
change took five of the region's 34. A change of this size cannot be made in
the west region in metal again. Every register still has a spare of every
kind within 30 um (the farthest 25.1 um from an OAI22).

Tests
~~~~~

The bench's run ``inactive_paths`` (``eco/11``) reports a path at each
offset from two cycles before to three after the accepted ``PATH_MASK``
beat, on a path being masked and on one being enabled, sends reports of 255
to a masked path for two windows and reads R from the kept average in the
three windows after it returns, sends two reports on one path across a
write, masks every path, and reports in cycles H + 3 and H + 4 around the
end of reset. R is read from each window's repair packets on the east pins.
``make inactive-paths-fails-on-4-1`` runs it on release 4.1's RTL, where it
must fail with the drop's own message, and ``make inactive-paths-sim`` runs
every run of release 4.2's description and ``credit_saturation`` on release
4.2's RTL. Sign-off reads at most twelve runs from a description, so release
4.2's lists ``inactive_paths`` in place of ``credit_saturation``, which the
own checks run on the RTL and the routed netlists. The locked ``config`` run
expected R = ``N_ROWS`` in a window whose loss came from reports of masked
paths; the bench patch adds one report of path 1 in the cycle after the
write that enables it, so that the window still takes ``N_ROWS``.

The averages' power-intent check (``eco/12``) reads the mask itself, not
``report_active``, so that a fault in that term is seen. ``make
power-intent-check-fails-4-2`` runs ten failing copies of the patched RTL:
release 4.1's eight of the top's gates and of the gate cell, the drop
removed, and the gate's enable without the mask (a power-only fault that
only the check sees). The scan shift run ``make release-4-2-scan-gates-low``
holds every clock gate's functional enable at 0 for the whole shift, on
release 4.1's slice and release 4.2's top through every chain (25 and 203
gates); its copies with the test enable of one slice gate and of the
averages' gate cut fail on a chain. The routed top is proved equal to the
patched RTL from the interface's reset of four cycles (``make
release-4-2-equivalence``); from any power-up state the proof finds no
relation between the registers, as noted in run 85, and a copy whose first
pair gate reads the wrong mask bit is found different.

Results
~~~~~~~

Sign-off's run 86 on the ECO layout, against release 4.1's run 74:

================================  =============  =============
figure                            release 4.1    release 4.2
================================  =============  =============
setup at SS, worst                +47.6 ps       +39.0 ps
setup at SS into the gate's ENA   +365.7 ps      +105.7 ps
hold at FF, worst                 +8.0 ps        +8.0 ps
hold at FF into the gate's ENA    +181.3 ps      +162.5 ps
flat setup at SS / hold at FF     +43 / +8 ps    +27 / +8 ps
worst slew of a signal pin (SS)   166.6 ps       237 ps (limit 320 ps)
IR drop, VDD / VSS                1.15 / 1.37 %  1.15 / 1.37 %
power at TT                       352.79 mW      352.81 mW
mutants, all / control            27/30, 18/20   27/30, 18/20
cells added, removed, moved,      not a goal     0, 0, 0, 0
resized
nets rerouted                     not a goal     53 (goal 53)
DRC markers judged                0              0
stock DRC markers, not judged     366,462        366,474
GDS layers that differ            not a goal     M1 to M4, V1 to V3
================================  =============  =============

The worst setup path runs from ``path_mask[13]``, read at its register's
QN, to ``worst[0]``; the loss update's paths from ``report_path[3]`` have
+41.4 ps. The worst slew, at ``spare_w1_5_oai220/A2``, is the select of bit 1 from
one spare inverter to four multiplexers in three groups. The twelve more stock markers lie in the
rules that stock blocks break, around the new vias.

Release 5.0
-----------

Release 5.0 is a new base of the eight-row part. Its function is release
4.2's exactly and its top is a drop-in for release 4.2's, with the same
outline, ports, pins, pin order and bumps, but both levels are laid out anew
so that the changes to come find spares, margin and routing room again.
After release 4.2 the part had none to spare: the west region kept 52 AOI22
and OAI22 against its floor of 50, with none left in group ``w1_6`` beside
the loss estimator; half the slice's spare flops (14 of 28) took a gated
clock; the top's three clock gates loaded column 0's slice buffer, so that
column's slices were clocked later than the others; M6 over the slice's
north band was close to full; and setup at SS had fallen from +47.6 ps to
+39.0 ps. A metal change cannot mend any of these, so release 4.2's change
is rolled into the RTL and the part is built again.

Sources
~~~~~~~

The RTL is release 4.2's patched copy, the locked RTL with ``eco/01`` to
``eco/10`` (``build/eco_4_2``), which release 4.2's make rule writes. Nothing
in it changes. The averages' update condition and their gate's enable,
``report_valid & path_mask[report_path]``, now come from synthesis of that
source rather than from 23 spare cells. The benches are release 4.2's: the
locked bench through ``eco/11``, the slice bench, the eight-row bench and the
power-intent checks through ``eco/12``. ``designs/fec_slice_5_0.json`` and
``designs/irrawaddy_fec_5_0.json`` name those files, and
``flow/release_5_0.mk`` runs the releases' stage rules again with
``RELEASE=5.0``, with release 4.1's settings and the changes below.

Spares
~~~~~~

The mix is sized from the two changes made so far, both at the top:

=================  ==========================================  ====================
change             spares used                                 where
=================  ==========================================  ====================
release 1.1        25 flops, 50 AOI22 and OAI22 as 2:1         west region
                   multiplexers, 4 BUF
release 4.2        7 AOI22, 9 OAI22, 5 INV, 2 BUF              seven groups within
                                                               17 um of the loss
                                                               estimator, the
                                                               configuration
                                                               decoder and the
                                                               redundancy selector
=================  ==========================================  ====================

Every group keeps release 2.0's contents (two scan flops, two each of AOI22,
OAI22, NAND2, NOR2 and INV, a BUF and a tie cell of each value), which both
changes fit. What changes is the number of groups in the west region, where
both changes were made. Its squares are 12 um wide and 9 um high instead of
18 um, which gives 32 groups there instead of 17 and 54 in the top, so the
west region holds 64 flops, 128 AOI22 and OAI22 and 32 BUF. Release 2.0's
floor there, one change of release 1.1's size, stays, and above it the
region must hold a second one: 50 flops, 100 AOI22 and OAI22 and 8 BUF in
all. A change of release 4.2's size made there first still leaves 112
AOI22 and OAI22, above that bar, and both changes of the part's history
together (116 gates) leave 12 above the floor. Squares 11 um high gave 26
groups (104 gates), which a change of release 4.2's size would have taken
below the bar; they were tried because the first layout of the second slice
stopped the top's last repair 18 sites short, which a spine station's full
fence caused and not the spares (*Margins and repair*). The groups whose
centres lie within 30 um (x plus y) of the centroid of the loss estimator's,
the configuration decoder's or the redundancy selector's registers must
each hold a change of release 4.2's size; they hold 12, 13 and 13 groups.
The three neighbourhoods overlap, since all three units stand in the north
half of the west region, so two changes of release 4.2's size at once fit
by count (ten groups of the 13 or so), but the far groups lie up to 30 um
from the unit. Every register of both levels keeps a spare of each kind
within 30 um (x plus y): the farthest at the top is 19.7 um, in the slice
20.0 um.

=================================  ==============  ==============  ============
spares                             release 4.1     release 5.0     least
                                   slice / 4.2     slice / top
                                   top
=================================  ==============  ==============  ============
slice, groups and spares           14, 210         14, 210 (1.67   1 % of
                                                   % of cells)     placed cells
slice spare flops on a gated       14 of 28        0 of 28         0
clock
top, groups and spares             40, 600 (23     54, 810 (5.67   1.5 % of
                                   used)           % of cells)     placed cells
top spare flops on a gated clock   0 of 80         0 of 108        0
west region: flops, AOI22 and      34, 52, 15      64, 128, 32     50, 100, 8
OAI22, BUF
beside the loss estimator: AOI22,  release 4.2     24, 24, 24, 12  7, 9, 5, 2
OAI22, INV, BUF                    used them
=================================  ==============  ==============  ============

A next change of release 1.1's size would take 25 of the 64 flops and 50 of
the 128 multiplexer gates, in 25 of the 32 groups, and leave 14 flops and
28 gates above the floor. One of release 4.2's size at the loss estimator
takes five of its twelve groups, the OAI22 deciding the count.

Spare flops are placed before the clock tree and took the clock net of the
nearest register, which in the slice is a clock gate's output half the time.
A spare behind a gate is clocked only while its gate runs, and a change that
needs a free-running register could not use it. The spares' stage
(``flow/spares_ungated.tcl``) runs release 2.0's and then moves every spare
flop's clock pin to the clock port's net, so that the tree builder gives it
an ungated leaf; each keeps its place in its chain. The placed-design checks
of both levels trace each spare flop's clock back to the port through
buffers and inverters alone (``SPARE_UNGATED``), and fail on release 4.1's
placed slice with its 14 gated spares.

Clock plan
~~~~~~~~~~

The top's trunk is release 4.1's: from the clock pin east along the spine to
its middle, two branches and one leaf and one slice buffer a column, each
slice buffer driving the two slices of its column. In release 4.1 the three
clock gates of the top (configuration registers, coefficients, loss
averages, 411 registers) hung on column 0's slice buffer, a stage ahead of
the leaves' trees. Their load slowed that buffer's edge to 47.7 ps against
26.6 ps in the other columns, and column 0's slices saw the clock 9.1 ps
later at SS at their pins and 17 ps later at their registers.

In release 5.0 the gates hang on a trunk buffer of their own,
``clock_trunk_gates_0``, which stands beside the branch of columns 0 and 1
and is fed from the middle of the trunk by ``clock_trunk_gates_feed_0``
beside the branches' driver. The gates thus keep the slice buffers' depth,
and no branch or slice buffer drives anything of theirs. Two placements
were tried first. Fed by the branch and placed at the gates' mean place, 98
um west of it, the buffer's wire loaded the branch and spread the slices
over 12.1 ps at SS (run 92); fed by the branch and placed beside it, the
spread was 4.0 ps with the first slice and 5.5 ps with the second (runs 93
and 100). The balance stages go in front of the leaves and the gates'
buffer together, or in front of the slice buffers, and end with the slices
+12.5 ps after the top's registers at SS by the stage's estimate.

Fed from the middle, the columns of the west branch still came 3 to 5 ps
after those of the east branch (runs 101 to 104), the same in both modes,
which the stage's own extraction showed at about two thirds of sign-off's
figure. The repair on extracted wires therefore measures the slices' clock
pins at both corners and gives the four slice buffers the cells of
``SLICE_BUFFER_CELLS`` (BUFx24 and BUFx16f in two thresholds, BUFx12f) whose
combination spreads the columns least at the worse corner. A threshold
flavour alone evened the slow corner and left 4.6 ps at the fast one (run
105). On the signed-off layout the west branch's columns take BUFx16f and
the east branch's BUFx24, both LVT, and the slices' pins lie within 1.3 ps
at SS and 1.1 ps at FF in both modes (run 108, ``make
release-5-0-clock-spread``).

A balance target 10 ps on the slices' early side was tried (runs 94 and 99).
It gave the west port's inputs +13 ps of flat setup with the first slice,
but with the second it took three stages, put the top's registers 21 ps
after the slices and left the hold repair 737 endpoints, so the stage
balances to zero as before (``CLOCK_BALANCE_TARGET = 0``).

The port-clock check reads the routed offsets. The slices' registers come
after the top's by +12.9 to +14.3 ps at SS and +3.4 to +4.7 ps at FF
(release 4.1: +5.1 to +6.8 ps in columns 1 to 3 and +19.9 and +22.3 ps in
column 0 at SS), so the eight slices now differ by 1.4 ps among themselves
and no column stands apart. The top's port registers span 38.3 ps around
their mean at SS, within the check's 50 ps.

North band
~~~~~~~~~~

M6 is the only layer that runs west to east over the north pairs, and in
release 4.1 most of the slice's 337 edge pins a side stood at the band's
heights (29.6 to 64.8 um against the band from 36.2 um up). The guides of
release 4.1's routed slice cross x = 71.5 um on M6 at the band's heights
with 309 nets:

==========================================================  =====  ======================
class                                                       nets   from, to (x, um)
==========================================================  =====  ======================
register to output buffer                                   105    0.8 to 73.9, up to 89.4
input buffer to lane or coefficient register                94     0.5 to 17.8, 73.2 to 89.0
row 2 and 3 product register to the other row's write gate  50     73.2 to 87.7, 52.1 to 66.5
lane register to lane register (lane 0, drain select)       30     11.9 to 70.3, 73.2 to 88.6
multiplier inputs                                           12     0.6 to 15.6, up to 87.6
macro pins, clock, scan, other                              18
==========================================================  =====  ======================

There are two causes. Every lane that passes the slice crosses it at its
pin's height, so the pins' heights fill the band; spread evenly, the band
has room for about 256 wires at 85 % at any x. And the placer put the cones
of rows 0 to 3 in the north corners and those of rows 5 and 6 in the middle
of the south edge, on the far side of their macros from the channels that
their pins open onto, so their products cross a macro on M6 (the band's
two outer macros in the north, the inner ones in the south).

The fix acts at both. After the floorplan,
``flow/fec_slice_5_0/edge_pins.tcl`` moves bits 0 to 19 of the four lanes
on both edges (80 pins a side) from 29.6 to 37.8 um down to 1.3 to 10.6 um,
on M6 over the outer south macros, each bit with its four lanes so that
every lane stays straight, and puts 70 further pins beside the strip. The
other 257 pins a side move down by up to 9.6 um and 128 of them change
layer, so each edge keeps 169 pins on M4 and 168 on M6, and each input pin
keeps the height of its output twin, so the wires between slices stay
straight. The control pins move from 42.8 to 51.4 um to 34.2 to 45.2 um.
The top's pins are not the slice's, so the top keeps release 4.2's pins;
its buses into the slices' edges are routed anew to the new heights. The
message buffer's data runs 12,850 um of top wire against 11,065 um in
release 4.1, its longest bit 58 um against 42 um, and the transmit data
4,362 um against 3,687 um; no bus gains a station, and the stations in the
spine keep their fences (*Bus plan, release 5.0*). ``flow/fec_slice_5_0/global_place.tcl``
holds each row's 64 product registers where its pair's channel opens (below
the north channels, above the south channels in the corners, 4 um wider
than the channel) while the cells are placed, and lets them go before the
scan chains are stitched.

``make band-congestion`` (``scripts/band_congestion.py``) reads the router's
gcell grid, as the global route stage stores it, through
``flow/fec_slice_5_0/gcell_usage.tcl``, and counts each gcell's wires
against its tracks less the 10 % reserve of the global route, as release
4.1's map did, over the north and the south macros. The congestion maps of
both releases are ``doc/images/fec_slice_4_1_congestion.png`` and
``doc/images/fec_slice_5_0_congestion.png``.

=============================  ====================  ====================
M6 and M5 over the bands       release 4.1 (peak,    release 5.0 (peak,
                               gcells over 85 %)     gcells over 85 %)
=============================  ====================  ====================
north band, M6                 100 %, 1,027          87.5 %, 75
north band, M5                 100 %, 5              100 %, 5
south band, M6                 100 %, 344            100 %, 5
south band, M5                 80 %, 0               100 %, 22
=============================  ====================  ====================

The target, no gcell of the north band above 85 % of its M6 tracks, is not
met: 75 gcells remain above it, over rows 0 to 3 at y 37 to 54 um, each at 7
of 8 tracks. The trials of run 95 moved 16 to 32 bits of the lanes, held
the product registers alone or with their cones, and capped the band by a
region reserve of 26 % on M6, which overflowed at twelve gcells; none met
the target, and the results moved by about half with the placement's
start. South M5 takes 22 gcells over 85 % at the south channels' mouths,
where rows 4 to 7 now reach their channels from the corners, against none
in release 4.1. The target stands in ``signoff/pending``
(``band_5_0:north_m6``, a row of the project's own), and ``make release-5-0-band`` prints it as open
while that row stands.

Margins and repair
~~~~~~~~~~~~~~~~~~

Setup at SS must be at least +55 ps in the slice and +45 ps at the top
(goals of the limits), and flat setup in mode ``func`` at least +40 ps
(``CHECKS_FLAT_SETUP_func``, a bar of the flat timing check).

The slice's power recovery keeps 55 ps of setup by the flow's estimate
(``SETUP_MARGIN`` of ``FEC_SLICE_POWER_SETTINGS``), where release 4.1 kept
20 ps. With 20 ps and the band's fix, the path from ``in_ctrl[1]`` to the
enable of the lane registers' gate, which is clocked at the root of the
tree 136 ps before the registers that set the ports' budgets, kept 48.3 ps
in the flow and 53.1 ps at sign-off (run 96). Repairing to 55 ps on the
global routes instead resized 846 cells for four endpoints, and its hold
buffers overflowed a gcell of the strip (run 97). Keeping 55 ps through the
recovery gives +73.0 ps at sign-off (run 98).

At the top every repair keeps 40 ps (``SETUP_MARGIN``), and the repair on
extracted wires (``flow/irrawaddy_fec_5_0/eco.tcl``) keeps 48 ps
(``ECO_SETUP_MARGIN``) while it repairs hold: release 4.1's stage put 85 ps
delay cells on nets shared by the west port's input cones and their hold
paths, and the first layout read +42.6 ps (run 91). The west region is
full, so the hold repair finds no room for some of its buffers
(``RSZ-9913``). The stage therefore ends by putting a delay cell in front of
each register pin that still has less than 5 ps of hold at either corner,
the smallest of HB1 to HB4 that mends it while the paths through it keep
the setup margin, and, where the register's setup cannot take it, in front
of the first pin further back on the hold path that can. A cell for a
register in one of the spine's station fences leaves the fence, which has
no room for it. The signed-off layout takes 328 such cells, and 184 buffers
from the hold repair; ``hold_groups.py`` counts both, 537 hold buffers with
the earlier stages' (bar 1,000).

Frozen items and targets
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/fec_slice_5_0.toml`` and ``signoff/irrawaddy_fec_5_0.toml``
include the release's limits. The top's ``[frozen]`` starts from release
4.2's routed top and keeps ``ports``, ``pins``, ``pin_order`` and
``outline``; ``make release-5-0-lef-drop-in`` compares the top's abstract
with release 4.2's pin by pin. The slice's starts from release 4.1's routed
slice and keeps ``ports`` and ``outline``; its pins move for the north band,
so their places and order are not kept. The bumps are release 4.0's
(``make bumps-check-5-0``).

======================================  ===============  ===========================
target                                  bar              checked by
======================================  ===============  ===========================
setup at SS, slice                      +55 ps           sign-off goal
setup at SS, top                        +45 ps           sign-off goal
flat setup at SS, mode ``func``         +40 ps           flat timing check
hold at FF, both levels and flat        0 ps             sign-off, flat timing check
hold buffers at the top                 1,000            ``hold_groups.py``
slices' clock pins, spread              5 ps at SS and   ``make
                                        FF, both modes   release-5-0-clock-spread``
north band, M6 at global route          85 % of tracks   ``make release-5-0-band``
                                        less reserve
spare flops on a gated clock            none             placed-design checks
west region and unit neighbourhoods     as above         top's floorplan check
power at TT, slice and block            43.5, 355.0 mW   sign-off goals
IR drop, slice and top share            1.0, 2.0 %       sign-off limits
======================================  ===============  ===========================

Tests
~~~~~

The benches are release 4.2's, on the same sources: sign-off's runs on the
RTL and the netlists, and ``make release-5-0-routed-latency`` with the
latency checks, ``last_packet``, ``inactive_paths`` and
``credit_saturation`` on both routed netlists. ``make
release-5-0-own-checks`` runs every own check of release 4.1 on both
layouts (flat timing in both modes at SS and FF, the port registers'
clocks, clock slew at every pin, the floorplan checks with the spares, Vt
mix, utilization and channels, hold buffers, scan shift through every chain
with every clock gate's functional enable held low, the four-state reset
run, the proofs of both routed levels, the abstract against release 4.2's,
the bus plan), and the new ones: the slices' clock spread and the band.
The slice is proved equal to its RTL from any state; the top from the
interface's reset of four cycles, as release 4.2's was, since from any
power-up state the proof finds no relation between the registers.

``make release-5-0-check-fails`` runs the failing copies: the slice's
spare check on release 4.1's placed slice (14 gated spare flops), the top's
floorplan check on release 5.0's top without the spares near the loss
estimator and without those of the west region, the clock spread on
release 4.2's top (9.1 ps at SS, 6.3 ps at FF) and without its parasitics,
the band script on its report cut short and without M6, and the scan shift
with a gate's test enable cut.

Results
~~~~~~~

Sign-off's runs 107 and 108, against release 4.1's slice (run 64) and
release 4.2's top (run 86). Flat timing, the clock spread, the port clocks,
the spares and the hold buffers come from ``make release-5-0-own-checks``
on run 108's parasitics, the band from ``make release-5-0-band``.

=======================================  ==================  ==================
figure                                   release 4.1 / 4.2   release 5.0
=======================================  ==================  ==================
setup at SS, slice / top                 +60.6 / +39.0 ps    +73.0 / +56.4 ps
hold at FF, slice / top                  +8.6 / +8.0 ps      +10.3 / +3.9 ps
flat setup at SS / hold at FF, ``func``  +27 / +8 ps         +57 / +5 ps
slices' clock pins, spread SS / FF       9.1 / 6.3 ps        1.3 / 1.1 ps
slices after the top's registers, SS     +5 to +22 ps        +12.9 to +14.3 ps
north band M6, peak and gcells over 85   100 %, 1,027        87.5 %, 75
%
spare flops on a gated clock, slice /    14 of 28 / 0 of 80  0 of 28 / 0 of 108
top
west region spares: flops, AOI22 and     34, 52, 15          64, 128, 32
OAI22, BUF
placed cells, slice / top                13,253 / 14,699     13,039 / 15,084
power at TT, slice / block               43.12 / 352.81 mW   43.01 / 352.02 mW
IR drop, slice / top (worse rail)        0.48 / 1.37 %       0.48 / 1.37 %
hold buffers at the top                  766                 537 (328 of them
                                                             the last repair's)
SLVT share, both levels                  2.2 %               2.0 %
worst clock slew at a clock pin, SS      58.5 ps             57.1 ps
mutants, slice / top (all, control)      28/30, 15/20 /      28/30, 15/20 /
                                         27/30, 18/20        27/30, 18/20
router markers, slice / top              0 / 0               0 / 0
stock DRC markers, slice / top (not      20,808 / 366,474    22,533 / 367,386
judged)
=======================================  ==================  ==================

The block's power at TT on the routed netlists by repair count (``make
power-by-r-5-0``, beside release 4.1's ``make power-by-r-4-1``) falls by
0.5 to 0.9 mW under traffic, mostly in the slices, and rises by 0.4 mW when
idle, where the spare flops now on ungated leaves are clocked every cycle:

==========  ================  ================  ==================
R           release 4.1       release 5.0       difference
==========  ================  ================  ==================
0           42.37 mW          41.82 mW          -0.55 mW
2           132.98 mW         132.33 mW         -0.65 mW
4           213.43 mW         212.50 mW         -0.93 mW
8           350.52 mW         349.88 mW         -0.64 mW
idle        20.02 mW          20.43 mW          +0.41 mW
==========  ================  ================  ==================

The slice's worst setup path is still the gate enable from ``in_ctrl[1]``,
now at +73.0 ps. The top's worst runs from ``credit_count[0]`` to
``credit_count[11]`` in the west port, whose hold from ``mb_desc[0]`` the
last repair mends in front of the gate that joins them. The top's hold at
FF, +3.9 ps, is lower than release 4.2's +8.0 ps: the last repair aims at 5
ps on its own extraction. The mutant survivors are release 4.1's: the
slice's row product and read enables and a clock gate's test enable, which
only waste power and which the power-intent checks catch (``make
power-intent-check-fails``, on the same slice RTL), and the credit
station's reset at the top, proved equal at the ports (``make
release-5-0-credit-station``).

Open items
~~~~~~~~~~

* The north band's M6 target is missed (87.5 %, 75 gcells over 85 %), and
  south M5 takes 22 gcells over 85 % (none in release 4.1); see *North
  band*.
* The top's hold at FF is +3.9 ps, with 328 delay cells from the last
  repair; the west region has no room left for the hold repair's own
  buffers (``RSZ-9913``).
* The routed top is proved equal to the RTL from the interface's reset of
  four cycles only, as release 4.2's.
* Two changes of release 4.2's size at two units at once fit by count, but
  no allocation of them has been made on the layout.
