# ------------------------------------------------------------------------------
# rate_top_eco.tcl
# Release 1.2's routed top on the rate ECO's lane views
# ------------------------------------------------------------------------------

# The start is a copy of the top after the egress ECO. The lane keeps its
# frame, so the copy changes only where timing or the electrical limits
# call for it, and then by the egress ECO's repair.
source $::env(CE_FLOW)/read.tcl
source $::env(CE_FLOW)/reports.tcl
source $::env(CE_COMMON)/parasitics.tcl
source $::env(CE_COMMON)/hold_pad.tcl
source $::env(CE_COMMON)/electrical.tcl
source $::env(CE_PLAN)
source $::env(ECO_DIR)/legalize.tcl
source $::env(ECO_DIR)/arrivals.tcl
source $::env(KIT_BUILD)/setRC.tcl
set results $::env(CE_RESULTS)
set macro_lefs [lmap sram $srams { string cat $kit/sg13g2_sram/lef/$sram.lef }]
lappend macro_lefs $::env(CE_LANE_LEF)
lassign [split $plan_signal_layers -] bottom_layer top_layer
set legal_window 2.0

proc report_round {label} {
    puts [format "%s: setup %.3f ns, hold %.3f ns" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Misses of setup and hold at each corner, hold also with the scan enable
# free as the repair pads it, and any slew, load or fanout violator
proc repair_reasons {} {
    set reasons {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        if {$setup < 0} { lappend reasons [format "setup %s %.3f ns" $corner $setup] }
        if {$hold < 0} { lappend reasons [format "hold %s %.3f ns" $corner $hold] }
    }
    with_output_to_variable violators {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    if {[string trim $violators] ne ""} { lappend reasons "electrical violators" }
    unset_case_analysis [get_ports scan_en]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set hold [sta::worst_slack -min -corner $corner]
        if {$hold < 0} { lappend reasons [format "hold %s %.3f ns with scan_en free" $corner $hold] }
    }
    with_output_to_variable violators { report_check_types -max_slew -violators }
    if {[string trim $violators] ne ""} { lappend reasons "slew violators with scan_en free" }
    set_case_analysis 0 [get_ports scan_en]
    return $reasons
}

set start [placement_snapshot]

# ------------------------------------------------------------------------------
# Released wires on the new views
# ------------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so it is read again on the extracted
# wires, as sign-off reads it.
read_routed_parasitics $results $macro_lefs
read_sdc $::env(CE_SDC)
report_round "new lane views, released wires"
set reasons [repair_reasons]
puts "repair called for: [expr {[llength $reasons] ? [join $reasons {, }] : {none}}]"

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------

if {[llength $reasons]} {
    remove_fillers
    set routed [placement_snapshot]
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    upsize_slow_drivers 2.3 none 4
    set_case_analysis 0 [get_ports scan_en]
    buffer_slow_nets 2.3 sg13g2_buf_4
    upsize_loaded_drivers
    unset_case_analysis [get_ports scan_en]
    pad_hold_misses sg13g2_buf_1 $plan_hold_margin 1.0 3 $results/hold_pad.rpt
    set_case_analysis 0 [get_ports scan_en]
    release_wires [legalize_changed $routed $legal_window 1]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer \
                   -top_routing_layer $top_layer \
                   -output_drc $results/drc.rpt \
                   -verbose 1
    check_antennas -report_file $results/antenna.rpt
    filler_placement $plan_fill_cells
    global_connect
    check_placement -verbose
}

# ------------------------------------------------------------------------------
# Database and extracted timing
# ------------------------------------------------------------------------------

write_db  $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

if {[llength $reasons]} {
    read_routed_parasitics $results $macro_lefs
    read_sdc $::env(CE_SDC)
}
file rename -force $results/extract.spef $results/final.spef

# Fill cells are removed and placed again around a repair, so only other
# cells count as changed.
set changed 0
foreach inst [changed_instances $start] {
    if {[[$inst getMaster] getName] ni $plan_fill_cells} { incr changed }
}
set block [ord::get_db_block]
set removed 0
dict for {name place} $start {
    if {[$block findInst $name] eq "NULL" && [lindex $place 0] ni $plan_fill_cells} { incr removed }
}
if {$changed == 0 && $removed == 0} {
    puts "cells changed: 0, no cell changed"
} else {
    puts "cells changed: $changed added, resized or moved, $removed removed, fill cells aside"
}

report_round "final"
write_timing_reports $results
report_register_arrivals $results/arrivals.rpt
report_clock_skew > $results/skew.rpt
source $::env(CE_FLOW)/long_paths.tcl
