# ============================================================
# padding.tcl : rule padding before placement and legalization
# ============================================================

source $::env(RULES_TCL)

# Masters of the rule that this design never loaded are left out of the command.
set loaded {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getName] in $rules_padded_masters} {
            lappend loaded [$master getName]
        }
    }
}
if {![llength $loaded]} {
    error "padding.tcl: none of the [llength $rules_padded_masters] padded masters is loaded"
}
set_placement_padding -masters $loaded -left $rules_padding_sites -right $rules_padding_sites
puts "rule padding: $rules_padding_sites site each side on [llength $loaded] masters"
