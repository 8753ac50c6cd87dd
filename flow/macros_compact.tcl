# ============================================================
# macros_compact.tcl : SRAM columns with channels of their own
# ============================================================

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set gap      [ord::microns_to_dbu $::env(MACRO_STACK_GAP)]
set channels [lmap width $::env(MACRO_CHANNELS) {ord::microns_to_dbu $width}]
if {[llength $channels] != 5} {
    error "macros_compact.tcl: MACRO_CHANNELS gives [llength $channels] widths instead of 5"
}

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
    error "macros_compact.tcl: expected 16 history banks and 4 index ways, found [llength $history] and [llength $index]"
}

# ------------------------------------------------------------
# Column pairs
# ------------------------------------------------------------

# Four macros make a pair of columns, flush with the south core edge. The west column is
# mirrored, so both face their pins (west edge, M4) across the pair's channel.
proc place_pair {macros x channel gap} {
    set master [[lindex $macros 0] getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    set y      [[[ord::get_db_block] getCoreArea] yMin]
    foreach inst $macros position {0 1 2 3} {
        set column [expr {$position / 2}]
        set row    [expr {$position % 2}]
        set left   [expr {$x + $column * ($width + $channel)}]
        set bottom [expr {$y + $row * ($height + $gap)}]
        place_macro -macro_name [$inst getName] -orientation [expr {$column ? "R0" : "MY"}] -exact \
            -location [list [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom]]
        $inst setPlacementStatus FIRM
    }
    return [expr {$x + 2 * $width + $channel}]
}

# ------------------------------------------------------------
# Fields
# ------------------------------------------------------------

set x [$core xMin]
set x [place_pair [lrange $history 0 3] $x [lindex $channels 0] $gap]
set x [place_pair [lrange $history 4 7] $x [lindex $channels 1] $gap]
set logic_start [place_pair $index $x [lindex $channels 2] $gap]

set history_width [[[lindex $history 0] getMaster] getWidth]
set east_width    [expr {4 * $history_width + [lindex $channels 3] + [lindex $channels 4]}]
set x [expr {[$core xMax] - $east_width}]
set logic_end $x
set x [place_pair [lrange $history 8 11] $x [lindex $channels 3] $gap]
place_pair [lrange $history 12 15] $x [lindex $channels 4] $gap

puts "macros: middle from [ord::dbu_to_microns $logic_start] to [ord::dbu_to_microns $logic_end] um"
