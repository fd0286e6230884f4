# ------------------------------------------------------------------------------
# preview_lane.tcl
# Frozen lane timed with the updated kit's wire capacitance
# ------------------------------------------------------------------------------

# One corner a session. The cells stay those of the installed kit, so that
# the figures show what the added capacitance alone does.
source $::env(FLOW_DIR)/lane/setup.tcl
source $::env(FLOW_DIR)/lane/reports.tcl
source $::env(FLOW_DIR)/common/parasitics.tcl
source $::env(ECO_DIR)/arrivals.tcl
read_db $::env(LANE_BUILD)/final/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set out $::env(PREVIEW_DIR)
file mkdir $out

read_routed_parasitics $out [list $kit/sg13g2_sram/lef/$sram_master.lef]
write_timing_reports $out
report_register_arrivals $out/arrivals.rpt
report_clock_skew > $out/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $out/electrical_all.rpt
