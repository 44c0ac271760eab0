`verilator_config
// The kit's clock-gate model holds its enable in a latch.
lint_off -rule LATCH -file "*tb/models/ICGx2_ASAP7_75t_L.v"
