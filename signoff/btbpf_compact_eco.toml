# ============================================================
# btbpf_compact_eco.toml : sign-off of the short strip's released layout
# ============================================================

include = ["signoff/btbpf_compact.limits.toml", "signoff/btbpf_common.toml"]

# The derivative runs at 900 MHz, and its design file names the derivative's flow settings.
design = "design_compact.json"

[files]
synth = "build/compact/synth/btbpf.v"
def   = "build/compact/trunk_redraw/btbpf.def"
gds   = "build/compact/trunk_redraw/btbpf.gds"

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
# Frozen start
# ------------------------------------------------------------

# The landing and redraw ECOs change wires and vias only, on the flow's routed layout. The
# redraw's change lists (eco/trunk_moves_compact.txt and trunk_moves_compact_again.txt)
# name no cell to move, so the table has no exception.
[frozen]
start  = "build/compact/final/btbpf.def"
keep   = ["netlist", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECOs that redraw and bridge clock trunk landings within the access rule and route the moved nets again"

# ------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------

# No logic cell is added, removed or resized, and no cell moves, as the change list gives.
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
max    = 2.0
