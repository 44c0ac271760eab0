# drx_tile scan shift mode

set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold test_mode high through the test, which opens every clock gate.
# scan_en stays free, so that both shift and capture cycles are timed.
set_case_analysis 1 [get_ports test_mode]

# drive ports and load outputs like the top's wiring
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The tester drives and samples every port through the top. Each side keeps
# 40% of the shift period, as the functional budgets do.
set port_budget [expr {0.4 * $period}]

# scan chains and enable, south edge
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -max $port_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# converter, control and resampling inputs, held by the tester
set data_inputs [get_ports {adc_data[*] adc_frame[*] rst_n strobe gate_apply cic_rate_*
                            cfg_valid cfg_addr[*] cfg_data[*] rsm_* coef_* word_ready}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# configuration read and output words
set data_outputs [get_ports {cfg_rdata[*] word_valid word_data[*]}]
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
