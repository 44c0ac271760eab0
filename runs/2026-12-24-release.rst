Release runs
============

``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1 SIGNOFF_JOBS=6`` ran twice,
each time on a fresh clone with an empty build folder and an empty home:
first on commit ``9db5c72`` (run ``release-3``), then on commit ``84e68c6``
(run ``release-4``), which adds the tests of record "Mutant survivors of the
second draw" below and a hold buffer at the end of every top scan chain.
Each run builds both levels to GDS and views, signs each off whole with
``--record``, runs every own check, equivalence and the hand-off, and then
``signoff run --release`` at each level.

Run of 9db5c72
--------------

The run took 3 hours 15 minutes, with other work on the machine. Both
levels passed sign-off and the release runs. Flat timing failed on one
endpoint:

.. code-block:: text

   sign-off of commit 9db5c72
   item                 result    minutes  note
   drx_tile             PASS          0.9
   drx_top              PASS         10.4
   signoff-drx_tile     PASS         17.4  SIGNOFF PASS drx_tile: 27 passed
   signoff-drx_top      PASS         59.6  SIGNOFF PASS drx_top: 29 passed
   check-floorplan      PASS          0.1
   reset-x              PASS          0.0
   scan-shift           PASS         10.4
   integration-sources  PASS          0.1
   flat-timing          FAIL          1.0  func FF hold: WNS -0.4 ps, 1 endpoint below 0
   loads                PASS          0.3
   port-skew            PASS          0.6
   slvt                 PASS          0.0
   integration-bad      PASS          0.9
   views-check          PASS          0.1
   views-check-bad      PASS          0.0
   equiv-tile           PASS          0.3
   equiv-top            PASS          0.3
   handoff              PASS          0.1
   release-drx_tile     PASS         15.2  SIGNOFF PASS drx_tile: 28 passed
   release-drx_top      PASS         77.0  SIGNOFF PASS drx_top: 30 passed

The figures equal those of the run of ``64a60a6`` (``release-2``) to the
last digit, as the flow repeats exactly at a fixed thread count.

The failing path runs from the last flop of a top scan chain to its port,
in both modes at FF. Flat timing counts the port budgets from the register
nearest the mean clock arrival of both levels, which is a tile register,
while the top's own sign-off counts them from a top register:

.. code-block:: text

   flat timing, func FF
    305.67   u_out_gather.fifo_data[624]$_DFFE_PP_/CLK   launch, early derate
    354.03 v scan_out[523] (out)                          through the port buffer
    349.50   clock at g_tile_0_u_tile/...entry[0]/CLK     reference, late derate
     -3.07   clock reconvergence pessimism
     -0.40   slack (VIOLATED)

   sign-off of drx_top alone, func FF
   slack  min  output hold  scan_out[523]  +0.038691 ns

The reference inside a tile shares only 3 ps of the tree with the top's
chain end, so the 5% derates act on almost all of both clock paths. The
other top chain ends had 2.4 to 5.4 ps. The flow's ECO aims 4 ps of hold at
FF from the top's own reference, where this end had +25.6 ps.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - tree stage
     - a hold buffer ahead of each top chain's port buffer, put in after the
       chains are stitched at the tree stage
     - The scan outputs gained 28 ps of flat hold, but the rebuilt top
       routed at -7.2 / -4.0 ps, the ECO repaired 555 nets, and flat timing
       on the flow's files then missed hold at FF from ``seq_tag[5]`` into
       ``u_seq_timing.tag_port[5]`` (-3.3 ps, 10 endpoints). Dropped.
   * - ECO stage (kept, ``84e68c6``)
     - the same hold buffers put in by the top's ECO on the routed
       database, ahead of its repairs
     - The ECO repairs 285 nets (237 before), 24 of them the tail buffers,
       and ends at the same +5.2 / +3.8 ps. Flat timing on the flow's files
       is unchanged but for the scan outputs (+1.2 ps hold at FF, from
       ``scan_in[516]``).

Run of 84e68c6
--------------

The run took 2 hours 53 minutes, and its first hour shared the machine with the
release run of 9db5c72. Every item passed:

.. code-block:: text

   sign-off of commit 84e68c6
   item                 result    minutes  note
   drx_tile             PASS          0.8
   drx_top              PASS          8.4
   signoff-drx_tile     PASS         14.6  SIGNOFF PASS drx_tile: 27 passed
   signoff-drx_top      PASS         60.7  SIGNOFF PASS drx_top: 29 passed
   check-floorplan      PASS          0.1
   reset-x              PASS          0.0
   scan-shift           PASS          9.7  32 tile chains and 536 block chains shift
   integration-sources  PASS          0.1
   flat-timing          PASS          0.9  setup +10.6 ps SS, hold +1.1 ps FF, both modes
   loads                PASS          0.2
   port-skew            PASS          0.5
   slvt                 PASS          0.0
   integration-bad      PASS          0.9
   views-check          PASS          0.1
   views-check-bad      PASS          0.0
   equiv-tile           PASS          0.3
   equiv-top            PASS          0.2
   handoff              PASS          0.1
   release-drx_tile     PASS         15.7  SIGNOFF PASS drx_tile: 28 passed
   release-drx_top      PASS         60.0  SIGNOFF PASS drx_top: 30 passed

The top's sign-off figures moved only where the ECO added the tail
buffers:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-3``
     - ``release-4``
   * - setup at SS, sign-off
     - +4.9 ps
     - +5.6 ps
   * - hold at FF, sign-off
     - +3.9 ps
     - +3.8 ps
   * - flat timing, hold at FF
     - -0.4 ps (``scan_out[523]``)
     - +1.1 ps (``adc_frame[3]`` into tile 3)
   * - flat timing, setup at SS
     - +10.6 ps
     - +10.6 ps
   * - cells of the routed top
     - 38,580
     - 38,604
   * - cell area of the top
     - 5,770.8 um2
     - 5,772.9 um2

``runs/signoff.csv`` holds the figures of this run, and the layout picture
in the README comes from its routed top. ``make ci`` passed on a fresh
clone of ``84e68c6`` with an empty home in 29 minutes.

Views built and checked
-----------------------

The hand-off folder of each level holds the GDS, the LEF, Liberty at SS, TT
and FF (each corner written in a session of its own, from constraints
without driving cells), the final netlist, the SPEF of each corner and the
SDC of each mode, with ``SHA256SUMS``. The block's folder also holds the
clone report, the power figures and the views check, which compared the
Liberty of each level with its routed layout at SS and FF, arc by arc at
the ports (1,244 arcs of the tile, 5,072 of the top, the largest difference
+0.84 ps on the top at SS, +0.29 ps on the tile, all within the tolerance of 2.0 ps), and failed as it must on a
tile view with a 50 ps late setup arc.

Not run
-------

- The four-state simulation of the whole testbench from a random start
  state runs only by hand, outside ``make signoff``.
- The tile's second mutant draw (``--seed 2``) ran by hand on the bench of
  ``84e68c6``, not in these runs (26 of 30 and 16 of 20).
- Timing that touches the SRAMs rests on their typical-only view in both
  runs, and is an estimate.

Mutant survivors of the second draw
-----------------------------------

A second draw of the tile's mutants (``--seed 2``) caught 24 of 30. Two of
its survivors had no test. The ``vectors`` run now also drives constant
samples and NCO angles from the reference model's rounding cases
(``tests/cases/cic_ties.hex``) at R = 14 and R = 60, so that every settled
CIC output is an exact rounding tie or a tie that one lost bit breaks, and
checks them bit for bit. A tile testbench of its own, ``drx_tile_tb``,
checks the zero bits, tag order, hold and count of the tile's words, which
the top overwrites before its output. Each check was seen to fail on its
mutant.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - ``drx_tile``, default
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - ``drx_tile``, ``--seed 2``
     - 24 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - ``drx_top``, default
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20

``drx_tile_tb`` is an extra bench, which sign-off counts in coverage and
mutants but not at a release. Without it the ``--seed 2`` draw catches 25
of 30.
