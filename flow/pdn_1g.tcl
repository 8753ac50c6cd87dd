# ============================================================
# pdn_1g.tcl : power grid of the 1 GHz grade
# ============================================================

# The grid is that of the 900 MHz grade with three changes. An index way is 8.93 um wide,
# so the core straps cross it with one pair, and at the 1 GHz power that pair put the worst
# static drop over the index ways. The history banks of the east column lie up to 19 um
# beyond the last VDD strap on M9, and their supply runs along M8, so the M8 straps are as
# wide as the kit allows and a VDD strap is added between each two pairs.
set sram_grid_cells fakeram_256x64
set m8_width        2.000
source $::env(BTBPF_ROOT)/flow/pdn.tcl

# ------------------------------------------------------------
# Index ways
# ------------------------------------------------------------

# A macro grid takes the core straps off its macro, so each way gets three pairs 2.592 um
# apart: one in the core pair's place and two west of it, which keeps them more than 1.1 um
# from the signal pins on either macro edge. The ways of one orientation stand in one
# column, so one grid serves each orientation.
set index_pitch 2.592
set core_x      [ord::dbu_to_microns [$core xMin]]
set offsets     {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x34"} continue
    set box    [$inst getBBox]
    set left   [ord::dbu_to_microns [$box xMin]]
    set right  [ord::dbu_to_microns [$box xMax]]
    set pair_x [expr {$core_x + $m5_offset + ceil(($left - $core_x - $m5_offset) / $period) * $period}]
    if {$pair_x + 2 * $m5_width + $m5_spacing > $right} {
        error "pdn_1g.tcl: no core M5 pair over [$inst getName]"
    }
    set offset [format %.3f [expr {$pair_x - 2 * $index_pitch - $left}]]
    if {$offset < 1.0} {
        error "pdn_1g.tcl: index straps would start $offset um into [$inst getName]"
    }
    dict lappend offsets [$inst getOrient] $offset
}

foreach {orient values} $offsets {
    if {[llength [lsort -unique $values]] != 1} {
        error "pdn_1g.tcl: index ways in $orient have offsets $values"
    }
    define_pdn_grid -name index_$orient -macro -cells fakeram7_256x34 -orient $orient -voltage_domains CORE \
        -halo {0 0 0 0}
    add_pdn_stripe -grid index_$orient -layer M5 -width $m5_width -spacing $m5_spacing -pitch $index_pitch \
        -offset [lindex $values 0] -number_of_straps 3
    add_pdn_connect -grid index_$orient -layers {M4 M5}
    add_pdn_connect -grid index_$orient -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
}
if {[dict size $offsets] != 2} {
    error "pdn_1g.tcl: expected index ways in two orientations, found [dict keys $offsets]"
}

# ------------------------------------------------------------
# M8 supply
# ------------------------------------------------------------

add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch 20.000 -offset 14.000 -nets VDD
