# ------------------------------------------------------------------------------
# arrivals.tcl
# Spread of clock arrivals at the registers
# ------------------------------------------------------------------------------

# Every register of either level is a port register through its reset, so
# the largest distance of an arrival from the mean is the port skew that
# sign-off reads, to within the choice of the reference register. Macros
# and the lanes' own registers are left out, as sign-off leaves them out.
proc report_register_arrivals {file {clock clk}} {
    set arrivals {}
    set unknown {}
    set registers [get_cells -quiet -filter "ref_name =~ sg13g2_*" [all_registers -edge_triggered -clock $clock]]
    foreach pin [get_pins -of_objects $registers -filter "is_clock == 1"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || [regexp -nocase {inf|nan} $arrival]} {
            lappend unknown "[get_full_name $pin] $arrival"
            continue
        }
        lappend arrivals [list $arrival [get_full_name $pin]]
    }
    if {[llength $arrivals] == 0} { error "no register clock pin has an arrival" }
    set sum 0.0
    foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 0]}] }
    set mean [expr {$sum / [llength $arrivals]}]
    set sorted [lsort -real -index 0 $arrivals]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set spread [expr {max($latest - $mean, $mean - $earliest)}]
    set out [open $file w]
    puts $out [format "registers        %d" [llength $arrivals]]
    puts $out [format "mean_arrival_ns  %.3f" $mean]
    puts $out [format "earliest_ns      %.3f %s" $earliest $earliest_pin]
    puts $out [format "latest_ns        %.3f %s" $latest $latest_pin]
    puts $out [format "largest_offset_ns %.3f" $spread]
    puts $out [format "unknown_arrivals %d" [llength $unknown]]
    foreach entry $unknown { puts $out "unknown $entry" }
    close $out
    puts [format "register arrivals: mean %.3f ns, %.3f to %.3f ns, largest offset from the mean %.3f ns" \
        $mean $earliest $latest $spread]
}
