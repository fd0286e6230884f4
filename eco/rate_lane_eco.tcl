# ------------------------------------------------------------------------------
# rate_lane_eco.tcl
# Functional ECO of the lane's admission rule
# ------------------------------------------------------------------------------

# The start is release 1.2's lane after its kit-update ECO, on the updated
# kit. Only the patch's logic is added: the spare bytes and their gate, the
# spare count, the split gate's new enable, the split register's take
# input and the new take value of the split count.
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
report_round "release 1.2"
set area_before [expr {[rsz::design_area] * 1e12}]
set chains_before [report_chain_lengths {0 1 2 3 4 5}]

remove_fillers
set cells_before [llength [[ord::get_db_block] getInsts]]
set frozen [placement_snapshot]
set index [row_index]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Existing logic that the patch joins
# ------------------------------------------------------------------------------

set split_gate  [register_inst u_split_gate.u_cell]
set mask_valid  [pin_net [register_inst "mask_valid_q\$_DFF_PN0_"] Q]
set split_full  [pin_net [register_inst "split_count\\\[5\\\]\$_DFF_PN0_"] Q]
set take        [pin_net [register_inst u_input_gate.u_cell] GATE]
set take_driver [net_driver $take]
set split {}
for {set bit 0} {$bit < 40} {incr bit} {
    lappend split [register_inst "split\\\[$bit\\\]\$_DFF_PN0_"]
}
set split_count {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend split_count [register_inst "split_count\\\[$bit\\\]\$_DFF_PN0_"]
}
set mask_bytes {}
for {set bit 56} {$bit < 64} {incr bit} {
    lappend mask_bytes [pin_net [register_inst "mask_q\\\[$bit\\\]\$_DFF_PN0_"] Q]
}
lassign [mean_point $split_count] count_x count_y
lassign [center_um $split_gate] gate_x gate_y

# Select nets of the new logic, each behind a buffer of its own, so that
# the frozen nets keep their loads
set take_all [eco_net eco_rate_take]
set valid_all [eco_net eco_rate_mask_valid]
lassign [center_um $take_driver] x y
eco_cell eco_rate_take_buf sg13g2_buf_16 [list A $take X $take_all] $x $y
eco_cell eco_rate_mask_valid_buf sg13g2_buf_16 [list A $mask_valid X $valid_all] $count_x $count_y

# ------------------------------------------------------------------------------
# Spare count and gate enables
# ------------------------------------------------------------------------------

set spare_enable [eco_net spare_enable]
set split_enable [eco_net split_enable]
set spare_count_q {}
set spare_count_flops {}
for {set bit 0} {$bit < 3} {incr bit} {
    set q [eco_net "spare_count\\\[$bit\\\]"]
    set flop [eco_cell "spare_count\\\[$bit\\\]\$_DFFE_PN0P_" sg13g2_sdfrbpq_1 \
        [list Q $q CLK [open_net [net_with_room [pin_net [lindex $split_count $bit] CLK] 1]] \
              RESET_B [open_net [net_with_room [pin_net [lindex $split_count $bit] RESET_B] 1]] \
              SCE [open_net [net_with_room [pin_net [lindex $split_count $bit] SCE] 1]]] $count_x $count_y]
    lappend spare_count_q $q
    lappend spare_count_flops $flop
}
lassign $spare_count_q count0 count1 count2

# spare_enable = mask_valid_q & split_full & ~in_take & ~spare_count[2]
set idle [eco_net eco_rate_idle]
eco_cell eco_rate_idle_nor sg13g2_nor2_1 [list A $take_all B $count2 Y $idle] $count_x $count_y
eco_cell eco_rate_spare_enable_and sg13g2_and3_1 [list A $valid_all B $split_full C $idle X $spare_enable] \
    $count_x $count_y

# split_enable = (mask_valid_q & ~split_full) | in_take
set filling [eco_net eco_rate_filling]
eco_cell eco_rate_filling_nor sg13g2_nor2b_1 [list A $split_full B_N $valid_all Y $filling] $count_x $count_y
eco_cell eco_rate_split_enable_or sg13g2_or2_2 [list A $filling B $take_all X $split_enable] $count_x $count_y
move_pin $split_gate GATE [drive_copy index $split_enable sg13g2_buf_8 eco_rate_split_enable_far $count_x $count_y $reach]

# Spare count: cleared on a take, counted up while the spare gate is open
set carry1 [eco_net eco_rate_count_carry1]
set carry2 [eco_net eco_rate_count_carry2]
eco_cell eco_rate_count_carry1_and sg13g2_and2_1 [list A $count0 B $spare_enable X $carry1] $count_x $count_y
eco_cell eco_rate_count_carry2_and sg13g2_and3_1 [list A $count1 B $count0 C $spare_enable X $carry2] $count_x $count_y
foreach bit {0 1 2} carry [list $spare_enable $carry1 $carry2] {
    set sum [eco_net eco_rate_count_sum$bit]
    set next [eco_net eco_rate_count_next$bit]
    eco_cell eco_rate_count_sum_xor$bit sg13g2_xor2_1 [list A [lindex $spare_count_q $bit] B $carry X $sum] \
        $count_x $count_y
    eco_cell eco_rate_count_clear_nor$bit sg13g2_nor2b_1 [list A $take_all B_N $sum Y $next] $count_x $count_y
    [[lindex $spare_count_flops $bit] findITerm D] connect $next
}

# Take value of the split count: spare_count + mask_valid_q, where the
# frozen logic takes mask_valid_q alone. Bits 3 to 5 take 0 as before.
set take1 [eco_net eco_rate_take_carry1]
set take2 [eco_net eco_rate_take_carry2]
eco_cell eco_rate_take_carry1_and sg13g2_and2_1 [list A $count0 B $valid_all X $take1] $count_x $count_y
eco_cell eco_rate_take_carry2_and sg13g2_and3_1 [list A $count1 B $count0 C $valid_all X $take2] $count_x $count_y
foreach bit {0 1 2} carry [list $valid_all $take1 $take2] {
    set flop [lindex $split_count $bit]
    set value [eco_net eco_rate_take_value$bit]
    set next [eco_net eco_rate_split_count_next$bit]
    eco_cell eco_rate_take_value_xor$bit sg13g2_xor2_1 [list A [lindex $spare_count_q $bit] B $carry X $value] \
        $count_x $count_y
    lassign [center_um $flop] x y
    set mux [eco_cell eco_rate_split_count_mux$bit sg13g2_mux2_1 \
        [list A0 [pin_net $flop D] A1 $value S $take_all X $next] $x $y]
    move_pin $flop D $next
}

# ------------------------------------------------------------------------------
# Spare bytes and their gate
# ------------------------------------------------------------------------------

# Each spare flop sits beside split bit of its own index, which it loads on
# a take without a mask byte. It also feeds split bit index + 8, and where
# that lies in the same band the flop moves halfway towards it.
set spare_clock [eco_net spare_clk]
$spare_clock setSigType CLOCK
set spare_q {}
set spare_flops {}
for {set bit 0} {$bit < 32} {incr bit} {
    set own [lindex $split $bit]
    set other [lindex $split [expr {$bit + 8}]]
    lassign [center_um $own] x y
    lassign [center_um $other] other_x other_y
    if {[lane_band $y] eq [lane_band $other_y]} {
        lassign [mean_point [list $own $other]] x y
    }
    set data [expr {$bit < 8 ? [lindex $mask_bytes $bit] : [lindex $spare_q [expr {$bit - 8}]]}]
    set q [eco_net "spare\\\[$bit\\\]"]
    set flop [eco_cell "spare\\\[$bit\\\]\$_DFF_PN0_" sg13g2_sdfrbpq_1 [list D $data Q $q CLK $spare_clock] $x $y]
    place_in_free_gap index $flop $reach
    lappend spare_q $q
    lappend spare_flops $flop
}

# The spare gate takes the clock through a leaf buffer of its own from the
# net that feeds the gates' leaf buffers. On the split gate's leaf its long
# wire delayed the gates of that leaf alone, and 39 scan inputs of the
# datapaths that other leaves clock fell under zero hold. The channel
# between the datapath regions is full from the split gate to both ends,
# so the gate lands where the channel opens into the upper band, about
# 480 um above the split gate.
set spare_leaf [eco_net eco_rate_spare_leaf]
$spare_leaf setSigType CLOCK
set leaf_buffer [eco_cell eco_rate_spare_leaf_buf sg13g2_buf_8 \
    [list A [open_net [net_with_room [upstream_net [pin_net $split_gate CLK] 1] 1]] X $spare_leaf] $gate_x $gate_y]
set gate_clock [eco_net eco_rate_spare_gclk]
$gate_clock setSigType CLOCK
set spare_gate [eco_cell u_spare_gate.u_cell sg13g2_slgcp_1 \
    [list CLK $spare_leaf \
          GATE [drive_copy index $spare_enable sg13g2_buf_8 eco_rate_spare_enable_far $count_x $count_y $reach] \
          SCE [open_net [net_with_room [pin_net $split_gate SCE] 1]] GCLK $gate_clock] $gate_x $gate_y]
place_in_free_gap index $spare_gate $reach
lassign [center_um $spare_gate] x y
$leaf_buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
place_in_free_gap index $leaf_buffer $reach

# ------------------------------------------------------------------------------
# Take input of the split register
# ------------------------------------------------------------------------------

# On a take with a mask byte the spares go to bits 8 to 39 behind the new
# byte, and on a take without one to bits 0 to 31.
set take_both [eco_net eco_rate_take_with_byte]
set take_only [eco_net eco_rate_take_without_byte]
eco_cell eco_rate_take_with_byte_and sg13g2_and2_1 [list A $take_all B $valid_all X $take_both] $count_x $count_y
eco_cell eco_rate_take_without_byte_nor sg13g2_nor2b_1 [list A $valid_all B_N $take_all Y $take_only] \
    $count_x $count_y

for {set bit 0} {$bit < 40} {incr bit} {
    set flop [lindex $split $bit]
    lassign [center_um $flop] x y
    set next [eco_net "eco_rate_split_next$bit"]
    if {$bit < 8} {
        eco_cell eco_rate_split_mux$bit sg13g2_mux2_1 \
            [list A0 [pin_net $flop D] A1 [lindex $spare_q $bit] S $take_only X $next] $x $y
    } elseif {$bit < 32} {
        set spare_in [eco_net "eco_rate_split_spare$bit"]
        eco_cell eco_rate_split_pick$bit sg13g2_mux2_1 \
            [list A0 [lindex $spare_q $bit] A1 [lindex $spare_q [expr {$bit - 8}]] S $valid_all X $spare_in] $x $y
        eco_cell eco_rate_split_mux$bit sg13g2_mux2_1 \
            [list A0 [pin_net $flop D] A1 $spare_in S $take_all X $next] $x $y
    } else {
        eco_cell eco_rate_split_mux$bit sg13g2_mux2_1 \
            [list A0 [pin_net $flop D] A1 [lindex $spare_q [expr {$bit - 8}]] S $take_both X $next] $x $y
    }
    move_pin $flop D $next
}

# ------------------------------------------------------------------------------
# Trees, scan and placement
# ------------------------------------------------------------------------------

foreach inst $::eco_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} { place_in_free_gap index $inst $reach }
}

# The select nets reach both bands, each through a buffer per band, and
# every load of the new logic hangs behind those buffers.
foreach {net prefix drive} [list $take_all eco_rate_take {} $valid_all eco_rate_mask_valid {} \
                                $take_both eco_rate_take_with_byte sg13g2_buf_16 \
                                $take_only eco_rate_take_without_byte sg13g2_buf_16] {
    set sinks [net_loads $net]
    if {$drive ne ""} { set net [drive_copy index $net $drive ${prefix}_far $count_x $count_y $reach] }
    band_tree index [list low $net high $net] $sinks sg13g2_buf_4 sg13g2_buf_4 $prefix $reach
}

# Reset and scan enable of the spare flops from a split flop's nets in the
# same band
set reset_roots {}
set scan_roots {}
foreach band {low high} reference {0 5} {
    set flop [lindex $split $reference]
    if {[lane_band [lindex [center_um $flop] 1]] ne $band} { error "split bit $reference is not in the $band band" }
    dict set reset_roots $band [open_net [net_with_room [pin_net $flop RESET_B] 1]]
    dict set scan_roots $band [open_net [net_with_room [pin_net $flop SCE] 1]]
}
band_tree index $reset_roots [lmap flop $spare_flops { $flop findITerm RESET_B }] sg13g2_buf_4 sg13g2_buf_4 \
    eco_rate_reset $reach
band_tree index $scan_roots [lmap flop $spare_flops { $flop findITerm SCE }] sg13g2_buf_2 sg13g2_buf_2 \
    eco_rate_scan_en $reach

# Spare clock: a strong buffer beside the gate reaches one buffer per band
# and the leaf buffers behind them. The leaves are buf_8, since a buf_4
# leaf of eight spares spread along the upper band gave 206 ps of clock
# slew at the typical corner, over sign-off's 150 ps.
set clock_root [eco_net eco_rate_spare_clk_root]
$clock_root setSigType CLOCK
lassign [center_um $spare_gate] spare_gate_x spare_gate_y
set clock_drive [eco_cell eco_rate_spare_clk_drive sg13g2_buf_8 [list A $gate_clock X $clock_root] $spare_gate_x $spare_gate_y]
place_in_free_gap index $clock_drive $reach
set clock_roots [list low $clock_root high $clock_root]
band_tree index $clock_roots [lmap flop $spare_flops { $flop findITerm CLK }] sg13g2_buf_8 sg13g2_buf_8 \
    eco_rate_spare_clk $reach 1

# The new flops join chains 3 and 4, which end at the lane's own ports
# with no top flops behind them: the spares of the lower band ahead of the
# nearest chain flop of one, the upper band's spares and the count ahead of
# the other's.
set runs [dict create low {} high {}]
foreach flop [concat $spare_flops $spare_count_flops] {
    dict lappend runs [lane_band [lindex [center_um $flop] 1]] $flop
}
set chain_free {3 4}
foreach band {low high} {
    set run [dict get $runs $band]
    if {[llength $run] == 0} continue
    lassign [mean_point $run] run_x run_y
    set best ""
    set best_distance 1e9
    foreach chain $chain_free {
        foreach flop [chain_flops $chain] {
            lassign [center_um $flop] x y
            if {[lane_band $y] ne $band} continue
            set distance [expr {abs($x - $run_x) + abs($y - $run_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $chain $flop]
            }
        }
    }
    if {$best eq ""} { error "no flop of chains $chain_free in the $band band" }
    lassign $best chain flop
    set chain_free [lsearch -all -inline -not $chain_free $chain]
    if {[llength $chain_free] == 0} { set chain_free {3 4} }
    insert_ahead_in_chain $flop [serpentine_run $run]
    puts [format "%d %s flops ahead of %s on chain %d" [llength $run] $band [$flop getName] $chain]
}

close_opened_nets
foreach net $::eco_nets {
    if {[string match eco_rate_scan_en_* [$net getName]]} { $net setDoNotTouch 1 }
}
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
set endpoints {}
foreach flop [concat $split $split_count $spare_flops $spare_count_flops] {
    lappend endpoints [get_pins "[$flop getName]/D"]
}
foreach gate [list $split_gate $spare_gate] {
    lappend endpoints [get_pins "[$gate getName]/GATE"]
}
report_endpoint_slacks "ECO cells, global routes" $endpoints $reports/groute_endpoints.rpt
report_checks -path_delay max -through [get_nets eco_rate_take] -fields {slew cap fanout} -digits 3 \
    > $reports/groute_setup.rpt

# ------------------------------------------------------------------------------
# Spare clock balance
# ------------------------------------------------------------------------------

# The spare branch is shorter than the split branch, whose gate drives six
# balance buffers ahead of its tree, so each band's branch takes buf_1
# stages in front of its band buffer until its spares are within 0.1 ns of
# the tree's mean on global routes. The first pass adds one stage to each
# early band, which gives the delay of a stage there, and the later passes
# add the whole stages that the rest of the offset asks for, so that a
# branch is never made late.
set stage_delay [dict create low 0.13 high 0.13]
set band_flops {}
foreach flop $spare_flops { dict lappend band_flops [lane_band [lindex [center_um $flop] 1]] $flop }
for {set pass 0} {$pass < 4} {incr pass} {
    report_new_arrivals "balance pass $pass" [concat $spare_flops $spare_count_flops] \
        $reports/new_arrivals_$pass.rpt
    set plan {}
    dict for {band offset} [band_offsets $band_flops] {
        puts [format "balance pass %d: %s band %.3f ns from the mean" $pass $band $offset]
        if {$offset >= -0.1} continue
        set stages [expr {$pass == 0 ? 1 : int(floor((-$offset + 0.05) / [dict get $stage_delay $band]))}]
        if {$stages > 0} { dict set plan $band [list $stages $offset] }
    }
    if {[dict size $plan] == 0} break
    set placed [placement_snapshot]
    set index [row_index]
    global_route -start_incremental
    dict for {band entry} $plan { shift_band index $band [lindex $entry 0] $reach }
    legalize_changed $placed $legal_window 1
    global_route -end_incremental
    estimate_parasitics -global_routing
    set offsets [band_offsets $band_flops]
    dict for {band entry} $plan {
        lassign $entry stages before
        dict set stage_delay $band [expr {max(0.05, ([dict get $offsets $band] - $before) / $stages)}]
    }
}
set balance [expr {[llength [dict get $::balance_stages low]] + [llength [dict get $::balance_stages high]]}]
report_endpoint_slacks "spare clock balanced" $endpoints $reports/groute_endpoints_balanced.rpt
puts "spare clock balance buffers: $balance"
save_stage place

# ------------------------------------------------------------------------------
# Route and repair on the extracted wires
# ------------------------------------------------------------------------------

detailed_route -bottom_routing_layer Metal1 \
               -top_routing_layer Metal5 \
               -output_drc $reports/drc.rpt \
               -verbose 1
save_stage route

# The global routes read the long branch to the lower band 0.6 ns early
# against the extracted wires, so each round first moves every band that
# is more than 0.1 ns off the tree's mean by whole stages. Hold is padded
# only once the bands sit, in functional mode and without margin: release
# 1.2 leaves scan inputs of the datapaths within 50 ps of zero, which the
# ECO does not touch.
for {set round 1} {$round <= 4} {incr round} {
    read_routed_parasitics $reports $macro_lefs
    report_round "ECO route $round"
    set moves {}
    dict for {band offset} [band_offsets $band_flops] {
        puts [format "ECO route %d: %s band %.3f ns from the mean" $round $band $offset]
        if {abs($offset) <= 0.1} continue
        set stages [expr {round(-$offset / [dict get $stage_delay $band])}]
        if {$stages != 0} { dict set moves $band $stages }
    }
    if {[dict size $moves] == 0 && [sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0} break
    set routed [placement_snapshot]
    set index [row_index]
    global_route -start_incremental
    dict for {band stages} $moves { shift_band index $band $stages $reach }
    unset_case_analysis [get_ports scan_en]
    upsize_slow_drivers 2.3 none 4
    set_case_analysis 0 [get_ports scan_en]
    buffer_slow_nets 2.3 sg13g2_buf_4
    upsize_loaded_drivers
    size_failing_paths 0.05 0.03 16.0 100 $reports/sizing_$round.rpt
    if {[dict size $moves] == 0} {
        pad_hold_misses sg13g2_buf_1 0.0 1.0 3 $reports/hold_pad_$round.rpt
    }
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
report_new_arrivals "final" [concat $spare_flops $spare_count_flops] $reports/new_arrivals.rpt
report_clock_skew > $reports/skew.rpt
set area_after [expr {[rsz::design_area] * 1e12}]
set out [open $reports/eco.rpt w]
puts $out [format "eco_cells         %d" [llength $::eco_cells]]
puts $out [format "added_cells       %d" [expr {$cells_after - $cells_before}]]
puts $out [format "added_flops       %d" [expr {[llength $spare_flops] + [llength $spare_count_flops]}]]
puts $out [format "area_before_um2   %.0f" $area_before]
puts $out [format "area_after_um2    %.0f" $area_after]
puts $out "chains_before     $chains_before"
puts $out "chains_after      [report_chain_lengths {0 1 2 3 4 5}]"
puts $out "balance_buffers   [llength [dict get $::balance_stages low]] low, [llength [dict get $::balance_stages high]] high"
close $out
