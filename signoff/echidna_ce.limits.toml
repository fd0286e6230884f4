# echidna_ce: limits of the engine top level, from the ECHIDNA-CE specification

kind = "block"
kit  = "ihp-sg13g2"

# twice the planned 10,000 cells of the top's own logic
cells = 20000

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

# half of the 3% static drop of the engine; each lane takes the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal2"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# crossings between clk and ring_clk, and the asynchronous resets
[timing]
max_delay_ns = 10.0

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.3]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["key_*", "seed_*", "alarm*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# 4 bits per cycle for each masked S-box of a datapath, from the workload's
# FIGURE lines bits_per_kcycle and sboxes
[[goal]]
figure = "throughput_per_sbox"
value  = "bench_bits_per_kcycle / bench_sboxes"
min    = 3960.0

# ------------------------------------------------------------------
# Outline, frozen with the RTL
# ------------------------------------------------------------------

# 5,214.40 x 2,842.32 um, the bounding box of the L at the freeze
[[goal]]
figure = "die_area_um2"
max    = 14820994
