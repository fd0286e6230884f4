# ------------------------------------------------------------------------------
# echidna_lane_sbox.toml
# Sign-off configuration of the lane of release 2.0
# ------------------------------------------------------------------------------

include = "signoff/echidna_lane.limits.toml"
design  = "designs/echidna_lane_sbox.json"

# The design is the copy of the RTL with the egress, admission, fix and
# S-box patches that make writes, with the bench copy that carries the
# admission and kept-slot rules of release 2.0. The lane is built through
# its own stages from the copy without the fix patch, taken to the updated
# kit by the kit-update ECO and given the kept-slot fix by a functional ECO,
# and the fixed copy's synthesis is the reference of the equivalence check.
[vars]
lane_build = "build/eco/sbox/echidna_lane"
eco_build  = "build/eco/sbox/echidna_lane_eco"

[files]
synth = "$lane_build/synth/synth.v"
def   = "$eco_build/final/final.def"
gds   = "$eco_build/final/final.gds"

# ------------------------------------------------------------------------------
# Updated kit
# ------------------------------------------------------------------------------

# Cells without the banned ones, and Metal1 to Metal5 capacitance raised 12%.
# The banned cells come in a library of their own only because the lane is
# synthesized as the frozen lane was, on the installed kit, and its netlist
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
# Start database
# ------------------------------------------------------------------------------

[frozen]
start  = "build/eco/echidna_lane/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0's lane is built anew from the patched RTL, and must keep the ports, pin shapes, pin order and outline of the lane after the kit-update ECO, which every later release kept, so that the four instances at the top keep their shape"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["mask_data[12]", "mask_data[13]", "mask_data[26]", "mask_data[27]",
          "mask_data[40]", "mask_data[41]", "mask_data[54]", "mask_data[55]"]
reason = "release 2.0's S-boxes use 12 of the 14 fresh bits that each is given, and the two left over stay as ports because the lane keeps release 1.3's pins (ECHIDNA-CE Interface Specification, Section 11.4)"

# The kit's extra rules run on one core and take over an hour on this die.
# A release over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/echidna_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/echidna_lane.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Link ports, which face the dispatcher's registers directly below the lane
[[timing.port]]
name      = "*"
input_ns  = [0.1, 3.0]
output_ns = [0.0, 3.0]
driver    = "sg13g2_buf_4"
load_ff   = 10
against   = "mean"

# Mask and key-write buses, which run along the band
[[timing.port]]
name      = ["mask_valid", "mask_data*", "kw_valid", "kw_addr*", "kw_data*"]
modes     = ["func"]
input_ns  = [0.1, 6.0]

[[timing.port]]
name      = "kw_ready"
modes     = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.1, 4.0]

# Shift mode
[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.1, 10.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
