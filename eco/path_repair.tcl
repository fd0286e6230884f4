# ------------------------------------------------------------------------------
# path_repair.tcl
# Sizing and clock skew on failing paths, on extracted wires
# ------------------------------------------------------------------------------

# Larger sizes of a cell's family that the loaded Liberty holds
proc larger_masters {master} {
    if {![regexp {^(sg13g2_.+_)([0-9]+)$} $master -> family size]} { return {} }
    set larger {}
    foreach cell [get_lib_cells -quiet */${family}*] {
        set name [get_name $cell]
        if {![regexp "^${family}(\[0-9\]+)\$" $name -> other]} continue
        if {$other > $size} { lappend larger [list $other $name] }
    }
    return [lmap entry [lsort -integer -index 0 -unique $larger] { lindex $entry 1 }]
}

# Cells of each row by their left edges, with the macros in the rows that
# they cross, and the datapath regions
proc row_index {} {
    set block [ord::get_db_block]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    set cells {}
    set macros {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        dict set cells [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
    }
    foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        foreach y [dict keys $rows] {
            if {$y >= $y0 && $y < $y1} { dict set cells $y macro_$x0 [list $x0 $x1] }
        }
    }
    set regions {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] {
            lappend regions [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    return [dict create rows $rows cells $cells regions $regions height $height]
}

# Nearest free gap for the instance at the given width, in its own row or
# the rows within reach, inside its datapath region or, for a cell of no
# region, outside every region. The legalizer places a cell into a gap of
# its own width and never gathers the free sites of a row into one, so a
# cell sized where only scattered sites were free was moved 129 um, and
# one in the full channel between the datapath halves 723 um. Returns the
# place as x, y and orientation, or nothing.
proc free_gap {index inst width reach} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set name [$inst getName]
    set group [$inst getGroup]
    set own [expr {$group eq "NULL" ? "" : [$group getName]}]
    set height [dict get $index height]
    set best {}
    set best_distance [expr {2 * $reach + 1}]
    for {set step [expr {-$reach / $height}]} {$step <= $reach / $height} {incr step} {
        set row_y [expr {$y + $step * $height}]
        if {![dict exists $index rows $row_y]} continue
        foreach segment [dict get $index rows $row_y] {
            lassign $segment start end orient site
            set lo [expr {max($start, $x - $reach)}]
            set hi [expr {min($end, $x + $width + $reach)}]
            set inside 0
            foreach region [dict get $index regions] {
                lassign $region region_group x0 y0 x1 y1
                if {$row_y < $y0 || $row_y >= $y1} continue
                if {$region_group eq $own} {
                    set lo [expr {max($lo, $x0)}]
                    set hi [expr {min($hi, $x1)}]
                    set inside 1
                } elseif {$x1 <= $x} {
                    set lo [expr {max($lo, $x1)}]
                } elseif {$x0 >= $x} {
                    set hi [expr {min($hi, $x0)}]
                }
            }
            if {$own ne "" && !$inside} continue
            if {$hi - $lo < $width} continue
            set taken {}
            dict for {other span} [dict get $index cells $row_y] {
                if {$other eq $name} continue
                lassign $span x0 x1
                if {$x1 <= $lo || $x0 >= $hi} continue
                lappend taken [list $x0 $x1]
            }
            set edge $lo
            foreach span [concat [lsort -integer -index 0 $taken] [list [list $hi $hi]]] {
                lassign $span x0 x1
                if {$x0 - $edge >= $width} {
                    set place [expr {min(max($x, $edge), $x0 - $width)}]
                    set place [expr {$start + (($place - $start + $site - 1) / $site) * $site}]
                    if {$place + $width <= $x0} {
                        set distance [expr {abs($place - $x) + abs($row_y - $y)}]
                        if {$distance < $best_distance} {
                            set best_distance $distance
                            set best [list $place $row_y $orient]
                        }
                    }
                }
                set edge [expr {max($edge, $x1)}]
            }
        }
    }
    return $best
}

proc place_in_gap {index_name inst place width} {
    upvar $index_name index
    lassign $place x y orient
    set box [$inst getBBox]
    dict unset index cells [$box yMin] [$inst getName]
    $inst setOrient $orient
    $inst setLocation $x $y
    dict set index cells $y [$inst getName] [list $x [expr {$x + $width}]]
}

# The worst failing endpoint's path is walked, and each cell on it is tried
# at each larger size while the routed wires stay annotated. The size that
# gains the endpoint most is kept, if the worst setup slack gets no worse
# and hold stays above the floor. An endpoint where no size gains 5 ps is
# left. Each trial is timed in full, so the input capacitance that a larger
# cell puts on the stage before it is counted. A size is tried only where
# a free gap of its width lies within reach, and the cell is moved there.
proc size_failing_paths {target hold_floor reach_um max_swaps report_file} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set floor [expr {min($hold_floor, [sta::worst_slack -min])}]
    set index [row_index]
    set reach [ord::microns_to_dbu $reach_um]
    set report [open $report_file w]
    puts $report [format "%-60s %-26s %-18s %-18s %8s" endpoint instance from to gain_ns]
    set stuck {}
    set swaps 0
    while {$swaps < $max_swaps} {
        set path ""
        foreach candidate [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 \
                               -slack_max $target] {
            set end [get_full_name [get_property $candidate endpoint]]
            if {![dict exists $stuck $end]} {
                set path $candidate
                break
            }
        }
        if {$path eq ""} break
        set end_pin [get_pins $end]
        set start_slack [get_property $path slack]
        set worst [sta::worst_slack -max]
        set best {}
        set best_gain 0.005
        set tried {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {[dict exists $tried [$inst getName]]} continue
            dict set tried [$inst getName] 1
            set net [[$inst findITerm [get_name [get_property $pin liberty_port]]] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set master [$inst getMaster]
            foreach name [larger_masters [$master getName]] {
                if {[free_gap $index $inst [[$db findMaster $name] getWidth] $reach] eq {}} continue
                $inst swapMaster [$db findMaster $name]
                set slack [get_property $end_pin slack_max]
                set new_worst [sta::worst_slack -max]
                set hold [sta::worst_slack -min]
                $inst swapMaster $master
                if {$hold < $floor || $new_worst < $worst - 1e-4} continue
                set gain [expr {$slack - $start_slack}]
                if {$gain > $best_gain} {
                    set best_gain $gain
                    set best [list $inst $name]
                }
            }
        }
        if {$best eq {}} {
            dict set stuck $end 1
            continue
        }
        lassign $best inst name
        puts $report [format "%-60s %-26s %-18s %-18s %8.3f" $end [$inst getName] \
            [[$inst getMaster] getName] $name $best_gain]
        set width [[$db findMaster $name] getWidth]
        set place [free_gap $index $inst $width $reach]
        $inst swapMaster [$db findMaster $name]
        place_in_gap index $inst $place $width
        incr swaps
    }
    close $report
    puts [format "path sizing: %d cells resized, %d endpoints left, setup %.3f ns, hold %.3f ns" \
        $swaps [dict size $stuck] [sta::worst_slack -max] [sta::worst_slack -min]]
    return $swaps
}

# ------------------------------------------------------------------------------
# Clock-gate branches shifted late
# ------------------------------------------------------------------------------

proc pin_slacks {insts pins property} {
    set worst 1e9
    foreach inst $insts {
        foreach name $pins {
            set pin [get_pins -quiet $inst/$name]
            if {$pin eq ""} continue
            set slack [get_property $pin $property]
            if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

proc remove_clock_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# A branch whose registers miss setup as capture is clocked later by
# buffers after its gate's output, as far as the hold of its functional and
# reset inputs, the setup of the paths that they launch and the port skew
# allow. Paths inside a branch keep their timing, so the room is read
# conservatively. The scan inputs' hold is padded afterwards, since a shift
# path has the whole shift period for setup.
proc skew_failing_branches {target hold_margin skew_room buffer_cell report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set branches {}
    set all_sinks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set sinks [clock_branch_sinks $inst]
        if {[llength $sinks] == 0} continue
        dict set branches [$inst getName] [lmap pin $sinks { file dirname $pin }]
        lappend all_sinks {*}$sinks
    }
    set mean [branch_mean_arrival $all_sinks]

    unset_case_analysis [get_ports scan_en]
    set hold_room {}
    dict for {gate insts} $branches {
        dict set hold_room $gate [expr {[pin_slacks $insts {D RESET_B} slack_min] - $hold_margin}]
    }
    set hold_floor [expr {min($hold_margin, [sta::worst_slack -min])}]
    set_case_analysis 0 [get_ports scan_en]

    set report [open $report_file w]
    puts $report [format "%-50s %6s %8s %8s %8s %8s %5s %8s" gate sinks capture launch hold port bufs shift]
    set added {}
    dict for {gate insts} $branches {
        set capture [pin_slacks $insts {D RESET_B} slack_max]
        if {$capture >= $target} continue
        set launch [expr {[pin_slacks $insts {Q} slack_max] - $target}]
        set sinks [lmap inst $insts { string cat $inst /CLK }]
        set before [branch_mean_arrival $sinks]
        set port [expr {$skew_room - ($before - $mean)}]
        set need [expr {$target - $capture}]
        set limit [expr {min($launch, [dict get $hold_room $gate], $port)}]
        set gate_inst [$block findInst $gate]
        lassign [$gate_inst getLocation] x y
        set buffers {}
        while {[branch_mean_arrival $sinks] - $before < $need} {
            set gclk [get_nets -of_objects [get_pins $gate/GCLK]]
            set buffer [insert_buffer -buffer_cell $buffer_cell -net $gclk \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name clock_skew -net_name clock_skew_net]
            set buffer [sta::sta_to_db_inst $buffer]
            join_placement_group $buffer $gate_inst
            lappend buffers $buffer
            if {[branch_mean_arrival $sinks] - $before > $limit} {
                remove_clock_buffer [lindex $buffers end]
                set buffers [lrange $buffers 0 end-1]
                break
            }
        }
        set after [branch_mean_arrival $sinks]
        puts $report [format "%-50s %6d %8.3f %8.3f %8.3f %8.3f %5d %8.3f" $gate [llength $insts] $capture \
            [expr {$launch + $target}] [dict get $hold_room $gate] $port [llength $buffers] [expr {$after - $before}]]
        dict set added $gate $buffers
    }

    # Hold is read once more with every shift in place, and a branch whose
    # registers then miss the floor loses its buffers.
    unset_case_analysis [get_ports scan_en]
    dict for {gate buffers} $added {
        if {[llength $buffers] == 0} continue
        if {[pin_slacks [dict get $branches $gate] {D RESET_B} slack_min] >= $hold_floor} continue
        foreach buffer [lreverse $buffers] { remove_clock_buffer $buffer }
        dict set added $gate {}
        puts $report "$gate: shift taken back for hold"
    }
    set_case_analysis 0 [get_ports scan_en]
    close $report
    set count 0
    dict for {gate buffers} $added { incr count [llength $buffers] }
    puts [format "branch skew: %d buffers after %d gates, setup %.3f ns, hold %.3f ns" $count \
        [llength [dict keys $added]] [sta::worst_slack -max] [sta::worst_slack -min]]
    return $count
}

# ------------------------------------------------------------------------------
# Single registers and clock gates shifted late
# ------------------------------------------------------------------------------

# An endpoint that still misses after the branches moved, such as a
# register whose own branch launches its failing path or a clock gate's
# enable, gets buffers in front of its own clock pin. A gate's shift
# carries its branch, so the branch's registers bound it as well. A buffer
# in front of a whole leaf of the tree drives the leaf's wire and shifted
# its registers by 0.21 ns, over twice the need of most, so each register
# is shifted alone.

# Limits of a shift: setup of the launched paths, hold of the functional
# and reset inputs, and the port skew
proc shift_limits {insts own_hold target hold_margin skew_room mean} {
    set launch [expr {[pin_slacks $insts {Q} slack_max] - $target}]
    unset_case_analysis [get_ports scan_en]
    set hold [expr {min([pin_slacks $insts {D RESET_B} slack_min], $own_hold) - $hold_margin}]
    set_case_analysis 0 [get_ports scan_en]
    set port [expr {$skew_room - ([branch_mean_arrival [lmap i $insts { string cat $i /CLK }]] - $mean)}]
    return [list $launch $hold $port]
}

proc shift_clock_load {clock_pin location insts need limits buffer_cell} {
    lassign $limits launch hold port
    set limit [expr {min($launch, $hold, $port)}]
    set sinks [lmap inst $insts { string cat $inst /CLK }]
    set before [branch_mean_arrival $sinks]
    set reference [[ord::get_db_block] findInst [lindex $insts 0]]
    set buffers 0
    while {[branch_mean_arrival $sinks] - $before < $need} {
        set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $clock_pin] \
            -location $location -buffer_name clock_skew -net_name clock_skew_net]
        set buffer [sta::sta_to_db_inst $buffer]
        join_placement_group $buffer $reference
        if {[branch_mean_arrival $sinks] - $before > $limit} {
            remove_clock_buffer $buffer
            break
        }
        incr buffers
    }
    return [list $buffers [expr {[branch_mean_arrival $sinks] - $before}]]
}

proc skew_failing_clock_pins {target hold_margin skew_room buffer_cell max_pins report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set all_sinks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        lappend all_sinks {*}[clock_branch_sinks $inst]
    }
    set mean [branch_mean_arrival $all_sinks]

    set gates {}
    set registers {}
    foreach path [find_timing_paths -path_delay max -group_path_count $max_pins -endpoint_path_count 1 \
                      -slack_max $target] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        set name [get_full_name [$pin instance]]
        set need [expr {$target - [get_property $path slack]}]
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            if {![dict exists $gates $name]} { dict set gates $name $need }
            continue
        }
        if {[$inst findITerm CLK] eq "NULL"} continue
        if {![dict exists $registers $name]} { dict set registers $name $need }
    }

    set report [open $report_file w]
    puts $report [format "%-60s %-5s %8s %8s %8s %8s %5s %8s" load kind need launch hold port bufs shift]
    set count 0

    dict for {name need} $gates {
        set inst [$block findInst $name]
        set insts [lmap pin [clock_branch_sinks $inst] { file dirname $pin }]
        if {[llength $insts] == 0} continue
        set limits [shift_limits $insts [get_property [get_pins $name/GATE] slack_min] $target $hold_margin \
            $skew_room $mean]
        lassign [$inst getLocation] x y
        lassign [shift_clock_load $name/CLK [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            $insts $need $limits $buffer_cell] buffers shift
        puts $report [format "%-60s %-5s %8.3f %8.3f %8.3f %8.3f %5d %8.3f" $name gate $need {*}$limits $buffers $shift]
        incr count $buffers
    }

    dict for {name need} $registers {
        set limits [shift_limits [list $name] 1e9 $target $hold_margin $skew_room $mean]
        lassign [[$block findInst $name] getLocation] x y
        lassign [shift_clock_load $name/CLK [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            [list $name] $need $limits $buffer_cell] buffers shift
        puts $report [format "%-60s %-5s %8.3f %8.3f %8.3f %8.3f %5d %8.3f" $name reg $need {*}$limits $buffers $shift]
        incr count $buffers
    }
    close $report
    puts [format "clock pin skew: %d buffers, setup %.3f ns, hold %.3f ns" $count \
        [sta::worst_slack -max] [sta::worst_slack -min]]
    return $count
}
