Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second review of
the plan and the requirements added four cases. The table keeps each fault,
what was done and the test or run that covers it. Bench runs are named by
their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 20 8 30 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - At R = 8 and 5 MS/s an instant takes about 140 cycles while each coil
       gets a new CIC output every 32 cycles, so the resampler's window moves
       during the instant and the last coil is filtered late.
     - high
     - Every coil's window is frozen at the instant through a history of at
       least 13 outputs and a base index latched with ``rsm_valid``; the
       instant's 32 coefficients are held in the tile.
     - bench ``workload`` at R = 8 and the shortest dwell time, bit-exact
       against a model that evaluates all coils at the instant
   * - The tile was sized at 2,900 um2 of cells, but its named state is about
       5,400 flops a lane, about 4,800 um2 of scan flops a tile.
     - high
     - The outline is derived from the first synthesis of the full tile, not
       from the estimate.
     - first synthesis count in runs/, outline derivation in the
       specification
   * - Tiles ``2k`` and ``2k+1`` finish words in the same cycles, and one
       single-port buffer takes one access a cycle, so half of every instant
       was lost.
     - high
     - ``word_ready`` on the tile's word port, a held word in each lane, and a
       fixed arbitration between the two tiles and the gather.
     - bench ``workload`` with ``lost_words`` 0; bench ``axi_cases`` and the
       interface rules for buffer access
   * - The reviewer added the clock tree's insertion delay to the 267 ps port
       budgets and found about 100 ps of setup and hold missed.
     - high as reported, rejected as a fix
     - Port budgets count from the mean clock arrival at the port registers,
       and every port register stays on the balanced tree within 30 ps of the
       mean. The integration notes publish the insertion delay.
     - sign-off timing and clocks checks at both levels; port-register skew
       check (``make port-skew``)
   * - A divider held by the core reset stops ``aclk_out``, and the AXI4-Lite
       reset synchronizer then sees no edges; a write accepted before a core
       reset never gets its response.
     - medium
     - The divider has no reset. In core reset the slave accepts nothing and
       answers an accepted transfer with SLVERR.
     - bench ``core_reset``, ``axi_reset`` and ``reset_min``; four-state reset
       run (``make reset-x``)
   * - ``out_ready`` falls between buffers 3 and 4 of an instant, so coils 64
       to 127 lose a sample that coils 0 to 63 keep.
     - medium
     - An instant is admitted to all eight buffers or dropped from all, the
       loss is counted and the next admitted instant is marked.
     - bench ``overflow``
   * - A ratio change from R = 64 to R = 8 fills the window with full-scale
       transients for 11 decimated periods, and a bank swap between two
       coefficient reads mixes two sets.
     - medium
     - Rate, step and bank apply together at the gate's rising edge; the first
       11 periods of a readout are its settling time, and no instant is issued
       inside it.
     - bench ``gate_ratio``, bit-exact through the change, with the sample
       latency measured
   * - A 27-bit polyphase sum times a 16-bit fraction does not fit a 20 by 16
       product, and a signed port reads 0xC000 as -0.25.
     - medium
     - 27 by 17 products with the fraction unsigned; every width and
       truncation point is in the specification.
     - bench ``fullscale`` with fractions 0x0000, 0x8000, 0xC000 and 0xFFFF;
       model and Farrow vectors
   * - At R = 8 a lane needs 8 comb subtractions every 8 cycles, so one shared
       subtractor has no free slot.
     - medium
     - One subtractor for each comb stage and rail, with four rotating coil
       states.
     - bench ``workload`` at R = 8
   * - A strobe in slot 2 switches coils 2 and 3 one sample before coils 0 and
       1, a lasting phase error of 0.96 degrees for a 1 MHz step.
     - medium
     - The new words apply from a frame start in every coil, and all lanes'
       frames are in the same cycle.
     - bench ``strobe_slots``, strobes in each of the four slots, with the
       event latency measured
   * - About 5,800 reset flops a tile fed from one top register through 16
       pins exceed the 32-load limit.
     - medium
     - A reset register tree inside each tile; datapath registers that flush
       have no reset.
     - load and clone report (``make loads``); bench ``reset_min``
   * - ``seq_gate`` has no fixed phase to ``adc_frame``, so a ratio change
       applied on arrival in slot 2 starts coils 2 and 3 a frame ahead of coils
       0 and 1, and an instant near a new CIC output can freeze the wrong
       window.
     - medium
     - The sequence timing unit tracks the frame phase from ``adc_frame[0]``,
       applies a gate edge at a frame start and issues ticks and instants at
       fixed slots. The specification states the first frame of a readout and
       the newest output of each window.
     - bench ``gate_ratio`` with gate edges in each of the four slots
   * - The 16-bit tag has no bit left for the loss mark once coil number,
       readout tag and first-word flag are in.
     - medium
     - ``seq_tag`` is 7 bits, bit 0 of the tag marks a loss, and words inside
       the settling time are never issued, so no mark is needed for them.
     - bench ``overflow``
   * - With a divider reset only while both resets are asserted,
       ``aclk_out`` stops at power-up, and a master with a synchronous reset
       gets no edge.
     - medium
     - The divider's toggle register has no reset; either start phase is
       valid and the core takes the crossing phase from it.
     - four-state reset run (``make reset-x``), in which ``aclk_out``
       toggles during reset; bench ``reset_min``
   * - The AXI4-Lite budgets of 667 ps each way use the whole period, and a
       master clocked from ``aclk_out`` through its own tree launches late by
       that tree's delay.
     - medium
     - ``aclk_out`` is taken directly behind the divider, ahead of the
       ``aclk`` tree, so it leads the mean port-register arrival. The lead is
       measured at both corners and published for the master's tree.
     - port-register skew check (``make port-skew``) at SS and FF

Metal-only change of release 1.3
--------------------------------

The plan for release 1.3, the loss flag in ``STATUS`` bit 3 made in metal
alone on release 1.2's layout, was reviewed in the same way before the change
was made.

Release 1.3 was in the end laid out anew with a repair of the top's ports
beside the loss flag (integration notes, Release 1.3). The metal-only
change and the tests and runs below that belong to it stand at commit
``685f73a``. The patch of the RTL and bench (finding 12), the slave-reset
exception and its case in the testbench (finding 13), the unit bench of a
saturated ``LOST`` (finding 14) and the spare check's treatment of used
cells (finding 16) still run; the scan stitching in metal (finding 15)
belongs to the metal-only change.

.. list-table::
   :header-rows: 1
   :widths: 20 8 30 22

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - The change written into ``rtl/`` and ``tb/``: the base's synthesis
       reads ``rtl/``, so the release run lays the top out again instead of
       rebuilding release 1.2's, and the locked bench no longer equals the
       lock.
     - high
     - ``rtl/``, ``tb/`` and the base's scripts stay as in release 1.2. The
       RTL and bench change is one patch in ``eco/`` that make applies to a
       copy. The change has its own sign-off configuration with the same
       limits, a ``[frozen]`` table, its own goals and a design that names the
       patched copy.
     - release run: the base's final DEF and netlists equal release 1.2's
       digests (``make check-base``), ``lock`` and ``frozen`` pass in the
       change's whole run
   * - A ``STATUS`` read is passed to the core and ``arst_n`` falls before
       ``axi_rvalid``. The core clears bit 3, the slave drops the answer,
       and the loss is never reported.
     - high
     - The interface specification states the exception to the cycle: a
       read that the core has served clears the bit even when a reset of the
       slave alone drops its answer, and ``LOST`` still counts the loss.
     - bench case of a slave reset during a ``STATUS`` read after a loss
       (patched bench, run ``axi_reset``)
   * - The bench cannot force or preload ``LOST``, and saturating it takes
       about 1.3e12 cycles, so a loss with ``LOST`` saturated is never
       tested.
     - medium
     - The saturated case is tested outside sign-off's bench.
     - ``make bench-loss-flag`` (a unit bench with ``LOST`` loaded near
       saturation), listed in the verification plan
   * - The new register takes a spare flop whose scan pins stay tied. Once
       its clock leaves the tie cell, the floorplan check finds a flop on no
       chain, and full scan is lost.
     - high
     - The stage stitches the new register into a chain in metal (scan
       enable from the scan enable net, scan in from a neighbouring chain
       flop, shift hold padded with spare buffers), and the chain order in
       the hand-off follows.
     - ``make scan-shift`` through the changed chain, floorplan and scan
       checks on the changed top
   * - After the change, the spare share and reach are counted as if
       nothing were taken. A cluster that gives up its only flop is no
       longer complete, on a 26 by 20 um grid with 25.5 um already the
       worst reach.
     - medium
     - The spare check leaves used cells out of the counts and of a
       cluster's completeness and marks them in the spare map.
     - ``make check-spares`` on the changed top, and its case of a used
       cell that must fail

The reviewers also noted that a first trial of a sticky flag through the
read result needed 19 spare gates against 12 in a cluster, that release
1.2's own top trial rerouted 724 neighbour nets, and that the GDS writer's
timestamps keep two GDS files of one layout from having equal digests.
