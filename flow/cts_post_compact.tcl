# ============================================================
# cts_post_compact.tcl : tree repair of the derivative
# ============================================================

# The steps of cts_post.tcl, with stuck trunk cells moved to nearby rows before the last
# legalization.
set ::clock_tree_built 1
source $::env(BTBPF_SDC)
estimate_parasitics -placement

repair_timing_helper

source $::env(BTBPF_ROOT)/flow/padding.tcl
source $::env(BTBPF_ROOT)/flow/trunk_pin_clearance.tcl
source $::env(BTBPF_ROOT)/flow/trunk_rows_compact.tcl
detailed_placement
check_placement -verbose
