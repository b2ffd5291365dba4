# ============================================================================
# bpe_scan_shift.sdc   Scan shift mode constraints
# ============================================================================

set sdc_mode scan_shift

source constraints/clocks.sdc

# Shift mode: every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc

source /opt/signoff/sdc.tcl
source constraints/ports_stream.sdc
source constraints/ports_host.sdc
source constraints/ports_scan.sdc
