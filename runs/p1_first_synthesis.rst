.. ============================================================================
.. p1_first_synthesis.rst : first full-size synthesis and the bank count
.. ============================================================================

=============================
P1. First synthesis (8 banks)
=============================

1. Result
=========

The first synthesis took the full RTL (256 channels, 8 banks, 8 SRAMs)
through OpenROAD-flow-scripts with SYNTH_HIERARCHICAL = 1, ABC_AREA = 1, an
empty adder map and -noabc, at commit d6721e6 (RTL of b63615c). The counts
from the synthesized database are given in the following table.

=============================  ==============  ===========================
Item                           Built           Plan
=============================  ==============  ===========================
instances (cells and macros)   59,197          about 37,000
buffers among them             1,132
standard-cell area             468,813 um2     about 420,000 um2
SRAM area                      2,276,308 um2   2,276,000 um2
channels (seq_channel)         281,600 um2     about 20,000 cells
refill engines (8)             110,800 um2     about 6,000 cells
=============================  ==============  ===========================

Area is 12% over the plan, but the count is 1.6 times the plan's. The
synthesis script maps for delay, which gives many small cells (about 1.8
times the count of the area script on this kit for the same logic), and the
refill's fast carry and round-robin arbiter came out at about 1,300 cells a
bank against the plan's 750.

2. Bank count
=============

The rule of the plan would set ``NUM_BANKS`` to the count nearest 37,000
cells, which at 59,197 cells for 8 banks would be below the allowed range.
``NUM_BANKS`` stays at 8, for the reasons of plan section 9.4 (finding R9):
six or seven banks leave no halo beside the keep-out, nine or ten need five
SRAM columns that do not fit, and the print-data frame is sized for 8 banks.
Because the cell area is near the plan, the 45% outline is also near the
plan (3,246 by 2,029 um against about 3,180 by 1,990 um).

3. Not checked
==============

The cell count with the area script was not measured, so the 1.8 factor is
taken from earlier work on this kit, not from this design.
