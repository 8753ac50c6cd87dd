# ============================================================
# own_checks.mk : conformance, clock skew and design figures
# ============================================================

.PHONY: conformance clock-skew clock-skew-slow clock-skew-fast design-figures \
        design-figures-placed design-figures-final key-paths key-paths-placed region-density own-checks own-checks-bad

# The checks read what the flow left and never rebuild it, so a missing layout fails the
# check instead of starting the flow.
OWN_CHECKS_DIR  = $(BUILD)/own_checks
FINAL_DEF      ?= $(BUILD)/final/btbpf.def
CHECKED_DEF    ?= $(FINAL_DEF)
RCX_RULES       = $(PLATFORM_DIR)/rcx_patterns.rules
LAYOUT_ENV      = TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(SRAM_LEFS)"

# The fast corner takes the slow one's library releases, because the kit also holds a later
# release of one fast library.
FAST_CELLS      = $(subst _SS_,_FF_,$(SLOW_CELLS))

CONFORMANCE_RUN = $(LAYOUT_ENV) RULES_TCL=$(RULES) $(VIEWER_RUN) $(BTBPF_ROOT)/scripts/conformance.tcl
SKEW_RUN        = $(LAYOUT_ENV) SDC=$(SDC) RCX_RULES=$(RCX_RULES) $(VIEWER_RUN) $(BTBPF_ROOT)/scripts/clock_skew.tcl
FIGURES_RUN     = $(LAYOUT_ENV) $(VIEWER_RUN) $(BTBPF_ROOT)/scripts/design_figures.tcl
KEY_PATHS_RUN   = $(LAYOUT_ENV) SDC=$(SDC) LIB_FILES="$(SLOW_CELLS) $(SRAM_LIBERTY)" $(VIEWER_RUN) $(BTBPF_ROOT)/scripts/key_paths.tcl
REGION_RUN      = $(LAYOUT_ENV) $(VIEWER_RUN) $(BTBPF_ROOT)/scripts/region_density.tcl

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

conformance:
	@mkdir -p $(OWN_CHECKS_DIR)
	ROUTED_DEF=$(CHECKED_DEF) REPORT_FILE=$(OWN_CHECKS_DIR)/conformance.rpt $(CONFORMANCE_RUN) 2>&1 \
	    | tee $(OWN_CHECKS_DIR)/conformance.log

clock-skew: clock-skew-slow clock-skew-fast

clock-skew-slow:
	@mkdir -p $(OWN_CHECKS_DIR)
	ROUTED_DEF=$(CHECKED_DEF) CORNER=slow LIB_FILES="$(SLOW_CELLS) $(SRAM_LIBERTY)" SPEF_FILE=$(OWN_CHECKS_DIR)/btbpf_slow.spef \
	    $(SKEW_RUN) 2>&1 | tee $(OWN_CHECKS_DIR)/clock_skew_slow.log

clock-skew-fast:
	@mkdir -p $(OWN_CHECKS_DIR)
	ROUTED_DEF=$(CHECKED_DEF) CORNER=fast LIB_FILES="$(FAST_CELLS) $(SRAM_LIBERTY)" SPEF_FILE=$(OWN_CHECKS_DIR)/btbpf_fast.spef \
	    $(SKEW_RUN) 2>&1 | tee $(OWN_CHECKS_DIR)/clock_skew_fast.log

design-figures: design-figures-placed design-figures-final

design-figures-placed:
	@mkdir -p $(OWN_CHECKS_DIR)
	STAGE=placed LAYOUT_DEF=$(PLACED_DEF) $(FIGURES_RUN) 2>&1 | tee $(OWN_CHECKS_DIR)/design_figures_placed.log

design-figures-final:
	@mkdir -p $(OWN_CHECKS_DIR)
	STAGE=final LAYOUT_DEF=$(CHECKED_DEF) $(FIGURES_RUN) 2>&1 | tee $(OWN_CHECKS_DIR)/design_figures_final.log

# Slack of the far-bank reads, the bank decisions, the engine pointer and the insertion
# grant, on the slow corner's parasitics that the skew check extracted.
key-paths: clock-skew-slow
	ROUTED_DEF=$(CHECKED_DEF) SPEF_FILE=$(OWN_CHECKS_DIR)/btbpf_slow.spef REPORT=$(OWN_CHECKS_DIR)/key_paths.rpt \
	    $(KEY_PATHS_RUN) 2>&1 | tee $(OWN_CHECKS_DIR)/key_paths.log

# The same groups on the placed layout, with parasitics estimated from placement and ideal
# clocks, to judge a change before routing.
key-paths-placed:
	@mkdir -p $(OWN_CHECKS_DIR)
	ROUTED_DEF=$(PLACED_DEF) SPEF_FILE=placement PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$(OWN_CHECKS_DIR)/key_paths_placed.rpt \
	    $(KEY_PATHS_RUN) 2>&1 | tee $(OWN_CHECKS_DIR)/key_paths_placed.log

# Cell density of the channels, the middle and the band on the placed layout, with the
# global router's overflowing gcells counted by region, to judge a floorplan before routing.
region-density:
	@mkdir -p $(OWN_CHECKS_DIR)
	LAYOUT_DEF=$(PLACED_DEF) CONGESTION_REPORT=$(ORFS_WORK)/reports/asap7/btbpf/$(VARIANT)/congestion.rpt $(REGION_RUN) 2>&1 \
	    | tee $(OWN_CHECKS_DIR)/region_density.log

own-checks: conformance clock-skew design-figures key-paths

# ------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------

# Each layout below breaks one rule of the final layout, and its check must fail on that
# rule with the line given. $(1) log name, $(2) command, $(3) pattern of the line.
BAD_DIR = $(OWN_CHECKS_DIR)/bad

define expect_failure
	@if $(2) > $(BAD_DIR)/$(1).log 2>&1; then echo "$(1): the check passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(BAD_DIR)/$(1).log || { echo "$(1): the check failed for another reason, see $(BAD_DIR)/$(1).log"; exit 1; }
	@echo "$(1): fails as expected: $$(grep -m1 '$(3)' $(BAD_DIR)/$(1).log)"
endef

SKEW_BAD_ENV = ROUTED_DEF=$(BAD_DIR)/clock_skew.def CORNER=slow LIB_FILES="$(SLOW_CELLS) $(SRAM_LIBERTY)" SPEF_FILE=$(BAD_DIR)/clock_skew.spef

own-checks-bad:
	@mkdir -p $(BAD_DIR)
	$(LAYOUT_ENV) RULES_TCL=$(RULES) SOURCE_DEF=$(FINAL_DEF) BAD_DIR=$(BAD_DIR) \
	    $(VIEWER_RUN) $(BTBPF_ROOT)/tests/cases/own_checks_bad.tcl > $(BAD_DIR)/make_bad.log 2>&1
	$(call expect_failure,missing_layout,ROUTED_DEF=$(BAD_DIR)/absent.def $(CONFORMANCE_RUN),cannot read)
	$(call expect_failure,reserved_group,ROUTED_DEF=$(BAD_DIR)/reserved_group.def $(CONFORMANCE_RUN),^rule 1 FAIL)
	$(call expect_failure,trunk_layer,ROUTED_DEF=$(BAD_DIR)/trunk_layer.def $(CONFORMANCE_RUN),violation: wire of trunk net .* on M4 .* 10.000 um)
	$(call expect_failure,trunk_patch,ROUTED_DEF=$(BAD_DIR)/trunk_patch.def $(CONFORMANCE_RUN),violation: patch of trunk net .* on M4 .* 0.400 um)
	$(call expect_failure,padding,ROUTED_DEF=$(BAD_DIR)/padding.def $(CONFORMANCE_RUN),^rule 3 FAIL)
	$(call expect_failure,clock_skew,$(SKEW_BAD_ENV) $(SKEW_RUN),^clock_skew slow: FAIL)
	$(call expect_failure,key_paths,ROUTED_DEF=$(FINAL_DEF) SPEF_FILE=$(BAD_DIR)/absent.spef REPORT=$(BAD_DIR)/key_paths.rpt $(KEY_PATHS_RUN),cannot read)
	$(call expect_failure,region_density,LAYOUT_DEF=$(BAD_DIR)/absent.def $(REGION_RUN),cannot read)
	$(call expect_failure,slvt_share,STAGE=final LAYOUT_DEF=$(BAD_DIR)/slvt_share.def $(FIGURES_RUN),SLVT share.*FAIL)
