# drx_top scan shift mode

set period 10000
create_clock -name clk -period $period [get_ports clk]

# Hold the block in test. test_mode opens the divider's clock gate and every
# clock gate of the lanes. scan_en is left free, so that both shift and
# capture cycles are timed, with the paths from the scan_en port to every
# tile's scan enable and every scan flop of the top.
set_case_analysis 1 [get_ports test_mode]

# With test_mode high the divider's gate passes every clk pulse, so the
# AXI4-Lite flops shift on a copy of clk generated on the gate's output.
set divider [get_pins u_clock_div.u_gate.u_icg/GCLK]
create_generated_clock -name aclk -source [get_ports clk] -divide_by 1 $divider
create_generated_clock -name aclk_out -source $divider -master_clock aclk -divide_by 1 [get_ports aclk_out]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its arcs take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drive inputs and load outputs like the neighbours' wiring
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The tester drives and samples every port through the chip. Each side
# keeps 40% of the shift period.
set port_budget [expr {0.4 * $period}]

# scan chains, south edge for the tiles and north edge for the top, and the
# scan enable
set_input_delay {*}$outside -max $port_budget [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# functional ports, held by the tester
set data_inputs [get_ports {adc_data[*] adc_frame[*] seq_* out_ready axi_awvalid axi_awaddr[*]
                            axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid
                            axi_araddr[*] axi_rready}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set data_outputs [get_ports {out_valid out_data[*] axi_awready axi_wready axi_bvalid axi_bresp[*]
                             axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Both resets are asynchronous and enter a two-stage synchronizer, so they
# get a bound of one shift period instead of a budget, and no hold check.
set resets [get_ports {rst_n arst_n}]
set_max_delay $period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
