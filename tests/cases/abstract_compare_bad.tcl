# ============================================================
# abstract_compare_bad.tcl : abstracts one fault away from the hand-off
# ============================================================

set lef_file ""
set output   ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -lef    { set argv [lassign $argv lef_file] }
        -output { set argv [lassign $argv output] }
        default { error "abstract_compare_bad: unknown argument '$word'" }
    }
}
if {$lef_file eq "" || $output eq ""} {
    error "usage: abstract_compare_bad.tcl -lef BLOCK.lef -output FOLDER"
}

set channel [open $lef_file r]
set lines [split [read $channel] \n]
close $channel
file mkdir $output

proc write_case {name text} {
    global output
    set channel [open $output/$name.lef w]
    puts -nonewline $channel [join $text \n]
    close $channel
    puts "abstract_compare_bad: wrote $output/$name.lef"
}

proc find_line {start pattern} {
    global lines
    set index [lsearch -regexp -start $start $lines $pattern]
    if {$index < 0} { error "abstract_compare_bad: no line like '$pattern'" }
    return $index
}

proc pin_start {name} {
    global lines
    set index [lsearch -exact $lines "  PIN $name"]
    if {$index < 0} { error "abstract_compare_bad: no pin $name" }
    return $index
}

proc pin_end {name} {
    global lines
    set index [lsearch -exact -start [pin_start $name] $lines "  END $name"]
    if {$index < 0} { error "abstract_compare_bad: pin $name does not end" }
    return $index
}

proc rect_words {index} {
    global lines
    set words [regexp -all -inline {\S+} [lindex $lines $index]]
    if {[lindex $words 0] ne "RECT" || [llength $words] != 6} {
        error "abstract_compare_bad: line [expr {$index + 1}] holds no plain RECT"
    }
    return [lrange $words 1 4]
}

set obs_start [lsearch -exact $lines "  OBS"]
if {$obs_start < 0} { error "abstract_compare_bad: no OBS section" }

# ------------------------------------------------------------
# Outline one poly pitch wider
# ------------------------------------------------------------

set at [find_line 0 {^\s+SIZE\s}]
lassign [regexp -all -inline {\S+} [lindex $lines $at]] keyword width by height
write_case compare_size [lreplace $lines $at $at [format "  SIZE %.3f BY %s ;" [expr {$width + 0.054}] $height]]

# ------------------------------------------------------------
# North port moved by one grid step
# ------------------------------------------------------------

set at [find_line [pin_start miss_valid] {^\s+RECT\s}]
lassign [rect_words $at] xl yl xh yh
write_case compare_pin_moved [lreplace $lines $at $at \
    [format "        RECT  %.3f %s %.3f %s ;" [expr {$xl + 0.001}] $yl [expr {$xh + 0.001}] $yh]]

# ------------------------------------------------------------
# Pins removed, renamed and turned around
# ------------------------------------------------------------

write_case compare_pin_removed [lreplace $lines [pin_start cmt0_valid] [pin_end cmt0_valid]]

set first [pin_start apb_pready]
set last  [pin_end apb_pready]
write_case compare_pin_renamed [lreplace [lreplace $lines $last $last "  END apb_ready"] $first $first "  PIN apb_ready"]

set at [find_line $first {^\s+DIRECTION OUTPUT ;$}]
write_case compare_pin_direction [lreplace $lines $at $at "    DIRECTION INPUT ;"]

# ------------------------------------------------------------
# Obstructions changed, added, doubled and without their rule width
# ------------------------------------------------------------

set at [find_line [find_line $obs_start {^\s+LAYER M7( DESIGNRULEWIDTH \S+)? ;$}] {^\s+RECT\s}]
lassign [rect_words $at] xl yl xh yh
write_case compare_obs_changed [lreplace $lines $at $at \
    [format "     RECT  %s %s %s %.3f ;" $xl $yl $xh [expr {$yh + 0.001}]]]

set at [find_line $obs_start {^\s+LAYER M8( DESIGNRULEWIDTH \S+)? ;$}]
write_case compare_obs_extra [linsert $lines $at+1 "     RECT  10 10 20 20 ;"]

set at [find_line [find_line $obs_start {^\s+LAYER M4( DESIGNRULEWIDTH \S+)? ;$}] {^\s+RECT\s}]
write_case compare_obs_duplicate [linsert $lines $at [lindex $lines $at]]

set at [find_line $obs_start {^\s+LAYER M5 DESIGNRULEWIDTH \S+ ;$}]
write_case compare_obs_rule_width [lreplace $lines $at $at "    LAYER M5 ;"]

# ------------------------------------------------------------
# Polygon in a port, which the check does not read
# ------------------------------------------------------------

set at [find_line [pin_start miss_valid] {^\s+RECT\s}]
write_case compare_unparsed [linsert $lines $at+1 "        POLYGON  151 102 152 102 152 102.6 ;"]

# ------------------------------------------------------------
# Same abstract in reverse order, which must compare equal
# ------------------------------------------------------------

# Pins are written last to first, and every run of RECT lines is reversed.
proc reverse_rects {text} {
    set result {}
    set run    {}
    foreach line $text {
        if {[regexp {^\s+RECT\s} $line]} {
            lappend run $line
            continue
        }
        lappend result {*}[lreverse $run] $line
        set run {}
    }
    return [concat $result [lreverse $run]]
}

set pin_first [find_line 0 {^  PIN }]
set blocks {}
set index $pin_first
while {[regexp {^  PIN (\S+)$} [lindex $lines $index] -> name]} {
    set last [pin_end $name]
    lappend blocks [lrange $lines $index $last]
    set index [expr {$last + 1}]
}
if {$index != $obs_start} { error "abstract_compare_bad: pins are not followed by OBS" }
set reordered [lrange $lines 0 $pin_first-1]
foreach block [lreverse $blocks] {
    lappend reordered {*}$block
}
lappend reordered {*}[lrange $lines $obs_start end]
write_case compare_reordered [reverse_rects $reordered]
