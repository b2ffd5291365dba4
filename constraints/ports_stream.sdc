# ============================================================================
# ports_stream.sdc   Stream ports and core reset against clk
# ============================================================================

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready rst_n}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]

if {$sdc_mode eq "scan_shift"} {
    set stream_in_delay    [expr {0.4 * $clk_period}]
    set stream_out_delay   [expr {0.4 * $clk_period}]
} else {
    set stream_in_delay    355
    set stream_out_delay   400
}

set clk_outside [at_mean_arrival clk]

set_input_delay  {*}$clk_outside -max $stream_in_delay  $stream_inputs
set_input_delay  {*}$clk_outside -min 0                 $stream_inputs
set_output_delay {*}$clk_outside -max $stream_out_delay $stream_outputs
set_output_delay {*}$clk_outside -min 0                 $stream_outputs
