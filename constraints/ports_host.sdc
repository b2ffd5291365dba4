# ============================================================================
# ports_host.sdc   AXI4-Lite, interrupt and host reset
# ============================================================================

set host_inputs  [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready s_axil_aresetn}]
set host_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]

if {$sdc_mode eq "scan_shift"} {
    set host_in_delay      [expr {0.4 * $host_period}]
    set host_out_delay     [expr {0.4 * $host_period}]
} else {
    set host_in_delay      890
    set host_out_delay     890
}

set host_outside [at_mean_arrival s_axil_aclk]

set_input_delay  {*}$host_outside -max $host_in_delay  $host_inputs
set_input_delay  {*}$host_outside -min 0               $host_inputs
set_output_delay {*}$host_outside -max $host_out_delay $host_outputs
set_output_delay {*}$host_outside -min 0               $host_outputs
