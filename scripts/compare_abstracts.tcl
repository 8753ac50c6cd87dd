# ============================================================
# compare_abstracts.tcl : two btbpf abstracts, shape for shape
# ============================================================

proc fail {message} {
    puts "compare_abstracts: FAIL, $message"
    exit 1
}

set reference_file ""
set candidate_file ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -reference { set argv [lassign $argv reference_file] }
        -candidate { set argv [lassign $argv candidate_file] }
        default    { fail "unknown argument '$word'" }
    }
}
if {$reference_file eq "" || $candidate_file eq ""} {
    fail "usage: compare_abstracts.tcl -reference A.lef -candidate B.lef"
}
foreach path [list $reference_file $candidate_file] {
    if {![file readable $path]} { fail "cannot read $path" }
}

# ------------------------------------------------------------
# Reading an abstract
# ------------------------------------------------------------

proc unparsed {lef_file number line} {
    fail "$lef_file line $number not understood: [string trim $line]"
}

# Coordinates are kept as integers in database units. A value off that grid stops the
# check, because rounding it could hide a difference.
proc microns {lef_file number line dbu value} {
    if {![string is double -strict $value]} { unparsed $lef_file $number $line }
    set units [expr {$value * $dbu}]
    if {abs($units - round($units)) > 1e-6} {
        fail "$lef_file line $number: $value is off the 1/$dbu um grid"
    }
    return [expr {round($units)}]
}

proc rectangle {lef_file number line dbu words} {
    if {[llength $words] != 6 || [lindex $words end] ne ";"} { unparsed $lef_file $number $line }
    lassign [lmap value [lrange $words 1 4] {microns $lef_file $number $line $dbu $value}] xl yl xh yh
    return [list [expr {min($xl, $xh)}] [expr {min($yl, $yh)}] [expr {max($xl, $xh)}] [expr {max($yl, $yh)}]]
}

# Numbers in FOREIGN and antenna statements are written back in one form, so that 0 and
# 0.000 compare equal.
proc statement_text {words} {
    return [join [lmap word [lrange $words 0 end-1] {
        expr {[string is double -strict $word] ? $word + 0.0 : $word}
    }]]
}

proc read_abstract {lef_file} {
    set channel [open $lef_file r]
    set lines [split [read $channel] \n]
    close $channel

    set dbu     ""
    set macro   ""
    set ended   0
    set outline [dict create SIZE "" ORIGIN {0 0} CLASS "" SYMMETRY "" SITE "" FOREIGN ""]
    set pins    {}
    set obs     {}
    set state   top
    set pin     ""
    set layer   ""
    set number  0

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
                    CLASS - SITE {
                        dict set outline $key [join [lrange $words 1 end-1]]
                    }
                    SYMMETRY {
                        dict set outline SYMMETRY [join [lsort [lrange $words 1 end-1]]]
                    }
                    FOREIGN {
                        dict set outline FOREIGN [statement_text [lrange $words 1 end]]
                    }
                    ORIGIN {
                        if {[llength $words] != 4} { unparsed $lef_file $number $line }
                        dict set outline ORIGIN [lmap value [lrange $words 1 2] {microns $lef_file $number $line $dbu $value}]
                    }
                    SIZE {
                        if {[llength $words] != 5 || [lindex $words 2] ne "BY"} { unparsed $lef_file $number $line }
                        dict set outline SIZE [lmap value [list [lindex $words 1] [lindex $words 3]] {microns $lef_file $number $line $dbu $value}]
                    }
                    PIN {
                        if {[llength $words] != 2} { unparsed $lef_file $number $line }
                        set pin [lindex $words 1]
                        if {[dict exists $pins $pin]} { fail "$lef_file line $number: pin $pin is given twice" }
                        dict set pins $pin [dict create DIRECTION "" USE "" SHAPE "" antenna {} ports 0 shapes {}]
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
                    DIRECTION - USE - SHAPE {
                        dict set pins $pin $key [join [lrange $words 1 end-1]]
                    }
                    ANTENNA* {
                        # Antenna figures are compared as text, because the top level runs its
                        # antenna check on the one abstract for both grades.
                        dict with pins $pin { lappend antenna [statement_text $words] }
                    }
                    PORT {
                        if {[llength $words] != 1} { unparsed $lef_file $number $line }
                        dict with pins $pin { incr ports }
                        set layer ""
                        set state port
                    }
                    END {
                        if {$words ne [list END $pin]} { unparsed $lef_file $number $line }
                        if {![llength [dict get $pins $pin shapes]]} { fail "$lef_file: pin $pin has no shape" }
                        set state macro
                    }
                    default { unparsed $lef_file $number $line }
                }
            }
            port - obs {
                switch -- $key {
                    LAYER {
                        # An obstruction's rule width is part of its layer, so that a change
                        # of it shows as a different shape.
                        if {$state eq "obs" && [llength $words] == 5 && [lindex $words 2] eq "DESIGNRULEWIDTH"
                                && [lindex $words end] eq ";"} {
                            set width [microns $lef_file $number $line $dbu [lindex $words 3]]
                            set layer "[lindex $words 1] DESIGNRULEWIDTH [expr {$width / double($dbu)}]"
                        } elseif {[llength $words] == 3 && [lindex $words end] eq ";"} {
                            set layer [lindex $words 1]
                        } else {
                            unparsed $lef_file $number $line
                        }
                    }
                    RECT {
                        if {$layer eq ""} { unparsed $lef_file $number $line }
                        set shape [list $layer {*}[rectangle $lef_file $number $line $dbu $words]]
                        if {$state eq "port"} {
                            dict with pins $pin { lappend shapes $shape }
                        } else {
                            lappend obs $shape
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
    if {$macro ne "btbpf"} {
        fail "$lef_file holds macro '$macro', not btbpf"
    }
    if {[dict get $outline SIZE] eq ""} {
        fail "$lef_file gives no SIZE for btbpf"
    }
    if {![dict size $pins]} {
        fail "$lef_file gives no pins"
    }
    if {![llength $obs]} {
        fail "$lef_file gives no obstructions"
    }
    return [dict create file $lef_file dbu $dbu outline $outline pins $pins obs $obs]
}

set reference [read_abstract $reference_file]
set candidate [read_abstract $candidate_file]

set dbu [dict get $reference dbu]
if {[dict get $candidate dbu] != $dbu} {
    fail "DATABASE MICRONS is $dbu in the reference and [dict get $candidate dbu] in the candidate"
}

# ------------------------------------------------------------
# Text of values and shapes
# ------------------------------------------------------------

set digits [string length [expr {$dbu - 1}]]

proc um {value} {
    global dbu digits
    return [format %.*f $digits [expr {double($value) / $dbu}]]
}

proc shape_text {shape} {
    lassign $shape layer xl yl xh yh
    return "$layer ([um $xl] [um $yl]) ([um $xh] [um $yh])"
}

proc shown {value} {
    if {$value eq ""} { return "none" }
    return $value
}

proc plural {count word} {
    return [expr {$count == 1 ? $word : "${word}s"}]
}

proc shape_count {abstract} {
    set count 0
    dict for {name record} [dict get $abstract pins] {
        incr count [llength [dict get $record shapes]]
    }
    return $count
}

# Lines for the keys whose counts differ between the two lists
proc count_differences {label reference_keys candidate_keys} {
    set reference_counts {}
    set candidate_counts {}
    foreach key $reference_keys { dict incr reference_counts $key }
    foreach key $candidate_keys { dict incr candidate_counts $key }
    set lines {}
    foreach key [lsort -unique [concat [dict keys $reference_counts] [dict keys $candidate_counts]]] {
        set here  [expr {[dict exists $reference_counts $key] ? [dict get $reference_counts $key] : 0}]
        set there [expr {[dict exists $candidate_counts $key] ? [dict get $candidate_counts $key] : 0}]
        if {$here == $there} continue
        if {!$there} {
            lappend lines "$label [shape_text $key] only in reference"
        } elseif {!$here} {
            lappend lines "$label [shape_text $key] only in candidate"
        } else {
            lappend lines "$label [shape_text $key] count $here in reference, $there in candidate"
        }
    }
    return $lines
}

set differences [dict create outline {} pins {} "pin shapes" {} obstructions {}]

# ============================================================
# Outline
# ============================================================

foreach key {SIZE ORIGIN CLASS SYMMETRY SITE FOREIGN} {
    set here  [dict get $reference outline $key]
    set there [dict get $candidate outline $key]
    if {$here eq $there} continue
    if {$key in {SIZE ORIGIN}} {
        set here  [join [lmap value $here {um $value}] [expr {$key eq "SIZE" ? " BY " : " "}]]
        set there [join [lmap value $there {um $value}] [expr {$key eq "SIZE" ? " BY " : " "}]]
    }
    dict lappend differences outline "$key [shown $here] in reference, [shown $there] in candidate"
}

# ============================================================
# Pins and their shapes
# ============================================================

set reference_pins [dict get $reference pins]
set candidate_pins [dict get $candidate pins]

foreach name [lsort [dict keys $reference_pins]] {
    if {![dict exists $candidate_pins $name]} {
        dict lappend differences pins "pin $name only in reference"
    }
}
foreach name [lsort [dict keys $candidate_pins]] {
    if {![dict exists $reference_pins $name]} {
        dict lappend differences pins "pin $name only in candidate"
        continue
    }
    set here  [dict get $reference_pins $name]
    set there [dict get $candidate_pins $name]
    foreach key {DIRECTION USE SHAPE ports} {
        if {[dict get $here $key] ne [dict get $there $key]} {
            dict lappend differences pins \
                "pin $name $key [shown [dict get $here $key]] in reference, [shown [dict get $there $key]] in candidate"
        }
    }
    set here_antenna  [lsort [dict get $here antenna]]
    set there_antenna [lsort [dict get $there antenna]]
    if {$here_antenna ne $there_antenna} {
        dict lappend differences pins "pin $name antenna statements differ: [shown [join $here_antenna {, }]] in reference,\
            [shown [join $there_antenna {, }]] in candidate"
    }
    foreach line [count_differences "pin $name shape" [dict get $here shapes] [dict get $there shapes]] {
        dict lappend differences "pin shapes" $line
    }
}

# ============================================================
# Obstructions
# ============================================================

foreach line [count_differences "obstruction" [dict get $reference obs] [dict get $candidate obs]] {
    dict lappend differences obstructions $line
}

# ============================================================
# Listing and verdict
# ============================================================

set shown_lines 20
lassign [dict get $reference outline SIZE] width height
puts "compare_abstracts: reference $reference_file, candidate $candidate_file"
foreach abstract [list $reference $candidate] role {reference candidate} {
    puts [format "  %-9s btbpf %s by %s um, %4d pins with %5d shapes, %6d obstruction shapes" $role \
        {*}[lmap value [dict get $abstract outline SIZE] {um $value}] [dict size [dict get $abstract pins]] \
        [shape_count $abstract] [llength [dict get $abstract obs]]]
}

set total 0
dict for {category lines} $differences {
    set count [llength $lines]
    incr total $count
    puts [format "%-13s %d %s" "$category:" $count [plural $count difference]]
    foreach line [lrange $lines 0 $shown_lines-1] {
        puts "difference: $line"
    }
    if {$count > $shown_lines} {
        puts "  [expr {$count - $shown_lines}] more $category differences not listed"
    }
}

if {$total} {
    puts "compare_abstracts: FAIL, $total [plural $total difference]"
    exit 1
}
puts "compare_abstracts: PASS, outline, [dict size $reference_pins] pins with [shape_count $reference] shapes,\
    [llength [dict get $reference obs]] obstruction shapes equal"
