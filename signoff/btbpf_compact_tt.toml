# ============================================================
# btbpf_compact_tt.toml : derivative power and drop at TT
# ============================================================

# The derivative's locked limits fix the power corner at SS. Chip integration also needs the
# power at TT, so this configuration repeats its clocks, SRAM power and drop limit
# with the corner at TT, for its power and ir checks only. It signs nothing off.
include = ["signoff/btbpf_common.toml"]
kind    = "block"
kit     = "asap7"
design  = "design_compact.json"

[files]
synth = "build/compact/synth/btbpf.v"
def   = "build/compact/trunk_redraw/btbpf.def"
gds   = "build/compact/trunk_redraw/btbpf.gds"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
corner                   = "TT"
macro_mw.fakeram_256x64  = 2.5
macro_mw.fakeram7_256x34 = 1.5

# ------------------------------------------------------------
# Clocks and modes
# ------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111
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
sdc  = ["constraints/btbpf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btbpf.sdc"]
