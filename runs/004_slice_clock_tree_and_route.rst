Slice clock tree, routing and first sign-off
============================================

The slice at ten rows (12,477 cells after synthesis, 131.1 x 54.8 um, 53.0 %
at start) was taken through the clock tree, routing, GDS and views, and signed
off whole twice.

The SRAM inputs need 50 ps of hold at every corner. The twenty SRAM clock gates
were taken off the clock net before the register tree was built, sized up,
placed beside their macros and fed from a branch of their own at the clock pin.
Buffers were then added at the register tree's root until the SRAM clocks lead
the register mean by at least 60 ps at SS and every SRAM input meets hold by
skew at FF.

=============  ==================  =============  ================
root stages    lead SS / FF (ps)   hold buffers   on SRAM inputs
=============  ==================  =============  ================
one            56.5 / 29.1         not recorded   87
two (kept)     87.5 / 46.1         607            0
=============  ==================  =============  ================

The 607 hold buffers lie on input-port and scan-in paths, whose budget has a
minimum of 0 ps. The price is 267 ps of register clock latency at SS.

=================  ===========  ===========  ===========  ==========
stage              setup (ps)   hold (ps)    overflow     violations
=================  ===========  ===========  ===========  ==========
placement (ideal)  +32.1        +3.7
clock tree         +59.1        +10.1
global route       +66.8        +12.5        0
detailed route     +71.5        +11.3                     0
=================  ===========  ===========  ===========  ==========

Setup at SS, hold at FF, both in mode ``func``. The whole sign-off of the
first routed layout failed ``sdc`` on every ``in_`` and ``out_`` port for want
of a ``[[timing.port]]`` entry; the partition budgets were added to the
configuration. The second whole run passed 26 checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   figures: setup_slack_ns=0.0656 hold_slack_ns=0.0107 power_mw=40.742

IR drop was 0.41 % against the slice's share of 1.0 %. The mutant survivors
are answered in record 005.
