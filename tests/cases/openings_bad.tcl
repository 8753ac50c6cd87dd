# ============================================================
# openings_bad.tcl : abstracts that open the block's own metal
# ============================================================

foreach name {FINAL_ODB RULES_TCL ABSTRACT_LEF PIN OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "openings_bad: $name is not set" }
}
read_db $::env(FINAL_ODB)
source $::env(RULES_TCL)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_xl die_yl die_xh die_yh

set channel [open $::env(ABSTRACT_LEF) r]
set lines [split [read -nonewline $channel] \n]
close $channel
file mkdir $::env(OUTPUT)

proc write_case {name text} {
    set channel [open $::env(OUTPUT)/$name.lef w]
    puts $channel [join $text \n]
    close $channel
    puts "openings_bad: wrote $::env(OUTPUT)/$name.lef"
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Obstructions of a layer less a hole, in the abstract's text. The hole is in the block's
# coordinates.
proc cut_hole {text layer hole} {
    global dbu die_xl die_yl
    lassign $hole hole_xl hole_yl hole_xh hole_yh
    set result {}
    set current ""
    set state top
    foreach line $text {
        if {[regexp {^\s*OBS\s*$} $line]} { set state obs }
        if {$state eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> current]} {
            lappend result $line
            continue
        }
        if {$state ne "obs" || $current ne $layer || ![regexp {^\s*RECT\s} $line]} {
            lappend result $line
            continue
        }
        lassign [lmap value [lrange [regexp -all -inline {\S+} $line] 1 4] {expr {round($value * $dbu)}}] xl yl xh yh
        set xl [expr {$xl + $die_xl}]
        set xh [expr {$xh + $die_xl}]
        set yl [expr {$yl + $die_yl}]
        set yh [expr {$yh + $die_yl}]
        set pieces [list [list $xl $yl $xh $yh]]
        if {$hole_xl < $xh && $hole_xh > $xl && $hole_yl < $yh && $hole_yh > $yl} {
            set pieces [list \
                [list $xl $yl [expr {min($xh, $hole_xl)}] $yh] \
                [list [expr {max($xl, $hole_xh)}] $yl $xh $yh] \
                [list [expr {max($xl, $hole_xl)}] $yl [expr {min($xh, $hole_xh)}] [expr {min($yh, $hole_yl)}]] \
                [list [expr {max($xl, $hole_xl)}] [expr {max($yl, $hole_yh)}] [expr {min($xh, $hole_xh)}] $yh]]
        }
        foreach piece $pieces {
            lassign $piece xl yl xh yh
            if {$xl >= $xh || $yl >= $yh} continue
            lappend result "     RECT  [um [expr {$xl - $die_xl}]] [um [expr {$yl - $die_yl}]]\
                [um [expr {$xh - $die_xl}]] [um [expr {$yh - $die_yl}]] ;"
        }
    }
    return $result
}

# Metal of the routed nets on one layer as {net xl yl xh yh}, special wires marked wide
set shapes  {}
set special {}
set iterator [odb::dbWireShapeItr]
set shape    [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} continue
            dict lappend shapes [[$shape getTechLayer] getName] \
                [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            dict lappend special [[$sbox getTechLayer] getName] \
                [list [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}

# ------------------------------------------------------------
# Abstract cut off among the pins, and no abstract
# ------------------------------------------------------------

set obs_at [lsearch -regexp $lines {^\s*OBS\s*$}]
if {$obs_at < 0} { error "openings_bad: no OBS section" }
write_case openings_unparsed [lrange $lines 0 [expr {$obs_at / 2}]]

# ------------------------------------------------------------
# Window grown over a wire of another net
# ------------------------------------------------------------

# The window of the pin is grown along its edge, within the pin's depth, up to and over
# the nearest wire of another net.
set bterm [$block findBTerm $::env(PIN)]
if {$bterm eq "NULL"} { error "openings_bad: no pin $::env(PIN)" }
set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [[$pin_box getTechLayer] getName]
lassign [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]] pin_xl pin_yl pin_xh pin_yh
set along [expr {$pin_xl == $die_xl || $pin_xh == $die_xh ? "y" : "x"}]
set nearest ""
foreach record [dict get $shapes $layer] {
    lassign $record net xl yl xh yh
    if {$net eq [[$bterm getNet] getName]} continue
    if {$along eq "y"} {
        if {$xh <= $pin_xl || $xl >= $pin_xh} continue
        set gap [expr {max($yl - $pin_yh, $pin_yl - $yh)}]
    } else {
        if {$yh <= $pin_yl || $yl >= $pin_yh} continue
        set gap [expr {max($xl - $pin_xh, $pin_xl - $xh)}]
    }
    if {$gap < 0} continue
    if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $record] }
}
if {$nearest eq ""} { error "openings_bad: no wire of another net beside pin $::env(PIN)" }
lassign [lindex $nearest 1] net xl yl xh yh
if {$along eq "y"} {
    set hole [list $pin_xl [expr {min($pin_yl, $yl)}] $pin_xh [expr {max($pin_yh, $yh)}]]
} else {
    set hole [list [expr {min($pin_xl, $xl)}] $pin_yl [expr {max($pin_xh, $xh)}] $pin_yh]
}
puts "openings_bad: window of pin $::env(PIN) on $layer grown over a wire of net $net, [um [lindex $nearest 0]] um away"
write_case openings_window [cut_hole $lines $layer $hole]

# ------------------------------------------------------------
# Reserved group widened over a block wire
# ------------------------------------------------------------

# The group nearest to a block wire is widened over that wire.
set nearest ""
set index 0
foreach group $rules_reserved_groups {
    incr index
    set low  [expr {round([lindex $group 2] * $dbu) + $die_xl}]
    set high [expr {round([lindex $group 3] * $dbu) + $die_xl}]
    foreach record [dict get $shapes $rules_reserved_layer] {
        lassign $record net xl yl xh yh
        set gap [expr {max($xl - $high, $low - $xh)}]
        if {$gap < 0} continue
        if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $record $index $low $high] }
    }
}
if {$nearest eq ""} { error "openings_bad: no block wire on $rules_reserved_layer" }
lassign $nearest gap record index low high
lassign $record net xl yl xh yh
set hole [list [expr {min($low, $xl)}] $die_yl [expr {max($high, $xh)}] $die_yh]
puts "openings_bad: group $index widened over a wire of net $net, [um $gap] um away"
write_case openings_group [cut_hole $lines $rules_reserved_layer $hole]

# ------------------------------------------------------------
# Opening beside wide metal
# ------------------------------------------------------------

# A slot of the layer's minimum width, its minimum spacing from the first special wire
# that needs the wide-metal spacing. The slot is inside that spacing, where no other
# net's metal may lie.
set slot ""
foreach layer [lsort [dict keys $special]] {
    set tech_layer [$tech findLayer $layer]
    if {![$tech_layer hasV55SpacingRules] || ![regexp "LAYER $layer DESIGNRULEWIDTH" [join $lines \n]]} continue
    set width   [$tech_layer getWidth]
    set spacing [$tech_layer findV55Spacing $width 0]
    foreach record [dict get $special $layer] {
        lassign $record net xl yl xh yh
        if {[$tech_layer findV55Spacing [expr {min($xh - $xl, $yh - $yl)}] 0] <= $spacing} continue
        if {$xh - $xl < $yh - $yl} {
            set middle [expr {($yl + $yh) / 2}]
            set slot [list [expr {$xh + $spacing}] [expr {$middle - $dbu / 2}] [expr {$xh + $spacing + $width}] [expr {$middle + $dbu / 2}]]
        } else {
            set middle [expr {($xl + $xh) / 2}]
            set slot [list [expr {$middle - $dbu / 2}] [expr {$yh + $spacing}] [expr {$middle + $dbu / 2}] [expr {$yh + $spacing + $width}]]
        }
        puts "openings_bad: slot on $layer [um $spacing] um beside a wire of net $net, [um [expr {min($xh - $xl, $yh - $yl)}]] um wide"
        break
    }
    if {$slot ne ""} break
}
if {$slot eq ""} { error "openings_bad: no wide special wire on a layer with a rule width" }
write_case openings_wide [cut_hole $lines $layer $slot]
