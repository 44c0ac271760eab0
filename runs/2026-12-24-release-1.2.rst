Release 1.2 runs
================

Release 1.2 adds spare cell clusters to both levels, a metal revision in
bits 7:0 of ``ID``, a metal-only ECO stage, and a final extraction that
reads the layout as sign-off does. Each release run is
``make signoff SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` on a fresh clone with an
empty build folder.

Run rel14
---------

Run ``rel14`` took commit ``645d036``. The tile passed its whole sign-off
(27 checks, 24.9 minutes), with 16.75 mW on the sustained workload, setup
+33.6 ps and hold +8.8 ps. The top's whole sign-off failed in ``coverage``
and ``mutants``, because the extra bench of the metal revision did not build
in sign-off's Verilator:

.. code-block:: text

   ERROR coverage     1 of 2 items passed, 443 s
     error run: make exited with 2: Vbench___024root__0.cpp:3802:79: error:
     '__Vfork_1__sync' was not declared in this scope
   ERROR mutants      0 of 1 items passed, 517 s

The bench had built and passed in both simulators with the project's own
options, but not with sign-off's, which split the generated functions. Its
two ``fork`` blocks became processes of their own, started by flags
(commit ``a8c32c8``). With sign-off's own command line the bench then
built and passed, and ``signoff run --only coverage,mutants`` of the top
passed its coverage.

The run was stopped during the top's whole sign-off, once the failure was
certain, so that the next clean run could start. Up to then the top had
passed ``lock``, ``size``, ``structure``, ``design``, ``bench``, ``rtl``,
``equiv``, ``gatesim``, ``placement``, ``grid``, ``crossings`` and ``lvs``.
Its timing, power, IR drop, DRC and the project's own checks were not
reached.

Run rel15
---------

Run ``rel15`` took commit ``a8c32c8``, which differs from ``645d036`` in the
revision bench, and started at 00:05 UTC on 25 December. Its items:

.. code-block:: text

   item                 result    minutes  note
   drx_tile             PASS          1.2
   drx_top              PASS         10.0
   signoff-drx_tile     PASS         26.8  SIGNOFF PASS drx_tile: 27 passed
   signoff-drx_top      PASS         94.5  SIGNOFF PASS drx_top: 29 passed
   check-floorplan      PASS          0.1
   check-spares         PASS          0.2
   reset-x              PASS          0.0
   bench-revision       PASS          0.2
   formal-mutants       PASS          6.5
   scan-shift           PASS         14.0
   integration-sources  PASS          0.1
   flat-timing          FAIL          1.3  FF hold: WNS -2.4 ps, 4 endpoints below 0
   loads                PASS          0.3
   port-skew            PASS          0.7
   slvt                 PASS          0.0
   integration-bad      PASS          1.2
   views-check          PASS          0.1
   views-check-bad      PASS          0.0
   equiv-tile           FAIL          1.1  no answer for the 15 clones
   equiv-top            FAIL          2.2  no answer for the 6 clones
   handoff              PASS          0.4
   release-drx_tile     not finished
   release-drx_top      not finished

Both levels passed their whole sign-off, the power goals among them: the
tile at 16.75 mW, setup +33.6 ps and hold +8.8 ps, the block at 328.62 mW,
setup +4.86 ps and hold +3.13 ps. Three of the project's own checks
failed.

Flat timing across the hierarchy read four hold ends below zero at FF, in
both modes, the worst -2.4 ps from a tile's word port into a sample
buffer::

   FAIL  func FF hold: WNS -2.4 ps, TNS -7.0 ps, 4 endpoints below 0, worst
         -2.4 ps from g_tile[10].u_tile/u_word_port.word_data[53]$_DFFE_PP_/QN
         to g_buffer[5].u_buffer.hold_data[53]$_DFFE_PP_/D

The top's sign-off, which times the tiles by their views, read +3.13 ps at
its worst hold end. The top ECO aims hold 4 ps above zero for this path,
where flat timing read 1.3 ps worse than the views at release 1.1; here the
gap is some 5.5 ps. The final extraction moved both readings, and the aim
no longer covers the gap.

The equivalence checks proved both final netlists equal to the RTL, but
gave no answer for the register clones, whose check takes the netlist with
its clones as the golden design. Its control rule counts the spare flops'
clocks, tied low, as a second clock::

   Verdict: INCONCLUSIVE (exit 2): control-hazard the golden has several
   clocks (a gate of cells, a multiplexer, a tied clock, ...)

Commit ``b38ae9e`` leaves the rule off in the check of the clones, whose
crossings sign-off judges, and the check of the tile's clones then passed
on a copy of ``rel15``'s tile. The same check of the top's clones was not
run again.

The release runs did not end. The block's release run was started by hand
beside the make's later items, so that it could end within the session,
and the make was stopped before its own release items. While they ran, the
machine's disk filled up with the builds of earlier runs: the block's
release run stopped with ``ERROR crossings`` and the tile's with ``ERROR
drc``, on files that could not be written. Both were stopped; the builds
of earlier runs were removed. The tile's release run was then started again
by hand on ``rel15``'s build, with the make's own command, and passed::

   SIGNOFF PASS drx_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults

in 24.3 minutes. The block's release run was not started again, since it
could not end within the session.

Release 1.2 is therefore not signed off. The next clean run needs the
clones fix and a top hold aim that covers flat timing's gap on the word
port paths.

After run rel15
---------------

The top's ECO now aims hold 10 ps above zero. The top rebuilt with it from
the same inputs (run ``dev-hold10``) repaired 1,483 nets where ``rel15``'s
repaired 575, and its flow timing read setup +5.6 ps at SS and hold
+7.5 ps at FF. Flat timing on it passed in both modes:

.. code-block:: text

   PASS  func FF hold: WNS 3.9 ps, TNS 0.0 ps, 0 endpoints below 0, worst
         3.9 ps from g_tile[14].u_tile/u_word_port.word_data[63]$_DFFE_PP_/QN
         to g_buffer[7].u_buffer.hold_data[63]$_DFFE_PP_/D
   PASS  func SS setup: WNS 5.5 ps, TNS 0.0 ps, 0 endpoints below 0

No sign-off ran on that layout, so its power and sign-off timing are not
known; the added hold buffers draw some of the block's 1.38 mW of margin.


On ``dev-hold10`` the block's power check alone
(``signoff run signoff/drx_top.toml --only power``) read 27.97 mW for the
block's own cells on the sustained workload, against 27.95 mW on ``rel15``,
so the extra hold buffers cost 0.02 mW. That run had no tile sign-off in
its build, so its total counts the SRAMs alone as macros (60.70 mW) and is
not comparable with the goal. The check of the top's clones, with the
control rule off, passed on the same layout::

   drx_top: check of the 6 clones against their registers ended with exit 0 in 1 s
   drx_top: PASS, final.odb equal to the RTL, in 13 s

Run rel16
---------

Run ``rel16`` took commit ``61db1ca``, which holds the clones fix
(``b38ae9e``) and the top ECO's hold aim of 10 ps (``356521f``), and started
at 03:50 UTC on 25 December with 62 GB of free disk. Its items:

.. code-block:: text

   item                 result    minutes  note
   drx_tile             PASS          0.9
   drx_top              PASS          8.9
   signoff-drx_tile     PASS         25.3  SIGNOFF PASS drx_tile: 27 passed
   signoff-drx_top      PASS         86.0  SIGNOFF PASS drx_top: 29 passed
   check-floorplan      PASS          0.1
   check-spares         PASS          0.3
   reset-x              PASS          0.0
   bench-revision       PASS          0.2
   formal-mutants       PASS          6.8
   scan-shift           PASS         12.2
   integration-sources  PASS          0.1
   flat-timing          PASS          1.0
   loads                PASS          0.2
   port-skew            PASS          0.5
   slvt                 PASS          0.0
   integration-bad      PASS          0.9
   views-check          PASS          0.1
   views-check-bad      PASS          0.0
   equiv-tile           PASS          0.3
   equiv-top            PASS          0.2
   handoff              PASS          0.3
   release-drx_tile     PASS         21.8  SIGNOFF PASS drx_tile: 28 passed
   release-drx_top      PASS         75.1  SIGNOFF PASS drx_top: 30 passed
   sign-off: 23 passed, 0 failed

Every item passed, and the run ended at 07:51 UTC, 4 h 1 min after its
start. The release runs' verdicts in full::

   SIGNOFF PASS drx_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS drx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.2 is signed off at commit ``61db1ca``. Nothing failed and no item
was left out. The later commits add the proofs of three control mutant
survivors to ``make formal-mutants`` and change no input of the flow or of
sign-off's configurations, so this run's ``formal-mutants`` item ran the
three proofs of commit ``61db1ca`` only.

The layouts of both levels came out as those of ``rel15`` and
``dev-hold10``: the tile's is the same, and the top's ECO inserted 457 hold
buffers where ``rel15``'s inserted 90, for flow timing of +5.6 ps setup at
SS and +7.5 ps hold at FF. Flat timing passed in both modes, with the same
worst hold end as on ``dev-hold10``::

   PASS  func FF hold: WNS 3.9 ps, TNS 0.0 ps, 0 endpoints below 0, worst
         3.9 ps from g_tile[14].u_tile/u_word_port.word_data[63]$_DFFE_PP_/QN
         to g_buffer[7].u_buffer.hold_data[63]$_DFFE_PP_/D
   PASS  func SS setup: WNS 5.5 ps, TNS 0.0 ps, 0 endpoints below 0

The checks of the register clones passed at both levels with the control
rule off::

   drx_tile: check of the 15 clones against their registers ended with exit 0 in 1 s
   drx_top: check of the 6 clones against their registers ended with exit 0 in 1 s

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel15``
     - ``rel16``
   * - block power on the sustained workload
     - 328.62 mW
     - 328.64 mW (limit 330)
   * - of which the top's own cells
     - 27.95 mW
     - 27.97 mW
   * - top setup at SS, sign-off
     - +4.86 ps
     - +5.08 ps (``u_out_gather.fifo_count[4]``)
   * - top hold at FF, sign-off
     - +3.13 ps
     - +9.14 ps (``g_tile[10].u_tile/scan_in[11]``)
   * - flat hold at FF
     - -2.4 ps
     - +3.9 ps
   * - flat setup at SS
     - +5.5 ps
     - +5.5 ps
   * - top cells routed
     - 41,489
     - 41,856
   * - spare gates at the top
     - 2.75% of its cells
     - 2.72% of its cells
   * - flow's final slack less sign-off's, largest
     - 2.08 ps
     - 2.08 ps (tile shift), 1.92 ps at the top

The tile's figures are those of ``rel15``: 16.75 mW, setup +33.6 ps, hold
+8.8 ps, IR drop 0.39%. The top's IR drop stays at 1.39%. The correlation
tables were taken on this run's build (``make correlation-tile
correlation-top``) after the release run of the tile, and all four are
within 3 ps. ``runs/signoff.csv`` is the file that this run recorded.
