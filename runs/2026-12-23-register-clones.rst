Register clones at placement
============================

Fifteen registers of each tile drove 33 to 38 loads, above the limit of 32:
the sixteen bits of ``read_coil``, two bits of ``round_shift`` and one reset
leaf. The clone step had been kept out of placement, because the
equivalence of a cloned tile with its RTL found no answer within its 600 s
budget (exit 2), and an undecided proof fails.

The proof now runs in two jobs, as the synthesis manual gives for copied
registers. The netlist is written a second time with each clone folded
into its register, and that netlist is proved equal to the RTL as before.
The netlist with its clones is then the golden for the folded one, with a
hint that pairs each clone and each cloned register with its register. A
clone shares every input of its register, so the two agree from the first
clock edge on; the second job holds where a clone powers up like its
register. A first try under ``mode: reset`` reported a difference on
``cfg_rdata`` through registers without a reset, whose power-up values a
clone of a reset leaf can change in the first cycle of reset, and with
coupled power-up values it found no answer in 547 s. A gate broken before
``word_data[3]`` fails the clone job.

.. code-block:: text

   drx_tile: 15 register clones, proved against their registers in a check of their own
   drx_tile: check of the netlist without clones against the RTL ended with exit 0 in 5 s
   drx_tile: check of the 15 clones against their registers ended with exit 0 in 1 s
   drx_top: check of the 6 clones against their registers ended with exit 0 in 1 s

The clone step runs again in both placement stages, right after global
placement (at the top, after the anchors are released), so that each copy
goes among the loads that it takes over. ``make loads`` then reads every
broadcast register at most 32 loads, counted through buffers:

.. code-block:: text

   PASS  stage 7: 1360 registers in 91 clone groups drive 2 to 32 loads, the most at g_tile[0].u_tile/g_lane[0].u_lane.round_shift[3]$_DFF_P_
   PASS  tile reset tree: 144 registers in 2 clone groups drive 2 to 19 loads, the most at g_tile[0].u_tile/u_reset_tree.rst_n_leaf[3]$_DFF_P_
   PASS  top reset tree: 57 registers in 7 clone groups drive 2 to 30 loads, the most at top_reset_b[15]$_DFF_P_
   note: the flow made 246 clones of broadcast and reset registers

The clone report (``build/integration/clone_report.txt``, also in the
hand-off folder) gives each group with its register, clones, loads,
location and worst slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - most loads of a broadcast or reset register
     - 38
     - 32
   * - clones (16 tiles and the top)
     - 0
     - 246
   * - equivalence of the tile
     - no answer in 600 s
     - proved in 14 s
   * - tile setup at SS, routed
     - +27.0 ps
     - +21.8 ps
   * - tile hold at FF, routed
     - +8.3 ps
     - +9.3 ps

Figures come from the flow's own timing (runs ``ci-final`` and
``tile-clones``).
