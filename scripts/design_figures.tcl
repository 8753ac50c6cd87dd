# ============================================================
# design_figures.tcl : cell count, utilization and SLVT share
# ============================================================

foreach name {TECH_LEF LEF_FILES LAYOUT_DEF STAGE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "design_figures: FAIL, $name is not set"
        exit 1
    }
}
foreach path [list $::env(TECH_LEF) {*}$::env(LEF_FILES) $::env(LAYOUT_DEF)] {
    if {![file readable $path]} {
        puts "design_figures: FAIL, cannot read $path"
        exit 1
    }
}
set stage $::env(STAGE)

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

# The plan is about 50,000 cells at eight engines, and the outline was sized for it. The
# band allows 20% either way. At 60,000 cells the cells, their padding and the macros would
# fill about 58% of the core, and beyond that the outline must be derived again.
set planned_cells 50000
set cells_low     40000
set cells_high    60000
set slvt_limit    28.0

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc um2 {area} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double($area) / $unit / $unit}]
}

# ------------------------------------------------------------
# Cells by kind
# ------------------------------------------------------------

# Logic cells are the standard cells with signal pins. Fill, decap and tap cells have none.
set logic_cells   0
set logic_area    0.0
set tap_area      0.0
set macro_area    0.0
set macros        0
set physical      0
set flavours      {R 0 L 0 SL 0}
set unknown       {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [um2 [expr {wide([$master getWidth]) * [$master getHeight]}]]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {!$signal_pins} {
        incr physical
        if {[$master getType] eq "CORE_WELLTAP"} { set tap_area [expr {$tap_area + $area}] }
        continue
    }
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr unknown [$master getName]
    }
}
if {!$logic_cells} {
    puts "design_figures: FAIL, no logic cells in $::env(LAYOUT_DEF)"
    exit 1
}
if {[dict size $unknown]} {
    puts "design_figures: FAIL, threshold flavour unknown for [dict keys $unknown]"
    exit 1
}

# ------------------------------------------------------------
# Figures
# ------------------------------------------------------------

set failures 0

set deviation [expr {100.0 * ($logic_cells - $planned_cells) / $planned_cells}]
set verdict   [expr {$logic_cells >= $cells_low && $logic_cells <= $cells_high ? "pass" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "%-6s standard cells   %6d, %+.1f%% against the planned %d, band %d to %d, %s" \
    $stage $logic_cells $deviation $planned_cells $cells_low $cells_high $verdict]

# Utilization counts logic cells, taps and macros over the core. Fill and decap cells only
# take the space that is left.
set core_area   [um2 [expr {wide([$core dx]) * [$core dy]}]]
set utilization [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]
puts [format "%-6s utilization     %5.1f%% (%.0f um2 of cells, %.0f um2 of %d macros, core %.0f um2)" \
    $stage $utilization [expr {$logic_area + $tap_area}] $macro_area $macros $core_area]

# The share is taken over logic cells, since thousands of decap and fill cells would dilute it.
set slvt_share [expr {100.0 * [dict get $flavours SL] / $logic_cells}]
set verdict    [expr {$slvt_share <= $slvt_limit ? "pass" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "%-6s SLVT share       %5.1f%% (%d of %d; LVT %d, RVT %d), limit %.0f%%, %s" \
    $stage $slvt_share [dict get $flavours SL] $logic_cells [dict get $flavours L] [dict get $flavours R] $slvt_limit $verdict]

puts [format "%-6s other cells      %6d fill, decap and tap" $stage $physical]

if {$failures} {
    puts "design_figures $stage: FAIL"
    exit 1
}
puts "design_figures $stage: PASS"
