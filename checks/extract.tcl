# ============================================================================
# extract.tcl   Parasitics of the routed layout
# ============================================================================

source [file dirname [info script]]/read_layout.tcl
read_def $::env(DEF_IN)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
