# ------------------------------------------------------------------------------
# readback.tcl
# Hand-off abstract and Liberty read in a fresh session
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level    $::env(READBACK_LEVEL)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $::env(READBACK_LEF)
foreach liberty $::env(READBACK_LIBERTY) {
    read_liberty $liberty
}

# Abstract
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} { error "no macro $level in $::env(READBACK_LEF)" }
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "macro %s %s size %.3f %.3f" $level [$master getType] \
    [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
foreach term [$master getMTerms] {
    puts "lef pin [$term getName] [$term getSigType] [$term getIoType]"
}

# Timing views
foreach library [get_libs *] {
    set cells [get_lib_cells [get_name $library]/*]
    puts "liberty [get_name $library] cells [llength $cells] [lmap cell $cells { get_name $cell }]"
}
