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

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

# The hold repair after global routing may use the HB delay cells too, as the tree stage's
# does, because this grade's final layout lies closest to the top of the cell band.
ROUTE_DONT_USE = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
                 AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7* \
                 SDF* DFFHQx4_ASAP7* DFFL* DHL* DLL*
