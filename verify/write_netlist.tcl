# ============================================================
# write_netlist.tcl : Verilog netlist of a placed database
# ============================================================

read_db $::env(VERIFY_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(VERIFY_NETLIST)
