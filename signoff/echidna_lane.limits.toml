# echidna_lane: limits of the lane partition, from the ECHIDNA-CE specification

kind = "block"
kit  = "ihp-sg13g2"

# twice the planned 18,000 cells of one lane
cells = 36000

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# ------------------------------------------------------------------
# Power and routing
# ------------------------------------------------------------------

# half of the 3% static drop of the engine; the top takes the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# ------------------------------------------------------------------
# Outline, frozen with the RTL
# ------------------------------------------------------------------

# 775.68 x 2,211.30 um, the lane's die at the freeze
[[goal]]
figure = "die_area_um2"
max    = 1715262
