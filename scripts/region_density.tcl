# ============================================================
# region_density.tcl : cell density and overflow by region
# ============================================================

foreach name {TECH_LEF LEF_FILES LAYOUT_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "region_density: FAIL, $name is not set"
        exit 1
    }
}
foreach path [list $::env(TECH_LEF) {*}$::env(LEF_FILES) $::env(LAYOUT_DEF)] {
    if {![file readable $path]} {
        puts "region_density: FAIL, cannot read $path"
        exit 1
    }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set core  [$block getCoreArea]
proc um {value} { ord::dbu_to_microns $value }

# ------------------------------------------------------------
# Regions
# ------------------------------------------------------------

# Channels lie between the facing columns of a pair, below the macros' top. The middle is
# the widest gap between pairs and spans the core's height. The band is the rest above the
# macros.
set columns {}
set macro_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
    set macro_top [expr {max($macro_top, [$box yMax])}]
}
set edges [lsort -integer [dict keys $columns]]
if {[llength $edges] != 10} {
    puts "region_density: FAIL, [llength $edges] macro columns instead of 10"
    exit 1
}
set regions {}
set middle {}
for {set i 0} {$i < 10} {incr i 2} {
    set west_end   [dict get $columns [lindex $edges $i]]
    set east_start [lindex $edges $i+1]
    lappend regions [list "channel [expr {$i / 2}]" $west_end [$core yMin] $east_start $macro_top]
    if {$i + 2 < 10} {
        set gap [expr {[lindex $edges $i+2] - [dict get $columns $east_start]}]
        if {$middle eq "" || $gap > [lindex $middle 1] - [lindex $middle 0]} {
            set middle [list [dict get $columns $east_start] [lindex $edges $i+2]]
        }
    }
}
lassign $middle middle_low middle_high
lappend regions [list middle $middle_low [$core yMin] $middle_high [$core yMax]]
lappend regions [list "band, west" [$core xMin] $macro_top $middle_low [$core yMax]]
lappend regions [list "band, east" $middle_high $macro_top [$core xMax] [$core yMax]]

proc region_of {x y} {
    global regions
    foreach region $regions {
        lassign $region name xl yl xh yh
        if {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh} { return $name }
    }
    return other
}

# ------------------------------------------------------------
# Cells
# ------------------------------------------------------------

set cell_area {}
set cell_count {}
foreach region $regions {
    dict set cell_area [lindex $region 0] 0.0
    dict set cell_count [lindex $region 0] 0
}
dict set cell_area other 0.0
dict set cell_count other 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box  [$inst getBBox]
    set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set cell_area $name [expr {[dict get $cell_area $name] + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr cell_count $name
}

# ------------------------------------------------------------
# Overflow
# ------------------------------------------------------------

# The router's congestion report lists each overflowing gcell as a box in microns.
set overflow {}
set congestion_read 0
if {[info exists ::env(CONGESTION_REPORT)] && $::env(CONGESTION_REPORT) ne ""} {
    if {![file readable $::env(CONGESTION_REPORT)]} {
        puts "region_density: FAIL, cannot read $::env(CONGESTION_REPORT)"
        exit 1
    }
    set file [open $::env(CONGESTION_REPORT)]
    while {[gets $file line] >= 0} {
        if {[regexp {bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> xl yl xh yh]} {
            set name [region_of [ord::microns_to_dbu [expr {($xl + $xh) / 2}]] [ord::microns_to_dbu [expr {($yl + $yh) / 2}]]]
            dict incr overflow $name
            incr congestion_read
        }
    }
    close $file
}

# ------------------------------------------------------------
# Report
# ------------------------------------------------------------

puts [format "%-12s %9s %9s %8s %9s %8s %9s" region x_um width_um cells area_um2 density overflow]
foreach region $regions {
    lassign $region name xl yl xh yh
    set area [expr {[um [expr {$xh - $xl}]] * [um [expr {$yh - $yl}]]}]
    puts [format "%-12s %9.2f %9.2f %8d %9.1f %8.2f %9s" $name [um $xl] [um [expr {$xh - $xl}]] \
        [dict get $cell_count $name] [dict get $cell_area $name] [expr {[dict get $cell_area $name] / $area}] \
        [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}]]
}
puts [format "%-12s %9s %9s %8d %9.1f %8s %9s" "over macros" - - [dict get $cell_count other] [dict get $cell_area other] - \
    [expr {[dict exists $overflow other] ? [dict get $overflow other] : 0}]]
if {[info exists ::env(CONGESTION_REPORT)] && $::env(CONGESTION_REPORT) ne ""} {
    puts "region_density: $congestion_read overflowing gcells read from the congestion report"
}
puts "region_density: done"
