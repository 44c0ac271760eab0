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
