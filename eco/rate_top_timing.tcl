# ------------------------------------------------------------------------------
# rate_top_timing.tcl
# Timing reports of the rate ECO's top in one mode
# ------------------------------------------------------------------------------

source $::env(CE_FLOW)/read.tcl
source $::env(CE_FLOW)/reports.tcl
source $::env(CE_COMMON)/parasitics.tcl
source $::env(KIT_BUILD)/setRC.tcl
set results $::env(CE_RESULTS)

read_corner_spefs $::env(CE_SPEF) $results

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read once more on the extracted
# wires, it picks the register that sign-off picks.
read_sdc $::env(CE_SDC)
puts [format "timing: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_reports $results
source $::env(CE_FLOW)/long_paths.tcl
