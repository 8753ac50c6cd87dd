# ============================================================
# views_bad.tcl : flat times with one figure moved
# ============================================================

set times_file ""
set port       ""
set clock      ""
set check      ""
set tolerance  ""
set output     ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -times        { set argv [lassign $argv times_file] }
        -port         { set argv [lassign $argv port] }
        -clock        { set argv [lassign $argv clock] }
        -check        { set argv [lassign $argv check] }
        -tolerance_ps { set argv [lassign $argv tolerance] }
        -output       { set argv [lassign $argv output] }
        default       { error "views_bad: unknown argument '$word'" }
    }
}
if {"" in [list $times_file $port $clock $check $tolerance $output]} {
    error "usage: views_bad.tcl -times FLAT.txt -port NAME -clock CLOCK -check CHECK -tolerance_ps PS -output FILE"
}

set channel [open $times_file r]
set flat [read $channel]
close $channel
if {![dict exists $flat times $port $clock $check]} {
    error "views_bad: $times_file has no $check of $port on $clock"
}

# Twice the tolerance, so that a figure which met the tolerance can no longer meet it
lassign [dict get $flat times $port $clock $check] value endpoint
set moved [expr {$value + 2 * $tolerance}]
dict set flat times $port $clock $check [list $moved $endpoint]

set channel [open $output w]
puts $channel $flat
close $channel
puts [format "views_bad: %s %s on %s moved from %.1f to %.1f ps in %s" $port $check $clock $value $moved $output]
