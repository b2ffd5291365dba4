# ============================================================================
# bpe_g12.limits.toml   Halesia-BPE 1.2 GHz grade sign-off limits
# ============================================================================

kind = "block"
kit  = "asap7"

# The specification estimates about 50,000 cells at four table lanes. The
# setting is twice the estimate, because synthesis settings alone move the
# count by half, and the count at the first synthesis sets LANES.
cells = 100000

[limits]
# Static drop is linear in load current, so 3% of the supply at 1.25 times
# full-load power is 2.4% at the full-load power that the workload gives.
ir_drop_pct = 2.4

[power]
mode   = "func"
corner = "TT"

# Assumed power of an active macro at full load, where every macro is active.
# The specification's figures are for 1.125 GHz, and a macro's active power
# grows with its access rate, so they are scaled by 1.2/1.125 and rounded up.
[power.macro_mw]
fakeram7_256x32 = 2.14
fakeram7_128x64 = 2.14
fakeram_256x128 = 4.8

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "s_axil_aclk"
modes          = ["func"]
period_ns      = 1.6666
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The neighbours' delays stay in ns as the specification gives them for the
# base grade, and take a larger share of the faster period.
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.890]

# Scan ports reach the test controller on the same die, in both modes.
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "*"
modes      = ["scan_shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Neighbour drivers and receivers
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# CRC-32 runs at one byte per table lane per cycle, sustained.
[[goal]]
figure = "bench_crc_bytes_per_lane_cycle"
min    = 0.99

# Frozen outline of the base grade, 48% starting utilization over the L: the
# bounding box of the die, 258.768 x 162.000 um, notch included.
[[goal]]
figure = "die_area_um2"
max    = 41921
