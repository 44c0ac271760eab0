Integration notes
=================

``drx_top`` is delivered as a hardened block with its GDS, LEF, Liberty views
for SS and FF (and TT), final netlist, parasitics and constraints of both
modes. ``make handoff`` collects them in ``build/handoff/``, with the same
views of ``drx_tile``. The block's folder also holds the clone report of the
broadcast registers and the check of the timing views against the layouts,
and each level's folder holds its power on the sustained workload. The
block needs no configuration before its first readout beyond the register
writes that the interface specification gives.

The block is built with one lane a tile (``LANES = 1``), so its sixteen
tiles have 16 lanes and serve 64 coils. The converter ports carry those 16
lanes, and the coils above 63 are outside the register map.

Every figure below names the run that made it, as the table of runs lists it.
Run ``rel17`` is the clean sign-off run of commit ``c118d8b``, release 1.3.
Figures of the top that rest on the SRAM's typical-only view are estimates
(see Estimates).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Run
   * - block die
     - 1100.952 by 183.600 um
     - ``rel17``
   * - block core
     - 1098.360 by 181.440 um, 1.08 um inside the die on every side
     - ``rel17``
   * - tile die
     - 61.560 by 123.120 um, sixteen in one row along the south edge
     - ``rel17``
   * - routing layers
     - M1 to M7 at the block, M1 to M6 in the tiles, M8 and M9 for supply
     -

The block's LEF is an abstract that blocks M1 to M9 over the whole die, so
no route of yours can cross the block.

Pins
----

Signal pins lie on the die edge. Positions are in um from the south-west
corner, read from the block's layout of run ``rel17``. The east edge has
no pins.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Edge
     - Layer
     - Position
   * - ``adc_data``
     - 256 (16 a lane)
     - south
     - M5
     - x 15.7 to 1054.1, each lane's under its tile
   * - ``adc_frame``
     - 16
     - south
     - M5
     - x 19.5 to 1056.3
   * - ``scan_in[0:511]``, ``scan_out[0:511]``
     - 512 each (32 a tile)
     - south
     - M5
     - x 1.8 to 1099.2, under each tile
   * - ``scan_en``, ``test_mode``
     - 1 each
     - south
     - M5
     - x 548.6 and 541.1
   * - ``clk``, ``rst_n``
     - 1 each
     - north
     - M5
     - x 550.5 and 551.4
   * - ``out_valid``, ``out_ready``, ``out_data``
     - 1, 1, 64
     - north
     - M5
     - x 569.2 to 575.4
   * - ``scan_in[512:535]``, ``scan_out[512:535]``
     - 24 each
     - north
     - M5
     - x 17.8 to 1074.9
   * - ``axi_*`` (AXI4-Lite)
     - 114
     - west
     - M4
     - y 130.5 to 141.6
   * - ``aclk_out``, ``arst_n``
     - 1 each
     - west
     - M4
     - y 131.7 and 135.5
   * - ``seq_strobe``, ``seq_gate``, ``seq_tag``
     - 1, 1, 7
     - west
     - M4
     - y 136.1 to 148.2

Supply
------

``VDD`` and ``VSS`` are the block's only supply pins, 26 vertical M9 straps
each, 1.6 um wide on a 43.2 um pitch, over the whole core height (y 1.071 to
182.529). The ``VDD`` straps start at x 14.096 and the ``VSS`` straps at
x 10.496. Feed them from the chip's bumps. The grid below them has these
straps:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch
     - Serves
   * - M1, M2
     - 0.018 um
     - every row
     - cell rails of the spine
   * - M5
     - 0.12 um
     - 5.4 um
     - spine cells, and the SRAMs' M4 pins below
   * - M6
     - 0.288 um
     - 5.4 um
     - spine cells
   * - M7
     - 0.544 um
     - 10.8 um
     - the tiles' M6 supply pins and the spine's M6 straps
   * - M8
     - 1.6 um
     - 21.6 um
     - the mesh over the whole die
   * - M9
     - 1.6 um
     - 43.2 um
     - the mesh, and the block's supply pins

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
   * - mean insertion delay of ``clk`` at the registers of both levels
     - 530.8 ps
     - 338.0 ps
   * - mean insertion delay of ``aclk``
     - 547.5 ps
     - 339.6 ps
   * - lead of ``aclk_out`` over the AXI4-Lite port registers
     - 27.3 ps
     - 16.9 ps
   * - mean clock arrival at a tile's registers, from its pin
     - 218.3 ps
     - 125.2 ps

``aclk_out`` is taken directly behind the divider's clock gate, ahead of the
``aclk`` tree. The AXI4-Lite master must run on it, and its own clock tree
may take at most the lead above, or its paths into the block lose what the
tree takes beyond it. The figures come from the port-register skew check
on the sign-off parasitics of run ``rel17`` (the tile's arrival from the
tile's own sign-off) and rest on the SRAM's typical-only timing view, so
they are estimates.

Port budgets
------------

The block's constraints (``drx_top_func.sdc`` and ``drx_top_shift.sdc`` in
the hand-off folder) give each port the share of the period that lies
outside the block. Each budget counts from the mean clock arrival at the
block's registers, and every port register sits within 30 ps of its clock's
mean arrival (at most 9.7 ps in run ``rel17``). Each input is assumed
driven by a ``BUFx2_ASAP7_75t_L`` and each output loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block (``func``)
   * - ``adc_data``, ``adc_frame``
     - ``clk``
     - 267 ps input
   * - ``seq_strobe``, ``seq_gate``, ``seq_tag``
     - ``clk``
     - 367 ps input, since the source lies across the die
   * - ``out_valid``, ``out_data``
     - ``clk``
     - 267 ps output
   * - ``out_ready``
     - ``clk``
     - 300 ps input
   * - ``axi_*``
     - ``aclk``
     - 667 ps each way
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 267 ps, hold only on ``scan_out``
   * - ``rst_n``, ``arst_n``
     - none
     - asynchronous, with at most one ``clk`` period inside the block to
       the synchronizers and no hold check

In ``shift`` mode every port has 4 ns each way, 40% of the 10 ns shift
period.

Timing views
------------

Each corner's view is written from the routed layout with its extracted
parasitics, in a session of its own, from the functional constraints
without the driving cells, and with the scan pins left free so that the
view keeps the shift arcs. The tiles enter the block's views through their
own views. Time the block with these rules:

- The views' setup and hold arcs already hold the block's 5% derate for
  on-chip variation, but their clock-to-output and ``aclk_out`` arcs do not.
  Apply your derate to the block's instance as to any cell
  (``set_timing_derate -cell_delay``), or the outputs come out 5% early at
  the late side.
- Every arc is related to ``clk``. The AXI4-Lite inputs are captured on
  ``aclk``, two ``clk`` periods after their launch, and their setup arcs
  count from the next ``clk`` edge instead, so a plain ``clk`` constraint
  gives them the whole ``aclk`` period.
- ``scan_out`` keeps a clock-to-output arc in the views, although the
  functional constraints time only its hold. The arc only tightens your
  timing.
- ``scan_en`` keeps its setup arc, which the layout flow leaves untimed at
  the core clock. Its setup time is about 1.6 ns at SS (run ``rel17``), so
  time it at the shift clock only.

``make views-check`` times each view against its routed netlist and
parasitics with the same constraints, one corner a session, arc by arc at
the ports, and fails on a difference above 2 ps. A view that is up to date
matches its layout to within the interpolation of its load tables (under
1 ps), and 2 ps is a quarter of the 8 ps hold uncertainty, well below what a
view written from an earlier layout shows. It compares only the arcs that
the layout's functional timing holds, so the block's 1,074 arcs that the
flow leaves untimed by an exception, the setup of ``scan_en`` among them,
are in the views but not compared. Its report is in the hand-off folder.

.. list-table::
   :header-rows: 1

   * - Views
     - Largest difference at SS
     - Largest difference at FF
   * - ``drx_tile`` of run ``rel17``
     - 0.27 ps
     - 0.33 ps
   * - ``drx_top`` of run ``rel17``
     - 1.09 ps
     - 0.60 ps

Resets
------

``rst_n`` resets the ``clk`` domain and ``arst_n`` the ``aclk`` domain. Both
are asynchronous, asserted low, and each enters a two-stage synchronizer of
its own domain. The specification (Resets) gives the cycles at which the
core reset then reaches the top's registers and the tiles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Resets
   * - ``rst_n``
     - 32 ``clk`` cycles
     - the whole ``clk`` domain, the tiles included
   * - ``arst_n``
     - 8 ``aclk`` cycles
     - the AXI4-Lite slave

Run ``clk`` before you assert either reset and keep it running. ``aclk`` and
``aclk_out`` come from a divider without a reset, so they run through every
reset. At power-up, assert both resets together and release them in either
order. Either reset can also be asserted alone. The AXI4-Lite slave stops
taking new transfers within a few cycles of the fall of ``rst_n`` and starts
again once the tiles have left reset. The interface specification
(AXI4-Lite transfers) gives those cycles, and which transfers in flight at
the fall get SLVERR.

Test
----

In ``shift`` mode hold ``test_mode`` high, which opens the divider's gate so
that ``aclk`` equals ``clk``, and shift with ``scan_en`` high at 100 MHz.
Both pins are at the centre of the south edge. The shift mode's constraints
time ``scan_en`` from its port with 4 ns outside the block, like the chain
ports, to every tile's scan enable and every scan flop of the top, for shift
and capture cycles alike, and the block's timing views hold its setup and
hold arcs. ``test_mode`` is a constant through a test.

.. list-table::
   :header-rows: 1

   * - Chains
     - Count
     - Flops a chain
     - Ports
     - Run
   * - tile chains
     - 32 a tile, 512 in all
     - 235 to 311
     - ``scan_in[0:511]``, ``scan_out[0:511]``, south
     - ``rel17``
   * - top chains
     - 24
     - 317 to 403
     - ``scan_in[512:535]``, ``scan_out[512:535]``, north
     - ``rel17``

No chain is longer than 500 flops. The chains of the ASAP7 scan flops invert
at every stage, so a chain with an odd count of flops returns its input
inverted. Each top chain ends in a hold buffer ahead of its port buffer,
because its last flop is clocked ahead of most of the block's registers.

Power and IR drop
-----------------

Power is taken on the testbench's sustained workload (every coil at
375 MS/s in and 5 MS/s out) at TT, from the sign-off runs of run
``rel17``. The static drop is shared out between the levels: 1% a rail
inside a tile from its M6 pins and 2% at the block from the M9 straps, with
ideal supplies at those pins. Your own drop to the M9 straps comes on top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Run
   * - power on the workload
     - 16.7 mW
     - 327.7 mW for the block, of which 267.9 mW is the sixteen tiles and
       32.7 mW the ten SRAMs
     - ``rel17``
   * - static drop, ``VDD``
     - 0.38% (2.7 mV), limit 1%
     - 1.34% (9.4 mV), limit 2%
     - ``rel17``
   * - static drop, ``VSS``
     - 0.39% (2.7 mV), limit 1%
     - 1.39% (9.7 mV), limit 2%
     - ``rel17``

The top's figure counts each tile with the 16.75 mW of the tile's own run,
and each SRAM at its typical view's power, about 0.14 mW behind its clock
gate, plus the 3 mW that the sign-off configuration adds for it. The
hand-off folder of each level holds its power broken down by unit and cell
class (``drx_tile_power.tsv``, ``drx_top_power.tsv``).

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of spare cells, so that a later functional
change can be made in the metal and via layers alone, on the base layers
of this release. The clusters are placed after global placement and
before the clock tree, on a grid over the cells that hold registers, and
legalized with the rest. Each cluster holds these cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - Masters
     - Use in a fix
   * - 2 inverters
     - ``INVx1``, ``INVx3``
     - an inverted condition, or a stronger drive for a new load
   * - 2 buffers
     - ``BUFx2``, ``BUFx4``
     - a delayed copy, or a longer wire to a far register
   * - 4 gates of two inputs
     - 2 ``NAND2x1``, 2 ``NOR2x1``
     - an added term of an enable or a clear
   * - 2 gates of three inputs
     - ``AOI21x1``, ``OAI21x1``
     - a select or a set-clear pair in one stage
   * - 2 parity gates
     - ``XOR2x1``, ``XNOR2x1``
     - a compare, a toggle or a count bit
   * - 1 scan flop
     - ``SDFHx1``
     - a new register of state or a delay stage

The mix follows the control logic around the registers: most fixes of a
state machine, an enable or a flag need an inversion, one or two gates of
two or three inputs and at most one new register, and a compare or a
counter bit needs a parity gate. Every cell is of the LVT flavour and at
least x1 in size, as the rest of the logic.

One ``TIELOx1`` a cluster ties every input of the cluster's cells low, the
flop's clock too, and every output is open. The cells are named
``spare_NNN_KIND`` (cluster ``NNN``), and are kept from timing repair. The
hand-off folder of each level holds its spare map (``spares.tsv``), with
each cluster's place and cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - drx_tile
     - drx_top
     - Run
   * - clusters
     - 32, on a 14 um grid
     - 84, on a 26 by 20 um grid
     - ``rel17``
   * - spare gates
     - 384, 1.48% of the tile's cells
     - 1008, 2.48% of the block's own cells
     - ``rel17``
   * - spare flops
     - 32
     - 84
     - ``rel17``
   * - farthest register from a full cluster
     - 16.8 um, limit 20 um
     - 24.8 um, limit 30 um
     - ``rel17``

The reach counts, as a wire runs, from each register to the farthest cell
of its nearest full cluster (``make check-spares``). In the block, the
clusters lie along the spine, among the register block's cells and among
those of the sequence timing unit.

A spare flop stands off the scan chains with its clock tied low, and the
scan checks name it as a spare. It draws no clock power now: clocked, each
would take about 1.5 uW at 1.5 GHz (the typical view's clock-pin energy of
about 0.8 fJ a cycle, with its pin and wire), some 0.05 mW a tile and
0.9 mW for the block's 596 spare flops, more than the block's margin to
its power goal. In a metal-only change, the flop's clock pin is taken off
the tie net and joined to the nearest leaf net of the clock tree, which
adds one sink of about 0.5 fF to that leaf. The flop has no reset pin, so
a reset comes in through its data, from a spare gate and the local reset
register. Its scan pins are taken off the tie net too: the stage puts it
into the nearest chain in metal, between two neighbours on that chain,
with the scan enable net of the next flop and its scan input from the one
before, and the hand-off's chain order (``chains.tsv``) follows.

The metal revision in bits 7:0 of ``ID`` is driven by 16 tie cells of the
register block, a ``TIEHIx1`` and a ``TIELOx1`` a bit, placed side by side.
The hand-off folder of the block lists them (``revision.tsv``) with the
cell that drives each bit.

Release 1.3
~~~~~~~~~~~

Release 1.3 keeps release 1.2's tile and lays out the top anew from release
1.2's RTL with two changes, each a patch in ``eco/`` that make applies in
turn to a copy of ``rtl/`` and ``tb/`` (``build/release``):

- ``eco/status_loss.patch``: the loss flag in ``STATUS`` bit 3 and the
  revision 0x02 in ``ID`` (Loss flag in the interface specification)
- ``eco/port_repair.patch``: the AXI4-Lite slave takes no transfer once
  the register block behind it takes the core reset, a write of which one
  half is held across a core reset is refused, and the bank swap's bits
  change at one edge (AXI4-Lite transfers and Where requests meet in the
  interface specification)

The outline, the obstructions and every pin's layer, edge and shape stay
release 1.2's, but the new layout placed 237 of the 1,541 pins at other
places along their edges: 113 on the north edge (``out_data``,
``out_valid``, ``out_ready`` and the top's scan ports), 123 on the west
edge (the AXI4-Lite, sequence and reset ports and ``aclk_out``), and
``test_mode`` on the south edge. The
hand-off checks the abstract against a table of release 1.2's pins
(``lef_check.txt``) and lists each moved pin with both positions
(``pins_moved.tsv``). A chip laid out for release 1.2 must take release
1.3's LEF and reroute to those pins. The top's spare cells are placed anew with the layout
and are all free. The same loss flag was also made in metal alone on
release 1.2's layout, at commit ``685f73a``, and passed sign-off's checks
there in two partial runs (``runs/2026-12-25-release-1.3-trials.rst``);
that layout is not the release.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage that makes such a change is included in the build up to commit
``685f73a``, whose ``make signoff`` builds release 1.2 and makes the loss
flag on it in metal. Later commits keep its scripts (``flow/eco/``,
``flow/*/12_metal_eco.tcl``, ``flow/common/metal_eco.tcl`` and the make
include of the tools) outside the build, until a change of release 1.3 is
made in metal. A metal-only change starts from a signed-off release's
commit and its built levels, and leaves that release's ``rtl/``, ``tb/`` and flow scripts as they
are, so that make rebuilds the base. Write the change of the RTL and of the
bench as one patch against ``rtl/`` and ``tb/`` in ``eco/``, with
``METAL_REVISION`` in ``rtl/top/drx_top_pkg.sv`` raised by one, and run the
level's stage:

.. code-block:: sh

   make eco-tile ECO_PATCH=eco/NAME.patch
   make eco-top ECO_PATCH=eco/NAME.patch

The stage copies ``rtl/`` and ``tb/`` into ``build/eco/LEVEL/``, applies the
patch and synthesizes the copy with the flow's script. It proves which
registers change their next state, and which revision bits change their tie
cell, and maps each changed register's cone onto the spare cells nearest its
loads. It then rewires those cells and the revision bits in the base's final
layout, stitches each new register into a scan chain beside it, ties off the
logic that only the old cone used, and reroutes the nets whose pins changed.
No cell is added, moved or removed. The stage proves the new layout's
netlist equal to the new netlist, register by register, times both modes
before and after on the final extraction, and streams the GDS. It stops on a
change that is not a register's data (a clock gate's enable, an output port
or a macro pin), which needs new base layers.

The top's change is signed off with ``signoff/drx_top_eco.toml``. It holds
the base layers, pins and outline frozen against the base's final DEF, names
the design that ``make eco-design-top`` writes for the patched copy (its RTL
and bench), runs the revision bench at the new value and keeps the block's
power goal. ``make eco-bench-top`` runs the patched bench alone, as
continuous integration does. ``make signoff`` builds the base, checks it
against the digests of the release that it must equal
(``eco/release-1.2-base.sha256``, ``make check-base``), makes the change
named by ``RELEASE_PATCH`` and signs it off with every check of the
project's own on the changed top. The trial targets run the stage on the
committed trial patches and a part of the sign-off checks (``frozen``,
``equiv``, ``routing``, ``drc``, ``lvs`` and ``slack``):

.. code-block:: sh

   make eco-trial-tile
   make eco-trial-top

Estimates
---------

The SRAM has a typical view only, which the flow takes at every corner with
10% derates both ways. These figures rest on it and are estimates: the
block's timing and its views, the clock insertion delays and the lead of
``aclk_out``, the top's power and the top's IR drop. The tile's figures do
not depend on it.
