# ============================================================
# handoff_compare.tcl : Liberty view against flat routed timing
# ============================================================

proc fail {message} {
    puts "handoff_compare: FAIL, $message"
    exit 1
}

set mode $::env(SIGNOFF_MODE)
set view $::env(VIEW)
if {$view ni {flat liberty}} {
    fail "VIEW must be flat or liberty, not '$view'"
}

# Port and clock of each compared figure
set ports [dict get {
    func {
        {miss_valid clk} {miss_pc[30] clk} {miss_ready clk}
        {fill0_ready clk} {fill1_ready clk} {fill0_valid clk} {fill1_data[40] clk}
        {cmt0_valid clk} {cmt1_data[70] clk} {cmt0_ready clk}
        {apb_psel pclk} {apb_pwdata[5] pclk} {apb_prdata[7] pclk} {apb_pready pclk}
    }
    shift {
        {scan_en clk} {scan_en pclk}
        {scan_in[0] clk} {scan_out[0] clk} {scan_in[15] pclk} {scan_out[15] pclk}
    }
} $mode]

foreach library $::env(LIB_FILES) {
    read_liberty $library
}

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

if {$view eq "flat"} {
    set side "the flat database"
    read_db $::env(FINAL_ODB)
    read_spef $::env(FINAL_SPEF)
} else {
    set view_file [file tail $::env(HANDOFF_LIBERTY)]
    set side "the view $view_file"
    if {![file readable $::env(HANDOFF_LIBERTY)]} {
        fail "cannot read $::env(HANDOFF_LIBERTY)"
    }
    read_liberty $::env(HANDOFF_LIBERTY)
    set cell [sta::find_liberty_cell btbpf]
    if {$cell eq "NULL"} {
        fail "$view_file holds no cell btbpf"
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
}

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# The view holds no register to take a mean clock arrival from, so both sides are timed
# without the built tree's reference, from the clock edge at the clock port.
source $::env(BTBPF_SDC)
set_propagated_clock [all_clocks]

# The shift view is written without the case analysis of scan_en, which would leave it no
# scan_en arc. Both sides drop it here, so that the flat side is timed like the view.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# ------------------------------------------------------------
# Boundary times
# ------------------------------------------------------------

# Each figure takes paths launched and captured by one clock. The crossings to the other
# clock ignore clock latency under set_max_delay, and the scan ports carry delays on both.
proc clock_paths {port clock check count} {
    set clock [get_clocks $clock]
    return [find_timing_paths -from $clock -through $port -to $clock -path_delay $check -group_path_count $count \
        -endpoint_path_count 1]
}

proc worst_path {port clock check} {
    set worst ""
    foreach path [clock_paths $port $clock $check 1] {
        if {[$path is_path_delay]} continue
        if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
    }
    return $worst
}

# Setup and hold are referred to the clock edge at the clk or pclk pin, as a Liberty check
# arc is. Outputs take the arrival at the port after that edge.
proc boundary_times {name clock} {
    global side
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        fail "$side has no port $name"
    }
    set input [expr {[get_property $port direction] eq "input"}]
    set times {}
    foreach check {max min} {
        set path [worst_path $port $clock $check]
        set label [expr {$input ? [dict get {max setup min hold} $check] : "output $check"}]
        if {$path eq ""} {
            fail "$side gives no $label path at $name on $clock"
        }
        if {$input} {
            set through [expr {[$path data_arrival_time] - [[lindex [$path points] 0] arrival]}]
            set time [expr {$check eq "max" ? $through + [$path margin] - [$path target_clk_delay] \
                                            : [$path target_clk_delay] + [$path margin] - $through}]
            set pin [get_full_name [$path endpoint]]
        } else {
            set time [$path data_arrival_time]
            set pin [get_full_name [$path startpoint]]
        }
        dict set times $label [list [expr {$time * 1e12}] $pin]
    }
    return $times
}

set measured {}
foreach entry $ports {
    lassign $entry name clock
    dict set measured $name $clock [boundary_times $name $clock]
}

# ------------------------------------------------------------
# Scan chains and scan enable
# ------------------------------------------------------------

# The chains are stitched after placement, chain 15 alone in pclk and the others in clk.
# Each chain's ports must reach registers of its own clock and no other.
set kinds {flops "scan flops" gates "clock gates"}

proc chain_clocks {port} {
    set clocks {}
    foreach clock {clk pclk} {
        if {[llength [clock_paths $port $clock max 1]]} { lappend clocks $clock }
    }
    return $clocks
}

if {$view eq "flat" && $mode eq "shift"} {
    set chains [llength [get_ports scan_in[*]]]
    if {!$chains || [llength [get_ports scan_out[*]]] != $chains} {
        fail "the scan ports do not form chains"
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set domain [expr {$chain == $chains - 1 ? "pclk" : "clk"}]
        foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
            set clocks [chain_clocks [get_ports $name]]
            if {$clocks ne $domain} {
                fail "$name of chain $chain is timed on [expr {[llength $clocks] ? [join $clocks { and }] : {no clock}}],\
                    not on $domain"
            }
        }
    }
    puts "handoff_compare: chains 0 to [expr {$chains - 2}] in clk and chain [expr {$chains - 1}] in pclk"

    # Every SE pin takes scan_en, on a scan flop or on a clock gate
    set enables {}
    foreach pin [get_pins -hierarchical */SE] {
        set gate 0
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        dict set enables [get_full_name $pin] [expr {$gate ? "gates" : "flops"}]
    }
    set reached {}
    foreach clock {clk pclk} {
        foreach path [clock_paths [get_ports scan_en] $clock max [dict size $enables]] {
            dict set reached [get_full_name [$path endpoint]] 1
        }
    }
    set reach {flops {0 0} gates {0 0}}
    dict for {pin kind} $enables {
        lassign [dict get $reach $kind] count total
        dict set reach $kind [list [expr {$count + [dict exists $reached $pin]}] [expr {$total + 1}]]
    }
    dict for {kind counts} $reach {
        lassign $counts count total
        if {!$total || $count < $total} {
            fail "scan_en reaches $count of $total SE pins of [dict get $kinds $kind]"
        }
    }
}

# ------------------------------------------------------------
# Comparison
# ------------------------------------------------------------

if {$view eq "flat"} {
    set channel [open $::env(FLAT_TIMES) w]
    puts $channel [list mode $mode times $measured reach [expr {[info exists reach] ? $reach : {}}]]
    close $channel
    exit
}

if {[catch {open $::env(FLAT_TIMES) r} channel]} {
    fail "cannot read the flat times $::env(FLAT_TIMES)"
}
set flat [read $channel]
close $channel
if {[catch {dict get $flat mode} flat_mode] || $flat_mode ne $mode || [catch {dict get $flat times}]} {
    fail "$::env(FLAT_TIMES) holds no flat times of mode $mode"
}

set tolerance $::env(VIEW_TOLERANCE_PS)
if {![string is double -strict $tolerance] || $tolerance <= 0} {
    fail "tolerance '$tolerance' is not a positive number of picoseconds"
}

set rows     {}
set faults   {}
set largest  0.0
set location ""
dict for {name clocks} $measured {
    dict for {clock times} $clocks {
        dict for {check entry} $times {
            if {![dict exists $flat times $name $clock $check]} {
                fail "$::env(FLAT_TIMES) has no $check of $name on $clock"
            }
            lassign [dict get $flat times $name $clock $check] reference endpoint
            set value [lindex $entry 0]
            if {![string is double -strict $reference]} {
                fail "$::env(FLAT_TIMES) gives '$reference' as $check of $name on $clock"
            }
            set difference [expr {$value - $reference}]
            if {abs($difference) > $largest} {
                set largest  [expr {abs($difference)}]
                set location "$name $check on $clock"
            }
            if {abs($difference) > $tolerance} {
                lappend faults [format "%s %s on %s differs by %+.1f ps (flat %.1f, view %.1f), beyond %s ps" \
                    $name $check $clock $difference $reference $value $tolerance]
            }
            lappend rows [format "%-14s %-5s %-11s %9.1f %9.1f %9.1f  %s" $name $clock $check $reference $value \
                $difference $endpoint]
        }
    }
}

set lines {}
lappend lines "Liberty view $view_file against the flat routed database, mode $mode, $::env(CORNER) corner"
lappend lines ""
if {$mode eq "shift"} {
    lappend lines "Both are timed under the constraints of mode shift less the case analysis of scan_en, as"
    lappend lines "the view was written, with the driving cell, load and derates."
} else {
    lappend lines "Both are timed under the constraints of mode func, with the driving cell, load and derates."
}
lappend lines "Clocks are ideal at the clock ports, and each figure takes paths launched and captured"
lappend lines "by its clock. Setup and hold are the times before and after the clock edge at the clock"
lappend lines "pin. Output max and min are the arrivals at the port after that edge. Difference is the"
lappend lines "view less the flat figure, and times are in ps. The flat path ends at the pin named"
lappend lines "for an input and starts there for an output."
lappend lines ""
lappend lines [format "%-14s %-5s %-11s %9s %9s %9s  %s" Port Clock Check Flat View Difference "Flat path pin"]
lappend lines [string repeat - 100]
lappend lines {*}$rows
lappend lines ""
if {[dict exists $flat reach] && [dict size [dict get $flat reach]]} {
    dict for {kind counts} [dict get $flat reach] {
        lappend lines [format "scan_en reaches %d of %d SE pins of %s in the flat database" {*}$counts \
            [dict get $kinds $kind]]
    }
    lappend lines ""
}
lappend lines [format "Largest difference %.1f ps (%s), tolerance %s ps" $largest $location $tolerance]

set channel [open $::env(COMPARE_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $faults]} {
    foreach fault $faults {
        puts "handoff_compare: FAIL, $fault"
    }
    exit 1
}
puts [format "handoff_compare: PASS, largest difference %.1f ps within %s ps" $largest $tolerance]
