Release 2.0's top at the slices' edges
======================================

Release 2.0's routed top, and so release 2.1's, which is made in metal alone
on it, held one M2 gap of 15 nm, under the kit's 18 nm, and every sign-off
run of both releases had passed. This record gives the gap, why neither the
router nor sign-off saw it, the check that now measures every metal gap of
each release's top, and the stage that routes release 2.0's top clear of it
(*Plan*, *Release 2.0*, *Slice edges*). All figures are from this machine, on
the build of commit 0e4a136 and the commits after it named below.

The gap
-------

``make metal-spacing`` (``scripts/metal_spacing.py``) flattens each metal
layer of a top's GDS, slices included, merges it and lists every pair of
edges closer than the technology LEF's minimum spacing, with the Euclidean
metric and whatever the edges' lengths. On the tops built from 0e4a136 it
gave, in about 35 s a top::

  PASS M1 (19/0) gaps under 18 nm: 0
  FAIL M2 (20/0) gaps under 18 nm: 1
    at (459.373, 86.192) um: 15 nm between edges of 477 and 477 nm; VIA_VIA23, VIA_via1_2_7290_18_1_202_36_36, fec_slice, top wiring
  PASS M3 (30/0) gaps under 18 nm: 0
  ...
  FAIL 1 of 9 layers with gaps

for release 2.0's top, the same for release 2.1's, and ``PASS 0 of 9 layers
with gaps`` for the tops of releases 1.0, 1.1, 3.0, 4.0, 4.1, 4.2 and 5.0.

The two shapes are the top's net ``net4680``, an M2 wire from x = 459.144 to
469.422 um with its top edge at y = 86.184 um, and the south rail of the
slice ``u_slice_n3`` (placed at 367.104, 86.208 um), whose M2 runs from
y = 86.199 to 86.217 um. The slice's outline starts at y = 86.208 um.

Why the router and sign-off passed it
-------------------------------------

The slice's rows reach its outline, so the rails of its first and last rows
lie half outside it, and the vias that its grid drops on them reach further.
``scripts/block_overhang.py`` lists that metal from the slice's GDS:

=====  ==========  =====================
layer  rectangles  reach past the outline
=====  ==========  =====================
M1     8           9 nm
M2     8           9 nm
M3     41          17 nm
M4     41          12 nm
M5     41          23 nm
=====  ==========  =====================

The slice's abstract has obstructions on M1 to M6 up to the outline only.
The router kept its wire 24 nm from that outline, which the LEF allows, and
sign-off's router check, which reads the same abstract, found no marker.

Sign-off's ``drc`` ran the flow's KLayout deck on 167 of the die's 833
windows in every run. A run of ``signoff run signoff/irrawaddy_fec_2_0.toml
--only drc --seed 5`` on release 2.0's top as built from 0e4a136 passed
(1,211 s with 4 cores, ``PASS drc 3 of 3 items passed``); stock markers of
that run lie 0.3 um from the gap, so its windows read the place. The deck's
``M2.S.1`` keeps only the markers that touch no M2 edge of 36 nm or less,
and this marker touches the 18 nm ends of both the wire and the rail;
``M1.S.1`` and ``M3.S.1`` are written the same way. The item stands in
``signoff/pending`` with a reason that starts with 'tool:', and ``make
metal-spacing`` stands in for it.

The check
---------

Each release's own checks run ``make metal-spacing-X-Y`` on its top. ``make
metal-spacing-check-fails`` (a CI step too) holds the script to small
layouts with a 1 um wire on every metal layer: two M2 stubs of 36 by 18 nm
end to end 18 nm apart pass; the same 17 nm apart fail at
(1.044, 1.009) um with edges of 18 and 18 nm; two stubs 12 nm apart each way
(17 nm corner to corner) fail; an M5 stub 23 nm beside the M5 wire fails; a
layout without M9 and a missing file end as errors (exit 2). The script
takes each layer's spacing from the LEF's plain ``SPACING`` or the first
entry of its ``SPACINGTABLE``, whichever is smaller: 18 nm on M1 to M3,
24 nm on M4 and M5, 32 nm on M6 and M7, 40 nm on M8 and M9.

The stage
---------

Release 2.0's top gains a last routed stage, ``09_slice_edges``
(``flow/irrawaddy_fec_2_0/slice_edges.tcl``), between the timing repair and
the final stage. It places the 139 rectangles at each of the eight slices,
decodes every signal and clock wire of the top, vias included, and lists
the nets with a shape closer to them than the layer's spacing. Those nets'
wires are removed and routed again, with the rectangles as obstructions,
which are removed before the database is written. The stage fails if a net
is still too close or has no wire. Its log on commit a6b7068::

  slices: 8; rectangles outside each: 139
  too close: net4680, M2 15.0 nm at (459.144, 86.166) um
  nets too close to the slices' metal outside their outline: 1
  before slow: setup 60.7 ps, tns 0.0 ps; hold 24.1 ps, tns 0.0 ps
  before fast: setup 265.7 ps, tns 0.0 ps; hold 8.1 ps, tns 0.0 ps
  after slow: setup 60.7 ps, tns 0.0 ps; hold 24.1 ps, tns 0.0 ps
  after fast: setup 265.7 ps, tns 0.0 ps; hold 8.1 ps, tns 0.0 ps

The net now leaves M2 at x = 459.837 um, east of the rail's end at
459.606 um, and runs on the track 45 nm further south below it. The router
reported no violation. The stage takes 12 s, and its output is the same
byte for byte when it runs again. Release 2.1's stages run again from the
new top and route the same 21 nets.

Results
-------

After the stage, ``make metal-spacing`` gives ``PASS 0 of 9 layers with
gaps`` on all nine tops. Sign-off on the working build:

====  ======================  ========  =========  ========  ==========  =======  ==========
run   configuration           verdict   setup      hold      power       vias     wire
====  ======================  ========  =========  ========  ==========  =======  ==========
113   ``fec_slice_2_0``       PASS      +71.1 ps   +11.6 ps  45.58 mW
114   ``irrawaddy_fec_2_0``   PASS      +73.9 ps   +2.8 ps   373.30 mW   126,835  176,125 um
115   ``irrawaddy_fec_2_1``   PASS      +58.7 ps   +2.8 ps   373.30 mW   126,962  176,219 um
====  ======================  ========  =========  ========  ==========  =======  ==========

Runs 113 to 115 took 343, 1,088 and 980 s with 8 cores. The figures equal
those of runs 33 and 36, wire length within 1 um, and ``record`` passed
against ``runs/signoff.csv``. The slice is unchanged. ``signoff run
--release`` passed on both tops (runs 116 and 117, 700 and 752 s with 12
cores), and their output replaces runs 33 and 36 in ``runs/signoff/``.

Clean build
-----------

A clean checkout of commit 20f29bd with an empty build folder ran ``make
signoff`` in 9,423 s (exit 0): every layout, SIGNOFF PASS for all fifteen
configurations of releases 1.0 to 5.0, and every release's own checks, each
with its top's ``make metal-spacing`` (``PASS 0 of 9 layers with gaps``) and
release 2.0's with ``make metal-spacing-check-fails``. Its stage
``09_slice_edges`` routed the same net again, and its DEFs of release 2.0's,
2.1's and 5.0's tops equal the working build's byte for byte. Its runs of
``fec_slice_2_0``, ``irrawaddy_fec_2_0`` and ``irrawaddy_fec_2_1`` (runs 118
to 120, 218, 678 and 933 s) give the figures of runs 113 to 115.

CI passed its 72 steps, the metal-gap check's cases among them (2 s), in
827 s, alone on a fresh clone of commit 2dcad86 with an empty ``HOME``.

Not done
--------

- The slice's abstract still stops at its outline. Only release 2.0's top
  runs the stage; the other releases' tops have no wire within spacing of
  the slices' metal outside their outlines, which their own checks hold.
- The stage's failure when a net stays too close was not seen, since the
  one net routed clear at the first try; its finder was seen to find that
  net on the earlier database.
- The metal-gap check measures spacing alone, not the deck's longer spacing
  rules for short edges (25 to 31 nm), nor any other layer.
