# ------------------------------------------------------------------------------
# final.tcl
# Fill, final database and extracted timing
# ------------------------------------------------------------------------------

source $::env(CE_FLOW)/read.tcl
source $::env(CE_FLOW)/reports.tcl
source $::env(CE_COMMON)/parasitics.tcl
source $::env(CE_PLAN)
set results $::env(CE_RESULTS)

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill only, because the kit's decap cells break its rule M1.b
filler_placement $plan_fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# Written ahead of the extraction, which drops the router's patches
write_db  $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

set macro_lefs [lmap sram $srams { string cat $kit/sg13g2_sram/lef/$sram.lef }]
lappend macro_lefs $::env(CE_LANE_LEF)
read_routed_parasitics $results $macro_lefs
file rename -force $results/extract.spef $results/final.spef
write_timing_reports $results
report_clock_skew > $results/skew.rpt
source $::env(CE_FLOW)/long_paths.tcl
