# ------------------------------------------------------------------------------
# extract_rules.tcl
# Routed parasitics of a DEF with given extraction rules
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(KIT_MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(KIT_DEF)

# Cut resistances as in the flow's own extraction
foreach {layer ohms} {
    Cont    22.0
    Via1    20.0
    Via2    20.0
    Via3    20.0
    Via4    20.0
    TopVia1  4.0
    TopVia2  2.2
} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_RULES)
write_spef $::env(KIT_SPEF)
