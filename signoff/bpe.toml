# ============================================================================
# bpe.toml   Sign-off configuration of the bpe block
# ============================================================================

include = "signoff/bpe.limits.toml"
design  = "design.json"

# Layouts reach sign-off as DEF, written by the final stage of the flow.
[files]
synth = "build/bpe/synth/bpe.v"
def   = "build/bpe/db/final.def"
gds   = "build/bpe/db/final.gds"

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

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x128"

# The kit ships only an empty stub of this memory.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped after the floorplan and the chains stitched after global placement"
