# ============================================================
# trunk_bridge.tcl : trunk wire below M6 replaced by M7 bridges
# ============================================================

foreach name {START_ODB START_SDC RULES_TCL LIB_FILES PLATFORM_DIR ECO_ODB ECO_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "trunk bridge: FAIL, $name is not set"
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
set dbu   [$tech getDbUnitsPerMicron]
set m6    [$tech findLayer [lindex $rules_clock_layers 0]]
set m7    [$tech findLayer [lindex $rules_clock_layers end]]

set below_layers {}
set pitches {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    dict set pitches [$layer getName] [$layer getPitch]
    if {[$layer getRoutingLevel] < [$m6 getRoutingLevel]} { lappend below_layers [$layer getName] }
}
set layer_order [lmap layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    $layer getName
}]

set report_lines {}
proc report {line} {
    global report_lines
    puts $line
    lappend report_lines $line
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# ------------------------------------------------------------
# Wire paths
# ------------------------------------------------------------

# A net's wire as paths {layer type rule ops shapes}, where ops replay the path in an
# encoder and shapes are {layer xl yl xh yh} of its wires, pads, cuts and patches.
proc wire_paths {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path  {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH} {
            if {[llength $path]} { lappend paths $path }
            set layer [$decoder getLayer]
            set path  [list $layer [$decoder getWireType] "" {} {}]
            set last  ""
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
            lassign [$decoder getPoint_ext] x y ext
            if {$op == $odb::dbWireDecoder_POINT} {
                lappend ops [list point $x $y]
            } else {
                lappend ops [list point $x $y $ext]
            }
            set rule [lindex $path 2]
            set half [expr {($rule ne "" ? [$rule getWidth] : [$layer getWidth]) / 2}]
            if {$last ne ""} {
                lassign $last lx ly
                lappend shapes [list [$layer getName] [expr {min($lx, $x) - $half}] [expr {min($ly, $y) - $half}] \
                                    [expr {max($lx, $x) + $half}] [expr {max($ly, $y) + $half}]]
            }
            set last [list $x $y]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            if {$op == $odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
                lappend ops [list techvia $via]
            } else {
                set via [$decoder getVia]
                lappend ops [list via $via]
            }
            lassign $last x y
            lappend shapes {*}[via_shapes $via $x $y]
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

proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $shapes
}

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

proc touching {a b} {
    lassign $a - axl ayl axh ayh
    lassign $b - bxl byl bxh byh
    return [expr {$axl <= $bxh && $bxl <= $axh && $ayl <= $byh && $byl <= $ayh}]
}

# Shapes join where they touch on one layer, or where a cut touches the metal below or above.
proc joined {a b} {
    global layer_order
    if {![touching $a $b]} { return 0 }
    set layer_a [lindex $a 0]
    set layer_b [lindex $b 0]
    if {$layer_a eq $layer_b} { return 1 }
    if {abs([lsearch -exact $layer_order $layer_a] - [lsearch -exact $layer_order $layer_b]) != 1} { return 0 }
    return [expr {[string match V* $layer_a] || [string match V* $layer_b]}]
}

# Pin shapes of an instance terminal in the design's coordinates
proc pin_rects {iterm} {
    set transform [[$iterm getInst] getTransform]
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

# Groups of the net's paths that its wire joins, as lists of path indices, each with the
# pins it reaches: {{pins} {indices}}. Empty paths are left out.
proc wire_parts {net paths} {
    set nodes {}
    set index 0
    foreach path $paths {
        foreach shape [lindex $path 4] { lappend nodes [list $index $shape] }
        incr index
    }
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        foreach rect [pin_rects $iterm] { lappend nodes [list $pin $rect] }
    }
    set count [llength $nodes]
    for {set i 0} {$i < $count} {incr i} { set parent($i) $i }
    for {set i 0} {$i < $count} {incr i} {
        set shape [lindex $nodes $i 1]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {![joined $shape [lindex $nodes $j 1]]} continue
            set a $i
            while {$parent($a) != $a} { set a $parent($a) }
            set b $j
            while {$parent($b) != $b} { set b $parent($b) }
            set parent($a) $b
        }
    }
    set parts {}
    for {set i 0} {$i < $count} {incr i} {
        set root $i
        while {$parent($root) != $root} { set root $parent($root) }
        lassign [lindex $nodes $i] owner
        if {![dict exists $parts $root]} { dict set parts $root {{} {}} }
        set part [dict get $parts $root]
        if {[string is integer -strict $owner]} {
            if {$owner ni [lindex $part 1]} { lset part 1 end+1 $owner }
        } elseif {$owner ni [lindex $part 0]} {
            lset part 0 end+1 $owner
        }
        dict set parts $root $part
    }
    return [dict values $parts]
}

# ------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------

# The conformance rule's walk: registers and macro pins end the tree, and buffers,
# inverters and clock gates carry it on.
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
set trunk_names {}
set trunk_cells {}
set seen {}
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
                    dict set trunk_cells [[$iterm getInst] getName] [list $iterm $output]
                }
            }
        }
    }
    if {$drives_cells} {
        lappend trunk $net
        dict set trunk_names [$net getName] 1
    }
}

# ------------------------------------------------------------
# Query
# ------------------------------------------------------------

# Paths of a trunk net with a shape below M6 that no pin box of the net, grown by one pitch
# of the shape's layer, holds. The rule counts the same shapes.
proc stray_paths {net paths} {
    global below_layers pitches
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set strays {}
    set index 0
    foreach path $paths {
        foreach shape [lindex $path 4] {
            lassign $shape layer xl yl xh yh
            if {$layer ni $below_layers} continue
            set pitch  [dict get $pitches $layer]
            set inside 0
            foreach box $boxes {
                lassign $box bxl byl bxh byh
                if {$xl >= $bxl - $pitch && $xh <= $bxh + $pitch && $yl >= $byl - $pitch && $yh <= $byh + $pitch} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend strays $index
                break
            }
        }
        incr index
    }
    return $strays
}

# Spans of a net's M6 and M7 shapes inside a box, along their tracks, by {layer track}
proc spans_in {paths box} {
    global m6 m7
    lassign $box bxl byl bxh byh
    set spans {}
    foreach path $paths {
        foreach shape [lindex $path 4] {
            lassign $shape layer xl yl xh yh
            if {$xh < $bxl || $xl > $bxh || $yh < $byl || $yl > $byh} continue
            if {$layer eq [$m6 getName]} {
                dict lappend spans [list $layer [expr {($yl + $yh) / 2}]] [list $xl $xh]
            } elseif {$layer eq [$m7 getName]} {
                dict lappend spans [list $layer [expr {($xl + $xh) / 2}]] [list $yl $yh]
            }
        }
    }
    return $spans
}

# True when a span of one net lies on a track between two spans of the other
proc cuts {spans others} {
    foreach span $spans {
        lassign $span low high
        set before 0
        set after  0
        foreach other $others {
            lassign $other other_low other_high
            if {$other_high < $low} { set before 1 }
            if {$other_low > $high} { set after 1 }
        }
        if {$before && $after} { return 1 }
    }
    return 0
}

set wires {}
foreach net $trunk { dict set wires [$net getName] [wire_paths $net] }

set stray_nets {}
set stray_count 0
foreach net $trunk {
    set strays [stray_paths $net [dict get $wires [$net getName]]]
    if {![llength $strays]} continue
    dict set stray_nets [$net getName] $strays
    incr stray_count [llength $strays]
}
report "query: [llength $trunk] trunk nets, [dict size $stray_nets] with paths below [$m6 getName] outside their pin boxes ($stray_count paths)"

# A trunk cell whose input wire cuts the track of its output wire beside it, or the other
# way round, leaves one of the two nets to go round the other.
set landing_reach 1000
set crowded {}
set cut_spans {}
dict for {name pins} $trunk_cells {
    lassign $pins input output
    set in_net  [$input getNet]
    set out_net [$output getNet]
    if {![dict exists $trunk_names [$out_net getName]]} continue
    set box [[$block findInst $name] getBBox]
    set window [list [expr {[$box xMin] - $landing_reach}] [expr {[$box yMin] - $landing_reach}] \
                     [expr {[$box xMax] + $landing_reach}] [expr {[$box yMax] + $landing_reach}]]
    set in_spans  [spans_in [dict get $wires [$in_net getName]] $window]
    set out_spans [spans_in [dict get $wires [$out_net getName]] $window]
    set shared {}
    dict for {track spans} $in_spans {
        if {![dict exists $out_spans $track]} continue
        set others [dict get $out_spans $track]
        foreach {cutter cut_net uncut} [list $spans $in_net $others $others $out_net $spans] {
            if {![cuts $cutter $uncut]} continue
            lappend shared "[lindex $track 0] [um [lindex $track 1]] by [$cut_net getName]"
            dict lappend cut_spans [$cut_net getName] [list {*}$track $window $uncut]
        }
    }
    if {[llength $shared]} {
        dict set crowded $name $window
        report "  cut track: $name ([[[$block findInst $name] getMaster] getName]), input [$in_net getName], output [$out_net getName], [join $shared {, }]"
    }
}
report "query: [dict size $crowded] trunk cells whose input and output wires cut each other's track within [um $landing_reach] um"

# ------------------------------------------------------------
# Surroundings
# ------------------------------------------------------------

# Each trunk net to mend, with the box around the shapes that change
set reach 3000
set mend {}
dict for {name strays} $stray_nets {
    set paths [dict get $wires $name]
    foreach index $strays {
        foreach shape [lindex $paths $index 4] {
            lassign $shape - xl yl xh yh
            dict lappend mend $name [list $xl $yl $xh $yh]
        }
    }
}
dict for {name spans} $cut_spans {
    foreach span $spans { dict lappend mend $name [lindex $span 2] }
}
set regions {}
dict for {name boxes} $mend {
    set xl [::tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set yl [::tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set xh [::tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set yh [::tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    dict set regions $name [list [expr {$xl - $reach}] [expr {$yl - $reach}] [expr {$xh + $reach}] [expr {$yh + $reach}]]
}

proc overlaps {a xl yl xh yh} {
    lassign $a - axl ayl axh ayh
    return [expr {$axl < $xh && $axh > $xl && $ayl < $yh && $ayh > $yl}]
}

# Wires of other nets and supply shapes in the regions
set nearby {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $mend [$net getName]]} continue
    set wire_box [$wire getBBox]
    dict for {name region} $regions {
        if {[overlaps [list - [$wire_box xMin] [$wire_box yMin] [$wire_box xMax] [$wire_box yMax]] {*}$region]} {
            dict set nearby [$net getName] [wire_paths $net]
            break
        }
    }
}
set supply {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$box getTechLayer]]
            }
            foreach layer $layers {
                set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict for {name region} $regions {
                    if {[overlaps $shape {*}$region]} {
                        lappend supply $shape
                        break
                    }
                }
            }
        }
    }
}
report "surroundings: [dict size $nearby] other nets and [llength $supply] supply shapes near [dict size $mend] trunk nets"

# Clearance from a drawn shape: one pitch of the metal, or of the metal above a cut, which
# also keeps the trunk nets' double spacing on M6 and M7
set clearance {}
set spacing {}
set previous ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set clearance [$layer getName] [$layer getPitch]
        if {$previous ne ""} { dict set clearance $previous [$layer getPitch] }
        set previous ""
    } elseif {[$layer getType] eq "CUT"} {
        set previous [$layer getName]
    }
    if {[$layer getType] in {ROUTING CUT}} { dict set spacing [$layer getName] [$layer getSpacing] }
}

# Other nets' shapes by layer, as {net index xl yl xh yh}
set others {}
dict for {name paths} $nearby {
    set index 0
    foreach path $paths {
        foreach shape [lindex $path 4] {
            lassign $shape layer xl yl xh yh
            dict lappend others $layer [list $name $index $xl $yl $xh $yh]
        }
        incr index
    }
}

# Other nets' paths within clearance of the shapes, as {net index}, or "supply" where a
# supply shape lies within its layer's spacing
proc conflicts {shapes} {
    global others supply clearance spacing
    set hits {}
    foreach shape $shapes {
        lassign $shape layer xl yl xh yh
        if {![dict exists $clearance $layer]} continue
        set gap [dict get $clearance $layer]
        if {[dict exists $others $layer]} {
            foreach other [dict get $others $layer] {
                lassign $other name index oxl oyl oxh oyh
                if {$oxl < $xh + $gap && $oxh > $xl - $gap && $oyl < $yh + $gap && $oyh > $yl - $gap} {
                    dict set hits [list $name $index] 1
                }
            }
        }
        set gap [dict get $spacing $layer]
        foreach other $supply {
            if {[lindex $other 0] eq $layer && [overlaps $other [expr {$xl - $gap}] [expr {$yl - $gap}] [expr {$xh + $gap}] [expr {$yh + $gap}]]} {
                dict set hits supply 1
            }
        }
    }
    return [dict keys $hits]
}

# ------------------------------------------------------------
# Removal
# ------------------------------------------------------------

# Stray paths go, and so does a net's wire on a track that it cuts beside a trunk cell.
# Wires on M6 and M7 left with one end in the air go with them, one level deep, so that
# the wire of the other side keeps its landing.
proc on_track {shape layer coordinate} {
    lassign $shape shape_layer xl yl xh yh
    if {$shape_layer ne $layer} { return 0 }
    return [expr {[$::m6 getName] eq $layer ? ($yl + $yh) / 2 == $coordinate : ($xl + $xh) / 2 == $coordinate}]
}

proc along {shape layer} {
    lassign $shape - xl yl xh yh
    return [expr {$layer eq [$::m6 getName] ? [list $xl $xh] : [list $yl $yh]}]
}

set removed {}
set mended {}
dict for {name boxes} $mend {
    set paths [dict get $wires $name]
    set gone  {}
    if {[dict exists $stray_nets $name]} {
        foreach index [dict get $stray_nets $name] { lappend gone $index }
    }
    if {[dict exists $cut_spans $name]} {
        foreach span [dict get $cut_spans $name] {
            lassign $span layer coordinate window uncut
            lassign $window wxl wyl wxh wyh
            set index 0
            foreach path $paths {
                foreach shape [lindex $path 4] {
                    if {![on_track $shape $layer $coordinate] || ![overlaps $shape $wxl $wyl $wxh $wyh]} continue
                    lassign [along $shape $layer] low high
                    if {[cuts [list [list $low $high]] $uncut]} {
                        lappend gone $index
                        break
                    }
                }
                incr index
            }
        }
    }
    set gone_shapes {}
    foreach index [lsort -unique -integer $gone] {
        lappend gone_shapes {*}[lindex $paths $index 4]
        lset paths $index {}
    }

    set index 0
    set loose {}
    foreach path $paths {
        lassign $path layer type rule ops shapes
        if {[llength $path] && [$layer getName] in [list [$m6 getName] [$m7 getName]] && [llength $ops] == 2
            && [lindex $ops 0 0] eq "point" && [lindex $ops 1 0] eq "point"} {
            set touched 0
            foreach shape $gone_shapes {
                if {[joined [lindex $shapes 0] $shape]} { set touched 1 }
            }
            set neighbours 0
            set other_index 0
            foreach other $paths {
                if {$other_index != $index && [llength $other]} {
                    foreach shape [lindex $other 4] {
                        if {[joined [lindex $shapes 0] $shape]} {
                            incr neighbours
                            break
                        }
                    }
                }
                incr other_index
            }
            if {$touched && $neighbours <= 1} { lappend loose $index }
        }
        incr index
    }
    foreach index $loose {
        lappend gone_shapes {*}[lindex $paths $index 4]
        lset paths $index {}
    }
    dict set mended $name $paths
    dict set removed $name $gone_shapes
    report "removed: [llength [lsort -unique $gone]] paths of $name, and [llength $loose] wires left with a loose end"
}

# ------------------------------------------------------------
# Bridges
# ------------------------------------------------------------

set up_via {}
foreach via [$tech getVias] {
    if {[$via isDefault]} { dict set up_via [[$via getBottomLayer] getName] $via }
}
set v67 [dict get $up_via [$m6 getName]]
foreach box [$v67 getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} { set cut_layer [[$box getTechLayer] getName] }
}

set min_length {}
foreach layer [list $m6 $m7] {
    set length [$layer getWidth]
    if {[$layer hasArea]} {
        set area [$layer getArea]
        if {$area < 1} { set area [expr {$area * $dbu ** 2}] }
        set length [expr {max($length, int(ceil(double($area) / [$layer getWidth])))}]
    }
    dict set min_length [$layer getName] $length
}

set reserved_spans {}
foreach group $rules_reserved_groups {
    lassign $group first last x_low x_high
    lappend reserved_spans [list [expr {round($x_low * $dbu)}] [expr {round($x_high * $dbu)}]]
}

# M7 tracks between low and high that keep a track's width clear of the reserved groups
proc m7_tracks {low high} {
    global m7 block reserved_spans
    set keep [expr {[$m7 getPitch] + [$m7 getWidth] / 2}]
    set free {}
    foreach x [[$block findTrackGrid $m7] getGridX] {
        if {$x < $low || $x > $high} continue
        set clear 1
        foreach span $reserved_spans {
            if {$x + $keep > [lindex $span 0] && $x - $keep < [lindex $span 1]} { set clear 0 }
        }
        if {$clear} { lappend free $x }
    }
    return $free
}

# Anchors of a group of paths: M6 and M7 wires and the points of vias to them, as
# {layer track low high}, with low..high along the track
proc anchors {paths indices} {
    global m6 m7
    set trunk_layers [list [$m6 getName] [$m7 getName]]
    set found {}
    foreach index $indices {
        lassign [lindex $paths $index] layer type rule ops
        set points [lmap op $ops {expr {[lindex $op 0] eq "point" ? [lrange $op 1 2] : [continue]}}]
        if {[lindex $ops end 0] in {techvia via}} {
            lassign [lindex $points end] x y
            set via [lindex $ops end 1]
            foreach via_layer [list [$via getBottomLayer] [$via getTopLayer]] {
                if {[$via_layer getName] eq [$m6 getName]} { dict set found [list [$m6 getName] $y $x $x] 1 }
                if {[$via_layer getName] eq [$m7 getName]} { dict set found [list [$m7 getName] $x $y $y] 1 }
            }
        } elseif {[$layer getName] in $trunk_layers && [llength $points] == 2 && [lindex $ops end 0] eq "point"} {
            lassign $points first second
            lassign $first x1 y1
            lassign $second x2 y2
            if {[$layer getName] eq [$m6 getName] && $y1 == $y2} {
                dict set found [list [$m6 getName] $y1 [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]] 1
            } elseif {[$layer getName] eq [$m7 getName] && $x1 == $x2} {
                dict set found [list [$m7 getName] $x1 [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]] 1
            }
        }
    }
    return [dict keys $found]
}

# V6 cuts of a net's paths as {x y}
proc cut_points {paths} {
    global cut_layer
    set points {}
    foreach path $paths {
        foreach shape [lindex $path 4] {
            lassign $shape layer xl yl xh yh
            if {$layer eq $cut_layer} { lappend points [list [expr {($xl + $xh) / 2}] [expr {($yl + $yh) / 2}]] }
        }
    }
    return $points
}

# A new V6 cut must keep two pitches from the net's own cuts in both directions.
proc crowds_cut {x y cuts} {
    global m6 m7
    foreach point $cuts {
        lassign $point x_cut y_cut
        if {abs($x_cut - $x) < 2 * [$m7 getPitch] && abs($y_cut - $y) < 2 * [$m6 getPitch]} { return 1 }
    }
    return 0
}

proc wire {layer_name x1 y1 x2 y2} {
    set half [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / 2}]
    set shape [list $layer_name [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
    return [list [list $layer_name [list [list point $x1 $y1] [list point $x2 $y2]] [list $shape]] $shape]
}

proc nearest_end {low high x} {
    if {$x < $low} { return $low }
    if {$x > $high} { return $high }
    return $x
}

# A bridge as {paths shapes length vias}: M6 wires along the tracks from each anchor to
# the point given, V6 cuts where the bridge changes layer, and an M7 wire between.
proc bridge_m7 {x7 y_a low_a high_a y_b low_b high_b cuts} {
    global v67 m6 m7 min_length
    set paths  {}
    set shapes {}
    set length 0
    set vias   0
    foreach {y low high} [list $y_a $low_a $high_a $y_b $low_b $high_b] {
        set x_end [nearest_end $low $high $x7]
        if {$x_end != $x7} {
            lassign [wire [$m6 getName] $x_end $y $x7 $y] path shape
            lappend paths $path
            lappend shapes $shape
            incr length [expr {abs($x7 - $x_end)}]
        }
        if {[list $x7 $y] in $cuts} continue
        if {[crowds_cut $x7 $y $cuts]} { return {} }
        set cut_shapes [via_shapes $v67 $x7 $y]
        lappend paths [list [$m6 getName] [list [list point $x7 $y] [list techvia $v67]] $cut_shapes]
        lappend shapes {*}$cut_shapes
        incr vias
    }
    set y_low  [expr {min($y_a, $y_b)}]
    set y_high [expr {max($y_a, $y_b)}]
    set short  [expr {[dict get $min_length [$m7 getName]] - ($y_high - $y_low + [$m7 getWidth])}]
    if {$short > 0} {
        incr y_low  [expr {-($short + 1) / 2}]
        incr y_high [expr {($short + 1) / 2}]
    }
    lassign [wire [$m7 getName] $x7 $y_low $x7 $y_high] path shape
    lappend paths $path
    lappend shapes $shape
    incr length [expr {$y_high - $y_low}]
    return [list $paths $shapes $length $vias]
}

# Bridges from one anchor to another, along a shared track or through M7
proc bridges {a b cuts} {
    global m6 m7 v67
    lassign $a layer_a track_a low_a high_a
    lassign $b layer_b track_b low_b high_b
    set options {}
    if {$layer_a eq $layer_b && $track_a == $track_b} {
        if {$high_a < $low_b} {
            set ends [list $high_a $low_b]
        } elseif {$high_b < $low_a} {
            set ends [list $high_b $low_a]
        } else {
            return {}
        }
        lassign $ends from to
        if {$layer_a eq [$m6 getName]} {
            lassign [wire $layer_a $from $track_a $to $track_a] path shape
        } else {
            lassign [wire $layer_a $track_a $from $track_a $to] path shape
        }
        return [list [list [list $path] [list $shape] [expr {$to - $from}] 0]]
    }
    if {$layer_a eq [$m7 getName] && $layer_b eq [$m6 getName]} {
        lassign [list $a $b] b a
        lassign $a layer_a track_a low_a high_a
        lassign $b layer_b track_b low_b high_b
    }
    if {$layer_a eq [$m6 getName] && $layer_b eq [$m7 getName]} {
        if {$track_a < $low_b || $track_a > $high_b || $track_b ni [m7_tracks $track_b $track_b]} { return {} }
        set paths  {}
        set shapes {}
        set vias   0
        set x_end [nearest_end $low_a $high_a $track_b]
        if {$x_end != $track_b} {
            lassign [wire $layer_a $x_end $track_a $track_b $track_a] path shape
            lappend paths $path
            lappend shapes $shape
        }
        if {[list $track_b $track_a] ni $cuts} {
            if {[crowds_cut $track_b $track_a $cuts]} { return {} }
            set cut_shapes [via_shapes $v67 $track_b $track_a]
            lappend paths [list $layer_a [list [list point $track_b $track_a] [list techvia $v67]] $cut_shapes]
            lappend shapes {*}$cut_shapes
            set vias 1
        }
        return [list [list $paths $shapes [expr {abs($track_b - $x_end)}] $vias]]
    }
    if {$layer_a eq [$m6 getName] && $layer_b eq [$m6 getName] && abs($track_a - $track_b) >= 2 * [$m6 getPitch]} {
        set low  [expr {min($low_a, $low_b) - 10 * [$m7 getPitch]}]
        set high [expr {max($high_a, $high_b) + 10 * [$m7 getPitch]}]
        foreach x7 [m7_tracks $low $high] {
            set option [bridge_m7 $x7 $track_a $low_a $high_a $track_b $low_b $high_b $cuts]
            if {[llength $option]} { lappend options $option }
        }
    }
    return $options
}

# Shapes of the other mended nets within clearance of the shapes
proc mended_hits {shapes name} {
    global mended clearance
    set hits {}
    dict for {other paths} $mended {
        if {$other eq $name} continue
        foreach path $paths {
            foreach other_shape [lindex $path 4] {
                lassign $other_shape layer oxl oyl oxh oyh
                foreach shape $shapes {
                    lassign $shape shape_layer xl yl xh yh
                    if {$layer ne $shape_layer || ![dict exists $clearance $layer]} continue
                    set gap [dict get $clearance $layer]
                    if {$oxl < $xh + $gap && $oxh > $xl - $gap && $oyl < $yh + $gap && $oyh > $yl - $gap} {
                        dict set hits $other 1
                    }
                }
            }
        }
    }
    return [dict keys $hits]
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    return ""
}

# The nets whose track was cut are bridged first, so that they take their own track back,
# and the nets that cut it find their way round.
set order {}
foreach name [dict keys $mended] {
    if {![dict exists $cut_spans $name]} { lappend order $name }
}
foreach name [dict keys $mended] {
    if {[dict exists $cut_spans $name]} { lappend order $name }
}

set bridge_reach 5000
set rerouted {}
set whole {}
foreach name $order {
    set net   [$block findNet $name]
    set rule  [$net getNonDefaultRule]
    set paths [dict get $mended $name]
    for {set step 0} {$step < 8} {incr step} {
        set parts [wire_parts $net $paths]
        set pinned {}
        foreach part $parts {
            lassign $part pins indices
            if {[llength $pins]} {
                lappend pinned $part
                continue
            }
            foreach index $indices { lset paths $index {} }
        }
        if {[llength $pinned] <= 1} break

        # The part of the driver, or the one with most pins, is joined last.
        set driver [driver_pin $net]
        set pinned [lsort -command [list apply {{driver a b} {
            set a_driver [expr {$driver in [lindex $a 0]}]
            set b_driver [expr {$driver in [lindex $b 0]}]
            if {$a_driver != $b_driver} { return [expr {$a_driver - $b_driver}] }
            return [expr {[llength [lindex $a 0]] - [llength [lindex $b 0]]}]
        }} $driver] $pinned]
        set part [lindex $pinned 0]
        set rest {}
        foreach other [lrange $pinned 1 end] { lappend rest {*}[lindex $other 1] }
        set cuts [cut_points $paths]

        set best ""
        foreach a [anchors $paths [lindex $part 1]] {
            foreach b [anchors $paths $rest] {
                lassign $a - track_a low_a high_a
                lassign $b - track_b low_b high_b
                set distance [expr {[lindex $a 0] eq [lindex $b 0]
                    ? abs($track_a - $track_b) + max(0, $low_a - $high_b, $low_b - $high_a)
                    : max(0, $low_b - $track_a, $track_a - $high_b) + max(0, $low_a - $track_b, $track_b - $high_a)}]
                if {$distance > $bridge_reach} continue
                foreach option [bridges $a $b $cuts] {
                    lassign $option bridge_paths bridge_shapes length vias
                    set hits [conflicts $bridge_shapes]
                    if {"supply" in $hits} continue
                    set trunk_hits [llength [mended_hits $bridge_shapes $name]]
                    foreach hit $hits {
                        if {[dict exists $trunk_names [lindex $hit 0]]} { incr trunk_hits }
                    }
                    set cost [expr {$trunk_hits * 10000 + [llength $hits] * 10 + $vias * 2 + $length / 64.0}]
                    if {$best eq "" || $cost < [lindex $best 0]} {
                        set best [list $cost $bridge_paths $bridge_shapes $hits $trunk_hits $a $b]
                    }
                }
            }
        }
        if {$best eq ""} {
            report "  not bridged: [join [lindex $part 0] {, }] of $name, no bridge within [um $bridge_reach] um"
            break
        }
        lassign $best cost bridge_paths bridge_shapes hits trunk_hits a b
        foreach path $bridge_paths {
            lassign $path layer_name ops shapes
            set layer [$tech findLayer $layer_name]
            set layer_rule [expr {$rule eq "NULL" ? "NULL" : [$rule getLayerRule $layer]}]
            if {$layer_rule eq "NULL"} { set layer_rule "" }
            lappend paths [list $layer ROUTED $layer_rule $ops $shapes]
        }
        foreach hit $hits {
            lassign $hit other index
            set other_paths [dict get $nearby $other]
            lset other_paths $index {}
            dict set nearby $other $other_paths
            dict set rerouted $other 1
        }
        dict set mended $name $paths
        set from [format "%s %s %s..%s" [lindex $a 0] [um [lindex $a 1]] [um [lindex $a 2]] [um [lindex $a 3]]]
        set to   [format "%s %s %s..%s" [lindex $b 0] [um [lindex $b 1]] [um [lindex $b 2]] [um [lindex $b 3]]]
        report "  bridged: [join [lindex $part 0] {, }] of $name, from $from to $to, [llength $bridge_paths] paths, [llength $hits] nets moved ($trunk_hits trunk)"
    }

    # A via that the removal left with one side joined to nothing goes too, or its pad on
    # that side stays short of the minimum area.
    set index 0
    set open_vias 0
    foreach path $paths {
        lassign $path layer type rule ops shapes
        if {[llength $path] && [lindex $ops end 0] in {techvia via}} {
            set via   [lindex $ops end 1]
            set sides [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            set loose 0
            foreach side $sides {
                set pad [lsearch -inline -index 0 $shapes $side]
                set joins 0
                set other_index 0
                foreach other $paths {
                    if {$other_index != $index} {
                        foreach shape [lindex $other 4] {
                            if {[lindex $shape 0] eq $side && [touching $pad $shape]} { incr joins }
                        }
                    }
                    incr other_index
                }
                foreach iterm [$net getITerms] {
                    foreach rect [pin_rects $iterm] {
                        if {[lindex $rect 0] eq $side && [touching $pad $rect]} { incr joins }
                    }
                }
                if {!$joins} { set loose 1 }
            }
            set near_removal 0
            foreach shape $shapes {
                foreach gone [dict get $removed $name] {
                    if {[touching $shape $gone]} { set near_removal 1 }
                }
            }
            if {$loose && $near_removal} {
                lset paths $index {}
                incr open_vias
            }
        }
        incr index
    }
    dict set mended $name $paths
    if {$open_vias} { report "  removed: $open_vias vias of $name with one side open" }
    set parts [wire_parts $net $paths]
    set pinned 0
    foreach part $parts {
        if {[llength [lindex $part 0]]} { incr pinned }
    }
    if {$pinned == 1} { dict set whole $name 1 }
}

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

global_route -start_incremental
foreach name [dict keys $mended] {
    write_paths [$block findNet $name] [lmap path [dict get $mended $name] {expr {[llength $path] ? $path : [continue]}}]
}
foreach name [dict keys $rerouted] {
    write_paths [$block findNet $name] [lmap path [dict get $nearby $name] {expr {[llength $path] ? $path : [continue]}}]
}
report "nets with removed or drawn wires: [dict size $mended] trunk, [dict size $rerouted] moved"
if {[info exists ::env(CLOCK_TRUNK_TCL)]} {
    source $::env(CLOCK_TRUNK_TCL)
}

# Every trunk net is held as a special net, which the router treats as fixed, while the
# moved nets route. The router would otherwise route anew each trunk net whose drawn
# landing it does not take as its own, and some of those landed in release 1.2 only while
# held. A mended net whose wire leaves pins apart is left to the router.
# A trunk net that the start's router check faulted is routed anew rather than held, where
# TRUNK_FAULTS names that check's report. Held, its drawn wire would keep the fault.
set faulted {}
if {[info exists ::env(TRUNK_FAULTS)] && $::env(TRUNK_FAULTS) ne ""} {
    if {![file readable $::env(TRUNK_FAULTS)]} {
        puts "trunk_bridge: FAIL, cannot read $::env(TRUNK_FAULTS)"
        exit 1
    }
    set channel [open $::env(TRUNK_FAULTS)]
    while {[gets $channel line] >= 0} {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] { dict set faulted $name 1 }
    }
    close $channel
    report "faults of the start: [dict size $faulted] nets"
}

set held {}
foreach net $trunk {
    if {[dict exists $faulted [$net getName]]} {
        report "  not held: [$net getName], which the start's router check faults"
        odb::dbWire_destroy [$net getWire]
        continue
    }
    if {[dict exists $mended [$net getName]] && ![dict exists $whole [$net getName]]} {
        report "  not held: [$net getName], whose wire leaves pins apart"
        continue
    }
    $net setSpecial
    lappend held $net
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT).drc -verbose 1
foreach net $held { $net clearSpecial }
report "trunk nets held during routing: [llength $held]"

# ------------------------------------------------------------
# Result
# ------------------------------------------------------------

set stray_count 0
set stray_left {}
foreach net $trunk {
    set paths [wire_paths $net]
    set strays [stray_paths $net $paths]
    if {![llength $strays]} continue
    incr stray_count [llength $strays]
    lappend stray_left "[$net getName] ([llength $strays])"
}
report "after routing: $stray_count paths below [$m6 getName] outside their pin boxes[expr {[llength $stray_left] ? " on [join $stray_left {, }]" : ""}]"
foreach name [dict keys $mended] {
    set net [$block findNet $name]
    set pinned 0
    foreach part [wire_parts $net [wire_paths $net]] {
        if {[llength [lindex $part 0]]} { incr pinned }
    }
    report "  $name: [expr {$pinned == 1 ? "whole" : "$pinned parts"}]"
}

write_db $::env(ECO_ODB)
set channel [open $::env(ECO_REPORT) w]
puts $channel [join $report_lines \n]
close $channel
