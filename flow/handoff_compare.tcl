# ============================================================
# handoff_compare.tcl : Liberty view against flat routed timing
# ============================================================

set ports {
    miss_valid miss_pc[30] miss_ready
    fill0_ready fill1_ready fill0_valid fill1_data[40]
    cmt0_valid cmt1_data[70] cmt0_ready
    apb_psel apb_pwdata[5] apb_prdata[7] apb_pready
}

foreach library $::env(LIB_FILES) {
    read_liberty $library
}

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

set view $::env(VIEW)
if {$view eq "flat"} {
    read_db $::env(FINAL_ODB)
    read_spef $::env(FINAL_SPEF)
} elseif {$view eq "liberty"} {
    read_liberty $::env(HANDOFF_LIBERTY)
    set cell [sta::find_liberty_cell btbpf]
    if {$cell eq "NULL"} {
        error "handoff_compare: $::env(HANDOFF_LIBERTY) holds no cell btbpf"
    }

    # One instance of the view, with ports of the same names and widths
    set order      {}
    set directions {}
    set widths     {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_pwr_gnd]} continue
        set name [$port name]
        set base $name
        set bit  -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
        if {![dict exists $directions $base]} {
            lappend order $base
            dict set directions $base [get_property [get_lib_pins */btbpf/$name] direction]
            dict set widths $base -1
        }
        dict set widths $base [expr {max($bit, [dict get $widths $base])}]
    }
    $iterator finish

    set channel [file tempfile wrapper [pwd]/btbpf_view]
    puts $channel "module btbpf_view ([join $order {, }]);"
    foreach base $order {
        set width [dict get $widths $base]
        set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
        puts $channel "  [dict get $directions $base] $range$base;"
    }
    puts $channel "  btbpf u_block ([join [lmap base $order {format ".%s(%s)" $base $base}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    file delete $wrapper
    link_design btbpf_view
} else {
    error "handoff_compare: VIEW must be flat or liberty, not '$view'"
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# The view holds no register to take a mean clock arrival from, so both sides are timed
# without the built tree's reference, from the clock edge at the clock port.
source $::env(BTBPF_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Boundary times
# ------------------------------------------------------------

# Setup and hold are referred to the clock edge at the clk or pclk pin, as a Liberty check
# arc is. Outputs take the arrival at the port after that edge.
proc worst_path {option port check} {
    set worst ""
    foreach path [find_timing_paths $option $port -path_delay $check -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
    }
    if {$worst eq ""} {
        error "handoff_compare: no $check path at [get_full_name $port]"
    }
    return $worst
}

proc boundary_times {name} {
    set port [get_ports $name]
    if {[llength $port] != 1} {
        error "handoff_compare: no port $name"
    }
    set times {}
    if {[get_property $port direction] eq "input"} {
        set path    [worst_path -from $port max]
        set through [expr {[$path data_arrival_time] - [[lindex [$path points] 0] arrival]}]
        dict set times setup [expr {($through + [$path margin] - [$path target_clk_delay]) * 1e12}]
        set path    [worst_path -from $port min]
        set through [expr {[$path data_arrival_time] - [[lindex [$path points] 0] arrival]}]
        dict set times hold [expr {([$path target_clk_delay] + [$path margin] - $through) * 1e12}]
    } else {
        dict set times "output max" [expr {[[worst_path -to $port max] data_arrival_time] * 1e12}]
        dict set times "output min" [expr {[[worst_path -to $port min] data_arrival_time] * 1e12}]
    }
    return $times
}

set measured {}
foreach name $ports {
    dict set measured $name [boundary_times $name]
}

# ------------------------------------------------------------
# Comparison
# ------------------------------------------------------------

if {$view eq "flat"} {
    set channel [open $::env(FLAT_TIMES) w]
    puts $channel $measured
    close $channel
} else {
    set channel [open $::env(FLAT_TIMES) r]
    set flat [read $channel]
    close $channel

    set rows    {}
    set largest 0.0
    dict for {name times} $measured {
        dict for {check value} $times {
            if {![dict exists $flat $name $check]} {
                error "handoff_compare: $::env(FLAT_TIMES) has no $check of $name"
            }
            set reference  [dict get $flat $name $check]
            set difference [expr {$value - $reference}]
            set largest    [expr {max($largest, abs($difference))}]
            lappend rows [format "%-16s %-11s %9.1f %9.1f %9.1f" $name $check $reference $value $difference]
        }
    }

    set channel [open $::env(COMPARE_REPORT) w]
    puts $channel "Liberty view [file tail $::env(HANDOFF_LIBERTY)] against the flat routed database, $::env(CORNER) corner"
    puts $channel ""
    puts $channel "Both are timed under the constraints of mode func (driving cell, load and derates) with"
    puts $channel "ideal clocks at the clock ports. Setup and hold are the times before and after the clock"
    puts $channel "edge at the clock pin. Output max and min are the arrivals at the port after that edge."
    puts $channel "Difference is the view less the flat figure, and times are in ps."
    puts $channel ""
    puts $channel [format "%-16s %-11s %9s %9s %9s" Port Check Flat View Difference]
    puts $channel [string repeat - 58]
    puts $channel [join $rows \n]
    puts $channel ""
    puts $channel [format "Largest difference %.1f ps" $largest]
    close $channel
}
