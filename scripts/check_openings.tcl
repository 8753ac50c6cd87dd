# ============================================================
# check_openings.tcl : abstract openings against the routed block
# ============================================================

proc fail {message} {
    puts "check_openings: FAIL, $message"
    exit 1
}

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

# The abstract generation sources this script with its database loaded and its rules read.
# Run alone, it reads both.
proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
    return $::env($name)
}

set abstract_file [input_file ABSTRACT_LEF]
if {[ord::get_db_block] eq "NULL"} {
    set odb_file [input_file FINAL_ODB]
    if {[catch {read_db $odb_file} message]} { fail "$odb_file not read: $message" }
}
if {![info exists rules_reserved_groups]} {
    input_file RULES_TCL
    set channel [open $::env(RULES_TCL) r]
    set rules_text [read $channel]
    close $channel
    set rules [interp create -safe]
    if {[catch {$rules eval $rules_text} message]} { fail "$::env(RULES_TCL): $message" }
    foreach name {rules_reserved_layer rules_reserved_groups} {
        if {![$rules eval [list info exists $name]]} { fail "$::env(RULES_TCL) sets no $name" }
        set $name [$rules eval [list set $name]]
    }
    interp delete $rules
}

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no routed block is loaded" }
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_xl die_yl die_xh die_yh
set dbu [$tech getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc box_text {box} {
    lassign $box xl yl xh yh
    return "([um $xl] [um $yl]) ([um $xh] [um $yh])"
}

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

# The abstract is read as the chip's router reads it, into a library of its own.
set libraries [$db getLibs]
if {[catch {read_lef $abstract_file} message]} { fail "$abstract_file not read: $message" }
set masters {}
foreach library [$db getLibs] {
    if {$library in $libraries} continue
    foreach master [$library getMasters] {
        if {[$master getType] eq "BLOCK"} { lappend masters $master }
    }
}
if {[llength $masters] != 1} { fail "$abstract_file holds [llength $masters] block macros, not one" }
set master [lindex $masters 0]
if {[$master getWidth] != $die_xh - $die_xl || [$master getHeight] != $die_yh - $die_yl} {
    fail "macro [$master getName] is [um [$master getWidth]] by [um [$master getHeight]] um,\
        the block's die [um [expr {$die_xh - $die_xl}]] by [um [expr {$die_yh - $die_yl}]] um"
}
if {[$master getOrigin] ne {0 0}} { fail "macro [$master getName] has its origin at [$master getOrigin]" }

# Obstructions and pins in the block's coordinates, which start at the die's lower left
# corner in the abstract
proc placed {box} {
    global die_xl die_yl
    return [list [expr {[$box xMin] + $die_xl}] [expr {[$box yMin] + $die_yl}] \
        [expr {[$box xMax] + $die_xl}] [expr {[$box yMax] + $die_yl}]]
}

set obstructions {}
set rule_widths  {}
set obstruction_count 0
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    dict lappend obstructions $name [placed $box]
    incr obstruction_count
    set width [$box getDesignRuleWidth]
    if {$width > 0 && (![dict exists $rule_widths $name] || $width < [dict get $rule_widths $name])} {
        dict set rule_widths $name $width
    }
}
if {!$obstruction_count} { fail "$abstract_file has no obstruction on a routing layer" }

# Metal of a pin's own net that meets the pin and continues it in line, in the pin's own
# width, may lie in its window, because a chip wire that touches it joins the same net.
# The M6 wires on pins 0.069 um deep reach into windows 0.070 um deep in this way.
set pin_boxes {}
set pin_lanes {}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lassign [placed $box] xl yl xh yh
            set gaps [list west [expr {$xl - $die_xl}] east [expr {$die_xh - $xh}] \
                south [expr {$yl - $die_yl}] north [expr {$die_yh - $yh}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
            set far  [expr {$die_xh - $die_xl + $die_yh - $die_yl}]
            if {$edge in {west east}} {
                set lane [list [expr {$die_xl - $far}] $yl [expr {$die_xh + $far}] $yh]
            } else {
                set lane [list $xl [expr {$die_yl - $far}] $xh [expr {$die_yh + $far}]]
            }
            dict lappend pin_lanes [$mterm getName] [list [$layer getName] {*}$lane $xl $yl $xh $yh]
            if {[$mterm getSigType] ni {POWER GROUND}} {
                dict lappend pin_boxes [$layer getName] [list [$mterm getName] $xl $yl $xh $yh]
            }
        }
    }
}
if {![dict size $pin_lanes]} { fail "$abstract_file has no pin shape on a routing layer" }

# ------------------------------------------------------------
# Openings
# ------------------------------------------------------------

# Rectangles of a region that no box covers, from slices of the region along x
proc uncovered {region boxes} {
    lassign $region region_xl region_yl region_xh region_yh
    set breaks [list $region_xl $region_xh]
    set inside {}
    foreach box $boxes {
        lassign $box xl yl xh yh
        set xl [expr {max($xl, $region_xl)}]
        set xh [expr {min($xh, $region_xh)}]
        set yl [expr {max($yl, $region_yl)}]
        set yh [expr {min($yh, $region_yh)}]
        if {$xl >= $xh || $yl >= $yh} continue
        lappend inside [list $xl $yl $xh $yh]
        lappend breaks $xl $xh
    }
    set breaks [lsort -integer -unique $breaks]
    set inside [lsort -integer -index 0 $inside]

    set rectangles {}
    set open {}
    foreach start [lrange $breaks 0 end-1] end [lrange $breaks 1 end] {
        set covered {}
        foreach box $inside {
            lassign $box xl yl xh yh
            if {$xl > $start} break
            if {$xh >= $end} { lappend covered [list $yl $yh] }
        }
        set spans {}
        set from $region_yl
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span low high
            if {$low > $from} { lappend spans [list $from $low] }
            set from [expr {max($from, $high)}]
        }
        if {$from < $region_yh} { lappend spans [list $from $region_yh] }

        # A span open in the slice before is carried on, and closed where it stops.
        set next {}
        foreach span $spans {
            if {[dict exists $open $span]} {
                dict set next $span [dict get $open $span]
            } else {
                dict set next $span $start
            }
        }
        dict for {span first} $open {
            if {![dict exists $next $span]} {
                lappend rectangles [list $first [lindex $span 0] $start [lindex $span 1]]
            }
        }
        set open $next
    }
    dict for {span first} $open {
        lappend rectangles [list $first [lindex $span 0] $region_xh [lindex $span 1]]
    }
    return $rectangles
}

# Openings are indexed in columns along x. Beyond the die every layer is open to the chip.
set column [expr {5 * $dbu}]
set reach  [expr {2 * $dbu}]
set outside [list \
    [list [expr {$die_xl - $reach}] [expr {$die_yl - $reach}] $die_xl [expr {$die_yh + $reach}]] \
    [list $die_xh [expr {$die_yl - $reach}] [expr {$die_xh + $reach}] [expr {$die_yh + $reach}]] \
    [list $die_xl [expr {$die_yl - $reach}] $die_xh $die_yl] \
    [list $die_xl $die_yh $die_xh [expr {$die_yh + $reach}]]]

array unset bins
array unset openings
array unset inner_count
set routing_layers {}
set opening_count  {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    lappend routing_layers $name
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set inner [uncovered [list $die_xl $die_yl $die_xh $die_yh] $boxes]
    dict set opening_count $name [llength $inner]
    set inner_count($name) [llength $inner]
    set index 0
    foreach rectangle [concat $inner $outside] {
        lassign $rectangle xl yl xh yh
        set openings($name,$index) $rectangle
        for {set bin [expr {($xl - $die_xl) / $column}]} {$bin <= ($xh - $die_xl) / $column} {incr bin} {
            lappend bins($name,$bin) $index
        }
        incr index
    }
}

# Name of an opening for the fault lines, from the reserved group that it holds or the pin
# nearest to the box in it
proc opening_name {layer opening box} {
    global rules_reserved_layer rules_reserved_groups pin_boxes dbu die_xl die_yl die_xh die_yh
    lassign $box xl yl xh yh
    if {$xh <= $die_xl || $xl >= $die_xh || $yh <= $die_yl || $yl >= $die_yh} {
        return "the chip's side of the die edge"
    }
    if {$layer eq $rules_reserved_layer} {
        lassign $opening open_xl open_yl open_xh open_yh
        set index 0
        foreach group $rules_reserved_groups {
            incr index
            set low  [expr {round([lindex $group 2] * $dbu) + $die_xl}]
            set high [expr {round([lindex $group 3] * $dbu) + $die_xl}]
            if {$open_xl < $high && $open_xh > $low} {
                return "the opening of reserved group $index (x [um $low] to [um $high] um)"
            }
        }
    }
    set nearest ""
    if {[dict exists $pin_boxes $layer]} {
        foreach pin [dict get $pin_boxes $layer] {
            lassign $pin name pin_xl pin_yl pin_xh pin_yh
            set gap [expr {max($pin_xl - $xh, $xl - $pin_xh, $pin_yl - $yh, $yl - $pin_yh, 0)}]
            if {$nearest eq "" || $gap < [lindex $nearest 1]} { set nearest [list $name $gap] }
        }
    }
    if {$nearest ne "" && [lindex $nearest 1] < $dbu} {
        return "the window of pin [lindex $nearest 0]"
    }
    return "an opening"
}

# ------------------------------------------------------------
# Spacing beside the openings
# ------------------------------------------------------------

# Where the obstructions carry a rule width, the chip's router keeps only the spacing of
# that width from them. Block metal wider than that needs more, so it must lie that much
# further under the obstructions. On other layers the router takes the obstructions as
# drawn and block metal needs no margin.
proc table_spacing {layer width run} {
    set spacing [$layer getSpacing]
    if {[$layer hasV55SpacingRules]} {
        set spacing [expr {max($spacing, [$layer findV55Spacing $width $run])}]
    }
    return $spacing
}

array unset margins
proc margin {name width run} {
    global rule_widths tech margins
    if {![dict exists $rule_widths $name]} { return 0 }
    set key $name,$width,$run
    if {![info exists margins($key)]} {
        set layer [$tech findLayer $name]
        set minimum [$layer getWidth]
        set kept [table_spacing $layer [expr {max([dict get $rule_widths $name], $minimum)}] 0]
        set needed [table_spacing $layer [expr {max($width, $minimum)}] $run]
        set margins($key) [expr {max(0, $needed - $kept)}]
    }
    return $margins($key)
}

# ------------------------------------------------------------
# Block metal
# ------------------------------------------------------------

# A shape that meets a pin of its own net on the pin's layer, with its part in question
# inside the pin's lane: 1 where the part lies on the pin, 2 where it continues the pin
proc own_lane {name net box part} {
    global net_pins pin_lanes
    if {$net eq "" || ![info exists net_pins($net)]} { return 0 }
    lassign $box xl yl xh yh
    lassign $part part_xl part_yl part_xh part_yh
    foreach pin $net_pins($net) {
        if {![dict exists $pin_lanes $pin]} continue
        foreach lane [dict get $pin_lanes $pin] {
            lassign $lane lane_layer lane_xl lane_yl lane_xh lane_yh pin_xl pin_yl pin_xh pin_yh
            if {$lane_layer eq $name && $xl <= $pin_xh && $xh >= $pin_xl && $yl <= $pin_yh && $yh >= $pin_yl
                    && $part_xl >= $lane_xl && $part_xh <= $lane_xh && $part_yl >= $lane_yl && $part_yh <= $lane_yh} {
                if {$part_xl >= $pin_xl && $part_xh <= $pin_xh && $part_yl >= $pin_yl && $part_yh <= $pin_yh} {
                    return 1
                }
                return 2
            }
        }
    }
    return 0
}

# One metal shape of the block against the openings of its layer. Metal that overlaps an
# opening, grown by the margin of its width, is a fault unless it continues a pin of its
# own net. The gap to the nearest opening inside the die is kept for the figures.
proc check_shape {name owner net box} {
    global bins openings inner_count column die_xl faults fault_count near near_distance nearest continued
    lassign $box xl yl xh yh
    set width  [expr {min($xh - $xl, $yh - $yl)}]
    set run    [expr {max($xh - $xl, $yh - $yl)}]
    set grow   [margin $name $width $run]
    set search [expr {max($grow, $near_distance)}]
    set seen {}
    for {set bin [expr {($xl - $search - $die_xl) / $column}]} {$bin <= ($xh + $search - $die_xl) / $column} {incr bin} {
        if {![info exists bins($name,$bin)]} continue
        foreach index $bins($name,$bin) {
            if {[dict exists $seen $index]} continue
            dict set seen $index 1
            lassign $openings($name,$index) open_xl open_yl open_xh open_yh
            set gap [expr {max($open_xl - $xh, $xl - $open_xh, $open_yl - $yh, $yl - $open_yh)}]
            if {$gap >= $search} continue
            set part [list [expr {max($xl - $grow, $open_xl)}] [expr {max($yl - $grow, $open_yl)}] \
                [expr {min($xh + $grow, $open_xh)}] [expr {min($yh + $grow, $open_yh)}]]
            lassign $part part_xl part_yl part_xh part_yh
            if {$part_xl >= $part_xh || $part_yl >= $part_yh} {
                if {$index >= $inner_count($name) || [own_lane $name $net $box $box]} continue
                dict incr near $name
                if {![dict exists $nearest $name] || $gap < [lindex [dict get $nearest $name] 0]} {
                    dict set nearest $name [list $gap $owner]
                }
                continue
            }
            set own [own_lane $name $net $box $part]
            if {$own == 2} { dict incr continued $name }
            if {$own} continue
            incr fault_count
            if {[llength $faults] >= 30} continue
            set where [opening_name $name $openings($name,$index) $part]
            if {$gap < 0} {
                lappend faults "$name $owner at [box_text $box] lies in $where, over [box_text $part]"
            } else {
                lappend faults "$name $owner at [box_text $box], [um $width] um wide, is [um $gap] um from\
                    $where, and its width needs [um $grow] um"
            }
        }
    }
}

set faults      {}
set fault_count 0
set near_distance [expr {$dbu / 5}]
array unset net_pins
set near      {}
set nearest   {}
set continued {}
set started [clock milliseconds]

# Nets of the block pins
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lappend net_pins([$net getName]) [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            check_shape [$layer getName] "pin [$bterm getName]" [$net getName] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Routed wires and their vias
set shape_count 0
set iterator [odb::dbWireShapeItr]
set shape    [odb::dbShape]
foreach net [$block getNets] {
    set net_name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            incr shape_count
            if {![$shape isVia]} {
                check_shape [[$shape getTechLayer] getName] "wire of net $net_name" $net_name \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                check_shape [$layer getName] "via of net $net_name" $net_name \
                    [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            incr shape_count
            if {![$sbox isVia]} {
                check_shape [[$sbox getTechLayer] getName] "wire of net $net_name" $net_name \
                    [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                continue
            }
            foreach box [$sbox getViaBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                check_shape [$layer getName] "via of net $net_name" $net_name \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Cells and macros. Only an instance within reach of an opening on a layer of its master is
# opened up.
proc near_opening {box names} {
    global bins openings column die_xl reach
    lassign $box xl yl xh yh
    foreach name $names {
        for {set bin [expr {($xl - $reach - $die_xl) / $column}]} {$bin <= ($xh + $reach - $die_xl) / $column} {incr bin} {
            if {![info exists bins($name,$bin)]} continue
            foreach index $bins($name,$bin) {
                lassign $openings($name,$index) open_xl open_yl open_xh open_yh
                if {$open_xl < $xh + $reach && $open_xh > $xl - $reach && $open_yl < $yh + $reach && $open_yh > $yl - $reach} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc master_layers {master} {
    global layers_of
    set name [$master getName]
    if {![info exists layers_of($name)]} {
        set boxes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] { lappend boxes {*}[$mpin getGeometry] }
        }
        set names {}
        foreach box $boxes {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} { lappend names [$layer getName] }
        }
        set layers_of($name) [lsort -unique $names]
    }
    return $layers_of($name)
}

array unset layers_of
set instance_count 0
foreach inst [$block getInsts] {
    set bounds [$inst getBBox]
    set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    if {![near_opening $box [master_layers [$inst getMaster]]]} continue
    incr instance_count
    set transform [$inst getTransform]
    set shapes {}
    foreach box [[$inst getMaster] getObstructions] {
        lappend shapes [list "obstruction of instance [$inst getName]" "" $box]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list "pin [$inst getName]/[[$iterm getMTerm] getName]" $net_name $box]
            }
        }
    }
    foreach record $shapes {
        lassign $record owner net_name box
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set rectangle [odb::Rect]
        $rectangle init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rectangle
        check_shape [$layer getName] $owner $net_name \
            [list [$rectangle xMin] [$rectangle yMin] [$rectangle xMax] [$rectangle yMax]]
    }
}

# ============================================================
# Report
# ============================================================

puts "check_openings: abstract $abstract_file, block [$block getName],\
    [um [expr {$die_xh - $die_xl}]] by [um [expr {$die_yh - $die_yl}]] um"
puts "block shapes: $shape_count wire and via shapes, [llength [$block getBTerms]] pins,\
    $instance_count instances near an opening, [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
puts "openings inside the die by layer, with the other block metal within [um $near_distance] um of them\
    and the wires that continue a pin into its window:"
puts [format "  %-5s %8s %11s %8s %9s  %s" layer openings "rule width" shapes continued "nearest other metal"]
foreach name $routing_layers {
    set count [dict get $opening_count $name]
    if {!$count} continue
    set rule   [expr {[dict exists $rule_widths $name] ? [um [dict get $rule_widths $name]] : "none"}]
    set close  [expr {[dict exists $near $name] ? [dict get $near $name] : 0}]
    set joined [expr {[dict exists $continued $name] ? [dict get $continued $name] : 0}]
    set nearest_text "-"
    if {[dict exists $nearest $name]} {
        lassign [dict get $nearest $name] gap owner
        set nearest_text "[um $gap] um, $owner"
    }
    puts [format "  %-5s %8d %11s %8d %9d  %s" $name $count $rule $close $joined $nearest_text]
}

foreach fault $faults {
    puts "fault: $fault"
}
if {$fault_count > [llength $faults]} {
    puts "fault: [expr {$fault_count - [llength $faults]}] more not listed"
}
if {$fault_count} {
    puts "check_openings: FAIL, $fault_count block shapes lie in or too close to openings of the abstract"
    exit 1
}
puts "check_openings: PASS"
