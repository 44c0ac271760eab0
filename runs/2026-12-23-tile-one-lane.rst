The tile with one lane
======================

With ``LANES = 1`` the tile went through synthesis and placement in one
run of ``make tile``. Synthesis gave 26,564 cells, 9,008 of them flops, and
4,315 um2 of cell area, with the clock met by 1 ps on its own estimate. The
32 chains of the interface specification now hold 282 flops each, well
under the limit of 500, so the run needed no raised chain limit.

The floorplan sized the core at 68% of the cell area with scan flops
(4,972 um2), which gave a core of 59.9 by 122.0 um and a die of 62.0 by
124.2 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two lanes (run "placed-tile")
     - One lane
   * - synthesized cells
     - 52,184
     - 26,564
   * - placed cells
     - 54,899
     - 27,846
   * - flops
     - 17,277
     - 9,008
   * - cell area (um2)
     - 9,947.0
     - 5,090.6
   * - core area (um2)
     - 14,210.3
     - 7,308.5
   * - placed WNS, ideal clocks (ps)
     - +29.8
     - +39.2
   * - placed hold WNS (ps)
     - +6.6
     - +6.8

The worst placed path runs through a Horner step of the resampler:

.. code-block:: text

   Startpoint: g_lane[0].u_lane.u_farrow.mu[6]$_DFF_P_
   Endpoint: g_lane[0].u_lane.u_farrow.horner_part[1][24]$_DFF_P_
   ...
                                 39.22   slack (MET)

A trial global route of the placed tile used 12.1% of the tracks on M2 to
M6 with no overflow. Its tightest spot, near the middle of the east half,
reached 66% of what detailed routing can fill. The picture of the placed
tile shows the cells spread evenly over the core, with small gaps that
the later repairs fill.

The clock was still ideal, so neither the tree nor hold at the fast corner
was known from this run.
