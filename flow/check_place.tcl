# ============================================================
# check_place.tcl : placed design gate and DEF for later checks
# ============================================================

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(PLACED_ODB)

set block    [ord::get_db_block]
set failures {}

# ------------------------------------------------------------
# Constraints that match nothing
# ------------------------------------------------------------

# Every pattern of every query that the SDC itself makes must find something. Queries made
# inside the clock-arrival procedures may legitimately come back empty and are not counted.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query ::unchecked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::unchecked_QUERY {*}$args]
        if {[uplevel 1 {namespace current}] eq "::clock_arrival"} {
            return $found
        }
        set options  {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-of_objects -filter}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {![llength [::unchecked_QUERY -quiet {*}$options $pattern]]} {
                lappend ::failures "SDC query matches nothing: QUERY $pattern"
            }
        }
        if {![llength $patterns] && ![llength $found]} {
            lappend ::failures "SDC query matches nothing: QUERY $args"
        }
        return $found
    }]
}
source $::env(SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename ::unchecked_$query $query
}

# ------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------

with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    lappend failures "check_setup is not clean"
}

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------

set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name   [$inst getName]
    set box    [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro $name is turned to [$inst getOrient]"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# ------------------------------------------------------------
# Supplies
# ------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are not on a supply net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid $net: $message"
    }
}

# ------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}

# ------------------------------------------------------------
# Verdict
# ------------------------------------------------------------

puts "placed: [llength [$block getInsts]] instances, [llength $macros] macros"
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    exit 1
}
write_def $::env(PLACED_DEF)
puts "check_place: pass"
