# ------------------------------------------------------------------------------
# echidna_ce_sbox.toml
# Sign-off configuration of the top of release 2.0
# ------------------------------------------------------------------------------

include = "signoff/echidna_ce.limits.toml"
design  = "designs/echidna_ce_sbox.json"

# The design is the copy of the RTL with the egress, admission and S-box
# patches that make writes. The top is built through its own stages from
# that copy on release 2.0's lanes and then taken to the updated kit by the
# kit-update ECO, and its synthesis is the reference of the equivalence check.
[vars]
top_build  = "build/eco/sbox/echidna_ce"
eco_build  = "build/eco/sbox/echidna_ce_eco"
lane_build = "build/eco/sbox/echidna_lane_eco"

[files]
synth = "$top_build/synth/synth.v"
def   = "$eco_build/final/final.def"
gds   = "$eco_build/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# Release 2.0's lanes, whose sign-off run the levels check reads
[[macro]]
name   = "echidna_lane"
lef    = "$lane_build/views/echidna_lane.lef"
gds    = "$lane_build/final/final.gds"
lib    = { slow = "$lane_build/views/echidna_lane_slow.lib", typical = "$lane_build/views/echidna_lane_typ.lib", fast = "$lane_build/views/echidna_lane_fast.lib" }
report = "build/signoff/echidna_lane_sbox/report.json"

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------

# Cells without the banned ones, and Metal1 to Metal5 capacitance raised 12%.
# The banned cells come in a library of their own only because the top is
# synthesized as the frozen top was, on the installed kit, and its netlist
# holds them. The final netlist holds none (tests/check_banned.py).
[[corner]]
name      = "slow_1p08V_125C"
lib       = "build/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = "build/kit/lib/sg13g2_banned_slow_1p08V_125C.lib"
rcx       = "build/kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name      = "typ_1p20V_25C"
lib       = "build/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = "build/kit/lib/sg13g2_banned_typ_1p20V_25C.lib"
rcx       = "build/kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name      = "fast_1p32V_m40C"
lib       = "build/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = "build/kit/lib/sg13g2_banned_fast_1p32V_m40C.lib"
rcx       = "build/kit/rcx/IHP_rcx_patterns.rules"

# ------------------------------------------------------------------------------
# Frozen database
# ------------------------------------------------------------------------------

[frozen]
start  = "build/echidna_ce/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the frame that the chip is built on was fixed by the frozen top of RTL freeze, and every release must keep its ports, pin shapes, pin order and outline; release 2.0's top is built anew from the patched RTL on its new lanes"

# The kit's extra rules run on one core and would take well over an hour on
# this die. A release over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Supply feed points
# ------------------------------------------------------------------------------

# The chip joins each TopMetal2 strap at its two ends on the block's edge, as
# the integration notes state, and at no other point.
# begin power sources (written by flow/ce/power_sources.py)
[power]
sources.VDD = [
    ["TopMetal2", 1.96, 44.80], ["TopMetal2", 5212.28, 44.80], ["TopMetal2", 1.96, 104.80],
    ["TopMetal2", 5212.28, 104.80], ["TopMetal2", 1.96, 164.80], ["TopMetal2", 5212.28, 164.80],
    ["TopMetal2", 1.96, 224.80], ["TopMetal2", 5212.28, 224.80], ["TopMetal2", 1.96, 284.80],
    ["TopMetal2", 5212.28, 284.80], ["TopMetal2", 1.96, 344.80], ["TopMetal2", 5212.28, 344.80],
    ["TopMetal2", 1.96, 404.80], ["TopMetal2", 5212.28, 404.80], ["TopMetal2", 1.96, 464.80],
    ["TopMetal2", 5212.28, 464.80], ["TopMetal2", 1.96, 524.80], ["TopMetal2", 5212.28, 524.80],
    ["TopMetal2", 1.96, 584.80], ["TopMetal2", 5212.28, 584.80], ["TopMetal2", 1.96, 644.80],
    ["TopMetal2", 3227.56, 644.80], ["TopMetal2", 1.96, 704.80], ["TopMetal2", 3227.56, 704.80],
    ["TopMetal2", 1.96, 764.80], ["TopMetal2", 3227.56, 764.80], ["TopMetal2", 1.96, 824.80],
    ["TopMetal2", 3227.56, 824.80], ["TopMetal2", 1.96, 884.80], ["TopMetal2", 3227.56, 884.80],
    ["TopMetal2", 1.96, 944.80], ["TopMetal2", 3227.56, 944.80], ["TopMetal2", 1.96, 1004.80],
    ["TopMetal2", 3227.56, 1004.80], ["TopMetal2", 1.96, 1064.80], ["TopMetal2", 3227.56, 1064.80],
    ["TopMetal2", 1.96, 1124.80], ["TopMetal2", 3227.56, 1124.80], ["TopMetal2", 1.96, 1184.80],
    ["TopMetal2", 3227.56, 1184.80], ["TopMetal2", 1.96, 1244.80], ["TopMetal2", 3227.56, 1244.80],
    ["TopMetal2", 1.96, 1304.80], ["TopMetal2", 3227.56, 1304.80], ["TopMetal2", 1.96, 1364.80],
    ["TopMetal2", 3227.56, 1364.80], ["TopMetal2", 1.96, 1424.80], ["TopMetal2", 3227.56, 1424.80],
    ["TopMetal2", 1.96, 1484.80], ["TopMetal2", 3227.56, 1484.80], ["TopMetal2", 1.96, 1544.80],
    ["TopMetal2", 3227.56, 1544.80], ["TopMetal2", 1.96, 1604.80], ["TopMetal2", 3227.56, 1604.80],
    ["TopMetal2", 1.96, 1664.80], ["TopMetal2", 3227.56, 1664.80], ["TopMetal2", 1.96, 1724.80],
    ["TopMetal2", 3227.56, 1724.80], ["TopMetal2", 1.96, 1784.80], ["TopMetal2", 3227.56, 1784.80],
    ["TopMetal2", 1.96, 1844.80], ["TopMetal2", 3227.56, 1844.80], ["TopMetal2", 1.96, 1904.80],
    ["TopMetal2", 3227.56, 1904.80], ["TopMetal2", 1.96, 1964.80], ["TopMetal2", 3227.56, 1964.80],
    ["TopMetal2", 1.96, 2024.80], ["TopMetal2", 3227.56, 2024.80], ["TopMetal2", 1.96, 2084.80],
    ["TopMetal2", 3227.56, 2084.80], ["TopMetal2", 1.96, 2144.80], ["TopMetal2", 3227.56, 2144.80],
    ["TopMetal2", 1.96, 2204.80], ["TopMetal2", 3227.56, 2204.80], ["TopMetal2", 1.96, 2264.80],
    ["TopMetal2", 3227.56, 2264.80], ["TopMetal2", 1.96, 2324.80], ["TopMetal2", 3227.56, 2324.80],
    ["TopMetal2", 1.96, 2384.80], ["TopMetal2", 3227.56, 2384.80], ["TopMetal2", 1.96, 2444.80],
    ["TopMetal2", 3227.56, 2444.80], ["TopMetal2", 1.96, 2504.80], ["TopMetal2", 3227.56, 2504.80],
    ["TopMetal2", 1.96, 2564.80], ["TopMetal2", 3227.56, 2564.80], ["TopMetal2", 1.96, 2624.80],
    ["TopMetal2", 3227.56, 2624.80], ["TopMetal2", 1.96, 2684.80], ["TopMetal2", 3227.56, 2684.80],
    ["TopMetal2", 1.96, 2744.80], ["TopMetal2", 3227.56, 2744.80], ["TopMetal2", 1.96, 2804.80],
    ["TopMetal2", 3227.56, 2804.80]
]
sources.VSS = [
    ["TopMetal2", 1.96, 14.80], ["TopMetal2", 5212.28, 14.80], ["TopMetal2", 1.96, 74.80],
    ["TopMetal2", 5212.28, 74.80], ["TopMetal2", 1.96, 134.80], ["TopMetal2", 5212.28, 134.80],
    ["TopMetal2", 1.96, 194.80], ["TopMetal2", 5212.28, 194.80], ["TopMetal2", 1.96, 254.80],
    ["TopMetal2", 5212.28, 254.80], ["TopMetal2", 1.96, 314.80], ["TopMetal2", 5212.28, 314.80],
    ["TopMetal2", 1.96, 374.80], ["TopMetal2", 5212.28, 374.80], ["TopMetal2", 1.96, 434.80],
    ["TopMetal2", 5212.28, 434.80], ["TopMetal2", 1.96, 494.80], ["TopMetal2", 5212.28, 494.80],
    ["TopMetal2", 1.96, 554.80], ["TopMetal2", 5212.28, 554.80], ["TopMetal2", 1.96, 614.80],
    ["TopMetal2", 3227.56, 614.80], ["TopMetal2", 1.96, 674.80], ["TopMetal2", 3227.56, 674.80],
    ["TopMetal2", 1.96, 734.80], ["TopMetal2", 3227.56, 734.80], ["TopMetal2", 1.96, 794.80],
    ["TopMetal2", 3227.56, 794.80], ["TopMetal2", 1.96, 854.80], ["TopMetal2", 3227.56, 854.80],
    ["TopMetal2", 1.96, 914.80], ["TopMetal2", 3227.56, 914.80], ["TopMetal2", 1.96, 974.80],
    ["TopMetal2", 3227.56, 974.80], ["TopMetal2", 1.96, 1034.80], ["TopMetal2", 3227.56, 1034.80],
    ["TopMetal2", 1.96, 1094.80], ["TopMetal2", 3227.56, 1094.80], ["TopMetal2", 1.96, 1154.80],
    ["TopMetal2", 3227.56, 1154.80], ["TopMetal2", 1.96, 1214.80], ["TopMetal2", 3227.56, 1214.80],
    ["TopMetal2", 1.96, 1274.80], ["TopMetal2", 3227.56, 1274.80], ["TopMetal2", 1.96, 1334.80],
    ["TopMetal2", 3227.56, 1334.80], ["TopMetal2", 1.96, 1394.80], ["TopMetal2", 3227.56, 1394.80],
    ["TopMetal2", 1.96, 1454.80], ["TopMetal2", 3227.56, 1454.80], ["TopMetal2", 1.96, 1514.80],
    ["TopMetal2", 3227.56, 1514.80], ["TopMetal2", 1.96, 1574.80], ["TopMetal2", 3227.56, 1574.80],
    ["TopMetal2", 1.96, 1634.80], ["TopMetal2", 3227.56, 1634.80], ["TopMetal2", 1.96, 1694.80],
    ["TopMetal2", 3227.56, 1694.80], ["TopMetal2", 1.96, 1754.80], ["TopMetal2", 3227.56, 1754.80],
    ["TopMetal2", 1.96, 1814.80], ["TopMetal2", 3227.56, 1814.80], ["TopMetal2", 1.96, 1874.80],
    ["TopMetal2", 3227.56, 1874.80], ["TopMetal2", 1.96, 1934.80], ["TopMetal2", 3227.56, 1934.80],
    ["TopMetal2", 1.96, 1994.80], ["TopMetal2", 3227.56, 1994.80], ["TopMetal2", 1.96, 2054.80],
    ["TopMetal2", 3227.56, 2054.80], ["TopMetal2", 1.96, 2114.80], ["TopMetal2", 3227.56, 2114.80],
    ["TopMetal2", 1.96, 2174.80], ["TopMetal2", 3227.56, 2174.80], ["TopMetal2", 1.96, 2234.80],
    ["TopMetal2", 3227.56, 2234.80], ["TopMetal2", 1.96, 2294.80], ["TopMetal2", 3227.56, 2294.80],
    ["TopMetal2", 1.96, 2354.80], ["TopMetal2", 3227.56, 2354.80], ["TopMetal2", 1.96, 2414.80],
    ["TopMetal2", 3227.56, 2414.80], ["TopMetal2", 1.96, 2474.80], ["TopMetal2", 3227.56, 2474.80],
    ["TopMetal2", 1.96, 2534.80], ["TopMetal2", 3227.56, 2534.80], ["TopMetal2", 1.96, 2594.80],
    ["TopMetal2", 3227.56, 2594.80], ["TopMetal2", 1.96, 2654.80], ["TopMetal2", 3227.56, 2654.80],
    ["TopMetal2", 1.96, 2714.80], ["TopMetal2", 3227.56, 2714.80], ["TopMetal2", 1.96, 2774.80],
    ["TopMetal2", 3227.56, 2774.80], ["TopMetal2", 1.96, 2834.80], ["TopMetal2", 3227.56, 2834.80]
]
# end power sources

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/echidna_ce.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/echidna_ce.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# The ring_clk chain, at half the ring period
[[timing.port]]
name      = ["scan_in[28]", "scan_out[28]"]
modes     = ["func"]
input_ns  = [0.0, 25.0]
output_ns = [0.0, 25.0]

# The clk chains, at half the core period
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Every port while shifting, at a quarter of the shift period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ------------------------------------------------------------------------------

# In shift mode test_mode bypasses the reset synchronizers, and the tester
# holds both resets inactive while the chains shift.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "ring_rst_n"]
reason = "test mode drives each domain from its raw reset pin, which the tester holds while shifting"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
reason = "asserted asynchronously and released through a two-stage reset synchronizer in each domain they reach"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_enable_crossing.request", "u_ring.u_enable_crossing.acknowledge_n",
          "u_ring.u_status_crossing.request", "u_ring.u_status_crossing.acknowledge_n"]
reason = "request and acknowledge of the two four-phase handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_enable_crossing.held_data", "u_ring.u_status_crossing.held_data"]
reason = "held stable from request to acknowledge and taken on the strobe of the request synchronizer"

# ------------------------------------------------------------------------------
# Scan added in layout
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[24]", "scan_in[25]", "scan_in[26]", "scan_in[27]", "scan_in[28]",
          "scan_out[24]", "scan_out[25]", "scan_out[26]", "scan_out[27]", "scan_out[28]",
          "scan_out[5]", "scan_out[11]", "scan_out[17]", "scan_out[23]"]
stage  = "layout"
reason = "the top's five chains are stitched after global placement, and the RTL ties their outputs to 0; each lane's chain 5 reaches its scan_out port through 17 flops of the band that are stitched behind it"
