`verilator_config

// Bits dropped on purpose: SUN word 1 above the gain, coordinate sums outside a and b, the scan clamp's low bits,
// the sign of sums whose range is known, and the zero tail of the candidate word
lint_off -rule UNUSEDSIGNAL -file "*/rtl/edge_unit.sv" -match "*'sun'[63:48]*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/edge_unit.sv" -match "*_sum'[33:32,13:0]*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/edge_unit.sv" -match "*'numerator'[28:0]*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/edge_offset.sv" -match "*'difference'[17]*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/edge_offset.sv" -match "*'minus_over_plus'[16]*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/edge_offset.sv" -match "*'curvature'[17]*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/edge_offset.sv" -match "*'half_test'[17:0]*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/edge_bank.sv" -match "*'cand_word'[26:0]*"

// The clock-gate cell's simulation model is a latch
lint_off -rule LATCH -file "*/tb/models/sg13g2_slgcp_1.v"

// Assertions are disabled by the reset that the flops use asynchronously
lint_off -rule SYNCASYNCNET -file "*/rtl/edge_bank.sv" -match "*'rst_n'*"
lint_off -rule SYNCASYNCNET -file "*/rtl/edge_unit.sv" -match "*'rst_n'*"
