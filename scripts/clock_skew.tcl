# ============================================================
# clock_skew.tcl : clk skew at one corner on the routed DEF
# ============================================================

foreach name {TECH_LEF LEF_FILES LIB_FILES ROUTED_DEF SDC RCX_RULES CORNER SPEF_FILE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_skew: FAIL, $name is not set"
        exit 1
    }
}
foreach path [list $::env(TECH_LEF) {*}$::env(LEF_FILES) {*}$::env(LIB_FILES) $::env(ROUTED_DEF) $::env(SDC) $::env(RCX_RULES)] {
    if {![file readable $path]} {
        puts "clock_skew: FAIL, cannot read $path"
        exit 1
    }
}
set corner $::env(CORNER)

# Skew limit of the clk domain, in ps like the Liberty files
set skew_limit 80.0

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_def $::env(ROUTED_DEF)

# ------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
file mkdir [file dirname $::env(SPEF_FILE)]
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# Functional mode on the built tree, so scan_en is held low and the port budgets take the
# mean clock arrival.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The derates stand for on-chip variation, which is not skew, so they are taken off here.
unset_timing_derate

# ------------------------------------------------------------
# Clock pins of registers and SRAMs
# ------------------------------------------------------------

if {[llength [get_clocks -quiet clk]] != 1} {
    puts "clock_skew: FAIL, the constraints define no clock clk"
    exit 1
}
set sinks {}
foreach pin [all_registers -clock clk -rise_clock clk -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set sram_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[sta::is_clock $pin]} {
            dict set sinks [get_full_name $pin] $pin
            incr sram_pins
        }
    }
}
if {![dict size $sinks]} {
    puts "clock_skew: FAIL, no register or SRAM clock pin on clk"
    exit 1
}

# Skew is the latest late arrival less the earliest early one, both of the rising edge,
# which every register and SRAM of clk takes.
set earliest ""
set latest   ""
set missing  {}
dict for {name pin} $sinks {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        lappend missing $name
        continue
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early $name] }
    if {$latest eq ""   || $late  > [lindex $latest 0]}   { set latest   [list $late $name] }
}
if {[llength $missing]} {
    puts "clock_skew: FAIL, no clock arrival at [llength $missing] pins, such as [lindex $missing 0]"
    exit 1
}

set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
puts [format "clock_skew %s: earliest %.1f ps at %s" $corner {*}$earliest]
puts [format "clock_skew %s: latest %.1f ps at %s" $corner {*}$latest]
puts [format "clock_skew %s: %.1f ps over %d clock pins, %d of them on SRAMs, limit %.0f ps" \
    $corner $skew [dict size $sinks] $sram_pins $skew_limit]
if {$skew > $skew_limit} {
    puts "clock_skew $corner: FAIL"
    exit 1
}
puts "clock_skew $corner: PASS"
