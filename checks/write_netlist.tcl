# ============================================================================
# write_netlist.tcl   Verilog netlist of a layout
# ============================================================================

source [file dirname [info script]]/read_layout.tcl
read_def $::env(DEF_IN)

write_verilog $::env(NETLIST_OUT)
