# ------------------------------------------------------------------------------
# legalize.tcl
# Legal places for the cells that an ECO adds or changes
# ------------------------------------------------------------------------------

# Master and place of every instance, so that later steps can tell which
# cells an ECO round added, resized or moved
proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $snapshot
}

proc changed_instances {snapshot} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} {
            lappend changed $inst
            continue
        }
        if {[dict get $snapshot $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# While the legalizer runs, every cell that the snapshot holds unchanged is
# locked, except those within a few microns of a new or resized cell, which
# may shift aside, and each gets its own status back afterwards. The kit
# update's replacements are up to seven sites wider than the cells they
# replace: with all other cells locked, a trial moved 5,161 cells over 12
# rows and global routing overflowed, while letting the abutting cells move
# kept every move under 31 um. New cells must have joined their
# neighbours' placement groups first, or the datapath regions push them out.
# Late passes may also hold the clock tree's cells: a leaf buffer shifted
# 4 um aside took its rerouted leaf over the clock slew limit.
proc legalize_changed {snapshot window_um {hold_clock_cells 0}} {
    set block [ord::get_db_block]
    set window [ord::microns_to_dbu $window_um]
    set near {}
    foreach inst [changed_instances $snapshot] {
        lassign [$inst getLocation] x y
        dict set near [expr {$x / $window}],[expr {$y / $window}] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} continue
        if {[lindex [dict get $snapshot $name] 0] ne [[$inst getMaster] getName]} continue
        set status [$inst getPlacementStatus]
        if {$status in {LOCKED FIRM COVER}} continue
        if {$hold_clock_cells && [drives_clock $inst]} {
            lappend locked [list $inst $status]
            $inst setPlacementStatus LOCKED
            continue
        }
        lassign [$inst getLocation] x y
        set column [expr {$x / $window}]
        set row [expr {$y / $window}]
        set free 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $near [expr {$column + $dx}],[expr {$row + $dy}]]} { set free 1 }
            }
        }
        if {$free} continue
        lappend locked [list $inst $status]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
    set changed [changed_instances $snapshot]
    puts "legalized [llength $changed] new, resized or shifted cells, [llength $locked] held in place"
    return $changed
}

# The wires of every signal net on a changed cell are removed, so that the
# router connects them afresh.
proc release_wires {instances} {
    set nets {}
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    set released 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr released
        }
    }
    puts "wires released on $released nets"
    return $released
}
