Hold buffers of the top
=======================

The routed top held 6,765 hold buffers: 3,091 from the repair after the
clock tree and 3,674 from the repair at global route, and it grew from
30,398 placed cells to 43,470 routed. ``make hold-buffers`` classes every
hold buffer by the worst hold path through it:

.. list-table::
   :header-rows: 1

   * - Class
     - After the tree
     - After global route
   * - scan paths
     - 428
     - 2,295
   * - converter feed-throughs to the tile pins
     - 18
     - 723
   * - spine registers and SRAM pins
     - 1,745
     - 2,252
   * - sample buffers and output gather
     - 587
     - 1,168
   * - clock-domain crossings
     - 48
     - 48
   * - sequence event path
     - 27
     - 27
   * - other
     - 239
     - 237

Three causes were found:

- Each SRAM's clock pin (25 fF) hung on a register leaf made that leaf and
  the SRAM some 40 ps late, against an SRAM hold time of 50 ps, so every
  write data, address and enable pin took a buffer (about 1,270 of the
  misses after the tree). Each SRAM now has a clock buffer of its own at its
  pin, fed from the root of the nearest register tree before the balance.
- The top's chains were stitched in strips from west to east and never
  again by clock leaf, so a shift path often ran between two branches
  (``stage_b[426]`` on branch 3 into ``stage_b[647]`` on branch 4 missed by
  6.6 ps). The tree stage now stitches them by leaf as the tile's does.
- The repair kept slack in hand at ends that already met hold: at global
  route only 41 ends missed, worst -5.8 ps, and 3,674 buffers went in,
  some on setup paths (``out_ready`` to ``out_data`` carried two). Hold
  repair now pads only ends that miss. The ECO repairs only what misses,
  since a repair of limits or setup where they were met took 20 to 40 ps of
  setup on the new wires.

After the changes, ``make hold-buffers`` on the global route of run
``top-rebuffer`` counts 1,371 hold buffers in all (6,750 before), by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - After
   * - scan paths
     - 2,295
     - 641
   * - converter feed-throughs to the tile pins
     - 723
     - 273
   * - spine registers and SRAM pins
     - 2,252
     - 163
   * - sample buffers and output gather
     - 1,168
     - 46
   * - clock-domain crossings
     - 48
     - 56
   * - sequence event path
     - 27
     - 39
   * - other
     - 237
     - 153

Of the 641 left on scan paths, 535 sit between the ``scan_in`` ports and
the tiles' ``scan_in`` pins. The tile pins' own hold needs (73 to 79 ps at ``scan_in`` and ``adc_data``
at FF) are left, because the port budgets and the 8 ps hold uncertainty
stay as specified.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-routed``
     - ``top-hold-fix``
   * - hold buffers after the tree
     - 3,091
     - 1,180
   * - hold buffers at global route
     - 3,674
     - 191
   * - hold buffers in the ECO
     - not kept
     - 19
   * - cells placed / routed
     - 30,398 / 43,470
     - 30,544 / 38,527
   * - setup at SS / hold at FF, routed before the ECO
     - +9.4 / +4.9 ps
     - -7.5 / -3.1 ps
   * - setup at SS / hold at FF, final
     - +9.4 / +4.9 ps
     - +4.3 / +0.3 ps

Run ``top-hold-fix`` was built on the tile views with clones. Figures are
the flow's own extracted timing.
