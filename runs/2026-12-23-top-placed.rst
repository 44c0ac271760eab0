Placed drx_top on the one-lane tile
===================================

With ``LANES = 1`` the tile shrank to 62.0 by 124.2 um, and the top was
placed again on views written from that tile's placed database. The
longest reach along the spine fell from about 700 to 540 um, and the same
settings that gave +12.2 ps on the two-lane tile gave +58.0 ps. The
outline follows from the tile, the SRAM and the top's own cells:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - spine height
     - 50.76 um
     - SRAM of 42.0 um and 16 rows of 0.27 um above and below, rounded up to rows
   * - south strip
     - 3.24 um
     - 12 rows for the buffers of the converter and scan ports
   * - core height
     - 178.20 um
     - 3.24 + 124.20 + 50.76
   * - die height
     - 180.36 um
     - core and 1.08 um on each side
   * - channel between tiles
     - 5.616 um
     - (6 x 180.36 - 2 x 1.296 - 16 x 62.046) / 15 = 5.79 um, on a grid of 0.432 um
   * - core width
     - 1,076.98 um
     - 16 x 62.046 + 15 x 5.616
   * - die
     - 1,079.57 by 180.36 um
     - 5.99 to 1
   * - spine free of SRAMs
     - 47,645 um2
     - 1,076.98 x 50.76 - 10 x 16.72 x 42.0
   * - top cells with scan flops
     - 4,429 um2
     - first synthesis, 9.3% of the free spine
   * - gap between the coefficient SRAMs
     - 33.70 um
     - 854 um2 of coefficient store, sequence timing and gather at half density over the spine

The grid of 0.432 um is the least that the site (0.054 um) and the M5
tracks (0.048 um) both divide, so every tile's pins stay on the top's
tracks. The spine is set by the SRAM's height, not by the logic.

Floorplan
---------

Tiles stand in one row in tile order. Each sample buffer stands over the
middle of the two tiles that its write data comes from, found by tracing
the SRAM's write data back to the tiles. The two coefficient SRAMs, which
no tile writes, stand at the centre. All SRAMs are upright and face their
pins to the centre. For global placement the registers that sample a port
are held at their pins, the AXI4-Lite slave, its reset synchronizer and the
clock divider at the west end, and the sequence timing and the coefficient
store between the coefficient SRAMs. The regions are released before
repair.

The RTL changed while the settings were compared (8,309 registers, then
8,825 with a new gather), so the figures below compare settings on the
later netlist only:

.. list-table::
   :header-rows: 1

   * - Held for global placement
     - WNS (ps)
     - Overflow after the trial route
   * - port registers
     - +39.1
     - 0
   * - and the slave and divider at the west end
     - +27.5
     - 0
   * - and the sequence timing and coefficient store at the centre
     - +47.1
     - 3
   * - the same, with the gather at the centre too
     - +35.8
     - 70,395
   * - the same as the third, with a gap at 35% density
     - +23.3
     - 274

The third row is kept, since it places the units where the specification
puts them and gives the best slack. Its trial route ended with 3 tracks
short, at the pin edge of the west coefficient SRAM, where 3.4% of the die
is above what detailed routing can fill (138% at the tightest gcell).
Usage is 19.4% on M6, 15.6% on M4 and 1.9% on M7.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, SS, 5% derates, 20 ps uncertainty
     - +47.1 ps
   * - setup TNS
     - 0
   * - hold WNS, 8 ps uncertainty
     - +7.0 ps
   * - placed cells of the top, taps apart
     - 29,335
   * - their cell area
     - 4,950.5 um2
   * - scan flops on 24 chains
     - 8,825, at most 368 a chain

The worst paths are a counter and the output stream's ready input:

.. code-block:: text

   u_seq_timing.issued_count[0] -> u_seq_timing.issued_count[31]  13 cells  +47.1 ps
   out_ready -> u_out_gather.fifo_count[4]                          10 cells  +55.4 ps
   u_seq_timing.step_whole[0] -> u_seq_timing.ticks_left[10]               +55.8 ps

``ISSUED`` is a 32-bit increment in one cycle. ``out_ready`` arrives 300 ps
into the cycle and still feeds the gather's load decision, which the FIFO
count adds and subtracts and the read pointer steps by, in the same cycle.
That path moved between -38 ps and +86 ps with the placement in earlier
runs, so it is the first to watch.

Not checked
-----------

Clocks are ideal, and the figures rest on tile views written from a placed
tile with a clock tree built only for the views, and on the SRAM's typical
view derated by 10%, so they are estimates. No clock tree, routing, hold
repair or extraction was run at the top. The shift mode was checked for
its constraints only.
