# ============================================================================
# pdn.tcl   Power grid from the rails to the M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The block is fed from bumps over the M9 mesh, so its supply pins are the
# M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each M5 strap pair takes M3 and M4 tracks with its via stacks down to the
# M2 rails, and most of the global route's overflow lay in the gcells under
# those stacks (runs rel21 and l4a). The four-lane derivative sets
# PDN_M5_PITCH to 10.8 um, which halves them.
set m5_pitch [expr {[info exists ::env(PDN_M5_PITCH)] && $::env(PDN_M5_PITCH) ne "" ? $::env(PDN_M5_PITCH) : 5.4}]
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# With PDN_RAIL_STRAPS set (the four-lane derivative), the rails reach M5
# through M3 straps and M4 straps instead of via stacks at each M5 strap,
# so that no column of the core loses M3 and M4 tracks to those stacks.
set rail_straps [expr {[info exists ::env(PDN_RAIL_STRAPS)] && $::env(PDN_RAIL_STRAPS) == 1}]
if {$rail_straps} {
    add_pdn_stripe -grid core -layer M3 -width 0.090 -spacing 0.090 -pitch 5.4  -offset 2.700
    add_pdn_stripe -grid core -layer M4 -width 0.120 -spacing 0.120 -pitch 10.8 -offset 5.400
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.000

# Straps over 1 um wide need 1 um of spacing on M8 and M9.
add_pdn_stripe -grid core -layer M8 -width 1.500 -spacing 1.000 -pitch 5.0  -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.500 -spacing 1.000 -pitch 5.0  -offset 1.000

# Via arrays above M6 use wider cut pitches than the defaults, which break the
# via spacing rules of the kit (V6, and the M8 to M9 cuts in the GDS).
add_pdn_connect -grid core -layers {M1 M2}
if {$rail_straps} {
    add_pdn_connect -grid core -layers {M2 M3}
    add_pdn_connect -grid core -layers {M3 M4}
    add_pdn_connect -grid core -layers {M4 M5}
} else {
    add_pdn_connect -grid core -layers {M2 M5}
}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Each memory gets M5 straps over its M4 supply pins, tied into the core M6.
define_pdn_grid -name memories -voltage_domains CORE -macro \
    -cells {fakeram7_256x32 fakeram7_128x64 fakeram_256x128} \
    -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
