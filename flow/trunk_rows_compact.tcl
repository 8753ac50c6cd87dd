# ============================================================
# trunk_rows_compact.tcl : trunk cell moves of the derivative
# ============================================================

# In the derivative's denser middle a few trunk cells find no free spot along their own row
# clear of the M5 straps, and their pins then stay under a strap. Such a cell tries the rows
# two and four above and below, where it keeps its orientation, at the same shifts along the
# row. It runs after trunk_pin_clearance.tcl, in the same scope.
set row_step  [[[lindex [$block getRows] 0] getSite] getHeight]
set row_moved {}
foreach name $stuck {
    set inst   [$block findInst $name]
    set iterms [dict get $trunk_cells $name]
    lassign [$inst getLocation] x y
    set old_bottom [[$inst getBBox] yMin]
    set placed 0
    foreach rows {2 -2 4 -4} {
        for {set step 0} {$step <= 60 && !$placed} {incr step} {
            foreach shift [lsort -unique [list [expr {-$step * $site}] [expr {$step * $site}]]] {
                $inst setLocation [expr {$x + $shift}] [expr {$y + $rows * $row_step}]
                if {[cell_clear $name $iterms 0] && [spot_free $inst 0]} {
                    set placed 1
                    break
                }
            }
        }
        if {$placed} break
    }
    if {!$placed} {
        $inst setLocation $x $y
        continue
    }

    # The cell leaves its old row in the list of taken spots and joins the new one.
    set row_cells [dict get $taken $old_bottom]
    set index     [lsearch -index 2 -exact $row_cells $name]
    dict set taken $old_bottom [lreplace $row_cells $index $index]
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] $name]
    $inst setPlacementStatus FIRM
    lappend row_moved $name
}
puts "trunk rows: [llength $row_moved] of [llength $stuck] stuck trunk cells moved to a nearby row: [lrange $row_moved 0 9]"

# ------------------------------------------------------------
# Sibling buffers
# ------------------------------------------------------------

# Two loads of one trunk net with narrow input pins, stacked in rows less than two rows
# apart, put their inputs and both outputs on the same few M5 columns, and the landings of
# the three nets then meet on M6. The narrower cell moves along its row until its trunk pins
# keep the wired-pin distance from the other's. Loads side by side in one row are left, as
# their landings spread along the row.
global sibling_pins
set sibling_pins {}
foreach net_name [dict keys $trunk_nets] {
    set loads {}
    foreach iterm [[$block findNet $net_name] getITerms] {
        if {![$iterm isInputSignal] || ![dict exists $trunk_cells [[$iterm getInst] getName]]} continue
        set box [$iterm getBBox]
        if {[$box xMax] - [$box xMin] >= $near_gap} continue
        lappend loads [[$iterm getInst] getName]
    }
    foreach first $loads {
        foreach second $loads {
            if {$first eq $second} continue
            foreach own [dict get $trunk_cells $first] {
                foreach other [dict get $trunk_cells $second] {
                    dict lappend sibling_pins $first [list $own $other]
                }
            }
        }
    }
}

proc siblings_clear {name shift} {
    global sibling_pins near_rows near_gap
    if {![dict exists $sibling_pins $name]} { return 1 }
    foreach pair [dict get $sibling_pins $name] {
        lassign $pair own other
        set own_box   [$own getBBox]
        set other_box [$other getBBox]
        set dx [expr {max([$other_box xMin] - [$own_box xMax] - $shift, [$own_box xMin] + $shift - [$other_box xMax])}]
        set dy [expr {max([$other_box yMin] - [$own_box yMax], [$own_box yMin] - [$other_box yMax])}]
        if {$dy >= 0 && $dy < $near_rows && $dx < $near_gap} { return 0 }
    }
    return 1
}

set sibling_moved {}
foreach name [lsort -command by_width [dict keys $sibling_pins]] {
    if {[siblings_clear $name 0]} continue
    set inst   [$block findInst $name]
    set iterms [dict get $trunk_cells $name]
    set shift  ""
    for {set step 1} {$step <= 60 && $shift eq ""} {incr step} {
        foreach candidate [list [expr {-$step * $site}] [expr {$step * $site}]] {
            if {[siblings_clear $name $candidate] && [cell_clear $name $iterms $candidate] && [spot_free $inst $candidate]} {
                set shift $candidate
                break
            }
        }
    }
    if {$shift eq ""} continue
    set box       [$inst getBBox]
    set row_cells [dict get $taken [$box yMin]]
    set index     [lsearch -index 2 -exact $row_cells $name]
    dict set taken [$box yMin] [lreplace $row_cells $index $index \
        [list [expr {[$box xMin] + $shift}] [expr {[$box xMax] + $shift}] $name]]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    lappend sibling_moved $name
}
puts "trunk siblings: [dict size $sibling_pins] trunk cells with narrow inputs on a shared net, [llength $sibling_moved] moved clear of each other: [lrange $sibling_moved 0 9]"
