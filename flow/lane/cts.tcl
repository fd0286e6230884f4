# ------------------------------------------------------------------------------
# cts.tcl
# Clock tree, timing repair and legal placement
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/lane/setup.tcl
source $::env(FLOW_DIR)/lane/reports.tcl
read_db $::env(LANE_BUILD)/place/place.odb
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/lane/margins.tcl
source $platform/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal2-Metal5
set reports [stage_dir cts]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The fanout limit of 8 in the cell library holds on the clock too, so the
# clusters at the leaves take eight sinks at most. The distance between
# buffers is left to the tree builder, because a set distance of 150 um
# strung the trunk into a tree of 34 levels and 2,233 buffers.
# Every register is a port register through the reset, and an unbounded
# tree put the gated S-box registers 0.57 ns after the mean arrival, over
# the 0.5 ns that port skew allows. Where the tree builder takes a bound
# on skew, it gets 0.3 ns.
set skew_bound {}
if {[info exists ::env(LANE_CTS_SKEW_OPTION)]} {
    set skew_bound [list $::env(LANE_CTS_SKEW_OPTION) 0.3]
}
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 {*}$skew_bound
report_clock_skew > $reports/skew_tree.rpt

# The tree builder drove some clock gates from a buf_1, which with the gate's
# own weak output put the gated S-box registers 0.5 ns after the mean
# arrival. Every clock buffer that drives a clock gate takes buf_4 at least.
set block [ord::get_db_block]
set gate_drivers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[regexp {^sg13g2_buf_(1|2)$} [[$driver getMaster] getName]]} {
            $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
            incr gate_drivers
        }
    }
}
puts "clock gate drivers upsized: $gate_drivers"

# ------------------------------------------------------------------------------
# Timing repair behind the tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# The scan enable is freed for hold repair alone, so that the shift paths
# from one scan flop to the next get their hold buffers too. The hold
# margin of 0.1 ns is what the SRAM inputs need to keep hold at sign-off.
repair_timing -setup -setup_margin 0.5
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing behind the tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $reports/skew.rpt
write_timing_reports $reports

save_stage cts
