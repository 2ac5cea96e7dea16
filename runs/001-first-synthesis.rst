First synthesis and the lane count
==================================

The first synthesis of the complete RTL at LANES = 4 gave the counts below,
mapped to the SS libraries with LVT first and SLVT allowed, with the
per-lane and per-channel copy registers kept.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells
     - 74,461 (209 buffers, 17,392 inverters)
   * - Flops
     - 15,156
   * - Standard-cell area
     - 10,728 um2
   * - SLVT share
     - 21.6% of cells
   * - SRAMs
     - 12, 16,854 um2 by LEF

Four lanes hold nearly all of the datapath (convolvers, line delays,
compositors and their weight copies), and the rest (tables, generator,
register file, memory channels) is a few thousand cells. Two lanes would
therefore give roughly 40,000 cells and eight lanes roughly 140,000, so
LANES = 4 is the legal value nearest the specification's 85,000 placed
instances. The first placement of this netlist had 80,949 standard cells
plus 6,281 taps and the twelve SRAMs, 87,242 instances in all.

The synthesis estimate first missed the clock by 78 ps on the path from the
core reset synchronizer to ``vox_ready``. That path counted the output
budget from the clock source rather than from the mean register arrival
that sign-off uses, and it went away once the synthesis script set a zero
clock-tree estimate.
