# ============================================================
# abstract_bad.tcl : hand-off abstracts that break one rule each
# ============================================================

set lef_file   ""
set rules_file ""
set output     ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -lef    { set argv [lassign $argv lef_file] }
        -rules  { set argv [lassign $argv rules_file] }
        -output { set argv [lassign $argv output] }
        default { error "abstract_bad: unknown argument '$word'" }
    }
}
if {$lef_file eq "" || $rules_file eq "" || $output eq ""} {
    error "usage: abstract_bad.tcl -lef BLOCK.lef -rules RULES.tcl -output FOLDER"
}

set channel [open $lef_file r]
set lines [split [read $channel] \n]
close $channel

set rules [interp create -safe]
set channel [open $rules_file r]
$rules eval [read $channel]
close $channel
set reserved_layer [$rules eval {set rules_reserved_layer}]
set groups         [$rules eval {set rules_reserved_groups}]
interp delete $rules
file mkdir $output

proc write_case {name text} {
    global output
    set channel [open $output/$name.lef w]
    puts -nonewline $channel [join $text \n]
    close $channel
    puts "abstract_bad: wrote $output/$name.lef"
}

# First line at or after start that matches pattern, before the end of the pin
proc find_line {name start pattern} {
    global lines
    for {set index $start} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {[regexp $pattern $line]} { return $index }
        if {$index > $start && [regexp {^  END } $line]} break
    }
    error "abstract_bad: $name finds no line like '$pattern'"
}

proc pin_start {name} {
    global lines
    set index [lsearch -exact $lines "  PIN $name"]
    if {$index < 0} { error "abstract_bad: no pin $name" }
    return $index
}

# ------------------------------------------------------------
# Obstruction in the first reserved group
# ------------------------------------------------------------

lassign [lindex $groups 0] first_track last_track x_low x_high
set middle [expr {($x_low + $x_high) / 2.0}]
set at     [lsearch -exact $lines "  OBS"]
if {$at < 0} { error "abstract_bad: no OBS section" }
write_case abstract_reserved_obs [linsert $lines $at+1 "    LAYER $reserved_layer ;" \
    [format "      RECT  %.3f 10 %.3f 20 ;" [expr {$middle - 0.016}] [expr {$middle + 0.016}]]]

# ------------------------------------------------------------
# Polygon, which the check does not read
# ------------------------------------------------------------

write_case abstract_unparsed [linsert $lines $at+1 "    LAYER M3 ;" "      POLYGON  10 10 11 10 11 11 ;"]

# ------------------------------------------------------------
# Supply pin shape in the second reserved group
# ------------------------------------------------------------

lassign [lindex $groups 1] first_track last_track x_low x_high
set at [find_line VDD [pin_start VDD] {^    PORT$}]
write_case abstract_reserved_pin [linsert $lines $at+1 "      LAYER $reserved_layer ;" \
    [format "        RECT  %.3f 30 %.3f 40 ;" $x_low $x_high]]

# ------------------------------------------------------------
# North port 2 um inside the block
# ------------------------------------------------------------

set at [find_line miss_valid [pin_start miss_valid] {^\s+RECT\s}]
lassign [regexp -inline -all {\S+} [lindex $lines $at]] keyword xl yl xh yh
write_case abstract_port_edge [lreplace $lines $at $at \
    [format "        RECT  %s %.3f %s %.3f ;" $xl [expr {$yl - 2.0}] $xh [expr {$yh - 2.0}]]]

# ------------------------------------------------------------
# South port on M4
# ------------------------------------------------------------

set at [find_line cmt0_valid [pin_start cmt0_valid] {^\s+LAYER M5 ;$}]
write_case abstract_port_layer [lreplace $lines $at $at "      LAYER M4 ;"]

# ------------------------------------------------------------
# No VDD pin
# ------------------------------------------------------------

set first [pin_start VDD]
set last  [lsearch -exact $lines "  END VDD"]
if {$last < $first} { error "abstract_bad: VDD does not end" }
write_case abstract_no_supply [lreplace $lines $first $last]
