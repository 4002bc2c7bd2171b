Slice trial placement at eight rows
===================================

The first full-size synthesis and placement of ``fec_slice``, with
``N_ROWS`` = 8, ideal clocks, mode ``func`` at SS with 5 % OCV and 30 ps of
setup uncertainty.

Synthesis gave 10,083 cells (995 registers, 8 macros, 1,387 um2 of standard
cells), about half the requirement's estimate of 20,000. The core was derived
from that area at 53 % start utilization beside the SRAM band: 4 pairs of
(2 x 8.36 + 9.5) um make 104.9 um of width, and the logic takes 26.5 um of
height below 28 um of macros and a 1.08 um halo, so the slice is
104.9 x 55.6 um instead of the plan's 74 um of height.

.. code-block:: text

   cells 12211, flops 995, buffers 1293, inverters 1403, taps 1260, macros 8
   flavour R   10737 cells,  87.9 %
   flavour L     641 cells,   5.2 %
   flavour SL    833 cells,   6.8 %
   cell area 1610.3 um2 over 2776.2 um2 beside the band: 58.0 %

The worst setup path, +16.5 ps, runs from ``s1_coefficients[50]`` to the port
``out_ctrl[67]``: the coefficient register also feeds 64 multipliers, so the
port path goes through their fanout tree. The next, +29.2 ps, is lane 0 through
a multiplier into the product register. The SRAM paths have more than 300 ps
to spare. Hold was +4.1 ps with ideal clocks.

The run decided the slice's outline and showed that the row count has to be
derived again from the cell count (record 003).
