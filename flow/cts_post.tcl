# ============================================================
# cts_post.tcl : port budgets on the built tree, then repair
# ============================================================

# The port delays count from the mean register clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(BTBPF_SDC)
estimate_parasitics -placement

repair_timing_helper

source $::env(BTBPF_ROOT)/flow/padding.tcl
source $::env(BTBPF_ROOT)/flow/trunk_pin_clearance.tcl
detailed_placement
check_placement -verbose
