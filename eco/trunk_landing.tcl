# ============================================================
# trunk_landing.tcl : clock trunk landings drawn on M6 tracks
# ============================================================

foreach name {START_ODB START_SDC RULES_TCL LIB_FILES PLATFORM_DIR ECO_ODB ECO_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "trunk landing: FAIL, $name is not set"
        exit 1
    }
}

source $::env(RULES_TCL)
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(START_ODB)
read_sdc $::env(START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set below_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq [lindex $rules_clock_layers 0]} break
    lappend below_layers [$layer getName]
}
set m2 [$tech findLayer M2]
set m3 [$tech findLayer M3]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer [lindex $below_layers end]]
set m6 [$tech findLayer [lindex $rules_clock_layers 0]]
set report_lines {}
proc report {line} {
    global report_lines
    puts $line
    lappend report_lines $line
}

# ------------------------------------------------------------
# Wire paths
# ------------------------------------------------------------

# A net's wire as a list of paths {layer type rule ops shapes}, where ops replay the path in
# an encoder and shapes are {layer xl yl xh yh} of its wires, pads and cuts. The router
# writes every path from a point of its own, so no path starts at a junction.
proc wire_paths {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH} {
            if {[llength $path]} { lappend paths $path }
            set layer [$decoder getLayer]
            set path [list $layer [$decoder getWireType] "" {} {}]
            set last ""
            continue
        }
        if {$op in [list $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            error "net [$net getName] has a path that starts at a junction"
        }
        if {$op == $odb::dbWireDecoder_RULE} {
            lset path 2 [$decoder getRule]
            continue
        }
        set ops    [lindex $path 3]
        set shapes [lindex $path 4]
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint_ext]
            lassign $point x y ext
            if {$op == $odb::dbWireDecoder_POINT} {
                lappend ops [list point $x $y]
            } else {
                lappend ops [list point $x $y $ext]
            }
            set half [expr {[segment_width $path $layer] / 2}]
            if {$last ne ""} {
                lassign $last lx ly
                lappend shapes [list [$layer getName] [expr {min($lx, $x) - $half}] [expr {min($ly, $y) - $half}] \
                                    [expr {max($lx, $x) + $half}] [expr {max($ly, $y) + $half}]]
            }
            set last [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            lappend ops [list techvia $via]
            lassign $last x y
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            if {[[$via getBottomLayer] getName] eq [$layer getName]} {
                set layer [$via getTopLayer]
            } else {
                set layer [$via getBottomLayer]
            }
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            lappend ops [list via $via]
            lassign $last x y
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            if {[[$via getBottomLayer] getName] eq [$layer getName]} {
                set layer [$via getTopLayer]
            } else {
                set layer [$via getBottomLayer]
            }
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lassign [$decoder getRect] dxl dyl dxh dyh
            lappend ops [list rect $dxl $dyl $dxh $dyh]
            lassign $last x y
            lappend shapes [list [$layer getName] [expr {$x + $dxl}] [expr {$y + $dyl}] [expr {$x + $dxh}] [expr {$y + $dyh}]]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            lappend ops [list iterm [$decoder getITerm]]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            lappend ops [list bterm [$decoder getBTerm]]
        }
        lset path 3 $ops
        lset path 4 $shapes
    }
    if {[llength $path]} { lappend paths $path }
    return $paths
}

proc segment_width {path layer} {
    set rule [lindex $path 2]
    if {$rule ne ""} { return [$rule getWidth] }
    return [$layer getWidth]
}

# Rewrites a net's wire from the given paths.
proc write_paths {net paths} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        lassign $path layer type rule ops
        if {$rule ne ""} {
            $encoder newPath $layer $type $rule
        } else {
            $encoder newPath $layer $type
        }
        foreach op $ops {
            switch [lindex $op 0] {
                point   { $encoder addPoint {*}[lrange $op 1 end] }
                techvia { $encoder addTechVia [lindex $op 1] }
                via     { $encoder addVia [lindex $op 1] }
                rect    { $encoder addRect {*}[lrange $op 1 end] }
                iterm   { $encoder addITerm [lindex $op 1] }
                bterm   { $encoder addBTerm [lindex $op 1] }
            }
        }
    }
    $encoder end
}

proc overlaps {shape layer xl yl xh yh} {
    lassign $shape slayer sxl syl sxh syh
    return [expr {$slayer eq $layer && $sxl < $xh && $sxh > $xl && $syl < $yh && $syh > $yl}]
}

# ------------------------------------------------------------
# Trunk nets and their pins
# ------------------------------------------------------------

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

set queue {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getIoType] eq "INPUT" && [$net getSigType] eq "CLOCK"} {
        lappend queue $net
    }
}
set trunk {}
set seen  {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set drives_cells 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [dict exists $register_masters [$master getName]]} continue
        if {[dict exists $repeater_masters [$master getName]] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set drives_cells 1
            foreach output [[$iterm getInst] getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    if {$drives_cells} { lappend trunk $net }
}

set pitches {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set pitches [$layer getName] [$layer getPitch] }
}

# Trunk shapes below the trunk layers that no pin-access region of their net holds, each
# given to the nearest pin of the net.
proc stray_pins {} {
    global trunk below_layers pitches
    set pins {}
    foreach net $trunk {
        set boxes {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $iterm]
        }
        foreach path [wire_paths $net] {
            foreach shape [lindex $path 4] {
                lassign $shape layer xl yl xh yh
                if {$layer ni $below_layers} continue
                set pitch [dict get $pitches $layer]
                set nearest ""
                set distance ""
                set inside 0
                foreach box $boxes {
                    lassign $box bxl byl bxh byh iterm
                    if {$xl >= $bxl - $pitch && $xh <= $bxh + $pitch && $yl >= $byl - $pitch && $yh <= $byh + $pitch} {
                        set inside 1
                        break
                    }
                    set gap [expr {max(0, $bxl - $xh, $xl - $bxh) + max(0, $byl - $yh, $yl - $byh)}]
                    if {$distance eq "" || $gap < $distance} {
                        set distance $gap
                        set nearest $iterm
                    }
                }
                if {!$inside} { dict lappend pins $nearest $shape }
            }
        }
    }
    return $pins
}

# Pins of a net that its wire does not join to its first pin. Shapes join where they touch
# on one layer, or where a cut touches the metal below or above it.
set layer_order [lmap layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    $layer getName
}]

proc pins_apart {net} {
    global layer_order
    set nodes {}
    foreach path [wire_paths $net] {
        foreach shape [lindex $path 4] { lappend nodes [list "" {*}$shape] }
    }
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        foreach rect [pin_rects $iterm] { lappend nodes [list $pin {*}$rect] }
    }
    set count [llength $nodes]
    for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $nodes $i] - layer xl yl xh yh
        set level [lsearch -exact $layer_order $layer]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $nodes $j] - other oxl oyl oxh oyh
            if {$oxl > $xh || $xl > $oxh || $oyl > $yh || $yl > $oyh} continue
            if {$other ne $layer} {
                if {abs([lsearch -exact $layer_order $other] - $level) != 1} continue
                if {![string match V* $layer] && ![string match V* $other]} continue
            }
            set a $i
            while {$parent($a) != $a} { set a $parent($a) }
            set b $j
            while {$parent($b) != $b} { set b $parent($b) }
            set parent($a) $b
        }
    }
    set roots {}
    for {set i 0} {$i < $count} {incr i} {
        set pin [lindex $nodes $i 0]
        if {$pin eq ""} continue
        set root $i
        while {$parent($root) != $root} { set root $parent($root) }
        dict lappend roots $pin $root
    }
    set pins [dict keys $roots]
    set first [dict get $roots [lindex $pins 0]]
    set apart {}
    foreach pin [lrange $pins 1 end] {
        set joined 0
        foreach root [dict get $roots $pin] {
            if {$root in $first} { set joined 1 }
        }
        if {!$joined} { lappend apart $pin }
    }
    return $apart
}

# ------------------------------------------------------------
# Landing geometry
# ------------------------------------------------------------

# Default via between each routing layer and the next, by its lower layer
set up_via {}
foreach via [$tech getVias] {
    if {![$via isDefault]} continue
    dict set up_via [[$via getBottomLayer] getName] $via
}

proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $shapes
}

proc layer_box {via layer} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "via [$via getName] has no shape on $layer"
}

# Pin shapes of an instance terminal in the design's coordinates
proc pin_rects {iterm} {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $transform apply $rect
            lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $rects
}

# Track coordinates of a layer across its direction, from low to high
proc tracks {layer low high} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set all [$grid getGridX]
    } else {
        set all [$grid getGridY]
    }
    set inside {}
    foreach coordinate $all {
        if {$coordinate >= $low && $coordinate <= $high} { lappend inside $coordinate }
    }
    return $inside
}

proc grown {box pitch} {
    lassign $box xl yl xh yh
    return [list [expr {$xl - $pitch}] [expr {$yl - $pitch}] [expr {$xh + $pitch}] [expr {$yh + $pitch}]]
}

# True when every shape below the trunk layers lies in the pin box grown by its layer's pitch
proc in_access_region {shapes box} {
    global below_layers pitches
    foreach shape $shapes {
        lassign $shape layer xl yl xh yh
        if {$layer ni $below_layers} continue
        lassign [grown $box [dict get $pitches $layer]] bxl byl bxh byh
        if {$xl < $bxl || $xh > $bxh || $yl < $byl || $yh > $byh} { return 0 }
    }
    return 1
}

# Shortest wire on each layer that meets its minimum area, from the technology LEF
set min_length {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set length [$layer getWidth]
    if {[$layer hasArea]} {
        set area [$layer getArea]
        if {$area < 1} { set area [expr {$area * [$tech getDbUnitsPerMicron] ** 2}] }
        set length [expr {max($length, int(ceil(double($area) / [$layer getWidth])))}]
    }
    if {$length % 2} { incr length }
    dict set min_length [$layer getName] $length
}

# Extends the span low..high to the layer's minimum length, toward the centre of limit_low..
# limit_high and within it.
proc span {layer_name low high limit_low limit_high} {
    global min_length
    set length [dict get $min_length $layer_name]
    if {$high - $low >= $length} { return [list $low $high] }
    if {$low + $high < $limit_low + $limit_high} {
        set high [expr {min($limit_high, $low + $length)}]
        set low  [expr {max($limit_low, $high - $length)}]
    } else {
        set low  [expr {max($limit_low, $high - $length)}]
        set high [expr {min($limit_high, $low + $length)}]
    }
    return [list $low $high]
}

# A landing as encoder paths {layer ops} and its shapes, every wire on its layer's tracks.
# The stack enters an M1 pin at (x_via y_pin), moves along M2 to the M3 track x_pin (an M2
# pin is entered there directly), climbs on M3 to the M4 track y_step, moves along
# M4 to the M5 track x_track and climbs on M5 to the M6 track y_track. Wires run only
# between vias, as the router draws them, and a patch inside the pin box grown by the
# layer's pitch meets each layer's minimum area. Where x_join differs from x_track, an M6
# wire runs to it along the track.
proc landing {pin_layer x_via x_pin y_pin y_step x_track y_track box join} {
    global up_via pitches tech
    set stack {}
    if {$pin_layer eq "M1"} {
        lappend stack [list M1 $x_via $y_pin]
    } else {
        set x_via $x_pin
    }
    lappend stack [list M2 $x_pin $y_pin] [list M3 $x_pin $y_step] [list M4 $x_track $y_step] [list M5 $x_track $y_track]
    set paths  {}
    set shapes {}
    set boxes  {}
    foreach step $stack {
        lassign $step layer_name x y
        set via [dict get $up_via $layer_name]
        lappend paths [list $layer_name [list [list point $x $y] [list techvia $via]]]
        foreach shape [via_shapes $via $x $y] {
            lappend shapes $shape
            dict lappend boxes [lindex $shape 0] [lrange $shape 1 end]
        }
    }
    set wires [list [list M2 $x_via $y_pin $x_pin $y_pin] [list M3 $x_pin $y_pin $x_pin $y_step] [list M4 $x_pin $y_step $x_track $y_step] \
                    [list M5 $x_track $y_step $x_track $y_track]]
    lassign $join kind x_join y_old has_via
    if {$x_join != $x_track} { lappend wires [list M6 $x_track $y_track $x_join $y_track] }
    if {$kind eq "M7"} {
        set via [dict get $up_via M6]
        set vias [list $y_track]
        if {!$has_via} { lappend vias $y_old }
        foreach y $vias {
            lappend paths [list M6 [list [list point $x_join $y] [list techvia $via]]]
            foreach shape [via_shapes $via $x_join $y] {
                lappend shapes $shape
                dict lappend boxes [lindex $shape 0] [lrange $shape 1 end]
            }
        }
        lappend wires [list M7 $x_join $y_track $x_join $y_old]
    }
    foreach wire $wires {
        lassign $wire layer_name x1 y1 x2 y2
        if {$x1 == $x2 && $y1 == $y2} continue
        lappend paths [list $layer_name [list [list point $x1 $y1] [list point $x2 $y2]]]
        set shape [segment_shape $layer_name $x1 $y1 $x2 $y2]
        lappend shapes $shape
        dict lappend boxes $layer_name [lrange $shape 1 end]
    }

    # Patches up to the minimum area, from the stack's point on each layer
    set anchors [dict create M2 [list $x_pin $y_pin] M3 [list $x_pin $y_step] M4 [list $x_track $y_step] \
                             M5 [list $x_track $y_track] M6 [list $x_track $y_track] M7 [list $x_join $y_track]]
    dict for {layer_name rects} $boxes {
        if {$layer_name eq $pin_layer || ![dict exists $anchors $layer_name]} continue
        if {$layer_name eq "M6"} {
            set rects [lmap b $rects {expr {[lindex $b 1] < $y_track && [lindex $b 3] > $y_track ? $b : [continue]}}]
        }
        set xl [::tcl::mathfunc::min {*}[lmap b $rects {lindex $b 0}]]
        set yl [::tcl::mathfunc::min {*}[lmap b $rects {lindex $b 1}]]
        set xh [::tcl::mathfunc::max {*}[lmap b $rects {lindex $b 2}]]
        set yh [::tcl::mathfunc::max {*}[lmap b $rects {lindex $b 3}]]
        set layer [$tech findLayer $layer_name]
        if {$layer_name in {M6 M7}} {
            set limits [list [expr {$xl - 1000}] [expr {$yl - 1000}] [expr {$xh + 1000}] [expr {$yh + 1000}]]
        } else {
            set limits [grown $box [dict get $pitches $layer_name]]
        }
        lassign $limits gxl gyl gxh gyh
        if {[$layer getDirection] eq "VERTICAL"} {
            lassign [span $layer_name $yl $yh $gyl $gyh] pyl pyh
            set patch [list $xl $pyl $xh $pyh]
        } else {
            lassign [span $layer_name $xl $xh $gxl $gxh] pxl pxh
            set patch [list $pxl $yl $pxh $yh]
        }
        if {$patch eq [list $xl $yl $xh $yh]} continue
        lassign [dict get $anchors $layer_name] ax ay
        lassign $patch pxl pyl pxh pyh
        lappend paths [list $layer_name [list [list point $ax $ay] \
            [list rect [expr {$pxl - $ax}] [expr {$pyl - $ay}] [expr {$pxh - $ax}] [expr {$pyh - $ay}]]]]
        lappend shapes [list $layer_name {*}$patch]
    }
    return [list $paths $shapes]
}

proc segment_shape {layer_name x1 y1 x2 y2} {
    set half [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / 2}]
    return [list $layer_name [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                 [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
}

# ------------------------------------------------------------
# Pins to land
# ------------------------------------------------------------

# Spacing kept from a landing: one pitch of the metal, or of the metal above a cut
set clearance {}
set previous ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set clearance [$layer getName] [$layer getPitch]
        if {$previous ne ""} { dict set clearance $previous [$layer getPitch] }
        set previous ""
    } elseif {[$layer getType] eq "CUT"} {
        set previous [$layer getName]
    }
}
set m7 [$tech findLayer [lindex $rules_clock_layers end]]
set reserved_spans {}
foreach group $rules_reserved_groups {
    lassign $group first last x_low x_high
    lappend reserved_spans [list [expr {round($x_low * 1000)}] [expr {round($x_high * 1000)}]]
}

# Fixed shapes, supply wiring and cells, only need the layer's own spacing.
set spacing {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} { dict set spacing [$layer getName] [$layer getSpacing] }
}

proc conflicts {shapes others {gaps clearance}} {
    upvar #0 $gaps clearance
    set hits {}
    set xl [::tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
    set yl [::tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 2}]]
    set xh [::tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
    set yh [::tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 4}]]
    set reach [::tcl::mathfunc::max {*}[dict values $clearance]]
    set others [lmap other $others {
        lassign $other owner layer oxl oyl oxh oyh
        if {$oxh < $xl - $reach || $oxl > $xh + $reach || $oyh < $yl - $reach || $oyl > $yh + $reach} continue
        set other
    }]
    foreach shape $shapes {
        lassign $shape layer xl yl xh yh
        if {![dict exists $clearance $layer]} continue
        set gap [dict get $clearance $layer]
        foreach other $others {
            lassign $other owner
            if {[overlaps [lrange $other 1 end] $layer [expr {$xl - $gap}] [expr {$yl - $gap}] [expr {$xh + $gap}] [expr {$yh + $gap}]]} {
                dict set hits $owner 1
            }
        }
    }
    return [dict keys $hits]
}

proc nearest {values target} {
    set best ""
    foreach value $values {
        if {$best eq "" || abs($value - $target) < abs($best - $target)} { set best $value }
    }
    return $best
}

# M6 segments of a path list as {index x_low x_high y}
proc m6_segments {paths} {
    set segments {}
    set index 0
    foreach path $paths {
        lassign $path layer type rule ops
        if {[llength $path] && [$layer getName] eq "M6" && [llength $ops] == 2
            && [lindex $ops 0 0] eq "point" && [lindex $ops 1 0] eq "point"} {
            lassign [lindex $ops 0] - x1 y1
            lassign [lindex $ops 1] - x2 y2
            if {$y1 == $y2} { lappend segments [list $index [expr {min($x1, $x2)}] [expr {max($x1, $x2)}] $y1] }
        }
        incr index
    }
    return $segments
}

# Bridges from an M6 range low_o..high_o on y_o to one on y_t, as options {paths shapes
# extension x7}: an M6 wire on one track, or V6 cuts on both tracks joined on an M7 track,
# with the M6 wires extended to that track. vias holds the net's V6 points.
proc bridges {low_o high_o y_o low_t high_t y_t limits vias} {
    global up_via reserved_spans min_length m6 m7
    lassign $limits lxl lyl lxh lyh
    if {$y_o == $y_t} {
        if {$high_o < $low_t} {
            lassign [list $high_o $low_t] x1 x2
        } elseif {$high_t < $low_o} {
            lassign [list $high_t $low_o] x1 x2
        } else {
            return {}
        }
        if {$x1 < $lxl || $x2 > $lxh} { return {} }
        set path [list M6 [list [list point $x1 $y_o] [list point $x2 $y_o]]]
        return [list [list [list $path] [list [segment_shape M6 $x1 $y_o $x2 $y_o]] [expr {$x2 - $x1}] $x1]]
    }
    if {abs($y_o - $y_t) < 2 * [$m6 getPitch]} { return {} }

    set via     [dict get $up_via M6]
    set options {}
    foreach x7 [tracks $m7 [expr {max($lxl, min($low_o, $low_t) - 640)}] [expr {min($lxh, max($high_o, $high_t) + 640)}]] {
        set free 1
        foreach span $reserved_spans {
            if {$x7 + 80 > [lindex $span 0] && $x7 - 80 < [lindex $span 1]} { set free 0 }
        }
        foreach point $vias {
            lassign $point x y
            if {$y in [list $y_o $y_t] && $x != $x7 && abs($x - $x7) < 128} { set free 0 }
        }
        if {!$free} continue

        set paths  {}
        set shapes {}
        set extension 0
        foreach {low high y} [list $low_o $high_o $y_o $low_t $high_t $y_t] {
            if {$x7 < $low} {
                lassign [list $x7 $low] x1 x2
            } elseif {$x7 > $high} {
                lassign [list $high $x7] x1 x2
            } else {
                continue
            }
            lappend paths [list M6 [list [list point $x1 $y] [list point $x2 $y]]]
            lappend shapes [segment_shape M6 $x1 $y $x2 $y]
            incr extension [expr {$x2 - $x1}]
        }
        foreach y [list $y_o $y_t] {
            if {[list $x7 $y] in $vias} continue
            lappend paths [list M6 [list [list point $x7 $y] [list techvia $via]]]
            lappend shapes {*}[via_shapes $via $x7 $y]
        }
        set y_low  [expr {min($y_o, $y_t)}]
        set y_high [expr {max($y_o, $y_t)}]
        set short  [expr {[dict get $min_length M7] - ($y_high - $y_low + [$m7 getWidth])}]
        if {$short > 0} {
            set grow [expr {($short + 1) / 2}]
            incr y_low  -$grow
            incr y_high $grow
        }
        lappend paths [list M7 [list [list point $x7 $y_low] [list point $x7 $y_high]]]
        lappend shapes [segment_shape M7 $x7 $y_low $x7 $y_high]
        lappend options [list $paths $shapes $extension $x7]
    }
    return $options
}

set trunk_names {}
foreach net $trunk { dict set trunk_names [$net getName] 1 }

# The 1 GHz grade also removes the stray wire of a pin beyond its landing box, and bridges
# the M6 wires that the old landing joined. Release 1.1 was built without both.
set bridging [expr {[info exists ::env(ECO_BRIDGES)] && $::env(ECO_BRIDGES)}]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set rerouted_total {}
set reach 3000

for {set round 1} {$round <= $rounds} {incr round} {
    set strays [stray_pins]
    set stray_count 0
    dict for {iterm shapes} $strays { incr stray_count [llength $shapes] }
    report "round $round: $stray_count shapes off [join $rules_clock_layers { and }] at [dict size $strays] pins"
    if {![dict size $strays]} break

    # Nets near the pins, so that only their wires are read
    set regions {}
    dict for {iterm shapes} $strays {
        set box [$iterm getBBox]
        lappend regions [grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $reach]
    }
    set nearby {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set wire_box [$wire getBBox]
        foreach region $regions {
            lassign $region rxl ryl rxh ryh
            if {[$wire_box xMin] < $rxh && [$wire_box xMax] > $rxl && [$wire_box yMin] < $ryh && [$wire_box yMax] > $ryl} {
                dict set nearby [$net getName] [wire_paths $net]
                break
            }
        }
    }
    # Shapes of the nearby nets in bins of 2 um, as {{net path} layer xl yl xh yh}
    set bin 2000
    set bins {}
    dict for {net_name paths} $nearby {
        set index 0
        foreach path $paths {
            foreach shape [lindex $path 4] {
                lassign $shape layer xl yl xh yh
                for {set bx [expr {$xl / $bin}]} {$bx <= $xh / $bin} {incr bx} {
                    for {set by [expr {$yl / $bin}]} {$by <= $yh / $bin} {incr by} {
                        dict lappend bins $bx,$by [list [list $net_name $index] {*}$shape]
                    }
                }
            }
            incr index
        }
    }

    set supply_shapes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layers {}
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$box getTechLayer]]
                }
                foreach layer $layers {
                    set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    foreach region $regions {
                        if {[overlaps $shape [lindex $shape 0] {*}$region]} {
                            lappend supply_shapes $shape
                            break
                        }
                    }
                }
            }
        }
    }

    set near_insts {}
    foreach inst [$block getInsts] {
        set ibox [$inst getBBox]
        foreach region $regions {
            lassign $region rxl ryl rxh ryh
            if {[$ibox xMax] > $rxl && [$ibox xMin] < $rxh && [$ibox yMax] > $ryl && [$ibox yMin] < $ryh} {
                lappend near_insts $inst
                break
            }
        }
    }

    global_route -start_incremental
    set rerouted     {}
    set drawn_nets   {}
    set drawn_shapes {}
    set open_nets    {}
    dict for {iterm stray_shapes} $strays {
        set net  [$iterm getNet]
        set name [$net getName]
        set pbox [$iterm getBBox]
        set box  [list [$pbox xMin] [$pbox yMin] [$pbox xMax] [$pbox yMax]]
        set pin  "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lassign [grown $box 2500] nxl nyl nxh nyh
        lassign [grown $box 300] oxl oyl oxh oyh

        # The old landing: paths of the net below the trunk layers near this pin that no
        # other pin of the net holds, and M6 patches on its vias
        set others_boxes {}
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set obox [$other getBBox]
            lappend others_boxes [list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]
        }
        set kept {}
        set old_points {}
        foreach path [dict get $nearby $name] {
            if {![llength $path]} continue
            set low {}
            set near 0
            foreach shape [lindex $path 4] {
                if {[lindex $shape 0] ni $below_layers} continue
                lappend low $shape
                if {[overlaps $shape [lindex $shape 0] $oxl $oyl $oxh $oyh]} { set near 1 }
                if {$bridging && $shape in $stray_shapes} { set near 1 }
            }
            set other_pin 0
            foreach obox $others_boxes {
                if {[llength $low] && [in_access_region $low $obox]} { set other_pin 1 }
            }
            if {$near && !$other_pin} {
                set last_point {}
                foreach op [lindex $path 3] {
                    if {[lindex $op 0] eq "point"} { set last_point [lrange $op 1 2] }
                    if {[lindex $op 0] eq "techvia" && [[[lindex $op 1] getTopLayer] getName] eq "M6"} {
                        lappend old_points $last_point
                    }
                }
                continue
            }
            lappend kept $path
        }
        set cleaned {}
        foreach path $kept {
            lassign $path layer type rule ops
            if {[$layer getName] eq "M6" && [lindex $ops end 0] eq "rect" && [lrange [lindex $ops 0] 1 2] in $old_points} continue
            lappend cleaned $path
        }
        set kept $cleaned
        set segments [m6_segments $kept]
        set trunk_vias {}
        foreach path $kept {
            lassign $path layer type rule ops
            if {[lindex $ops end 0] eq "techvia" && [[lindex $ops end 1] getName] eq [[dict get $up_via M6] getName]} {
                lappend trunk_vias [lrange [lindex $ops 0] 1 2]
            }
        }

        # Wires of other nets around the pin, as they stand after the pins landed before
        set local {}
        set seen_paths {}
        for {set bx [expr {$nxl / $bin}]} {$bx <= $nxh / $bin} {incr bx} {
            for {set by [expr {$nyl / $bin}]} {$by <= $nyh / $bin} {incr by} {
                if {![dict exists $bins $bx,$by]} continue
                foreach entry [dict get $bins $bx,$by] {
                    lassign [lindex $entry 0] other_name index
                    if {$other_name eq $name || [dict exists $seen_paths $other_name,$index]} continue
                    if {![llength [lindex [dict get $nearby $other_name] $index]]} continue
                    dict set seen_paths $other_name,$index 1
                    foreach shape [lindex [dict get $nearby $other_name] $index 4] {
                        lappend local [list [list $other_name $index] {*}$shape]
                    }
                }
            }
        }
        set supply {}
        foreach shape [concat $supply_shapes $drawn_shapes] {
            if {[overlaps $shape [lindex $shape 0] $nxl $nyl $nxh $nyh]} { lappend supply [list supply {*}$shape] }
        }

        # M2 shapes of cells near the pin, pins and obstructions, stay clear of the landing.
        foreach inst $near_insts {
            set ibox [$inst getBBox]
            if {[$ibox xMax] < $oxl || [$ibox xMin] > $oxh || [$ibox yMax] < $oyl || [$ibox yMin] > $oyh} continue
            set transform [$inst getTransform]
            set cell_boxes [[$inst getMaster] getObstructions]
            foreach mterm [[$inst getMaster] getMTerms] {
                if {$inst eq [$iterm getInst] && $mterm eq [$iterm getMTerm]} continue
                foreach mpin [$mterm getMPins] { lappend cell_boxes {*}[$mpin getGeometry] }
            }
            foreach cell_box $cell_boxes {
                set layer [$cell_box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "M2"} continue
                set rect [odb::Rect]
                $rect init [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]
                $transform apply $rect
                lappend supply [list cell M2 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }

        # Joins to the trunk: along the old M6 track, or up to M7 and down to the old track
        set joins {}
        foreach point $old_points {
            lassign $point x_old y_old
            foreach segment $segments {
                lassign $segment index x_low x_high y
                if {$y != $y_old || $x_old < $x_low || $x_old > $x_high} continue
                lappend joins [list $x_old $y_old $index $x_low $x_high]
            }
        }

        # Candidates: each pin shape, M6 track and M5 track, with the nearest M4 track and
        # the M2 and M3 tracks over the pin shape
        lassign [grown $box [$m5 getPitch]] gxl gyl gxh gyh
        set best ""
        foreach rect [pin_rects $iterm] {
            lassign $rect layer rxl ryl rxh ryh
            if {$layer ni {M1 M2}} continue
            lassign [layer_box [dict get $up_via $layer] $layer] vxl vyl vxh vyh
            if {$rxh - $rxl < $vxh - $vxl} continue
            set x_via [expr {($rxl + $rxh) / 2}]
            if {$layer eq "M1"} {
                set x_pins [tracks $m3 [expr {$x_via - [$m3 getPitch]}] [expr {$x_via + [$m3 getPitch]}]]
            } else {
                set x_pins [tracks $m3 [expr {$rxl - $vxl}] [expr {$rxh - $vxh}]]
            }
            set y_pins [tracks $m2 [expr {$ryl - $vyl}] [expr {$ryh - $vyh}]]
            if {![llength $x_pins] || ![llength $y_pins]} continue
            foreach y_track [tracks $m6 $gyl $gyh] {
              foreach y_step [tracks $m4 [expr {$y_track - [$m4 getPitch]}] [expr {$y_track + [$m4 getPitch]}]] {
                set y_pin [nearest $y_pins $y_step]
                foreach x_track [tracks $m5 $gxl $gxh] {
                    set x_pin [nearest $x_pins [expr {$layer eq "M1" ? $x_via : $x_track}]]
                    set options {}
                    foreach join $joins {
                        lassign $join x_old y_old index x_low x_high
                        if {$y_old == $y_track} {
                            set x_join [expr {$x_track >= $x_low && $x_track <= $x_high ? $x_track : $x_old}]
                            lappend options [list [list M6 $x_join $y_old 0] $join 0]
                            continue
                        }
                        # Two V6 cuts on one M7 wire need more than one M6 pitch between them.
                        if {abs($y_old - $y_track) < 2 * [$m6 getPitch]} continue
                        set x7 [nearest [lmap x [tracks $m7 [expr {max($x_low, $nxl)}] [expr {min($x_high, $nxh)}]] {
                            set free 1
                            foreach span $reserved_spans {
                                if {$x + 80 > [lindex $span 0] && $x - 80 < [lindex $span 1]} { set free 0 }
                            }
                            foreach via_point $trunk_vias {
                                if {[lindex $via_point 1] == $y_old && $x != [lindex $via_point 0]
                                    && abs($x - [lindex $via_point 0]) < 128} { set free 0 }
                            }
                            if {!$free} continue
                            set x
                        }] $x_track]
                        if {$x7 eq ""} continue
                        set has_via [expr {[list $x7 $y_old] in $trunk_vias}]
                        lappend options [list [list M7 $x7 $y_old $has_via] $join 100]
                    }
                    foreach option $options {
                        lassign $option join_spec join extra
                        lassign [landing $layer $x_via $x_pin $y_pin $y_step $x_track $y_track $box $join_spec] paths shapes
                        if {![in_access_region $shapes $box]} continue
                        if {[llength [conflicts $shapes $supply spacing]]} continue
                        set hits [conflicts $shapes $local]
                        set trunk_hits 0
                        foreach hit $hits {
                            if {[dict exists $trunk_names [lindex $hit 0]]} { incr trunk_hits }
                        }
                        set cost [expr {$trunk_hits * 10000 + $extra + [llength $hits] * 10 \
                                        + abs($x_track - $x_pin) / 48.0 + abs($y_track - $y_pin) / 64.0 \
                                        + abs([lindex $join_spec 1] - $x_track) / 640.0}]
                        if {$best eq "" || $cost < [lindex $best 0]} {
                            set best [list $cost $paths $shapes $hits $x_track $y_track $join_spec $join $trunk_hits]
                        }
                    }
                }
              }
            }
        }
        if {$best eq ""} {
            set m5_tracks [llength [tracks $m5 $gxl $gxh]]
            set m6_tracks [llength [tracks $m6 $gyl $gyh]]
            if {!$m5_tracks || !$m6_tracks} {
                report "  not landed: $pin ([[[$iterm getInst] getMaster] getName]) of $name, $m5_tracks M5 and $m6_tracks M6 tracks in its grown box"
            } else {
                report "  not landed: $pin ([[[$iterm getInst] getMaster] getName]) of $name, none of the landings on $m5_tracks M5 and $m6_tracks M6 tracks stays in the access region, clear of supply and cell shapes, with a join to the trunk"
            }
            continue
        }
        lassign $best cost paths shapes hits x_track y_track join_spec join trunk_hits

        # Other nets lose their paths in the landing's way
        foreach hit $hits {
            lassign $hit other_name index
            set other_paths [dict get $nearby $other_name]
            lset other_paths $index {}
            dict set nearby $other_name $other_paths
            dict set rerouted $other_name 1
        }

        # The trunk net's old M6 wire ends where the join meets it, unless another wire or a
        # via of the net meets it at the old landing
        lassign $join x_old y_old index x_low x_high
        lassign $join_spec kind x_join
        set end [expr {$kind eq "M7" ? $x_join : $x_track}]
        set segment_path [lindex $kept $index]
        set ops [lindex $segment_path 3]
        set meeting [expr {[list $x_old $y_old] in $trunk_vias}]
        foreach segment $segments {
            lassign $segment other_index other_low other_high other_y
            if {$other_index != $index && $other_y == $y_old && ($other_low == $x_old || $other_high == $x_old)} { incr meeting }
        }
        if {!$meeting && ($x_old == $x_low || $x_old == $x_high)} {
            set far [expr {$x_old == $x_low ? $x_high : $x_low}]
            if {$end == $far} {
                lset kept $index {}
            } elseif {($end - $far) * ($x_old - $far) > 0} {
                lset ops 0 [list point $far $y_old]
                lset ops 1 [list point [expr {abs($end - $far) < abs($x_old - $far) ? $end : $x_old}] $y_old]
                lset segment_path 3 $ops
                lset kept $index $segment_path
            }
        }

        # The landing joins the trunk net's wire
        set rule [$net getNonDefaultRule]
        foreach path $paths {
            lassign $path layer_name ops
            set layer [$tech findLayer $layer_name]
            set layer_rule [expr {$rule eq "NULL" ? "" : [$rule getLayerRule $layer]}]
            lappend kept [list $layer ROUTED $layer_rule $ops {}]
        }
        dict set rerouted $name 1
        dict set drawn_nets $name 1
        lappend drawn_shapes {*}$shapes
        report "  landed: $pin of $name on M5 [expr {$x_track / 1000.0}] M6 [expr {$y_track / 1000.0}] by [lindex $join_spec 0], [llength $hits] nets moved ($trunk_hits trunk)"

        # Other M6 wires that the old landing joined are bridged to the landing's M6 wire.
        if {$bridging} {
            set x_end    [expr {[lindex $join_spec 0] eq "M7" ? [lindex $join_spec 1] : $x_track}]
            set target   [list [expr {min($x_track, $x_end, [lindex $join_spec 1])}] [expr {max($x_track, $x_end, [lindex $join_spec 1])}]]
            set vias     $trunk_vias
            if {[lindex $join_spec 0] eq "M7"} { lappend vias [list [lindex $join_spec 1] $y_track] [list [lindex $join_spec 1] $y_old] }
            set bridged  {}
            foreach point [lsort -unique $old_points] {
                lassign $point x_o y_o
                if {$x_o == $x_old && $y_o == $y_old} continue
                set range [list $x_o $x_o]
                set apart 1
                foreach segment $segments {
                    lassign $segment s_index s_low s_high s_y
                    if {$s_y != $y_o || $x_o < $s_low || $x_o > $s_high} continue
                    if {$s_index == $index} { set apart 0 }
                    set range [list $s_low $s_high]
                }
                if {!$apart || [dict exists $bridged $y_o,$range]} continue
                if {$y_o == $y_track && [lindex $range 1] >= [lindex $target 0] && [lindex $range 0] <= [lindex $target 1]} continue
                dict set bridged $y_o,$range 1

                set best_bridge ""
                foreach option [bridges {*}$range $y_o {*}$target $y_track [list $nxl $nyl $nxh $nyh] $vias] {
                    lassign $option bridge_paths bridge_shapes extension x7
                    if {[llength [conflicts $bridge_shapes $supply spacing]]} continue
                    set bridge_hits [conflicts $bridge_shapes $local]
                    set bridge_trunk 0
                    foreach hit $bridge_hits {
                        if {[dict exists $trunk_names [lindex $hit 0]]} { incr bridge_trunk }
                    }
                    set cost [expr {$bridge_trunk * 10000 + [llength $bridge_hits] * 10 + ($extension + abs($x7 - $x_o)) / 640.0}]
                    if {$best_bridge eq "" || $cost < [lindex $best_bridge 0]} {
                        set best_bridge [list $cost $bridge_paths $bridge_shapes $bridge_hits $x7]
                    }
                }
                if {$best_bridge eq ""} {
                    report "  not bridged: M6 wire at [expr {$x_o / 1000.0}] [expr {$y_o / 1000.0}] of $name"
                    dict set open_nets $name 1
                    continue
                }
                lassign $best_bridge cost bridge_paths bridge_shapes bridge_hits x7
                foreach hit $bridge_hits {
                    lassign $hit other_name other_index
                    set other_paths [dict get $nearby $other_name]
                    lset other_paths $other_index {}
                    dict set nearby $other_name $other_paths
                    dict set rerouted $other_name 1
                }
                foreach path $bridge_paths {
                    lassign $path layer_name ops
                    set layer [$tech findLayer $layer_name]
                    set layer_rule [expr {$rule eq "NULL" ? "" : [$rule getLayerRule $layer]}]
                    lappend kept [list $layer ROUTED $layer_rule $ops {}]
                    if {[lindex $ops end 0] eq "techvia"} { lappend vias [lrange [lindex $ops 0] 1 2] }
                }
                lappend drawn_shapes {*}$bridge_shapes
                report "  bridged: M6 wire at [expr {$x_o / 1000.0}] [expr {$y_o / 1000.0}] of $name to M6 [expr {$y_track / 1000.0}] at [expr {$x7 / 1000.0}], [llength $bridge_hits] nets moved"
            }
        }
        dict set nearby $name $kept
    }

    # Wires written back, and the moved nets routed again
    foreach name [dict keys $rerouted] {
        set paths {}
        foreach path [dict get $nearby $name] {
            if {[llength $path]} { lappend paths $path }
        }
        write_paths [$block findNet $name] $paths
        dict set rerouted_total $name 1
    }
    report "  nets with removed or drawn wires: [dict size $rerouted]"
    if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
        source $::env(CLOCK_TRUNK_TCL)
    }
    # In the last round the redrawn trunk nets are held as special nets, which the router
    # treats as fixed, because it routes a net anew where it would move its wires.
    set hold [expr {$round == $rounds}]
    if {$hold} {
        foreach name [dict keys $drawn_nets] {
            if {![dict exists $open_nets $name] && $bridging} {
                set apart [pins_apart [$block findNet $name]]
                if {[llength $apart]} {
                    report "  not held: $name, whose drawn wire leaves [join $apart {, }] apart"
                    dict set open_nets $name 1
                }
            }
            if {![dict exists $open_nets $name]} { [$block findNet $name] setSpecial }
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_REPORT).drc -verbose 1
    if {$hold} {
        foreach name [dict keys $drawn_nets] { [$block findNet $name] clearSpecial }
        report "  trunk nets held during routing: [expr {[dict size $drawn_nets] - [dict size $open_nets]}]"
    }
}

set strays [stray_pins]
set stray_count 0
dict for {iterm shapes} $strays { incr stray_count [llength $shapes] }
report "after routing: $stray_count shapes off [join $rules_clock_layers { and }] at [dict size $strays] pins, [dict size $rerouted_total] nets with removed or drawn wires"
dict for {iterm shapes} $strays {
    report "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of [[$iterm getNet] getName]: [llength $shapes]"
}
write_db $::env(ECO_ODB)
set channel [open $::env(ECO_REPORT) w]
puts $channel [join $report_lines \n]
close $channel
