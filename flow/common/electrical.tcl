# ------------------------------------------------------------------------------
# electrical.tcl
# Slew and load repairs that touch few cells
# ------------------------------------------------------------------------------

# A driver with no larger size (xnor2_1 on the comparison nets between the
# lane's two halves) can be over the library's slew limit of 2.5 ns on its
# long wire. Each net over the given slew gets a buffer right after its
# driver, where the driver's setup slack is under slack_limit. Buffering
# every one of the 862 routed nets over 1 ns cost 2.6 ns of setup after the
# next route, so only those that a failing path runs through take one.
proc buffer_slow_nets {limit buffer_cell {slack_limit 1e9}} {
    set_max_transition $limit [current_design]
    with_output_to_variable report {report_check_types -max_slew -violators}
    set slow_nets {}
    foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        lappend slow_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
    }
    set buffered 0
    foreach name [lsort -unique $slow_nets] {
        set driver [lindex [get_pins -of_objects [get_nets $name] -filter "direction == output"] 0]
        if {$driver eq ""} continue
        set slack [get_property $driver slack_max]
        if {$slack ne "" && [string is double -strict $slack] && $slack >= $slack_limit} continue
        set buffer [insert_buffer -net [get_nets $name] -buffer_cell $buffer_cell -buffer_name slew_buffer \
            -net_name slew_net]
        join_placement_group [sta::sta_to_db_inst $buffer] \
            [[ord::get_db_block] findInst [get_full_name [$driver instance]]]
        incr buffered
    }
    puts "nets over $limit ns of slew: [llength [lsort -unique $slow_nets]], buffered: $buffered"
}

# A driver over its load limit in the library takes the next size of its
# cell.
proc upsize_loaded_drivers {} {
    with_output_to_variable report {report_check_types -max_capacitance -violators}
    set upsized 0
    foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        set inst [[ord::get_db_block] findInst [get_full_name [[get_pins $pin] instance]]]
        if {![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> family size]} continue
        set bigger [[ord::get_db] findMaster $family[expr {$size * 2}]]
        if {$bigger ne "NULL"} {
            $inst swapMaster $bigger
            incr upsized
        }
    }
    puts "drivers upsized for load: $upsized"
}

# Buffers and inverters on the failing setup and recovery paths take the
# next size, a round at a time, while the worst slack improves. Setup repair
# leaves the reset tree's recovery paths alone once a pass ends worse, and
# on them the weak buffers on long wires are most of the delay.
proc upsize_path_buffers {rounds} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set best [sta::worst_slack -max]
    for {set round 0} {$round < $rounds} {incr round} {
        set swapped {}
        foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                set inst [$block findInst [get_full_name [$pin instance]]]
                set master [[$inst getMaster] getName]
                if {[dict exists $swapped [$inst getName]]} continue
                if {![regexp {^(sg13g2_(?:buf|inv)_)([0-9]+)$} $master -> family size]} continue
                set bigger [$db findMaster $family[expr {$size * 2}]]
                if {$bigger eq "NULL"} continue
                dict set swapped [$inst getName] $master
                $inst swapMaster $bigger
            }
        }
        if {[dict size $swapped] == 0} break
        set slack [sta::worst_slack -max]
        if {$slack <= $best} {
            dict for {name master} $swapped { [$block findInst $name] swapMaster [$db findMaster $master] }
            puts [format "path buffers, round %d: %d swaps taken back (%.3f ns)" $round [dict size $swapped] $slack]
            break
        }
        set best $slack
        puts [format "path buffers, round %d: %d upsized, worst slack %.3f ns" $round [dict size $swapped] $slack]
    }
}

# Drivers of nets over the given slew, on paths under the given setup slack
# (or on any path, with "none"), take the next sizes of their cells up to the
# given factor. Sizing keeps the netlist and the wires, where a new buffer
# needs a place and new wires.
proc upsize_slow_drivers {limit slack_limit factor} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set_max_transition $limit [current_design]
    with_output_to_variable report {report_check_types -max_slew -violators}
    set drivers {}
    foreach {- pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
        if {$driver eq ""} continue
        dict set drivers [get_full_name [$driver instance]] [get_full_name $driver]
    }
    set upsized 0
    dict for {name pin} $drivers {
        if {$slack_limit ne "none"} {
            set slack [get_property [get_pins $pin] slack_max]
            if {![string is double -strict $slack] || $slack >= $slack_limit} continue
        }
        set inst [$block findInst $name]
        if {![regexp {^(sg13g2_.*_)([0-9]+)$} [[$inst getMaster] getName] -> family size]} continue
        set best NULL
        for {set next [expr {$size * 2}]} {$next <= $size * $factor} {set next [expr {$next * 2}]} {
            set master [$db findMaster $family$next]
            if {$master ne "NULL"} { set best $master }
        }
        if {$best eq "NULL"} continue
        $inst swapMaster $best
        incr upsized
    }
    set_max_transition 2.5 [current_design]
    puts "drivers over $limit ns of slew: [dict size $drivers], upsized: $upsized"
}

# The drivers of register clock pins over the given slew move to the middle
# of their clock pins and join the pins' placement group. The tree builder
# leaves its leaf buffers outside the datapath regions, up to 250 um from
# their registers. Sign-off holds the clock pins' slew at the typical
# corner, which a session of the slow and fast corners does not load, so
# the limit is given at the slow corner.
proc move_clock_pin_drivers {limit report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set_max_transition -clock_path $limit [all_clocks]
    with_output_to_variable text {report_check_types -max_slew -violators}
    set_max_transition -clock_path 2.5 [all_clocks]
    set drivers {}
    foreach {- pin} [regexp -all -inline -line {^(\S+/CLK)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set driver [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
        if {$driver ne ""} { dict set drivers [get_full_name [$driver instance]] 1 }
    }
    set out [open $report w]
    set moved 0
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set sinks {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {[$sink getInst] ne $inst} { lappend sinks [$sink getInst] }
            }
        }
        if {[llength $sinks] == 0 || [$inst getGroup] ne "NULL"} continue
        set x 0
        set y 0
        foreach sink $sinks {
            lassign [$sink getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set x [expr {$x / [llength $sinks]}]
        set y [expr {$y / [llength $sinks]}]
        lassign [$inst getLocation] old_x old_y
        join_placement_group $inst [lindex $sinks 0]
        $inst setLocation $x $y
        puts $out [format "%-50s %3d clock pins  (%.1f, %.1f) to (%.1f, %.1f)" $name [llength $sinks] \
            [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr moved
    }
    close $out
    puts "clock pin drivers over $limit ns of slew: [dict size $drivers], moved: $moved"
}
