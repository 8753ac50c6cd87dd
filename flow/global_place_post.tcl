# ============================================================
# global_place_post.tcl : scan stitching after global placement
# ============================================================

if {[file exists $::env(SCAN_STITCH_TCL)]} {
    source $::env(SCAN_STITCH_TCL)
} else {
    puts "scan stitch: $::env(SCAN_STITCH_TCL) not present, chains left open"
}
