Clock tree of drx_top
=====================

The top's tree starts at a root buffer under the ``clk`` port at the centre
of the north edge. Two trunks run from it along the spine, each a binary
tree over the sixteen tile columns with its nodes at the mean position of
their columns, so that every column is the same way from the root. The
tile trunk ends on a tap over each tile's clock pin, in the rows under the
SRAMs. The register trunk ends in the rows above the SRAMs, on the root of
each column's register tree, which the tree builder makes over the spine's
registers of that column. The divider's clock gate hangs on the register
trunk at the west end, and its own tree carries ``aclk``. ``aclk_out`` is
driven from the gate's output net, ahead of that tree. The SRAM clock pins
are taken off before the build and hung on a leaf of the register trees
after it.

The tiles' flops sit behind their clock pins by the tile's own latency,
which the tile's views give as a shortest and longest clock tree path
(about 164 and 192 ps at SS and 98 and 116 ps at FF, at the pin's slew).
The registers must therefore be clocked that much later than the tile
pins. That delay sits in the root of the register trunk, where all
registers share it. Each branch is then brought to the others by delay
buffers ahead of its first cell and trimmed by that cell's size, and each
leaf of the register trees by its driver's size.

Trunk
-----

The trunk's buffer and its longest unrepeated wire were chosen on the
placed top, with tile pins and registers on one trunk, by the tiles' flop
arrival (trunk, branch and tile latency):

.. list-table::
   :header-rows: 1

   * - Longest wire (um)
     - Buffer
     - Trunk buffers
     - Tile flops, SS (ps)
     - Tile flops, FF (ps)
     - Worst trunk slew (ps)
   * - 70
     - BUFx12
     - 57
     - 497.3
     - 301.3
     - 21.8
   * - 80
     - BUFx16f
     - 57
     - 460.9
     - 286.4
     - 20.3
   * - 100
     - BUFx16f
     - 39
     - 430.9
     - 268.8
     - 31.7
   * - 140
     - BUFx16f
     - 33
     - 400.3
     - 250.1
     - 33.6
   * - 140
     - BUFx24
     - 33
     - 425.4
     - 269.2
     - 31.7
   * - 280
     - BUFx16f
     - 31
     - 391.1
     - 245.7
     - 70.3

BUFx16f with a repeater at least every 140 um is kept: the last row gains
9 ps for twice the slew.

One trunk or two
----------------

The first tree put the tiles' delay into each column, between the tap and
the register tree. After global routing the worst paths all ran from the
spine's centre to a group's broadcast register at the far end, with a late
launch and an early capture:

.. code-block:: text

   u_coef_store.coef_data[24] -> u_broadcast.stage_a[61]
     clock network delay 543.2 (launch)   480.9 (capture)
     clock reconvergence pessimism 6.5                  slack -24.5

Two columns on either side of the root share only the root, so the 5%
early and late derates both took the whole insertion delay of about 500
ps. With the delay in the root of a register trunk of its own the same
kind of path got 18.6 ps of reconvergence credit. Reconvergence counts only
what the two paths share, so the trunk's own delay stays uncredited.

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup at global route, SS (ps)
     - Reconvergence credit, centre to far end (ps)
   * - delay in each column
     - -24.5, -37.8 and -18.7 in three runs
     - 6.5
   * - delay in the register trunk's root
     - +1.1 and -16.5 in two runs
     - 18.6

Setup at global route moved by up to 20 ps between runs of the same
scripts on different tile views, so the credit, not the slack, decided.

Hold
----

Hold repair after the tree had 2,136 ends to mend, most of them on the SRAM
inputs (50 ps of hold in their view) and on the shift paths between
neighbouring flops. With plain buffers alone it took 6,958 cells. Freeing
the kit's hold buffers, which the common list bars among the weakest
sizes, cut that to 3,629 (3,091 in the final run).

The SRAMs were first hung on the leaf that clocks most of the registers of
their read data. The placer had put many of those registers far from the
SRAM, so the clock reached the SRAM's corner pin through up to 140 um of
wire, 51.5 ps late at FF after global routing:

.. code-block:: text

   g_buffer[7].u_buffer.sram_wdata[6] -> g_buffer[7].u_buffer.u_sram.u_macro/wd_in[6]
     clkbuf_leaf_7_clk_regs13_out/Y   322.9
     u_sram.u_macro/clk               374.4     slack -18.7 (hold, FF)

Hanging each SRAM on the leaf whose driver stands nearest its clock pin (2
to 23 um) took the ends that failed hold at global route from 347 to 104.

Result
------

At the finished top, on extracted parasitics (``10_finish_insertion.txt``
and ``10_finish_ports.txt``). Each leaf of the register trees was trimmed by
its driver's size after the tree and again at global route (see the record
of the routed top).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - mean arrival at the clk registers (ps)
     - 511.0
     - 319.4
   * - their skew, latest less earliest (ps)
     - 20.1
     - 16.5
   * - mean arrival at the tiles' flops, pin and view latency (ps)
     - 497.5
     - 318.9
   * - spread over the sixteen tiles (ps)
     - 8.3
     - 6.3
   * - mean arrival at the aclk registers (ps)
     - 517.4
     - 321.4
   * - lead of aclk_out over the AXI4-Lite port registers (ps)
     - 30.5
     - 19.4

.. list-table::
   :header-rows: 1

   * - Interface
     - Sinks
     - Worst off the clock's mean, SS (ps)
     - Worst off the clock's mean, FF (ps)
   * - converter (tiles' flops and the frame register)
     - 17
     - 17.0
     - 3.3
   * - sequence event
     - 9
     - 4.2
     - 2.1
   * - output stream
     - 135
     - 8.9
     - 5.5
   * - AXI4-Lite, against aclk
     - 117
     - 1.5
     - 0.8
   * - scan
     - 64
     - 17.0
     - 8.0

Every interface's registers stand within 30 ps of their clock's mean at
both corners. The tiles' flops sit 13.5 ps ahead of the registers at SS and
level with them at FF: the branches were balanced on global routes, and
the register trees' leaf wires came out slower once extracted. Arrivals are
the mean of early and late, derates included.

Not checked
-----------

The tile latency is the mean of the view's two tree paths, not the tile's
flat arrivals, so flat timing across the hierarchy was not run. The shift
mode's tree, with ``test_mode`` opening the divider's gate, was not timed.
All figures rest on the SRAM's typical view with its 10% derate, so they are
estimates.
