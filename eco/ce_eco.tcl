# ------------------------------------------------------------------------------
# ce_eco.tcl
# Kit-update ECO on the frozen top
# ------------------------------------------------------------------------------

# The lanes come in through their post-ECO views.
source $::env(CE_FLOW)/read.tcl
source $::env(CE_FLOW)/reports.tcl
source $::env(CE_COMMON)/parasitics.tcl
source $::env(CE_COMMON)/hold_pad.tcl
source $::env(CE_COMMON)/electrical.tcl
source $::env(CE_PLAN)
source $::env(ECO_DIR)/replace.tcl
source $::env(ECO_DIR)/legalize.tcl
source $::env(ECO_DIR)/arrivals.tcl
source $::env(KIT_BUILD)/setRC.tcl
set results $::env(CE_RESULTS)
set macro_lefs [lmap sram $srams { string cat $kit/sg13g2_sram/lef/$sram.lef }]
lappend macro_lefs $::env(CE_LANE_LEF)
lassign [split $plan_signal_layers -] bottom_layer top_layer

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
replace_banned_cells [read_banned_cells $::env(BANNED_CELLS)] $results/replaced.rpt
legalize_changed $frozen $legal_window

# ------------------------------------------------------------------------------
# Repair on the frozen wires, extracted with the updated rules
# ------------------------------------------------------------------------------

read_routed_parasitics $results $macro_lefs
report_round "updated kit, frozen wires"
global_route -start_incremental
buffer_slow_nets 2.3 sg13g2_buf_4
upsize_loaded_drivers
repair_timing -setup -setup_margin 0.05 -sequence {size buffer}
# Hold is padded to the frozen flow's margin. With both corners in one
# session the flow read +0.050 ns on the host-stream inputs where sign-off,
# one corner a session, read -0.013 ns.
unset_case_analysis [get_ports scan_en]
pad_hold_misses sg13g2_buf_1 $plan_hold_margin 1.0 8 $results/hold_pad.rpt
set_case_analysis 0 [get_ports scan_en]
release_wires [legalize_changed $frozen $legal_window]
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer \
               -top_routing_layer $top_layer \
               -verbose 1

# ------------------------------------------------------------------------------
# Second round on the new wires
# ------------------------------------------------------------------------------

read_routed_parasitics $results $macro_lefs
report_round "first ECO route"
set routed [placement_snapshot]
global_route -start_incremental
# The scan enable's nets are constant in functional mode, so their slew is
# read with the enable free. Under the added capacitance seven scan-enable
# pins of the lane went over the library's 2.5 ns, and their drivers take a
# larger size.
unset_case_analysis [get_ports scan_en]
upsize_slow_drivers 2.3 none 4
set_case_analysis 0 [get_ports scan_en]
buffer_slow_nets 2.3 sg13g2_buf_4
upsize_loaded_drivers
unset_case_analysis [get_ports scan_en]
pad_hold_misses sg13g2_buf_1 $plan_hold_margin 1.0 3 $results/hold_pad_second.rpt
set_case_analysis 0 [get_ports scan_en]
release_wires [legalize_changed $routed $legal_window]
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
