First placement of drx_top
==========================

The first run took the top through floorplan, power grid, scan and
placement with the tiles as macros. Their views were written from an early
placed tile, which still had stand-ins for the resampler, at 67.8 by 133.4
um. The die came out at 1,139.6 by 189.5 um.

The layout reads the functional constraints with ``scan_en`` and
``test_mode`` free, as the tile does. At the converter's budget of 267 ps
the setup repair after global placement ended on the scan enable, whose
net reaches all 8,311 scan flops of the top and the 16 tiles:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_tile[12].u_tile/scan_en
   slack -737.10 (VIOLATED)

The repair took the target for out of reach and stopped early on the
datapath as well. Both pins stay low in functional operation and the shift
mode times them at 100 MHz, so in the layout their setup is now left
untimed. Their hold stays timed, so that the shift paths get hold repair
later. Sign-off holds both at 0 in the functional mode.

The first trial route then stopped on two ports in one place. A chain's
ports, moved after stitching over the chain's ends, had landed on the
track of a port of the output stream. Stitching now puts each moved port
on the nearest north-edge track that is two tracks clear of every other
pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ps)
     - -737.1 (after repair)
     - +54.2 (placed)
   * - TNS (ps)
     - -1,611,128
     - 0
   * - placed cells of the top
     - not reached
     - 27,815
   * - cell area of the top (um2)
     - not reached
     - 4,612.5

All figures rest on abstract tile views and on the SRAM's typical view, and
clocks are ideal, so they are estimates. The trial route of the placed top
ended without overflow.
