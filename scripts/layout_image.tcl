# ============================================================
# layout_image.tcl : picture of a placed or routed DEF
# ============================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Supply rails and the lower layers hide the cells, so they are left out of the picture.
set hidden {Layers/M1 Layers/M2 Layers/M8 Layers/M9 Nets/Power Nets/Ground}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(LAYOUT_IMAGE)
