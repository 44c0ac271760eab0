Port registers of drx_top
=========================

With views of the placed two-lane tile (82.5 by 179.0 um) the die grew to
1,413.5 by 235.2 um, and the placed top missed by 34.7 ps. Beside the
output stream's ready input, which is an RTL matter (see the record of the
placed top), the event port's registers failed:

.. code-block:: text

   Startpoint: seq_gate (input port clocked by clk)
   Endpoint: u_seq_timing.gate_port$_DFF_P_
      367.00  367.00 ^ input external delay
      ...     six buffers of wire
              633.93   data arrival time
              -24.97   slack (VIOLATED)

The port registers, which the specification puts at the west end, stood
310 to 410 um from their pins, and the registers of the spine's centre 510
um from the west edge. The placer had shared the way between the two stages
of the pipeline instead of keeping the first stage at its port.

Every register that samples an input port is now anchored in a small region
at its edge during global placement: ten at the west edge, the core reset
synchronizer at the north centre and the frame marker's register in the
south strip. The regions are released before repair. Kept through repair
and legalizing, they made things worse, because repair buffers placed
inside a region were moved far out of it when the cells were legalized.
A second set of regions that held the tiles' input registers in the rows
above each tile, tried with and without release, lost too.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
   * - no regions
     - -34.7
     - -185.5
   * - port and tile regions through repair
     - -159.2
     - -3,847.5
   * - port regions through repair
     - -607.2
     - -1,757.9
   * - port regions, released before repair
     - -45.7
     - -442.0
   * - the same, ``scan_out`` setup untimed in the functional mode
     - +12.2
     - 0
   * - port and tile regions, released before repair
     - -31.9
     - -83.7

The run at -45.7 ps ended on a chain's last flop, the core reset
synchronizer's second stage, which the timed placement had moved far from
the chain's port. No chain carries data out of the block in functional
operation and the shift mode times ``scan_out`` at its own clock, so the
functional constraints now keep only the hold check on it. The RTL of the
registers changed between the run at -34.7 ps and the later ones, so the
rows after the first compare the settings on one netlist only.

The placement of the long hops along the spine is sensitive to small
changes. Between runs the worst ends moved among the admission path from
``u_seq_timing.admit_*`` at the centre to ``g_buffer[7].u_buffer.admit_info_in``
at the east end, the register read-back from ``u_regs.group_hop`` to
``u_regs.centre_read_result``, and the gather's credit count. Each is one
cycle over half the spine, about 600 um in that die.
