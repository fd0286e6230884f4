# ------------------------------------------------------------------------------
# parasitics.tcl
# Routed parasitics read back into the timer
# ------------------------------------------------------------------------------

# The router's own extraction read 13% less capacitance than the sign-off
# extraction on the lane's long nets, and 0.7 ns more slack on its worst
# path. A routed stage therefore extracts with OpenROAD from the DEF, as
# sign-off does, and reads that SPEF back.
set ::extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast corner with 0.88 times, so each corner gets its own copy of
# the SPEF with that capacitance unit.
proc capacitance_scale {corner} {
    foreach {pattern scale} {*slow* 1.12 *typ* 1.00 *fast* 0.88} {
        if {[string match $pattern $corner]} { return $scale }
    }
    error "no capacitance scale for corner $corner"
}

proc write_corner_spef {spef corner out} {
    set input [open $spef r]
    set output [open $out w]
    set found 0
    while {!$found && [gets $input line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            if {$line ne "*C_UNIT 1 PF"} { error "unexpected capacitance unit in $spef: $line" }
            set line "*C_UNIT [capacitance_scale $corner] PF"
            set found 1
        }
        puts $output $line
    }
    if {!$found} { error "no capacitance unit in $spef" }
    fcopy $input $output
    close $input
    close $output
}

# A session with one corner loaded names it in CORNER.
proc read_corner_spefs {spef dir} {
    set scenes [lmap scene [sta::scenes] { $scene name }]
    if {[llength $scenes] > 1} {
        foreach corner $scenes {
            write_corner_spef $spef $corner $dir/extract_$corner.spef
            read_spef -corner $corner $dir/extract_$corner.spef
        }
    } else {
        write_corner_spef $spef $::env(CORNER) $dir/extract_$::env(CORNER).spef
        read_spef $dir/extract_$::env(CORNER).spef
    }
}

proc read_routed_parasitics {dir macro_lefs} {
    file delete -force $dir/extract.spef
    write_def $dir/extract.def
    set ::env(EXTRACT_DEF)        $dir/extract.def
    set ::env(EXTRACT_SPEF)       $dir/extract.spef
    set ::env(EXTRACT_MACRO_LEFS) $macro_lefs
    exec openroad -threads 4 -no_init -no_splash -exit \
        -log $dir/extract.log $::extract_script > $dir/extract.log.out 2>@1
    if {![file exists $dir/extract.spef]} { error "extraction wrote no SPEF, see $dir/extract.log" }
    read_corner_spefs $dir/extract.spef $dir
    file delete $dir/extract.def
}
