Integration notes
=================

``drx_top`` is delivered as a hardened block with its GDS, LEF, Liberty views
for SS and FF (and TT), final netlist, parasitics and constraints of both
modes. ``make handoff`` collects them in ``build/handoff/``, with the same
views of ``drx_tile``. The block needs no configuration before its first
readout beyond the register writes that the interface specification gives.

Clocks
------

You drive ``clk`` at 1.5 GHz into the pin at the centre of the north edge.
The block's tree reaches its registers after the insertion delay below, and
the port budgets count from that mean arrival, so you clock the neighbours'
port registers to match it.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - mean insertion delay of ``clk`` at the block's registers
     - 511.0 ps
     - 319.4 ps
   * - mean insertion delay of ``aclk``
     - 517.4 ps
     - 321.4 ps
   * - lead of ``aclk_out`` over the AXI4-Lite port registers
     - 30.5 ps
     - 19.4 ps
   * - clock latency inside a tile, from its pin
     - 209 ps
     - 121 ps

``aclk_out`` is taken directly behind the divider's clock gate, ahead of the
``aclk`` tree. The AXI4-Lite master must run on it, and its own clock tree
may take at most the lead above, or its paths into the block lose what the
tree takes beyond it. The figures come from the routed block of run
``top-routed`` and rest on the SRAM's typical-only timing view, so they are
estimates.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Budget outside the block
   * - ``adc_data``, ``adc_frame``
     - south, under each lane's tile
     - 267 ps input
   * - ``seq_strobe``, ``seq_gate``, ``seq_tag``
     - west
     - 367 ps input
   * - ``axi_*``, ``aclk_out``
     - west
     - 667 ps each way on ``aclk``
   * - ``out_valid``, ``out_data``
     - north, centre
     - 267 ps output
   * - ``out_ready``
     - north, centre
     - 300 ps input
   * - ``clk``, ``rst_n``
     - north, centre
     - clock, asynchronous reset
   * - ``arst_n``
     - west
     - asynchronous reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south for the tiles' chains, north for the top's own
     - ``shift`` mode at 100 MHz

Every port register sits on the balanced tree within 30 ps of its clock's
mean arrival at both corners. Each input is assumed driven by a
``BUFx2_ASAP7_75t_L`` and each output loaded with 4 fF.

Resets
------

``rst_n`` and ``arst_n`` are asynchronous and each enters a two-stage
synchronizer of its own domain. Hold ``rst_n`` low for at least 32 ``clk``
cycles and ``arst_n`` for at least 8 ``aclk`` cycles. ``aclk`` and
``aclk_out`` run through every reset.

Power
-----

The block's mesh runs on M8 and M9 over the whole die. Feed it from the
chip's bumps on M9. The block's share of the static drop is 2% a rail from
those feed points, and a tile's 1% from its own M6 pins, with each SRAM
counted at 3 mW.

Test
----

In ``shift`` mode hold ``test_mode`` high, which opens the divider's gate so
that ``aclk`` equals ``clk``, and shift with ``scan_en`` high at 100 MHz. The
tiles have 32 chains each and the top 24, none longer than 500 flops. The
chains of the ASAP7 scan flops invert at every stage, so a chain with an odd
count of flops returns its input inverted.
