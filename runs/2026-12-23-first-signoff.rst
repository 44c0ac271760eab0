First whole sign-off runs
=========================

The whole sign-off ran once on each routed level: the tile on its routed
layout of run ``tile-handoff`` and the top on its routed layout of run
``top-routed``, both on the RTL that is now frozen.

Tile
----

19 checks passed, among them placement, grid, equiv, rtl, crossings, lvs,
drc, parasitics, electrical, slack, corners, routing, clocks, sdc,
constrained and exceptions:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 84 s
   PASS  drc          3 of 3 items passed, 280 s
   figures: setup_slack_ns=0.031191 hold_slack_ns=0.0083
   SIGNOFF FAIL drx_tile (not signed off): 19 passed; failed: bench,
     coverage, mutants, gatesim, structure, power, ir, record

The bench failed to build because the tile's configuration gave no model of
the top's SRAM, which the tile's bench holds. Two unread input bits were not
listed. Both were mended in the configuration, and the rerun of those checks
passed bench, structure, gatesim, power (17.8 mW) and IR drop. Coverage
(88.7% of branches) and mutants (23 of 30) failed while the tile ran the
workload alone; with all eleven runs both passed in the CI trial below.
``record`` stays open.

Top
---

27 checks passed, drc and lvs among them, in 67 minutes, most of it in drc:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1463 s
   PASS  ir           2 of 2 items passed, 2629 s
   FAIL  sdc          17 of 20 items passed, 2278 s
         fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   figures: power_mw=99.233 setup_slack_ns=0.016082 hold_slack_ns=0.004767
   SIGNOFF FAIL drx_top (not signed off): 27 passed; failed: sdc, levels, record

The scan ports in functional mode and every port in shift mode had no
budget in the configuration. Budgets were added (267 ps for the scan ports
in functional mode, 4 ns for every port in shift mode), and the early run on
the placed top then passed sdc with 20 of 20 items. ``levels`` waits for the
tile's whole run to pass.

CI trial
--------

A run of ``.ci/run`` in a clean clone with an empty home took 26 minutes to
the flow gate. It passed the model, the checks' bad inputs, the four-state
reset run, and lock, design, bench, coverage and mutants at both levels (tile
26 of 30 and 16 of 20 mutants caught, top 28 of 30 and 14 of 20). The clean
build of the top, with the tile's new clones in its views, routed at -5.3 ps
setup at SS in the flow's own timing, on u_coef_store.coef_data to
u_broadcast.stage_a, a wire across a quarter of the spine with 70 ps of clock
skew against it. The ECO then rerouted 3,354 nets and ended at -29.9 ps,
which led to the rule that an ECO that does not improve timing is not kept.
The miss is listed in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Build
     - Top setup at SS (flow)
     - Top hold at FF (flow)
   * - ``top-routed``
     - +9.4 ps
     - +4.9 ps
   * - CI trial, routed
     - -5.3 ps
     - +4.0 ps
   * - CI trial, after the ECO (not kept)
     - -29.9 ps
     - +6.6 ps

Not run: a whole run with ``--record`` on the final layouts, and ``make
signoff`` as a whole.
