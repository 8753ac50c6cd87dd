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
