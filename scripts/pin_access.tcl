# ============================================================
# pin_access.tcl : chip-level routing trial of an abstract
# ============================================================

set started [clock milliseconds]
set report_lines {}
set faults {}

proc note {text} {
    global report_lines
    puts $text
    lappend report_lines $text
}

proc finish {verdict status} {
    global report_lines
    note "pin_access: $verdict"
    if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
        set channel [open $::env(REPORT) w]
        puts $channel [join $report_lines \n]
        close $channel
    }
    exit $status
}

proc fail {message} {
    finish "FAIL, $message" 1
}

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

foreach name {TECH_LEF ABSTRACT_LEF RULES_TCL TRACKS_TCL NET_LAYERS_TCL MARGIN REPORT ROUTED_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {TECH_LEF ABSTRACT_LEF RULES_TCL TRACKS_TCL NET_LAYERS_TCL} {
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
}
set margin_um $::env(MARGIN)
if {![string is double -strict $margin_um] || $margin_um <= 0} {
    fail "MARGIN '$margin_um' is not a positive length in um"
}

# ORIGIN="x y" in um places the block there instead of searching for the best origin.
set fixed_origin {}
if {[info exists ::env(ORIGIN)] && $::env(ORIGIN) ne ""} {
    set fixed_origin $::env(ORIGIN)
    if {[llength $fixed_origin] != 2 || ![string is double -strict [lindex $fixed_origin 0]]
            || ![string is double -strict [lindex $fixed_origin 1]]
            || min([lindex $fixed_origin 0], [lindex $fixed_origin 1]) < $margin_um} {
        fail "ORIGIN '$::env(ORIGIN)' is not two lengths in um of at least the margin"
    }
}

# The rules file is generated Tcl, and is run apart so that it cannot touch this script.
set channel [open $::env(RULES_TCL) r]
set rules_text [read $channel]
close $channel
set rules [interp create -safe]
if {[catch {$rules eval $rules_text} message]} {
    fail "$::env(RULES_TCL): $message"
}
foreach name {rules_reserved_layer rules_reserved_groups rules_track_pitch rules_track_offset rules_track_width} {
    if {![$rules eval [list info exists $name]]} { fail "$::env(RULES_TCL) sets no $name" }
    set $name [$rules eval [list set $name]]
}
interp delete $rules
if {![llength $rules_reserved_groups]} {
    fail "$::env(RULES_TCL) lists no reserved groups"
}

foreach lef [list $::env(TECH_LEF) $::env(ABSTRACT_LEF)] {
    if {[catch {read_lef $lef} message]} { fail "$lef not read: $message" }
}

set db     [ord::get_db]
set tech   [$db getTech]
set dbu    [$tech getDbUnitsPerMicron]
set blocks {}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "BLOCK"} { lappend blocks $master }
    }
}
if {[llength $blocks] != 1} {
    fail "$::env(ABSTRACT_LEF) holds [llength $blocks] block macros, not one"
}
set master [lindex $blocks 0]
set block_w [$master getWidth]
set block_h [$master getHeight]

proc dbu {microns} {
    global dbu
    return [expr {round($microns * $dbu)}]
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

set reserved_layer [$tech findLayer $rules_reserved_layer]
if {$reserved_layer eq "NULL" || $reserved_layer eq ""} {
    fail "$::env(RULES_TCL) names layer $rules_reserved_layer, which the technology lacks"
}
set track_pitch  [dbu $rules_track_pitch]
set track_offset [dbu $rules_track_offset]
set track_width  [dbu $rules_track_width]
foreach group $rules_reserved_groups {
    lassign $group first last x_low x_high
    if {![string is integer -strict $first] || ![string is integer -strict $last] || $first > $last
            || ![string is double -strict $x_low] || ![string is double -strict $x_high]
            || [dbu $x_low] < 0 || [dbu $x_high] > $block_w || $x_low >= $x_high} {
        fail "$::env(RULES_TCL): group {$group} does not lie across the block"
    }
}

# ------------------------------------------------------------
# Block pins
# ------------------------------------------------------------

# Each signal pin is taken at its shape nearest the outline, and the chip pin is the same
# shape moved out to the chip's edge on the same side.
set block_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set nearest ""
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
            set gaps [list west $xl east [expr {$block_w - $xh}] south $yl north [expr {$block_h - $yh}]]
            lassign [lsort -stride 2 -index 1 -integer $gaps] edge gap
            if {$nearest eq "" || $gap < [lindex $nearest 1]} {
                set nearest [list $edge $gap [$layer getName] $xl $yl $xh $yh]
            }
        }
    }
    if {$nearest eq ""} {
        lappend faults "pin [$mterm getName] has no shape on a routing layer"
        continue
    }
    lappend block_pins [list [$mterm getName] [$mterm getIoType] {*}$nearest]
}
if {![llength $block_pins]} {
    fail "$::env(ABSTRACT_LEF) has no signal pin"
}

# ------------------------------------------------------------
# Chip die and tracks
# ------------------------------------------------------------

# The chip is made with the technology where the database asks for it, and without where it
# takes the database alone.
if {[catch {odb::dbChip_create $db $tech} chip]} {
    set chip [odb::dbChip_create $db]
}
set block [odb::dbBlock_create $chip pin_access]
set margin [dbu $margin_um]

# The die is first made as large as the search below can reach, so that the tracks cover it,
# and is cut back once the instance is placed.
set search [dbu 1.0]
set reach  [expr {$margin + $search}]
foreach value $fixed_origin {
    set reach [expr {max($reach, [dbu $value] + 1)}]
}
set die_area [odb::Rect]
$die_area init 0 0 [expr {$reach + $margin + $block_w}] [expr {$reach + $margin + $block_h}]
$block setDieArea $die_area
source $::env(TRACKS_TCL)

proc grid_coordinates {layer axis} {
    global block
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || $grid eq ""} { return {} }
    return [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
}

# Instance origin
# The instance is placed at the first point beyond the margin where the most pin centres and
# reserved tracks lie on the chip's tracks. Vertical layers set x, horizontal layers y.
proc on_track_count {centres offset} {
    global on_grid
    set count 0
    foreach centre $centres {
        lassign $centre layer coordinate
        if {[info exists on_grid($layer,[expr {$coordinate + $offset}])]} { incr count }
    }
    return $count
}

# Centres off the chip's tracks, counted by layer, kind and distance to the nearest track
proc off_track {centres offset} {
    global on_grid grid_list
    set misses {}
    foreach centre $centres {
        lassign $centre layer coordinate kind
        set coordinate [expr {$coordinate + $offset}]
        if {[info exists on_grid($layer,$coordinate)]} continue
        set tracks $grid_list($layer)
        set index [lsearch -integer -sorted -bisect $tracks $coordinate]
        set distance ""
        foreach neighbour [lrange $tracks [expr {max($index, 0)}] $index+1] {
            set gap [expr {abs($neighbour - $coordinate)}]
            if {$distance eq "" || $gap < $distance} { set distance $gap }
        }
        dict incr misses [list $layer $kind $distance]
    }
    return $misses
}

set centres {x {} y {}}
foreach pin $block_pins {
    lassign $pin name io edge gap layer xl yl xh yh
    set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
    if {$vertical} {
        dict lappend centres x [list $layer [expr {($xl + $xh) / 2}] pins]
    } else {
        dict lappend centres y [list $layer [expr {($yl + $yh) / 2}] pins]
    }
}
set reserved_name [$reserved_layer getName]
foreach group $rules_reserved_groups {
    lassign $group first last
    for {set track $first} {$track <= $last} {incr track} {
        dict lappend centres x [list $reserved_name [expr {$track_offset + $track * $track_pitch}] "reserved tracks"]
    }
}

set off_track_counts {}
foreach axis {x y} fixed [list [lindex $fixed_origin 0] [lindex $fixed_origin 1]] {
    foreach layer [lsort -unique [lmap centre [dict get $centres $axis] {lindex $centre 0}]] {
        set grid_list($layer) [lsort -integer -unique [grid_coordinates [$tech findLayer $layer] $axis]]
        foreach coordinate $grid_list($layer) {
            set on_grid($layer,$coordinate) 1
        }
    }
    if {$fixed ne ""} {
        set origin($axis)   [dbu $fixed]
        set on_track($axis) [on_track_count [dict get $centres $axis] $origin($axis)]
    } else {
        set best_offset 0
        set best_count  -1
        for {set step 0} {$step < $search} {incr step} {
            set count [on_track_count [dict get $centres $axis] [expr {$margin + $step}]]
            if {$count > $best_count} {
                set best_count  $count
                set best_offset $step
            }
        }
        set origin($axis)   [expr {$margin + $best_offset}]
        set on_track($axis) $best_count
    }
    dict for {key count} [off_track [dict get $centres $axis] $origin($axis)] {
        dict incr off_track_counts $key $count
    }
    array unset on_grid
    array unset grid_list
}

set die_w [expr {$origin(x) + $block_w + $margin}]
set die_h [expr {$origin(y) + $block_h + $margin}]
set die_area [odb::Rect]
$die_area init 0 0 $die_w $die_h
$block setDieArea $die_area
foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
source $::env(TRACKS_TCL)

set inst [odb::dbInst_create $block $master u_[$master getName]]
$inst setOrient R0
$inst setLocation $origin(x) $origin(y)
$inst setPlacementStatus FIRM

# ------------------------------------------------------------
# Nets to the block pins
# ------------------------------------------------------------

proc chip_pin {net name io layer xl yl xh yh} {
    global block tech
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $xl $yl $xh $yh
    $bpin setPlacementStatus FIRM
}

set pin_counts {}
foreach pin $block_pins {
    lassign $pin name io edge gap layer xl yl xh yh
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    [$inst findITerm $name] connect $net
    set xl [expr {$xl + $origin(x)}]
    set xh [expr {$xh + $origin(x)}]
    set yl [expr {$yl + $origin(y)}]
    set yh [expr {$yh + $origin(y)}]
    switch -- $edge {
        north { chip_pin $net $name $io $layer $xl [expr {$die_h - ($origin(y) + $block_h - $yl)}] $xh $die_h }
        south { chip_pin $net $name $io $layer $xl 0 $xh [expr {$yh - $origin(y)}] }
        west  { chip_pin $net $name $io $layer 0 $yl [expr {$xh - $origin(x)}] $yh }
        east  { chip_pin $net $name $io $layer [expr {$die_w - ($origin(x) + $block_w - $xl)}] $yl $die_w $yh }
    }
    dict incr pin_counts "$edge $layer"
}

# ------------------------------------------------------------
# Nets across the block
# ------------------------------------------------------------

# One net on each reserved track, with a pin beyond the north edge and one beyond the south
# edge, each two pitches deep.
set crossing {}
set group_index 0
foreach group $rules_reserved_groups {
    lassign $group first last x_low x_high
    incr group_index
    set low  [expr {$origin(x) + [dbu $x_low]}]
    set high [expr {$origin(x) + [dbu $x_high]}]
    for {set track $first} {$track <= $last} {incr track} {
        set x  [expr {$origin(x) + $track_offset + $track * $track_pitch}]
        set xl [expr {$x - $track_width / 2}]
        set xh [expr {$xl + $track_width}]
        if {$xl < $low || $xh > $high} {
            fail "$::env(RULES_TCL): track $track (x [um [expr {$x - $origin(x)}]] um) is not inside group $group_index"
        }
        set name  ${reserved_name}_track_$track
        set net   [odb::dbNet_create $block $name]
        set depth [expr {2 * $track_pitch}]
        $net setSigType SIGNAL
        chip_pin $net ${name}_north OUTPUT $reserved_name $xl [expr {$die_h - $depth}] $xh $die_h
        chip_pin $net ${name}_south INPUT  $reserved_name $xl 0 $xh $depth
        lappend crossing [list $name $group_index $track $xl $xh $x_low $x_high]
        set group_of($name) $group_index
    }
}

# ------------------------------------------------------------
# Set-up figures
# ------------------------------------------------------------

set pin_count [llength $block_pins]
note "pin_access: abstract $::env(ABSTRACT_LEF), macro [$master getName] [um $block_w] by [um $block_h] um"
note "chip die: [um $die_w] by [um $die_h] um, instance [$inst getName] at ([um $origin(x)] [um $origin(y)]) R0 FIRM"
note "  margin [um $margin] um asked, west [um $origin(x)], south [um $origin(y)], east and north [um $margin] um"
if {[llength $fixed_origin]} {
    note "  origin fixed by ORIGIN, not searched"
}
set centre_count [expr {[llength [dict get $centres x]] + [llength [dict get $centres y]]}]
set centres_on   [expr {$on_track(x) + $on_track(y)}]
note "  block pins and reserved tracks on the chip's tracks: $centres_on of $centre_count"

# Every pin centre and reserved track must lie on a chip track. The router stops on a block
# pin off its track, so the trial ends here without routing.
if {$centres_on != $centre_count} {
    set missed [lmap key [lsort -index 0 [dict keys $off_track_counts]] {
        lassign $key layer kind distance
        set distance [expr {$distance eq "" ? "with no track" : "[um $distance] um off"}]
        format "%d %s %s %s" [dict get $off_track_counts $key] $layer $kind $distance
    }]
    note "fault: [expr {$centre_count - $centres_on}] of $centre_count block pins and reserved tracks lie off the\
        chip's tracks: [join $missed {, }]"
    finish "FAIL, the block lies off the chip's tracks and is not routed" 1
}
note "block signal pins: $pin_count, by edge and layer:"
foreach key [lsort [dict keys $pin_counts]] {
    lassign $key edge layer
    note [format "  %-5s %-4s %4d" $edge $layer [dict get $pin_counts $key]]
}
note "crossing nets on $reserved_name: [llength $crossing] in [llength $rules_reserved_groups] groups"

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

set bottom_layer M1
set top_layer    $reserved_name
set_routing_layers -signal $bottom_layer-$top_layer
note "routing: $bottom_layer to $top_layer, [thread_count] threads"

# The global router puts a share of the crossing nets on M5, which the block closes, and
# sends them around it. The chip keeps these nets on the reserved layer, so they are held
# there by name.
set held_layer $reserved_name
set held_nets  [lmap record $crossing {lindex $record 0}]
source $::env(NET_LAYERS_TCL)

# Every reserved track carries a net, and a global routing cell spans about nine tracks.
# Where a cell boundary cuts a track, the global router counts the track in one cell and
# the pin on it in the other, so the cells at a group's edge fall one track short and nets
# are sent around the block. The global route is therefore made without capacity limits,
# and the detailed router, which works on the tracks, judges what fits.
set grt_start [clock milliseconds]
if {[catch {global_route -infinite_cap} message]} {
    fail "global routing stopped: $message"
}
set grt_end [clock milliseconds]

set drc_file [file rootname $::env(REPORT)]_drc.rpt
if {[catch {detailed_route -output_drc $drc_file -verbose 1} message]} {
    fail "detailed routing stopped: $message"
}
set drt_end [clock milliseconds]
write_def $::env(ROUTED_DEF)

# ------------------------------------------------------------
# Connections
# ------------------------------------------------------------

# Metal shapes of a net's wire as {layer xl yl xh yh}. A via gives one shape on each of its
# metal layers, joined to each other.
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return {} }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            lappend shapes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax]]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL" || $via eq ""} { set via [$shape getVia] }
        lassign [$shape getViaXY] x y
        set metal {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            lappend metal [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
        lappend shapes $metal
    }
    return $shapes
}

proc touch {first second} {
    lassign $first layer xl yl xh yh
    lassign $second other_layer other_xl other_yl other_xh other_yh
    return [expr {$layer eq $other_layer && $xl <= $other_xh && $other_xl <= $xh && $yl <= $other_yh && $other_yl <= $yh}]
}

proc root {index} {
    global parent
    while {$parent($index) != $index} {
        set parent($index) $parent($parent($index))
        set index $parent($index)
    }
    return $index
}

# A net is routed when its wire joins the shapes of all its pins into one piece. The pins
# come first in the list of pieces.
proc joined {pieces terminal_count} {
    global parent
    array unset parent
    set count [llength $pieces]
    for {set index 0} {$index < $count} {incr index} { set parent($index) $index }
    for {set first 0} {$first < $count} {incr first} {
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            if {[root $first] == [root $second]} continue
            foreach shape [lindex $pieces $first] {
                foreach other [lindex $pieces $second] {
                    if {[touch $shape $other]} {
                        set parent([root $first]) [root $second]
                        break
                    }
                }
            }
        }
    }
    set roots {}
    for {set index 0} {$index < $terminal_count} {incr index} { lappend roots [root $index] }
    return [expr {[llength [lsort -unique $roots]] == 1}]
}

proc terminals {net} {
    global origin
    set pieces {}
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pieces $boxes
    }
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lappend boxes [list [$layer getName] [expr {[$box xMin] + $origin(x)}] [expr {[$box yMin] + $origin(y)}] \
                    [expr {[$box xMax] + $origin(x)}] [expr {[$box yMax] + $origin(y)}]]
            }
        }
        lappend pieces $boxes
    }
    return $pieces
}

# Obstructions of the block by layer, in chip coordinates
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    lappend obstructions([$layer getName]) [list [expr {[$box xMin] + $origin(x)}] [expr {[$box yMin] + $origin(y)}] \
        [expr {[$box xMax] + $origin(x)}] [expr {[$box yMax] + $origin(y)}]]
}

# The router takes an obstruction that overlaps a pin of the block as part of the pin, so a
# wire is also checked against the obstructions here, and one over an obstruction is a fault.
proc over_obstruction {shape} {
    global obstructions
    lassign $shape layer xl yl xh yh
    if {![info exists obstructions($layer)]} { return 0 }
    foreach box $obstructions($layer) {
        lassign $box box_xl box_yl box_xh box_yh
        if {$xl < $box_xh && $box_xl < $xh && $yl < $box_yh && $box_yl < $yh} { return 1 }
    }
    return 0
}

set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
set unrouted  {}
set off_layer {}
set over_obs  {}
set routed    0
foreach net [$block getNets] {
    set pins  [terminals $net]
    set wires [wire_shapes $net]
    if {[llength $wires] && [joined [concat $pins $wires] [llength $pins]]} {
        incr routed
    } else {
        lappend unrouted [$net getName]
    }
    set outside ""
    set covered ""
    foreach piece $wires {
        foreach shape $piece {
            set level [[$tech findLayer [lindex $shape 0]] getRoutingLevel]
            if {$outside eq "" && ($level < $bottom_level || $level > $top_level)} {
                set outside [lindex $shape 0]
            }
            if {$covered eq "" && [over_obstruction $shape]} {
                lassign $shape layer xl yl xh yh
                set covered "$layer at ([um $xl] [um $yl]) ([um $xh] [um $yh])"
            }
        }
    }
    if {$outside ne ""} { lappend off_layer "net [$net getName] has wire on $outside" }
    if {$covered ne ""} {
        set name [$net getName]
        set kind [expr {[info exists group_of($name)] ? "crossing net $name of group $group_of($name)" : "net $name"}]
        lappend over_obs "$kind has wire over an obstruction of the block on $covered"
    }
}

# Crossing nets on their tracks
# Every shape of a crossing net must lie on the reserved layer within the metal of its own
# track, so a via, a jog or a patch wider than the track counts against it.
proc off_track {name xl xh} {
    global block reserved_name
    foreach piece [wire_shapes [$block findNet $name]] {
        foreach shape $piece {
            lassign $shape layer shape_xl shape_yl shape_xh shape_yh
            if {$layer ne $reserved_name || $shape_xl < $xl || $shape_xh > $xh} {
                return "$layer at ([um $shape_xl] [um $shape_yl]) ([um $shape_xh] [um $shape_yh])"
            }
        }
    }
    return ""
}

set on_track_nets 0
set off_counts    {}
set off_examples  {}
foreach record $crossing {
    lassign $record name group_index track xl xh low high
    dict incr group_sizes $group_index
    dict set group_spans $group_index "block x $low to $high um"
    set shape [off_track $name $xl $xh]
    if {$shape eq ""} {
        incr on_track_nets
        continue
    }
    dict incr off_counts $group_index
    if {![dict exists $off_examples $group_index]} {
        dict set off_examples $group_index "$name with a shape on $shape"
    }
}

# ------------------------------------------------------------
# Router violations
# ------------------------------------------------------------

set violations {}
set markers    {}
set drc [$block findMarkerCategory DRC]
if {$drc ne "NULL" && $drc ne ""} {
    foreach category [$drc getMarkerCategories] {
        foreach marker [$category getMarkers] {
            set layer [$marker getTechLayer]
            set layer [expr {$layer eq "NULL" || $layer eq "" ? "no layer" : [$layer getName]}]
            dict incr violations "[$category getName] on $layer"
            set box [$marker getBBox]
            set sources [lmap source [$marker getSources] {$source getName}]
            lappend markers "[$category getName] on $layer at ([um [$box xMin]] [um [$box yMin]])\
                ([um [$box xMax]] [um [$box yMax]]), [join $sources {, }]"
        }
    }
}
set violation_count [llength $markers]
if {$violation_count != [drt::detailed_route_num_drvs]} {
    lappend faults "the router counts [drt::detailed_route_num_drvs] violations and leaves $violation_count markers"
}

# ============================================================
# Report
# ============================================================

set crossing_count [llength $crossing]
note "nets: [llength [$block getNets]], routed $routed, unrouted [llength $unrouted],\
    with wire over an obstruction of the block [llength $over_obs]"
note "router violations: $violation_count"
foreach key [lsort [dict keys $violations]] {
    note [format "  %-28s %6d" $key [dict get $violations $key]]
}
note "crossing nets on their own track: $on_track_nets of $crossing_count, groups with a net off its track:\
    [dict size $off_counts] of [llength $rules_reserved_groups]"
note [format "run time: global route %.1f s, detailed route %.1f s, whole run %.1f s" \
    [expr {($grt_end - $grt_start) / 1000.0}] [expr {($drt_end - $grt_end) / 1000.0}] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]

# Faults
foreach name [lrange $unrouted 0 19] {
    lappend faults "net $name is unrouted"
}
if {[llength $unrouted] > 20} {
    lappend faults "[expr {[llength $unrouted] - 20}] more nets unrouted"
}
foreach line $off_layer {
    lappend faults "$line, outside $bottom_layer to $top_layer"
}
foreach line $over_obs {
    lappend faults $line
}
dict for {group_index count} $off_counts {
    lappend faults "group $group_index ([dict get $group_spans $group_index]): $count of\
        [dict get $group_sizes $group_index] crossing nets off their track, such as [dict get $off_examples $group_index]"
}
foreach line [lrange $markers 0 19] {
    lappend faults "violation $line"
}
if {$violation_count > 20} {
    lappend faults "[expr {$violation_count - 20}] more router violations"
}
foreach fault $faults {
    note "fault: $fault"
}
if {[llength $faults]} {
    finish "FAIL, [llength $faults] faults" 1
}
finish PASS 0
