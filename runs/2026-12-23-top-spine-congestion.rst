Congestion at the spine of drx_top
==================================

With the clock tree built, the first global route of the top on M2 to M7
ended with 36 tracks short, all in one column of gcells at x = 523.3 um,
over the east edge of the west coefficient SRAM and in the rows under it.
The coefficient SRAMs then stood 31 um apart at the centre, facing their
pins to the coefficient store and the sequence timing between them, with
16 rows of cells above and below every SRAM.

Reading the map
---------------

Where an SRAM stands, an east-west wire can cross only in the rows above
and below it (M2, M4 and M6) or on M6 over it. That cut had about 1,070
tracks. Counting the nets whose pins lie on both sides of each coefficient
SRAM gave 727 at the west one and 1,220 at the east one. Most of the second
belonged to the centre's own units, which had spilled past the SRAM:

.. code-block:: text

   nets across the east coefficient SRAM, by source register
     273  logic and repair buffers
      99  u_coef_store.coef_data
      76  u_coef_store.g_bank[N].u_sram.rdata
      72  u_regs.coef_write_data
      67  the SRAMs' own read data
      54  u_out_gather.centre_data
      52  u_regs.group_hop

The room between the SRAMs held the coefficient store, the sequence timing
and the gather's centre at half density, with the SRAMs' hold buffers and
two columns of the clock tree besides. What did not fit was placed beyond
the SRAMs, and its wires came back through the two narrow cuts.

Fix
---

The coefficient SRAMs now stand back to back at the centre, each facing
its pins outward to the half of the coefficient store beside it, so that
no unit is walled in. The rows above and below every SRAM went from 16 to
24, which gives the cut about 1,340 tracks. The eight rows add 4.32 um to
each side's height. With the present tile the die is 1,107.8 by 184.7 um,
6.0 to 1, and the channels between tiles are 7.6 um wide.

.. list-table::
   :header-rows: 1

   * - Coefficient SRAMs
     - Rows above and below
     - Overflow at global route
     - Setup after repair at global route, SS (ps)
   * - 31 um apart
     - 16
     - 36
     - not reached
   * - 31 um apart
     - 24
     - 1,542
     - not reached
   * - 31 um apart
     - 32
     - 0
     - -97.4
   * - back to back
     - 16
     - 0
     - -16.6
   * - back to back
     - 24
     - 0
     - +9.9

With 32 rows the route closed but went round the crowded cuts: a net of
three pins 6.6 um apart in the rows under the SRAMs was routed 80 um up to
M6 and back, and the sequence timing's 20-bit output sum missed by 97 ps.
The table's runs used the tile views of 08:48, on which the die was 1,081.8
um wide before the rows were added. Later runs on other views kept the
overflow at 0.

Not checked
-----------

The counts of nets across the SRAMs come from pin positions, not from
routes. The placement of the centre's units is not held through repair, so
a future netlist can spill past the pair again.
