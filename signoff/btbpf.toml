# ============================================================
# btbpf.toml : sign-off configuration of block btbpf
# ============================================================

include  = "signoff/btbpf.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/synth/btbpf.v"
def   = "build/final/btbpf.def"
gds   = "build/final/btbpf.gds"

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/btbpf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btbpf.sdc"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops and the chains are stitched by location after the first placement"

# ------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------

# Scan ports carry a fifth of the core period in func and 2 ns in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.222]
output_ns = [0.0, 0.222]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Shift mode keeps the functional budgets of every other port.
[[timing.port]]
name      = "cmt*"
modes     = ["shift"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name      = ["miss_*", "fill*"]
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Every port is driven by a BUFx4 of the neighbour and sees 4 fF beyond its own wire.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4
