# ------------------------------------------------------------------------------
# rate_top_antennas.tcl
# Antenna check of the top against the new lane abstract
# ------------------------------------------------------------------------------

# The database keeps the lane abstract that release 1.2's top was built on,
# so the routed DEF is read afresh with the new abstract, whose pins carry
# the rate ECO's gate and diffusion areas.
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_lef $::env(CE_LANE_FLOW_LEF)
read_def $::env(CE_DEF)

check_antennas -report_file $::env(ANTENNA_REPORT)
