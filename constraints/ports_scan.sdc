# ============================================================================
# ports_scan.sdc   Scan ports against the clock of each chain
# ============================================================================

# Chains 0 to 6 hold clk registers and chain 7 the s_axil_aclk registers.
set scan_core_inputs   [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_host_inputs   [get_ports {scan_in[7]}]
set scan_host_outputs  [get_ports {scan_out[7]}]

set scan_core_delay    [expr {0.4 * $clk_period}]
set scan_host_delay    [expr {0.4 * $host_period}]

set_input_delay  {*}$clk_outside  -max $scan_core_delay $scan_core_inputs
set_input_delay  {*}$clk_outside  -min 0                $scan_core_inputs
set_output_delay {*}$clk_outside  -max $scan_core_delay $scan_core_outputs
set_output_delay {*}$clk_outside  -min 0                $scan_core_outputs

set_input_delay  {*}$host_outside -max $scan_host_delay $scan_host_inputs
set_input_delay  {*}$host_outside -min 0                $scan_host_inputs
set_output_delay {*}$host_outside -max $scan_host_delay $scan_host_outputs
set_output_delay {*}$host_outside -min 0                $scan_host_outputs
