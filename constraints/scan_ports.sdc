# Arundo-RNP scan ports

# Chains 0 to 6 hold core-domain flops and chain 7 the link domain, so each scan port is timed on its chain's clock.
set scan_core_budget [expr {0.25 * $core_period}]
set scan_link_budget [expr {0.25 * $link_period}]

# Core-domain chains
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $scan_core_budget $scan_core_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_core_inputs
set_output_delay {*}$core_outside -max $scan_core_budget $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_core_outputs

# Link-domain chain
set_input_delay {*}$link_outside -max $scan_link_budget [get_ports {scan_in[7]}]
set_input_delay {*}$link_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$link_outside -max $scan_link_budget [get_ports {scan_out[7]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {scan_out[7]}]
