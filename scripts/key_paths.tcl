# ============================================================
# key_paths.tcl : slack of the block's critical loops
# ============================================================

foreach name {TECH_LEF LEF_FILES LIB_FILES ROUTED_DEF SDC SPEF_FILE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "key_paths: FAIL, $name is not set"
        exit 1
    }
}

# SPEF_FILE set to "placement" judges a layout before routing, on the platform's wire RC.
set placement [expr {$::env(SPEF_FILE) eq "placement"}]
set inputs [list $::env(TECH_LEF) {*}$::env(LEF_FILES) {*}$::env(LIB_FILES) $::env(ROUTED_DEF) $::env(SDC)]
if {$placement} {
    if {![info exists ::env(PLATFORM_DIR)] || $::env(PLATFORM_DIR) eq ""} {
        puts "key_paths: FAIL, PLATFORM_DIR is not set"
        exit 1
    }
    set wire_rc [file join $::env(PLATFORM_DIR) setRC.tcl]
    lappend inputs $wire_rc
} else {
    lappend inputs $::env(SPEF_FILE)
}
foreach path $inputs {
    if {![file readable $path]} {
        puts "key_paths: FAIL, cannot read $path"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_def $::env(ROUTED_DEF)

# A placed layout has no clock tree yet, so its clocks stay ideal.
set ::env(SIGNOFF_MODE) func
if {$placement} {
    read_sdc $::env(SDC)
    source $wire_rc
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement with $wire_rc, ideal clocks"
} else {
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    set parasitics "parasitics from $::env(SPEF_FILE)"
}
puts "key_paths: $parasitics"

# ------------------------------------------------------------
# History banks by distance from the middle
# ------------------------------------------------------------

set block      [ord::get_db_block]
set die        [$block getDieArea]
set middle_x   [expr {([$die xMin] + [$die xMax]) / 2.0}]
set far_west   ""
set far_east   ""
set west_reach 0
set east_reach 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set reach  [expr {abs($centre - $middle_x)}]
    if {$centre < $middle_x && $reach > $west_reach} {
        set west_reach $reach
        set far_west [$inst getName]
    }
    if {$centre >= $middle_x && $reach > $east_reach} {
        set east_reach $reach
        set far_east [$inst getName]
    }
}
if {$far_west eq "" || $far_east eq ""} {
    puts "key_paths: FAIL, no history bank on one side of the middle"
    exit 1
}

# ------------------------------------------------------------
# Path groups
# ------------------------------------------------------------

set dbu [$block getDefUnits]
set report [open $::env(REPORT) w]
puts $report $parasitics
close $report
set failed 0

proc report_group {label description arguments} {
    global failed
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
    if {![llength $paths]} {
        puts "key_paths: FAIL, no path for $label"
        set failed 1
        return
    }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[$other slack] < [$path slack]} {
            set path $other
        }
    }
    set slack [expr {[$path slack] * 1e12}]
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    puts [format "%-20s slack %8.1f ps  %s -> %s" $label $slack $start $end]
    set report [open $::env(REPORT) a]
    puts $report "=== $label: $description"
    puts $report [format "slack %.1f ps" $slack]
    close $report
    report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} {*}$arguments >> $::env(REPORT)
}

proc require {label what items} {
    global failed
    if {![llength $items]} {
        puts "key_paths: FAIL, no $what for $label"
        set failed 1
        return 0
    }
    return 1
}

proc data_pins {cells} {
    if {![llength $cells]} {
        return {}
    }
    return [get_pins -of_objects $cells -filter "name == D"]
}

proc fanout_pins {cells} {
    set found {}
    if {![llength $cells]} {
        return $found
    }
    foreach pin [get_fanout -from [get_pins -of_objects $cells -filter "direction == output"] -flat] {
        dict set found $pin 1
    }
    return $found
}

foreach side {west east} {
    set macro [set far_$side]
    set reach [expr {[set ${side}_reach] / double($dbu)}]
    report_group "far_read_$side" \
        [format "read of %s, %.0f um from the middle, to its field register" $macro $reach] \
        [list -through [get_pins $macro/rd_out*]]
    report_group "bank_address_$side" \
        [format "bank address into %s, %.0f um from the middle" $macro $reach] \
        [list -to [concat [get_pins $macro/addr_in*] [get_pins $macro/ce_in*] [get_pins $macro/we_in*]]]

    # The bank's own address and enable flops take the read arbiter's decision a cycle
    # ahead, so the wire across the strip lies on the path into them.
    set bank [string range $macro 0 [expr {[string first ".u_sram" $macro] - 1}]]
    set bank_registers {}
    foreach inst [$block getInsts] {
        if {[string first "$bank." [$inst getName]] != 0} continue
        if {![string match {*DF*} [[$inst getMaster] getName]]} continue
        lappend bank_registers {*}[get_pins [$inst getName]/D]
    }
    if {![llength $bank_registers]} {
        puts "key_paths: FAIL, no address flops found for $bank"
        exit 1
    }
    report_group "bank_decision_$side" \
        [format "read arbiter decision into the address flops of %s" $bank] \
        [list -to $bank_registers]
}

set pointers [get_cells -quiet {gen_engine*u_engine.ptr_q*}]
set issues   [get_cells -quiet {u_fill_arb.u_lane*.issue_*}]
if {![llength $pointers] || ![llength $issues]} {
    puts "key_paths: FAIL, no engine pointer or lane issue register found"
    exit 1
}
report_group "engine_pointer" "engine pointer advance, pointer to pointer" \
    [list -from $pointers -to $pointers]
report_group "insertion_grant" "insertion grant into the fill lanes" \
    [list -to $issues]

# ------------------------------------------------------------
# Stream start
# ------------------------------------------------------------

# A start loads these registers in the chosen engine and shortens the range of the engines
# it cuts. The program counter and range start load through the start gate. Paths from the
# pointer reach them through the range compares and through the read grant, since the
# start reserves its channels before it is confirmed.
set lookup_pointer [get_cells -quiet {u_index.lookup_ptr*}]
set start_ends     [get_pins -quiet {gen_engine*.u_engine.u_start_gate.u_icg/ENA gen_engine*.u_engine.u_span_gate.u_icg/ENA}]
set start_gates    [llength $start_ends]
set start_ready    [require start_decision "clock gate enable" $start_ends]
foreach register {active_q need_check_q exhausted_q occupancy_q dropped_q at_head_q overwrite_q request_q
                  slot_valid_q read_slot_q write_slot_q ptr_q remaining_q requested_q region_q range_span_q} {
    set pins [data_pins [get_cells -quiet gen_engine*.u_engine.$register*]]
    if {![require start_decision "engine $register register" $pins]} {
        set start_ready 0
    }
    lappend start_ends {*}$pins
}
if {[require start_decision "lookup pointer register" $lookup_pointer] && $start_ready} {
    report_group "start_decision" \
        [format "lookup pointer (%d flops) to the start-loaded registers of the engines (%d D pins, %d gate enables)" \
            [llength $lookup_pointer] [expr {[llength $start_ends] - $start_gates}] $start_gates] \
        [list -from $lookup_pointer -to $start_ends]
}

# ------------------------------------------------------------
# Duplicate filter
# ------------------------------------------------------------

# The netlist keeps no name inside the compare, so it is taken as the fanout of the filter
# entries, lane registers and window entries, less the fanout of the return tags. The tags
# select the record in each engine, which keeps the start check and the marker test out.
# The compare between channels of one return is not in this set.
set compared [get_cells -quiet {u_fill_arb.gen_filter*.entry_q* u_fill_arb.filter_valid_q*
                                u_fill_arb.u_lane*.issue_data_q* u_fill_arb.u_lane*.out_data_q*
                                u_fill_arb.u_lane*.hold_data_q* u_fill_arb.u_lane*.sent_*
                                gen_engine*.u_engine.gen_slot*.entry_q*}]
set tags [get_cells -quiet {u_fill_arb.stage2_engine_q*}]
set compare_pins {}
if {[require duplicate_compare "return tag register" $tags]} {
    set tagged [fanout_pins $tags]
    dict for {pin _} [fanout_pins $compared] {
        if {![dict exists $tagged $pin]} {
            lappend compare_pins $pin
        }
    }
}
set duplicate_ends [data_pins [get_cells -quiet {gen_engine*.u_engine.slot_valid_q* gen_engine*.u_engine.write_slot_q*
                                                 gen_engine*.u_engine.dropped_q* u_engine_control.duplicate_drop_q*}]]
if {[require duplicate_compare "compare pin" $compare_pins] &&
    [require duplicate_compare "window valid, write-slot or drop register" $duplicate_ends]} {
    report_group "duplicate_compare" \
        [format "filter, lane and window compares (%d pins from %d flops) to the window valid, write-slot and drop flags and the drop count (%d D pins)" \
            [llength $compare_pins] [llength $compared] [llength $duplicate_ends]] \
        [list -through $compare_pins -to $duplicate_ends]
}

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------

foreach {label direction ports description} {
    port_commit_in  -from {cmt0_valid cmt1_valid cmt0_data[*] cmt1_data[*]}              "commit lanes into the block"
    port_commit_out -to   {cmt0_ready cmt1_ready}                                         "commit ready outputs"
    port_btb_in     -from {miss_valid miss_pc[*] fill0_ready fill1_ready}                 "BTB miss port and fill ready inputs"
    port_btb_out    -to   {miss_ready fill0_valid fill1_valid fill0_data[*] fill1_data[*]} "miss ready and fill outputs"
} {
    set pins [get_ports -quiet $ports]
    if {[require $label "port" $pins]} {
        report_group $label [format "%s (%d ports) against the budget" $description [llength $pins]] \
            [list $direction $pins]
    }
}

if {$failed} {
    exit 1
}
puts "key_paths: report in $::env(REPORT)"
