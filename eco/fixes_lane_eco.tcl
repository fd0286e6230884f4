# ------------------------------------------------------------------------------
# fixes_lane_eco.tcl
# Functional ECO of the lane's kept slot
# ------------------------------------------------------------------------------

# The start is release 2.0's lane without the fixes, after its kit-update
# ECO, on the updated kit. Only the fix's logic is added: the open-load flop,
# its next state, and the terms that keep the reserved slot and withhold
# in_ready in its turn while a load is open.
source $::env(FLOW_DIR)/lane/setup.tcl
source $::env(FLOW_DIR)/lane/reports.tcl
source $::env(FLOW_DIR)/common/hold_pad.tcl
source $::env(FLOW_DIR)/common/electrical.tcl
source $::env(FLOW_DIR)/common/parasitics.tcl
source $::env(ECO_DIR)/legalize.tcl
source $::env(ECO_DIR)/arrivals.tcl
source $::env(ECO_DIR)/path_repair.tcl
source $::env(ECO_DIR)/egress_cells.tcl
source $::env(ECO_DIR)/rate_lane_trees.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(KIT_BUILD)/setRC.tcl
set reports [stage_dir final]
set macro_lefs [list $kit/sg13g2_sram/lef/$sram_master.lef]
set legal_window 2.0
set reach 20.0

proc report_round {label} {
    puts [format "%s: setup %.3f ns, hold %.3f ns" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

# A net of the signal with room for one more load: the net itself or a
# buffer ahead of it, else the output of a buffer that it drives
proc tap {net} {
    if {![catch {net_with_room $net 1} found]} { return $found }
    foreach iterm [net_loads $net] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq "NULL"} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set out [pin_net $inst X]
        if {[llength [net_loads $out]] < 8} { return $out }
    }
    error "no room for a load on [$net getName]"
}

proc route_changed {frozen window} {
    release_wires [legalize_changed $frozen $window 1]
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 \
                   -top_routing_layer Metal5 \
                   -output_drc $::reports/drc.rpt \
                   -verbose 1
}

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15

read_routed_parasitics $reports $macro_lefs
report_round "release 2.0 without the fixes"
set area_before [expr {[rsz::design_area] * 1e12}]
set chains_before [report_chain_lengths {0 1 2 3 4 5}]

remove_fillers
set cells_before [llength [[ord::get_db_block] getInsts]]
set frozen [placement_snapshot]
set index [row_index]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Existing logic that the fix joins
# ------------------------------------------------------------------------------

set reserve_valid [register_inst "reserve_valid\$_DFFE_PN0P_"]
set in_ready      [register_inst "in_ready\$_DFF_PN0_"]
set tick_taps {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend tick_taps [tap [pin_net [register_inst "tick\\\[$bit\\\]\$_DFF_PN0_"] Q]]
}
set reserve_slot {}
for {set slot 0} {$slot < 5} {incr slot} {
    lappend reserve_slot [tap [pin_net [register_inst "reserve_slot\\\[$slot\\\]\$_DFFE_PN0P_"] Q]]
}
set round {}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend round [tap [pin_net [register_inst "kw_addr_q\\\[$bit\\\]\$_DFF_PN0_"] Q]]
}

# A write is made exactly when the key SRAMs' write enable is high. The
# signal is taken ahead of the buffers and inverters at the SRAM pins,
# whose slew limit of 0.6 ns an extra load on the pin's own net broke, and
# an inverter of the ECO's own restores its sense.
lassign [mean_point [list $reserve_valid $in_ready]] x y
set kw_write [pin_net [register_inst u_key_sram0.u_macro] A_WEN]
set inverted 0
while {[set driver [net_driver $kw_write]] ne "NULL"} {
    set cell [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $cell]} {
        set kw_write [pin_net $driver A]
    } elseif {[string match sg13g2_inv_* $cell]} {
        set kw_write [pin_net $driver A]
        set inverted [expr {!$inverted}]
    } else {
        break
    }
}
set kw_write [tap $kw_write]
if {$inverted} {
    set write_net [eco_net eco_fix_write]
    eco_cell eco_fix_write_inv sg13g2_inv_1 [list A $kw_write Y $write_net] $x $y
    set kw_write $write_net
}

# ------------------------------------------------------------------------------
# Open load
# ------------------------------------------------------------------------------

# load_open takes (kw_addr_q[4:0] != 31) at each write and holds otherwise.
set open_q [eco_net load_open]
set open_flop [eco_cell "load_open\$_DFFE_PN0P_" sg13g2_sdfrbpq_1 \
    [list Q $open_q CLK [open_net [net_with_room [pin_net $reserve_valid CLK] 1]] \
          RESET_B [open_net [net_with_room [pin_net $reserve_valid RESET_B] 1]] \
          SCE [open_net [net_with_room [pin_net $reserve_valid SCE] 1]]] $x $y]
set low_four [eco_net eco_fix_round_low]
set not_last [eco_net eco_fix_not_last]
set open_next [eco_net eco_fix_open_next]
eco_cell eco_fix_round_low_and sg13g2_and4_1 \
    [list A [lindex $round 0] B [lindex $round 1] C [lindex $round 2] D [lindex $round 3] X $low_four] $x $y
eco_cell eco_fix_not_last_nand sg13g2_nand2_1 [list A $low_four B [lindex $round 4] Y $not_last] $x $y
eco_cell eco_fix_open_mux sg13g2_mux2_1 [list A0 $open_q A1 $not_last S $kw_write X $open_next] $x $y
[$open_flop findITerm D] connect $open_next

# ------------------------------------------------------------------------------
# Turn of the kept slot
# ------------------------------------------------------------------------------

# offer_slot[s] is tick == (s + 1) mod 5, decoded from all four tick bits
# as the RTL compares them.
# Each tick bit drives the decoders through a buffer and an inverter of
# its own, so that the frozen nets take one load each.
set tick {}
set tick_low {}
for {set bit 0} {$bit < 4} {incr bit} {
    set buffered [eco_net "eco_fix_tick$bit"]
    set inverted [eco_net "eco_fix_tick_n$bit"]
    eco_cell "eco_fix_tick_buf$bit" sg13g2_buf_1 [list A [lindex $tick_taps $bit] X $buffered] $x $y
    eco_cell "eco_fix_tick_inv$bit" sg13g2_inv_1 [list A $buffered Y $inverted] $x $y
    lappend tick $buffered
    lappend tick_low $inverted
}
set hits {}
for {set slot 0} {$slot < 5} {incr slot} {
    set value [expr {($slot + 1) % 5}]
    set literals {}
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend literals [expr {($value >> $bit) & 1 ? [lindex $tick $bit] : [lindex $tick_low $bit]}]
    }
    set turn [eco_net "eco_fix_turn$slot"]
    set hit [eco_net "eco_fix_hit$slot"]
    eco_cell "eco_fix_turn_and$slot" sg13g2_and4_1 \
        [list A [lindex $literals 0] B [lindex $literals 1] C [lindex $literals 2] D [lindex $literals 3] X $turn] $x $y
    eco_cell "eco_fix_hit_and$slot" sg13g2_and2_1 [list A $turn B [lindex $reserve_slot $slot] X $hit] $x $y
    lappend hits $hit
}
set hit_low [eco_net eco_fix_hit_low]
set hit_any [eco_net eco_fix_hit_any]
set kept_turn [eco_net eco_fix_kept_turn]
eco_cell eco_fix_hit_low_or sg13g2_or4_1 \
    [list A [lindex $hits 0] B [lindex $hits 1] C [lindex $hits 2] D [lindex $hits 3] X $hit_low] $x $y
eco_cell eco_fix_hit_any_or sg13g2_or2_1 [list A $hit_low B [lindex $hits 4] X $hit_any] $x $y
eco_cell eco_fix_kept_turn_and sg13g2_and2_1 [list A $hit_any B [tap [pin_net $reserve_valid Q]] X $kept_turn] $x $y

# ------------------------------------------------------------------------------
# in_ready and reserve_valid
# ------------------------------------------------------------------------------

# in_ready is also withheld in the kept slot's turn while a load is open.
set kept_open_n [eco_net eco_fix_kept_open_n]
set ready_next [eco_net eco_fix_ready_next]
eco_cell eco_fix_kept_open_nand sg13g2_nand2_1 [list A $kept_turn B $open_q Y $kept_open_n] $x $y
eco_cell eco_fix_ready_and sg13g2_and2_1 [list A [pin_net $in_ready D] B $kept_open_n X $ready_next] $x $y
move_pin $in_ready D $ready_next

# The kept slot is not released while a load is open.
set keep [eco_net eco_fix_keep]
set reserve_next [eco_net eco_fix_reserve_next]
eco_cell eco_fix_keep_and sg13g2_and2_1 [list A [tap [pin_net $reserve_valid Q]] B $open_q X $keep] $x $y
eco_cell eco_fix_reserve_or sg13g2_or2_1 [list A [pin_net $reserve_valid D] B $keep X $reserve_next] $x $y
move_pin $reserve_valid D $reserve_next

# ------------------------------------------------------------------------------
# Scan and placement
# ------------------------------------------------------------------------------

# The new flop enters the chain just ahead of reserve_valid.
insert_ahead_in_chain $reserve_valid [list $open_flop]
foreach inst $::eco_cells { place_in_free_gap index $inst $reach }

close_opened_nets
global_connect
puts "ECO cells: [llength $::eco_cells] added, nets: [llength $::eco_nets] added"
set chains_after [report_chain_lengths {0 1 2 3 4 5}]
foreach length $chains_after {
    if {$length > 1200} { error "a scan chain holds $length flops, over 1200" }
}
legalize_changed $frozen $legal_window 1
global_route -end_incremental
estimate_parasitics -global_routing
report_round "ECO cells, global routes"
set endpoints [list [get_pins "[$open_flop getName]/D"] [get_pins "[$in_ready getName]/D"] \
                    [get_pins "[$reserve_valid getName]/D"]]
report_endpoint_slacks "ECO cells, global routes" $endpoints $reports/groute_endpoints.rpt
save_stage place

# ------------------------------------------------------------------------------
# Route and repair on the extracted wires
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer Metal1 \
               -top_routing_layer Metal5 \
               -output_drc $reports/drc.rpt \
               -verbose 1
save_stage route

# Repair as in the rate ECO: slew, load and setup by sizing on the failing
# paths, then hold in functional mode without margin, and only the nets of
# changed cells are routed again.
for {set round_number 1} {$round_number <= 3} {incr round_number} {
    read_routed_parasitics $reports $macro_lefs
    report_round "ECO route $round_number"
    if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0} break
    set routed [placement_snapshot]
    set index [row_index]
    global_route -start_incremental
    buffer_slow_nets 2.3 sg13g2_buf_4
    upsize_loaded_drivers
    size_failing_paths 0.05 0.03 16.0 100 $reports/sizing_$round_number.rpt
    pad_hold_misses sg13g2_buf_1 0.0 1.0 3 $reports/hold_pad_$round_number.rpt
    route_changed $routed $legal_window
}
check_antennas -report_file $reports/antenna.rpt

# ------------------------------------------------------------------------------
# Fill, database and extracted timing
# ------------------------------------------------------------------------------

set cells_after [llength [[ord::get_db_block] getInsts]]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
save_stage final
write_verilog $reports/final.v

read_routed_parasitics $reports $macro_lefs
file rename -force $reports/extract.spef $reports/final.spef
report_round "after the ECO"
write_timing_reports $reports
report_register_arrivals $reports/arrivals.rpt
report_new_arrivals "final" [list $open_flop] $reports/new_arrivals.rpt
report_clock_skew > $reports/skew.rpt
set area_after [expr {[rsz::design_area] * 1e12}]
set out [open $reports/eco.rpt w]
puts $out [format "eco_cells         %d" [llength $::eco_cells]]
puts $out [format "added_cells       %d" [expr {$cells_after - $cells_before}]]
puts $out [format "added_flops       %d" 1]
puts $out [format "area_before_um2   %.0f" $area_before]
puts $out [format "area_after_um2    %.0f" $area_after]
puts $out "chains_before     $chains_before"
puts $out "chains_after      $chains_after"
close $out
