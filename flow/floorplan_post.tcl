# ============================================================
# floorplan_post.tcl : reserved M7 obstructions and scan swap
# ============================================================

source $::env(RULES_TCL)

# ------------------------------------------------------------
# Reserved M7 track groups
# ------------------------------------------------------------

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer $rules_reserved_layer]
set die   [$block getDieArea]
foreach group $rules_reserved_groups {
    lassign $group first_track last_track x_low x_high
    odb::dbObstruction_create $block $layer \
        [ord::microns_to_dbu $x_low] [$die yMin] [ord::microns_to_dbu $x_high] [$die yMax]
}
puts "reserved M7 groups: [llength $rules_reserved_groups] obstructions"

# ------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------

if {[file exists $::env(SCAN_SWAP_TCL)]} {
    source $::env(SCAN_SWAP_TCL)
} else {
    puts "scan swap: $::env(SCAN_SWAP_TCL) not present, flops left as synthesized"
}
