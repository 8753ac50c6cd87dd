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

set output [open $::env(PIN_PLACEMENT) w]
puts $output "# ============================================================"
puts $output "# [file tail $::env(PIN_PLACEMENT)] : pin placement of the 900 MHz grade"
puts $output "# ============================================================"
puts $output ""
puts $output "# Written by scripts/pin_placement.tcl (make pin-placement) from the placed DEF of the"
puts $output "# 900 MHz grade, in database units. The 1 GHz grade places its pins here, so both grades"
puts $output "# share one abstract. Each pin is drawn as a box, because a pin of odd width placed by"
puts $output "# its centre would move by half a unit."
puts $output ""
puts $output "proc pin_box {name layer xl yl xh yh} {"
puts $output "    set bterm \[\[ord::get_db_block\] findBTerm \$name\]"
puts $output "    if {\$bterm eq \"NULL\"} { error \"pins_1g.tcl: no port \$name\" }"
puts $output "    foreach bpin \[\$bterm getBPins\] { odb::dbBPin_destroy \$bpin }"
puts $output "    set bpin \[odb::dbBPin_create \$bterm\]"
puts $output "    odb::dbBox_create \$bpin \[\[ord::get_db_tech\] findLayer \$layer\] \$xl \$yl \$xh \$yh"
puts $output "    \$bpin setPlacementStatus FIRM"
puts $output "}"
puts $output ""
puts $output [join $lines \n]
close $output
puts "pin_placement: [llength $lines] pins written to $::env(PIN_PLACEMENT)"
