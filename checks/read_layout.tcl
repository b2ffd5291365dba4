# ============================================================================
# read_layout.tcl   Technology, cell and macro views
# ============================================================================

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
    read_lef $platform/lef/$macro.lef
}

