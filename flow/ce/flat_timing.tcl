# ------------------------------------------------------------------------------
# flat_timing.tcl
# Timing across the top and the lanes' netlists
# ------------------------------------------------------------------------------

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set results  $::env(CE_RESULTS)
set corner   $::env(CE_CORNER)
set mode     $::env(CE_MODE)

# One corner a session, so that no corner's clock latency leaks into another
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set cell_libs $platform/lib
if {[info exists ::env(CELL_LIB_DIR)]} {
    set cell_libs $::env(CELL_LIB_DIR)
}
read_liberty $cell_libs/sg13g2_stdcell_$cell_corner.lib
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# The lane comes in as its routed netlist, not as its timing view
read_verilog $::env(CE_LANE_NETLIST)
read_verilog $::env(CE_NETLIST)
link_design echidna_ce

set ::clock_tree_built 1
read_sdc $::env(CE_SDC)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Each level's extraction is read with this corner's capacitance scale, as
# sign-off reads it.
source $::env(CE_COMMON)/parasitics.tcl
write_corner_spef $::env(CE_SPEF) $corner $results/top_$corner.spef
write_corner_spef $::env(CE_LANE_SPEF) $corner $results/lane_$corner.spef
read_spef $results/top_$corner.spef
set lanes [get_cells -filter "ref_name == echidna_lane" *]
if {[llength $lanes] != 4} { error "found [llength $lanes] lane instances, expected 4" }
foreach lane $lanes {
    read_spef -path [get_full_name $lane] $results/lane_$corner.spef
}

# A net left without wires would time as ideal, so every driver must be
# annotated.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts $annotation
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in the annotation report"
}
if {![regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial]} {
    error "no count of partly annotated drivers in the annotation report"
}

# A driver whose output reaches no net has nothing to annotate. The lane
# holds six such buffers, left from its tied scan outputs when the chains
# took them over.
set open_outputs 0
foreach {- pin} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    if {[llength [get_nets -quiet -of_objects [get_pins $pin]]] == 0} { incr open_outputs }
}
puts "drivers with an open output: $open_outputs"
if {$unannotated - $open_outputs > 0 || $partial > 0} {
    error "[expr {$unannotated - $open_outputs}] drivers without parasitics and $partial in part"
}

# ------------------------------------------------------------------------------
# Register to register
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, and here
# that mean also takes in the lanes' own registers, so port paths are left
# to the top's sign-off run. Paths between registers and macros are judged
# here, across the lane boundary included.
set registers [all_registers]
set prefix $results/flat_${mode}_$corner
report_checks -from $registers -to $registers -path_delay max -group_path_count 10 -digits 3 > $prefix.setup.rpt
report_checks -from $registers -to $registers -path_delay min -group_path_count 10 -digits 3 > $prefix.hold.rpt

proc worst {side registers} {
    set ends [find_timing_paths -from $registers -to $registers -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} { error "no $side path between registers" }
    return [expr {[tcl::mathfunc::min {*}[lmap end $ends { $end slack }]] * 1e9}]
}
set setup [worst max $registers]
set hold  [worst min $registers]
puts [format "flat timing: %s %s setup %.3f ns, hold %.3f ns over %d lanes" $mode $corner $setup $hold [llength $lanes]]
