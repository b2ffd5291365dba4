# ============================================================================
# extract.tcl   Parasitics of the routed layout
# ============================================================================

source [file dirname [info script]]/read_layout.tcl
read_def $::env(DEF_IN)

# The technology LEF gives the vias no resistance, from which the layout tool
# would guess 60 to 90% more than the kit's values. The kit's values are set
# on the cut layers in ohms, as sign-off's extraction and the flow's final
# stage set them (run rc01).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
