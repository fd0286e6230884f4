# ------------------------------------------------------------------------------
# picture.tcl
# Picture of the top, placed or routed
# ------------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_lef $::env(CE_LANE_LEF)
read_def $::env(PICTURE_DEF)
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

# A window in microns, for a detail
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
    set area [list -area $::env(PICTURE_AREA)]
}

# Supply straps would hide the cells of a placement, so a routed top is
# drawn with its signal layers alone
if {[info exists ::env(PICTURE_WIRES)]} {
    save_image -width $width {*}$area -display_option {Layers/* true} -display_option {Layers/TopMetal2 false} \
        -display_option {Instances/* true} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        $::env(PICTURE_PNG)
} else {
    save_image -width $width {*}$area -display_option {Layers/* false} -display_option {Instances/* true} $::env(PICTURE_PNG)
}
