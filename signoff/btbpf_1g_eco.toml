# ============================================================
# btbpf_1g_eco.toml : sign-off of the 1 GHz released layout
# ============================================================

include = ["signoff/btbpf_1g.limits.toml", "signoff/btbpf_common.toml"]

# The design file gives the core clock at 1.0 ns, as for the grade's flow layout.
design = "design_1g.json"

[files]
synth = "build/1g/synth/btbpf.v"
def   = "build/1g/trunk_redraw/btbpf.def"
gds   = "build/1g/trunk_redraw/btbpf.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/btbpf_1g.sdc", "constraints/btbpf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btbpf_1g.sdc", "constraints/btbpf.sdc"]

# ------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------

# The landing and redraw ECOs change wires and vias on the flow's routed layout. The
# redraw's first pass mirrors the one cell of its change list (eco/trunk_moves_1g.txt),
# and the second pass mirrors it back, so every cell stays where the flow placed it.
[frozen]
start  = "build/1g/final/btbpf.def"
keep   = ["netlist", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECOs that redraw clock trunk landings and route the moved nets again"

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
max    = 2.0
