# ============================================================
# verify.mk : scan, four-state and equivalence checks
# ============================================================

VERIFY_DIR     ?= $(BUILD)/verify
VERIFY_PLACED  ?= $(PLACED_DEF)
VERIFY_ODB     ?= $(ORFS_RESULTS)/3_3_place_gp.odb
VERIFY_NETLIST ?= $(VERIFY_DIR)/btbpf_place.v
SCAN_CHAINS    ?= $(ORFS_WORK)/reports/asap7/btbpf/$(VARIANT)/scan_chains.txt
EQUIV_HINTS    ?= $(wildcard $(SYNTH_DIR)/stages)

.PHONY: verify-netlist scan-shift four-state four-state-netlist equiv

# ------------------------------------------------------------
# Placed netlist
# ------------------------------------------------------------

$(VERIFY_NETLIST): $(VERIFY_PLACED)
	@mkdir -p $(@D)
	VERIFY_ODB=$(VERIFY_ODB) VERIFY_NETLIST=$@ $(LAYOUT_EXE) -exit -no_splash \
	    $(BTBPF_ROOT)/verify/write_netlist.tcl 2>&1 | tee $(VERIFY_DIR)/write_netlist.log

verify-netlist: $(VERIFY_NETLIST)

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------

scan-shift: $(VERIFY_NETLIST)
	$(BTBPF_ROOT)/tools/scan_shift.sh $(VERIFY_NETLIST) $(SCAN_CHAINS) $(VERIFY_DIR)/scan_shift

four-state:
	$(BTBPF_ROOT)/tools/four_state.sh rtl $(VERIFY_DIR)/four_state_rtl

four-state-netlist: $(VERIFY_NETLIST)
	$(BTBPF_ROOT)/tools/four_state.sh $(VERIFY_NETLIST) $(VERIFY_DIR)/four_state_netlist

# ------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------

equiv: $(VERIFY_NETLIST)
	$(BTBPF_ROOT)/tools/equiv.sh $(VERIFY_NETLIST) $(VERIFY_DIR)/equiv $(EQUIV_HINTS)
