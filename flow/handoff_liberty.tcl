# ============================================================
# handoff_liberty.tcl : timing view of the block at one corner
# ============================================================

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

set view_name [file rootname [file tail $::env(HANDOFF_LIBERTY)]]
write_timing_model -library_name $view_name -cell_name btbpf $::env(HANDOFF_LIBERTY)
