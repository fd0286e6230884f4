# ------------------------------------------------------------------------------
# constraints.tcl
# Slack and endpoints of one SDC on a routed level
# ------------------------------------------------------------------------------

source $::env(HANDOFF_FLOW)/read.tcl

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# ------------------------------------------------------------------------------
# Values that the SDC took from the layout
# ------------------------------------------------------------------------------

# Each port budget that counts from the mean clock arrival names the clock
# pin of one register. Those pins and the clocks that are timed through the
# tree are written out, to be set as plain values in the hand-off SDC.
if {[info exists ::env(HANDOFF_VALUES)]} {
    set values [open $::env(HANDOFF_VALUES) w]
    set text [read [set sdc [open $::env(HANDOFF_SDC)]]]
    close $sdc
    foreach {- name clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $text] {
        set words [set ::$name]
        set index [lsearch -exact $words -reference_pin]
        if {$index < 0} { error "$name holds no reference pin: $words" }
        set pin [get_full_name [lindex $words $index+1]]
        puts $values [join [list arrival $name $clock $pin [format %.4f [mean_clock_arrival $clock]]] \t]
    }
    foreach clock [all_clocks] {
        if {[$clock is_propagated]} { puts $values [join [list propagated [get_name $clock]] \t] }
    }
    close $values
}

# ------------------------------------------------------------------------------
# Worst slack and timed endpoints by path group and clock
# ------------------------------------------------------------------------------

set figures [open $::env(HANDOFF_FIGURES) w]
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    set worst {}
    set count {}
    foreach end $ends {
        set clock [get_property $end endpoint_clock]
        set group [list [$end path_group] [expr {$clock eq "" ? "-" : [get_name $clock]}]]
        set slack [$end slack]
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
        dict incr count $group
    }
    foreach group [lsort [dict keys $worst]] {
        puts $figures [list $check {*}$group [format %.4f [expr {[dict get $worst $group] * 1e9}]] [dict get $count $group]]
    }
}
close $figures
