# ------------------------------------------------------------------------------
# parasitics.tcl
# Routed parasitics read back into the timer
# ------------------------------------------------------------------------------

# The router's own extraction read 13% less capacitance than the sign-off
# extraction on the lane's long nets, and 0.7 ns more slack on its worst
# path. A routed stage therefore extracts with OpenROAD from the DEF, as
# sign-off does, and reads that SPEF back.
set ::extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc read_routed_parasitics {dir macro_lefs} {
    file delete -force $dir/extract.spef
    write_def $dir/extract.def
    set ::env(EXTRACT_DEF)        $dir/extract.def
    set ::env(EXTRACT_SPEF)       $dir/extract.spef
    set ::env(EXTRACT_MACRO_LEFS) $macro_lefs
    exec openroad -threads 4 -no_init -no_splash -exit \
        -log $dir/extract.log $::extract_script > $dir/extract.log.out 2>@1
    if {![file exists $dir/extract.spef]} { error "extraction wrote no SPEF, see $dir/extract.log" }
    read_spef $dir/extract.spef
    file delete $dir/extract.def
}
