# ============================================================
# check_floorplan.tcl : placed design against floorplan targets
# ============================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
source $::env(RULES_TCL)

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures {}
set checked  0

proc um {value} { ord::dbu_to_microns $value }

proc expect {condition message} {
    global failures checked
    incr checked
    if {![uplevel 1 [list expr $condition]]} {
        lappend failures $message
    }
}

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

# The flow settings of a derivative give its own targets. Without them the check holds the
# 4:1 strip of releases 1.0 to 1.2.1.
proc target {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}
lassign [target FLOORPLAN_ASPECT {3.5 4.5}]        aspect_min aspect_max
lassign [target FLOORPLAN_UTILIZATION {40.0 60.0}] utilization_min utilization_max
set middle_min   [target FLOORPLAN_MIDDLE 150.0]
set channel_mins [target FLOORPLAN_CHANNELS {15.0 15.0 15.0 15.0 15.0}]
puts "targets: aspect $aspect_min to $aspect_max, utilization $utilization_min% to $utilization_max%, middle $middle_min um, channels $channel_mins um"

# ------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------

set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect      [expr {[um [$core dx]] / [um [$core dy]]}]
puts [format "core %.1f x %.1f um, aspect %.2f, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [um [$core dx]] [um [$core dy]] $aspect $cell_area $macro_area $utilization]

expect {$aspect >= $aspect_min && $aspect <= $aspect_max} \
    "core aspect [format %.2f $aspect] outside $aspect_min to $aspect_max"

# The ceiling leaves room for the clock tree and the hold buffers
expect {$utilization >= $utilization_min && $utilization <= $utilization_max} \
    "utilization [format %.1f $utilization]% outside $utilization_min% to $utilization_max%"

# Threshold flavour mix
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set logic_cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt_share  [expr {[dict exists $flavours SL] ? 100.0 * [dict get $flavours SL] / $logic_cells : 0.0}]
puts [format "cells by flavour %s, SLVT %.1f%%" $flavours $slvt_share]
expect {$slvt_share <= 28.0} "SLVT is [format %.1f $slvt_share]% of the cells"

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

set history {}
set index   {}
foreach inst $macros {
    switch -- [[$inst getMaster] getName] {
        fakeram_256x64  { lappend history $inst }
        fakeram7_256x34 { lappend index $inst }
        default         { lappend failures "unexpected macro [$inst getName]" }
    }
}
expect {[llength $history] == 16} "[llength $history] history banks instead of 16"
expect {[llength $index] == 4}    "[llength $index] index ways instead of 4"

# Columns of two, flush with the south core edge
set stack_gap [ord::microns_to_dbu $::env(MACRO_STACK_GAP)]
set columns {}
foreach inst $macros {
    set box [$inst getBBox]
    dict lappend columns [$box xMin] $inst
}
set column_edges [lsort -integer [dict keys $columns]]
foreach x $column_edges {
    set stack [lsort -integer [lmap inst [dict get $columns $x] {[$inst getBBox] yMin}]]
    set first [lindex [dict get $columns $x] 0]
    set height [[$first getMaster] getHeight]
    expect {[llength $stack] == 2} "column at [um $x] um holds [llength $stack] macros"
    expect {[lindex $stack 0] == [$core yMin]} "column at [um $x] um is not flush with the south core edge"
    expect {[lindex $stack end] == [$core yMin] + $height + $stack_gap} "column at [um $x] um is not stacked $::env(MACRO_STACK_GAP) um apart"
    set orientations [lsort -unique [lmap inst [dict get $columns $x] {$inst getOrient}]]
    expect {[llength $orientations] == 1} "column at [um $x] um mixes orientations $orientations"
}

# SRAM pins on M4 tracks
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] track_origin track_count track_step
foreach inst $macros {
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set box [$iterm getBBox]
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($center - $track_origin) % $track_step} { incr off_track }
    }
    expect {$off_track == 0} "macro [$inst getName] has $off_track pins off the M4 tracks"
}

# Pairs facing their pins across a channel
set pairs {}
for {set i 0} {$i + 1 < [llength $column_edges]} {incr i 2} {
    set west [lindex [dict get $columns [lindex $column_edges $i]] 0]
    set east [lindex [dict get $columns [lindex $column_edges $i+1]] 0]
    set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    lappend pairs [list $west $east $channel]
    expect {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"} \
        "pair at [um [[$west getBBox] xMin]] um does not face its pins ([$west getOrient], [$east getOrient])"
    set channel_min [lindex $channel_mins [expr {$i / 2}]]
    puts [format "channel %d at %.2f um: %.2f um wide" [expr {$i / 2}] [um [[$west getBBox] xMax]] $channel]
    expect {$channel_min ne "" && $channel >= $channel_min} \
        "channel at [um [[$west getBBox] xMax]] um is [format %.2f $channel] um, below $channel_min um"
    expect {[[$west getMaster] getName] eq [[$east getMaster] getName]} "pair at [um [[$west getBBox] xMin]] um mixes masters"
}

# Fields in order: history, index, logic, history
set order [lmap pair $pairs {[[lindex $pair 0] getMaster] getName}]
expect {$order eq {fakeram_256x64 fakeram_256x64 fakeram7_256x34 fakeram_256x64 fakeram_256x64}} \
    "column pairs from west to east are $order"
expect {[lindex $column_edges 0] == [$core xMin]} "west field is not flush with the west core edge"
set last [lindex [dict get $columns [lindex $column_edges end]] 0]
expect {[[$last getBBox] xMax] == [$core xMax]} "east field is not flush with the east core edge"
set middle_low  [um [[[lindex $pairs 2 1] getBBox] xMax]]
set middle_high [um [[[lindex $pairs 3 0] getBBox] xMin]]
puts [format "middle %.1f um wide, from %.1f to %.1f um" [expr {$middle_high - $middle_low}] $middle_low $middle_high]
expect {$middle_high - $middle_low >= $middle_min} "middle is [format %.1f [expr {$middle_high - $middle_low}]] um wide, below $middle_min um"

# No standard cell on a macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] && [$keep xMin] < [$box xMax] && [$box yMin] < [$keep yMax] && [$keep yMin] < [$box yMax]} {
            lappend failures "cell [$inst getName] overlaps macro [$macro getName]"
        }
    }
}
incr checked

# ------------------------------------------------------------
# Reserved M7 groups
# ------------------------------------------------------------

set m7 [$tech findLayer $rules_reserved_layer]
set obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lappend obstructions [list [format %.4f [um [$box xMin]]] [format %.4f [um [$box xMax]]] [$box yMin] [$box yMax]]
}
set obstructions [lsort -real -index 0 $obstructions]
expect {[llength $obstructions] == [llength $rules_reserved_groups]} \
    "[llength $obstructions] M7 obstructions for [llength $rules_reserved_groups] reserved groups"
foreach group $rules_reserved_groups obstruction $obstructions {
    lassign $group first_track last_track x_low x_high
    lassign $obstruction low high bottom top
    expect {abs($low - $x_low) < 0.001 && abs($high - $x_high) < 0.001} \
        "M7 obstruction $low to $high um does not cover group $first_track to $last_track"
    expect {$bottom <= [$die yMin] && $top >= [$die yMax]} "M7 obstruction at $low um does not span the die"
}

# No supply shape or via on M7 inside a group
set intruders 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layers [lmap layer [$via getBoxes] {[$layer getTechLayer] getName}]
            } else {
                set layers [[$box getTechLayer] getName]
            }
            if {$rules_reserved_layer ni $layers} continue
            foreach group $rules_reserved_groups {
                lassign $group first_track last_track x_low x_high
                if {[um [$box xMin]] < $x_high && [um [$box xMax]] > $x_low} { incr intruders }
            }
        }
    }
}
expect {$intruders == 0} "$intruders supply shapes on $rules_reserved_layer inside reserved groups"

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------

proc pin_side {bterm} {
    global die
    set sides {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box yMax] == [$die yMax]} {
                lappend sides [list north $layer [um [$box xMin]]]
            } elseif {[$box yMin] == [$die yMin]} {
                lappend sides [list south $layer [um [$box xMin]]]
            } elseif {[$box xMin] == [$die xMin]} {
                lappend sides [list west $layer [um [$box yMin]]]
            } elseif {[$box xMax] == [$die xMax]} {
                lappend sides [list east $layer [um [$box yMin]]]
            } else {
                lappend sides [list inside $layer 0]
            }
        }
    }
    return $sides
}

set rules_pins {
    {{miss_* fill*}                  north {M5}     middle}
    {{cmt*}                          south {M5}     middle}
    {{clk pclk}                      west  {M6}     any}
    {{apb_* rst_n presetn scan_*}    west  {M4 M6}  any}
}
set pins_checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers [lsort -unique [lmap side [pin_side $bterm] {lindex $side 1}]]
        expect {$layers eq "M9"} "supply pin $name on $layers"
        continue
    }
    set rule ""
    foreach candidate $rules_pins {
        foreach pattern [lindex $candidate 0] {
            if {[string match $pattern $name]} { set rule $candidate; break }
        }
        if {$rule ne ""} break
    }
    if {$rule eq ""} {
        lappend failures "pin $name has no placement rule"
        continue
    }
    lassign $rule patterns side layers span
    foreach placed [pin_side $bterm] {
        lassign $placed placed_side layer position
        expect {$placed_side eq $side} "pin $name on the $placed_side edge, not $side"
        expect {$layer in $layers} "pin $name on $layer, not $layers"
        if {$span eq "middle"} {
            expect {$position >= $middle_low && $position <= $middle_high} "pin $name at $position um lies outside the middle"
        }
    }
    incr pins_checked
}
puts "pins: $pins_checked signal pins checked"

# ------------------------------------------------------------
# Layers in the flow settings
# ------------------------------------------------------------

expect {$::env(MAX_ROUTING_LAYER) eq "M7"} "signal routing reaches $::env(MAX_ROUTING_LAYER), not M7"
expect {$::env(MIN_ROUTING_LAYER) in {M1 M2}} "signal routing starts at $::env(MIN_ROUTING_LAYER)"
expect {$rules_clock_layers eq {M6 M7}} "clock trunk layers are $rules_clock_layers"
set power_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} { dict set power_layers [[$box getTechLayer] getName] 1 }
        }
    }
}
foreach layer {M1 M2 M5 M8 M9} {
    expect {[dict exists $power_layers $layer]} "no supply straps on $layer"
}
expect {![dict exists $power_layers M7]} "supply shapes on M7"

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------

set scan_flops [lmap inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set inst
}]
if {![llength $scan_flops]} {
    puts "scan: no scan flops yet, chains not checked"
} else {
    # Follow each chain from its scan_in port through buffers and inverters to scan_out.
    proc next_sinks {net} {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {[regexp {^(BUF|INV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend sinks {*}[next_sinks [$out getNet]] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend sinks [list port [$bterm getName]] }
        }
        return $sinks
    }
    proc clock_root {inst} {
        set net [[$inst findITerm CLK] getNet]
        for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set source [lindex [lmap iterm [[$driver getInst] getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getMTerm] getName] ni {A CLK}} continue
                set iterm
            }] 0]
            if {$source eq ""} break
            set net [$source getNet]
        }
        return unknown
    }
    set chained {}
    set chains 0
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]]} continue
        set net [$bterm getNet]
        set length 0
        set roots {}
        set end ""
        while {$net ne "NULL" && $end eq ""} {
            set sinks [next_sinks $net]
            if {[llength $sinks] != 1} {
                lappend failures "chain from [$bterm getName] forks or stops after $length flops"
                break
            }
            lassign [lindex $sinks 0] kind object
            if {$kind eq "port"} { set end $object; break }
            if {[dict exists $chained [$object getName]]} {
                lappend failures "flop [$object getName] lies on two chains"
                break
            }
            dict set chained [$object getName] 1
            dict set roots [clock_root $object] 1
            incr length
            set output [lindex [lmap iterm [$object getITerms] {
                if {![$iterm isOutputSignal]} continue
                set iterm
            }] 0]
            set net [$output getNet]
        }
        if {$end ne ""} {
            incr chains
            puts "scan: [$bterm getName] -> $end, $length flops, clocks [dict keys $roots]"
            expect {[dict size $roots] == 1} "chain from [$bterm getName] mixes clocks [dict keys $roots]"
        }
    }
    expect {$chains == 16} "$chains scan chains instead of 16"
    expect {[dict size $chained] == [llength $scan_flops]} \
        "[expr {[llength $scan_flops] - [dict size $chained]}] scan flops lie on no chain"
}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

if {[llength $failures]} {
    foreach failure [lrange $failures 0 49] { puts "FAIL: $failure" }
    puts "check_floorplan: [llength $failures] failures in $checked checks"
    exit 1
}
puts "check_floorplan: pass, $checked checks"
