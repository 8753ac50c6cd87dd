# ============================================================
# handoff_sdc.tcl : constraints of one mode on the final tree
# ============================================================

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# Port delays count from the mean register clock arrival of the built tree, which the
# written file names as a reference pin.
set ::clock_tree_built 1
source $::env(BTBPF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
