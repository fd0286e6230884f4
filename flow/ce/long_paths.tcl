# ------------------------------------------------------------------------------
# long_paths.tcl
# Setup slack of paths with long wires
# ------------------------------------------------------------------------------

# Paths with over 1 mm of wire and under 2 ns of setup slack at the slow
# corner, reported only. The wire of each net is estimated by the half
# perimeter of its pins.
set long_wire_um    1000.0
set long_slack_ns   2.0
set block [ord::get_db_block]

proc net_span_um {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { return 0.0 }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {![llength $xs]} { return 0.0 }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [ord::dbu_to_microns $span]
}

set report [open $results/long_paths.rpt w]
puts $report [format "%-10s %-10s %-60s %s" slack_ns wire_um startpoint endpoint]
set checked 0
set short_of_slack 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $long_slack_ns] {
    incr checked
    set wire 0.0
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" && ![get_property $pin is_port]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_full_name $net] in $nets} continue
        lappend nets [get_full_name $net]
        set wire [expr {$wire + [net_span_um $block [get_full_name $net]]}]
    }
    if {$wire > $long_wire_um} {
        incr short_of_slack
        puts $report [format "%-10.3f %-10.0f %-60s %s" [get_property $path slack] $wire \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report
puts "long paths: $short_of_slack of $checked paths under $long_slack_ns ns have over $long_wire_um um of wire"
