# ============================================================================
# bpe_l4.limits.toml   Halesia-BPE four-lane derivative sign-off limits
# ============================================================================

kind = "block"
kit  = "asap7"

# The specification estimates about 50,000 cells at four table lanes, the
# size of this derivative. The setting is twice the estimate, because
# synthesis settings alone move the count by half.
cells = 100000

[limits]
# Static drop is linear in load current, so 3% of the supply at 1.25 times
# full-load power is 2.4% at the full-load power that the workload gives.
ir_drop_pct = 2.4

[power]
mode   = "func"
corner = "TT"

# Assumed power of an active macro at full load, where every macro is active.
[power.macro_mw]
fakeram7_256x32 = 2.0
fakeram7_128x64 = 2.0
fakeram_256x128 = 4.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "s_axil_aclk"
modes          = ["func"]
period_ns      = 1.7778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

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

# Outline at 48% starting utilization over the L of the first four-lane
# synthesis (15,325 um2 with macros): the bounding box of the die,
# 269.568 x 168.480 um, notch included.
[[goal]]
figure = "die_area_um2"
max    = 45417
