# ------------------------------------------------------------------------------
# preview_ce.tcl
# Frozen top timed with the updated kit's wire capacitance
# ------------------------------------------------------------------------------

# One corner a session, with the lanes through their frozen views. Flat
# timing across the lanes follows in its own runs.
source $::env(CE_FLOW)/read.tcl
source $::env(CE_FLOW)/reports.tcl
source $::env(CE_COMMON)/parasitics.tcl
source $::env(ECO_DIR)/arrivals.tcl
set results $::env(CE_RESULTS)
file mkdir $results

set macro_lefs [lmap sram $srams { string cat $kit/sg13g2_sram/lef/$sram.lef }]
lappend macro_lefs $::env(CE_LANE_LEF)
read_routed_parasitics $results $macro_lefs
write_timing_reports $results
report_register_arrivals $results/arrivals.rpt
report_check_types -max_slew -max_capacitance -max_fanout > $results/electrical_all.rpt

# The margin on long paths is a slow-corner figure
if {$::env(CORNER) eq "slow"} {
    source $::env(CE_FLOW)/long_paths.tcl
}
