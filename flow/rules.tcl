# ============================================================
# rules.tcl : manufacturability rules from the installed kit
# ============================================================

proc fail {message} {
    puts stderr "rules.tcl: ERROR: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        if {[catch {set data [zlib gunzip $data]} message]} { fail "$path: $message" }
    }
    return $data
}

# ------------------------------------------------------------
# Arguments
# ------------------------------------------------------------

set tech_lef  ""
set core_llx  ""
set core_urx  ""
set output    ""
set libraries {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -lef      { set argv [lassign $argv tech_lef] }
        -core_llx { set argv [lassign $argv core_llx] }
        -core_urx { set argv [lassign $argv core_urx] }
        -output   { set argv [lassign $argv output] }
        default   { lappend libraries $word }
    }
}
if {$tech_lef eq "" || $output eq "" || ![llength $libraries]} {
    fail "usage: rules.tcl -lef TECH.lef -core_llx X -core_urx X -output FILE LIBERTY.."
}
if {![string is double -strict $core_llx] || ![string is double -strict $core_urx] || $core_urx <= $core_llx} {
    fail "the core edges must be two increasing numbers in um, got '$core_llx' and '$core_urx'"
}

# ------------------------------------------------------------
# Routing layers of the tech LEF
# ------------------------------------------------------------

set layers {}
set layer ""
set lef_ended 0
foreach line [split [read_text $tech_lef] \n] {
    set line [string trim $line]
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        dict set layers $layer {type "" direction "" pitch "" offset "" width ""}
        continue
    }
    if {$layer eq ""} {
        if {[regexp {^END\s+LIBRARY} $line]} { set lef_ended 1 }
        continue
    }
    if {[regexp "^END\\s+[string map {. \\.} $layer]\\s*$" $line]} {
        set layer ""
    } elseif {[regexp {^TYPE\s+(\S+)\s*;} $line -> value]} {
        dict set layers $layer type $value
    } elseif {[regexp {^DIRECTION\s+(\S+)\s*;} $line -> value]} {
        dict set layers $layer direction $value
    } elseif {[regexp {^PITCH\s+([-0-9.]+)} $line -> value]} {
        dict set layers $layer pitch $value
    } elseif {[regexp {^OFFSET\s+([-0-9.]+)} $line -> value]} {
        dict set layers $layer offset $value
    } elseif {[regexp {^WIDTH\s+([-0-9.]+)\s*;} $line -> value]} {
        dict set layers $layer width $value
    }
}
if {$layer ne "" || !$lef_ended} { fail "$tech_lef: unparsable, layer '$layer' or the library is not closed" }
if {![dict size $layers]} { fail "$tech_lef: no LAYER found" }

proc routing_layer {name} {
    global layers tech_lef
    if {![dict exists $layers $name]} { fail "$tech_lef: layer $name is missing" }
    if {[dict get $layers $name type] ne "ROUTING"} { fail "$tech_lef: layer $name is not a routing layer" }
    return [dict get $layers $name]
}

# ------------------------------------------------------------
# Clock trunk layers
# ------------------------------------------------------------

set clock_layers {M6 M7}
foreach name $clock_layers { routing_layer $name }

# ------------------------------------------------------------
# Reserved M7 track groups
# ------------------------------------------------------------

set m7 [routing_layer M7]
if {[dict get $m7 direction] ne "VERTICAL"} { fail "$tech_lef: M7 is not vertical, so its tracks cannot cross the strip" }
set pitch [lindex [dict get $m7 pitch] 0]
set width [dict get $m7 width]
if {$pitch eq "" || $pitch <= 0} { fail "$tech_lef: M7 has no pitch" }
if {$width eq "" || $width <= 0} { fail "$tech_lef: M7 has no width" }

# A layer without OFFSET has its first track half a pitch from the origin, as LEF defines it.
set offset [dict get $m7 offset]
set offset_source "LEF"
if {$offset eq ""} {
    set offset [expr {$pitch / 2.0}]
    set offset_source "LEF default, half the pitch"
}

# A quarter of the tracks, as 32 in every 128, centred in the period
set group_tracks  32
set period_tracks 128
set group_start   [expr {($period_tracks - $group_tracks) / 2}]

set first_track [expr {int(ceil(($core_llx - $offset) / $pitch - 1e-9))}]
set last_track  [expr {int(floor(($core_urx - $offset) / $pitch + 1e-9))}]
set groups {}
for {set period $first_track} {$period + $group_start + $group_tracks - 1 <= $last_track} {incr period $period_tracks} {
    set low  [expr {$period + $group_start}]
    set high [expr {$low + $group_tracks - 1}]
    lappend groups [list $low $high \
        [format %.4f [expr {$offset + $low * $pitch - $width / 2.0}]] \
        [format %.4f [expr {$offset + $high * $pitch + $width / 2.0}]]]
}
if {![llength $groups]} { fail "core from $core_llx to $core_urx um holds no whole M7 period" }

# ------------------------------------------------------------
# Padded masters from Liberty
# ------------------------------------------------------------

set cells_seen 0
set padded {}
foreach library $libraries {
    set depth 0
    set cell ""
    set pin ""
    set library_found 0
    foreach line [split [read_text $library] \n] {
        if {$depth == 0 && [regexp {^\s*library\s*\(} $line]} { set library_found 1 }
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            set inputs 0
            set outputs_with_function 0
            set sequential 0
            incr cells_seen
        } elseif {$cell ne "" && $depth == 2} {
            if {[regexp {^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(} $line] ||
                [regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
                set sequential 1
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
                set pin $name
                set direction ""
                set function ""
            }
        } elseif {$pin ne "" && $depth == 3} {
            regexp {^\s*direction\s*:\s*"?(\w+)"?\s*;} $line -> direction
            regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function
        }
        set opened [regexp -all {\{} $line]
        set closed [regexp -all {\}} $line]
        incr depth [expr {$opened - $closed}]
        if {$depth < 0} { fail "$library: unparsable, a brace closes nothing" }
        if {$pin ne "" && $depth < 3} {
            if {$direction eq "input"} { incr inputs }
            if {$direction eq "output" && $function ne ""} { incr outputs_with_function }
            set pin ""
        }
        if {$cell ne "" && $depth < 2} {
            if {!$sequential && $outputs_with_function && $inputs >= 4} { dict set padded $cell $inputs }
            set cell ""
        }
    }
    if {!$library_found || $depth != 0} { fail "$library: unparsable, no library group or unbalanced braces" }
}
if {!$cells_seen} { fail "no cells found in [llength $libraries] Liberty files" }
if {![dict size $padded]} { fail "no combinational cell with four or more inputs in $cells_seen cells" }

# ------------------------------------------------------------
# Output
# ------------------------------------------------------------

file mkdir [file dirname $output]
set channel [open $output.tmp w]
puts $channel "# ============================================================"
puts $channel "# [file tail $output] : generated manufacturability rules"
puts $channel "# ============================================================"
puts $channel ""
puts $channel "set rules_tech_lef        [list [file normalize $tech_lef]]"
puts $channel "set rules_liberty         [list [lmap library $libraries {file normalize $library}]]"
puts $channel "set rules_core_x          [list [list $core_llx $core_urx]]"
puts $channel ""
puts $channel "# Clock trunks from the root to the last buffer level"
puts $channel "set rules_clock_layers    [list $clock_layers]"
puts $channel ""
puts $channel "# Padding in sites on each side of these masters"
puts $channel "set rules_padding_sites   1"
puts $channel "set rules_padded_masters  [list [lsort [dict keys $padded]]]"
puts $channel ""
puts $channel "# Reserved M7 groups as {first_track last_track x_low x_high}, x in um"
puts $channel "set rules_reserved_layer  M7"
puts $channel "set rules_track_pitch     $pitch"
puts $channel "set rules_track_offset    $offset"
puts $channel "set rules_track_width     $width"
puts $channel "set rules_offset_source   [list $offset_source]"
puts $channel "set rules_group_tracks    $group_tracks"
puts $channel "set rules_period_tracks   $period_tracks"
puts $channel "set rules_reserved_groups \{"
foreach group $groups { puts $channel "    [list $group]" }
puts $channel "\}"
close $channel
file rename -force $output.tmp $output

puts "rules.tcl: $cells_seen cells read, [dict size $padded] padded masters"
puts "rules.tcl: M7 pitch $pitch um, offset $offset um ($offset_source), [llength $groups] reserved groups of $group_tracks tracks"
puts "rules.tcl: clock trunk layers $clock_layers"
puts "rules.tcl: wrote $output"
