# ------------------------------------------------------------------------------
# balance.tcl
# Clock-gate branches brought to a common latency
# ------------------------------------------------------------------------------

# Every register of the lane sits behind one of its clock gates, so the
# tree is a trunk to the gates and one branch below each. The tree builder
# balances the branches on estimated wires, and on the routed wires their
# mean arrivals spread by 0.6 ns (the S-box branches in the crowded
# datapath last). With the routed parasitics loaded, each early branch gets
# buffers in front of its gate until its mean arrival is within a step of
# the latest branch's.

proc clock_branch_sinks {gate} {
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks "[$inst getName]/CLK"
            }
        }
    }
    return $sinks
}

proc branch_mean_arrival {sinks} {
    set sum 0.0
    foreach pin $sinks {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

proc balance_clock_gates {buffer_cell share tolerance max_buffers report} {
    set block [ord::get_db_block]
    set branches {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set sinks [clock_branch_sinks $inst]
        if {[llength $sinks] == 0} continue
        dict set branches [$inst getName] $sinks
    }
    # The reference is the latest branch mean once the given share of all
    # registers is counted, so that one late branch does not set it.
    set means {}
    set registers 0
    dict for {gate sinks} $branches {
        lappend means [list [branch_mean_arrival $sinks] [llength $sinks]]
        incr registers [llength $sinks]
    }
    set counted 0
    foreach entry [lsort -real -index 0 $means] {
        set latest [lindex $entry 0]
        incr counted [lindex $entry 1]
        if {$counted >= $share * $registers} break
    }

    set out [open $report w]
    puts $out [format "%-60s %6s %8s %8s %4s" gate sinks before after bufs]
    set total 0
    dict for {gate sinks} $branches {
        set before [branch_mean_arrival $sinks]
        set mean $before
        set added 0
        set inst [$block findInst $gate]
        set location [$inst getLocation]
        set dbu [$block getDbUnitsPerMicron]
        set x [expr {[lindex $location 0] / double($dbu)}]
        set y [expr {[lindex $location 1] / double($dbu)}]
        while {$latest - $mean > $tolerance && $added < $max_buffers} {
            set gclk [get_nets -of_objects [get_pins $gate/GCLK]]
            set buffer [insert_buffer -buffer_cell $buffer_cell -net $gclk -location [list $x $y] \
                -buffer_name clock_balance -net_name clock_balance_net]
            join_placement_group [sta::sta_to_db_inst $buffer] $inst
            incr added
            set mean [branch_mean_arrival $sinks]
        }
        incr total $added
        puts $out [format "%-60s %6d %8.3f %8.3f %4d" $gate [llength $sinks] $before $mean $added]
    }
    close $out
    puts [format "clock branches balanced to %.3f ns: %d buffers before %d gates" $latest $total [dict size $branches]]
}
