# ------------------------------------------------------------------------------
# replace.tcl
# Banned instances replaced by the kit update's allowed cells
# ------------------------------------------------------------------------------

# A replacement in the cell list is either one cell with the banned cell's
# pins, or a cell whose pins take the banned cell's pins or the output of an
# inner cell, as in sg13g2_a21oi_2(A1=B1,A2=B2,B1=sg13g2_and2_1(A=A1,B=A2)).
proc parse_cell_expression {text} {
    set text [string map {" " ""} $text]
    set position 0
    set tree [parse_cell_term $text position]
    if {$position != [string length $text]} { error "unread text in replacement '$text'" }
    return $tree
}

proc parse_cell_term {text position_name} {
    upvar $position_name position
    if {![regexp -start $position {\A[A-Za-z0-9_]+} $text name]} {
        error "no cell name at $position in '$text'"
    }
    incr position [string length $name]
    set pins {}
    if {[string index $text $position] ne "("} { return [list $name $pins] }
    incr position
    while 1 {
        if {![regexp -start $position {\A[A-Za-z0-9_]+} $text pin]} { error "no pin at $position in '$text'" }
        incr position [string length $pin]
        if {[string index $text $position] ne "="} { error "no '=' after $pin in '$text'" }
        incr position
        set start $position
        if {![regexp -start $position {\A[A-Za-z0-9_]+} $text word]} { error "no value at $position in '$text'" }
        if {[string index $text [expr {$position + [string length $word]}]] eq "("} {
            lappend pins $pin [list cell [parse_cell_term $text position]]
        } else {
            incr position [string length $word]
            lappend pins $pin [list pin $word]
        }
        set next [string index $text $position]
        incr position
        if {$next eq ")"} break
        if {$next ne ","} { error "expected ',' or ')' at [expr {$position - 1}] in '$text'" }
    }
    return [list $name $pins]
}

proc read_banned_cells {file} {
    set table {}
    set input [open $file r]
    while {[gets $input line] >= 0} {
        if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} continue
        lassign $line cell family reason replacement
        dict set table $cell [parse_cell_expression $replacement]
    }
    close $input
    if {[dict size $table] == 0} { error "no banned cell in $file" }
    return $table
}

proc output_mterm {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { return [$mterm getName] }
    }
    error "[$master getName] has no output"
}

# Builds the tree for one banned instance whose pin nets are in nets_by_pin.
# The outer cell takes the instance's name, inner cells and their nets take
# names made from it, and all join the instance's placement group, since a
# cell outside a datapath region's group is kept out of the region. Returns
# the new instances.
proc build_cell_tree {tree name nets_by_pin location orient out_net group} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign $tree cell pins
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "no cell $cell in the libraries" }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $inst }
    set created [list $inst]
    set index 0
    foreach {pin value} $pins {
        lassign $value kind argument
        if {$kind eq "pin"} {
            set net [dict get $nets_by_pin $argument]
        } else {
            incr index
            set inner_name ${name}_eco$index
            set net [odb::dbNet_create $block ${name}_eco_net$index]
            set inner_location [list [expr {[lindex $location 0] + [$master getWidth]}] [lindex $location 1]]
            lappend created {*}[build_cell_tree $argument $inner_name $nets_by_pin $inner_location $orient $net $group]
        }
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    set output [$inst findITerm [output_mterm $master]]
    if {$out_net ne "NULL"} { $output connect $out_net }
    return $created
}

proc replace_banned_cells {table report} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set out [open $report w]
    set counts {}
    set touched {}
    foreach inst [$block getInsts] {
        set cell [[$inst getMaster] getName]
        if {![dict exists $table $cell]} continue
        set tree [dict get $table $cell]
        lassign $tree new_cell pins
        dict incr counts $cell
        set single 1
        foreach {pin value} $pins {
            if {[lindex $value 0] ne "pin" || $pin ne [lindex $value 1]} { set single 0 }
        }
        if {$single} {
            # Same pins: the cell is swapped in place
            set new_master [$db findMaster $new_cell]
            if {$new_master eq "NULL"} { error "no cell $new_cell in the libraries" }
            $inst swapMaster $new_master
            lappend touched $inst
            puts $out "[$inst getName] $cell -> $new_cell"
            continue
        }
        set name [$inst getName]
        set nets_by_pin {}
        set out_net NULL
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                set out_net $net
            } else {
                dict set nets_by_pin [$mterm getName] $net
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set created [build_cell_tree $tree $name $nets_by_pin $location $orient $out_net $group]
        lappend touched {*}$created
        puts $out "$name $cell -> [join [lmap created_inst $created { [$created_inst getMaster] getName }] { }]"
    }
    close $out
    dict for {cell count} $counts {
        puts "replaced $count of $cell"
    }
    return $touched
}
