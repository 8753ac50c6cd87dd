# ============================================================
# pin_access_bad.tcl : abstracts that the routing trial must fail
# ============================================================

set lef_file   ""
set rules_file ""
set pin        ""
set output     ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -lef    { set argv [lassign $argv lef_file] }
        -rules  { set argv [lassign $argv rules_file] }
        -pin    { set argv [lassign $argv pin] }
        -output { set argv [lassign $argv output] }
        default { error "pin_access_bad: unknown argument '$word'" }
    }
}
if {$lef_file eq "" || $rules_file eq "" || $pin eq "" || $output eq ""} {
    error "usage: pin_access_bad.tcl -lef BLOCK.lef -rules RULES.tcl -pin PIN -output FOLDER"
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
    puts "pin_access_bad: wrote $output/$name.lef"
}

set obs_at [lsearch -exact $lines "  OBS"]
if {$obs_at < 0} { error "pin_access_bad: no OBS section" }
set size_at [lsearch -regexp $lines {^\s+SIZE\s}]
if {$size_at < 0} { error "pin_access_bad: no SIZE" }
set height [lindex [regexp -inline -all {\S+} [lindex $lines $size_at]] 3]

# ------------------------------------------------------------
# Abstract cut off among the pins
# ------------------------------------------------------------

write_case abstract_unparsed [lrange $lines 0 [expr {$obs_at / 2}]]

# ------------------------------------------------------------
# Pin window closed
# ------------------------------------------------------------

# The obstruction covers the pin's shape on the pin's layer, as a shape of the block left
# over the pin would.
set first [lsearch -exact $lines "  PIN $pin"]
set last  [lsearch -exact $lines "  END $pin"]
if {$first < 0 || $last < $first} { error "pin_access_bad: no pin $pin" }
set layer ""
set rect  ""
foreach line [lrange $lines $first $last] {
    regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer
    if {[regexp {^\s+RECT\s} $line]} {
        set rect [lrange [regexp -inline -all {\S+} $line] 1 4]
        break
    }
}
if {$layer eq "" || [llength $rect] != 4} { error "pin_access_bad: pin $pin has no RECT" }
write_case abstract_window [linsert $lines $obs_at+1 "    LAYER $layer ;" "     RECT  [join $rect { }] ;"]

# ------------------------------------------------------------
# Reserved group closed
# ------------------------------------------------------------

lassign [lindex $groups 0] first_track last_track x_low x_high
write_case abstract_group [linsert $lines $obs_at+1 "    LAYER $reserved_layer ;" "     RECT  $x_low 0 $x_high $height ;"]
