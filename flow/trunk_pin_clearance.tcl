# ============================================================
# trunk_pin_clearance.tcl : trunk cell pins clear of M5 straps
# ============================================================

# A trunk pin under an M5 strap has no M5 track above it, so the router walks its via stack
# out past the strap on M2 or M4, which the trunk rule counts as wire off M6 and M7. Each
# trunk cell with such a pin moves along its row by whole sites until every trunk pin keeps
# a free stretch of M5 tracks over it.
#
# Two more layouts leave trunk wire below M6 at a pin, and are also kept out here:
# - A cell's output net takes the M6 track over its own input pin when its loads lie on
#   the input pin's side, so the input's M5 landing drops from a track above or below the
#   pin. Each trunk cell is mirrored where that turns its input pin toward the rest of its
#   input net and its output pin toward its loads.
# - A driver's output pin and a load's input pin of one trunk net that lie a row or two
#   apart, one above the other, are linked straight on M2 or M3. The cell moves along its
#   row until its pins keep a clear distance from the pins they are wired to.

# The flow sources this inside a procedure, so what the procedures below share is global.
global block straps strap_margin m5_pitch taken partners near_rows near_gap

set block    [ord::get_db_block]
set m5       [[ord::get_db_tech] findLayer M5]
set m5_pitch [$m5 getPitch]

# M5 straps
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Trunk nets
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set library_pin [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
        if {[[[$iterm getInst] getMaster] isBlock] || ($library_pin ne "" && [get_property $library_pin is_register_clock])} {
            set leaf 1
            break
        }
    }
    if {!$leaf} { dict set trunk_nets [$net getName] 1 }
}

# Trunk cells and their trunk pins
set trunk_cells {}
foreach name [dict keys $trunk_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        dict lappend trunk_cells [$inst getName] $iterm
    }
}

# ------------------------------------------------------------
# Orientation
# ------------------------------------------------------------

proc pin_center {object} {
    set box [$object getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

# Share of the points that lie beyond the pin at x, on the side given by sign.
proc share_beyond {points x sign} {
    if {![llength $points]} { return 0.0 }
    set beyond 0
    foreach point $points {
        if {($point - $x) * $sign > 0} { incr beyond }
    }
    return [expr {double($beyond) / [llength $points]}]
}

# A wire on M6 that leaves a pin toward pins beyond the cell's other pin passes over that
# pin. The cost of a placement is the share of the output's loads beyond the input pin and
# the share of the input net's other pins beyond the output pin, and a mirror is kept only
# where it lowers that cost.
set mirror {R0 MY MY R0 MX R180 R180 MX}
set mirrored 0
dict for {name iterms} $trunk_cells {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set input  ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal] && [dict exists $trunk_nets [[$iterm getNet] getName]]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$input eq "" || $output eq ""} continue
    set sources {}
    foreach iterm [[$input getNet] getITerms] {
        if {$iterm ne $input} { lappend sources [pin_center $iterm] }
    }
    foreach bterm [[$input getNet] getBTerms] { lappend sources [pin_center $bterm] }
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} { lappend loads [pin_center $iterm] }
    }
    set box    [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set in_x   [pin_center $input]
    set out_x  [pin_center $output]
    if {$in_x == $out_x} continue
    set side   [expr {$in_x < $out_x ? -1 : 1}]
    set cost   [expr {[share_beyond $loads $in_x $side] + [share_beyond $sources $out_x [expr {-$side}]]}]
    set cost_mirrored [expr {[share_beyond $loads [expr {2 * $middle - $in_x}] [expr {-$side}]] \
        + [share_beyond $sources [expr {2 * $middle - $out_x}] $side]}]
    if {$cost_mirrored >= $cost} continue
    set location [$inst getLocation]
    $inst setOrient [dict get $mirror [$inst getOrient]]
    $inst setLocation {*}$location
    incr mirrored
}

# ------------------------------------------------------------
# Pins wired to each other
# ------------------------------------------------------------

# The pins of other cells that each trunk pin is wired to on its trunk net: the loads of a
# driver's output, and the driver of a load's input.
set partners {}
foreach name [dict keys $trunk_nets] {
    set net    [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || [$iterm getInst] eq [$driver getInst]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} continue
        dict lappend partners [[$driver getInst] getName] [list $driver $iterm]
        dict lappend partners [[$iterm getInst] getName] [list $iterm $driver]
    }
}

# Pins less than two rows apart vertically keep this far apart along the rows. The pairs
# that the router linked below M6 stood up to 0.08 um apart along the rows and 0.41 um
# across, and at 1 um along the rows none of them was linked so.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set near_rows  [expr {2 * $row_height}]
set near_gap   [expr {round(1.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]

proc partners_clear {name shift} {
    global partners near_rows near_gap
    if {![dict exists $partners $name]} { return 1 }
    foreach pair [dict get $partners $name] {
        lassign $pair own other
        set own_box   [$own getBBox]
        set other_box [$other getBBox]
        set dx [expr {max([$other_box xMin] - [$own_box xMax] - $shift, [$own_box xMin] + $shift - [$other_box xMax])}]
        set dy [expr {max([$other_box yMin] - [$own_box yMax], [$own_box yMin] - [$other_box yMax])}]
        if {$dy < $near_rows && $dx < $near_gap} { return 0 }
    }
    return 1
}

# ------------------------------------------------------------
# Strap clearance
# ------------------------------------------------------------

# The access via stack needs its M5 landing within one M5 pitch of the pin, and the router
# may take any part of a wide pin, so the whole pin keeps one pitch from the strap spacing.
set strap_margin $m5_pitch

proc pin_clear {xl yl xh yh} {
    global straps strap_margin m5_pitch
    foreach strap $straps {
        lassign $strap sxl syl sxh syh
        if {$syh < $yl || $syl > $yh} continue
        if {$xl - $m5_pitch < $sxh + $strap_margin && $xh + $m5_pitch > $sxl - $strap_margin} {
            return 0
        }
    }
    return 1
}

proc cell_clear {name iterms shift} {
    if {![partners_clear $name $shift]} { return 0 }
    foreach iterm $iterms {
        set box [$iterm getBBox]
        if {![pin_clear [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]} {
            return 0
        }
    }
    return 1
}

# Fixed cells and the other trunk cells, by row
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![dict exists $trunk_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

proc spot_free {inst shift} {
    global taken block
    set box  [$inst getBBox]
    set xl   [expr {[$box xMin] + $shift}]
    set xh   [expr {[$box xMax] + $shift}]
    set row_fits 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [$box yMin] && $xl >= [$row_box xMin] && $xh <= [$row_box xMax]} {
            set row_fits 1
            break
        }
    }
    if {!$row_fits || ![dict exists $taken [$box yMin]]} { return $row_fits }
    foreach cell [dict get $taken [$box yMin]] {
        lassign $cell cxl cxh name
        if {$name eq [$inst getName]} continue
        if {$xl < $cxh && $xh > $cxl} { return 0 }
    }
    return 1
}

# Moves
set site  [[[lindex [$block getRows] 0] getSite] getWidth]
set moved 0
set stuck {}
# Narrow cells go first, so that a buffer rather than the clock gate beside it moves.
proc by_width {a b} {
    global block
    return [expr {[[[$block findInst $a] getMaster] getWidth] - [[[$block findInst $b] getMaster] getWidth]}]
}

foreach name [lsort -command by_width [dict keys $trunk_cells]] {
    set iterms [dict get $trunk_cells $name]
    set inst [$block findInst $name]
    if {[cell_clear $name $iterms 0]} {
        $inst setPlacementStatus FIRM
        continue
    }
    set shift ""
    for {set step 1} {$step <= 60 && $shift eq ""} {incr step} {
        foreach candidate [list [expr {-$step * $site}] [expr {$step * $site}]] {
            if {[cell_clear $name $iterms $candidate] && [spot_free $inst $candidate]} {
                set shift $candidate
                break
            }
        }
    }
    if {$shift eq ""} {
        lappend stuck $name
        continue
    }
    set box [$inst getBBox]
    set row_cells [dict get $taken [$box yMin]]
    set index [lsearch -index 2 -exact $row_cells $name]
    dict set taken [$box yMin] [lreplace $row_cells $index $index \
        [list [expr {[$box xMin] + $shift}] [expr {[$box xMax] + $shift}] $name]]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus FIRM
    incr moved
}

# Trunk cells stay FIRM, so that the later legalizations keep their pins where they are.
puts "trunk pin clearance: [dict size $trunk_cells] trunk cells, $mirrored mirrored, $moved moved off M5 straps and wired pins, [llength $stuck] left: [lrange $stuck 0 9]"
