# ============================================================
# handoff_layout.tcl : block abstract and final netlist
# ============================================================

read_db $::env(FINAL_ODB)
source $::env(RULES_TCL)

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

# Both speed grades must share one abstract, but the written OBS holds the layout's own
# shapes and implants. Only the header, the pins and the M9 obstructions of the written
# file are kept, and the rest of the OBS is rebuilt from the die, the pins and the rules.
write_abstract_lef $::env(HANDOFF_LEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
lassign $die_box die_xl die_yl die_xh die_yh

# Rectangles of a region outside the holes, from slices of the region along x or y
proc cut {region holes axis} {
    lassign [expr {$axis eq "x" ? {0 2 1 3} : {1 3 0 2}}] along_low along_high across_low across_high
    lassign $region region_xl region_yl region_xh region_yh
    set breaks [list [lindex $region $along_low] [lindex $region $along_high]]
    set inside {}
    foreach hole $holes {
        lassign $hole xl yl xh yh
        set clipped [list [expr {max($xl, $region_xl)}] [expr {max($yl, $region_yl)}] \
            [expr {min($xh, $region_xh)}] [expr {min($yh, $region_yh)}]]
        lassign $clipped xl yl xh yh
        if {$xl >= $xh || $yl >= $yh} continue
        lappend inside $clipped
        lappend breaks [lindex $clipped $along_low] [lindex $clipped $along_high]
    }
    set breaks [lsort -integer -unique $breaks]

    set slices {}
    foreach start [lrange $breaks 0 end-1] end [lrange $breaks 1 end] {
        set covered {}
        foreach hole $inside {
            if {[lindex $hole $along_low] <= $start && [lindex $hole $along_high] >= $end} {
                lappend covered [list [lindex $hole $across_low] [lindex $hole $across_high]]
            }
        }
        set spans {}
        set from [lindex $region $across_low]
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span low high
            if {$low > $from} { lappend spans [list $from $low] }
            set from [expr {max($from, $high)}]
        }
        if {$from < [lindex $region $across_high]} { lappend spans [list $from [lindex $region $across_high]] }
        if {[llength $slices] && [lindex $slices end 2] eq $spans} {
            lset slices end 1 $end
        } else {
            lappend slices [list $start $end $spans]
        }
    }

    set boxes {}
    foreach slice $slices {
        lassign $slice start end spans
        foreach span $spans {
            lassign $span low high
            lappend boxes [expr {$axis eq "x" ? [list $start $low $end $high] : [list $low $start $high $end]}]
        }
    }
    return $boxes
}

# Spacing the router keeps between two wires of the layer's minimum width, over the given
# parallel run, from the layer's spacing table
proc clearance {layer run} {
    set width   [$layer getWidth]
    set spacing [$layer getSpacing]
    if {[$layer hasV55SpacingRules]} {
        set spacing [expr {max($spacing, [$layer findV55Spacing $width $run])}]
    }
    return $spacing
}

# Pin windows
# A window is the pin grown along its edge by the clearance of the layer and taken out to
# that edge, so that the chip reaches each signal pin from outside the block only. The
# growth stops there, because the block's router may run other nets on the neighbouring
# tracks at the edge, and only that spacing next to a pin is sure to be free.
set pins   {}
set depths {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
            set gaps [list west [expr {$xl - $die_xl}] east [expr {$die_xh - $xh}] \
                south [expr {$yl - $die_yl}] north [expr {$die_yh - $yh}]]
            set edge  [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
            set reach [dict get [list west [expr {$xh - $die_xl}] east [expr {$die_xh - $xl}] \
                south [expr {$yh - $die_yl}] north [expr {$die_yh - $yl}]] $edge]
            lappend pins [list $layer $edge $xl $yl $xh $yh]
            if {![dict exists $depths $layer $edge] || [dict get $depths $layer $edge] < $reach} {
                dict set depths $layer $edge $reach
            }
        }
    }
}

# The windows on one edge of a layer are all as deep as its deepest pin. Pins placed a
# grid step short of the others would otherwise leave slivers of obstruction.
set windows {}
foreach pin $pins {
    lassign $pin layer edge xl yl xh yh
    set depth   [dict get $depths $layer $edge]
    set spacing [clearance [$tech findLayer $layer] $depth]
    switch -- $edge {
        west  { set window [list $die_xl [expr {$yl - $spacing}] [expr {$die_xl + $depth}] [expr {$yh + $spacing}]] }
        east  { set window [list [expr {$die_xh - $depth}] [expr {$yl - $spacing}] $die_xh [expr {$yh + $spacing}]] }
        south { set window [list [expr {$xl - $spacing}] $die_yl [expr {$xh + $spacing}] [expr {$die_yl + $depth}]] }
        north { set window [list [expr {$xl - $spacing}] [expr {$die_yh - $depth}] [expr {$xh + $spacing}] $die_yh] }
    }
    dict lappend windows $layer $window
}

# Obstructions on M1 to M6
# Each layer is split into an inner rectangle and four edge strips as deep as the windows
# on their edges, and the windows are cut out of the strips.
set obstructions {}
foreach layer {M1 M2 M3 M4 M5 M6} {
    set holes {}
    set strip {west 0 east 0 south 0 north 0}
    if {[dict exists $windows $layer]} {
        set holes [dict get $windows $layer]
        set strip [dict merge $strip [dict get $depths $layer]]
    }
    set inner_xl [expr {$die_xl + [dict get $strip west]}]
    set inner_xh [expr {$die_xh - [dict get $strip east]}]
    set inner_yl [expr {$die_yl + [dict get $strip south]}]
    set inner_yh [expr {$die_yh - [dict get $strip north]}]
    set boxes {}
    foreach {region axis} [list \
            [list $inner_xl $inner_yl $inner_xh $inner_yh] x \
            [list $die_xl   $die_yl   $inner_xl $die_yh]   y \
            [list $inner_xh $die_yl   $die_xh   $die_yh]   y \
            [list $inner_xl $die_yl   $inner_xh $inner_yl] x \
            [list $inner_xl $inner_yh $inner_xh $die_yh]   x] {
        lassign $region xl yl xh yh
        if {$xl < $xh && $yl < $yh} {
            lappend boxes {*}[cut $region $holes $axis]
        }
    }
    dict set obstructions $layer $boxes
}

# Obstructions on M7 and M8
# The reserved groups stay open over the whole die height, margins included. A group's
# edge is the metal edge of its outer tracks, and the obstruction stands back from it by
# the clearance of the layer, or the router cannot use those tracks.
set reserved [$tech findLayer $rules_reserved_layer]
set setback  [clearance $reserved [expr {$die_yh - $die_yl}]]
set groups [lmap group $rules_reserved_groups {
    list [expr {[ord::microns_to_dbu [lindex $group 2]] - $setback}] $die_yl \
        [expr {[ord::microns_to_dbu [lindex $group 3]] + $setback}] $die_yh
}]
dict set obstructions $rules_reserved_layer [cut $die_box $groups x]

# M8 is closed over the whole die, because it holds the block's own grid, which a grade
# may change.
dict set obstructions M8 [list $die_box]

# OBS section
# The M9 obstructions are the supply straps, which both grades share, and are taken as
# written. Coordinates are given from the die's lower left corner.
set written_layers {M9}
set dbu    [$tech getDbUnitsPerMicron]
set digits [string length [expr {$dbu - 1}]]
proc microns {value} {
    global dbu digits
    return [string trimright [string trimright [format %.*f $digits [expr {double($value) / $dbu}]] 0] .]
}

set channel [open $::env(HANDOFF_LEF) r]
set lines [split [read -nonewline $channel] \n]
close $channel
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end   [lsearch -exact -start $obs_start $lines "  END"]
if {$obs_start < 0 || $obs_end < 0} {
    error "handoff_layout.tcl: no OBS section in $::env(HANDOFF_LEF)"
}

set written {}
set layer ""
foreach line [lrange $lines $obs_start+1 $obs_end-1] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {$layer in $written_layers && [regexp {^\s*RECT\s} $line]} {
        dict lappend written $layer $line
    }
}

# The obstructions of a layer with openings are given the layer's minimum width as their
# rule width. The router would otherwise take them for wide metal and keep the wide-metal
# spacing of the layer's table from them, which no wire on a pin or on a group's outer
# track can meet. The check below holds the block's wide metal far enough from the openings.
set opened [lsort -unique [concat [dict keys $windows] $rules_reserved_layer]]
set obs_lines [list "  OBS"]
set counts    {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {$layer in $written_layers} {
        set rects [expr {[dict exists $written $layer] ? [dict get $written $layer] : {}}]
    } else {
        set rects {}
        foreach box [dict get $obstructions $layer] {
            lassign $box xl yl xh yh
            lappend rects "     RECT  [microns [expr {$xl - $die_xl}]] [microns [expr {$yl - $die_yl}]]\
                [microns [expr {$xh - $die_xl}]] [microns [expr {$yh - $die_yl}]] ;"
        }
    }
    if {[llength $rects]} {
        set rule ""
        if {$layer in $opened} {
            set rule " DESIGNRULEWIDTH [microns [[$tech findLayer $layer] getWidth]]"
        }
        lappend obs_lines "    LAYER $layer$rule ;" {*}$rects
    }
    lappend counts "$layer [llength $rects]"
}
lappend obs_lines "  END"

set channel [open $::env(HANDOFF_LEF) w]
puts $channel [join [lreplace $lines $obs_start $obs_end {*}$obs_lines] \n]
close $channel
puts "abstract obstructions: [join $counts {, }]"

# Openings against the routed layout
set ::env(ABSTRACT_LEF) $::env(HANDOFF_LEF)
source [file join [file dirname [info script]] .. scripts check_openings.tcl]

# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

# Fill, decap and tap cells have supply pins only and stay out of the netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {!$signal_pins} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
