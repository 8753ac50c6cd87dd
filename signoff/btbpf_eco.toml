# ============================================================
# btbpf_eco.toml : sign-off of the 900 MHz released layout
# ============================================================

include = ["signoff/btbpf.limits.toml", "signoff/btbpf_common.toml", "signoff/btbpf_900.toml"]

[files]
synth = "build/synth/btbpf.v"
def   = "build/trunk_redraw/btbpf.def"
gds   = "build/trunk_redraw/btbpf.gds"

# ------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------

# The landing and redraw ECOs change wires and vias only, on the flow's routed layout.
[frozen]
start  = "build/final/btbpf.def"
keep   = ["netlist", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECOs that redraw and bridge clock trunk landings and route the moved nets again"

# ------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------

# No cell is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Nets routed again, recorded
[[goal]]
figure = "nets_rerouted"

# Timing and drop held as in the flow layout
[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "ir_drop_pct"
max    = 3.0
