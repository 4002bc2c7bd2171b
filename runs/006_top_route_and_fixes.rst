Top routing, and the fixes that sign-off asked for
==================================================

The top was routed on the routed slice's views and signed off whole three
times before it passed. Each run's misses and their causes:

``unread_input``
   49 input bits are never read: the reserved fields of ``lr_data`` and
   ``mb_desc``, which the specification says are ignored. They are now listed
   under ``[[allow]]`` with that reason.

IR drop
   The first whole run had no feed points and read 6.4 % on VDD; with the
   bumps of the power-grid stage given as pad-sized feeds it read 2.42 %,
   against the top's share of 2.0 %. After the power-grid stage was revised,
   the third whole run passed ir.

``slew`` at six slice inputs
   ``u_slice_*/in_lanes[114]`` reached 0.226 ns against 0.213 ns in the five
   slices that have a western neighbour. Inside the slice, timing-driven
   placement had buffered that input 100 um from its pin, and the abstract
   showed the wire as 23.5 fF of pin capacitance. The slice now moves each
   lane port's buffer beside its pin and keeps the port nets; the largest
   slice input fell to 3.9 fF and the check passed.

``routing`` shorts and one ``lvs`` short
   126 shorts on M4 to M6 between top wires and the slices, all at the
   spine-side edge: the slice abstract's bloated obstructions reached 23 nm
   past the outline, over the pins' approach. The abstract's obstructions are
   now cut to the outline, and routing and lvs passed.

``levels``
   The top's run needs a passing whole run of the slice on the same GDS; the
   slice was signed off again after its port-buffer change.

.. code-block:: text

   before  FAIL  electrical  slew/func/SS: 6 pins over; worst u_slice_s1/in_lanes[114] 0.2263 ns (at most 0.2132)
   before  FAIL  routing     rules/Short/M5: 72, rules/Short/M6: 40
   after   PASS  electrical  13 of 13 items passed
   after   PASS  routing     6 of 6 items passed
   after   PASS  lvs         7 of 7 items passed
