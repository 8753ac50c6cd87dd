# ============================================================
# trunk_rows_compact.tcl : stuck trunk cells to nearby rows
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
