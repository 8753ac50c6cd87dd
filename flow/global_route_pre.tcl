# ============================================================
# global_route_pre.tcl : trunk layers and padding before routing
# ============================================================

source $::env(RULES_TCL)
source $::env(BTBPF_ROOT)/flow/padding.tcl

# ------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------

# The router gives the clock range to clock nets that reach no register or macro clock pin,
# which are the trunk, and routes the leaf nets on the signal range.
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  [lindex $rules_clock_layers 0]-[lindex $rules_clock_layers end]

# ------------------------------------------------------------
# Trunk nets by name
# ------------------------------------------------------------

if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
    source $::env(CLOCK_TRUNK_TCL)
}
