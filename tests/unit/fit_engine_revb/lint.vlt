`verilator_config
// The clock-gate model is a latch on purpose
lint_off -rule LATCH -file "*/tb/models/sg13g2_slgcp_1.v"
