`verilator_config
// The clock-gate model is a latch on purpose
lint_off -rule LATCH -file "*tb/models/sg13g2_slgcp_1.v"
// Bits 31:17 of the fit status are outside the result packet's status word
lint_off -rule UNUSEDSIGNAL -file "*rtl/res_packer.sv" -match "*result_status*"
