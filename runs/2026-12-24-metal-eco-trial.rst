Metal-only ECO trial on the spare-cell bases
============================================

The metal-only ECO stage takes a change of the RTL, given as a patch, to the
finished layout of a level without adding, moving or removing a cell. It
synthesizes the patched RTL with the flow's synthesis script, finds the
registers whose next state differs from the base's, maps their new cones onto
the spare cells that the layout flow placed after global placement, rewires
those cells in the base's final database, and reroutes the nets whose pins
changed. This record covers its first trial, on a tile base and a top base
with spares, with a small trial change at each level.

Running the stage
-----------------

The rules live in ``tools/eco.mk``. The ECO folder is
``$(BUILD)/eco/drx_tile`` (or ``drx_top``), and the base folder
``$(BUILD)/drx_tile`` is only read: no rule of the ECO names a base file as a
prerequisite, so that make never runs the base's own stages.

.. code-block:: sh

   make eco-tile ECO_PATCH=eco/tile_trial.patch
   make eco-top ECO_PATCH=eco/top_trial.patch
   make eco-trial-tile
   make eco-trial-top
   make eco-bad-tile

The stage runs these steps, each with its log in the ECO folder's ``logs/``:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Output
   * - copy ``rtl/`` and apply the patch
     - ``tools/eco.mk``
     - ``rtl/``
   * - synthesis, with the Makefile's synthesis macro
     - ``tools/synth.tcl``
     - ``1_synth.v``
   * - changed and new registers, cones cut at nets the base already has,
       all proved by ABC
     - ``flow/eco/find_changes.py``
     - ``changes.json``, ``cones.v``
   * - cones mapped onto the spare gates' functions
     - ``tools/eco_map.tcl``, ``flow/eco/write_patch.py``
     - ``patch.tcl``
   * - spares taken and rewired, dead cells swept, changed nets rerouted,
       hold padded with spare buffers
     - ``flow/tile/12_metal_eco.tcl``, ``flow/top/12_metal_eco.tcl``,
       ``flow/common/metal_eco.tcl``
     - ``final.odb``, ``.def``, ``.v``, ``.spef``,
       ``reports/12_metal_eco.txt``
   * - the ECO's netlist proved equal to the new netlist, register by
       register
     - ``flow/eco/check_eco.py``
     - ``reports/eco_check.txt``
   * - timing of base and ECO in both modes, SS setup and FF hold
     - ``flow/common/eco_timing.tcl``, ``flow/eco/summary.py``
     - ``reports/eco_timing.txt``
   * - GDS, as the level's own GDS rule streams it
     - ``flow/common/stream.py``, ``flow/top/merge.py``
     - ``final.gds``

Both the base and the ECO are extracted in the stage with the finish's
extractor, so that the timing before and after is read on alike parasitics.
A changed register whose new data only narrows or widens its old data
(``new = old & f`` or ``new = old | f``) keeps its old data net and gets
``f`` alone. A new register takes the nearest free spare flop, and its clock
the leaf net of the same clock root with the sink nearest the flop. Logic
that drove only the old data is swept: each dead cell stays where it is,
with its inputs moved to the nearest cluster's tie net. A revision bit flips
by moving its loads, found by their pins in the base's netlist, to the other
tie cell of its pair.

Make target times
-----------------

Wall times on 4 threads, from an empty ECO folder:

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
   * - ``eco-tile``
     - 1 min 10 s (synthesis 12 s, register search 16 s, layout 10 s)
   * - ``eco-trial-tile`` with the stage up to date
     - 7 min 27 s, the DRC deck 445 s of it
   * - ``eco-trial-tile`` from an empty folder
     - about 8 min 40 s
   * - ``eco-top``
     - 2 min 31 s (3 min 7 s beside another run)
   * - ``eco-bad-tile``
     - 34 s

Trials on the bases of run rel14
--------------------------------

The trials below ran on copies of the final layouts of run ``rel14``
(commit ``645d036``). The tile's is the layout of release 1.2 too, and the
top's is not, since release 1.2 aims the top ECO's hold higher (see On
release 1.2's top). Both ran from an empty
ECO folder on 4 threads: ``make eco-trial-tile`` and ``make eco-top
ECO_PATCH=eco/top_trial.patch`` with the top's sign-off after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - drx_tile
     - drx_top
   * - changed and new registers
     - ``u_word_port.word_valid``, new ``ready_seen``
     - ``u_regs.swap_request``, new ``swap_asked``
   * - revision bits moved
     - none
     - bits 0 and 1 (0x01 to 0x02), wires of 0.27 and 0.05 um
   * - spare gates used
     - 4 of cluster 023 (AOI21, NOR2, NAND2, NOR2) and 2 buffers of it for
       hold
     - 5 of cluster 040 (2 NAND2, NOR2, 2 inverters)
   * - spare flop
     - ``spare_023_flop`` on ``clknet_leaf_41_clk``, sink 0.92 um away
     - ``spare_040_flop`` on ``clknet_leaf_12_clk_regs6_out``, sink 0.38 um
       away
   * - dead cells tied off in place
     - 4
     - 0
   * - nets with changed pins / nets rerouted
     - 20 / 23
     - 16 / 691 (675 neighbours the router took up again)
   * - func setup at SS, before / after
     - +33.5 / +33.5 ps
     - +5.6 / +6.4 ps
   * - func hold at FF, before / after
     - +8.8 / +8.8 ps
     - +4.1 / +4.1 ps
   * - ECO netlist against the new netlist
     - 9,518 ends proved equal
     - 9,221 ends proved equal
   * - stage time
     - 1 min 10 s
     - 4 min 9 s
   * - sign-off time (6 checks)
     - 7 min 51 s (the target in all, 9 min 1 s)
     - 72 min 10 s, 54 of them the decks, beside a release run

The sign-off verdicts of the trials, each with its own configuration
(``signoff/drx_tile_eco.toml``, ``signoff/drx_top_eco.toml``) whose
``[frozen]`` table keeps the base layers, pins and outline of the base's
final DEF:

.. list-table::
   :header-rows: 1

   * - Check
     - drx_tile
     - drx_top
   * - frozen
     - PASS
     - PASS
   * - equiv
     - PASS
     - PASS
   * - routing
     - PASS
     - PASS
   * - drc
     - PASS
     - PASS
   * - lvs
     - PASS
     - PASS
   * - slack
     - PASS, +33.6 ps setup and +8.8 ps hold
     - PASS, 36 of 36 items
   * - verdict
     - SIGNOFF PARTIAL, 6 passed, the rest not run
     - SIGNOFF PARTIAL, 6 passed, the rest not run

The sections below record the first trials, on development bases from
before the final extraction and the fix of the revision pairs.

Trial changes
-------------

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Registers found
   * - ``eco/tile_trial.patch``
     - ``drx_word_port``: a new flag ``ready_seen`` notes a ``word_ready``
       that met a word, and ``word_valid`` clears on the flag instead of on
       ``word_ready``
     - ``u_word_port.word_valid$_DFFE_PP_`` changed,
       ``u_word_port.ready_seen$_DFF_P_`` new
   * - ``eco/top_trial.patch``
     - ``METAL_REVISION`` 8'h02, and ``drx_regs`` asks for a bank swap only
       when none is pending and not in the cycle after a request, with a
       new flag ``swap_asked``
     - ``u_regs.swap_request$_DFF_P_`` changed,
       ``u_regs.swap_asked$_DFF_P_`` new, revision bits 0 and 1 moved

The trial patches exist to exercise the stage. The tile's changes the word
port's protocol and is not meant for a release.

In both levels ABC proved every other endpoint equal to the base's (9,533 of
9,535 in the tile, 9,749 of 9,751 in the top), and ``check_eco.py`` proved
the ECO's final netlist equal to the new netlist at 9,518 endpoints of the
tile and 9,221 of the top.

Tile
----

Base: the tile with spares, finished at 22:36 (32 clusters). The cones came to
two gates of the new netlist and mapped onto four spare gates:

.. list-table::
   :header-rows: 1

   * - Spare
     - Master
     - Use
   * - ``spare_023_aoi21``
     - AOI21x1_ASAP7_75t_L
     - gate g0 of ``word_valid``'s data
   * - ``spare_023_nor2_a``
     - NOR2x1_ASAP7_75t_L
     - gate g1, now on ``word_valid``'s D
   * - ``spare_023_nand2_b``
     - NAND2x1_ASAP7_75t_L
     - gate g2 of ``ready_seen``'s data
   * - ``spare_023_nor2_b``
     - NOR2x1_ASAP7_75t_L
     - gate g3
   * - ``spare_023_flop``
     - SDFHx1_ASAP7_75t_L
     - register ``ready_seen``
   * - ``spare_023_buf_large``, ``spare_023_buf_small``
     - BUFx4, BUFx2
     - hold padding of ``spare_023_flop/D`` (-7.5 ps, then +6.6 ps, after
       both +16.1 ps)

The flop's clock is ``clknet_leaf_41_clk``, a leaf of port ``clk`` whose
nearest sink stands 0.92 um from the flop. The leaf went from 26 to 27 sinks
and 54 um of wire, and its arrival moved by 0.5 ps at SS (230.3 to 231.7 ps
against 229.8 to 231.2) and 0.3 ps at FF, within the leaf's own spread. Four
cells of the old data path were swept (``hold3069``, ``hold3070``,
``_37447_`` AO221x1, ``_37448_``).

The pins of 20 nets changed, and the router rewired 23, the three more
(``_10188_``, ``_10200_``, ``net1274``) neighbours it moved. The longest new
wires are ``_10149_`` (37.5 um, the old inverted ``word_valid``) and the
clock leaf. Sign-off's ``frozen`` counted 0 cells added, removed, resized or
moved, and 23 nets rerouted.

.. list-table:: Tile timing, both with sign-off's extractor
   :header-rows: 1

   * - Mode and figure
     - Before (ps)
     - After (ps)
   * - func, worst setup at SS
     - 33.5
     - 33.5
   * - func, worst hold at FF
     - 8.8
     - 8.8
   * - shift, worst setup at SS
     - 5473.4
     - 5473.4
   * - shift, worst hold at FF
     - 8.8
     - 8.8
   * - ``word_valid`` D, setup at SS / hold at FF
     - 197.8 / 23.2
     - 332.2 / 25.1
   * - ``ready_seen`` (``spare_023_flop``) D, setup at SS / hold at FF
     - unused
     - 220.1 / 16.1

No setup or hold TNS arose. Sign-off read the same worst slacks as it read on
the base's own run (33.6 ps setup at SS, 8.8 ps hold at FF).

Sign-off of the tile trial
--------------------------

``signoff/drx_tile_eco.toml`` includes the tile's limits, names the base's
final DEF as the ``[frozen]`` start with ``base_layers``, ``pins`` and
``outline`` kept, and takes the ECO's new netlist, DEF and GDS. It ran as
``signoff run signoff/drx_tile_eco.toml -D build=/var/cache/drx-ecotrial/build
--only frozen,equiv,routing,drc,lvs,slack -j 4 --out
/var/cache/drx-ecotrial/so_tile``::

    PASS  frozen       3 of 3 items passed, 53 s
    PASS  lvs          7 of 7 items passed, 85 s
    PASS  slack        30 of 30 items passed, 156 s
    PASS  routing      5 of 5 items passed, 182 s
    PASS  equiv        5 of 5 items passed, 183 s
    PASS  drc          3 of 3 items passed, 445 s
    SIGNOFF PARTIAL drx_tile_eco (not signed off): 6 passed; not run: ...

``equiv`` paired the spare flop with ``ready_seen`` unaided. Its notes:
compared with ``scan_en`` and ``test_mode`` at 0, and the 32 ``scan_out``
bits not compared. ``drc`` ran the deck on 36 of 91 windows, and 15,185
markers of 11 rules that stock blocks break too were not judged. ``lvs`` has
no device deck on asap7 and traced metal to the cells' pins. The final run
was on the last scripts: a later rebuild of the ECO gave the same DEF
byte for byte and a GDS that KLayout's layout comparison found identical.

Top
---

Base: the top with spares, finished at 22:33. The top's sign-off was not
run. The swap change came to three gates of the new netlist.
``swap_request``'s new data is its old data and two more inputs, so the old
data net ``net4959`` stays and five spare gates of one cluster were taken:

.. list-table::
   :header-rows: 1

   * - Spare
     - Master
     - Use
   * - ``spare_038_inv_large``
     - INVx3_ASAP7_75t_L
     - gate g0, inverts ``swap_asked``
   * - ``spare_038_nand2_b``
     - NAND2x1_ASAP7_75t_L
     - gate g1, old data and ``_08831_``
   * - ``spare_038_nor2_a``
     - NOR2x1_ASAP7_75t_L
     - gate g2, now on ``swap_request``'s D
   * - ``spare_038_nand2_a``, ``spare_038_inv_small``
     - NAND2x1, INVx1
     - gates g3 and g4 of ``swap_asked``'s data
   * - ``spare_038_flop``
     - SDFHx1_ASAP7_75t_L
     - register ``swap_asked``, clocked from ``clknet_leaf_18_clk_regs7_out``
       (29 to 30 sinks, arrival +0.5 to +0.9 ps at SS)

Revision bit 0 moved ``_31767_/A`` from ``u_tie_high`` to ``u_tie_low`` and
bit 1 moved ``_31775_/A`` to ``u_tie_high``. The pins of 16 nets changed and
77 nets were rewired, 61 of them neighbours. The two revision nets are the
longest, 157.0 and 145.9 um, see below.

.. list-table:: Top timing, both with sign-off's extractor
   :header-rows: 1

   * - Mode and figure
     - Before (ps)
     - After (ps)
   * - func, worst setup at SS
     - 7.5
     - 7.6
   * - func, worst hold at FF
     - 1.7
     - 1.7
   * - shift, worst setup at SS
     - 5430.8
     - 5430.8
   * - shift, worst hold at FF
     - 1.7
     - 1.7
   * - ``swap_request`` D, setup at SS / hold at FF
     - 135.4 / 117.3
     - 105.7 / 28.7
   * - ``swap_asked`` (``spare_038_flop``) D, setup at SS / hold at FF
     - unused
     - 230.8 / 36.3

The top base's revision field
-----------------------------

The top base does not hold its revision pairs as the spare flow meant. Its
placement log reads::

    paired the tie cells of 0 revision bits
    [INFO RSZ-9910] Removed 4 tie cells whose loads a neighbour serves.

``pair_revision_ties`` in ``flow/common/spares.tcl`` matches
``u_revision\.g_bit\[(\d+)\]`` against the database's names, which hold the
brackets escaped (``u_regs.u_revision.g_bit\[0\].u_tie_high``), so no pair
was found and none was kept from repair. The idle ties were placed at the
die's south edge (y = 1.1 to 1.6 um), not beside their partners at y = 135
to 138 um. Repair then removed the driving ``u_tie_low`` of bits 1, 3, 4 and 7, whose loads now
hang on ``u_regs.u_revision.g_bit[6].u_tie_low``. The stage copes, since it
moves a bit's loads by their pins, but every flipped bit costs a wire of
about 150 um from the south edge, and the router rewired 61 neighbours.
The pattern allows the escaped brackets since commit ``f4a69e4``, and the
spare check fails where a bit lacks either tie cell or has them more than
3 um apart. The bases of run ``rel14`` pair all eight bits.

Runs that failed
----------------

- The first top patch put a sticky swap flag into the status word. Its cone
  through the read multiplexer of ``centre_read_result[3]`` mapped onto 19
  spare gates, so the change was replaced by the swap condition above.
- The first layout of that condition took ten gates from three clusters
  (NAND2 and the small inverter ran out in the first) and rebuilt
  ``swap_request``'s data from eight cut nets. ``swap_request/D`` then
  missed setup by 80.7 ps at SS. Keeping the old data net, and taking either
  size of inverter or buffer, brought it to five gates in one cluster and
  +105.7 ps.
- The first ECO of the tile connected a cone input to the output port net
  ``word_valid``. Cut nets now prefer an internal net to a port's.
- Its new flop missed hold by 7.8 ps at FF from ``word_ready`` through two
  spare gates. The stage now pads each rewired data pin to 8 ps with spare
  buffers.
- The top's synthesis rule first named the tile's views as prerequisites, and
  make ran the tile's own stages inside the trial's base folder. The ECO
  rules now only stamp base files.
- The second sign-off run ended in ``ERROR drc`` (``FileNotFoundError`` on
  ``drc/window32.log``), because its output folder was emptied while the deck
  ran. The third run, above, passed.

On release 1.2's top
--------------------

Release 1.2's top (run ``rel16``, commit ``61db1ca``) carries 457 hold
buffers of its ECO where ``rel14``'s carries 90. The top's trial ran again
on that base, in the release run's build after its items had ended or beside
its last one: ``make eco-top ECO_PATCH=eco/top_trial.patch`` and then
``signoff run signoff/drx_top_eco.toml --only frozen,equiv,routing,slack``,
then ``--only drc,lvs`` in a run of its own once the release run had ended.

.. code-block:: text

   2 registers to rewire, 3 gates of the new netlist in their cones, 10 cut nets, 2 revision bits; 14 s
   patch of 5 spare gates, 1 spare flops and 2 revision bits
   PASS  9221 endpoints of the ECO's netlist proved equal to the new netlist's, 7 s
   nets with changed pins: 16, wire length after the ECO
   nets rerouted: 740, of them 724 whose pins did not change
   detailed route rounds 1, router violations 0, unrouted nets 0

The stage took 3 min 1 s on 4 threads and used the same cells as on
``rel14``'s base: cluster 040's two NAND2, NOR2 and two inverters, and its
flop. Sign-off's verdicts:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 104 s
   PASS  frozen       3 of 3 items passed, 194 s
   PASS  slack        36 of 36 items passed, 945 s
   PASS  routing      6 of 6 items passed, 1242 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  drc          3 of 3 items passed, 2846 s

The two runs took 20 min 45 s and 47 min 28 s. Slack after the change read +5.6 ps setup at SS and +9.7 ps hold at FF,
against +5.1 and +9.1 ps of the base's own sign-off.

What was not checked
--------------------

- The top's sign-off, and every check of the tile's but the six above: the
  bench, gate simulation, coverage, mutants, the RTL check, structure,
  crossings, electrical limits, power and drop. ``designs/drx_tile.json``
  still names the unpatched RTL, so the bench and RTL checks of a whole run
  would judge the base's RTL.
- The DRT-1231 retry of the detailed route did not occur, so its parsing of
  the router's message is untried.
- A new register behind a clock gate: the leaf search is written for a gate's
  output as the root but ran only on port ``clk``.
- The top's GDS merges the tile's GDS of the same base, so a trial that
  changes both levels needs the tile ECO's GDS in its place.
