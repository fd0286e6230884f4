# ------------------------------------------------------------------------------
# hold_pad.tcl
# Buffers in front of the registers that miss hold
# ------------------------------------------------------------------------------

# A new cell joins the placement group of the cell that it serves, so that
# the legalizer keeps it in the same datapath region.
proc join_placement_group {new_inst reference} {
    set group [$reference getGroup]
    if {$group ne "NULL"} { $group addInst $new_inst }
}

# A build that sets HOLD_PAD_PINS pads an output port that misses hold in
# front of the buffer that drives it, and places the pad of a macro pin at
# the pin, not at the macro's origin, where the pad of an SRAM data pin had
# 0.65 ns of slew on its long wire. The layouts built without it stay as
# they were.
set ::hold_pad_pins [info exists ::env(HOLD_PAD_PINS)]

proc port_load_pin {port} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction==output"]
    if {[llength $driver] != 1} { return "" }
    set inputs [get_pins -quiet -of_objects [$driver instance] -filter "direction==input"]
    if {[llength $inputs] != 1} { return "" }
    return $inputs
}

# The router's own hold repair also pads every endpoint that meets hold by
# less than its crosstalk allowance, which after the balancing added 790
# buffers and cost 1.5 ns of setup. The few real misses get one buffer in
# front of the register pin instead, where setup has room for it.
proc pad_hold_misses {buffer_cell margin setup_room rounds report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set out [open $report w]
    set padded 0
    for {set round 0} {$round < $rounds} {incr round} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} {
                if {!$::hold_pad_pins || [get_property $pin direction] ne "output"} continue
                set pin [port_load_pin $pin]
                if {$pin eq ""} continue
            }
            lappend pins [list [get_full_name $pin] [get_property $path slack]]
        }
        if {[llength $pins] == 0} break
        foreach entry $pins {
            lassign $entry name slack
            set pin [get_pins $name]
            set setup [get_property $pin slack_max]
            if {$setup < $setup_room} {
                puts $out [format "%-70s hold %7.3f setup %7.3f  kept" $name $slack $setup]
                continue
            }
            set inst [$block findInst [get_full_name [$pin instance]]]
            set location [$inst getLocation]
            if {$::hold_pad_pins && [[$inst getMaster] isBlock]} {
                set location [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2]
            }
            set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
                -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
                -buffer_name hold_pad -net_name hold_pad_net]
            join_placement_group [sta::sta_to_db_inst $buffer] $inst
            puts $out [format "%-70s hold %7.3f setup %7.3f  padded" $name $slack $setup]
            incr padded
        }
    }
    close $out
    puts "hold misses padded: $padded buffers"
}
