Top trial placement
===================

The first placement of ``irrawaddy_fec`` on the placed slice's views (ideal
clocks, SS, mode ``func``).

The die was derived from its parts: 25.7 um of west region, four slices of
104.9 um, three channels of 12.0 um and 12.0 um of east region make 493.3 um;
two slices of 55.6 um, an 11.6 um spine and two margins of 20.8 um make
164.4 um, so the outline is 3:1. The margins are empty because the slice is
shorter than planned.

The first two placements failed badly, at -977 ps and then -652 ps. The units
and the stations had been fenced into their regions, but the cells that repair
added, and logic that the fences' name queries missed, were legalised outside
them, up to 400 um away from their registers. The fix was to assign cells to a
fence by their connections as well as their names, and new cells by where they
stand, and to keep the 2,022 slice-to-slice nets as plain wires.

.. code-block:: text

   placed top cells 9757, registers 2687, 1365.5 um2, SLVT 11 %
   west 1701 of 1701 registers, spine 401 of 401, east 578 of 578
   worst setup +41.8 ps  u_loss_estimator.averages -> u_redundancy_selector.worst
   slice to slice +572 ps, tx_data outputs +336 ps, mb_data inputs +478 ps

The worst path is the masked maximum over 16 paths, written as a chain; it
meets, but is the first candidate for a balanced tree. Hold at ``mb_*`` inputs
was -19.7 ps with ideal clocks and no repair yet.
