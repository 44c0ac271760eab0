Scan chains by clock leaf
=========================

With the hold margins of run record "Clock tree and routing of the tile",
the routed tile held 3,456 hold buffers, 11% of its cells. A trace of
their loads on the finished database showed 2,834 of them feeding scan
inputs alone. The chains were stitched by place before the tree, so
neighbours on a chain mostly hang on different clock leaves, and at FF the
short path from one flop's output to the next one's scan input misses hold
by up to 28 ps against the skew between two leaves.

The clock tree stage now stitches the chains again as soon as the tree
stands, before any repair. Each chain keeps its first and last flop, and
with them its ports and the wiring at both ends. The clock leaves are
dealt to the chains from west to east in equal shares of flops, so that
every chain takes whole leaves, and a chain walks its leaves north and
back south, going on within a leaf to the nearest flop left. Two flops on
one leaf share their clock up to the leaf's last wire, so the shift path
between them needs no buffer. Buffers that fed only scan inputs before
are removed with their nets (10 on this run). The chains then hold 237 to
304 flops, under the limit of 500, and are traced again after hold repair.

A first version took each leaf's flops in order of height, which left
33.3 mm of scan wire between flop centres. The walk to the nearest flop
brought that to 23.3 mm, against 13.9 mm for the chains stitched by
place.

On the RTL of 09:06, with everything else equal:

.. list-table::
   :header-rows: 1

   * - Figure
     - Chains by place
     - Chains by clock leaf
   * - hold buffers
     - 3,784
     - 1,180
   * - cells
     - 31,065
     - 28,682
   * - cell area (um2)
     - 5,419.2
     - 5,247.7
   * - utilization (%)
     - 75.1
     - 72.8
   * - routed wire (um)
     - 95,137
     - 107,114
   * - global route track use (%)
     - 13.7
     - 15.4
   * - setup WNS at SS (ps)
     - +25.7
     - +27.8
   * - hold WNS at FF (ps)
     - +7.6
     - +9.2

The change saves 7.7% of the cells and 3.2% of the cell area for 12.6%
more wire, most of it on the flops' outputs. Power was not measured, so
whether the longer scan wires cost more in the functional mode than the
removed buffers did is not known. Sign-off on this layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 86 s
   PASS  slack        30 of 30 items passed, 87 s
   PASS  clocks       10 of 10 items passed, 190 s
   pass setup/func/SS 0.03111 ns (at least 0), g_lane[0].u_lane.u_farrow.mu_digit[18]$_DFF_P_/QN to g_lane[0].u_lane.u_farrow.horner_part[3][30]$_DFF_P_/D
   pass hold/func/FF 0.007043 ns (at least 0), rsm_frac[14] to rsm_frac_in[14]$_DFF_P_/D

The worst hold path is now a port path, from ``rsm_frac[14]`` to its input
register against an input delay of 0, which the flow reads 2.1 ps better
(+9.2 ps). The worst hold path inside the tile keeps +9.4 ps in the flow.

The project's shift simulation through every chain passed on the routed
netlist of a later RTL (9,202 flops), whose chains hold 222 to 311 flops:

.. code-block:: text

   scan_shift: 32 chains, shifting 439 cycles with scan_en and test_mode high
   32 passed, 0 failed
