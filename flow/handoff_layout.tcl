# ============================================================
# handoff_layout.tcl : block abstract and final netlist
# ============================================================

read_db $::env(FINAL_ODB)

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

# The reserved M7 groups are routing obstructions of this block, and the abstract would
# carry them as its own, closing the groups to the core's routes. They are removed first.
source $::env(RULES_TCL)
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] eq "NULL"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# The chip routes over the block only in the reserved groups, so the core area is closed
# on M1 to M6 and on M7 between the groups. Grown shapes alone would leave gaps between
# the block's own wires.
set tech [ord::get_db_tech]
set core [$block getCoreArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$core xMin] [$core yMin] [$core xMax] [$core yMax]
}
set m7 [$tech findLayer $rules_reserved_layer]
set open_from [$core xMin]
foreach group $rules_reserved_groups {
    set group_low  [ord::microns_to_dbu [lindex $group 2]]
    set group_high [ord::microns_to_dbu [lindex $group 3]]
    odb::dbObstruction_create $block $m7 $open_from [$core yMin] $group_low [$core yMax]
    set open_from $group_high
}
odb::dbObstruction_create $block $m7 $open_from [$core yMin] [$core xMax] [$core yMax]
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
