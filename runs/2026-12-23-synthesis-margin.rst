Synthesis margin for the layout
===============================

The first placement of the tile missed setup at the slow corner by 7.9 ps
(TNS -19.3 ps), with ideal clocks, 20 ps of setup uncertainty and 5% derates.
Synthesis had counted the clock met with 3 ps to spare. The worst path ran
through a comb subtractor of the CIC:

.. code-block:: text

   Startpoint: g_lane[1].u_lane.u_cic.g_rail[1].int_low[3][0][1]$_DFF_P_
   Endpoint: g_lane[1].u_lane.u_cic.g_rail[1].g_comb[0].low_diff[20]$_DFF_P_
   ...
   625.19   data arrival time
   617.32   data required time
   -7.88   slack (VIOLATED)

It is the 21-bit low half of a comb stage's subtraction, 16 cells deep, most
of them full adders in a ripple. Timing repair after global placement left
it at -3.6 ps, and legalization lost another 4 ps.

Synthesis now aims at a late derate of 1.10 in place of the layout's 1.05,
which leaves the placement about 30 ps of room. On the same RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - synthesized cells
     - 51,681
     - 52,286
   * - synthesized area (um2)
     - 8,355.4
     - 8,413.3
   * - placed WNS (ps)
     - -7.9
     - +8.8
   * - placed TNS (ps)
     - -19.3
     - 0
   * - placed cells
     - 53,942
     - 53,922

The margin costs 0.7% of area. Clock tree and routing were not run, so what
they take from the 8.8 ps is not known yet.
