# ------------------------------------------------------------------------------
# setup.tcl
# Libraries and wire values for the lane stages
# ------------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x32_c2_bm_bist

# Cell views of the installed kit, or of the updated kit in the ECO
set cell_libs $platform/lib
if {[info exists ::env(CELL_LIB_DIR)]} {
    set cell_libs $::env(CELL_LIB_DIR)
}

# The SRAM views of the fast corner are characterized at -55 C.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow_1p08V_125C"}]
set sram_corners {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C   typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}

# The cells come from the kit's flow platform, whose technology LEF sign-off
# reads, and the SRAMs from the kit itself.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef

# From the clock tree on, the slow and fast corners are loaded together, so
# that every repair sees hold at both.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach name $::env(CORNERS) {
        read_liberty -corner $name $cell_libs/sg13g2_stdcell_$name.lib
        read_liberty -corner $name $kit/sg13g2_sram/lib/${sram_master}_[dict get $sram_corners $name].lib
    }
} else {
    read_liberty $cell_libs/sg13g2_stdcell_$corner.lib
    read_liberty $kit/sg13g2_sram/lib/${sram_master}_[dict get $sram_corners $corner].lib
}

proc stage_dir {stage} {
    set dir $::env(LANE_BUILD)/$stage
    file mkdir $dir
    return $dir
}

proc save_stage {stage} {
    set dir [stage_dir $stage]
    write_db $dir/$stage.odb
    write_def $dir/$stage.def
}
