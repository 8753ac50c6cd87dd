# ============================================================
# pdn_compact.tcl : power grid of the short-strip derivative
# ============================================================

# The grid of the 1 GHz grade (wide M8 straps and a VDD strap between pairs), with the pairs
# over the index ways found afresh from where the ways stand. A core pair can fall too close
# to a way's pins or under a reserved M7 group, so each way gets three pairs of its own.
set sram_grid_cells fakeram_256x64
set m8_width        2.000
source $::env(BTBPF_ROOT)/flow/pdn.tcl

# ------------------------------------------------------------
# Index ways
# ------------------------------------------------------------

# A pair keeps 1.1 um from the pins on either macro edge, and 0.2 um from every reserved M7
# group. The M7 pads of its via stacks reach 0.054 um past the strap and, as wide metal,
# must keep 0.072 um from a chip wire on the group's outer track. Of the places left, the
# pairs take both ends and the one nearest the middle between them.
proc pair_places {left right pair_width spacing groups} {
    set pin_margin   1.100
    set group_margin 0.200
    set step         0.048
    set places {}
    for {set x [expr {$left + $pin_margin}]} {$x + $pair_width <= $right - $pin_margin + 1e-6} {set x [expr {$x + $step}]} {
        set clear 1
        foreach group $groups {
            lassign $group first_track last_track x_low x_high
            if {$x < $x_high + $group_margin && $x + $pair_width > $x_low - $group_margin} { set clear 0; break }
        }
        if {$clear} { lappend places $x }
    }
    if {![llength $places]} { return {} }
    set middle [expr {([lindex $places 0] + [lindex $places end]) / 2}]
    set centre [lindex $places 0]
    foreach x $places {
        if {abs($x - $middle) < abs($centre - $middle)} { set centre $x }
    }
    set chosen [lsort -real -unique [list [lindex $places 0] $centre [lindex $places end]]]
    foreach a [lrange $chosen 0 end-1] b [lrange $chosen 1 end] {
        if {$b - $a < $pair_width + $spacing} { return {} }
    }
    return $chosen
}

set offsets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x34"} continue
    set box   [$inst getBBox]
    set left  [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set places [pair_places $left $right [expr {2 * $m5_width + $m5_spacing}] $m5_spacing $rules_reserved_groups]
    if {[llength $places] != 3} {
        error "pdn_compact.tcl: room for [llength $places] supply pairs over [$inst getName] instead of 3"
    }
    dict lappend offsets [$inst getOrient] [lmap x $places {format %.3f [expr {$x - $left}]}]
}

foreach {orient values} $offsets {
    if {[llength [lsort -unique $values]] != 1} {
        error "pdn_compact.tcl: index ways in $orient have offsets $values"
    }
    puts "index ways $orient: supply pairs at [lindex $values 0] um into the way"
    define_pdn_grid -name index_$orient -macro -cells fakeram7_256x34 -orient $orient -voltage_domains CORE \
        -halo {0 0 0 0}
    foreach offset [lindex $values 0] {
        add_pdn_stripe -grid index_$orient -layer M5 -width $m5_width -spacing $m5_spacing -pitch 8.000 \
            -offset $offset -number_of_straps 1
    }
    add_pdn_connect -grid index_$orient -layers {M4 M5}
    add_pdn_connect -grid index_$orient -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
}
if {[dict size $offsets] != 2} {
    error "pdn_compact.tcl: expected index ways in two orientations, found [dict keys $offsets]"
}

# ------------------------------------------------------------
# M8 supply
# ------------------------------------------------------------

add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch 20.000 -offset 14.000 -nets VDD
