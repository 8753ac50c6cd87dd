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
# Trunk spacing rule
# ------------------------------------------------------------

# The tree builder gives its root nets double spacing on every layer, which pushes their
# pin landings off the tracks over the pins and onto M2 to M5. The same nets keep double
# spacing on the trunk layers only.
set block [ord::get_db_block]
set trunk_layers [lindex $rules_clock_layers 0]:[lindex $rules_clock_layers end]
create_ndr -name TRUNK_SPACING -width {*1} -spacing [list M1:M5 *1 $trunk_layers *2 M8:M9 *1]
set spaced_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    assign_ndr -ndr TRUNK_SPACING -net [$net getName]
    lappend spaced_nets [$net getName]
}
puts "trunk spacing: [llength $spaced_nets] nets double-spaced on $trunk_layers only"

# ------------------------------------------------------------
# Trunk nets by name
# ------------------------------------------------------------

if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
    source $::env(CLOCK_TRUNK_TCL)
}
