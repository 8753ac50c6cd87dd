# ============================================================
# global_route_pre.tcl : trunk layers and padding before routing
# ============================================================

source $::env(RULES_TCL)
source $::env(BTBPF_ROOT)/flow/padding.tcl

# Clock nets that reach no register or macro pin are the trunk, held to the rule's layers.
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock  [lindex $rules_clock_layers 0]-[lindex $rules_clock_layers end]
