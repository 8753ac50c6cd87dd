# ============================================================
# key_paths.tcl : slack of the block's critical loops
# ============================================================

foreach name {TECH_LEF LEF_FILES LIB_FILES ROUTED_DEF SDC SPEF_FILE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "key_paths: FAIL, $name is not set"
        exit 1
    }
}
foreach path [list $::env(TECH_LEF) {*}$::env(LEF_FILES) {*}$::env(LIB_FILES) $::env(ROUTED_DEF) $::env(SDC) $::env(SPEF_FILE)] {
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
read_spef $::env(SPEF_FILE)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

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
close [open $::env(REPORT) w]
set failed 0

proc report_group {label description arguments} {
    global failed
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
    if {![llength $paths]} {
        puts "key_paths: FAIL, no path for $label"
        set failed 1
        return
    }
    set path  [lindex $paths 0]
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

if {$failed} {
    exit 1
}
puts "key_paths: report in $::env(REPORT)"
