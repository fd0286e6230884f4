# ------------------------------------------------------------------------------
# egress_cells.tcl
# Cells, trees and scan links of a functional ECO
# ------------------------------------------------------------------------------

# Register names keep the escaped brackets of the synthesized netlist.
proc register_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    return [concat $loads [lmap bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { set bterm } else continue }]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

# A net that can take more loads within the library's fanout limit of 8. A
# full net is left for the input of the buffer that drives it, which carries
# the same signal one stage earlier, or of the inverter pair that does.
proc net_with_room {net need} {
    set inverted 0
    set start [$net getName]
    while {$inverted || [llength [net_loads $net]] + $need > 8} {
        set driver [net_driver $net]
        set cell [expr {$driver eq "NULL" ? "" : [[$driver getMaster] getName]}]
        if {[string match sg13g2_buf_* $cell]} {
            set net [pin_net $driver A]
        } elseif {[string match sg13g2_inv_* $cell]} {
            set net [pin_net $driver A]
            set inverted [expr {!$inverted}]
        } else {
            error "no room for $need loads on $start or the buffers ahead of it"
        }
    }
    return $net
}

# The net that a chain of buffers carries some levels ahead of this one
proc upstream_net {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            error "[$net getName] has no buffer $levels levels ahead"
        }
        set net [pin_net $driver A]
    }
    return $net
}

# New cells and nets of the ECO are counted, so that the run can report them.
set ::eco_cells {}
set ::eco_nets {}

proc eco_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "net $name exists" }
    lappend ::eco_nets $net
    return $net
}

# A cell with its pins joined to nets, placed at a point for the placement
# step to settle. Pins map to dbNet objects.
proc eco_cell {name cell pins x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "instance $name exists" }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$cell has no pin $pin" }
        $iterm connect $net
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    lappend ::eco_cells $inst
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [eco_net [$inst getName]_$pin]
        $iterm connect $net
    }
    return $net
}

# A pin moved from its net to another
proc move_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

proc center_um {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / 1000.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / 1000.0}]]
}

proc mean_point {objects} {
    set sx 0.0
    set sy 0.0
    foreach object $objects {
        lassign [center_um $object] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $objects]}] [expr {$sy / [llength $objects]}]]
}

# ------------------------------------------------------------------------------
# Placement into free gaps
# ------------------------------------------------------------------------------

# Each new cell goes into the free gap nearest its point, with the reach
# doubled until one is found, so that the legalizer never has to move it far.
proc place_in_free_gap {index_name inst reach_um} {
    upvar $index_name index
    set width [[$inst getMaster] getWidth]
    set reach [ord::microns_to_dbu $reach_um]
    set height [dict get $index height]
    set bottom [tcl::mathfunc::min {*}[dict keys [dict get $index rows]]]
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$bottom + round(double($y - $bottom) / $height) * $height}]
    for {set attempt 0} {$attempt < 6} {incr attempt} {
        set place [free_gap $index $inst $width $reach]
        if {$place ne ""} {
            place_in_gap index $inst $place $width
            $inst setPlacementStatus PLACED
            return
        }
        set reach [expr {$reach * 2}]
    }
    error "no free gap for [$inst getName] within [expr {$reach / 1000}] um"
}

# Centre of the window's square with the most free row length, so that a
# run of many new cells can stay compact where the band has room
proc freest_point {index x0 y0 x1 y1 square_um} {
    set square [ord::microns_to_dbu $square_um]
    set free {}
    dict for {y segments} [dict get $index rows] {
        if {$y < [ord::microns_to_dbu $y0] || $y >= [ord::microns_to_dbu $y1]} continue
        set spans [lsort -integer -index 0 [dict values [dict get $index cells $y]]]
        foreach segment $segments {
            lassign $segment start end
            set start [expr {max($start, [ord::microns_to_dbu $x0])}]
            set end [expr {min($end, [ord::microns_to_dbu $x1])}]
            set edge $start
            foreach span [concat $spans [list [list $end $end]]] {
                lassign $span left right
                if {$right <= $edge || $left >= $end} continue
                for {set x $edge} {$x < min($left, $end)} {incr x $square} {
                    set length [expr {min($left, $end, ($x / $square + 1) * $square) - $x}]
                    dict incr free [expr {$x / $square}],[expr {$y / $square}] $length
                }
                set edge [expr {max($edge, $right)}]
            }
        }
    }
    set best ""
    set most 0
    dict for {key length} $free {
        if {$length > $most} {
            set most $length
            set best $key
        }
    }
    if {$best eq ""} { error "no free row length between ($x0, $y0) and ($x1, $y1)" }
    lassign [split $best ,] column row
    return [list [expr {($column + 0.5) * $square_um}] [expr {($row + 0.5) * $square_um}]]
}

# Cells of one size in serpentine order through their places, row by row
# and alternating in direction, each moved to the place of its position in
# the given order, so that a shift register runs from each stage to the next
# neighbour.
proc serpentine_order {insts} {
    set places [lmap inst $insts { $inst getLocation }]
    set rows {}
    foreach place $places { dict lappend rows [lindex $place 1] $place }
    set ordered {}
    set flip 0
    foreach y [lsort -integer [dict keys $rows]] {
        set row [lsort -integer -index 0 [dict get $rows $y]]
        if {$flip} { set row [lreverse $row] }
        lappend ordered {*}$row
        set flip [expr {!$flip}]
    }
    foreach inst $insts place $ordered {
        $inst setLocation {*}$place
    }
}

# ------------------------------------------------------------------------------
# Buffer trees
# ------------------------------------------------------------------------------

# Sinks in groups of at most eight by position, one buffer at each group's
# centre, level by level until the root can take the rest. The clock tree's
# nets are marked as clocks, so that later steps hold their cells.
proc buffer_tree {index_name root_net sinks cell prefix reach_um {clock 0}} {
    upvar $index_name index
    set level 0
    while {[llength $sinks] > 8} {
        incr level
        set ordered [lsort -real -index 1 [lmap sink $sinks { list $sink {*}[center_um [$sink getInst]] }]]
        set count [expr {([llength $ordered] + 7) / 8}]
        set per [expr {([llength $ordered] + $count - 1) / $count}]
        set next {}
        for {set group 0} {$group < $count} {incr group} {
            set members [lrange $ordered [expr {$group * $per}] [expr {($group + 1) * $per - 1}]]
            set members [lmap entry [lsort -real -index 2 $members] { lindex $entry 0 }]
            set net [eco_net ${prefix}_net${level}_$group]
            if {$clock} { $net setSigType CLOCK }
            foreach sink $members {
                $sink disconnect
                $sink connect $net
            }
            lassign [mean_point [lmap sink $members { $sink getInst }]] x y
            set buffer [eco_cell ${prefix}_buf${level}_$group $cell [list X $net] $x $y]
            place_in_free_gap index $buffer $reach_um
            lappend next [$buffer findITerm A]
        }
        set sinks $next
    }
    foreach sink $sinks {
        $sink disconnect
        $sink connect $root_net
    }
}

# ------------------------------------------------------------------------------
# Scan links
# ------------------------------------------------------------------------------

# A run of new scan flops enters a chain just ahead of an existing flop,
# which then shifts from the last of them.
proc insert_ahead_in_chain {flop run} {
    set into [pin_net $flop SCD]
    foreach new $run {
        [$new findITerm SCD] connect $into
        set into [output_net $new Q]
    }
    move_pin $flop SCD $into
}
