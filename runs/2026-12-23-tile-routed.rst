Clock tree and routing of the tile
==================================

The tile now runs from placement to a finished layout in four more stages
(clock tree, global route, detailed route, finish), with an ECO stage on
the routed database and the GDS, the abstract and the timing views behind
it. From the clock tree on, every stage loads the SS and FF corners
together, so that setup is repaired at SS and hold at FF in one session.

Clock tree
----------

One tree is built from the ``clk`` pin at the middle of the north edge
over the 9,186 flops and the 73 clock gates, with BUFx12 at the root,
BUFx4 to BUFx12 below it, a skew bound of 20 ps and a slew aim of 45 ps
at the registers. Clock wires are estimated on M5 in place of the
platform's clock value, which has nearly three times that layer's
resistance. On the last run the tree has 583 buffers, 469 of them leaves
with at most 64 sinks, in 8 levels. After the tree the constraints are
read again, so that the port budgets count from the mean arrival at the
registers.

On the finished tile, sign-off reads:

.. code-block:: text

   pass port_skew/func/SS/clk 0.0062659 ns (at most 0.033334), g_lane[0].u_lane.u_cordic.g_stage[0].x_next[18]$_DFF_P_/CLK at 0.2119, mean 0.2182; 0 of 321 port registers over
   pass slew/func/TT 30.803 ps (at most 60), g_lane[0].u_lane.u_cic.g_rail[1].g_comb[3].low_state[0][14]$_DFF_P_/CLK; 0 of 9186 pins over
   figures: clock_latency_ns=0.2182 clock_skew_ns=0.0190 port_skew_ns=0.0102

The mean insertion delay is 218 ps at SS and 126 ps at FF by sign-off, and
220 ps and 127 ps by the flow. The clock gates are reached about 125 ps
before the last register, because each gate drives a subtree of its own.

Hold margin
-----------

The first routed tile met setup at SS by 21.7 ps and hold at FF by 6.6 ps,
with hold repaired to 8 ps after the tree and to 6 ps at global route. A
block's hold reads 4 to 6 ps worse in flat timing than alone, so 6.6 ps
left too little for the top. Two trials on the same RTL raised both
margins:

.. list-table::
   :header-rows: 1

   * - Hold margins, tree and global route (ps)
     - 8 and 6
     - 10 and 8
     - 12 and 10
   * - setup WNS at SS (ps)
     - +21.7
     - +21.2
     - +22.0
   * - hold WNS at FF (ps)
     - +6.6
     - +8.1
     - +10.5
   * - cells
     - 30,198
     - 31,010
     - 31,764
   * - cell area (um2)
     - 5,349.7
     - 5,410.7
     - 5,474.1

The flow takes 10 and 8 ps, which leaves the flat timing its allowance
for 1.2% of area. Most of the hold buffers sat on scan inputs, which run
"Scan chains by clock leaf" removed later.

Routing and finish
------------------

Global routing on M2 to M6 used 15.4% of the tracks with no overflow, and
detailed routing ended with no violation after 7 iterations. The detailed
route starts only where the global route left no overflow and setup and
hold are within 10 and 5 ps of met. The finish fills every row, checks
placement, routing, unrouted nets, antennas and both supply nets, and
stops on any fault. It writes ``final.odb``, ``final.def``, ``final.v``
and ``final.spef``, and times both corners on the extracted parasitics.

Sign-off on the finished tile
-----------------------------

``signoff run signoff/drx_tile.toml --only slack,electrical,clocks`` on the
last layout, with the chains stitched by clock leaf:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 86 s
   PASS  slack        30 of 30 items passed, 87 s
   PASS  clocks       10 of 10 items passed, 190 s
   figures: period_ns=0.66667 setup_slack_ns=0.03111 hold_slack_ns=0.007043

The flow's own figures on the same layout are +27.8 ps of setup at SS and
+9.2 ps of hold at FF, so it reads setup 3.3 ps low and the worst hold
path 2.1 ps high. The worst setup path is a Horner step of the resampler,
from ``u_farrow.mu_digit[18]`` to ``u_farrow.horner_part[3][30]``, and on
the layout before it the 21-bit low half of the last comb subtraction of
the CIC, so the two paths stand within a few ps of each other. The worst
hold path at FF runs from the port ``rsm_frac[14]`` to its input register
against an input delay of 0.

``--only placement,routing,grid,antenna,drc,lvs`` on the same layout and
its GDS:

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 6 s
   PASS  lvs          7 of 7 items passed, 37 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  routing      5 of 5 items passed, 72 s
   PASS  drc          3 of 3 items passed, 300 s

The GDS keeps pins on the kit's pin datatype (251), which the DRC and the
net trace read, and each cell as an instance of the kit's layout.

ECO
---

The ECO stage reads the finished tile, and where setup at SS, hold at FF
and the limits are all met it leaves it as it is, as on this run. A trial
on a copy with aims of 30 ps of setup and 14 ps of hold rerouted 1,653
nets with no violation and ended at +29.5 ps and +14.0 ps, which shows
the repair path working. The copy was not kept.

Not checked here: the rest of sign-off (function, logic, power, drop and
the constraint checks), flat timing at the top, and the views in the top's
placement.
