# ============================================================
# handoff_spef.tcl : parasitics of the final layout per corner
# ============================================================

read_db $::env(FINAL_ODB)

# The kit has one set of extraction rules, so each corner's file holds the same parasitics.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
    write_spef $::env(HANDOFF_DIR)/btbpf_$corner.spef
}
