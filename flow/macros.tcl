# ============================================================
# macros.tcl : SRAM columns, history fields and index ways
# ============================================================

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set channel [ord::microns_to_dbu $::env(MACRO_CHANNEL)]
set gap     [ord::microns_to_dbu $::env(MACRO_STACK_GAP)]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set history [macros_of fakeram_256x64]
set index   [macros_of fakeram7_256x34]
if {[llength $history] != 16 || [llength $index] != 4} {
    error "macros.tcl: expected 16 history banks and 4 index ways, found [llength $history] and [llength $index]"
}

# ------------------------------------------------------------
# Column pairs
# ------------------------------------------------------------

# Macros stand two to a column, flush with the south core edge. In each column pair the
# west column is mirrored, so both face their pins (west edge, M4) across the channel.
proc place_field {macros x_start y_start channel gap} {
    set master [[lindex $macros 0] getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    for {set position 0} {$position < [llength $macros]} {incr position} {
        set inst   [lindex $macros $position]
        set column [expr {$position / 2}]
        set row    [expr {$position % 2}]
        set pair   [expr {$column / 2}]
        set x      [expr {$x_start + $pair * (2 * $width + $channel) + ($column % 2) * ($width + $channel)}]
        set y      [expr {$y_start + $row * ($height + $gap)}]
        set orient [expr {$column % 2 ? "R0" : "MY"}]
        place_macro -macro_name [$inst getName] -orientation $orient -exact \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        $inst setPlacementStatus FIRM
    }
    return [expr {$x_start + ([llength $macros] / 4) * (2 * $width + $channel)}]
}

# ------------------------------------------------------------
# Fields
# ------------------------------------------------------------

set history_west [lrange $history 0 7]
set history_east [lrange $history 8 15]
set field_width  [expr {2 * (2 * [[[lindex $history 0] getMaster] getWidth] + $channel)}]

set index_start [place_field $history_west [$core xMin] [$core yMin] $channel $gap]
set logic_start [place_field $index $index_start [$core yMin] $channel $gap]
place_field $history_east [expr {[$core xMax] - $field_width}] [$core yMin] $channel $gap

puts "macros: west field and index end at [ord::dbu_to_microns $logic_start] um, east field starts at [ord::dbu_to_microns [expr {[$core xMax] - $field_width}]] um"
