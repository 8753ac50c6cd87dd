# ============================================================
# btbpf_eco.toml : sign-off of the trunk landing ECO
# ============================================================

include = ["signoff/btbpf.limits.toml", "signoff/btbpf_common.toml", "signoff/btbpf_900.toml"]

[files]
synth = "build/synth/btbpf.v"
def   = "build/eco/btbpf.def"
gds   = "build/eco/btbpf.gds"

# ------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------

# The ECO changes wires and vias only, on the routed layout of release 1.0.
[frozen]
start  = "build/final/btbpf.def"
keep   = ["netlist", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECO that redraws clock trunk landings and routes the moved nets again"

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

# Timing and drop held as in release 1.0
[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "ir_drop_pct"
max    = 3.0
