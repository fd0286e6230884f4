# ------------------------------------------------------------------------------
# echidna_ce.toml
# Sign-off configuration of the engine top level
# ------------------------------------------------------------------------------

include = "signoff/echidna_ce.limits.toml"
design  = "designs/echidna_ce.json"

# A trial layout can be judged from another folder with -D top_build=FOLDER
[vars]
top_build = "build/echidna_ce"

[files]
synth = "$top_build/synth/synth.v"
def   = "$top_build/final/final.def"
gds   = "$top_build/final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name  = "echidna_lane"
lef   = "build/echidna_lane/views/echidna_lane.lef"
gds   = "build/echidna_lane/final/final.gds"
lib   = { slow = "build/echidna_lane/views/echidna_lane_slow.lib", typical = "build/echidna_lane/views/echidna_lane_typ.lib", fast = "build/echidna_lane/views/echidna_lane_fast.lib" }

# The kit's extra rules run on one core and would take well over an hour on
# this die. A release over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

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
from   = ["u_ring.u_enable_crossing.request", "u_ring.u_enable_crossing.acknowledge",
          "u_ring.u_status_crossing.request", "u_ring.u_status_crossing.acknowledge"]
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
