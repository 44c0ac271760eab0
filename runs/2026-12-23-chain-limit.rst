Scan chains over their limit
============================

The stitching stage stops on the tile's present RTL:

.. code-block:: text

   Error: 4_scan.tcl, 32 17269 flops on 32 chains make 540 a chain, over the limit of 500

The tile has 32 scan inputs and outputs (``SCAN_CHAINS`` of the tile
package), and the requirements allow at most 500 flops a chain, so a tile
takes at most 16,000 flops. The first synthesis gave 17,239 and the present
RTL 17,269 (run record "First synthesis of drx_tile").

The flow reads the number of chains from the tile's ports, so either of
these mends it without a change to the layout scripts:

- 36 chains (``SCAN_CHAINS = 36``), 480 flops a chain today with room for
  4% more flops. The top's block ports for the tiles' chains then grow from
  512 to 576.
- ``LANES = 1``, about 8,800 flops on 32 chains of 275.

The runs that placed the tile meanwhile raised the limit on the command line
(``make tile CHAIN_LIMIT=600``), which is recorded in the run table. Without
it, ``make tile`` stops at this stage.
