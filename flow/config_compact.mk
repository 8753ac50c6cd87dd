# ============================================================
# config_compact.mk : settings of the short-strip derivative
# ============================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# The derivative keeps the height of the other releases and shortens the strip so that
# macros and cells fill 65% of the core, with release 1.1's final cell area:
#   (12,736 + 7,634) / 0.65 = 31,338 um2 of core, 318.9 um at 98.28 um tall
# The width is 5,904 whole sites (318.816 um), so the die is 323.136 x 102.600 um.
export CORE_AREA = 2.160 2.160 320.976 100.440
export DIE_AREA  = 0 0 323.136 102.600

# Channels from west to east: west field (outer, inner), index pair, east field (inner,
# outer). Each is sized from the bank logic that it held in release 1.1, with a floor for
# the pin escapes of two facing columns.
export MACRO_CHANNELS = 8.640 8.640 10.800 8.640 8.640

export IO_CONSTRAINTS      = $(BTBPF_ROOT)/flow/pins_compact.tcl
export MACRO_PLACEMENT_TCL = $(BTBPF_ROOT)/flow/macros_compact.tcl

export PDN_TCL = $(BTBPF_ROOT)/flow/pdn_compact.tcl

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

export POST_CTS_TCL = $(BTBPF_ROOT)/flow/cts_post_compact.tcl

# Floorplan targets of the derivative, held by the floorplan check
export FLOORPLAN_ASPECT      = 3.0 3.5
export FLOORPLAN_UTILIZATION = 55.0 70.0
export FLOORPLAN_MIDDLE      = 114.0
export FLOORPLAN_CHANNELS    = 8.6 8.6 10.7 8.6 8.6

# Span of the long edges' pins, a history channel clear of the middle's ends:
#   middle 114.980 to 236.816 um, pins 123.620 to 228.176 um
export PIN_SPAN = 123.620 228.176
