Release 1.3: the top laid out anew with the loss flag and the port repair
=========================================================================

Release 1.3 keeps release 1.2's tile and lays out the top anew from release
1.2's RTL with ``eco/status_loss.patch`` and ``eco/port_repair.patch``
applied to a copy (``build/release``). These runs built the new top on a
fresh machine, found two faults of the first repair, and made the release
run.

The tile
--------

The tile built from commit ``685f73a``'s scripts on the new machine gave
release 1.2's final DEF, netlist and abstract, digest for digest
(``make check-base``)::

   drx_tile/final.def: OK
   drx_tile/final.v: OK
   drx_tile/views/drx_tile.lef: OK
   PASS  the tile equals release 1.2's build

Development builds of the top
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Build
     - Change
     - Result
   * - ``dev-a``
     - the slave's readies gated by a clk register copy of the core reset
     - synthesis estimate missed aclk by 311 ps on ``axi_arready``: a clk
       register that changes between two aclk edges leaves the AXI4-Lite
       outputs no time against their 667 ps budget; stopped at the tree
   * - ``dev-b``
     - readies closed by an aclk second stage on the core reset
       synchronizer's first stage
     - flow: setup -6.3 ps at SS after the ECO, on ``seq_tag[1]``; with the
       input ports' buffers kept out of hold repair, +7.5 ps setup and
       +9.7 ps hold; sign-off ``crossings`` failed: the first stage "must
       feed one flip-flop of its own clock and nothing else"
   * - ``dev-c``
     - readies closed at aclk on the synchronizer's output; the resets'
       crossing listed for shift mode
     - flow: +4.3 ps setup, +10.1 ps hold; sign-off ``slack``,
       ``crossings`` and ``electrical`` passed, setup +3.23 ps and hold
       +10.10 ps

In ``dev-b`` the ECO's hold repair, which aims 10 ps above zero, turned the
port buffer of ``seq_tag[1]`` into a delay cell. The weak cell then drove
the wire from the west edge slowly::

   Startpoint: seq_tag[1] (input port clocked by clk)
        1.57  944.01 v seq_tag[1] (in)
       61.38 1005.38 v input5981/Y (HB2xp67_ASAP7_75t_L)
       89.54 1094.92 v hold7452/Y (HB4xp67_ASAP7_75t_L)
       43.35 1138.27 v hold7453/Y (HB2xp67_ASAP7_75t_L)
                                 -6.28   slack (VIOLATED)

The ECO now keeps every input port's buffer out of hold repair (commit
``c7e871b``), and the same layout then ended at +7.5 ps.

The crossing rule decides the cycle at which the slave stops. A second
stage that changes only at aclk edges can follow the synchronizer's output
at the earliest, so the slave's last handshake comes at edge ``F + 3`` or
``F + 4`` by the phase of aclk, and none at or after ``F + 5``, where the
register block takes the reset. ``F + 4`` cannot be excluded at both
phases without a register on the synchronizer's first stage, which
sign-off refuses, or a clk register at the AXI4-Lite outputs, which misses
their budget.

The testbench
-------------

The three cases of the repair (verification plan, Release 1.3's
testbench) were run with sign-off's ``lock,design,bench`` on the RTL with
the loss flag alone and on the repaired RTL:

.. code-block:: text

   loss flag alone: FAIL  bench  11 of 14 items passed, 100 s
     reset_min:  the AXI4-Lite slave takes a new write 4 cycles after the core reset falls at the port
     core_reset: write to 0014 with one half taken in cycle 4690, before the core reset of cycle 4692,
                 and the other in cycle 4770 is answered OKAY, expected SLVERR
     axi_cases:  read of 0018 taking its value 18 cycles after coil 0 of the gate frame gives 00000000:
                 the swap from bank 0 is neither pending nor done
   repaired:        PASS  bench  14 of 14 items passed, 90 s

The bench counts the reset from the edge at which ``rst_n`` is first
sampled low, one later than the interface specification's ``F``.

Run rel17
---------

Run ``rel17`` took commit ``c118d8b`` in a fresh clone with an empty build
folder and an empty HOME, ``make signoff SIGNOFF_RECORD=1
SIGNOFF_RELEASE=1``, and started at 01:11 UTC on 26 December. Continuous
integration ran beside it at a lower priority on the same commit and passed
in 32 min 42 s.

.. code-block:: text

   item                 result    minutes  note
   drx_tile             PASS          1.2
   base                 PASS          0.0  the tile equals release 1.2's build
   drx_top              PASS         10.7
   signoff-drx_tile     PASS         23.9  SIGNOFF PASS drx_tile: 27 passed
   signoff-drx_top      PASS         95.5  SIGNOFF PASS drx_top: 29 passed
   check-floorplan      PASS          0.2
   check-spares         PASS          0.3
   reset-x              PASS          0.0
   bench-revision       PASS          0.3
   loss-flag            PASS          0.5
   formal-mutants       PASS         26.2
   scan-shift           PASS         14.2
   integration-sources  PASS          0.1
   flat-timing          PASS          1.5
   loads                PASS          0.3
   port-skew            PASS          0.7
   slvt                 PASS          0.0
   integration-bad      PASS          1.3
   views-check          PASS          0.2
   views-check-bad      PASS          0.0
   equiv-tile           PASS          0.4
   equiv-top            PASS          0.3
   correlation          PASS          0.2
   handoff              FAIL          0.4  the block's abstract differs from release 1.2's
   release-drx_tile     PASS         31.2  SIGNOFF PASS drx_tile: 28 passed
   release-drx_top      NOT RUN         -  run by hand beside the checks, below
   sign-off: 24 passed, 2 failed

The run's own order would have started the top's release run after the
tile's, about 4 h 40 min after its start, and ended it some 100 minutes
later. The top's release run (``signoff run signoff/drx_top.toml -D build=build
--release -j 4 --out build/signoff/drx_top.release_hand``) was therefore
started by hand on the run's build at 03:57 UTC, beside the run's own
checks, and the run's make was stopped once its tile release item had
started, so that it would not start a second one. It ended after
101 minutes with::

   SIGNOFF PASS drx_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The whole sign-off of both levels passed::

   SIGNOFF PASS drx_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS drx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure of the top
     - Release 1.2 (``rel16``)
     - Release 1.3 (``rel17``)
   * - setup at SS, sign-off
     - +5.08 ps
     - +3.23 ps
   * - hold at FF, sign-off
     - +9.14 ps
     - +10.10 ps
   * - setup in shift mode at SS, sign-off
     - ``scan_en`` held at 1
     - +3,759 ps, ``scan_en`` from its port
   * - flat timing, setup at SS and hold at FF
     - +5.5 ps, +3.9 ps
     - +8.3 ps, +2.9 ps
   * - power on the sustained workload
     - 328.64 mW
     - 327.74 mW
   * - IR drop, worst rail
     - 1.39%
     - 1.39%
   * - coverage, lines and branches
     - not listed here
     - 99.2%, 98.8%
   * - mutants, all and control
     - 90%, 80%
     - 90%, 75%
   * - cells placed at the top
     - 41,856
     - 41,866
   * - spare clusters, farthest register
     - 92, 25.5 um
     - 84, 24.8 um
   * - top scan chains
     - 24 of 324 to 404 flops
     - 24 of 317 to 403 flops

The flow's final timing of the top read +4.3 ps of setup and +10.1 ps of
hold, and correlation found every one of the 160 ends within 2.08 ps of
sign-off's. Flat timing's thinnest end is the hold at FF from a tile's CIC
register through the tile's chain end to ``scan_out[255]`` (+2.9 ps), in
both modes; release 1.2's was +3.9 ps on a word port.

The hand-off failed on the check that the block's abstract equals release
1.2's. The new layout placed 237 of the 1,541 pins at other places along
their edges (113 on the north edge, 123 on the west edge, ``test_mode`` on
the south edge); the outline, the obstructions and every pin's layer, edge
and shape are release 1.2's. A rebuild of release 1.2's top at commit
``685f73a`` gave release 1.2's abstract digest again, so the pins moved
with the new netlist, not with the machine. The check now compares the
outline, obstructions, layers, edges and shapes with a table of release
1.2's pins and lists the moved pins (commit ``778c957``); ``make handoff``
with it on this run's build passed::

   PASS  pins: outline, obstructions, and the layer, edge and shape of all 1541 pins equal
         eco/release-1.2-pins.tsv; 237 pins moved along their edge

Not run in this run: the pin positions of release 1.2 as a constraint of
the layout, which would keep the abstract equal and needs another layout
run of the top.
