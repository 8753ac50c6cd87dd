# ============================================================
# conformance.tcl : routed layout against the three layout rules
# ============================================================

foreach name {TECH_LEF LEF_FILES RULES_TCL ROUTED_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "conformance: FAIL, $name is not set"
        exit 1
    }
}
foreach path [list $::env(TECH_LEF) {*}$::env(LEF_FILES) $::env(RULES_TCL) $::env(ROUTED_DEF)] {
    if {![file readable $path]} {
        puts "conformance: FAIL, cannot read $path"
        exit 1
    }
}

# A report left by an earlier run must not stand for one that fails before writing its own.
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
    file delete -force $::env(REPORT_FILE)
}

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
source $::env(RULES_TCL)
foreach library $rules_liberty {
    read_liberty $library
}
read_def $::env(ROUTED_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc location {xl yl xh yh} {
    return "([um $xl] [um $yl]) ([um $xh] [um $yh])"
}

# The report cannot judge an empty or unrouted layout, so it stops there.
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr wired }
}
if {[llength [$block getInsts]] == 0 || $wired == 0} {
    puts "conformance: FAIL, $::env(ROUTED_DEF) holds [llength [$block getInsts]] instances and $wired routed nets"
    exit 1
}

# Report lines go to the log and, when REPORT_FILE is set, to the report itself.
set report_lines {}
proc report {line} {
    global report_lines
    puts $line
    lappend report_lines $line
}

proc figure {label value} {
    report [format "  %-36s %s" $label $value]
}

proc write_report {} {
    global report_lines
    if {![info exists ::env(REPORT_FILE)] || $::env(REPORT_FILE) eq ""} return
    file mkdir [file dirname $::env(REPORT_FILE)]
    set channel [open $::env(REPORT_FILE) w]
    puts $channel [join $report_lines \n]
    close $channel
}

report "conformance report for [$block getName] on $::env(ROUTED_DEF)"
set verdicts {}

# Via boxes relative to the via origin as {left bottom {layer {xl yl xh yh} ..}}
proc via_boxes {via} {
    global via_cache
    set name [$via getName]
    if {![info exists via_cache($name)]} {
        set boxes {}
        set left   ""
        set bottom ""
        foreach box [$via getBoxes] {
            dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$left eq ""   || [$box xMin] < $left}   { set left [$box xMin] }
            if {$bottom eq "" || [$box yMin] < $bottom} { set bottom [$box yMin] }
        }
        set via_cache($name) [list $left $bottom $boxes]
    }
    return $via_cache($name)
}

# Layer boxes of a placed via, found from its overall box, which is the union of its own
# boxes. With a layer named, only that layer's boxes are returned.
proc placed_via_boxes {via xl yl {only ""}} {
    lassign [via_boxes $via] left bottom boxes
    set dx [expr {$xl - $left}]
    set dy [expr {$yl - $bottom}]
    set placed {}
    dict for {layer rectangles} $boxes {
        if {$only ne "" && $layer ne $only} continue
        foreach rectangle $rectangles {
            lassign $rectangle bxl byl bxh byh
            lappend placed [list $layer [expr {$bxl + $dx}] [expr {$byl + $dy}] [expr {$bxh + $dx}] [expr {$byh + $dy}]]
        }
    }
    return $placed
}

# Patches that meet the minimum area are RECT steps of a routed net in the DEF. The path
# iterator leaves them out, so they are read from the file, as {layer xl yl xh yh} by net.
proc def_patches {path} {
    set patches {}
    set channel [open $path]
    set in_nets 0
    set net ""
    set layer ""
    set x ""
    set y ""
    set after_via 0
    while {[gets $channel line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^NETS\s} $line]} { set in_nets 1 }
            continue
        }
        if {[regexp {^END NETS} $line]} break
        set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $line]]
        for {set i 0} {$i < [llength $tokens]} {incr i} {
            set token [lindex $tokens $i]
            switch -- $token {
                - {
                    set net [lindex $tokens [incr i]]
                }
                ROUTED - FIXED - COVER - NEW {
                    set layer [lindex $tokens [incr i]]
                    set after_via 0
                }
                ( {
                    set values [lrange $tokens [expr {$i + 1}] [expr {$i + 2}]]
                    if {[lindex $values 0] ne "*"} { set x [lindex $values 0] }
                    if {[lindex $values 1] ne "*"} { set y [lindex $values 1] }
                    set i [lsearch -start $i -exact $tokens )]
                }
                RECT {
                    lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] dxl dyl dxh dyh
                    if {$after_via || ![string is integer -strict $dxl] || ![string is integer -strict $dyh] || $x eq ""} {
                        close $channel
                        error "conformance: a RECT step of net $net in $path is not understood"
                    }
                    dict lappend patches $net [list $layer [expr {$x + $dxl}] [expr {$y + $dyl}] [expr {$x + $dxh}] [expr {$y + $dyh}]]
                    set i [expr {$i + 6}]
                }
                default {
                    if {[string match *VIA* $token]} { set after_via 1 }
                }
            }
        }
    }
    close $channel
    return $patches
}
set patches [def_patches $::env(ROUTED_DEF)]

# Wire shapes of a net, special wiring included, as {kind layer xl yl xh yh length}. A via
# gives one row per layer. With a layer named, only that layer's shapes are returned.
proc net_shapes {net {only ""}} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator   [odb::dbWirePathItr]
        set path       [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    foreach box [placed_via_boxes $via [$shape xMin] [$shape yMin] $only] {
                        lappend shapes [list via {*}$box 0]
                    }
                } elseif {$only eq "" || [[$shape getTechLayer] getName] eq $only} {
                    lappend shapes [list wire [[$shape getTechLayer] getName] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape getLength]]
                }
            }
        }
    }
    global patches
    if {[dict exists $patches [$net getName]]} {
        foreach patch [dict get $patches [$net getName]] {
            lassign $patch layer xl yl xh yh
            if {$only ne "" && $layer ne $only} continue
            lappend shapes [list patch $layer $xl $yl $xh $yh [expr {max($xh - $xl, $yh - $yl)}]]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                foreach layer_box [placed_via_boxes $via [$box xMin] [$box yMin] $only] {
                    lappend shapes [list via {*}$layer_box 0]
                }
            } elseif {$only eq "" || [[$box getTechLayer] getName] eq $only} {
                set length [expr {max([$box getDX], [$box getDY])}]
                lappend shapes [list wire [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] $length]
            }
        }
    }
    return $shapes
}

# ============================================================
# Rule 1: reserved M7 track groups
# ============================================================

set reserved $rules_reserved_layer
set groups {}
foreach group $rules_reserved_groups {
    lassign $group first_track last_track x_low x_high
    lappend groups [list [expr {round($x_low * $dbu)}] [expr {round($x_high * $dbu)}] $first_track $last_track]
}
if {![llength $groups]} {
    puts "conformance: FAIL, $::env(RULES_TCL) lists no reserved groups"
    exit 1
}

# A shape is inside a group when it overlaps the group's x span by a positive width.
proc group_of {xl xh} {
    global groups
    foreach group $groups {
        lassign $group low high
        if {$xl < $high && $xh > $low} { return $group }
    }
    return ""
}

set intrusions {}
proc intrude {kind owner layer xl yl xh yh} {
    global intrusions reserved
    if {$layer ne $reserved} return
    set group [group_of $xl $xh]
    if {$group eq ""} return
    lassign $group low high first_track last_track
    lappend intrusions [list $kind "$kind of $owner on $layer at [location $xl $yl $xh $yh], tracks $first_track to $last_track"]
}

# Wires and vias of every net, supply straps included
foreach net [$block getNets] {
    set owner [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
    foreach shape [net_shapes $net $reserved] {
        lassign $shape kind layer xl yl xh yh
        intrude "$owner $kind" [$net getName] $layer $xl $yl $xh $yh
    }
}

# Block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            intrude pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}

# Obstructions that cover exactly one group across the die are the reservation itself.
set die [$block getDieArea]
set reservations 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    set group [group_of [$box xMin] [$box xMax]]
    if {$layer eq $reserved && $group ne "" && [$box xMin] == [lindex $group 0] && [$box xMax] == [lindex $group 1]
        && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        incr reservations
        continue
    }
    intrude obstruction "the block" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Fill shapes
foreach fill [$block getFills] {
    set box [$fill getRect]
    intrude fill "the block" [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Cells whose masters draw on M7 are judged by their outline, which covers every shape they hold.
set masters_on_layer {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set shapes {}
        foreach obstruction [$master getObstructions] { lappend shapes $obstruction }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
        }
        foreach shape $shapes {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq $reserved} {
                dict set masters_on_layer [$master getName] 1
                break
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![dict exists $masters_on_layer [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    intrude cell [$inst getName] $reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set first [lindex $groups 0]
set last  [lindex $groups end]
report "rule 1, reserved $reserved track groups: [llength $groups] groups of $rules_group_tracks tracks from [um [lindex $first 0]] to [um [lindex $last 1]] um"
figure "reserved obstructions found" $reservations
foreach kind {{signal wire} {signal via} {signal patch} {supply wire} {supply via} pin obstruction fill cell} {
    set count [llength [lsearch -all -index 0 -exact $intrusions $kind]]
    figure "$kind shapes in groups" $count
}
foreach intrusion [lrange $intrusions 0 19] {
    report "  violation: [lindex $intrusion 1]"
}
lappend verdicts [expr {[llength $intrusions] ? "FAIL" : "PASS"}]
report "rule 1 [lindex $verdicts end]: [llength $intrusions] shapes in reserved groups"

# ============================================================
# Rule 2: clock trunks on the rule's layers
# ============================================================

# Registers end the tree, and so do macro pins. Buffers and inverters carry it on.
set register_masters {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set register_masters [get_property [get_lib_cells -of_objects $cell] name] 1
}
set repeater_masters {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set repeater_masters [get_property $cell name] 1
    }
}

# Clock roots are the input ports whose nets carry USE CLOCK.
set roots {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
        lappend roots $bterm
    }
}
if {![llength $roots]} {
    puts "conformance: FAIL, no input port drives a clock net"
    exit 1
}

# Walk each tree. A net is trunk when it drives a buffer, inverter or clock gate, and leaf
# when it drives only register, macro or data pins.
set trunk  {}
set leaves {}
set sinks  0
set other_pins 0
set queue [lmap bterm $roots {$bterm getNet}]
set seen {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set drives_cells 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [dict exists $register_masters [$master getName]]} {
            incr sinks
        } elseif {[dict exists $repeater_masters [$master getName]] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set drives_cells 1
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        } else {
            incr other_pins
        }
    }
    if {$drives_cells} {
        lappend trunk $net
    } else {
        lappend leaves $net
    }
}

# A pin-access stub is wire or a via below the trunk layers that lies wholly inside the box
# of one of the net's own pins, grown by one pitch of the stub's layer. That holds the via
# stack down to a buffer or register pin and its landing pad on each layer, and nothing longer.
set pitches {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set pitches [$layer getName] [$layer getPitch] }
}

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc inside_pin {boxes margin xl yl xh yh} {
    foreach box $boxes {
        lassign $box bxl byl bxh byh
        if {$xl >= $bxl - $margin && $xh <= $bxh + $margin && $yl >= $byl - $margin && $yh <= $byh + $margin} {
            return 1
        }
    }
    return 0
}

set wire_length {}
set stub_length {}
set stray {}
set unrouted {}
foreach net $trunk {
    set shapes [net_shapes $net]
    if {![llength $shapes]} {
        lappend unrouted [$net getName]
        continue
    }
    set boxes [pin_boxes $net]
    foreach shape $shapes {
        lassign $shape kind layer xl yl xh yh length
        if {![dict exists $pitches $layer]} continue
        dict incr wire_length $layer $length
        if {$layer in $rules_clock_layers} continue
        if {[inside_pin $boxes [dict get $pitches $layer] $xl $yl $xh $yh]} {
            dict incr stub_length $layer $length
            continue
        }
        lappend stray [list [$net getName] $kind $layer $xl $yl $xh $yh $length]
    }
}

report "rule 2, clock trunks on [join $rules_clock_layers { and }]: roots [lmap bterm $roots {$bterm getName}]"
figure "trunk nets" [llength $trunk]
figure "leaf nets" [llength $leaves]
figure "register and macro clock pins" $sinks
figure "other pins on clock nets" $other_pins
report "  a pin-access stub is wire or a via below [lindex $rules_clock_layers 0] wholly inside a pin box of the same net, grown by one pitch of its layer"
foreach layer [lsort -dictionary [dict keys $pitches]] {
    if {![dict exists $wire_length $layer]} continue
    set stub [expr {[dict exists $stub_length $layer] ? [dict get $stub_length $layer] : 0}]
    report [format "  trunk wire on %-4s %10s um, stubs %8s um" $layer [um [dict get $wire_length $layer]] [um $stub]]
}
set stray_length 0
set stray_nets {}
foreach shape $stray {
    incr stray_length [lindex $shape end]
    dict set stray_nets [lindex $shape 0] 1
}
figure "trunk shapes off the rule's layers" "[llength $stray], [um $stray_length] um of wire"
figure "trunk nets with such shapes" [dict size $stray_nets]
figure "unrouted trunk nets" [llength $unrouted]
foreach shape [lrange [lsort -integer -decreasing -index end $stray] 0 19] {
    lassign $shape name kind layer xl yl xh yh length
    report "  violation: $kind of trunk net $name on $layer at [location $xl $yl $xh $yh], [um $length] um"
}
foreach name [lrange $unrouted 0 19] {
    report "  violation: trunk net $name has no wire"
}
set failed [expr {[llength $stray] || [llength $unrouted] || ![llength $trunk]}]
lappend verdicts [expr {$failed ? "FAIL" : "PASS"}]
report "rule 2 [lindex $verdicts end]: [llength $trunk] trunk nets, [llength $stray] shapes off [join $rules_clock_layers { and }]"

# ============================================================
# Rule 3: padding beside cells of four or more inputs
# ============================================================

# The padding keeps the pins of a dense cell reachable, so a cell without signal pins (tap,
# fill, decap) may stand in it and every other standard cell may not.
set rows [$block getRows]
if {![llength $rows]} {
    puts "conformance: FAIL, no rows in $::env(ROUTED_DEF)"
    exit 1
}
set site [[[lindex $rows 0] getSite] getWidth]
set padding [expr {$rules_padding_sites * $site}]

set signal_pins {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set count 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr count }
        }
        dict set signal_pins [$master getName] $count
    }
}

# Cells with signal pins, by row, as {x_low x_high instance}
set by_row {}
set padded_masters {}
foreach name $rules_padded_masters { dict set padded_masters $name 1 }
set padded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict get $signal_pins [$master getName]] == 0} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
    if {[dict exists $padded_masters [$master getName]]} { lappend padded $inst }
}

set crowded {}
dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells $i] xl xh inst
        if {![dict exists $padded_masters [[$inst getMaster] getName]]} continue
        if {$i > 0} {
            lassign [lindex $cells $i-1] left_xl left_xh left
            if {$left_xh > $xl - $padding} {
                lappend crowded [list $inst $left west [expr {$xl - $left_xh}] $y]
            }
        }
        if {$i + 1 < [llength $cells]} {
            lassign [lindex $cells $i+1] right_xl right_xh right
            if {$right_xl < $xh + $padding} {
                lappend crowded [list $inst $right east [expr {$right_xl - $xh}] $y]
            }
        }
    }
}

report "rule 3, $rules_padding_sites site of padding ([um $padding] um) on each side of [llength $rules_padded_masters] listed masters"
figure "listed instances placed" [llength $padded]
figure "cells allowed in the padding" "tap, fill and decap, which have no signal pins"
figure "sides with a cell inside the padding" [llength $crowded]
foreach side [lrange $crowded 0 19] {
    lassign $side inst neighbour direction gap y
    set box [$inst getBBox]
    report "  violation: [$inst getName] ([[$inst getMaster] getName]) at [location [$box xMin] [$box yMin] [$box xMax] [$box yMax]] has [$neighbour getName] ([[$neighbour getMaster] getName]) [um $gap] um to its $direction"
}
set failed [expr {[llength $crowded] || ![llength $padded]}]
lappend verdicts [expr {$failed ? "FAIL" : "PASS"}]
report "rule 3 [lindex $verdicts end]: [llength $padded] listed instances, [llength $crowded] sides short of padding"

# ============================================================
# Verdict
# ============================================================

if {"FAIL" in $verdicts} {
    report "conformance: FAIL"
    write_report
    exit 1
}
report "conformance: PASS"
write_report
