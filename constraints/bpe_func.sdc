# ============================================================================
# bpe_func.sdc   Mission mode constraints
# ============================================================================

set sdc_mode func

source constraints/clocks.sdc

# Scan shift is off in mission mode. The implementation flow exports
# SCAN_EN_FREE so that shift paths into the scan inputs also get hold repair.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/boundary.sdc

source /opt/signoff/sdc.tcl
source constraints/ports_stream.sdc
source constraints/ports_host.sdc
source constraints/ports_scan.sdc
