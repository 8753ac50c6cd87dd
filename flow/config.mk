# ============================================================
# config.mk : ORFS settings for btbpf on ASAP7
# ============================================================

ifeq ($(BTBPF_ROOT),)
BTBPF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
endif
BTBPF_BUILD ?= $(BTBPF_ROOT)/build
export BTBPF_ROOT BTBPF_BUILD

# ------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------

export DESIGN_NAME     = btbpf
export DESIGN_NICKNAME = btbpf
export PLATFORM        = asap7

# The first flavour gives the flops and clock buffers.
export ASAP7_USE_VT    = RVT LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin, and scan flops come in only through the swap.
BTBPF_DONT_USE         = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7* DFFL* DHL* DLL*

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(BTBPF_BUILD)/synth/btbpf.v
export SDC_FILE            = $(BTBPF_ROOT)/constraints/btbpf.sdc
export BTBPF_SDC           = $(BTBPF_ROOT)/constraints/btbpf.sdc

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# Outline from the first synthesis at 48% starting utilization, cells and macros over core:
#   standard cells   5,791 um2 (40,071 cells, 8,342 of them registers)
#   SRAM macros     12,736 um2 (16 x 16.72 x 42 + 4 x 8.93 x 42)
#   core area       (5,791 + 12,736) / 0.48 = 38,598 um2
#   4:1 strip       width 2 x sqrt(38,598) = 392.9 um, height 98.2 um
# The width is rounded to whole sites (7,277 x 0.054 um) and the height to whole rows
# (364 x 0.27 um). Columns of two SRAMs are 84.2 um tall, so the north band is 14.1 um, and
# the five column pairs (232.6 um) leave 160.3 um of middle.

# The core margin of 2.16 um is a whole number of rows (8) and of M4 tracks (45), so the
# SRAMs, which sit flush with the south core edge, keep their M4 pins on tracks.
export CORE_AREA       = 2.160 2.160 395.118 100.440
export DIE_AREA        = 0 0 397.278 102.600

# Rows beside a macro stop 0.54 um short of it, so a 16.2 um channel keeps 15.1 um rows,
# which still get taps.
export MACRO_CHANNEL     = 16.200

# Stacked SRAMs would bring the lower one's top VDD bar within 0.048 um of the upper one's
# VSS bar on M4, so they stand four M4 tracks apart.
export MACRO_STACK_GAP   = 0.192
export MACRO_ROWS_HALO_X = 0.540
export MACRO_ROWS_HALO_Y = 0.540

export RULES_TCL           = $(BTBPF_BUILD)/rules/btbpf_rules.tcl
export POST_FLOORPLAN_TCL  = $(BTBPF_ROOT)/flow/floorplan_post.tcl
export IO_CONSTRAINTS      = $(BTBPF_ROOT)/flow/pins_1g.tcl
export MACRO_PLACEMENT_TCL = $(BTBPF_ROOT)/flow/macros.tcl
export TAPCELL_TCL         = $(BTBPF_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(BTBPF_ROOT)/flow/pdn.tcl

export SCAN_SWAP_TCL       = $(BTBPF_ROOT)/scan/swap_flops.tcl
export SCAN_STITCH_TCL     = $(BTBPF_ROOT)/scan/stitch_chains.tcl

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

export IO_PLACER_H        = M4 M6
export IO_PLACER_V        = M5
export PLACE_DENSITY      = 0.62
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Timing-driven placement buffers nets virtually only. Kept, its buffering added about
# 6,600 cells and took the final layouts above 60,000 cells. The placement repair and the
# repair after the tree buffer what timing needs.
export GPL_KEEP_OVERFLOW  = 0

export PRE_GLOBAL_PLACE_SKIP_IO_TCL     = $(BTBPF_ROOT)/flow/padding.tcl
export PRE_GLOBAL_PLACE_TCL             = $(BTBPF_ROOT)/flow/padding.tcl
export POST_GLOBAL_PLACE_TCL            = $(BTBPF_ROOT)/flow/global_place_post.tcl
export PRE_RESIZE_TCL                   = $(BTBPF_ROOT)/flow/padding.tcl
export PRE_DETAIL_PLACE_TCL             = $(BTBPF_ROOT)/flow/padding.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(BTBPF_ROOT)/flow/padding.tcl

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# The tree builder trades skew for slack unless bounded, and the core domain allows 80 ps.
# Tree buffers are those whose input pin spans the full cell height and reaches 80 nm into
# the cell, so that its via stack finds an M5 and M6 track inside the pin. The short pins of
# BUFx2 to BUFx5 and the thin ones of BUFx6f, BUFx12f and BUFx16f left trunk wire on M2 to M5.
CTS_BUFFERS = BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 50 -buf_list {$(CTS_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BTBPF_ROOT)/flow/padding.tcl
export POST_CTS_TCL           = $(BTBPF_ROOT)/flow/cts_post.tcl
export HOLD_SLACK_MARGIN      = 20

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

# The clock range set at the floorplan lasts until global route, where the hook sets the
# trunk layers of the rule script. It is the same range, so the placement estimates agree.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(BTBPF_ROOT)/flow/global_route_pre.tcl

# ------------------------------------------------------------
# Final
# ------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(BTBPF_ROOT)/flow/final_report_pre.tcl
