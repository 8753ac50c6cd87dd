# ============================================================
# min_period_bad.tcl : timing views that break the period check
# ============================================================

set liberty_file ""
set output       ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -liberty { set argv [lassign $argv liberty_file] }
        -output  { set argv [lassign $argv output] }
        default  { error "min_period_bad: unknown argument '$word'" }
    }
}
if {$liberty_file eq "" || $output eq ""} {
    error "usage: min_period_bad.tcl -liberty VIEW.lib -output FOLDER"
}

set channel [open $liberty_file r]
set lines [split [read $channel] \n]
close $channel
file mkdir $output

proc write_case {name text} {
    global output
    set channel [open $output/$name.lib w]
    puts -nonewline $channel [join $text \n]
    close $channel
    puts "min_period_bad: wrote $output/$name.lib"
}

proc find_line {start pattern} {
    global lines
    set index [lsearch -regexp -start $start $lines $pattern]
    if {$index < 0} { error "min_period_bad: no line like '$pattern'" }
    return $index
}

# Lines of the minimum_period group of pin clk
set clock_pin [find_line 0 {^\s*pin\s*\(\s*"?clk"?\s*\)\s*\{}]
set type      [find_line $clock_pin {timing_type\s*:\s*minimum_period\s*;}]
set first     [lsearch -regexp -start [expr {$type - 3}] $lines {^\s*timing\s*\(\s*\)\s*\{}]
if {$first < 0 || $first > $type} { error "min_period_bad: no timing group around line [expr {$type + 1}]" }
set depth 0
for {set last $first} {$last < [llength $lines]} {incr last} {
    set line [lindex $lines $last]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {!$depth} break
}

# ------------------------------------------------------------
# No minimum_period group on clk
# ------------------------------------------------------------

write_case min_period_missing [lreplace $lines $first $last]

# ------------------------------------------------------------
# No time unit
# ------------------------------------------------------------

set unit [find_line 0 {^\s*time_unit\s*:}]
write_case min_period_no_unit [lreplace $lines $unit $unit]

# ------------------------------------------------------------
# Same period given in nanoseconds
# ------------------------------------------------------------

# Only the unit and the period group are rewritten, which is all that the check reads.
set scaled [lreplace $lines $unit $unit {  time_unit : "1ns";}]
for {set index $first} {$index <= $last} {incr index} {
    set line [lindex $scaled $index]
    if {[regexp {^(\s*values\s*\(\s*")([0-9.]+)("\s*\)\s*;\s*)$} $line -> head value tail]} {
        lset scaled $index "$head[format %.8f [expr {$value / 1000.0}]]$tail"
    }
}
write_case min_period_unit_ns $scaled

# ------------------------------------------------------------
# View cut off inside the clock pin
# ------------------------------------------------------------

write_case min_period_truncated [lrange $lines 0 $type]
