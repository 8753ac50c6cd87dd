# ============================================================
# config_1g.mk : settings of the 1 GHz grade
# ============================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# The grade's constraints are its period file and the shared file, joined under the build.
export SDC_FILE  = $(BTBPF_BUILD)/constraints/btbpf.sdc
export BTBPF_SDC = $(BTBPF_BUILD)/constraints/btbpf.sdc

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

SYNTH_SDC_FILE = $(BTBPF_ROOT)/constraints/btbpf.sdc

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# The pins stand where the 900 MHz grade placed them, so both grades share one abstract.
export IO_CONSTRAINTS = $(BTBPF_ROOT)/flow/pins_1g.tcl
export PDN_TCL        = $(BTBPF_ROOT)/flow/pdn_1g.tcl
