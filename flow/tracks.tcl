# ============================================================
# tracks.tcl : routing tracks with M7 on the rule grid
# ============================================================

source $::env(RULES_TCL)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# The reserved groups are counted on the rule's M7 grid, so the M7 tracks are laid on it too.
set block [ord::get_db_block]
set m7    [[ord::get_db_tech] findLayer $rules_reserved_layer]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
make_tracks $rules_reserved_layer \
    -x_offset $rules_track_offset -x_pitch $rules_track_pitch \
    -y_offset $rules_track_offset -y_pitch $rules_track_pitch
