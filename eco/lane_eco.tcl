# ------------------------------------------------------------------------------
# lane_eco.tcl
# Kit-update ECO on the frozen lane
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/lane/setup.tcl
source $::env(FLOW_DIR)/lane/reports.tcl
source $::env(FLOW_DIR)/common/hold_pad.tcl
source $::env(FLOW_DIR)/common/electrical.tcl
source $::env(FLOW_DIR)/common/parasitics.tcl
source $::env(ECO_DIR)/replace.tcl
source $::env(ECO_DIR)/legalize.tcl
source $::env(ECO_DIR)/arrivals.tcl
source $::env(ECO_DIR)/path_repair.tcl
source $::env(FLOW_DIR)/lane/balance.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(KIT_BUILD)/setRC.tcl
set reports [stage_dir final]
set macro_lefs [list $kit/sg13g2_sram/lef/$sram_master.lef]

# Unchanged cells this close to a new or resized one may shift aside for it
set legal_window 2.0

proc report_round {label} {
    puts [format "%s: setup %.3f ns, hold %.3f ns" $label [sta::worst_slack -max] [sta::worst_slack -min]]
}

# ------------------------------------------------------------------------------
# Banned cells
# ------------------------------------------------------------------------------

remove_fillers
set frozen [placement_snapshot]
replace_banned_cells [read_banned_cells $::env(BANNED_CELLS)] $reports/replaced.rpt
legalize_changed $frozen $legal_window

# ------------------------------------------------------------------------------
# Route again from the new placement
# ------------------------------------------------------------------------------

# The replacements touch 18,000 of the lane's 37,000 nets. Rerouted
# incrementally among the untouched wires they took detours, and setup fell
# from -0.6 to -2.9 ns, so every signal wire is removed and the nets are
# routed again with the frozen flow's layer settings. Clock wires stay.
read_routed_parasitics $reports $macro_lefs
report_round "updated kit, frozen wires"
set removed 0
set clocks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK"} {
        incr clocks
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "signal wires removed: $removed nets, clock nets kept: $clocks"

set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2        0.65
set_global_routing_layer_adjustment Metal3        0.50
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_round "updated kit, global routes"

# The frozen flow repairs with 1 ns of margin at this point, because the
# extracted wires read worse than the global routes. A margin of 1.6 ns
# ended 0.3 ns worse after the route.
set routed [placement_snapshot]
global_route -start_incremental
buffer_slow_nets 2.3 sg13g2_buf_4
upsize_loaded_drivers
repair_timing -setup -setup_margin 1.0 -sequence {size buffer}

# No delay cell is left, so hold is padded with buffers.
unset_case_analysis [get_ports scan_en]
pad_hold_misses sg13g2_buf_1 0.05 1.0 8 $reports/hold_pad.rpt
set_case_analysis 0 [get_ports scan_en]
legalize_changed $routed $legal_window
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_route -bottom_routing_layer Metal1 \
               -top_routing_layer Metal5 \
               -output_drc $reports/drc.rpt \
               -verbose 1

# A build that sets CLOCK_PIN_SLEW moves the drivers of register clock pins
# over that slew at the slow corner to their pins, ahead of the rounds that
# repair what it shifts. Release 2.0's lane, built anew, had leaf buffers
# whose clock pins read 158 ps at the typical corner on the updated kit,
# over sign-off's 150 ps, and 0.26 ns at the slow corner. A leaf of four
# times the size clocked its registers so much earlier that reset recovery
# missed by 0.84 ns, and one of twice the size found no room where it stood
# and was legalized 700 um away.
if {[info exists ::env(CLOCK_PIN_SLEW)]} {
    read_routed_parasitics $reports $macro_lefs
    set routed [placement_snapshot]
    global_route -start_incremental
    move_clock_pin_drivers $::env(CLOCK_PIN_SLEW) $reports/clock_slew.rpt
    release_wires [legalize_changed $routed $legal_window]
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 \
                   -top_routing_layer Metal5 \
                   -output_drc $reports/drc.rpt \
                   -verbose 1
}

# ------------------------------------------------------------------------------
# Rounds on the extracted wires
# ------------------------------------------------------------------------------

# Each rerouted net can detour in the crowded lane. Rounds that buffered
# the slow nets on failing paths or gave slow drivers four times their size
# lost 0.7 to 3.2 ns after the route, so a round sizes and buffers as the
# frozen flow's route stage does, and pads hold. Setup gained 0.05 and
# 0.17 ns in the first two rounds and nothing in the next two. The scan
# enable's nets are constant in functional mode, so their slew is read with
# the enable free: under the added capacitance seven scan-enable pins went
# over the library's 2.5 ns, and their drivers take a larger size.
for {set round 1} {$round <= 4} {incr round} {
    read_routed_parasitics $reports $macro_lefs
    report_round "ECO route $round"
    if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0} break
    set routed [placement_snapshot]
    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    upsize_slow_drivers 2.3 none 4
    set_case_analysis 0 [get_ports scan_en]
    buffer_slow_nets 2.3 sg13g2_buf_4
    upsize_loaded_drivers
    repair_timing -setup -setup_margin 0.05 -sequence {size buffer}
    unset_case_analysis [get_ports scan_en]
    pad_hold_misses sg13g2_buf_1 0.05 1.0 3 $reports/hold_pad_$round.rpt
    set_case_analysis 0 [get_ports scan_en]
    release_wires [legalize_changed $routed $legal_window]
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 \
                   -top_routing_layer Metal5 \
                   -output_drc $reports/drc.rpt \
                   -verbose 1
}

# ------------------------------------------------------------------------------
# Skew and sizing on the extracted wires
# ------------------------------------------------------------------------------

# After the rounds the misses are the output register's zeroing paths, the
# alarm register and the S-box inputs of the second datapath half, whose
# capture registers are clocked 0.2 to 0.3 ns ahead of the lane's mean.
# Their branches are clocked later where hold and port skew leave room, the
# slow stages that remain (weak buffers and inverters on long wires) are
# sized, single registers and clock gates that still miss are clocked
# later on their own, and the scan inputs that the shifts bring under the
# hold margin are padded. Each change is judged on the extracted wires.
# A shift stays 0.1 ns inside sign-off's port skew of 0.5 ns from the mean
# arrival. Branches keep 50 ps of hold slack over the constraints' 50 ps
# hold uncertainty, and single registers 20 ps, which is what lets the
# alarm register take one buffer. The cells on these paths sit in full
# rows between the datapath halves, so a larger size is tried only with
# 16 um of the row's free width in reach, and the legalizer may shift the
# neighbours that far. Only the nets of changed and shifted cells are
# routed again.
set repair_reach 16.0
for {set pass 1} {$pass <= 2} {incr pass} {
    read_routed_parasitics $reports $macro_lefs
    report_round "path repair $pass"
    if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0} break
    set routed [placement_snapshot]
    global_route -start_incremental
    skew_failing_branches 0.1 0.05 0.4 sg13g2_buf_1 $reports/skew_$pass.rpt
    size_failing_paths 0.1 0.03 $repair_reach 300 $reports/sizing_$pass.rpt
    skew_failing_clock_pins 0.1 0.02 0.4 sg13g2_buf_1 300 $reports/skew_pins_$pass.rpt
    unset_case_analysis [get_ports scan_en]
    pad_hold_misses sg13g2_buf_1 0.05 1.0 3 $reports/hold_pad_skew_$pass.rpt
    set_case_analysis 0 [get_ports scan_en]
    release_wires [legalize_changed $routed $repair_reach 1]
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 \
                   -top_routing_layer Metal5 \
                   -output_drc $reports/drc.rpt \
                   -verbose 1
}

check_antennas -report_file $reports/antenna.rpt

# ------------------------------------------------------------------------------
# Fill, database and extracted timing
# ------------------------------------------------------------------------------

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
report_clock_skew > $reports/skew.rpt
