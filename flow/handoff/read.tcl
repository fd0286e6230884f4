# ------------------------------------------------------------------------------
# read.tcl
# One corner of a routed level for the hand-off
# ------------------------------------------------------------------------------

set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set layout $::env(HANDOFF_LAYOUT)

# Libraries of the corner
# The cells come from the kit that the state belongs to. The SRAMs' fast view
# is characterized at -55 C, the nearest that the kit provides to -40 C.
set sram_corner [dict get {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C   typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
} $corner]
read_liberty $::env(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$corner.lib
foreach sram $::env(HANDOFF_SRAMS) {
    read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
if {$::env(HANDOFF_LANE_LIB) ne ""} {
    read_liberty $::env(HANDOFF_LANE_LIB)
}

# Routed database and its extraction
# The parasitics go in ahead of the constraints, as sign-off reads them, so
# that the mean clock arrival of the port budgets is taken on routed wires.
read_db $layout/final.odb
read_spef $::env(HANDOFF_SPEF)

# Checks that sign-off times beside setup and hold
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
