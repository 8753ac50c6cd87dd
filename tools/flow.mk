# ============================================================
# flow.mk : synthesis and layout tool commands
# ============================================================

THREADS      = 8

SYNTH_EXE    = /usr/local/bin/gatesyn
LAYOUT_EXE   = /usr/local/bin/laypnr
VIEWER_EXE   = /usr/local/bin/openroad

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

SYNTH_EFFORT = medium
SYNTH_RUN    = $(SYNTH_EXE) $(BTBPF_ROOT)/tools/synth.tcl

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

CLOCK_TRUNK_TCL = $(BTBPF_ROOT)/tools/clock_trunk.tcl
NET_LAYERS_TCL  = $(BTBPF_ROOT)/tools/net_layers.tcl
LAYOUT_VARS  = OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) CLOCK_TRUNK_TCL=$(CLOCK_TRUNK_TCL)
LAYOUT_RUN   = $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)
VIEWER_RUN   = $(VIEWER_EXE) -exit -no_init -threads $(THREADS)
