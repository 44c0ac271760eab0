Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 SIGNOFF_JOBS=6`` ran on a
clean clone of commit ``a3474a8`` with an empty build folder and an empty
home, in 80 minutes. Both levels were built to GDS and views, each was
signed off whole with ``--record``, and every own check ran:

.. code-block:: text

   sign-off of commit a3474a8
   item                 result    minutes  note
   drx_tile             PASS          0.6
   drx_top              PASS          6.5
   signoff-drx_tile     PASS         12.1  SIGNOFF PASS drx_tile: 27 passed
   signoff-drx_top      FAIL         46.4  SIGNOFF FAIL drx_top (not signed off): 28 passed; failed: slack
   check-floorplan      PASS          0.1
   reset-x              PASS          0.0
   scan-shift           FAIL          0.1  Cannot find file containing module: 'FILLER_
   flat-timing          FAIL          0.8  func SS setup: WNS -6.2 ps, 1 endpoint below 0
   loads                PASS          0.2
   port-skew            PASS          0.4
   slvt                 PASS          0.0
   integration-bad      FAIL          0.2  loads-bad
   views-check          PASS          0.1
   views-check-bad      PASS          0.0
   equiv-tile           PASS          0.2
   equiv-top            PASS          0.2
   handoff              PASS          0.8
   release-drx_tile     PASS         11.7  SIGNOFF PASS drx_tile: 28 passed
   release-drx_top      SKIP          0.0  not run, needs signoff-drx_top

The tile passed the whole run and the release run. The top passed 28
checks, ``levels`` and ``drc`` among them, and failed ``slack`` on one
endpoint:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1526 s
     fail setup/func/SS: -0.005969 ns (at least 0),
       u_regs.group_hop[98]$_DFF_P_/QN to u_regs.centre_read_result[2]$_DFFE_PP_/D
   figures: setup_slack_ns=-0.005969 hold_slack_ns=0.00395 power_mw=383.98
     ir_drop_pct=1.838 all_levels_cells=436392

The flow's own extraction had read that path at +0.8 ps. The ECO now aims
10 ps above met setup (commit ``64a60a6``); on that build it ends at
+5.2 ps in the flow, sign-off's slack check (``--only slack``) passes at
+4.9 ps setup and +3.9 ps hold, and flat timing passes at SS and FF in both
modes (setup +12.8 ps, hold +1.2 ps).

The three own checks that failed were mended in commit ``9806434``:

- ``scan-shift`` now reads the finished layouts, whose fillers had no model
  in the scan simulation. All 32 tile chains and 536 chains of the top shift
  correctly, and the cut chain fails as it must (7 minutes).
- ``loads-bad`` joined the clones' parity inverters with the reset leaves,
  since they carry the leaves' names. It now joins registers alone and
  fails as it must.
- ``flat-timing`` failed on the same setup path as sign-off, and on -0.4 ps
  of hold at FF into ``scan_out[523]``. Both pass on the build of
  ``64a60a6``.

``runs/signoff.csv`` holds the figures of this run. The sign-off of the top
on the build of ``64a60a6`` as a whole, and the top's release run, have not
been run yet.

The run also showed that the top's ECO ran a second time in the hand-off
item, on its own repaired files, because its stamp followed the final files
that it rewrites; it repaired two more nets, so the hand-off views of that
run do not come from the signed-off layout. The ECO's stamp now follows
the finish stage's database (commit after ``64a60a6``), and a second make
runs nothing.

Second run
----------

The same command ran again on a clean clone of commit ``64a60a6``, without
the release runs. Both whole runs passed:

.. code-block:: text

   signoff-drx_tile     PASS   SIGNOFF PASS drx_tile: 27 passed
   signoff-drx_top      PASS   SIGNOFF PASS drx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     figures: setup_slack_ns=0.004871 hold_slack_ns=0.003911 power_mw=383.98

``runs/signoff.csv`` now holds the figures of this run. The own checks and
the hand-off of this run had not ended when it was recorded; they run on a
layout that the ECO had repaired a second time, as described above.
