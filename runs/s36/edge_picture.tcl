# ============================================================================
# edge_picture.tcl   The south edge band with the two spaced clock nets
# ============================================================================

# Probe of run s36: draws x 30 to 160 um, y 0 to 12 um of a DEF with the
# root nets of the payload buffer gates' slots 0 and 1 highlighted.
# DEF_IN, IMAGE_OUT and PLATFORM_DIR as for flow/picture.tcl.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_IN)

proc draw_band {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach net {clknet_0_u_pbuf__00803_ clknet_0_u_pbuf__00795_} {
        select -type Net -name $net -highlight 0
    }
    save_image -area {30 0 160 12} -resolution 0.06 $::env(IMAGE_OUT)
}

gui::show draw_band false
