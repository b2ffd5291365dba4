# ============================================================================
# bpe_eco1.toml   Sign-off configuration of the bpe ECO
# ============================================================================

include = "signoff/bpe.limits.toml"
design  = "eco/design.json"

# Both clocks come from one source and every second clk edge meets an
# s_axil_aclk edge, so paths between them are timed as synchronous.
related_clocks = [["clk", "s_axil_aclk"]]

# The release build whose layout the ECO starts from can be given on the
# command line (-D release=...).
[vars]
build   = "build/bpe_eco1"
release = "build/bpe"

[files]
synth = "$build/synth/bpe.v"
def   = "$build/db/final.def"
gds   = "$build/db/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bpe_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/bpe_scan_shift.sdc"]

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

# Copies of the kit's views without power groups (make macro-views
# BUILD=build/bpe_eco1), as in the release configuration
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

# The full-load window of the workload run, as in the release configuration
[power]
workload = "test=workload"
from_ns  = "window_from_ns"
to_ns    = "window_to_ns"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Feed points on the M9 straps under each bump pad, from the release floorplan
sources.VDD = [
    ["M9", 255.660,  10.000], ["M9", 250.660,  10.000], ["M9", 245.660,  10.000], ["M9", 155.660,  10.000],
    ["M9", 150.660,  10.000], ["M9", 145.660,  10.000], ["M9",  55.660,  10.000], ["M9",  50.660,  10.000],
    ["M9",  45.660,  10.000], ["M9", 205.660,  60.000], ["M9", 200.660,  60.000], ["M9", 195.660,  60.000],
    ["M9", 105.660,  60.000], ["M9", 100.660,  60.000], ["M9",  95.660,  60.000], ["M9",  55.660, 110.000],
    ["M9",  50.660, 110.000], ["M9",  45.660, 110.000],
]
sources.VSS = [
    ["M9", 203.160,  10.000], ["M9", 198.160,  10.000], ["M9", 193.160,  10.000], ["M9", 103.160,  10.000],
    ["M9",  98.160,  10.000], ["M9",  93.160,  10.000], ["M9", 253.160,  60.000], ["M9", 248.160,  60.000],
    ["M9", 243.160,  60.000], ["M9", 153.160,  60.000], ["M9", 148.160,  60.000], ["M9", 143.160,  60.000],
    ["M9",  53.160,  60.000], ["M9",  48.160,  60.000], ["M9",  43.160,  60.000], ["M9", 103.160, 110.000],
    ["M9",  98.160, 110.000], ["M9",  93.160, 110.000],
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
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO keeps every cell of the release in place, with its ports, outline
# and clock tree, to which only the registers listed below are added. Fill
# and decap are not frozen cells, and an entry of except that matches no
# change fails, so the fill that the new cells replace beside the sequencer
# is not listed (make eco-layout writes its names).
[frozen]
start  = "$release/db/final.def"
keep   = ["placement", "pins", "outline", "clock_tree"]
except = [
    "u_seq.hold_word[54]*", "u_seq.hold_word[55]*", "u_seq.hold_word[56]*",
    "u_seq.hold_word[57]*", "u_seq.hold_word[58]*", "u_seq.hold_word[59]*",
]
reason = "the held word's REPEAT field (hold_word[59:54]) had no register, since the release never read it, so the ECO adds six flip-flops on the hold_word clock net"

# The budget of the specification, section 11
[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "cells_moved"
max    = 0

# The router moves some neighbouring wires aside as well, so the rerouted
# nets are recorded without a bound.
[[goal]]
figure = "nets_rerouted"

# ----------------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------------

# The die's bounding box of the RTL freeze may not grow.
[[goal]]
figure = "die_width_um"
max    = 258.768

[[goal]]
figure = "die_height_um"
max    = 162.0

# ----------------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------------

# Program memory reads of one-step loops, counted by a counter bound into
# the macro
[[extra_bench]]
top      = "bpe_seq_loop_tb"
files    = ["tests/eco/seq_loop_tb.sv"]
plusargs = ["+test=seq_loops"]
