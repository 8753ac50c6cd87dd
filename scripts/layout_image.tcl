# ============================================================
# layout_image.tcl : README picture of the routed layout
# ============================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
source $::env(RULES_TCL)
foreach library $rules_liberty {
    read_liberty $library
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]

# ------------------------------------------------------------
# Display
# ------------------------------------------------------------

# Wires are left out but for the clock trunks, and M7 stays on for the reserved groups.
gui::set_display_controls "Layers/*"                     visible false
gui::set_display_controls "Layers/$rules_reserved_layer" visible true
gui::set_display_controls "Nets/*"                       visible false
gui::set_display_controls "Instances/StdCells/*"         visible false
gui::set_display_controls "Instances/Physical/*"         visible false
gui::set_display_controls "Misc/Instances/Names"         visible false
gui::set_display_controls "Blockages/Placement"          visible false
gui::set_display_controls "Blockages/Routing"            visible true

# Highlight groups
set macro_group 7
set cell_group  5
set trunk_group 1

# ------------------------------------------------------------
# Reserved M7 groups
# ------------------------------------------------------------

# The groups are drawn from the rules as obstructions over the die height, in place of the
# obstructions that the layout carries on that layer.
set reserved_layer [[ord::get_db_tech] findLayer $rules_reserved_layer]
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $reserved_layer} {
        odb::dbObstruction_destroy $obstruction
    }
}
foreach group $rules_reserved_groups {
    lassign $group first_track last_track x_low x_high
    odb::dbObstruction_create $block $reserved_layer [expr {round($x_low * $dbu)}] [$die yMin] \
        [expr {round($x_high * $dbu)}] [$die yMax]
}

# ------------------------------------------------------------
# Macros and standard cells
# ------------------------------------------------------------

# The cell outlines drawn at this scale merge into a light grey that hides the trunks, so
# the logic cells are shown as a dark highlight instead. Fill, decap and tap cells have
# supply pins only and are left out.
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        gui::highlight_inst [$inst getName] $macro_group
        continue
    }
    if {![dict exists $physical_only [$master getName]]} {
        set supply_only 1
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set supply_only 0
                break
            }
        }
        dict set physical_only [$master getName] $supply_only
    }
    if {![dict get $physical_only [$master getName]]} {
        gui::highlight_inst [$inst getName] $cell_group
    }
}

# ------------------------------------------------------------
# Clock trunks
# ------------------------------------------------------------

# A clock net is trunk when none of its loads is a register clock pin or a macro.
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master      [[$iterm getInst] getMaster]
        set library_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
        if {[$master isBlock] || ($library_pin ne "" && [get_property $library_pin is_register_clock])} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        gui::highlight_net [$net getName] $trunk_group
        incr trunk_nets
    }
}

# ------------------------------------------------------------
# Labels
# ------------------------------------------------------------

# Each long-edge label stands over the middle of the pins on that edge.
proc edge_middle {y} {
    set low  ""
    set high ""
    foreach bterm [[ord::get_db_block] getBTerms] {
        set box [$bterm getBBox]
        if {[$box yMin] > $y || [$box yMax] < $y} continue
        if {$low eq ""  || [$box xMin] < $low}  { set low [$box xMin] }
        if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
    }
    if {$low eq ""} { error "layout_image: no pin on the edge at y = $y" }
    return [ord::dbu_to_microns [expr {($low + $high) / 2}]]
}

set margin    7.0
set above     [expr {$die_y + $margin / 2}]
set below     [expr {-$margin / 2}]
set text_size 14

add_label -position [list [edge_middle [$die yMax]] $above] -anchor center -color white -size $text_size \
    "north edge: BTB (miss port, fill lanes)"
add_label -position [list [edge_middle [$die yMin]] $below] -anchor center -color white -size $text_size \
    "south edge: back end (commit lanes)"
add_label -position [list 0 $above] -anchor "left center" -color white -size $text_size \
    "west edge: clocks, resets, APB, scan"

# Legend, east of the south label on the long strip. The short strip has no room there, so
# its legend stands west of the south label.
set legend {
    {268 "#8080ff" "SRAM macros"}
    {306 "#40c040" "cells"}
    {323 yellow    "clock trunks"}
    {358 "#c060a0" "reserved M7"}
}
set legend_shift [expr {$die_x >= 390.0 ? 0.0 : -268.0}]
foreach entry $legend {
    lassign $entry x color text
    add_label -position [list [expr {$x + $legend_shift}] $below] -anchor "left center" -color $color -size $text_size $text
}

# ------------------------------------------------------------
# Image
# ------------------------------------------------------------

# The viewer draws nothing offscreen unless it is given the area.
file delete -force $::env(LAYOUT_IMAGE)
save_image -area [list -2 -$margin [expr {$die_x + 2}] [expr {$die_y + $margin}]] -width $::env(IMAGE_WIDTH) \
    $::env(LAYOUT_IMAGE)

# With the GUI running, exit returns 0 whatever its argument, so a failure is raised as an
# error, which ends the session with 1.
if {![file exists $::env(LAYOUT_IMAGE)]} {
    error "layout_image: FAIL, no image written to $::env(LAYOUT_IMAGE)"
}
puts "layout_image: [llength $rules_reserved_groups] reserved groups, $trunk_nets clock trunk nets, $::env(LAYOUT_IMAGE)"
