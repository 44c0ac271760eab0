Release 1.1 runs
================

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

Run ``rel12``: commit ``d4982c0``
---------------------------------

The same command on a fresh clone of ``d4982c0`` (the rings' fix of
``1a6bf0c`` and the documents after it) took 125 minutes and failed the
top's setup by 2.0 ps:

.. code-block:: text

   sign-off of commit d4982c0
   item                 result    minutes  note
   drx_tile             PASS          0.8
   drx_top              PASS          9.3
   signoff-drx_tile     PASS         18.6  SIGNOFF PASS drx_tile: 27 passed
   signoff-drx_top      FAIL         61.4  SIGNOFF FAIL drx_top (not signed off): 28 passed; failed: slack
   check-floorplan      PASS          0.1
   reset-x              PASS          0.0
   scan-shift           PASS         12.8
   integration-sources  PASS          0.1
   flat-timing          FAIL          1.2  FAIL  func SS setup: WNS -2.4 ps ... from u_regs.group_hop[116]
   loads                PASS          0.3
   port-skew            PASS          0.7
   slvt                 PASS          0.0
   integration-bad      PASS          1.1
   views-check          PASS          0.1
   views-check-bad      PASS          0.0
   equiv-tile           PASS          0.4
   equiv-top            PASS          0.3
   handoff              PASS          0.4
   release-drx_tile     PASS         17.8  SIGNOFF PASS drx_tile: 28 passed
   release-drx_top      SKIP          0.0  not run, needs signoff-drx_top

.. code-block:: text

   FAIL  slack        35 of 36 items passed
     fail setup/func/SS: -0.001988 ns (at least 0), u_regs.group_hop[116]$_DFF_P_/QN
       to u_regs.centre_read_result[20]$_DFFE_PP_/D; 1 of 21491 endpoints miss

The tile passed the whole sign-off and its release run: power 16.81 mW,
setup +30.9 ps, hold +6.9 ps. The top drew 329.39 mW against 330 and held
hold at +1.7 ps. Flat timing failed twice: the same register read path
(-2.4 ps at SS) and, in shift mode at FF, the AXI4-Lite outputs
(-4.1 ps on ``axi_bresp[0]``, 4 ends below 0).

Cause. The path runs from the hop register ``u_regs.group_hop[116]``
across half the die, through five repeaters, into the read result register
at the centre. The flow's ECO read it at +13.2 ps; the same timing session
with sign-off's parasitics in place of the flow's read -2.45 ps, so the gap
lies in extraction alone. On the path's five repeater nets, sign-off's
extraction reads 3 to 5% more total capacitance and 14 to 19% more
coupling (net ``net4805``: 23.9 against 22.9 fF total, 19.0 against
16.4 fF coupling); the flow's extraction gave the same +13.2 ps with
``-cc_model 10 -context_depth 5`` and with the rules file and process
corner named as sign-off names them. The top ECO's
setup aim of 10 ps had been set for a gap of 6.8 ps. The AXI4-Lite
outputs read +17.1 ps of shift-mode hold at FF in the top's session and
-4.1 ps in flat timing, whose mean clock arrival counts the tiles'
registers as well.

Mend (commit ``f39f8d2``). The top ECO adds 15 ps of setup uncertainty at
the clock pins of ``u_regs.centre_read_result``, so that its setup repair
takes these paths to 25 ps in its own reading, and takes the AXI4-Lite
outputs' hold 25 ps early. Each ECO now starts from ``10_finish.odb``, so
that a rerun of that stage alone no longer repairs its own result again.
Rerun on the layouts of ``rel12`` (run ``eco-rel12``): the ECO repaired 924
nets; ``signoff run --only slack`` on the top gave setup +4.8 ps (worst at
the ``seq_gate`` port register) and hold +1.7 ps, and flat timing passed
with +4.1 ps setup at SS and +2.0 ps hold at FF in both modes.

Run ``rel13``: commit ``f39f8d2``, release 1.1
----------------------------------------------

The same command on a fresh clone of ``f39f8d2``, with an empty build
folder and an empty home, started at 17:56 and took 199 minutes. Every item passed:

.. code-block:: text

   sign-off of commit f39f8d2
   item                 result    minutes  note
   drx_tile             PASS          0.7  
   drx_top              PASS          9.1  
   signoff-drx_tile     PASS         17.9  SIGNOFF PASS drx_tile: 27 passed; not applicable: frozen, ma
   signoff-drx_top      PASS         68.8  SIGNOFF PASS drx_top: 29 passed; not applicable: frozen, ant
   check-floorplan      PASS          0.1  
   reset-x              PASS          0.0  
   scan-shift           PASS         11.9  
   integration-sources  PASS          0.1  
   flat-timing          PASS          1.0  
   loads                PASS          0.3  
   port-skew            PASS          0.6  
   slvt                 PASS          0.0  
   integration-bad      PASS          0.9  
   views-check          PASS          0.2  
   views-check-bad      PASS          0.0  
   equiv-tile           PASS          0.3  
   equiv-top            PASS          0.2  
   handoff              PASS          0.3  
   release-drx_tile     PASS         17.0  SIGNOFF PASS drx_tile: 28 passed; not applicable: frozen, ma
   release-drx_top      PASS         69.5  SIGNOFF PASS drx_top: 30 passed; not applicable: frozen, ant

The top's layout is the one of run ``eco-rel12``, byte for byte in its
DEF. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - drx_tile
     - drx_top
   * - power on the sustained workload (goal)
     - 16.81 mW (16.9)
     - 329.39 mW (330): tiles 268.96, SRAMs 32.73, top flops 16.17, top clock tree 10.61
   * - setup slack at SS, sign-off
     - +30.9 ps
     - +4.8 ps (``seq_gate`` into its port register)
   * - hold slack at FF, sign-off
     - +6.9 ps
     - +1.7 ps (a coefficient SRAM's ``ce_in``)
   * - static IR drop, VDD / VSS
     - 0.52% / 0.42%
     - 1.35% / 1.39%
   * - die
     - 61.560 x 123.120 um, 7,579.3 um2
     - 1100.952 x 183.600 um, 202,134.8 um2
   * - cells routed
     - 25,701 (22,736 synthesized)
     - 40,744 of its own
   * - mutants, all and control
     - 90%, 90%
     - 93% (28 of 30, 2 proved equivalent), 80%
   * - flat timing, both modes
     - setup +4.1 ps at SS (``seq_gate``), hold +2.0 ps at FF (``scan_out[508]``)
     -
   * - scan chains
     - 536 chains of 223 to 392 flops, all shifted
     -
   * - port-register skew
     - at most 15.2 ps from the mean; ``aclk_out`` leads by 29.2 ps at SS, 18.7 ps at FF
     -
   * - views check, largest difference SS / FF
     - 0.29 / 0.27 ps
     - 1.03 / 0.60 ps

``runs/signoff.csv`` is the file that this run recorded.
