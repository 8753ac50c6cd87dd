# ============================================================
# cts_post_compact.tcl : tree repair of the derivative
# ============================================================

# The steps of cts_post.tcl, with stuck trunk cells moved to nearby rows before the last
# legalization.
set ::clock_tree_built 1
source $::env(BTBPF_SDC)
estimate_parasitics -placement

repair_timing_helper -setup

# Hold repair
# The platform's dont-use list bars the HB delay cells with every *xp* cell. They are
# allowed for this repair only, where they need about a fifth fewer cells than buffers.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells

source $::env(BTBPF_ROOT)/flow/padding.tcl
source $::env(BTBPF_ROOT)/flow/trunk_pin_clearance.tcl
source $::env(BTBPF_ROOT)/flow/trunk_rows_compact.tcl
detailed_placement
check_placement -verbose
