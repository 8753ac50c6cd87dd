# ============================================================
# pdn.tcl : power grid from M1 rails to M9 supply straps
# ============================================================

source $::env(RULES_TCL)

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# M5 strap position
# ------------------------------------------------------------

# Each M5 pair stands on a period boundary, midway between two reserved M7 groups, so its
# via stacks up to M8 never land on M7 inside a group.
set core          [[ord::get_db_block] getCoreArea]
set first_group   [lindex $rules_reserved_groups 0 0]
set boundary      [expr {$first_group - ($rules_period_tracks - $rules_group_tracks) / 2}]
set boundary_x    [expr {$rules_track_offset + $boundary * $rules_track_pitch - [ord::dbu_to_microns [$core xMin]]}]
set period        [expr {$rules_period_tracks * $rules_track_pitch}]
set m5_width      0.216
set m5_spacing    0.216
set m5_offset     [expr {fmod($boundary_x - $m5_spacing / 2 - $m5_width + $period, $period)}]

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $period -offset $m5_offset
if {![info exists m8_width]} {
    set m8_width 1.600
}
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.600       -pitch 20.000  -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600     -spacing 1.600       -pitch 20.480  -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Wider cut pitches keep the V6 and V8 arrays at the kit's cut spacing. The M5 to M8 stacks
# keep at most eight rows of cuts, because a taller array leaves an M6 pad over the kit's
# largest M6 width of 0.64 um (a full 1.6 um M8 strap gave 1.536 um pads).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------

# The SRAM supply pins are M4 bars across the macro, taken up by the core M5 straps above.
# The grid keeps no halo, because one leaves the rails beside the macros without M5.
if {![info exists sram_grid_cells]} {
    set sram_grid_cells {fakeram_256x64 fakeram7_256x34}
}
if {[llength $sram_grid_cells]} {
    define_pdn_grid -name sram -macro -cells $sram_grid_cells -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_connect -grid sram -layers {M4 M5}
}
