# drx_tile functional mode

set period 666.67
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan off in functional operation. The layout flow sets scan_free to
# leave both pins free, so that the shift paths stay timed for hold repair.
if {![info exists ::scan_free] || !$::scan_free} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# drive ports and load outputs like the top's wiring
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# converter, south edge, as at the block's converter port
set adc_inputs [get_ports {adc_data[*] adc_frame[*]}]
set_input_delay {*}$outside -max 267 $adc_inputs
set_input_delay {*}$outside -min 0 $adc_inputs

# The north ports face the spine, whose broadcast and buffer registers sit
# next to the tile. A wire from such a register to the north edge takes about
# 40% of the period, so each side keeps 40% and the tile the rest.
set spine_budget [expr {0.4 * $period}]

# control, resampling and reset from the broadcast tree, north edge
set north_inputs [get_ports {rst_n strobe gate_apply cic_rate_* cfg_valid cfg_addr[*]
                             cfg_data[*] rsm_* coef_* word_ready}]
set_input_delay {*}$outside -max $spine_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs

# configuration read and output words to the spine, north edge
set north_outputs [get_ports {cfg_rdata[*] word_valid word_data[*]}]
set_output_delay {*}$outside -max $spine_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# scan, south edge, straight to block ports like the converter inputs
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 267 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 267 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# With scan left free for the layout, the enables are levels that settle
# long before a functional clock, so they get the whole period for their
# buffer trees.
if {[info exists ::scan_free] && $::scan_free} {
  set scan_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -max 0 $scan_controls
  set_input_delay {*}$outside -min 0 $scan_controls
}
