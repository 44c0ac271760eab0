Routed drx_top
==============

The top went from placement through the clock tree, global and detailed
routing and the finish to a merged GDS, on the tile views of the routed
tile (61.938 by 124.2 um). Signals and clocks route on M2 to M7. The finished
top is timed at SS and FF on its extracted parasitics, each corner reading
the SPEF on its own, with the tiles' timing views and the SRAM's typical
view derated by 10%.

First detailed route
--------------------

The first detailed route left 23 spacing faults on M6, all at the west edge
of tile 12:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VSS inst:g_tile\[12\].u_tile
     bbox = (835.8680, 6.8490) - (835.9200, 7.1370) on Layer M6

The core's M6 supply straps ended 0.052 um from the tile's obstruction. Which
tile it hits depends on the tile pitch. The tiles' grid now has a halo of
0.5 um, which ends the core's straps clear of every tile, and the next route
was clean.

Global routing without the tool's own tree repair
-------------------------------------------------

A run that evened out the leaf trees at global route by the layout tool's
own clock tree repair, which OpenROAD lacks, was routed at +12.2 ps.
Without it the same scripts were routed at -28.5 ps. The flow now trims
each leaf of the register trees by its driver's size to the mean arrival of
all registers, after the tree and again on the global routes, which took
the register skew at global route from 41 to 22.5 ps at SS.

.. list-table::
   :header-rows: 1

   * - Leaves at global route
     - Setup at global route, SS (ps)
     - Setup after detailed route, SS (ps)
   * - evened by the tool's own repair
     - -6.6
     - +12.2
   * - not evened
     - -33.2
     - -28.5
   * - trimmed by driver size
     - -3.2
     - +9.4

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS at SS, extracted
     - +9.4 ps (TNS 0)
   * - setup WNS at FF
     - +141.7 ps
   * - hold WNS at FF, extracted
     - +4.9 ps
   * - hold WNS at SS
     - +17.3 ps
   * - global route overflow
     - 0
   * - router violations, unrouted nets, antenna violations
     - 0, 0, 0
   * - the top's own cells, taps and fillers apart
     - 43,470 (30,398 placed)
   * - their area
     - 6,081.3 um2 (4,999.6 placed)
   * - hold buffers, tree stage and global route
     - 3,091 and 3,674
   * - die
     - 1,107.8 by 184.7 um

The ECO stage found nothing to repair at its aims of 0 ps. On a copy of
the routed top with aims of 15 ps of setup and 6 ps of hold it repaired
and rerouted 4,165 nets without a router violation, and hold rose from
+4.9 to +10.6 ps, but setup fell from +9.4 to -4.8 ps on the new wires, so
the final files stay as routed. Detailed routing took 3.5 minutes on six
threads.

Worst paths
-----------

No path misses. The closest, at SS:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Startpoint
     - Endpoint
     - Cells
     - What it computes
   * - +9.4
     - ``adc_frame[0]``
     - ``g_tile[0].u_tile/adc_frame[0]``
     - 4
     - The frame marker goes straight to the tile pin. The port's 267 ps
       and the tile's own setup leave 9 ps, which hold buffers take, since
       the tile asks 110 ps of hold at that pin.
   * - +16.0
     - ``out_ready``
     - ``u_out_gather.fifo_count[4]``
     - 10
     - ``out_ready`` arrives 300 ps into the cycle and still decides the
       FIFO's load, which the count adds and subtracts in the same cycle.
   * - +24.2
     - ``u_regs.cfg_data[30]``
     - ``u_broadcast.stage_a[420]``
     - 13
     - Configuration data to the stage-A register of a far group, one cycle
       over half the spine, 11 of the cells repeaters.
   * - +24.9
     - ``u_regs.write_value[19]``
     - ``u_regs.rate[1]``
     - 15
     - The clamp of ``RATE`` to 8 to 64 in the write cycle: three repeaters
       from the write register, then the compare and the select.
   * - +35.6
     - ``u_regs.write_value[17]``
     - ``u_regs.coef_write_data[49]``
     - 15
     - The coefficient holding word, from the same write register.
   * - +75.4
     - ``u_regs.hop_read_result[7]``
     - ``u_axi_slave.axi_rdata[7]``
     - 13
     - A register read-back into the ``aclk`` domain, from the spine to
       the west end.

The closest hold path at FF is +4.9 ps, from
``g_buffer[6].u_buffer.hold_data[52]`` to ``u_regs.group_result[106]``
through 4 cells. In earlier runs of the same RTL the read-back hop
``u_regs.group_hop`` to ``u_regs.centre_read_result`` (14 cells), the select
``u_regs.return_select`` that fans out to 17 group results, and the 20-bit
sum from ``u_seq_timing.tau_fraction`` to ``u_seq_timing.tau_sum`` (13
cells) missed at global route by up to 97 ps, so they stand next in line.
Each crosses half the spine or adds a wide sum in one cycle.

GDS
---

The GDS holds the kit's cells from its GDS and the tile's own GDS for all
sixteen tiles. The kit has no layout of ``fakeram_256x64``, so the ten SRAMs
stand as empty cells at their places, as black boxes.

Not checked
-----------

Sign-off was not run on this layout, nor flat timing with the tiles'
netlists and parasitics. The shift mode was not timed on the routed top.
Figures rest on the SRAM's typical view and on the tiles' timing views, so
they are estimates.
