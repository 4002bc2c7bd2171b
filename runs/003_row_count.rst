Choice of the row count
=======================

The requirement plans about 176,000 cells (20,000 a slice, 16,000 at the top)
and accepts 6 to 10 repair rows. The first syntheses at full size gave:

=========  ==============  ============  ==============
N_ROWS     slice cells     top cells     total
=========  ==============  ============  ==============
6          7,771           (not run)     about 70,000
8          10,083          8,213         88,877
10         12,353          about 8,500   about 107,000
=========  ==============  ============  ==============

Slice counts include the macros and clock gates (synthesis with the SS libraries). The
top at 10 rows is estimated from the 8-row run plus the wider coefficient
broadcast. A row costs about 1,150 cells a slice, against the requirement's
estimate of 2,000, and the logic is not padded to reach a size. Ten rows come
nearest the planned size, so ``N_ROWS`` = 10, set in ``fec_pkg``. The design
then has 80 SRAM macros instead of 64, and the slice is five SRAM pairs wide.
