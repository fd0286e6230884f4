# ------------------------------------------------------------------------------
# route.tcl
# Detailed route of the lane
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/lane/setup.tcl
source $::env(FLOW_DIR)/common/parasitics.tcl
read_db $::env(LANE_BUILD)/groute/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/lane/margins.tcl
source $platform/setRC.tcl
set reports [stage_dir route]

detailed_route -bottom_routing_layer Metal1 \
               -top_routing_layer Metal5 \
               -verbose 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# Timing repair leaves weak drivers on long wires. Each driver over 0.8 ns
# of slew or its load limit on the extracted wires takes the next size of
# its cell, which changes no other net. Design repair would also
# buffer hundreds of nets here and cost 0.8 ns of setup.
proc upsize_overloaded_drivers {} {
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -violators}
    set drivers {}
    foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
            lappend drivers [get_full_name [$driver instance]]
        }
    }
    set block [ord::get_db_block]
    set resized 0
    foreach name [lsort -unique $drivers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "no instance $name over its load limit" }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} continue
        foreach larger {2 4 8 16} {
            if {$larger <= $size} continue
            set bigger [[ord::get_db] findMaster $family$larger]
            if {$bigger ne "NULL"} {
                $inst swapMaster $bigger
                incr resized
                break
            }
        }
    }
    puts "drivers upsized: $resized"
}

# A driver still over 1.0 ns of slew after that has no larger size (xnor2_1 on the
# comparison nets between the two halves). Its net gets one buffer halfway
# to its loads. Design repair is not used here, because on these extracted
# wires it strung dozens of buffers into the reset tree and lost 5 ns.
proc buffer_slow_nets {} {
    with_output_to_variable report {report_check_types -max_slew -violators}
    set nets {}
    foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} { lappend points [list $x $y] }
        }
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]) / $dbu}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]) / $dbu}]
        insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_4 -location [list $x $y] \
            -buffer_name slew_buffer -net_name slew_net
    }
    puts "nets buffered for slew: [llength [lsort -unique $nets]]"
}

# The routed clock tree spreads further than its estimate, which takes up
# to 0.2 ns of hold from short scan paths. Those, the weak drivers and the
# comparison paths between the two halves, which read up to 0.4 ns worse
# on extracted wires than at global route, are mended on the wires of the
# last route, and the changed nets routed again. The hold buffers of the
# first round move their neighbours, so a second round mends what the
# first one's routing changed. The nets that a round changes are timed on
# estimates until they are routed, and those read up to 0.35 ns short of
# the extraction on the comparison paths, which the setup margin covers.
proc repair_round {reports setup_margin hold_margin} {
    read_routed_parasitics $reports [list $::kit/sg13g2_sram/lef/$::sram_master.lef]
    global_route -start_incremental

    set_max_transition 0.8 [current_design]
    upsize_overloaded_drivers
    set_max_transition 1.0 [current_design]
    buffer_slow_nets
    repair_timing -setup -setup_margin $setup_margin

    # A larger hold margin put delay cells into the reset tree and cost the
    # comparison paths 0.6 ns of setup.
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $hold_margin
    set_case_analysis 0 [get_ports scan_en]

    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 \
                   -top_routing_layer Metal5 \
                   -output_drc $reports/drc.rpt \
                   -verbose 1
}

repair_round $reports 0.4 0.05
repair_round $reports 0.3 0.02
check_antennas -report_file $reports/antenna.rpt

save_stage route
