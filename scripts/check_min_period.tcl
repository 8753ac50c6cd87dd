# ============================================================
# check_min_period.tcl : clock period of a hand-off timing view
# ============================================================

proc fail {message} {
    puts "check_min_period: FAIL, $message"
    exit 1
}

set liberty_file ""
set clock        ""
set period       ""
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -liberty   { set argv [lassign $argv liberty_file] }
        -clock     { set argv [lassign $argv clock] }
        -period_ps { set argv [lassign $argv period] }
        default    { fail "unknown argument '$word'" }
    }
}
if {$liberty_file eq "" || $clock eq "" || $period eq ""} {
    fail "usage: check_min_period.tcl -liberty VIEW.lib -clock PIN -period_ps PERIOD"
}
if {![string is double -strict $period] || $period <= 0} {
    fail "period '$period' is not a positive number of picoseconds"
}
if {![file readable $liberty_file]} {
    fail "cannot read $liberty_file"
}

# ------------------------------------------------------------
# Tokens
# ------------------------------------------------------------

set channel [open $liberty_file r]
set text [read $channel]
close $channel

# Backslash continuations become blanks of the same length, so that offsets still give
# the line of a token.
set text [string map [list "\\\n" " \n" "\\\r\n" "  \n"] $text]
set spans [regexp -all -inline -indices {/\*(?:[^*]|\*+[^*/])*\*+/|"[^"]*"|[{}();:,"]|[^\s{}();:,"]+} $text]
set tokens  {}
set offsets {}
foreach span $spans {
    set token [string range $text {*}$span]
    if {[string match {/\**} $token]} continue
    lappend tokens $token
    lappend offsets [lindex $span 0]
}
set count [llength $tokens]
if {!$count} {
    fail "$liberty_file is empty"
}

set punctuation [list \{ \} ( ) \; : , \"]

proc malformed {position message} {
    global liberty_file text offsets
    set offset [lindex $offsets $position]
    if {$offset eq ""} { set offset [string length $text] }
    set line [expr {[regexp -all \n [string range $text 0 $offset-1]] + 1}]
    fail "$liberty_file line $line: $message"
}

proc unquote {token} {
    if {[string index $token 0] eq "\""} { return [string range $token 1 end-1] }
    return $token
}

# ------------------------------------------------------------
# Groups and attributes
# ------------------------------------------------------------

# The whole view is parsed, so that a truncated or garbled file stops the check. Only the
# time unit, the cells and the timing groups of the clock pin are kept.
set stack       {}
set time_unit   ""
set cells       {}
set clock_pins  0
set clock_depth 0
set timing      ""
set constraint  ""
set periods     {}
set position    0

while {$position < $count} {
    set start $position
    set word  [lindex $tokens $position]

    if {$word eq "\}"} {
        if {![llength $stack]} { malformed $position "closing brace outside every group" }
        set depth [llength $stack]
        if {$depth == $clock_depth + 1 && $timing ne ""} {
            if {[dict get $timing timing_type] eq "minimum_period"} { lappend periods $timing }
            set timing ""
        } elseif {$depth == $clock_depth + 2 && $constraint ne ""} {
            set constraint ""
        } elseif {$depth == $clock_depth} {
            set clock_depth 0
        }
        set stack [lrange $stack 0 end-1]
        incr position
        continue
    }
    if {![regexp {^[A-Za-z_][A-Za-z0-9_.]*$} $word]} {
        malformed $position "expected a name, found '$word'"
    }
    set mark [lindex $tokens $position+1]

    # Simple attribute
    if {$mark eq ":"} {
        set value [lindex $tokens $position+2]
        if {$value eq "" || $value in $punctuation || [lindex $tokens $position+3] ne ";"} {
            malformed $position "attribute $word is not written as 'name : value ;'"
        }
        set value [unquote $value]
        set depth [llength $stack]
        if {$depth == 1 && $word eq "time_unit"} {
            set time_unit $value
        } elseif {$timing ne "" && $depth == $clock_depth + 1 && $word in {timing_type related_pin}} {
            dict set timing $word $value
        }
        incr position 4
        continue
    }

    # Complex attribute or group
    if {$mark ne "("} {
        malformed $position "expected ':' or '(' after $word"
    }
    set arguments {}
    set expect_value 1
    incr position 2
    while 1 {
        set token [lindex $tokens $position]
        incr position
        if {$token eq ")"} break
        if {$token eq "," && !$expect_value} {
            set expect_value 1
            continue
        }
        if {$token eq "" || !$expect_value || $token in $punctuation} {
            malformed [expr {$position - 1}] "cannot read the arguments of $word"
        }
        lappend arguments [unquote $token]
        set expect_value 0
    }
    set after [lindex $tokens $position]
    incr position
    set depth [llength $stack]

    if {$after eq ";"} {
        if {$constraint ne "" && $depth == $clock_depth + 2 && $word eq "values"} {
            dict lappend timing $constraint {*}$arguments
        }
        continue
    }
    if {$after ne "\{"} {
        malformed [expr {$position - 1}] "$word (...) is followed by neither '\{' nor ';'"
    }
    if {$depth == 0 && $word ne "library"} {
        malformed $start "the file does not start with a library group"
    }
    if {$depth == 1 && $word eq "cell"} {
        lappend cells [join $arguments]
    }
    if {$word eq "pin" && [lindex $stack 1] eq "cell" && $clock in $arguments} {
        incr clock_pins
        set clock_depth [expr {$depth + 1}]
    }
    if {$clock_depth && $word eq "timing" && $depth == $clock_depth} {
        set timing [dict create timing_type "" related_pin "" rise_constraint {} fall_constraint {} position $start]
    }
    if {$timing ne "" && $depth == $clock_depth + 1 && $word in {rise_constraint fall_constraint}} {
        set constraint $word
    }
    lappend stack $word
}
if {[llength $stack]} {
    malformed $count "the file ends inside the [join $stack { / }] group"
}

# ============================================================
# Minimum period
# ============================================================

if {$time_unit eq ""} {
    fail "$liberty_file gives no time_unit in its library group"
}
set scales {fs 0.001 ps 1 ns 1000 us 1e6}
if {![regexp {^([0-9.]+)(fs|ps|ns|us)$} $time_unit -> number unit] || ![string is double -strict $number]} {
    fail "time_unit '$time_unit' cannot be read"
}
set unit_ps [expr {$number * [dict get $scales $unit]}]

if {[llength $cells] != 1} {
    fail "$liberty_file holds [llength $cells] cells, not one"
}
set cell [lindex $cells 0]
if {!$clock_pins} {
    fail "cell $cell has no pin $clock"
}
if {$clock_pins > 1} {
    fail "cell $cell holds $clock_pins pin groups named $clock"
}
if {![llength $periods]} {
    fail "pin $clock of cell $cell has no timing group of type minimum_period"
}

puts "check_min_period: $liberty_file, cell $cell, time_unit $time_unit"
set worst_values {}
foreach timing $periods {
    set position [dict get $timing position]
    if {[dict get $timing related_pin] ni [list "" $clock]} {
        malformed $position "minimum_period group of $clock is related to pin [dict get $timing related_pin]"
    }
    set texts {}
    set group_values {}
    foreach constraint {rise_constraint fall_constraint} {
        set values {}
        foreach entry [dict get $timing $constraint] {
            foreach value [split $entry ,] {
                set value [string trim $value]
                if {![string is double -strict $value]} {
                    malformed $position "$constraint value '$value' of $clock is not a number"
                }
                lappend values [expr {$value * $unit_ps}]
            }
        }
        if {[llength $values]} {
            set worst [tcl::mathfunc::max {*}$values]
            lappend texts [format "%s %.4f ps" [lindex [split $constraint _] 0] $worst]
            lappend group_values $worst
        } else {
            lappend texts "[lindex [split $constraint _] 0] none"
        }
    }
    if {![llength $group_values]} {
        malformed $position "minimum_period group of $clock gives no rise_constraint or fall_constraint values"
    }
    puts "  minimum_period of $clock: [join $texts {, }]"
    lappend worst_values [tcl::mathfunc::max {*}$group_values]
}

# Several groups that disagree leave open which one the integration reads, so they stop
# the check instead of being merged.
set distinct [lsort -real -unique $worst_values]
if {[llength $distinct] > 1} {
    fail "pin $clock has [llength $worst_values] minimum_period groups with different periods:\
        [join [lmap value $distinct {format %.1f $value}] {, }] ps"
}

set minimum [lindex $distinct 0]
if {$minimum > $period} {
    fail [format "minimum period of %s %.1f ps exceeds %.1f ps" $clock $minimum $period]
}
puts [format "check_min_period: PASS, minimum period of %s %.1f ps within %.1f ps" $clock $minimum $period]
