Release 1.3 trials: the loss flag in metal alone
================================================

Release 1.3 adds the loss flag in ``STATUS`` bit 3 and raises the metal
revision to 0x02, in the metal and via layers alone on release 1.2's layout
(Loss flag in the interface specification). These runs took the change
through the metal-only stage on a copy of run ``rel16``'s base, which is a
build of commit ``61db1ca``, and ran sign-off and the project's own checks on
the result. They decided the stage's method. The release run itself is a
separate clean run.

The base
--------

A build of commit ``2d3c8dd`` for continuous integration gave the same final
DEF and netlist of both levels as run ``rel16``, digest for digest. These
digests, with those of both abstracts, stand in
``eco/release-1.2-base.sha256``, which ``make check-base`` compares with a
new build of the base.

Attempts
--------

Each attempt ran ``make eco-top`` with ``eco/status_loss.patch`` (3 to 4
minutes on 6 to 8 threads) on the same base. The stage proved the changed
netlist equal to the new one at every register in each attempt (9,221
endpoints).

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Attempt
     - Method
     - Result
   * - 1
     - the changed register's whole new cone mapped onto spare cells
     - 18 gates from 5 clusters and a flop; setup -26.1 ps on the read path
       in the stage's timing; 1,261 neighbour nets moved
   * - 2
     - one pin behind ``centre_read_result[3]`` takes a small function of
       its old net and one or two existing nets, proved by ABC before use;
       the flop stitched into the nearest chain
     - 8 gates and a flop from clusters 46 and 47; setup +5.5 ps. The pin
       chosen fed on revision bit 3's tie cell, whose only load the sweep
       then removed. 41 registers lay beyond 30 um of a complete cluster
       (34.9 um). Sign-off failed ``electrical``: a tapped net's slew reached
       383.7 ps at a spare input against 320 ps (the router's timing read
       382.4 ps). Sign-off's ``equiv``, ``frozen``, ``rtl``, ``lvs`` and
       ``slack`` passed.
   * - 3
     - a pin whose old net reads a revision tie is passed over
     - 6 gates and a flop from clusters 36 and 37, every revision bit kept;
       22 registers beyond 30 um of a complete cluster (36.4 um)
   * - 4
     - among the spares within 30 um of the nearest, the one that leaves
       the fewest registers out of reach
     - clusters 35 and 36, every register within 27.9 um; 236 neighbours
       moved
   * - 5
     - a tapped net whose slew passes 240 ps in the router's timing drives
       the spare gates through a spare buffer at its driver
     - ``u_seq_timing.lost``'s tap (339.0 ps) and ``_16277_`` (262.3 ps)
       buffered from clusters 51 and 46; every register within 28.3 um;
       534 neighbours moved

The stage's timing, before and after attempt 5, on its own extraction:

.. code-block:: text

   timing (ps)                          before    after
   func worst setup at SS                  5.6      5.2
   func worst hold at FF                  10.0     10.0
     setup u_regs.centre_read_result[12]$_DFFE_PP_/D     5.6      5.2
     setup u_out_gather.fifo_count[4]$_DFF_P_/D          6.9      6.9
   func: 534 nets moved without a change of their pins, worst setup through
   them 5.6 before and 5.2 after, worst hold 14.7 before and 14.6 after

The detailed router moves the neighbours while it repairs the spacing of
the new wires. The incremental global route sees only the new nets, whose
first routes short against existing wires, and each repair pass moves
more of the nets around them (93 after the first pass, 232 after the
second in attempt 2). A full global route first moved 1,422, and
``dont_touch`` on every other net still 1,242.

Sign-off of attempt 5
---------------------

Two partial runs of ``signoff/drx_top_eco.toml`` covered every check of a
whole run but ``record``. A whole run in one piece is left to the release
run.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       3 of 3 items passed     (cells added, removed, resized, moved: 0; nets rerouted: 663)
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical  13 of 13 items passed
   PASS  slack       36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PARTIAL drx_top_eco (not signed off): 21 passed; not applicable: antenna

   PASS  bench       14 of 14 items passed
   PASS  coverage     3 of 3 items passed     (lines 99.6%, branches 99.1% by the design's own bench)
   PASS  gatesim     22 of 22 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed     (1.39%, power 328.64 mW with each tile at 16.75 mW)
   PASS  mutants      2 of 2 items passed     (28 of 30, 16 of 20 control)
   FAIL  goals        die_area_um2 measured by no check of this run (placement, in the other run: 202,134.8 um2)
   FAIL  record       runs/signoff.csv has no row for drx_top_eco yet, which the release run writes

.. list-table::
   :header-rows: 1

   * - Figure, sign-off
     - Release 1.2 (``rel16``)
     - Attempt 5
   * - setup at SS, ``u_out_gather.fifo_count[4]``
     - +5.08 ps
     - +5.08 ps
   * - setup at SS, ``u_regs.centre_read_result[12]``
     - +5.81 ps
     - +5.37 ps
   * - worst hold at FF
     - +9.14 ps
     - +9.74 ps
   * - flat timing, setup at SS and hold at FF
     - +5.5 ps, +3.9 ps
     - +5.0 ps, +3.9 ps
   * - block's abstract, sha256
     - 14b0fa2c...
     - the same

The mutant draw of the patched RTL is the draw of release 1.2: its
survivors are 3 and 24 of all modules and 91, 94, 102 and 108 of the
control logic. Survivor 3 is the mutant of row top 2 of the verification
plan (``drx_tile.sv``, line 68), and the others keep their numbers. The change adds
no survivor.

The project's own checks on the changed top passed: scan shift through all
536 chains (the new flop on ``scan_in[519]``), the floorplan and scan check
with the final DEF as the placed design, the spare check (every register
within 28.3 um of a complete cluster), flat timing in both modes, loads
and clones, port skew, SLVT share, the views check (largest difference
1.09 ps), the correlation of the flow's final slack with sign-off's (at
most 1.92 ps over 80 ends) and equivalence in two steps. Its first trial
ran only the function checks' bench on release 1.2's bench, which failed
as it must on ``ID`` (0x44525802 read, 0x44525801 expected).

The patched bench first built in 27 minutes: its new checks were inlined
at every run's end and every read, and doubled the bench's main coroutine.
Moving the reads at set edges and the flag's judgement into one process
each brought the build back to 85 s for lock, design and bench.
