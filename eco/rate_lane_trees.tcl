# ------------------------------------------------------------------------------
# rate_lane_trees.tcl
# Band trees, scan chain walk and clock arrivals of the lane
# ------------------------------------------------------------------------------

# The lane's split and input registers sit in two bands, below and above the
# datapath regions, so each new net that reaches both is given a buffer per
# band and no wire runs between the bands behind a leaf buffer.
proc lane_band {y} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    return [expr {$y < $middle ? "low" : "high"}]
}

# Roots map each band to the net that feeds its buffer.
proc band_tree {index_name roots sinks band_cell leaf_cell prefix reach_um {clock 0}} {
    upvar $index_name index
    set bands {}
    foreach sink $sinks {
        lassign [center_um [$sink getInst]] x y
        dict lappend bands [lane_band $y] $sink
    }
    dict for {band members} $bands {
        set net [eco_net ${prefix}_$band]
        if {$clock} { $net setSigType CLOCK }
        lassign [mean_point [lmap sink $members { $sink getInst }]] x y
        set buffer [eco_cell ${prefix}_${band}_buf $band_cell [list A [dict get $roots $band] X $net] $x $y]
        place_in_free_gap index $buffer $reach_um
        buffer_tree index $net $members $leaf_cell ${prefix}_$band $reach_um $clock
    }
}

# The scan enable's buffer tree is held from timing repair as a dont-touch
# tree. Its nets are opened only while the new flops join them.
set ::opened_nets {}

proc open_net {net} {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::opened_nets $net
    }
    return $net
}

proc close_opened_nets {} {
    foreach net $::opened_nets { $net setDoNotTouch 1 }
    puts "dont-touch nets joined: [llength $::opened_nets]"
    set ::opened_nets {}
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The next scan flop behind a net, through the buffers that hold padding
# and rebuffering put on the way
proc next_scan_flop {net depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
    }
    if {$depth == 0} { return "NULL" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set flop [next_scan_flop [$output getNet] [expr {$depth - 1}]]
            if {$flop ne "NULL"} { return $flop }
        }
    }
    return "NULL"
}

proc chain_flops {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {[set flop [next_scan_flop $net 10]] ne "NULL"} {
        lappend flops $flop
        set net [pin_net $flop Q]
        if {[llength $flops] > 5000} { error "chain $chain does not end" }
    }
    return $flops
}

proc report_chain_lengths {chains} {
    set lengths {}
    foreach chain $chains {
        lappend lengths [llength [chain_flops $chain]]
    }
    puts "scan chains: [join $lengths { }] flops"
    return $lengths
}

# Row by row, left to right and back, so that a run of new flops shifts
# from each one to a neighbour
proc serpentine_run {flops} {
    set keyed {}
    foreach flop $flops {
        lassign [center_um $flop] x y
        set row [expr {round($y / 3.78)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Pins are taken as timer objects, since the timer reads the brackets of a
# register's name in a pattern as a character class.
proc mean_pin_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        if {[catch {get_property $pin arrival_max_rise} arrival] || ![string is double -strict $arrival]} {
            error "no clock arrival at [get_full_name $pin]: $arrival"
        }
        set sum [expr {$sum + $arrival}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc flop_clock_pins {flops} {
    return [lmap flop $flops { get_pins "[$flop getName]/CLK" }]
}

proc tree_mean_arrival {} {
    set registers [get_cells -quiet -filter "ref_name =~ sg13g2_*" [all_registers -edge_triggered -clock clk]]
    return [mean_pin_arrival [get_pins -of_objects $registers -filter "is_clock == 1"]]
}

proc report_new_arrivals {label flops file} {
    set pins [flop_clock_pins $flops]
    set mean [tree_mean_arrival]
    set new [mean_pin_arrival $pins]
    set arrivals {}
    foreach pin $pins {
        if {[catch {get_property $pin arrival_max_rise} arrival]} { error "no clock arrival at [get_full_name $pin]: $arrival" }
        lappend arrivals $arrival
    }
    set out [open $file w]
    puts $out [format "tree_mean_ns      %.3f" $mean]
    puts $out [format "new_mean_ns       %.3f" $new]
    puts $out [format "new_earliest_ns   %.3f" [tcl::mathfunc::min {*}$arrivals]]
    puts $out [format "new_latest_ns     %.3f" [tcl::mathfunc::max {*}$arrivals]]
    foreach pin $pins arrival $arrivals { puts $out [format "%-40s %.3f" [get_full_name $pin] $arrival] }
    close $out
    puts [format "%s: new flops clocked at %.3f ns (%.3f to %.3f), tree mean %.3f ns" $label $new \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
    return [expr {$new - $mean}]
}

# ------------------------------------------------------------------------------
# Slack of the changed endpoints
# ------------------------------------------------------------------------------

# The frozen lane's other paths read worse on global routes than on its
# extracted wires, so the new logic is judged at its own endpoints.
proc report_endpoint_slacks {label pins file} {
    set out [open $file w]
    puts $out [format "%-48s %9s %9s" endpoint setup_ns hold_ns]
    set worst_setup 1e9
    set worst_hold 1e9
    foreach pin $pins {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        puts $out [format "%-48s %9s %9s" [get_full_name $pin] $setup $hold]
        if {[string is double -strict $setup]} { set worst_setup [expr {min($worst_setup, $setup)}] }
        if {[string is double -strict $hold]} { set worst_hold [expr {min($worst_hold, $hold)}] }
    }
    close $out
    puts [format "%s: changed endpoints setup %.3f ns, hold %.3f ns" $label $worst_setup $worst_hold]
}

# A strong buffer beside a net's driver, for a copy of the net that runs
# to the far band or to the clock gates in the middle of the lane
proc drive_copy {index_name net cell name x y reach_um} {
    upvar $index_name index
    set copy [eco_net $name]
    set buffer [eco_cell ${name}_drive $cell [list A $net X $copy] $x $y]
    place_in_free_gap index $buffer $reach_um
    return $copy
}

# ------------------------------------------------------------------------------
# Balance stages of the spare clock
# ------------------------------------------------------------------------------

# A band's stages run from the spare clock's drive buffer to the band's own
# buffer. A positive count adds buf_1 stages in front of the band buffer,
# placed in free gaps beside it, and a negative count takes out the last
# ones added.
set ::balance_stages [dict create low {} high {}]

proc shift_band {index_name band count reach_um} {
    upvar $index_name index
    set band_buffer [register_inst eco_rate_spare_clk_${band}_buf]
    lassign [center_um $band_buffer] x y
    for {set stage 0} {$stage < $count} {incr stage} {
        set name eco_rate_spare_balance_${band}[llength [dict get $::balance_stages $band]]
        while {[[ord::get_db_block] findInst $name] ne "NULL"} { append name _ }
        set net [eco_net ${name}_net]
        $net setSigType CLOCK
        set buffer [eco_cell $name sg13g2_buf_1 [list A [pin_net $band_buffer A] X $net] $x $y]
        place_in_free_gap index $buffer $reach_um
        move_pin $band_buffer A $net
        dict lappend ::balance_stages $band $buffer
    }
    for {set stage 0} {$stage < -$count} {incr stage} {
        set stages [dict get $::balance_stages $band]
        if {[llength $stages] == 0} break
        set buffer [lindex $stages end]
        dict set ::balance_stages $band [lrange $stages 0 end-1]
        set ::eco_cells [lsearch -all -inline -not $::eco_cells $buffer]
        set net [pin_net $buffer X]
        set ::eco_nets [lsearch -all -inline -not $::eco_nets $net]
        remove_clock_buffer $buffer
    }
}

proc band_offsets {band_flops} {
    set mean [tree_mean_arrival]
    set offsets {}
    dict for {band flops} $band_flops {
        dict set offsets $band [expr {[mean_pin_arrival [flop_clock_pins $flops]] - $mean}]
    }
    return $offsets
}
