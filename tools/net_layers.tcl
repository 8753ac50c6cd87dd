# ============================================================
# net_layers.tcl : named nets held to one layer in laypnr
# ============================================================

set_net_routing -layers $held_layer [get_nets $held_nets]
puts "held to $held_layer: [llength $held_nets] nets"
