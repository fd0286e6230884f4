# ------------------------------------------------------------------------------
# final.tcl
# Fill, final database and extracted timing
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/lane/setup.tcl
source $::env(FLOW_DIR)/common/parasitics.tcl
source $::env(FLOW_DIR)/lane/reports.tcl
read_db $::env(LANE_BUILD)/route/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set reports [stage_dir final]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill only, because the decap cells break the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Written ahead of the extraction, which drops the router's patches
save_stage final
write_verilog $reports/final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

read_routed_parasitics $reports [list $kit/sg13g2_sram/lef/$sram_master.lef]
file rename -force $reports/extract.spef $reports/final.spef
write_timing_reports $reports
report_clock_skew > $reports/skew.rpt
