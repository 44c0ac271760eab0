# drx_top functional mode

# core clock
set period 666.67
create_clock -name clk -period $period [get_ports clk]

# The divider's clock gate passes every other clk pulse, so aclk is a clock
# generated on the gate's output, high for half a clk period in every two.
set divider [get_pins u_clock_div.u_gate.u_icg/GCLK]
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} $divider

# aclk_out forwards aclk from behind the gate to the AXI4-Lite master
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

# Hold scan off in functional operation. The layout flow sets scan_free to
# leave both pins free, so that the shift paths stay timed for hold repair.
if {![info exists ::scan_free] || !$::scan_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drive inputs and load outputs like the neighbours' wiring
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# converter, south edge
set adc_inputs [get_ports {adc_data[*] adc_frame[*]}]
set_input_delay {*}$core -max 267 $adc_inputs
set_input_delay {*}$core -min 0 $adc_inputs

# sequence event port, west edge, driven from across the die
set seq_inputs [get_ports {seq_strobe seq_gate seq_tag[*]}]
set_input_delay {*}$core -max 367 $seq_inputs
set_input_delay {*}$core -min 0 $seq_inputs

# output stream, north edge
set_input_delay {*}$core -max 300 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set stream_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -max 267 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs

# AXI4-Lite, west edge, on aclk
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
                           axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready
                            axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$axi -max 667 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 667 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan chains, as the converter port, which the tile chains share an edge with
set scan_inputs [get_ports {scan_in[*]}]
if {[info exists ::scan_free] && $::scan_free} {
  lappend scan_inputs {*}[get_ports {scan_en test_mode}]
}
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 267 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 267 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# In functional operation no chain carries data that leaves the block, and
# the shift mode times scan_out against its own clock, so the outputs keep
# only their hold check here.
set_false_path -setup -to $scan_outputs

# With both test pins free in the layout flow, their setup is left untimed
# at the core clock: both stay low in functional operation, test_mode is held
# through a test, and the shift mode times the paths from scan_en at its own
# clock. Their hold stays timed. The block's timing views set scan_en_arc,
# so that they keep the setup arc of scan_en that the chip times in shift.
if {[info exists ::scan_free] && $::scan_free} {
  set_false_path -setup -from [get_ports test_mode]
  if {![info exists ::scan_en_arc] || !$::scan_en_arc} {
    set_false_path -setup -from [get_ports scan_en]
  }
}

# Both resets are asynchronous and enter a two-stage synchronizer of their
# own clock, so they get a bound of one clk period instead of a budget, and
# no hold check.
set resets [get_ports {rst_n arst_n}]
set_max_delay $period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
