# ============================================================
# synth.tcl : gatesyn synthesis of btbpf at the slow corner
# ============================================================

set output_dir $::env(SYNTH_DIR)
set keep_units [expr {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS)}]
file mkdir $output_dir

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------

set_thread_count $::env(SYNTH_THREADS)

foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEF) {
    read_lef -library $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------
# Design rules
# ------------------------------------------------------------

# Keep every register of the text by name, including those that are constant or equal from
# reset on, because the sign-off RTL check pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Unit counts come from a separate run that keeps the units apart.
if {$keep_units} {
    set_keep_hierarchy -all
}

# ------------------------------------------------------------
# Read and link
# ------------------------------------------------------------

# The RTL is Verilog-2005 with immediate assertions, which only the SystemVerilog
# standard declares. Assertions build no logic.
read_rtl -language 1800-2017 -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
link_design $::env(SYNTH_TOP)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $output_dir/stages

# ------------------------------------------------------------
# Netlist and reports
# ------------------------------------------------------------

write_netlist -flat $output_dir/$::env(SYNTH_TOP).v

report_design_area
if {$keep_units} {
    report_cell_usage > $output_dir/cell_usage.rpt
} else {
    report_cell_usage -flat > $output_dir/cell_usage.rpt
}
report_wns
report_tns
report_checks -path_count 20 -group_path_count 5 > $output_dir/timing.rpt
report_check_types -violators > $output_dir/electrical.rpt
