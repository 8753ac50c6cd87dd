# ============================================================
# orientation.tcl : abstract on the chip's tracks in each orientation
# ============================================================

set report_file  ""
set report_lines {}

proc note {text} {
    global report_lines
    puts $text
    lappend report_lines $text
}

proc finish {verdict status} {
    global report_file report_lines
    note "orientation: $verdict"
    if {$report_file ne ""} {
        set channel [open $report_file w]
        puts $channel [join $report_lines \n]
        close $channel
    }
    exit $status
}

proc fail {message} {
    finish "FAIL, $message" 1
}

set lef_file    ""
set tech_file   ""
set tracks_file ""
set rules_file  ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -lef    { set argv [lassign $argv lef_file] }
        -tech   { set argv [lassign $argv tech_file] }
        -tracks { set argv [lassign $argv tracks_file] }
        -rules  { set argv [lassign $argv rules_file] }
        -report { set argv [lassign $argv report_file] }
        default { fail "unknown argument '$word'" }
    }
}
if {$lef_file eq "" || $tech_file eq "" || $tracks_file eq "" || $rules_file eq ""} {
    fail "usage: orientation.tcl -lef BLOCK.lef -tech TECH.lef -tracks make_tracks.tcl -rules RULES.tcl \[-report FILE\]"
}
foreach path [list $lef_file $tech_file $tracks_file $rules_file] {
    if {![file readable $path]} { fail "cannot read $path" }
}

# Strap layer, and the axes each orientation flips
set strap_layer  M9
set orientations {R0 {} MY {x} MX {y} R180 {x y}}

# ------------------------------------------------------------
# Lengths
# ------------------------------------------------------------

# Lengths are kept as integers in the abstract's database units. A centre is kept doubled,
# so that a shape of odd width keeps an integer centre.
proc unparsed {file number line} {
    fail "$file line $number not understood: [string trim $line]"
}

proc length {where value} {
    global dbu
    if {![string is double -strict $value]} { fail "$where: '$value' is not a length" }
    set units [expr {$value * $dbu}]
    if {abs($units - round($units)) > 1e-6} {
        fail "$where: $value is off the 1/$dbu um grid"
    }
    return [expr {round($units)}]
}

# Widths and run lengths in a spacing table are bounds, which may lie off the grid.
proc threshold {where value} {
    global dbu
    if {![string is double -strict $value]} { fail "$where: '$value' is not a length" }
    return [expr {$value * $dbu}]
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

proc half_um {value} {
    global dbu
    return [format %.3f [expr {double($value) / (2 * $dbu)}]]
}

proc gcd {a b} {
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    return $a
}

proc lcm {a b} {
    return [expr {$a / [gcd $a $b] * $b}]
}

# ------------------------------------------------------------
# Abstract
# ------------------------------------------------------------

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
set rule    ""
set number  0

proc rectangle {number line words} {
    global lef_file
    if {[llength $words] != 6 || [lindex $words end] ne ";"} { unparsed $lef_file $number $line }
    lassign [lmap value [lrange $words 1 4] {length "$lef_file line $number" $value}] xl yl xh yh
    return [list [expr {min($xl, $xh)}] [expr {min($yl, $yh)}] [expr {max($xl, $xh)}] [expr {max($yl, $yh)}]]
}

foreach line $lines {
    incr number
    set text [string trim [regsub {#.*$} $line ""]]
    if {$text eq ""} continue
    set words [regexp -all -inline {[^\s;]+|;} $text]
    set key [lindex $words 0]
    switch -- $state {
        top {
            switch -- $key {
                VERSION - BUSBITCHARS - DIVIDERCHAR - MANUFACTURINGGRID {}
                PROPERTYDEFINITIONS { set state properties }
                UNITS { set state units }
                MACRO {
                    if {$macro ne ""} { fail "$lef_file holds more than one macro" }
                    if {$dbu eq ""} { fail "$lef_file gives no DATABASE MICRONS before its macro" }
                    set macro [lindex $words 1]
                    set state macro
                }
                END {
                    if {$words ne {END LIBRARY}} { unparsed $lef_file $number $line }
                    set ended 1
                }
                default { unparsed $lef_file $number $line }
            }
        }
        properties {
            if {$words eq {END PROPERTYDEFINITIONS}} { set state top }
        }
        units {
            if {[lrange $words 0 1] eq {DATABASE MICRONS} && [string is integer -strict [lindex $words 2]]
                    && [lindex $words 2] > 0} {
                set dbu [lindex $words 2]
            } elseif {$words eq {END UNITS}} {
                set state top
            } else {
                unparsed $lef_file $number $line
            }
        }
        macro {
            if {$key ni {PIN OBS END} && [lindex $words end] ne ";"} { unparsed $lef_file $number $line }
            switch -- $key {
                CLASS - SITE - SYMMETRY - FOREIGN {}
                ORIGIN {
                    if {[llength $words] != 4} { unparsed $lef_file $number $line }
                    set origin [lmap value [lrange $words 1 2] {length "$lef_file line $number" $value}]
                }
                SIZE {
                    if {[llength $words] != 5 || [lindex $words 2] ne "BY"} { unparsed $lef_file $number $line }
                    set size [lmap value [list [lindex $words 1] [lindex $words 3]] {length "$lef_file line $number" $value}]
                }
                PIN {
                    if {[llength $words] != 2} { unparsed $lef_file $number $line }
                    set pin [lindex $words 1]
                    if {[dict exists $pins $pin]} { fail "$lef_file line $number: pin $pin is given twice" }
                    dict set pins $pin [dict create use "" shapes {}]
                    set state pin
                }
                OBS {
                    if {[llength $words] != 1} { unparsed $lef_file $number $line }
                    set layer ""
                    set state obs
                }
                END {
                    if {$words ne [list END $macro]} { unparsed $lef_file $number $line }
                    set state top
                }
                default { unparsed $lef_file $number $line }
            }
        }
        pin {
            if {$key ni {PORT END} && [lindex $words end] ne ";"} { unparsed $lef_file $number $line }
            switch -glob -- $key {
                DIRECTION - SHAPE - ANTENNA* {}
                USE { dict set pins $pin use [lindex $words 1] }
                PORT {
                    if {[llength $words] != 1} { unparsed $lef_file $number $line }
                    set layer ""
                    set state port
                }
                END {
                    if {$words ne [list END $pin]} { unparsed $lef_file $number $line }
                    set state macro
                }
                default { unparsed $lef_file $number $line }
            }
        }
        port - obs {
            switch -- $key {
                LAYER {
                    if {$state eq "obs" && [llength $words] == 5 && [lindex $words 2] eq "DESIGNRULEWIDTH"
                            && [lindex $words end] eq ";"} {
                        set layer [lindex $words 1]
                        set rule  [length "$lef_file line $number" [lindex $words 3]]
                    } elseif {[llength $words] == 3 && [lindex $words end] eq ";"} {
                        set layer [lindex $words 1]
                        set rule  ""
                    } else {
                        unparsed $lef_file $number $line
                    }
                }
                RECT {
                    if {$layer eq ""} { unparsed $lef_file $number $line }
                    lassign [rectangle $number $line $words] xl yl xh yh
                    lassign $origin origin_x origin_y
                    set box [list [expr {$xl + $origin_x}] [expr {$yl + $origin_y}] [expr {$xh + $origin_x}] [expr {$yh + $origin_y}]]
                    if {$state eq "port"} {
                        dict with pins $pin { lappend shapes [list $layer {*}$box] }
                    } else {
                        lappend obs [list $layer $rule {*}$box]
                    }
                }
                END {
                    if {[llength $words] != 1} { unparsed $lef_file $number $line }
                    set state [expr {$state eq "port" ? "pin" : "macro"}]
                }
                default { unparsed $lef_file $number $line }
            }
        }
    }
}
if {!$ended || $state ne "top"} {
    fail "$lef_file ends in its $state section, before END LIBRARY"
}
if {$size eq ""} {
    fail "$lef_file gives no SIZE for macro '$macro'"
}
lassign $size width height
set extent [dict create x $width y $height]

# ------------------------------------------------------------
# Technology layers
# ------------------------------------------------------------

# Of the layers used, only direction, width and spacing are read.
set channel [open $tech_file r]
set tech_lines [split [read $channel] \n]
close $channel

set layer_blocks {}
set current ""
foreach line $tech_lines {
    if {$current eq ""} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set current $name
            dict set layer_blocks $current ""
        }
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $current} {
        set current ""
    } else {
        dict append layer_blocks $current "$line\n"
    }
}
if {$current ne ""} {
    fail "$tech_file ends inside layer $current"
}

proc layer_rules {name} {
    global layer_blocks layer_cache tech_file
    if {[info exists layer_cache($name)]} { return $layer_cache($name) }
    if {![dict exists $layer_blocks $name]} { fail "$tech_file defines no layer $name" }
    set text [regsub -all {"[^"]*"} [dict get $layer_blocks $name] ""]
    set text [regsub -all -line {#.*$} $text ""]
    if {[string first \" $text] >= 0} { fail "$tech_file layer $name not understood: a property string is not closed" }
    set where "$tech_file layer $name"
    set rules [dict create type "" direction "" width "" spacing "" table ""]
    foreach statement [split $text ";"] {
        set words [regexp -all -inline {\S+} $statement]
        switch -- [lindex $words 0] {
            TYPE - DIRECTION {
                if {[llength $words] != 2} { fail "$where not understood: [join $words]" }
                dict set rules [string tolower [lindex $words 0]] [lindex $words 1]
            }
            WIDTH {
                if {[llength $words] != 2} { fail "$where not understood: [join $words]" }
                dict set rules width [length $where [lindex $words 1]]
            }
            SPACING {
                if {[llength $words] == 2} { dict set rules spacing [length $where [lindex $words 1]] }
            }
            SPACINGTABLE {
                if {[lindex $words 1] ne "PARALLELRUNLENGTH"} { fail "$where not understood: [join $words]" }
                set at [lsearch -exact $words WIDTH]
                set runs [lrange $words 2 [expr {$at < 0 ? "end" : $at - 1}]]
                if {$at < 0 || ![llength $runs]} { fail "$where not understood: [join $words]" }
                set runs [lmap value $runs {threshold $where $value}]
                set rows {}
                set rest [lrange $words $at end]
                while {[llength $rest]} {
                    set row [lrange $rest 0 [llength $runs]+1]
                    if {[lindex $row 0] ne "WIDTH" || [llength $row] != [llength $runs] + 2} {
                        fail "$where not understood: [join $words]"
                    }
                    lappend rows [list [threshold $where [lindex $row 1]] [lmap value [lrange $row 2 end] {length $where $value}]]
                    set rest [lrange $rest [llength $runs]+2 end]
                }
                dict set rules table [list $runs $rows]
            }
        }
    }
    if {[dict get $rules type] ne "ROUTING" || [dict get $rules direction] ni {HORIZONTAL VERTICAL}
            || [dict get $rules width] eq ""} {
        fail "$where is not a routing layer with a direction and a width"
    }
    set layer_cache($name) $rules
    return $rules
}

proc layer_axis {name} {
    return [expr {[dict get [layer_rules $name] direction] eq "VERTICAL" ? "x" : "y"}]
}

# Spacing of a wire from a shape of a rule width and run length
proc spacing_to {name rule_width run} {
    set rules [layer_rules $name]
    set wider [expr {max($rule_width, [dict get $rules width])}]
    if {[dict get $rules table] eq ""} {
        if {[dict get $rules spacing] eq ""} { fail "the technology gives no spacing on $name" }
        return [dict get $rules spacing]
    }
    lassign [dict get $rules table] runs rows
    set column 0
    for {set index 0} {$index < [llength $runs]} {incr index} {
        if {$run >= [lindex $runs $index]} { set column $index }
    }
    set spacing ""
    foreach row $rows {
        lassign $row row_width values
        if {$wider >= $row_width} { set spacing [lindex $values $column] }
    }
    if {$spacing eq ""} { fail "the spacing table of $name has no row for width [um $wider] um" }
    return $spacing
}

# ------------------------------------------------------------
# Chip tracks
# ------------------------------------------------------------

# Track patterns {offset pitch} by layer and axis
set channel [open $tracks_file r]
set track_lines [split [read $channel] \n]
close $channel

set chip_tracks {}
set number 0
foreach line $track_lines {
    incr number
    set text [string trim [regsub {#.*$} $line ""]]
    if {$text eq ""} continue
    set words [regexp -all -inline {\S+} $text]
    if {[lindex $words 0] ne "make_tracks" || [llength $words] != 10} { unparsed $tracks_file $number $line }
    set options [lrange $words 2 end]
    if {[lsort [dict keys $options]] ne {-x_offset -x_pitch -y_offset -y_pitch}} { unparsed $tracks_file $number $line }
    set values [dict map {option value} $options {length "$tracks_file line $number" $value}]
    foreach axis {x y} {
        set pitch [dict get $values -${axis}_pitch]
        if {$pitch <= 0} { unparsed $tracks_file $number $line }
        dict lappend chip_tracks "[lindex $words 1] $axis" [list [dict get $values -${axis}_offset] $pitch]
    }
}

proc patterns {layer axis} {
    global chip_tracks tracks_file
    if {![dict exists $chip_tracks "$layer $axis"]} { fail "$tracks_file lays no tracks on $layer" }
    return [dict get $chip_tracks "$layer $axis"]
}

# Doubled distance to the nearest track
proc track_miss {layer axis coordinate} {
    set best ""
    foreach pattern [patterns $layer $axis] {
        lassign $pattern offset pitch
        set rest [expr {($coordinate - 2 * $offset) % (2 * $pitch)}]
        set miss [expr {min($rest, 2 * $pitch - $rest)}]
        if {$best eq "" || $miss < $best} { set best $miss }
    }
    return $best
}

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
foreach name {rules_reserved_layer rules_reserved_groups rules_track_pitch rules_track_offset} {
    if {![$rules eval [list info exists $name]]} { fail "$rules_file sets no $name" }
    set $name [$rules eval [list set $name]]
}
interp delete $rules
if {![llength $rules_reserved_groups]} {
    fail "$rules_file lists no reserved groups"
}
set reserved_layer $rules_reserved_layer
if {[layer_axis $reserved_layer] ne "x"} {
    fail "reserved layer $reserved_layer is not vertical"
}
set track_pitch  [length $rules_file $rules_track_pitch]
set track_offset [length $rules_file $rules_track_offset]

set groups {}
foreach group $rules_reserved_groups {
    lassign $group first last x_low x_high
    if {[llength $group] != 4 || ![string is integer -strict $first] || ![string is integer -strict $last]
            || $first > $last} {
        fail "$rules_file: group {$group} not understood"
    }
    lappend groups [list $first $last [length $rules_file $x_low] [length $rules_file $x_high]]
}

# ============================================================
# Block pins, reserved tracks and straps
# ============================================================

# Signal pins at their shape nearest the outline, as in the routing trial
set items {}
set power  {}
set ground {}
dict for {name record} $pins {
    set use [dict get $record use]
    if {$use eq "POWER"}  { lappend power $name }
    if {$use eq "GROUND"} { lappend ground $name }
    if {$use in {POWER GROUND}} continue
    set nearest ""
    foreach shape [dict get $record shapes] {
        lassign $shape layer xl yl xh yh
        set gap [expr {min($xl, $width - $xh, $yl, $height - $yh)}]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap {*}$shape] }
    }
    if {$nearest eq ""} { fail "$lef_file: pin $name has no shape" }
    lassign $nearest gap layer xl yl xh yh
    set axis [layer_axis $layer]
    lappend items [list pin $layer $axis [expr {$axis eq "x" ? $xl + $xh : $yl + $yh}]]
}
set pin_count [llength $items]
if {!$pin_count} {
    fail "$lef_file has no signal pin"
}
foreach group $groups {
    lassign $group first last
    for {set track $first} {$track <= $last} {incr track} {
        lappend items [list reserved $reserved_layer x [expr {2 * ($track_offset + $track * $track_pitch)}]]
    }
}
set item_count [llength $items]

# Items by place within their layer's track period
set buckets {}
foreach item $items {
    lassign $item kind layer axis centre
    set period 1
    foreach pattern [patterns $layer $axis] { set period [lcm $period [lindex $pattern 1]] }
    dict incr buckets [list $kind $layer $axis [expr {$centre % (2 * $period)}]]
}

# Straps
if {[llength $power] != 1 || [llength $ground] != 1} {
    fail "$lef_file has [llength $power] power and [llength $ground] ground pins, not one of each"
}
set strap_axis [layer_axis $strap_layer]
foreach net [list $power $ground] {
    set centres {}
    set widths  {}
    foreach shape [dict get $pins $net shapes] {
        lassign $shape layer xl yl xh yh
        if {$layer ne $strap_layer} continue
        lappend centres [expr {$strap_axis eq "x" ? $xl + $xh : $yl + $yh}]
        lappend widths  [expr {$strap_axis eq "x" ? $xh - $xl : $yh - $yl}]
    }
    if {![llength $centres]} { fail "$lef_file: $net has no strap on $strap_layer" }
    dict set straps $net centres [lsort -integer $centres]
    dict set straps $net widths  [lsort -unique -integer $widths]
}

# One pitch for the straps of both nets
set strap_pitch 0
foreach net [list $power $ground] {
    set centres [dict get $straps $net centres]
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
        set step [expr {$right - $left}]
        if {!$strap_pitch || $step < $strap_pitch} { set strap_pitch $step }
    }
}
if {!$strap_pitch} {
    fail "$lef_file has too few $strap_layer straps to give their pitch"
}
foreach net [list $power $ground] {
    foreach centre [dict get $straps $net centres] {
        if {($centre - [lindex [dict get $straps $net centres] 0]) % $strap_pitch} {
            fail "$lef_file: the $strap_layer straps of $net do not lie at one pitch of [half_um $strap_pitch] um"
        }
    }
}
set strap_order [expr {([lindex [dict get $straps $power centres] 0] - [lindex [dict get $straps $ground centres] 0]) % $strap_pitch}]

# ============================================================
# Orientation
# ============================================================

proc flipped {value axis flips} {
    global extent
    if {$axis ni $flips} { return $value }
    return [expr {2 * [dict get $extent $axis] - $value}]
}

# Pins and reserved tracks on track, largest miss and misses on one axis
proc tally {axis flips origin} {
    global buckets
    set pins_on 0
    set reserved_on 0
    set largest 0
    set misses {}
    dict for {bucket weight} $buckets {
        lassign $bucket kind layer bucket_axis centre
        if {$bucket_axis ne $axis} continue
        set miss [track_miss $layer $axis [expr {2 * $origin + [flipped $centre $axis $flips]}]]
        if {!$miss} {
            if {$kind eq "pin"} { incr pins_on $weight } else { incr reserved_on $weight }
            continue
        }
        set largest [expr {max($largest, $miss)}]
        dict incr misses [list $kind $layer $miss] $weight
    }
    return [list $pins_on $reserved_on $largest $misses]
}

proc compare {first second} {
    foreach a $first b $second {
        if {$a < $b} { return -1 }
        if {$a > $b} { return 1 }
    }
    return 0
}

# The best origin puts the most items on track and the pin origin the most pins. A tie goes
# to the smaller miss, then to the lower origin.
proc search {axis flips} {
    global buckets
    set period 1
    dict for {bucket weight} $buckets {
        lassign $bucket kind layer bucket_axis
        if {$bucket_axis ne $axis} continue
        foreach pattern [patterns $layer $axis] { set period [lcm $period [lindex $pattern 1]] }
    }
    set best ""
    set pin_best ""
    for {set origin 0} {$origin < $period} {incr origin} {
        lassign [tally $axis $flips $origin] pins_on reserved_on largest
        set key     [list [expr {-($pins_on + $reserved_on)}] $largest $origin]
        set pin_key [list [expr {-$pins_on}] [expr {-$reserved_on}] $largest $origin]
        if {$best eq "" || [compare $key $best] < 0} {
            set best $key
        }
        if {$pin_best eq "" || [compare $pin_key $pin_best] < 0} {
            set pin_best $pin_key
        }
    }
    return [list $period [lindex $best end] [lindex $pin_best end]]
}

# ------------------------------------------------------------
# Whole reserved tracks
# ------------------------------------------------------------

# Shapes on the reserved layer with their spacing. An obstruction without a rule width
# counts at its own width, as the router takes it.
set wire_width [dict get [layer_rules $reserved_layer] width]
set blockages {}
foreach shape $obs {
    lassign $shape layer rule xl yl xh yh
    if {$layer ne $reserved_layer} continue
    if {$rule eq ""} { set rule [expr {min($xh - $xl, $yh - $yl)}] }
    lappend blockages [list [spacing_to $layer $rule [expr {$yh - $yl}]] $xl $xh]
}
dict for {name record} $pins {
    foreach shape [dict get $record shapes] {
        lassign $shape layer xl yl xh yh
        if {$layer ne $reserved_layer} continue
        lappend blockages [list [spacing_to $layer [expr {min($xh - $xl, $yh - $yl)}] [expr {$yh - $yl}]] $xl $xh]
    }
}
set blockage_spacings [lsort -unique -integer [lmap blockage $blockages {lindex $blockage 0}]]

# Whole chip tracks in each group
proc whole_tracks {flips origin} {
    global groups blockages width wire_width reserved_layer
    set counts {}
    foreach group $groups {
        lassign $group first last low high
        if {"x" in $flips} { lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high }
        set left  0
        set right $width
        set closed 0
        foreach blockage $blockages {
            lassign $blockage spacing xl xh
            if {"x" in $flips} { lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh }
            if {2 * $xh <= $low + $high} {
                set left [expr {max($left, $xh + $spacing)}]
            } elseif {2 * $xl >= $low + $high} {
                set right [expr {min($right, $xl - $spacing)}]
            } else {
                set closed 1
            }
        }
        if {$closed} {
            lappend counts 0
            continue
        }
        set lowest  [expr {2 * ($origin + $left) + $wire_width}]
        set highest [expr {2 * ($origin + $right) - $wire_width}]
        set tracks {}
        foreach pattern [patterns $reserved_layer x] {
            lassign $pattern offset pitch
            set first_step [expr {-((2 * $offset - $lowest) / (2 * $pitch))}]
            set last_step  [expr {($highest - 2 * $offset) / (2 * $pitch)}]
            for {set step [expr {max(0, $first_step)}]} {$step <= $last_step} {incr step} {
                lappend tracks [expr {$offset + $step * $pitch}]
            }
        }
        lappend counts [llength [lsort -unique -integer $tracks]]
    }
    return $counts
}

# ------------------------------------------------------------
# Straps
# ------------------------------------------------------------

# Mirroring the straps across their own axis turns the order of the two nets round. A
# shift then puts them back on the chip's straps for R0 only if the nets lie half a pitch
# apart.
proc strap_text {flips} {
    global strap_axis strap_order strap_pitch straps power ground
    set order $strap_order
    if {$strap_axis in $flips} { set order [expr {(-$strap_order) % $strap_pitch}] }
    if {$order == $strap_order} { return "match R0" }
    if {[dict get $straps $power widths] eq [dict get $straps $ground widths]} {
        return "$power on the chip's $ground at every pair"
    }
    return "no shift puts them on the chip's straps"
}

# ============================================================
# Report
# ============================================================

set pin_layers {}
foreach item $items {
    lassign $item kind layer
    if {$kind eq "pin"} { dict incr pin_layers $layer }
}
set power_count  [llength [dict get $straps $power centres]]
set ground_count [llength [dict get $straps $ground centres]]
set strap_widths [lsort -unique [concat [dict get $straps $power widths] [dict get $straps $ground widths]]]

set pin_text     [join [lmap {layer count} [lsort -stride 2 $pin_layers] {format "%s %d" $layer $count}] {, }]
set spacing_text [join [lmap spacing $blockage_spacings {um $spacing}] { or }]
set width_text   [join [lmap value $strap_widths {um $value}] { or }]
set strap_side   [expr {$strap_axis eq "x" ? "east" : "north"}]

note "orientation: abstract $lef_file, macro $macro [um $width] by [um $height] um"
foreach axis {x y} {
    set layers [lsort -unique [lmap item $items {expr {[lindex $item 2] eq $axis ? [lindex $item 1] : [continue]}}]]
    set grids [lmap layer $layers {
        join [lmap pattern [patterns $layer $axis] {
            format "%s %s + %s k" $layer [um [lindex $pattern 0]] [um [lindex $pattern 1]]
        }] ", "
    }]
    set search_period($axis) [lindex [search $axis {}] 0]
    note "chip tracks in $axis: [join $grids {, }] um, origin searched over [um $search_period($axis)] um"
}
note "items: $pin_count signal pins ($pin_text) and [expr {$item_count - $pin_count}] reserved tracks on\
    $reserved_layer in [llength $groups] groups"
note "whole tracks: $reserved_layer wire [um $wire_width] um, spacing $spacing_text um to the $reserved_layer shapes\
    beside the groups"
note "straps: $strap_layer $power $power_count and $ground $ground_count, $width_text um wide, pitch\
    [half_um $strap_pitch] um, $power [half_um $strap_order] um $strap_side of $ground"
note ""

# ------------------------------------------------------------
# Orientation table
# ------------------------------------------------------------

proc row {label flips origin_x origin_y} {
    global item_count groups
    set on 0
    set misses {}
    foreach axis {x y} origin [list $origin_x $origin_y] {
        lassign [tally $axis $flips $origin] pins_on reserved_on largest axis_misses
        incr on [expr {$pins_on + $reserved_on}]
        dict for {key count} $axis_misses { dict incr misses $key $count }
    }
    set miss_text [lmap key [lsort -index 1 [dict keys $misses]] {
        lassign $key kind layer miss
        format "%s %s %d by %s" $layer [expr {$kind eq "pin" ? "pins" : "reserved"}] [dict get $misses $key] [half_um $miss]
    }]
    if {![llength $miss_text]} { set miss_text [list none] }
    set counts [whole_tracks $flips $origin_x]
    set lowest  [tcl::mathfunc::min {*}$counts]
    set highest [tcl::mathfunc::max {*}$counts]
    set total   [tcl::mathop::+ {*}$counts]
    set whole   [expr {$lowest == $highest ? "$lowest per group" : "$lowest to $highest per group"}]
    note [format "%-9s %-12s %-13s %-47s %-22s %s" $label "[um $origin_x] [um $origin_y]" "$on of $item_count" \
        [join $miss_text {, }] "$whole, $total" [strap_text $flips]]
    set short 0
    foreach group $groups count $counts {
        lassign $group first last
        if {$count < $last - $first + 1} { incr short }
    }
    return [list $on $total $short [strap_text $flips]]
}

note [format "%-9s %-12s %-13s %-47s %-22s %s" orient "origin x y" "on track" "off track by (um)" "whole reserved tracks" \
    "$strap_layer straps against R0"]
foreach {name flips} $orientations {
    lassign [search x $flips] period_x best_x pins_x
    lassign [search y $flips] period_y best_y pins_y
    set result($name) [row $name $flips $best_x $best_y]
    set pins_on [lindex [tally x $flips $best_x] 0]
    incr pins_on [lindex [tally y $flips $best_y] 0]
    if {$pins_on < $pin_count && ($pins_x != $best_x || $pins_y != $best_y)} {
        row "$name pins" $flips $pins_x $pins_y
    }
}
note "Origins are given within one period of the chip's tracks. A row marked 'pins' gives the origin that puts"
note "the most signal pins on track, where the best origin leaves some off."
note ""

# ------------------------------------------------------------
# Mirror-safe pin plan
# ------------------------------------------------------------

note "mirror-safe pin plan: on each axis the offsets of two layers differ by 0 or half the common divisor of their"
note "  pitches, in the block and on the chip's tracks alike, and the straps of the two nets interleave evenly"
set safe 1
set kinds {}
foreach item $items {
    lassign $item kind layer axis centre
    set pitch [lindex [patterns $layer $axis] 0 1]
    dict set kinds [list $axis $kind $layer] [lsort -unique -integer [concat \
        [expr {[dict exists $kinds [list $axis $kind $layer]] ? [dict get $kinds [list $axis $kind $layer]] : {}}] \
        [expr {$centre % (2 * $pitch)}]]]
}
set keys [lsort -index 2 [lsort -index 1 -decreasing [dict keys $kinds]]]
foreach axis {x y} {
    set axis_keys [lmap key $keys {expr {[lindex $key 0] eq $axis ? $key : [continue]}}]
    foreach first $axis_keys {
        foreach second [lrange $axis_keys [lsearch -exact $axis_keys $first]+1 end] {
            lassign $first  - kind_a layer_a
            lassign $second - kind_b layer_b
            lassign [lindex [patterns $layer_a $axis] 0] chip_a pitch_a
            lassign [lindex [patterns $layer_b $axis] 0] chip_b pitch_b
            set divisor [gcd $pitch_a $pitch_b]
            set names [list "$layer_a [expr {$kind_a eq "pin" ? "pins" : "reserved tracks"}]" \
                "$layer_b [expr {$kind_b eq "pin" ? "pins" : "reserved tracks"}]"]
            if {[llength [dict get $kinds $first]] != 1 || [llength [dict get $kinds $second]] != 1} {
                note "  $axis: [join $names { and }] lie at more than one offset, not held"
                set safe 0
                continue
            }
            set block_a [dict get $kinds $first]
            set block_b [dict get $kinds $second]
            set block_difference [expr {($block_a - $block_b) % (2 * $divisor)}]
            set chip_difference  [expr {(2 * ($chip_a - $chip_b)) % (2 * $divisor)}]
            set held [expr {$block_difference in [list 0 $divisor] && $chip_difference == $block_difference}]
            if {!$held} { set safe 0 }
            note [format "  %s: %s at %s less %s at %s is %s mod %s (0 or %s needed), chip tracks %s less %s is %s: %s" \
                $axis [lindex $names 0] [half_um $block_a] [lindex $names 1] [half_um $block_b] [half_um $block_difference] \
                [um $divisor] [half_um $divisor] [um $chip_a] [um $chip_b] [half_um $chip_difference] \
                [expr {$held ? "held" : "not held"}]]
            if {$chip_difference ni [list 0 $divisor]} {
                note "    The chip's tracks on $layer_a and $layer_b break the rule themselves, so no pin plan\
                    holds R0 and a mirror on them."
            }
        }
    }
}
set even [expr {2 * $strap_order == $strap_pitch}]
if {!$even} { set safe 0 }
note [format "  %s: %s %s um from %s at a pitch of %s um, even at %s um: %s" $strap_layer $power [half_um $strap_order] \
    $ground [half_um $strap_pitch] [half_um [expr {$strap_pitch / 2}]] [expr {$even ? "held" : "not held"}]]
note "mirror-safe pin plan: [expr {$safe ? "held" : "not held"}]"
note ""

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

lassign $result(R0) on whole short strap_verdict
set reserved_count [expr {$item_count - $pin_count}]
set placed "R0 puts $on of $item_count pins and reserved tracks on the chip's tracks"
set kept   "keeps $whole of $reserved_count reserved tracks whole"
set faults {}
if {$on != $item_count} {
    lappend faults $placed
}
if {$short} {
    lappend faults "R0 $kept, $short of [llength $groups] groups short"
}
if {$strap_verdict ne "match R0"} {
    lappend faults "R0 straps: $strap_verdict"
}
if {[llength $faults]} {
    finish "FAIL, [join $faults {, }]" 1
}
finish "PASS, $placed, $kept and matches its straps" 0
