First synthesis of drx_tile
===========================

The first synthesis of the whole tile with ``LANES = 2`` gave 51,681 cells,
17,239 of them flops, and 8,355 um2 of cell area at the slow corner in LVT.
That is 2.9 times the planned 18,000 cells a tile. The flops alone are 1.6
times the 11,000 of the first estimate, and they set the size: at 0.36 um2 a
scan flop they are 6,300 um2, two thirds of the placed cell area.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops in each lane
     - Flops in the tile
   * - CIC decimator
     - 3,222
     - 6,444
   * - Farrow resampler
     - 3,226
     - 6,452
   * - CORDIC mixer
     - 999
     - 1,998
   * - NCO contexts
     - 729
     - 1,458
   * - lane registers
     - 67
     - 134
   * - held coefficients
     -
     - 512
   * - tile input registers
     -
     - 162
   * - word port
     -
     - 65
   * - reset tree
     -
     - 14

The synthesis estimate met the clock with 3 ps to spare. The tile's limits
set 36,000 cells and allow 1.5 times that, 54,000, at synthesis, so the
tile fits with 4% to spare. A later edit of the RTL brought the tile to
52,326 cells and 17,269 flops.

Consequences
------------

- A core of 14,200 um2 at 68% utilization makes a tile of about 80 by
  177 um in a 6:1 outline, against the planned 60 by 118 um.
- The 32 scan chains of the interface specification hold at most 16,000
  flops at 500 a chain, which 17,269 flops exceed (run record "Scan chains
  over their limit").
- ``LANES = 1`` would halve the lanes' 16,486 flops and bring the tile to
  about 27,000 cells. The figures are reported; the parameter is unchanged.
