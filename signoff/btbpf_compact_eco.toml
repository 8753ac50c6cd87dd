# ============================================================
# btbpf_compact_eco.toml : sign-off of the short strip's redraw ECO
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

# Release 1.3.1 redraws trunk landings on the routed layout of release 1.3. Its change list
# (eco/trunk_moves_compact.txt) names no cell to move, so the table has no exception.
[frozen]
start  = "build/compact/trunk_eco/btbpf.def"
keep   = ["netlist", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECO that redraws clock trunk landings within the access rule and routes the moved nets again"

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

# The sign-off command counted 5 nets routed again in the ECO's first build (run 033). The
# bound leaves room for a few more near each of the three landings.
[[goal]]
figure = "nets_rerouted"
max    = 20

# Timing and drop held as in release 1.3
[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "ir_drop_pct"
max    = 2.0
