# ------------------------------------------------------------------------------
# floorplan.tcl
# Die, SRAMs, datapath regions, pins and grid
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/lane/setup.tcl
read_verilog $::env(NETLIST)
link_design echidna_lane
read_sdc $::env(SDC)
source $::env(PLAN_TCL)

# ------------------------------------------------------------------------------
# Die and rows
# ------------------------------------------------------------------------------

initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source $::env(FLOW_DIR)/lane/tracks.tcl

# ------------------------------------------------------------------------------
# Key SRAMs
# ------------------------------------------------------------------------------

# Instances of the SRAM master, in name order, hold key shares 0, 1 and 2.
set block [ord::get_db_block]
set srams [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    $inst getName
}]]
if {[llength $srams] != [llength $sram_places]} {
    error "found [llength $srams] instances of $sram_master, the floorplan places [llength $sram_places]"
}
foreach place $sram_places {
    lassign $place share x y orient
    set name [lindex $srams $share]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The SRAM's Metal1 in the GDS reaches 0.225 um past its LEF outline, which
# the router can't see, so routed Metal1 there broke M1.e. A Metal1
# blockage 0.6 um wider than each SRAM keeps the router off that edge.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set margin [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    odb::dbObstruction_create $block $metal1 \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# ------------------------------------------------------------------------------
# Datapath regions
# ------------------------------------------------------------------------------

# Each copy keeps to its own half. Its wires stay short, the comparison sits
# in the strip between, and a local disturbance upsets one copy and not both
# alike, which the comparison then sees.
set dbu [$block getDbUnitsPerMicron]
foreach entry $regions {
    lassign $entry name patterns box
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} { error "region $name: no instance matches $patterns" }
    puts "region $name: $members instances"
}

# ------------------------------------------------------------------------------
# Pins and power grid
# ------------------------------------------------------------------------------

source $::env(PINS_TCL)
source $::env(FLOW_DIR)/lane/pdn.tcl

save_stage floorplan
