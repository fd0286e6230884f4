# ------------------------------------------------------------------------------
# views.tcl
# Abstract and timing views of the routed lane
# ------------------------------------------------------------------------------

# One corner is loaded per session, so each view keeps its own
# clock-to-output times.
source $::env(FLOW_DIR)/lane/setup.tcl
source $::env(FLOW_DIR)/common/parasitics.tcl
read_db $::env(LANE_BUILD)/final/final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set views [stage_dir views]
read_corner_spefs $::env(LANE_BUILD)/final/final.spef $views

write_timing_model -library_name echidna_lane_$::env(VIEW) -cell_name echidna_lane $views/echidna_lane_$::env(VIEW).lib
if {$::env(VIEW) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/echidna_lane.lef
}
