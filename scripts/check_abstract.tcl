# ============================================================
# check_abstract.tcl : hand-off abstract against the pin plan
# ============================================================

proc fail {message} {
    puts "check_abstract: FAIL, $message"
    exit 1
}

set lef_file   ""
set rules_file ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -lef    { set argv [lassign $argv lef_file] }
        -rules  { set argv [lassign $argv rules_file] }
        default { fail "unknown argument '$word'" }
    }
}
if {$lef_file eq "" || $rules_file eq ""} {
    fail "usage: check_abstract.tcl -lef BLOCK.lef -rules RULES.tcl"
}
foreach path [list $lef_file $rules_file] {
    if {![file readable $path]} { fail "cannot read $path" }
}

# ------------------------------------------------------------
# Pin plan
# ------------------------------------------------------------

# Edge, ports, layers and pin count of each row of the specification's pin table
set plan {
    {north {miss_* fill0_* fill1_*}         M5        198}
    {south {cmt0_* cmt1_*}                  M5        204}
    {west  {clk pclk}                       M6        2}
    {west  {rst_n presetn apb_* scan_*}     {M4 M6}   123}
}
set supply_layer M9
set supply_pins  {VDD POWER VSS GROUND}

# ------------------------------------------------------------
# Reserved groups
# ------------------------------------------------------------

# The rules file is generated Tcl, and is run apart so that it cannot touch this script.
set channel [open $rules_file r]
set rules_text [read $channel]
close $channel
set rules [interp create -safe]
if {[catch {$rules eval $rules_text} message]} {
    fail "$rules_file: $message"
}
foreach name {rules_reserved_layer rules_reserved_groups rules_track_pitch} {
    if {![$rules eval [list info exists $name]]} { fail "$rules_file sets no $name" }
}
set reserved_layer [$rules eval {set rules_reserved_layer}]
set group_list     [$rules eval {set rules_reserved_groups}]
set track_pitch    [$rules eval {set rules_track_pitch}]
interp delete $rules
if {![llength $group_list]} {
    fail "$rules_file lists no reserved groups"
}

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

# Only the statements that a block abstract needs are read. Any other line stops the check,
# so that a shape the script does not understand is never passed over.
set channel [open $lef_file r]
set lines [split [read $channel] \n]
close $channel

set dbu     ""
set macro   ""
set size    ""
set origin  {0 0}
set ended   0
set pins    {}
set obs     {}
set state   top
set pin     ""
set layer   ""
set number  0

proc unparsed {number line} {
    global lef_file
    fail "$lef_file line $number not understood: [string trim $line]"
}

proc microns {value} {
    global dbu
    if {![string is double -strict $value]} { return "" }
    return [expr {round($value * $dbu)}]
}

proc rectangle {number line words} {
    set values [lrange $words end-4 end-1]
    if {[lindex $words 1] eq "MASK"} { set values [lrange $words 3 6] }
    if {[llength $values] != 4 || [lindex $words end] ne ";"} { unparsed $number $line }
    set box [lmap value $values {microns $value}]
    if {"" in $box} { unparsed $number $line }
    lassign $box xl yl xh yh
    return [list [expr {min($xl, $xh)}] [expr {min($yl, $yh)}] [expr {max($xl, $xh)}] [expr {max($yl, $yh)}]]
}

foreach line $lines {
    incr number
    set text [string trim [regsub {#.*$} $line ""]]
    if {$text eq ""} continue
    set words [regexp -all -inline {\S+} $text]
    set key [lindex $words 0]
    switch -- $state {
        top {
            switch -- $key {
                VERSION - BUSBITCHARS - DIVIDERCHAR - MANUFACTURINGGRID {}
                UNITS   { set state units }
                MACRO {
                    if {$macro ne ""} { fail "$lef_file holds more than one macro" }
                    if {$dbu eq ""} { fail "$lef_file gives no DATABASE MICRONS before its macro" }
                    set macro [lindex $words 1]
                    set state macro
                }
                END {
                    if {[lindex $words 1] ne "LIBRARY"} { unparsed $number $line }
                    set ended 1
                }
                default { unparsed $number $line }
            }
        }
        units {
            if {$key eq "DATABASE" && [lindex $words 1] eq "MICRONS" && [string is integer -strict [lindex $words 2]]} {
                set dbu [lindex $words 2]
            } elseif {$key eq "END" && [lindex $words 1] eq "UNITS"} {
                set state top
            } else {
                unparsed $number $line
            }
        }
        macro {
            switch -- $key {
                CLASS - FOREIGN - SYMMETRY - SITE - PROPERTY {}
                ORIGIN {
                    set origin [list [microns [lindex $words 1]] [microns [lindex $words 2]]]
                    if {"" in $origin} { unparsed $number $line }
                }
                SIZE {
                    set size [list [microns [lindex $words 1]] [microns [lindex $words 3]]]
                    if {"" in $size || [lindex $words 2] ne "BY"} { unparsed $number $line }
                }
                PIN {
                    set pin [lindex $words 1]
                    dict set pins $pin {use "" shapes {}}
                    set state pin
                }
                OBS {
                    set layer ""
                    set state obs
                }
                END {
                    if {[lindex $words 1] ne $macro} { unparsed $number $line }
                    set state top
                }
                default { unparsed $number $line }
            }
        }
        pin {
            switch -glob -- $key {
                DIRECTION - SHAPE - ANTENNA* - TAPERRULE - MUSTJOIN - NETEXPR - SUPPLYSENSITIVITY - GROUNDSENSITIVITY {}
                USE  { dict set pins $pin use [string trimright [lindex $words 1] ";"] }
                PORT {
                    set layer ""
                    set state port
                }
                END {
                    if {[lindex $words 1] ne $pin} { unparsed $number $line }
                    set state macro
                }
                default { unparsed $number $line }
            }
        }
        port - obs {
            switch -- $key {
                CLASS {}
                LAYER { set layer [string trimright [lindex $words 1] ";"] }
                RECT {
                    if {$layer eq ""} { unparsed $number $line }
                    set shape [list $layer {*}[rectangle $number $line $words]]
                    if {$state eq "port"} {
                        dict set pins $pin shapes [linsert [dict get $pins $pin shapes] end $shape]
                    } else {
                        lappend obs $shape
                    }
                }
                END {
                    if {[llength $words] != 1} { unparsed $number $line }
                    set state [expr {$state eq "port" ? "pin" : "macro"}]
                }
                default { unparsed $number $line }
            }
        }
    }
}
if {!$ended || $state ne "top"} {
    fail "$lef_file ends inside a $state section or without END LIBRARY"
}
if {$macro ne "btbpf"} {
    fail "$lef_file holds macro '$macro', not btbpf"
}
if {$size eq ""} {
    fail "$lef_file gives no SIZE for btbpf"
}
lassign $size width height
lassign $origin origin_x origin_y

# Shapes are compared in die coordinates, which start at the macro's origin.
proc placed {shape} {
    global origin_x origin_y
    lassign $shape layer xl yl xh yh
    return [list $layer [expr {$xl + $origin_x}] [expr {$yl + $origin_y}] [expr {$xh + $origin_x}] [expr {$yh + $origin_y}]]
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc listed {values} {
    if {![llength $values]} { return "-" }
    return [join $values /]
}

proc box_text {shape} {
    lassign $shape layer xl yl xh yh
    return "$layer at ([um $xl] [um $yl]) ([um $xh] [um $yh])"
}

set faults {}

# ============================================================
# Shapes in the reserved groups
# ============================================================

set groups {}
foreach group $group_list {
    lassign $group first_track last_track x_low x_high
    set low  [microns $x_low]
    set high [microns $x_high]
    if {$low eq "" || $high eq "" || $low >= $high || $low < 0 || $high > $width} {
        fail "$rules_file: group {$group} does not lie across the block"
    }
    lappend groups [list $low $high $first_track $last_track]
}

proc group_of {xl xh} {
    global groups
    set index 0
    foreach group $groups {
        incr index
        lassign $group low high
        if {$xl < $high && $xh > $low} { return [list $index {*}$group] }
    }
    return ""
}

proc check_reserved {owner shape} {
    global faults reserved_layer
    set shape [placed $shape]
    lassign $shape layer xl yl xh yh
    if {$layer ne $reserved_layer} return
    set group [group_of $xl $xh]
    if {$group eq ""} return
    lassign $group index low high first_track last_track
    lappend faults "$owner on [box_text $shape] lies in reserved group $index (tracks $first_track to $last_track, x [um $low] to [um $high] um)"
}

foreach shape $obs {
    check_reserved OBS $shape
}
dict for {name record} $pins {
    foreach shape [dict get $record shapes] {
        check_reserved "pin $name" $shape
    }
}

# ============================================================
# Signal pins against the plan
# ============================================================

proc on_edge {edge shape} {
    global width height
    lassign $shape layer xl yl xh yh
    switch -- $edge {
        north { return [expr {$yh == $height}] }
        south { return [expr {$yl == 0}] }
        west  { return [expr {$xl == 0}] }
        east  { return [expr {$xh == $width}] }
    }
    return 0
}

set found {}
set signals 0
dict for {name record} $pins {
    if {[dict get $record use] in {POWER GROUND}} continue
    incr signals
    set rows {}
    set index 0
    foreach row $plan {
        lassign $row edge patterns
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend rows $index
                break
            }
        }
        incr index
    }
    if {[llength $rows] != 1} {
        lappend faults "port $name matches [llength $rows] rows of the pin plan"
        continue
    }
    set index [lindex $rows 0]
    lassign [lindex $plan $index] edge patterns layers
    dict incr found $index
    set shapes [dict get $record shapes]
    if {![llength $shapes]} {
        lappend faults "port $name has no shape"
    }
    foreach shape $shapes {
        set shape [placed $shape]
        set layer [lindex $shape 0]
        if {$layer ni $layers} {
            lappend faults "port $name on [box_text $shape], the plan gives [join $layers { or }] on the $edge edge"
        } elseif {![on_edge $edge $shape]} {
            lappend faults "port $name on [box_text $shape] is not on the $edge edge"
        }
    }
}
set index 0
foreach row $plan {
    lassign $row edge patterns layers count
    set pins_found [expr {[dict exists $found $index] ? [dict get $found $index] : 0}]
    if {$pins_found != $count} {
        lappend faults "[join $patterns {, }] on the $edge edge: $pins_found pins, the plan gives $count"
    }
    incr index
}

# ============================================================
# Supply pins
# ============================================================

set supply_lines {}
foreach {name use} $supply_pins {
    if {![dict exists $pins $name]} {
        lappend faults "no supply pin $name"
        continue
    }
    if {[dict get $pins $name use] ne $use} {
        lappend faults "supply pin $name is USE [dict get $pins $name use], not $use"
    }
    set straps {}
    foreach shape [dict get $pins $name shapes] {
        set shape [placed $shape]
        if {[lindex $shape 0] ne $supply_layer} {
            lappend faults "supply pin $name has a shape on [box_text $shape], the plan gives $supply_layer only"
            continue
        }
        lappend straps [lrange $shape 1 end]
    }
    if {![llength $straps]} {
        lappend faults "supply pin $name has no shape on $supply_layer"
        continue
    }
    set straps  [lsort -integer -index 0 $straps]
    set widths  [lsort -unique [lmap strap $straps {um [expr {[lindex $strap 2] - [lindex $strap 0]}]}]]
    set pitches [lsort -unique [lmap left [lrange $straps 0 end-1] right [lrange $straps 1 end] \
        {um [expr {[lindex $right 0] - [lindex $left 0]}]}]]
    set bottom  [tcl::mathfunc::min {*}[lmap strap $straps {lindex $strap 1}]]
    set top     [tcl::mathfunc::max {*}[lmap strap $straps {lindex $strap 3}]]
    lappend supply_lines [format "  %-4s %2d straps on %s, %s um wide, x %s to %s um, pitch %s um, y %s to %s um" \
        $name [llength $straps] $supply_layer [listed $widths] [um [lindex $straps 0 0]] [um [lindex $straps end 2]] \
        [listed $pitches] [um $bottom] [um $top]]
}

# ============================================================
# Figures and verdict
# ============================================================

set first   [lindex $groups 0]
set spans   [lsort -unique [lmap group $groups {um [expr {[lindex $group 1] - [lindex $group 0]}]}]]
set pitches [lsort -unique [lmap left [lrange $groups 0 end-1] right [lrange $groups 1 end] \
    {um [expr {[lindex $right 0] - [lindex $left 0]}]}]]
set tracks  [expr {[lindex $first 3] - [lindex $first 2] + 1}]

puts "check_abstract: $lef_file, macro $macro [um $width] by [um $height] um"
puts "reserved groups on $reserved_layer: [llength $groups] groups of $tracks tracks at $track_pitch um"
puts "  first group tracks [lindex $first 2] to [lindex $first 3], x [um [lindex $first 0]] to [um [lindex $first 1]] um"
puts "  metal width [listed $spans] um, pitch [listed $pitches] um, last group ends at x [um [lindex $groups end 1]] um"
puts "  OBS shapes on $reserved_layer: [llength [lsearch -all -index 0 -exact $obs $reserved_layer]], of [llength $obs] OBS shapes"
puts "signal pins: $signals, by plan row:"
set index 0
foreach row $plan {
    lassign $row edge patterns layers count
    puts [format "  %-5s %-28s %-6s %4d of %d" $edge [join $patterns { }] [join $layers /] \
        [expr {[dict exists $found $index] ? [dict get $found $index] : 0}] $count]
    incr index
}
puts "supply pins:"
foreach line $supply_lines {
    puts $line
}

foreach fault [lrange $faults 0 29] {
    puts "fault: $fault"
}
if {[llength $faults] > 30} {
    puts "fault: [expr {[llength $faults] - 30}] more not listed"
}
if {[llength $faults]} {
    puts "check_abstract: FAIL, [llength $faults] faults"
    exit 1
}
puts "check_abstract: PASS"
