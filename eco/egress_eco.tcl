# ------------------------------------------------------------------------------
# egress_eco.tcl
# Functional ECO of the egress fault handling
# ------------------------------------------------------------------------------

# The start is the released top after its kit-update ECO, on the updated
# kit and the post-ECO lane views. Only the patch's logic is added.
source $::env(CE_FLOW)/read.tcl
source $::env(CE_FLOW)/reports.tcl
source $::env(CE_COMMON)/parasitics.tcl
source $::env(CE_COMMON)/hold_pad.tcl
source $::env(CE_COMMON)/electrical.tcl
source $::env(CE_PLAN)
source $::env(ECO_DIR)/legalize.tcl
source $::env(ECO_DIR)/arrivals.tcl
source $::env(ECO_DIR)/path_repair.tcl
source $::env(ECO_DIR)/egress_cells.tcl
source $::env(KIT_BUILD)/setRC.tcl
set results $::env(CE_RESULTS)
set macro_lefs [lmap sram $srams { string cat $kit/sg13g2_sram/lef/$sram.lef }]
lappend macro_lefs $::env(CE_LANE_LEF)
lassign [split $plan_signal_layers -] bottom_layer top_layer
set legal_window 2.0
set reach 20.0

proc report_round {label} {
    puts [format "%s: setup %.3f ns, hold %.3f ns" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

remove_fillers
set frozen [placement_snapshot]
set index [row_index]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Existing logic that the patch joins
# ------------------------------------------------------------------------------

set egress    u_dispatch.u_egress
set failed    [register_inst "$egress.failed\$_DFF_PP0_"]
set started   [register_inst "$egress.started\$_DFF_PP0_"]
set fail_gate [register_inst "$egress.u_failed_gate.u_cell"]
set key_ready [register_inst "u_smru.key_ready\$_DFF_PP0_"]
set alarm     [register_inst "alarm\$_DFF_PP0_"]
set alarm_gate [register_inst "u_alarm_gate.u_cell"]
set flit_bit  [register_inst "u_ring.ring_out_data\\\[3\\\]\$_DFF_PP0_"]
set held_last [register_inst "u_ring.u_status_crossing.held_data\\\[113\\\]\$_DFF_PN0_"]
set snap_last [register_inst "u_ring.snapshot\\\[113\\\]\$_DFF_PN0_"]
set failed_q  [pin_net $failed Q]

lassign [center_um $fail_gate] check_x check_y

# ------------------------------------------------------------------------------
# Due cycles
# ------------------------------------------------------------------------------

# Any lane taking a block, and any lane result arriving. Each AND sits at its
# lane's link pins, each OR beside the egress check.
set taken_nets {}
set arrival_nets {}
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_inst [register_inst u_lane$lane]
    set in_valid  [pin_net $lane_inst in_valid]
    set in_ready  [pin_net $lane_inst in_ready]
    set out_valid [pin_net $lane_inst out_valid]
    set out_ready [pin_net [register_inst "$egress.lane_out_ready\\\[$lane\\\]\$_DFF_PP0_"] Q]
    set taken [eco_net eco_egress_taken$lane]
    set arrival [eco_net eco_egress_arrival$lane]
    lassign [mean_point [list [$lane_inst findITerm in_ready] [$lane_inst findITerm in_valid]]] x y
    eco_cell eco_egress_taken_and$lane sg13g2_and2_1 [list A $in_valid B $in_ready X $taken] $x [expr {$y - 8}]
    lassign [mean_point [list [$lane_inst findITerm out_valid]]] x y
    eco_cell eco_egress_arrival_and$lane sg13g2_and2_1 [list A $out_valid B $out_ready X $arrival] $x [expr {$y - 8}]
    lappend taken_nets $taken
    lappend arrival_nets $arrival
}
set taken_any [eco_net eco_egress_taken_any]
set arrival_any [eco_net eco_egress_arrival_any]
eco_cell eco_egress_taken_or sg13g2_or4_1 [list A [lindex $taken_nets 0] B [lindex $taken_nets 1] \
    C [lindex $taken_nets 2] D [lindex $taken_nets 3] X $taken_any] $check_x $check_y
eco_cell eco_egress_arrival_or sg13g2_or4_1 [list A [lindex $arrival_nets 0] B [lindex $arrival_nets 1] \
    C [lindex $arrival_nets 2] D [lindex $arrival_nets 3] X $arrival_any] $check_x $check_y

# Shift register of 164 stages, clocked behind its own gate. The band is
# full beside the egress check, so the stages are packed around the centre
# of the freest 100 um square within 300 um of it, and then ordered along a
# serpentine, each stage next to the one before it.
set scan_enable [pin_net $failed SCE]
set gate_enable [pin_net $fail_gate SCE]
set due_clock [eco_net "$egress.due_clk"]
$due_clock setSigType CLOCK
# The shift register's gate takes the clock three buffers ahead of the
# check's own gate, so that the gate and two levels of buffers behind it
# bring the register to the mean arrival. One level ahead left it 0.63 ns
# late, and two levels 0.32 ns.
set clock_root [net_with_room [upstream_net [pin_net $fail_gate CLK] 3] 1]

lassign [freest_point $index [expr {$check_x - 300}] [expr {$check_y - 300}] [expr {$check_x + 300}] \
    [expr {$check_y + 300}] 100.0] due_x due_y
puts [format "shift register placed around (%.1f, %.1f)" $due_x $due_y]
set due_flops {}
set stage_in $taken_any
for {set stage 0} {$stage < 164} {incr stage} {
    set flop [eco_cell "$egress.due\\\[$stage\\\]\$_DFF_PP0_" sg13g2_sdfrbpq_1 \
        [list D $stage_in CLK $due_clock] $due_x $due_y]
    place_in_free_gap index $flop $reach
    set stage_in [eco_net "$egress.due\\\[$stage\\\]"]
    [$flop findITerm Q] connect $stage_in
    lappend due_flops $flop
}
serpentine_order $due_flops
eco_cell "$egress.u_due_gate.u_cell" sg13g2_slgcp_1 \
    [list CLK $clock_root GATE [pin_net $started Q] SCE $gate_enable GCLK $due_clock] $due_x $due_y

# A result in a cycle where none is due, or a due cycle without one
set due_fault [eco_net eco_egress_due_fault]
set due_start [eco_net eco_egress_due_start]
set fault_start [eco_net "$egress.fault_start"]
set old_enable [pin_net $fail_gate GATE]
eco_cell eco_egress_due_xor sg13g2_xor2_1 [list A $stage_in B $arrival_any X $due_fault] $check_x $check_y
eco_cell eco_egress_due_and sg13g2_nor2b_1 [list A $failed_q B_N $due_fault Y $due_start] $check_x $check_y
eco_cell eco_egress_fault_or sg13g2_or2_1 [list A $old_enable B $due_start X $fault_start] $check_x $check_y
move_pin $fail_gate GATE $fault_start

# ------------------------------------------------------------------------------
# Alarm pulse of the first fault
# ------------------------------------------------------------------------------

set pulse [eco_net "$egress.fault_alarm"]
set pulse_enable [eco_net eco_egress_pulse_enable]
set pulse_clock [eco_net eco_egress_pulse_clk]
$pulse_clock setSigType CLOCK
eco_cell eco_egress_pulse_or sg13g2_or2_1 [list A $fault_start B $pulse X $pulse_enable] $check_x $check_y
eco_cell "$egress.u_fault_alarm_gate.u_cell" sg13g2_slgcp_1 \
    [list CLK [net_with_room [pin_net $fail_gate CLK] 1] GATE $pulse_enable SCE $gate_enable GCLK $pulse_clock] \
    $check_x $check_y
set pulse_flop [eco_cell "$egress.fault_alarm\$_DFF_PP0_" sg13g2_sdfrbpq_1 \
    [list D $fault_start CLK $pulse_clock Q $pulse] $check_x $check_y]

lassign [center_um $alarm] x y
set alarm_next [eco_net eco_alarm_next]
set alarm_enable [eco_net eco_alarm_enable]
eco_cell eco_alarm_or sg13g2_or2_1 [list A [pin_net $alarm D] B $pulse X $alarm_next] $x $y
lassign [center_um $alarm_gate] x y
eco_cell eco_alarm_gate_or sg13g2_or2_1 [list A [pin_net $alarm_gate GATE] B $pulse X $alarm_enable] $x $y
move_pin $alarm D $alarm_next
move_pin $alarm_gate GATE $alarm_enable

# ------------------------------------------------------------------------------
# Key port held after a fault
# ------------------------------------------------------------------------------

lassign [center_um $key_ready] x y
set key_next [eco_net eco_smru_key_ready_next]
set key_cell [eco_cell eco_smru_key_hold sg13g2_nor2b_1 [list A $failed_q B_N [pin_net $key_ready D] Y $key_next] $x $y]
join_placement_group $key_cell $key_ready
move_pin $key_ready D $key_next

# ------------------------------------------------------------------------------
# STATUS[3] through the status crossing
# ------------------------------------------------------------------------------

# The new bit is held and taken like bit 113, on the same clocks and resets.
set held_q [eco_net "u_ring.u_status_crossing.held_data\\\[114\\\]"]
lassign [center_um $held_last] x y
set held_flop [eco_cell "u_ring.u_status_crossing.held_data\\\[114\\\]\$_DFF_PN0_" sg13g2_sdfrbpq_1 \
    [list D $failed_q Q $held_q CLK [net_with_room [pin_net $held_last CLK] 1] \
          RESET_B [net_with_room [pin_net $held_last RESET_B] 1] SCE [net_with_room [pin_net $held_last SCE] 1]] $x $y]
set snap_q [eco_net "u_ring.snapshot\\\[114\\\]"]
lassign [center_um $snap_last] x y
set snap_flop [eco_cell "u_ring.snapshot\\\[114\\\]\$_DFF_PN0_" sg13g2_sdfrbpq_1 \
    [list D $held_q Q $snap_q CLK [net_with_room [pin_net $snap_last CLK] 1] \
          RESET_B [net_with_room [pin_net $snap_last RESET_B] 1] SCE [net_with_room [pin_net $snap_last SCE] 1]] $x $y]

# A read of STATUS puts snapshot bit 114 on bit 3 of the outgoing data flit,
# where the frozen read returned 0.
set address {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend address [pin_net [register_inst "u_ring.served_addr\\\[$bit\\\]\$_DFF_PP0_"] Q]
}
set flit_data [pin_net [register_inst "u_ring.flit_is_data\$_DFF_PP0_"] Q]
set served    [pin_net [register_inst "u_ring.served\$_DFF_PP0_"] Q]
set served_wr [pin_net [register_inst "u_ring.served_write\$_DFF_PP0_"] Q]
lassign [center_um $flit_bit] x y
set high_zero [eco_net eco_ring_addr_high_zero]
set mid_zero  [eco_net eco_ring_addr_mid_zero]
set is_status [eco_net eco_ring_addr_status]
set read_bit  [eco_net eco_ring_status_read]
set read_only [eco_net eco_ring_status_bit]
set flit_next [eco_net eco_ring_flit_bit3]
eco_cell eco_ring_addr_high sg13g2_nor4_1 [list A [lindex $address 7] B [lindex $address 6] C [lindex $address 5] \
    D [lindex $address 4] Y $high_zero] $x $y
eco_cell eco_ring_addr_mid sg13g2_nor2_1 [list A [lindex $address 3] B [lindex $address 2] Y $mid_zero] $x $y
eco_cell eco_ring_addr_match sg13g2_and4_1 [list A $high_zero B $mid_zero C [lindex $address 1] \
    D [lindex $address 0] X $is_status] $x $y
eco_cell eco_ring_status_and sg13g2_and4_1 [list A $flit_data B $served C $is_status D $snap_q X $read_bit] $x $y
eco_cell eco_ring_status_gate sg13g2_nor2b_1 [list A $served_wr B_N $read_bit Y $read_only] $x $y
eco_cell eco_ring_flit_or sg13g2_or2_1 [list A [pin_net $flit_bit D] B $read_only X $flit_next] $x $y
move_pin $flit_bit D $flit_next

# ------------------------------------------------------------------------------
# Trees, scan and placement
# ------------------------------------------------------------------------------

foreach inst $::eco_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} { place_in_free_gap index $inst $reach }
}

# Clock, reset and scan enable of the new egress flops, each from a net of
# the frozen tree with room, one buffer for every eight sinks
set egress_flops [concat $due_flops [list $pulse_flop]]
buffer_tree index $due_clock [lmap flop $due_flops { $flop findITerm CLK }] sg13g2_buf_4 eco_egress_due_clk $reach 1
buffer_tree index [net_with_room [pin_net $failed RESET_B] 1] \
    [lmap flop $egress_flops { $flop findITerm RESET_B }] sg13g2_buf_4 eco_egress_reset $reach
buffer_tree index [net_with_room $scan_enable 1] \
    [lmap flop $egress_flops { $flop findITerm SCE }] sg13g2_buf_2 eco_egress_scan_en $reach

# The egress flops join lane 1's suffix chain just ahead of its first band
# flop, since the top's own clk chains are full. The two ring flops join
# the chains of bits 113.
set lane_out [pin_net [register_inst u_lane1] "scan_out\[5\]"]
set first_band {}
foreach load [$lane_out getITerms] {
    if {[[$load getMTerm] getName] eq "SCD"} { set first_band [$load getInst] }
}
if {$first_band eq ""} { error "lane 1 chain 5 does not enter a band flop directly" }
insert_ahead_in_chain $first_band $egress_flops
insert_ahead_in_chain $held_last [list $held_flop]
insert_ahead_in_chain $snap_last [list $snap_flop]

global_connect
puts "ECO cells: [llength $::eco_cells] added, nets: [llength $::eco_nets] added"
release_wires [legalize_changed $frozen $legal_window 1]
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer \
               -top_routing_layer $top_layer \
               -verbose 1

# ------------------------------------------------------------------------------
# Repair on the routed wires
# ------------------------------------------------------------------------------

read_routed_parasitics $results $macro_lefs
report_round "first ECO route"
set routed [placement_snapshot]
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
upsize_slow_drivers 2.3 none 4
set_case_analysis 0 [get_ports scan_en]
buffer_slow_nets 2.3 sg13g2_buf_4
upsize_loaded_drivers
unset_case_analysis [get_ports scan_en]
pad_hold_misses sg13g2_buf_1 $plan_hold_margin 1.0 3 $results/hold_pad.rpt
set_case_analysis 0 [get_ports scan_en]
release_wires [legalize_changed $routed $legal_window 1]
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer \
               -top_routing_layer $top_layer \
               -output_drc $results/drc.rpt \
               -verbose 1
check_antennas -report_file $results/antenna.rpt

# ------------------------------------------------------------------------------
# Fill, database and extracted timing
# ------------------------------------------------------------------------------

filler_placement $plan_fill_cells
global_connect
check_placement -verbose
write_db  $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

read_routed_parasitics $results $macro_lefs
file rename -force $results/extract.spef $results/final.spef
report_round "after the ECO"
write_timing_reports $results
report_register_arrivals $results/arrivals.rpt
report_clock_skew > $results/skew.rpt
source $::env(CE_FLOW)/long_paths.tcl
