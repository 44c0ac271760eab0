Setup and hold of the top on the cloned tiles
=============================================

With the tiles' views from a tile with clones, the top routed at -5.3 ps
setup at SS on ``u_coef_store.coef_data[9]`` to ``u_broadcast.stage_a[46]``.
The path crosses a quarter of the spine, from the register branch of
column 8 to that of column 4:

.. code-block:: text

   548.42 ^ u_coef_store.coef_data[9]$_DFF_P_/CLK    launch, branch clk_regs8
   626.30 v .../QN, then an inverter of 93 ps slew and eight repair buffers
  1113.86 ^ u_broadcast.stage_a[46]$_DFF_P_/D         arrival
  1144.66 ^ u_broadcast.stage_a[46]$_DFF_P_/CLK       capture, branch clk_regs4
    18.69   clock reconvergence pessimism (root to the register trunk only)
    -5.27   slack (VIOLATED)

The two branches are balanced in nominal delay, but the 5% late and early
derates on their 400 to 500 ps of unshared trunk cost 51 ps, and the data
path carried 487 ps of small repair buffers at up to 117 ps of slew. It was
the only path below +55 ps into the broadcast's first stage. The next worst
were ``adc_frame[t]`` into the tiles at +9.4 ps, where the tile asks 110 ps
of hold at its pin and its input buffers count against setup.

No change was made to the clock tree or the RTL for these paths. The hold
fixes of run record "Hold buffers of the top" freed the placement around the
spine, and the same paths then met setup. The attempts that followed, each
on a clean rebuild of the top on the tiles' views with clones:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Routed, SS / FF
     - Final, SS / FF
     - What failed
   * - ``ci-trial-top``
     - none (before)
     - -5.3 / +4.0 ps
     - not kept
     - setup on the coefficient broadcast
   * - ``top-hold-fix``
     - SRAM clocks, chains by leaf, hold repair of misses only, ECO of misses only
     - -7.5 / -3.1 ps
     - +4.3 / +0.3 ps
     - sign-off: ``out_ready`` left on logic by a logic rebuild; flat timing:
       -1.0 ps hold at FF from the tiles' word port
   * - ``top-held-ports``
     - port nets held through every repair
     - -63.8 / -3.6 ps
     - -38.5 / +4.2 ps
     - setup on the register read paths after detailed routing; dropped
   * - ``top-rebuffer``
     - input ports buffered again after repair, ECO hold aim 4 ps
     - -2.4 / -2.5 ps
     - +0.8 / +3.8 ps
     - flat timing: -1.6 ps shift-mode hold at FF from ``axi_arvalid``
   * - ``top-release-candidate``
     - ECO also times the AXI4-Lite ports from clk's mean arrival
     - -2.4 / -2.5 ps
     - see the release record
     - 

The aim of 4 ps for hold in the ECO comes from flat timing, which read the
hold from the tiles' word port 1.3 ps worse than the tiles' views did.
The worst setup path of the final top runs from ``u_regs.group_hop`` to
``u_regs.centre_read_result``, at +0.8 ps in the flow's own timing and in
flat timing.
