# ------------------------------------------------------------------------------
# route.tcl
# Detailed route of the lane
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/lane/setup.tcl
source $::env(FLOW_DIR)/common/parasitics.tcl
read_db $::env(LANE_BUILD)/groute/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set reports [stage_dir route]

detailed_route -bottom_routing_layer Metal1 \
               -top_routing_layer Metal5 \
               -verbose 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

# The wires are extracted as sign-off extracts them, with each corner's
# capacitance scale, and only small changes are made on them. Upsizing a
# hundred drivers or padding hold here moved cells up to 380 um in the
# legal placement and cost up to 1.4 ns of setup after the second route.
read_routed_parasitics $reports [list $kit/sg13g2_sram/lef/$sram_master.lef]
puts [format "routed slack: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -start_incremental

# Clock branches to the latest one, on the routed wires
source $::env(FLOW_DIR)/lane/balance.tcl
source $::env(FLOW_DIR)/common/hold_pad.tcl
source $::env(FLOW_DIR)/common/electrical.tcl
balance_clock_gates sg13g2_buf_1 1.0 0.05 10 $reports/balance.rpt

# A driver with no larger size (xnor2_1 on the comparison nets between the
# two halves) can be over the library's slew limit of 2.5 ns on its long
# wire, and its net gets a buffer after it. A driver over its load limit
# takes the next size.
buffer_slow_nets 2.3 sg13g2_buf_4
upsize_loaded_drivers

# The last setup misses, on the same comparison paths, are mended by sizing
# and buffering.
repair_timing -setup -setup_margin 0.05 -sequence {size buffer}
unset_case_analysis [get_ports scan_en]
pad_hold_misses sg13g2_buf_1 0.02 1.0 3 $reports/hold_pad.rpt
set_case_analysis 0 [get_ports scan_en]

detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 \
               -top_routing_layer Metal5 \
               -verbose 1

# ------------------------------------------------------------------------------
# Second balancing round
# ------------------------------------------------------------------------------

# The new buffers' own wires and the rerouted branch nets leave the branch
# means 0.3 ns apart. A second round on the extracted wires aims at the
# latest mean once 90% of the registers are counted, so that no single late
# branch sets it, and pads the hold misses with a wider margin, because the
# last route moves them again.
read_routed_parasitics $reports [list $kit/sg13g2_sram/lef/$sram_master.lef]
puts [format "second routed slack: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
global_route -start_incremental
balance_clock_gates sg13g2_buf_1 0.9 0.05 10 $reports/balance_second.rpt
unset_case_analysis [get_ports scan_en]
pad_hold_misses sg13g2_buf_1 0.05 1.0 3 $reports/hold_pad_second.rpt
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 \
               -top_routing_layer Metal5 \
               -output_drc $reports/drc.rpt \
               -verbose 1
check_antennas -report_file $reports/antenna.rpt

save_stage route
