# ============================================================
# trunk_pin_clearance.tcl : trunk cell pins clear of M5 straps
# ============================================================

# A trunk pin under an M5 strap has no M5 track above it, so the router walks its via stack
# out past the strap on M2 or M4, which the trunk rule counts as wire off M6 and M7. Each
# trunk cell with such a pin moves along its row by whole sites until every trunk pin keeps
# a free stretch of M5 tracks over it.

# The flow sources this inside a procedure, so what the procedures below share is global.
global block straps strap_margin m5_pitch taken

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

proc cell_clear {iterms shift} {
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
dict for {name iterms} $trunk_cells {
    set inst [$block findInst $name]
    if {[cell_clear $iterms 0]} {
        $inst setPlacementStatus FIRM
        continue
    }
    set shift ""
    for {set step 1} {$step <= 60 && $shift eq ""} {incr step} {
        foreach candidate [list [expr {-$step * $site}] [expr {$step * $site}]] {
            if {[cell_clear $iterms $candidate] && [spot_free $inst $candidate]} {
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
puts "trunk pin clearance: [dict size $trunk_cells] trunk cells, $moved moved off M5 straps, [llength $stuck] left: [lrange $stuck 0 9]"
