# ============================================================
# btbpf_1g_tt.toml : 1 GHz power and drop at TT
# ============================================================

# The grade's locked limits fix the power corner at SS. Chip integration also needs the
# power at TT, so this configuration repeats the grade's clocks, SRAM power and drop limit
# with the corner at TT, for its power and ir checks only. It signs nothing off.
include = ["signoff/btbpf_common.toml"]
kind    = "block"
kit     = "asap7"
design  = "design_1g.json"

[files]
synth = "build/1g/synth/btbpf.v"
def   = "build/1g/trunk_redraw/btbpf.def"
gds   = "build/1g/trunk_redraw/btbpf.gds"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner                   = "TT"
macro_mw.fakeram_256x64  = 2.78
macro_mw.fakeram7_256x34 = 1.67

# ------------------------------------------------------------
# Clocks and modes
# ------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[mode]]
name = "func"
sdc  = ["constraints/btbpf_1g.sdc", "constraints/btbpf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btbpf_1g.sdc", "constraints/btbpf.sdc"]
