# ============================================================================
# bpe_l4.toml   Sign-off configuration of the four-lane derivative of bpe
# ============================================================================

include = "signoff/bpe_l4.limits.toml"

# The derivative's own design description defines BPE_LANES = 4, which the
# bench, coverage, mutants and synthesis all read.
design  = "design_l4.json"

# Both clocks come from one source and every second clk edge meets an
# s_axil_aclk edge, so paths between them are timed as synchronous.
related_clocks = [["clk", "s_axil_aclk"]]

# The build folder can be given on the command line (-D build=...), and so
# can an earlier stage's layout for the drop estimate before routing
# (-D layout=global_route, with --only ir).
[vars]
build  = "build/bpe_l4"
layout = "final"

# Layouts reach sign-off as DEF, written by the final stage of the flow.
[files]
synth = "$build/synth/bpe.v"
def   = "$build/db/$layout.def"
gds   = "$build/db/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The constraints take the grade from the core clock's period in ps.
[[mode]]
name = "func"
sdc  = ["constraints/bpe_func.sdc"]
vars = { CLK_PERIOD_PS = "888.9" }

[[mode]]
name = "scan_shift"
sdc  = ["constraints/bpe_scan_shift.sdc"]
vars = { CLK_PERIOD_PS = "888.9" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The core reset is synchronized inside and takes the stream budget of clk.
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.355]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The kit's views charge every clock edge and full leakage to each memory.
# Copies without power groups (make macro-views) leave the power of the
# memories to power.macro_mw alone.
[[macro]]
name  = "fakeram7_256x32"
lib   = "$build/views/fakeram7_256x32.lib"

[[macro]]
name  = "fakeram_256x128"
lib   = "$build/views/fakeram_256x128.lib"

# The kit ships only an empty stub of this memory.
[[macro]]
name  = "fakeram7_128x64"
lib   = "$build/views/fakeram7_128x64.lib"
model = ["tb/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Power window
# ----------------------------------------------------------------------------

# Power and static drop are taken over the full-load window of the workload
# run, between its marks 1 and 2, whose rising clk edges the bench prints in
# ns. Host programming and table loading before it are left out. The
# project's power check uses the same window.
[power]
workload = "test=workload"
from_ns  = "window_from_ns"
to_ns    = "window_to_ns"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Feed points on the M9 straps under each bump pad, as flow/bumps.tcl writes
# them from the floorplan (make bumps-check compares the two).
sources.VDD = [
    ["M9", 265.660,  10.000], ["M9", 260.660,  10.000], ["M9", 255.660,  10.000], ["M9", 165.660,  10.000],
    ["M9", 160.660,  10.000], ["M9", 155.660,  10.000], ["M9",  65.660,  10.000], ["M9",  60.660,  10.000],
    ["M9",  55.660,  10.000], ["M9", 215.660,  60.000], ["M9", 210.660,  60.000], ["M9", 205.660,  60.000],
    ["M9", 115.660,  60.000], ["M9", 110.660,  60.000], ["M9", 105.660,  60.000], ["M9",  15.660,  60.000],
    ["M9",  10.660,  60.000], ["M9",   5.660,  60.000], ["M9",  65.660, 110.000], ["M9",  60.660, 110.000],
    ["M9",  55.660, 110.000], ["M9", 115.660, 160.000], ["M9", 110.660, 160.000], ["M9", 105.660, 160.000],
    ["M9",  15.660, 160.000], ["M9",  10.660, 160.000], ["M9",   5.660, 160.000],
]
sources.VSS = [
    ["M9", 213.160,  10.000], ["M9", 208.160,  10.000], ["M9", 203.160,  10.000], ["M9", 113.160,  10.000],
    ["M9", 108.160,  10.000], ["M9", 103.160,  10.000], ["M9",  13.160,  10.000], ["M9",   8.160,  10.000],
    ["M9",   3.160,  10.000], ["M9", 263.160,  60.000], ["M9", 258.160,  60.000], ["M9", 253.160,  60.000],
    ["M9", 163.160,  60.000], ["M9", 158.160,  60.000], ["M9", 153.160,  60.000], ["M9",  63.160,  60.000],
    ["M9",  58.160,  60.000], ["M9",  53.160,  60.000], ["M9", 113.160, 110.000], ["M9", 108.160, 110.000],
    ["M9", 103.160, 110.000], ["M9",  13.160, 110.000], ["M9",   8.160, 110.000], ["M9",   3.160, 110.000],
    ["M9",  63.160, 160.000], ["M9",  58.160, 160.000], ["M9",  53.160, 160.000],
]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axis_tkeep[0]", "m_axis_tkeep[1]", "m_axis_tkeep[2]", "m_axis_tkeep[3]"]
reason = "every output beat keeps its low four bytes, all ones or 0x000F on a CRC result"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awprot", "s_axil_arprot"]
reason = "accesses are 32 bits and aligned, so the two low address bits are ignored, and so is the protection type"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped after the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

# The derivative's outline: the die's bounding box may not grow.
[[goal]]
figure = "die_width_um"
max    = 269.568

[[goal]]
figure = "die_height_um"
max    = 168.48

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# Program memory reads of one-step loops, counted by a counter bound into
# the macro. Sign-off runs it under coverage and mutants only, so the
# project's checks run it as well (check-seq_loop).
[[extra_bench]]
top      = "bpe_seq_loop_tb"
files    = ["tests/eco/seq_loop_tb.sv"]
plusargs = ["+test=seq_loops"]
