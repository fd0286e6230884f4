# ------------------------------------------------------------------------------
# read.tcl
# Technology, cells, macros and the top netlist
# ------------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

# Cell views of the installed kit, or of the updated kit in the ECO
set cell_libs $platform/lib
if {[info exists ::env(CELL_LIB_DIR)]} {
    set cell_libs $::env(CELL_LIB_DIR)
}

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Cells and technology come from the kit's flow platform, as for the lane.
# From the clock tree on, the slow and fast corners are loaded together, so
# that every repair sees hold at both.
if {[info exists ::env(CE_CORNERS)]} {
    define_corners {*}$::env(CE_CORNERS)
    foreach corner $::env(CE_CORNERS) {
        read_liberty -corner $corner $cell_libs/sg13g2_stdcell_[dict get $cell_corners $corner].lib
        foreach sram $srams {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
        }
        read_liberty -corner $corner $::env(CE_LANE_VIEWS)/echidna_lane_$corner.lib
    }
} else {
    read_liberty $cell_libs/sg13g2_stdcell_[dict get $cell_corners $::env(CE_CORNER)].lib
    foreach sram $srams {
        read_liberty $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corners $::env(CE_CORNER)].lib
    }
    read_liberty $::env(CE_LANE_LIB)
}

# A saved stage holds its own technology and cells
if {[info exists ::env(CE_DB)]} {
    read_db $::env(CE_DB)
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
        read_lef $kit/sg13g2_sram/lef/$sram.lef
    }
    if {[info exists ::env(CE_LANE_FLOW_LEF)]} {
        read_lef $::env(CE_LANE_FLOW_LEF)
    } else {
        read_lef $::env(CE_LANE_LEF)
    }
    read_verilog $::env(CE_NETLIST)
    link_design echidna_ce
}

# Stages behind the tree time propagated clocks, and the port budgets then
# count from the mean arrival at the registers.
if {[info exists ::env(CE_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(CE_SDC)
source $platform/setRC.tcl
