# ============================================================
# clock_trunk.tcl : trunk layers held per net in laypnr
# ============================================================

source $::env(RULES_TCL)

# ------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------

# A clock net is a leaf when it reaches the clock pin of a register or a macro. A clock
# gate is not a register here, because the tree under it is trunk too.
set register_clock {}
set trunk_nets     {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin_name [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {![dict exists $register_clock $pin_name]} {
            set library_pin [lindex [get_lib_pins -quiet */$pin_name] 0]
            dict set register_clock $pin_name [expr {$library_pin ne "" && [get_property $library_pin is_register_clock]}]
        }
        if {[dict get $register_clock $pin_name]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        lappend trunk_nets [$net getName]
    }
}

# ------------------------------------------------------------
# Layer range
# ------------------------------------------------------------

# The detailed router picks clock layers by slack and leaves the global route's clock range
# on some trunk wire, so every trunk net also gets the range by name.
set_net_routing -layers [lindex $rules_clock_layers 0]-[lindex $rules_clock_layers end] [get_nets $trunk_nets]
puts "clock trunk: [llength $trunk_nets] nets held to [join $rules_clock_layers -]"
