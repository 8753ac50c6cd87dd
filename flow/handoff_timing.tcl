# ============================================================
# handoff_timing.tcl : integration timing reports of one mode
# ============================================================

foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(FINAL_ODB)
read_spef $::env(FINAL_SPEF)

# Port delays count from the mean register clock arrival of the built tree, as in sign-off.
set ::clock_tree_built 1
source $::env(BTBPF_SDC)
set_propagated_clock [all_clocks]

set mode   $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set title  "btbpf, mode $mode, $corner corner, parasitics [file tail $::env(FINAL_SPEF)]"

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

proc heading {report text} {
    set channel [open $report a]
    puts $channel ""
    puts $channel [string repeat = 72]
    puts $channel $text
    puts $channel [string repeat = 72]
    close $channel
}

# ============================================================
# Worst paths
# ============================================================

set report $::env(TIMING_REPORT)
set channel [open $report w]
puts $channel "Timing of $title"
puts $channel ""
puts $channel [format "%-12s %-6s %12s %10s %9s  %s" "Path group" Check "Worst (ps)" "TNS (ps)" Failing "Worst endpoint"]
puts $channel [string repeat - 96]
set groups 0
foreach check {max min} {
    set label [dict get {max setup min hold} $check]
    set failing {}
    foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        if {[$path slack] < 0} {
            dict lappend failing [$path path_group_name] [ps [$path slack]]
        }
    }
    foreach path [find_timing_paths -path_delay $check -group_path_count 1] {
        set group [$path path_group_name]
        set negative [expr {[dict exists $failing $group] ? [dict get $failing $group] : {}}]
        set tns [expr {[llength $negative] ? [tcl::mathop::+ {*}$negative] : 0.0}]
        puts $channel [format "%-12s %-6s %12.1f %10.1f %9d  %s" $group $label [ps [$path slack]] $tns \
            [llength $negative] [get_full_name [$path endpoint]]]
        incr groups
    }
}
close $channel
if {!$groups} {
    error "handoff_timing: no constrained path in mode $mode"
}

foreach check {max min} {
    set label [dict get {max Setup min Hold} $check]
    heading $report "$label, ten worst endpoints of each path group"
    report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 >> $report
    heading $report "$label, worst path of each path group"
    report_checks -path_delay $check -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $report
}

# ============================================================
# Port budgets
# ============================================================

# External delays and setup uncertainty are read back from the constraints as the timer
# holds them, so the budgets are those of this mode.
close [file tempfile sdc_file [file dirname $report]/constraints]
write_sdc -no_timestamp $sdc_file
set sdc_channel [open $sdc_file r]
set sdc_text [string map [list "\\\n" " "] [read $sdc_channel]]
close $sdc_channel
file delete $sdc_file

set external    {}
set uncertainty {}
foreach line [split $sdc_text \n] {
    if {[regexp {^set_clock_uncertainty\s+-setup\s+([-0-9.]+)\s+(\S+)} $line -> value clock]} {
        dict set uncertainty [string trim $clock "{}"] $value
        continue
    }
    set pattern {^set_(input|output)_delay\s+([-0-9.]+)\s+-clock\s+\[get_clocks \{([^\}]+)\}\](.*)$}
    if {![regexp $pattern $line -> direction value clock options]} continue
    if {[string match "* -min *" " $options "] && ![string match "* -max *" " $options "]} continue
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $options] {
        set key [list $direction $port $clock]
        if {![dict exists $external $key] || $value > [dict get $external $key]} {
            dict set external $key $value
        }
    }
}
if {![dict size $external]} {
    error "handoff_timing: no port delay found in the constraints of mode $mode"
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc worst_path {port direction check} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $option $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
    }
    return $worst
}

proc interface_of {name} {
    if {[regexp {^(miss|fill|cmt|apb|scan)} $name -> prefix]} { return $prefix }
    return reset
}

# The budget is the time left in the block, counted from the mean clock arrival. A path
# under set_max_delay ignores clock latency and uncertainty, so its budget is that delay
# less the port's external delay.
set rows {}
set summary {}
set timed 0
foreach port [lsort -dictionary [lmap object [get_ports *] {get_full_name $object}]] {
    if {$port in $clock_ports} continue
    set object    [get_ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output}} continue
    set setup_path [worst_path $object $direction max]
    set hold_path  [worst_path $object $direction min]
    set interface  [interface_of $port]
    dict lappend summary $interface $port
    if {$setup_path eq ""} {
        lappend rows [list $port $direction - - - - - - "no path" -]
        continue
    }
    incr timed

    set time [ps [$setup_path target_clk_time]]
    if {$direction eq "input"} {
        set clock    [get_name [$setup_path startpoint_clock]]
        set register [get_full_name [$setup_path endpoint]]
        set key      [list input $port $clock]
        if {![dict exists $external $key]} {
            error "handoff_timing: no external delay of $port on $clock in the constraints"
        }
        set delay [dict get $external $key]
    } else {
        set clock    [get_name [$setup_path target_clk]]
        set register [get_full_name [$setup_path startpoint]]
        set delay    [ps [$setup_path margin]]
    }
    if {[$setup_path is_path_delay]} {
        set group  "max delay"
        set budget [expr {$time - $delay}]
    } else {
        set group  $clock
        set margin [expr {[dict exists $uncertainty $clock] ? [dict get $uncertainty $clock] : 0.0}]
        set budget [expr {$time - $margin - $delay}]
    }
    set setup_slack [ps [$setup_path slack]]
    set used        [expr {$budget - $setup_slack}]
    set hold_slack  [expr {$hold_path eq "" ? "-" : [format %.1f [ps [$hold_path slack]]]}]
    set status      [expr {$setup_slack < 0 || ($hold_slack ne "-" && $hold_slack < 0) ? "missed" : "met"}]
    lappend rows [list $port $direction $group [format %.1f $delay] [format %.1f $budget] [format %.1f $used] \
        [format %.1f $setup_slack] $hold_slack $status $register]
}
if {!$timed} {
    error "handoff_timing: no port has a constrained path in mode $mode"
}

# Worst figures of each interface
set interface_lines {}
foreach interface {miss fill cmt apb scan reset} {
    if {![dict exists $summary $interface]} continue
    set members [dict get $summary $interface]
    set budgets {}
    set useds   {}
    set setups  {}
    set holds   {}
    set missing 0
    foreach row $rows {
        lassign $row port direction group delay budget used setup hold status
        if {$port ni $members} continue
        if {$status eq "no path"} {
            incr missing
            continue
        }
        lappend budgets $budget
        lappend useds $used
        lappend setups $setup
        if {$hold ne "-"} { lappend holds $hold }
    }
    lappend interface_lines [format "%-8s %6d %8d %10s %10s %12s %12s" $interface [llength $members] $missing \
        [expr {[llength $budgets] ? [format %.1f [tcl::mathfunc::min {*}$budgets]] : "-"}] \
        [expr {[llength $useds] ? [format %.1f [tcl::mathfunc::max {*}$useds]] : "-"}] \
        [expr {[llength $setups] ? [format %.1f [tcl::mathfunc::min {*}$setups]] : "-"}] \
        [expr {[llength $holds] ? [format %.1f [tcl::mathfunc::min {*}$holds]] : "-"}]]
}

set channel [open $::env(PORTS_REPORT) w]
puts $channel "Port budgets of $title"
puts $channel ""
puts $channel "Budget is the time left in the block after the external delay and the setup uncertainty,"
puts $channel "counted from the mean register clock arrival. Used is the budget less the setup slack."
puts $channel "Times are in ps."
puts $channel ""
puts $channel [format "%-8s %6s %8s %10s %10s %12s %12s" Ports Count "No path" "Budget" "Most used" "Worst setup" "Worst hold"]
puts $channel [string repeat - 72]
puts $channel [join $interface_lines \n]
puts $channel ""
puts $channel [format "%-16s %-6s %-9s %8s %8s %8s %8s %8s %-7s  %s" Port Dir Group External Budget Used Setup Hold Status Register]
puts $channel [string repeat - 120]
foreach row $rows {
    puts $channel [format "%-16s %-6s %-9s %8s %8s %8s %8s %8s %-7s  %s" {*}$row]
}
close $channel

# ============================================================
# Clock insertion latency
# ============================================================

if {[info exists ::env(LATENCY_REPORT)] && $::env(LATENCY_REPORT) ne ""} {
    # The port budgets count from the mean of early and late arrivals with the derates, and the
    # latency table below from the arrivals without them, which is what a chip tree balances.
    set references {}
    foreach clock [all_clocks] {
        dict set references [get_name $clock] [mean_clock_arrival [get_name $clock]]
    }
    unset_timing_derate

    set macro_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[sta::is_clock $pin]} { lappend macro_pins $pin }
        }
    }

    proc latency_row {clock kind pins} {
        set early {}
        set late  {}
        foreach pin $pins {
            set low  [get_property $pin arrival_min_rise]
            set high [get_property $pin arrival_max_rise]
            if {![string is double -strict $low] || ![string is double -strict $high]} {
                error "handoff_timing: no clock arrival at [get_full_name $pin]"
            }
            lappend early $low
            lappend late $high
        }
        if {![llength $pins]} {
            return [format "%-6s %-16s %7d %8s %8s %8s" $clock $kind 0 - - -]
        }
        set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
        return [format "%-6s %-16s %7d %8.1f %8.1f %8.1f" $clock $kind [llength $pins] \
            [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
    }

    # Clock gates pass the clock on and are no sinks of the tree.
    set lines {}
    foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
        set registers {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} continue
            set gate 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $output]} { set gate 1 }
            }
            if {!$gate} { lappend registers $pin }
        }
        if {![llength $registers]} {
            error "handoff_timing: no register takes the rising edge of $clock"
        }
        set srams {}
        foreach pin $macro_pins {
            if {[get_name [get_property $pin clocks]] eq $clock} { lappend srams $pin }
        }
        lappend lines [latency_row $clock registers $registers]
        if {[llength $srams]} {
            lappend lines [latency_row $clock "SRAM clock pins" $srams]
        }
    }

    set channel [open $::env(LATENCY_REPORT) w]
    puts $channel "Clock insertion latency of btbpf, $corner corner, parasitics [file tail $::env(FINAL_SPEF)]"
    puts $channel ""
    puts $channel "Arrival of the rising edge from the clock port to the clock pins, without derates, in ps."
    puts $channel ""
    puts $channel [format "%-6s %-16s %7s %8s %8s %8s" Clock Sinks Count Min Mean Max]
    puts $channel [string repeat - 58]
    puts $channel [join $lines \n]
    puts $channel ""
    puts $channel "The port budgets count from the mean register arrival with the derates, midway between"
    puts $channel "early and late:"
    dict for {clock value} $references {
        puts $channel [format "  %-6s %8.1f ps" $clock $value]
    }
    close $channel
}
