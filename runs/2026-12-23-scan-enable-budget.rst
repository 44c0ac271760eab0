Scan enable timing in the layout
================================

The layout reads the functional constraints with ``scan_en`` and
``test_mode`` left free, so that the shift paths stay timed for hold repair
after the clock tree. They first had the converter's input budget of 267 ps.
Their nets reach all 17,269 scan enables and, through the test enable, the
136 clock gates, and the repair after global placement ended on such a path:

.. code-block:: text

   final |  0 | 1368 | 0 | 0 | 0 | +0.2% | -51.204 | -441.8 | 36 | g_lane\[1\].u_lane.u_farrow.u_operand_gate.u_icg/SE

The repair took the target for out of reach at that miss and took fewer
steps on the datapath. Both pins are levels that settle long
before a functional clock edge, and the shift mode times them at 100 MHz, so
in the layout they now arrive at the clock edge and their buffer trees get
the whole period. Sign-off holds them at 0 in the functional mode.

On one snapshot of the RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - placed WNS (ps)
     - +1.6
     - +25.0
   * - placed TNS (ps)
     - 0
     - 0
   * - placed cells
     - 55,894
     - 54,116
   * - cell area (um2)
     - 9,972.9
     - 9,846.7

The worst path after the change is the NCO's phase sum, from
``u_nco.acc_sum[4]`` to ``u_nco.theta[19]`` with 25 ps to spare. A trial
global route of the placed tile used 12.6% of the tracks on M2 to M6 with no
overflow.
