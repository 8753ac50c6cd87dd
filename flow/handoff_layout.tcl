# ============================================================
# handoff_layout.tcl : block abstract and final netlist
# ============================================================

read_db $::env(FINAL_ODB)

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

# The reserved M7 groups are routing obstructions of this block, and the abstract would
# carry them as its own, closing the groups to the core's routes. They are removed first,
# and shapes are grown only to merge, not to fill whole layers.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[$obstruction getInstance] eq "NULL"} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef $::env(HANDOFF_LEF)

# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

# Fill, decap and tap cells have supply pins only and stay out of the netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {!$signal_pins} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
