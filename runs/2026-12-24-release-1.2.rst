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
