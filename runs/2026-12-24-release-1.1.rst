Release 1.1 run
===============

``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 SIGNOFF_JOBS=6`` ran on a
fresh clone of commit ``12122dc`` with an empty build folder and an empty
home (run ``rel11``). It took 90 minutes and stopped short of the release
runs, because the tile's whole sign-off failed one check:

.. code-block:: text

   sign-off of commit 12122dc
   item                 result    minutes  note
   drx_tile             PASS          0.8
   drx_top              PASS          8.8
   signoff-drx_tile     FAIL         14.9  SIGNOFF FAIL drx_tile: 26 passed; failed: rtl
   signoff-drx_top      FAIL         51.3  SIGNOFF FAIL drx_top: 28 passed; failed: levels
   check-floorplan      PASS          0.1
   reset-x              PASS          0.0
   scan-shift           PASS         11.1
   integration-sources  PASS          0.1
   flat-timing          PASS          0.9
   loads                PASS          0.2
   port-skew            PASS          0.5
   slvt                 PASS          0.0
   integration-bad      PASS          0.8
   views-check          PASS          0.1
   views-check-bad      PASS          0.0
   equiv-tile           PASS          0.2
   equiv-top            PASS          0.2
   handoff              PASS          0.3
   release-drx_tile     SKIP          0.0  not run, needs signoff-drx_tile
   release-drx_top      SKIP          0.0  not run, needs signoff-drx_top

The tile's ``rtl`` check could not read the RTL:

.. code-block:: text

   ERROR rtl  0 of 1 items passed, 248 s
     read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
     read_verilog: ... rtl/tile/drx_cordic.sv:15: ERROR: syntax error

Its reader took the CIC's new integrator rings, unpacked arrays written
from three gated clocks, as a memory. The top's ``levels`` check failed only
because the tile's report says FAIL. Every other check of both levels
passed, the power goals among them.

Commit ``1a6bf0c`` declares the rings as packed arrays. On its rebuilt tile
the ``rtl`` and ``equiv`` checks pass (``signoff run --only rtl,equiv``),
and synthesis gives the same 22,736 cells and 4211.9 um2. The whole release
run of that commit has not been made.

Figures of run ``rel11``
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - drx_tile
     - drx_top
   * - power on the sustained workload (goal)
     - 16.77 mW (16.9)
     - 328.09 mW (330)
   * - setup slack at SS, sign-off
     - +27.0 ps
     - +5.2 ps
   * - hold slack at FF, sign-off
     - +9.5 ps
     - +2.1 ps
   * - static IR drop
     - 0.40%
     - 1.39%
   * - die
     - 61.560 x 123.120 um, 7,579.3 um2
     - 1100.952 x 183.600 um, 202,134.8 um2
   * - flat timing, both modes
     - setup +4.9 ps at SS, hold +0.2 ps at FF
     -
   * - scan chains
     - 536 chains of 220 to 395 flops, all shifted
     -
   * - mutants, own bench
     - 90%
     - passed
