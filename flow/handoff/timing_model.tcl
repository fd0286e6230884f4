# ------------------------------------------------------------------------------
# timing_model.tcl
# Liberty view of a routed level at one corner
# ------------------------------------------------------------------------------

source $::env(HANDOFF_FLOW)/read.tcl

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_timing_model -library_name ${level}_$corner -cell_name $level $::env(HANDOFF_LIBERTY)

# Abstract of the whole block, written once
if {[info exists ::env(HANDOFF_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
}
