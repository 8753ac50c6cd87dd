# ============================================================
# final_def.tcl : final layout written as DEF
# ============================================================

read_db $::env(FINAL_ODB)
write_def $::env(FINAL_DEF)
