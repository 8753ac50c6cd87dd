# ============================================================
# pins.tcl : port edges and layers
# ============================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc ports_like {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    if {![llength $found]} { error "pins.tcl: no port matches $patterns" }
    return $found
}

# ------------------------------------------------------------
# Middle of the strip
# ------------------------------------------------------------

set channel [expr {$::env(MACRO_CHANNEL)}]
set history [[ord::get_db] findMaster fakeram_256x64]
set index   [[ord::get_db] findMaster fakeram7_256x34]
set history_width [ord::dbu_to_microns [$history getWidth]]
set index_width   [ord::dbu_to_microns [$index getWidth]]
set field_width   [expr {2 * (2 * $history_width + $channel)}]

# Port pins stay a channel width clear of the SRAM columns
set middle_low  [expr {[ord::dbu_to_microns [$core xMin]] + $field_width + 2 * $index_width + 2 * $channel}]
set middle_high [expr {[ord::dbu_to_microns [$core xMax]] - $field_width - $channel}]

# ------------------------------------------------------------
# Clock pins on M6
# ------------------------------------------------------------

# Each clock trunk starts at its pin, so clk and pclk sit on M6 at mid-height of the west edge.
set middle_y [expr {([ord::dbu_to_microns [$die yMin]] + [ord::dbu_to_microns [$die yMax]]) / 2}]
place_pin -pin_name clk  -layer M6 -location [list 0 $middle_y] -force_to_die_boundary
place_pin -pin_name pclk -layer M6 -location [list 0 [expr {$middle_y - 2.048}]] -force_to_die_boundary

# ------------------------------------------------------------
# Edges
# ------------------------------------------------------------

set_io_pin_constraint -region top:$middle_low-$middle_high    -pin_names [ports_like {miss_* fill*}]
set_io_pin_constraint -region bottom:$middle_low-$middle_high -pin_names [ports_like {cmt*}]
set_io_pin_constraint -region left:*                          -pin_names [ports_like {apb_* rst_n presetn scan_*}]
