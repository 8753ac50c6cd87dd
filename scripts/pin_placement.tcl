# ============================================================
# pin_placement.tcl : pin placement written from a placed DEF
# ============================================================

foreach name {TECH_LEF LEF_FILES PLACED_DEF PIN_PLACEMENT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "pin_placement: FAIL, $name is not set"
        exit 1
    }
}
foreach path [list $::env(TECH_LEF) {*}$::env(LEF_FILES) $::env(PLACED_DEF)] {
    if {![file readable $path]} {
        puts "pin_placement: FAIL, cannot read $path"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

# Supply pins come from the grid and are left out. Every other port must have exactly one
# placed pin shape.
set lines {}
set block [ord::get_db_block]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} continue
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        puts "pin_placement: FAIL, port [$bterm getName] has [llength $boxes] pin shapes"
        exit 1
    }
    set box    [lindex $boxes 0]
    lappend lines [format "pin_box {%s} %s %d %d %d %d" [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ------------------------------------------------------------
# Long edges of a shorter strip
# ------------------------------------------------------------

# With PIN_SPAN set, the M5 pins of the north and south edges keep their order and move
# into the span, scaled from the span that they take now. Each stays on an M5 track and two
# tracks from its neighbour, as the pin placer left them.
if {[info exists ::env(PIN_SPAN)] && $::env(PIN_SPAN) ne ""} {
    lassign [lmap value $::env(PIN_SPAN) {ord::microns_to_dbu $value}] span_low span_high
    set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    lassign [$m5_grid getGridPatternX 0] track_origin track_count track_step
    set min_pitch [expr {2 * $track_step}]
    set die [$block getDieArea]
    set edges {}
    foreach line $lines {
        lassign $line command name layer xl yl xh yh
        if {$layer ne "M5"} continue
        dict lappend edges [expr {$yh == [$die yMax] ? "north" : "south"}] [list $name $xl $yl $xh $yh]
    }
    set centers [concat {*}[lmap {edge pins} $edges {lmap pin $pins {expr {([lindex $pin 1] + [lindex $pin 3]) / 2}}}]]
    set from_low  [tcl::mathfunc::min {*}$centers]
    set from_high [tcl::mathfunc::max {*}$centers]
    set scale     [expr {double($span_high - $span_low) / ($from_high - $from_low)}]
    set moved {}
    foreach {edge pins} $edges {
        set pins     [lsort -integer -index 1 $pins]
        set first    [expr {$track_origin + ceil(($span_low - $track_origin) / double($track_step)) * $track_step}]
        set previous [expr {$first - $min_pitch}]
        set placed   {}
        foreach pin $pins {
            lassign $pin name xl yl xh yh
            set half   [expr {($xh - $xl) / 2}]
            set target [expr {$span_low + (($xl + $half) - $from_low) * $scale}]
            set center [expr {$track_origin + round(($target - $track_origin) / double($track_step)) * $track_step}]
            set previous [expr {max($center, $previous + $min_pitch)}]
            lappend placed $previous
        }

        # Pins pushed past the span's end move back, keeping their pitch.
        set next [expr {$track_origin + floor(($span_high - $track_origin) / double($track_step)) * $track_step + $min_pitch}]
        for {set position [expr {[llength $pins] - 1}]} {$position >= 0} {incr position -1} {
            set next [expr {min([lindex $placed $position], $next - $min_pitch)}]
            lset placed $position $next
        }
        if {[lindex $placed 0] < $span_low} {
            puts "pin_placement: FAIL, the $edge edge's [llength $pins] pins do not fit into $::env(PIN_SPAN) um"
            exit 1
        }
        foreach pin $pins center $placed {
            lassign $pin name xl yl xh yh
            set half [expr {($xh - $xl) / 2}]
            dict set moved $name [list [expr {int($center - $half)}] $yl [expr {int($center + $half)}] $yh]
        }
    }
    set lines [lmap line $lines {
        lassign $line command name layer xl yl xh yh
        if {[dict exists $moved $name]} {
            format "pin_box {%s} %s %d %d %d %d" $name $layer {*}[dict get $moved $name]
        } else {
            set line
        }
    }]
    puts "pin_placement: [dict size $moved] pins moved from [ord::dbu_to_microns $from_low] to [ord::dbu_to_microns $from_high] um into $::env(PIN_SPAN) um"
}

# ------------------------------------------------------------
# Output
# ------------------------------------------------------------

set output [open $::env(PIN_PLACEMENT) w]
puts $output "# ============================================================"
puts $output "# [file tail $::env(PIN_PLACEMENT)] : pin placement of the 900 MHz grade"
puts $output "# ============================================================"
puts $output ""
puts $output "# Written by scripts/pin_placement.tcl (make pin-placement) from the placed DEF of the"
if {[info exists moved]} {
    puts $output "# 900 MHz grade, in database units. The pins of the long edges keep their order and move"
    puts $output "# into the derivative's middle, scaled and kept on M5 tracks. Each pin is drawn as a box,"
    puts $output "# because a pin of odd width placed by its centre would move by half a unit."
} else {
    puts $output "# 900 MHz grade, in database units. The 1 GHz grade places its pins here, so both grades"
    puts $output "# share one abstract. Each pin is drawn as a box, because a pin of odd width placed by"
    puts $output "# its centre would move by half a unit."
}
puts $output ""
puts $output "proc pin_box {name layer xl yl xh yh} {"
puts $output "    set bterm \[\[ord::get_db_block\] findBTerm \$name\]"
puts $output "    if {\$bterm eq \"NULL\"} { error \"[file tail $::env(PIN_PLACEMENT)]: no port \$name\" }"
puts $output "    foreach bpin \[\$bterm getBPins\] { odb::dbBPin_destroy \$bpin }"
puts $output "    set bpin \[odb::dbBPin_create \$bterm\]"
puts $output "    odb::dbBox_create \$bpin \[\[ord::get_db_tech\] findLayer \$layer\] \$xl \$yl \$xh \$yh"
puts $output "    \$bpin setPlacementStatus FIRM"
puts $output "}"
puts $output ""
puts $output [join $lines \n]
close $output
puts "pin_placement: [llength $lines] pins written to $::env(PIN_PLACEMENT)"
