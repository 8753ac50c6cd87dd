# ============================================================
# own_checks_bad.tcl : routed layouts that break one rule each
# ============================================================

foreach name {TECH_LEF LEF_FILES RULES_TCL SOURCE_DEF BAD_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "own_checks_bad: $name is not set"
    }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(SOURCE_DEF)
source $::env(RULES_TCL)
file mkdir $::env(BAD_DIR)

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------
# Supply strap in the first reserved group
# ------------------------------------------------------------

lassign [lindex $rules_reserved_groups 0] first_track last_track x_low x_high
set strap_x [ord::microns_to_dbu [expr {($x_low + $x_high) / 2.0}]]
set strap   [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [$tech findLayer $rules_reserved_layer] \
    [expr {$strap_x - 32}] [ord::microns_to_dbu 10] [expr {$strap_x + 32}] [ord::microns_to_dbu 20] STRIPE
write_def $::env(BAD_DIR)/reserved_group.def
odb::dbSWire_destroy $strap
puts "own_checks_bad: M7 strap at x [ord::dbu_to_microns $strap_x] um, tracks $first_track to $last_track"

# ------------------------------------------------------------
# Cell in the padding of a listed cell
# ------------------------------------------------------------

# Take the first listed cell with a logic cell to its east, and slide that cell west
# until the two abut.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signal_pins [llength [lsearch -all -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]]
    if {!$signal_pins} continue
    dict lappend by_row [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
}
set moved ""
dict for {y cells} $by_row {
    set cells [lsort -integer -index 0 $cells]
    for {set i 0} {$i + 1 < [llength $cells]} {incr i} {
        set padded [lindex $cells $i 1]
        if {[[$padded getMaster] getName] ni $rules_padded_masters} continue
        set neighbour [lindex $cells $i+1 1]
        set gap [expr {[[$neighbour getBBox] xMin] - [[$padded getBBox] xMax]}]
        if {$gap < $site || $gap > 4 * $site} continue
        set moved [list $neighbour [$neighbour getLocation]]
        $neighbour setLocation [expr {[lindex [$neighbour getLocation] 0] - $gap}] [lindex [$neighbour getLocation] 1]
        break
    }
    if {$moved ne ""} break
}
if {$moved eq ""} { error "own_checks_bad: no listed cell with a neighbour within four sites" }
write_def $::env(BAD_DIR)/padding.def
lassign $moved neighbour location
$neighbour setLocation {*}$location
puts "own_checks_bad: [$neighbour getName] moved against [$padded getName]"

# ------------------------------------------------------------
# Register clocked straight from the root buffer
# ------------------------------------------------------------

# The net after the root buffer of clk is trunk in every tree that the flow builds.
set root_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_output ""
foreach iterm [$root_buffer getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set root_output [$iterm getNet] }
}

set register ""
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[string match SDF* [[$inst getMaster] getName]] && $clock_pin ne "NULL" && [$clock_pin getNet] ne $root_output} {
        set register $inst
        break
    }
}
if {$register eq ""} { error "own_checks_bad: no scan flop found" }
set clock_pin  [$register findITerm CLK]
set leaf       [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect $root_output
write_def $::env(BAD_DIR)/clock_skew.def
$clock_pin disconnect
$clock_pin connect $leaf
puts "own_checks_bad: [$register getName] clocked from [$root_output getName]"

# ------------------------------------------------------------
# Half the logic cells in SLVT
# ------------------------------------------------------------

set swapped {}
set count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} continue
    if {[incr count] % 2} continue
    set master [$db findMaster ${stem}SL]
    if {$master eq "NULL"} continue
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $master
}
write_def $::env(BAD_DIR)/slvt_share.def
foreach pair $swapped {
    lassign $pair inst master
    $inst swapMaster $master
}
puts "own_checks_bad: [llength $swapped] cells swapped to SLVT"

# ------------------------------------------------------------
# Clock trunk run on M4
# ------------------------------------------------------------

# The run is drawn on a scratch net and appended to the trunk net's wire. It cannot be
# taken off again, so this layout is written last.
set box     [$root_buffer getBBox]
set scratch [odb::dbNet_create $block own_checks_scratch]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $scratch]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [$box xMax] [$box yMin]
$encoder addPoint [expr {[$box xMax] + [ord::microns_to_dbu 10]}] [$box yMin]
$encoder end
[$root_output getWire] append [$scratch getWire]
odb::dbNet_destroy $scratch
write_def $::env(BAD_DIR)/trunk_layer.def
puts "own_checks_bad: 10 um of M4 on [$root_output getName] from x [ord::dbu_to_microns [$box xMax]] um"

# ------------------------------------------------------------
# Clock trunk patch on M4
# ------------------------------------------------------------

# A patch is a RECT step of the wire, which the path iterator leaves out. It lies 2 um clear
# of the root buffer, on top of the run above.
set scratch [odb::dbNet_create $block own_checks_scratch]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $scratch]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint [expr {[$box xMax] + [ord::microns_to_dbu 2]}] [expr {[$box yMin] + [ord::microns_to_dbu 0.5]}]
$encoder addRect 0 -12 400 12
$encoder end
[$root_output getWire] append [$scratch getWire]
odb::dbNet_destroy $scratch
write_def $::env(BAD_DIR)/trunk_patch.def
puts "own_checks_bad: a 0.4 um M4 patch on [$root_output getName]"
