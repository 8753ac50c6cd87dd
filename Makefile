# ============================================================
# Makefile : btbpf build from RTL to placed layout
# ============================================================

BTBPF_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_CACHE := /var/cache/btbpf-build
TOP_BUILD   := $(BTBPF_ROOT)/build
BUILD       ?= $(TOP_BUILD)
BUILD_900   := $(BUILD)
BUILD_1G    := $(BUILD)/1g
BUILD_COMPACT := $(BUILD)/compact

# ------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------

# GRADE=1g builds the 1 GHz grade in a folder and flow variant of its own. GRADE=compact
# builds the short-strip derivative of the 900 MHz grade. Release 1.5 lays out all three.
GRADE ?= 900
ifeq ($(GRADE),900)
VARIANT       = base
ECO_VARIANT   = eco
DESIGN_CONFIG = $(BTBPF_ROOT)/flow/config.mk
CLK_PERIOD_PS = 1111
else ifeq ($(GRADE),1g)
override BUILD := $(BUILD_1G)
VARIANT       = 1g
ECO_VARIANT   = 1g_eco
DESIGN_CONFIG = $(BTBPF_ROOT)/flow/config_1g.mk
CLK_PERIOD_PS = 1000
else ifeq ($(GRADE),compact)
override BUILD := $(BUILD_COMPACT)
VARIANT       = compact
ECO_VARIANT   = compact_eco
DESIGN_CONFIG = $(BTBPF_ROOT)/flow/config_compact.mk
CLK_PERIOD_PS = 1111
else
$(error GRADE must be 900, 1g or compact, not '$(GRADE)')
endif
BTBPF_BUILD := $(BUILD)

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM

include $(BTBPF_ROOT)/tools/flow.mk
include $(DESIGN_CONFIG)

# The route stage takes the other stages' dont-use list unless the grade gives its own.
ROUTE_DONT_USE ?= $(BTBPF_DONT_USE)

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all ci synth synth-units rules floorplan place check early cts grt route final eco trunk-eco trunk-redraw trunk-moves trunk-moves-again trunk-moves-bad \
        handoff picture \
        signoff eco-checks power-ss power-ss-eco power-tt-1g power-tt-compact pin-placement pin-placement-compact engine-proof clean FORCE

all: place check

# ------------------------------------------------------------
# Inputs
# ------------------------------------------------------------

RTL_FILES ?= $(sort $(wildcard $(BTBPF_ROOT)/rtl/*.v))
TECH_LEF   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

VT_TAGS      = RVT LVT SLVT
SLOW_CELLS   = $(foreach vt,$(VT_TAGS),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
SRAM_LIBERTY = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x34.lib
CELL_LEFS    = $(foreach tag,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
SRAM_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

SLVT_LIMIT_PCT = 28

# ------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone on
# content and never on dates. $(1) stamp, $(2) files, $(3) settings, $(4) stages to bring up
# to date first.
STAMPS := $(BUILD)/stamps
define stamp
$(STAMPS)/$(1).sum: $(4) $(GENERATED_INPUTS) FORCE | $(BUILD)/.link
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

$(BUILD)/.link:
	@if [ ! -e $(TOP_BUILD) ]; then mkdir -p $(BUILD_CACHE) && ln -s $(BUILD_CACHE) $(TOP_BUILD); fi
	@mkdir -p $(BUILD)
	@touch $@

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------

# The 1 GHz grade reads its period ahead of the shared constraints, as one file in the flow.
ifneq ($(GRADE),1g)
SDC = $(BTBPF_ROOT)/constraints/btbpf.sdc
else
SDC = $(BUILD)/constraints/btbpf.sdc
GENERATED_INPUTS = $(SDC)

$(SDC): $(BTBPF_ROOT)/constraints/btbpf_$(GRADE).sdc $(BTBPF_ROOT)/constraints/btbpf.sdc | $(BUILD)/.link
	@mkdir -p $(@D)
	cat $^ > $@.tmp
	mv $@.tmp $@
endif
SYNTH_SDC_FILE ?= $(SDC)

# ------------------------------------------------------------
# Rules
# ------------------------------------------------------------

RULES    = $(BUILD)/rules/btbpf_rules.tcl
CORE_LLX = $(word 1,$(CORE_AREA))
CORE_URX = $(word 3,$(CORE_AREA))

$(eval $(call stamp,rules,$(BTBPF_ROOT)/flow/rules.tcl $(TECH_LEF) $(SLOW_CELLS),$(CORE_AREA)))

$(RULES): $(STAMPS)/rules.sum
	@mkdir -p $(@D)
	tclsh $(BTBPF_ROOT)/flow/rules.tcl -lef $(TECH_LEF) -core_llx $(CORE_LLX) -core_urx $(CORE_URX) \
	    -output $@ $(SLOW_CELLS) 2>&1 | tee $(BUILD)/rules/rules.log

rules: $(RULES)

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/btbpf.v
SYNTH_ENV     = SYNTH_THREADS=$(THREADS) SYNTH_TOP=btbpf SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC=$(SYNTH_SDC_FILE) \
                SYNTH_LIBERTY="$(SLOW_CELLS) $(SRAM_LIBERTY)" SYNTH_TECH_LEF=$(TECH_LEF) \
                SYNTH_LEF="$(CELL_LEFS) $(SRAM_LEFS)" SYNTH_DONT_USE="$(BTBPF_DONT_USE)" \
                SYNTH_FILES="$(RTL_FILES)"

$(eval $(call stamp,synth,$(RTL_FILES) $(SYNTH_SDC_FILE) $(BTBPF_ROOT)/tools/synth.tcl $(BTBPF_ROOT)/tools/flow.mk,$(BTBPF_DONT_USE) $(SYNTH_EFFORT)))

$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_DIR) && $(SYNTH_ENV) SYNTH_DIR=$(SYNTH_DIR) $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	awk -f $(BTBPF_ROOT)/scripts/vt_mix.awk -v limit=$(SLVT_LIMIT_PCT) $@ | tee $(SYNTH_DIR)/vt_mix.rpt

synth: $(SYNTH_NETLIST)

# The same synthesis with every module kept, for cell counts and area by unit.
synth-units: $(STAMPS)/synth.sum
	@mkdir -p $(BUILD)/synth_units
	cd $(BUILD)/synth_units && $(SYNTH_ENV) SYNTH_DIR=$(BUILD)/synth_units SYNTH_KEEP_UNITS=1 $(SYNTH_RUN) \
	    2>&1 | tee $(BUILD)/synth_units/synth.log

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

ORFS_WORK    = $(BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/btbpf/$(VARIANT)
ORFS_RUN     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(VARIANT) \
               BTBPF_ROOT=$(BTBPF_ROOT) BTBPF_BUILD=$(BUILD) DONT_USE_CELLS='$(BTBPF_DONT_USE)' \
               $(LAYOUT_VARS)

GRADE_CONFIG      = $(filter-out $(BTBPF_ROOT)/flow/config.mk,$(DESIGN_CONFIG))
FLOORPLAN_SCRIPTS = $(addprefix $(BTBPF_ROOT)/flow/,config.mk floorplan_post.tcl pins.tcl macros.tcl tapcell.tcl pdn.tcl) $(GRADE_CONFIG) \
                    $(wildcard $(BTBPF_ROOT)/flow/pdn_$(GRADE).tcl $(BTBPF_ROOT)/flow/pins_$(GRADE).tcl) \
                    $(wildcard $(BTBPF_ROOT)/flow/macros_$(GRADE).tcl)
PLACE_SCRIPTS     = $(addprefix $(BTBPF_ROOT)/flow/,config.mk padding.tcl global_place_post.tcl check_place.tcl) $(GRADE_CONFIG)
CTS_SCRIPTS       = $(addprefix $(BTBPF_ROOT)/flow/,config.mk padding.tcl cts_post.tcl trunk_pin_clearance.tcl) $(GRADE_CONFIG) \
                    $(wildcard $(BTBPF_ROOT)/flow/cts_post_$(GRADE).tcl $(BTBPF_ROOT)/flow/trunk_rows_$(GRADE).tcl)
ROUTE_SCRIPTS     = $(addprefix $(BTBPF_ROOT)/flow/,config.mk padding.tcl global_route_pre.tcl) $(CLOCK_TRUNK_TCL) $(GRADE_CONFIG)

$(eval $(call stamp,floorplan,$(SYNTH_NETLIST) $(SDC) $(RULES) $(FLOORPLAN_SCRIPTS) $(wildcard $(SCAN_SWAP_TCL)),$(BTBPF_DONT_USE),$(SYNTH_NETLIST) $(RULES)))
$(eval $(call stamp,place,$(ORFS_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS) $(wildcard $(SCAN_STITCH_TCL)),$(BTBPF_DONT_USE),$(ORFS_RESULTS)/2_floorplan.odb))

$(ORFS_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS_RUN) do-1_synth do-floorplan

floorplan: $(ORFS_RESULTS)/2_floorplan.odb

# Placement ends with a legal DEF, and fails on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or a supply pin left open.
PLACED_DEF = $(BUILD)/place/btbpf.def

$(PLACED_DEF): $(STAMPS)/place.sum
	@mkdir -p $(@D)
	$(ORFS_RUN) do-place
	cd $(@D) && PLACED_ODB=$(ORFS_RESULTS)/3_place.odb PLACED_DEF=$@.tmp LIB_FILES="$(SLOW_CELLS) $(SRAM_LIBERTY)" SDC=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT_RUN) $(BTBPF_ROOT)/flow/check_place.tcl 2>&1 | tee $(@D)/check_place.log
	mv $@.tmp $@

place: $(PLACED_DEF)

# The 1 GHz grade's pin placement, written from this grade's placed DEF and committed
pin-placement: $(PLACED_DEF)
	TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(SRAM_LEFS)" PLACED_DEF=$(PLACED_DEF) \
	    PIN_PLACEMENT=$(BTBPF_ROOT)/flow/pins_1g.tcl $(VIEWER_RUN) $(BTBPF_ROOT)/scripts/pin_placement.tcl

# The derivative's pin placement, written from the 900 MHz grade's placed DEF with the long
# edges' pins moved into its middle, and committed
pin-placement-compact:
	TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(SRAM_LEFS)" PLACED_DEF=$(BUILD_900)/place/btbpf.def \
	    PIN_SPAN="$(PIN_SPAN)" PIN_PLACEMENT=$(BTBPF_ROOT)/flow/pins_compact.tcl $(VIEWER_RUN) \
	    $(BTBPF_ROOT)/scripts/pin_placement.tcl

check: $(PLACED_DEF) $(RULES)
	PLACED_DEF=$(PLACED_DEF) RULES_TCL=$(RULES) TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(SRAM_LEFS)" \
	    $(VIEWER_RUN) $(BTBPF_ROOT)/scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/place/check_floorplan.log

# ------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------

# The README's picture of each grade's last layout, 1,600 pixels wide. The viewer's display
# and highlight commands work only with its GUI, which runs offscreen here.
LAYOUT_IMAGE = $(BTBPF_ROOT)/doc/images/btbpf$(if $(filter-out 900,$(GRADE)),_$(GRADE))_routed.png

PICTURE_DEF = $(REDRAW_DEF)

picture: $(PICTURE_DEF) $(RULES)
	TECH_LEF=$(TECH_LEF) LEF_FILES="$(CELL_LEFS) $(SRAM_LEFS)" LAYOUT_DEF=$(PICTURE_DEF) RULES_TCL=$(RULES) \
	    LAYOUT_IMAGE=$(LAYOUT_IMAGE) IMAGE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	    $(VIEWER_RUN) -gui $(BTBPF_ROOT)/scripts/layout_image.tcl

# ------------------------------------------------------------
# Engine proof
# ------------------------------------------------------------

# Induction proof of an engine's range, remaining length and cut, with a cover run that
# reaches a cut in the cycle of the last grant.
ENGINE_PROOF = $(BUILD)/verify/engine_range

engine-proof:
	rm -rf $(ENGINE_PROOF)_prove $(ENGINE_PROOF)_cover
	@mkdir -p $(dir $(ENGINE_PROOF))
	cd $(BTBPF_ROOT)/verify && sby -f --prefix $(ENGINE_PROOF) engine_range.sby 2>&1 \
	    | grep -E 'DONE|failed|reached|summary: engine'

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------

ifeq ($(GRADE),900)
SIGNOFF_CONFIG = $(BTBPF_ROOT)/signoff/btbpf.toml
else
SIGNOFF_CONFIG = $(BTBPF_ROOT)/signoff/btbpf_$(GRADE).toml
endif

SIGNOFF_JOBS ?= 8

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS)

# CI runs the 900 MHz flow to placement with its early sign-off and equivalence, the same
# for the 1 GHz grade, whose bench then runs at 1.0 ns, and the same for the derivative with
# its own floorplan targets.
ci: place check early equiv four-state
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory GRADE=1g place check early equiv
	signoff run $(BTBPF_ROOT)/signoff/btbpf_1g.toml --only lock,design,bench -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory GRADE=compact place check early equiv

# ------------------------------------------------------------
# Clock tree, routing and final
# ------------------------------------------------------------

$(eval $(call stamp,cts,$(ORFS_RESULTS)/3_place.odb $(CTS_SCRIPTS),$(BTBPF_DONT_USE),$(PLACED_DEF)))
$(eval $(call stamp,route,$(ORFS_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS),$(ROUTE_DONT_USE),$(ORFS_RESULTS)/4_cts.odb))
$(eval $(call stamp,final,$(ORFS_RESULTS)/5_route.odb $(BTBPF_ROOT)/flow/final_report_pre.tcl,$(BTBPF_DONT_USE),$(ORFS_RESULTS)/5_route.odb))

$(ORFS_RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS_RUN) do-cts

$(ORFS_RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS_RUN) DONT_USE_CELLS='$(ROUTE_DONT_USE)' do-route

$(ORFS_RESULTS)/6_final.odb: $(STAMPS)/final.sum
	$(ORFS_RUN) do-final

# Global route alone, to judge a layout before detailed routing
$(ORFS_RESULTS)/5_1_grt.odb: $(ORFS_RESULTS)/4_cts.odb $(STAMPS)/route.sum
	$(ORFS_RUN) do-5_1_grt

cts:   $(ORFS_RESULTS)/4_cts.odb
grt:   $(ORFS_RESULTS)/5_1_grt.odb
route: $(ORFS_RESULTS)/5_route.odb

# ------------------------------------------------------------
# Final DEF and GDS
# ------------------------------------------------------------

FINAL_DIR = $(BUILD)/final
FINAL_DEF = $(FINAL_DIR)/btbpf.def
FINAL_GDS = $(FINAL_DIR)/btbpf.gds
CELL_GDS  = $(foreach tag,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
PYTHON   ?= python3

$(FINAL_DEF): $(ORFS_RESULTS)/6_final.odb $(BTBPF_ROOT)/flow/final_def.tcl
	@mkdir -p $(@D)
	FINAL_ODB=$< FINAL_DEF=$@.tmp $(LAYOUT_RUN) $(BTBPF_ROOT)/flow/final_def.tcl 2>&1 | tee $(FINAL_DIR)/final_def.log
	mv $@.tmp $@

# The technology file finds its LEFs relative to the DEF, so it is made beside it, or the
# GDS loses its vias with only a warning. The SRAM abstracts have no layout in the kit and
# stay empty cells. $(1) folder, $(2) DEF.
define gds_merge
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(1)/btbpf.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=btbpf -rd in_def=$(2) -rd in_files="$(CELL_GDS)" \
	    -rd seal_file= -rd layer_map= -rd tech_file=$(1)/btbpf.lyt -rd out_file=$(1)/btbpf.tmp.gds \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/gds_merge.log
	mv $(1)/btbpf.tmp.gds $(1)/btbpf.gds
endef

$(FINAL_GDS): $(FINAL_DEF)
	$(call gds_merge,$(FINAL_DIR),$<)

final: $(FINAL_DEF) $(FINAL_GDS)

# ------------------------------------------------------------
# Trunk landing ECO
# ------------------------------------------------------------

# The ECO starts from the grade's routed database and writes a flow variant of its own,
# whose final report and DEF follow as for the base layout.
ECO_RESULTS = $(ORFS_WORK)/results/asap7/btbpf/$(ECO_VARIANT)
ECO_DIR     = $(BUILD)/eco
ECO_ODB     = $(ECO_RESULTS)/6_final.odb
ECO_DEF     = $(ECO_DIR)/btbpf.def
ECO_GDS     = $(ECO_DIR)/btbpf.gds
ECO_ROUNDS  = 5
ECO_BRIDGES = 1
ECO_SCRIPT  = $(BTBPF_ROOT)/eco/trunk_landing.tcl

$(eval $(call stamp,eco,$(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_final.sdc $(ECO_SCRIPT) $(CLOCK_TRUNK_TCL) $(RULES),$(ECO_ROUNDS) $(ECO_BRIDGES),$(ORFS_RESULTS)/6_final.odb $(RULES)))

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco.sum
	@mkdir -p $(ECO_RESULTS) $(ECO_DIR)
	cd $(ECO_DIR) && START_ODB=$(ORFS_RESULTS)/6_final.odb START_SDC=$(ORFS_RESULTS)/6_final.sdc RULES_TCL=$(RULES) \
	    LIB_FILES="$(SLOW_CELLS) $(SRAM_LIBERTY)" PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_TRUNK_TCL=$(CLOCK_TRUNK_TCL) \
	    ECO_ROUNDS=$(ECO_ROUNDS) ECO_BRIDGES=$(ECO_BRIDGES) ECO_ODB=$@.tmp ECO_REPORT=$(ECO_DIR)/trunk_landing.rpt \
	    $(LAYOUT_RUN) $(ECO_SCRIPT) 2>&1 | tee $(ECO_DIR)/trunk_landing.log
	for stage in 5_route 6_1_fill; do cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/$$stage.sdc; done
	mv $@.tmp $@

$(ECO_ODB): $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_RUN) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report

$(ECO_DEF): $(ECO_ODB) $(BTBPF_ROOT)/flow/final_def.tcl
	@mkdir -p $(@D)
	FINAL_ODB=$< FINAL_DEF=$@.tmp $(LAYOUT_RUN) $(BTBPF_ROOT)/flow/final_def.tcl 2>&1 | tee $(ECO_DIR)/final_def.log
	mv $@.tmp $@

$(ECO_GDS): $(ECO_DEF)
	$(call gds_merge,$(ECO_DIR),$<)

eco: $(ECO_DEF) $(ECO_GDS)

# ------------------------------------------------------------
# Trunk bridge ECO
# ------------------------------------------------------------

# The bridge ECO starts from the landing ECO's database and writes a flow variant of its
# own, whose final report and DEF follow as for that ECO. Releases 1.2.1 to 1.4 took it on
# the 1 GHz grade and the short strip; release 1.5's layouts go from the landing ECO
# straight to the redraw ECO, which handles the same faults and holds every trunk net.
TRUNK_VARIANT = $(VARIANT)_trunk
TRUNK_RESULTS = $(ORFS_WORK)/results/asap7/btbpf/$(TRUNK_VARIANT)
TRUNK_DIR     = $(BUILD)/trunk_eco
TRUNK_ODB     = $(TRUNK_RESULTS)/6_final.odb
TRUNK_DEF     = $(TRUNK_DIR)/btbpf.def
TRUNK_GDS     = $(TRUNK_DIR)/btbpf.gds
TRUNK_SCRIPT  = $(BTBPF_ROOT)/eco/trunk_bridge.tcl

# The bridge ECO also routes anew the trunk nets that the landing ECO's router check faulted.
TRUNK_FAULTS = $(ECO_DIR)/trunk_landing.rpt.drc

$(eval $(call stamp,trunk_eco,$(ECO_ODB) $(ECO_RESULTS)/6_final.sdc $(TRUNK_SCRIPT) $(CLOCK_TRUNK_TCL) $(RULES) $(TRUNK_FAULTS),,$(ECO_ODB) $(RULES)))

$(TRUNK_RESULTS)/6_1_fill.odb: $(STAMPS)/trunk_eco.sum
	@mkdir -p $(TRUNK_RESULTS) $(TRUNK_DIR)
	cd $(TRUNK_DIR) && START_ODB=$(ECO_ODB) START_SDC=$(ECO_RESULTS)/6_final.sdc RULES_TCL=$(RULES) \
	    LIB_FILES="$(SLOW_CELLS) $(SRAM_LIBERTY)" PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_TRUNK_TCL=$(CLOCK_TRUNK_TCL) \
	    ECO_ODB=$@.tmp ECO_REPORT=$(TRUNK_DIR)/trunk_bridge.rpt TRUNK_FAULTS=$(TRUNK_FAULTS) \
	    $(LAYOUT_RUN) $(TRUNK_SCRIPT) 2>&1 | tee $(TRUNK_DIR)/trunk_bridge.log
	for stage in 5_route 6_1_fill; do cp $(ECO_RESULTS)/6_final.sdc $(TRUNK_RESULTS)/$$stage.sdc; done
	mv $@.tmp $@

$(TRUNK_ODB): $(TRUNK_RESULTS)/6_1_fill.odb
	$(ORFS_RUN) FLOW_VARIANT=$(TRUNK_VARIANT) do-6_final.sdc do-6_report

$(TRUNK_DEF): $(TRUNK_ODB) $(BTBPF_ROOT)/flow/final_def.tcl
	@mkdir -p $(@D)
	FINAL_ODB=$< FINAL_DEF=$@.tmp $(LAYOUT_RUN) $(BTBPF_ROOT)/flow/final_def.tcl 2>&1 | tee $(TRUNK_DIR)/final_def.log
	mv $@.tmp $@

$(TRUNK_GDS): $(TRUNK_DEF)
	$(call gds_merge,$(TRUNK_DIR),$<)

trunk-eco: $(TRUNK_DEF) $(TRUNK_GDS)

# ------------------------------------------------------------
# Trunk redraw ECO
# ------------------------------------------------------------

# The redraw ECO starts from the landing ECO's database and writes a flow variant of its
# own, the grade's released layout. It runs twice, the second time on the first pass's
# database, because a net that the router check faults in the first pass is routed anew
# and can come back below M6. Each pass has a change list that names the trunk cells it
# moves or mirrors where a trunk pin has no landing.
REDRAW_VARIANT    = $(VARIANT)_redraw
REDRAW_RESULTS    = $(ORFS_WORK)/results/asap7/btbpf/$(REDRAW_VARIANT)
REDRAW_DIR        = $(BUILD)/trunk_redraw
REDRAW_PASS       = $(REDRAW_DIR)/first_pass.odb
REDRAW_ODB        = $(REDRAW_RESULTS)/6_final.odb
REDRAW_DEF        = $(REDRAW_DIR)/btbpf.def
REDRAW_GDS        = $(REDRAW_DIR)/btbpf.gds
REDRAW_SCRIPT     = $(BTBPF_ROOT)/eco/trunk_redraw.tcl
CHANGE_LIST       = $(BTBPF_ROOT)/eco/trunk_moves_$(GRADE).txt
CHANGE_LIST_AGAIN = $(BTBPF_ROOT)/eco/trunk_moves_$(GRADE)_again.txt
ROUTER_CHECK_TCL  = $(BTBPF_ROOT)/tools/router_check.tcl
REDRAW_START      = $(ECO_ODB)
REDRAW_START_SDC  = $(ECO_RESULTS)/6_final.sdc
REDRAW_COMMON     = GRADE=$(GRADE) START_SDC=$(REDRAW_START_SDC) RULES_TCL=$(RULES) \
                    LIB_FILES="$(SLOW_CELLS) $(SRAM_LIBERTY)" PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_TRUNK_TCL=$(CLOCK_TRUNK_TCL) \
                    ROUTER_CHECK_TCL=$(ROUTER_CHECK_TCL)
REDRAW_ENV        = $(REDRAW_COMMON) START_ODB=$(REDRAW_START) CHANGE_LIST=$(CHANGE_LIST) ECO_REPORT=$(REDRAW_DIR)/trunk_redraw.rpt
REDRAW_AGAIN_ENV  = $(REDRAW_COMMON) START_ODB=$(REDRAW_PASS) CHANGE_LIST=$(CHANGE_LIST_AGAIN) \
                    ECO_REPORT=$(REDRAW_DIR)/trunk_redraw_again.rpt

$(eval $(call stamp,trunk_redraw,$(REDRAW_START) $(REDRAW_START_SDC) $(REDRAW_SCRIPT) $(CLOCK_TRUNK_TCL) $(ROUTER_CHECK_TCL) $(RULES) $(CHANGE_LIST),,$(REDRAW_START) $(RULES)))

$(REDRAW_PASS): $(STAMPS)/trunk_redraw.sum
	@mkdir -p $(REDRAW_DIR)
	cd $(REDRAW_DIR) && $(REDRAW_ENV) ECO_ODB=$@.tmp $(LAYOUT_RUN) $(REDRAW_SCRIPT) 2>&1 | tee $(REDRAW_DIR)/trunk_redraw.log
	mv $@.tmp $@

$(eval $(call stamp,trunk_redraw_again,$(REDRAW_PASS) $(REDRAW_START_SDC) $(REDRAW_SCRIPT) $(CLOCK_TRUNK_TCL) $(ROUTER_CHECK_TCL) $(RULES) $(CHANGE_LIST_AGAIN),,$(REDRAW_PASS) $(RULES)))

$(REDRAW_RESULTS)/6_1_fill.odb: $(STAMPS)/trunk_redraw_again.sum
	@mkdir -p $(REDRAW_RESULTS) $(REDRAW_DIR)
	cd $(REDRAW_DIR) && $(REDRAW_AGAIN_ENV) ECO_ODB=$@.tmp $(LAYOUT_RUN) $(REDRAW_SCRIPT) 2>&1 | tee $(REDRAW_DIR)/trunk_redraw_again.log
	for stage in 5_route 6_1_fill; do cp $(REDRAW_START_SDC) $(REDRAW_RESULTS)/$$stage.sdc; done
	mv $@.tmp $@

$(REDRAW_ODB): $(REDRAW_RESULTS)/6_1_fill.odb
	$(ORFS_RUN) FLOW_VARIANT=$(REDRAW_VARIANT) do-6_final.sdc do-6_report

$(REDRAW_DEF): $(REDRAW_ODB) $(BTBPF_ROOT)/flow/final_def.tcl
	@mkdir -p $(@D)
	FINAL_ODB=$< FINAL_DEF=$@.tmp $(LAYOUT_RUN) $(BTBPF_ROOT)/flow/final_def.tcl 2>&1 | tee $(REDRAW_DIR)/final_def.log
	mv $@.tmp $@

$(REDRAW_GDS): $(REDRAW_DEF)
	$(call gds_merge,$(REDRAW_DIR),$<)

trunk-redraw: $(REDRAW_DEF) $(REDRAW_GDS)

# The change lists, written by the ECO's query on the landing ECO's database and on the
# first pass's, and committed
trunk-moves: $(REDRAW_START)
	@mkdir -p $(REDRAW_DIR)
	cd $(REDRAW_DIR) && $(REDRAW_ENV) CHANGE_LIST_WRITE=1 ECO_ODB=/dev/null $(LAYOUT_RUN) $(REDRAW_SCRIPT) \
	    2>&1 | tee $(REDRAW_DIR)/trunk_moves.log

trunk-moves-again: $(REDRAW_PASS)
	cd $(REDRAW_DIR) && $(REDRAW_AGAIN_ENV) CHANGE_LIST_WRITE=1 CHANGE_LIST_TARGET=trunk-moves-again \
	    CHANGE_LIST_START="the first pass's database" ECO_ODB=/dev/null $(LAYOUT_RUN) $(REDRAW_SCRIPT) \
	    2>&1 | tee $(REDRAW_DIR)/trunk_moves_again.log

# Change lists that the query no longer gives, on which the ECO must stop before any edit
trunk-moves-bad: $(REDRAW_START)
	@mkdir -p $(BAD_DIR) $(REDRAW_DIR)
	{ cat $(CHANGE_LIST); echo 'gen_engine\[4\].u_engine.gen_slot\[0\].u_slot_gate.u_icg'; } > $(BAD_DIR)/moves_extra.txt
	sed 's/^# query: .*/# query: another query/' $(CHANGE_LIST) > $(BAD_DIR)/moves_query.txt
	$(call expect_failure,moves_extra,cd $(REDRAW_DIR) && $(REDRAW_ENV) CHANGE_LIST=$(BAD_DIR)/moves_extra.txt ECO_ODB=/dev/null \
	    $(LAYOUT_RUN) $(REDRAW_SCRIPT),^trunk redraw: FAIL. the query gives [0-9]* cells to move .*change list names)
	$(call expect_failure,moves_query,cd $(REDRAW_DIR) && $(REDRAW_ENV) CHANGE_LIST=$(BAD_DIR)/moves_query.txt ECO_ODB=/dev/null \
	    $(LAYOUT_RUN) $(REDRAW_SCRIPT),^trunk redraw: FAIL. .* from query .another query.)
	$(call expect_failure,moves_absent,cd $(REDRAW_DIR) && $(REDRAW_ENV) CHANGE_LIST=$(BAD_DIR)/absent.txt ECO_ODB=/dev/null \
	    $(LAYOUT_RUN) $(REDRAW_SCRIPT),couldn.t open)

# ------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------

# The views come from each grade's released layout, its redraw ECO.
HANDOFF_DIR     = $(BUILD)/handoff
HANDOFF_ODB     = $(REDRAW_ODB)
HANDOFF_GDS     = $(REDRAW_GDS)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES   = func shift
VIEW_CORNERS    = slow fast
HANDOFF_VIEWS   = btbpf.gds btbpf.lef btbpf.v \
                  $(foreach corner,$(HANDOFF_CORNERS),btbpf_$(corner).lib btbpf_$(corner).spef) \
                  $(foreach corner,$(VIEW_CORNERS),btbpf_shift_$(corner).lib) \
                  $(foreach mode,$(HANDOFF_MODES),btbpf_$(mode).sdc)
FUNC_LIBS       = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/btbpf_$(corner).lib)
SHIFT_LIBS      = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/btbpf_shift_$(corner).lib)

# Kit corner of each view, and its cell libraries. The fast RVT SIMPLE cells come in two
# releases, and the older one is taken, as in the flow.
CORNER_TAG_slow    = SS
CORNER_TAG_typical = TT
CORNER_TAG_fast    = FF
corner_cells = $(foreach vt,$(VT_TAGS),$(foreach group,AO INVBUF OA SEQ SIMPLE, \
                 $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))))
corner_env   = CORNER=$(1) FINAL_ODB=$(HANDOFF_ODB) FINAL_SPEF=$(HANDOFF_DIR)/btbpf_$(1).spef BTBPF_SDC=$(SDC) \
               LIB_FILES="$(call corner_cells,$(CORNER_TAG_$(1))) $(SRAM_LIBERTY)"

$(HANDOFF_DIR)/btbpf.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/btbpf.lef $(HANDOFF_DIR)/btbpf.v &: $(HANDOFF_ODB) $(RULES) $(BTBPF_ROOT)/flow/handoff_layout.tcl
	@mkdir -p $(@D)
	cd $(@D) && FINAL_ODB=$< RULES_TCL=$(RULES) HANDOFF_LEF=$(HANDOFF_DIR)/btbpf.lef HANDOFF_NETLIST=$(HANDOFF_DIR)/btbpf.v \
	    $(LAYOUT_RUN) $(BTBPF_ROOT)/flow/handoff_layout.tcl 2>&1 | tee $(HANDOFF_DIR)/layout.log

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/btbpf_$(corner).spef) &: $(HANDOFF_ODB) \
    $(BTBPF_ROOT)/flow/handoff_spef.tcl
	@mkdir -p $(@D)
	cd $(@D) && FINAL_ODB=$< EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules HANDOFF_DIR=$(HANDOFF_DIR) \
	    HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(LAYOUT_RUN) $(BTBPF_ROOT)/flow/handoff_spef.tcl 2>&1 | tee $(HANDOFF_DIR)/spef.log

$(HANDOFF_DIR)/btbpf_%.sdc: $(HANDOFF_DIR)/btbpf_slow.spef $(SDC) $(BTBPF_ROOT)/flow/handoff_sdc.tcl
	cd $(@D) && SIGNOFF_MODE=$* FINAL_ODB=$(HANDOFF_ODB) FINAL_SPEF=$< BTBPF_SDC=$(SDC) \
	    LIB_FILES="$(SLOW_CELLS) $(SRAM_LIBERTY)" HANDOFF_SDC=$@ \
	    $(LAYOUT_RUN) $(BTBPF_ROOT)/flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_DIR)/sdc_$*.log

# A timing view is written with its corner alone loaded, or it takes another corner's
# clock-to-output, and from constraints without the driving cell of the inputs, which would
# otherwise be counted into every arc.
LIBERTY_RUN = $(call corner_env,$*) HANDOFF_LIBERTY=$@ $(LAYOUT_RUN) $(BTBPF_ROOT)/flow/handoff_liberty.tcl

$(FUNC_LIBS): $(HANDOFF_DIR)/btbpf_%.lib: $(HANDOFF_DIR)/btbpf_%.spef $(HANDOFF_DIR)/btbpf_func.sdc \
    $(BTBPF_ROOT)/flow/handoff_liberty.tcl
	grep -v '^set_driving_cell' $(HANDOFF_DIR)/btbpf_func.sdc > $(HANDOFF_DIR)/model_$*.sdc
	cd $(@D) && MODEL_SDC=$(HANDOFF_DIR)/model_$*.sdc $(LIBERTY_RUN) 2>&1 | tee $(HANDOFF_DIR)/liberty_$*.log

# The shift views also leave out the case analysis of scan_en, which would hold it constant
# and drop its arcs. Exactly one such line must be found and removed.
$(SHIFT_LIBS): $(HANDOFF_DIR)/btbpf_shift_%.lib: $(HANDOFF_DIR)/btbpf_%.spef $(HANDOFF_DIR)/btbpf_shift.sdc \
    $(BTBPF_ROOT)/flow/handoff_liberty.tcl
	awk '/^set_driving_cell/ { next } /^set_case_analysis .*[{ ]scan_en[} ]/ { held++; next } { print } \
	    END { if (held != 1) { print "btbpf_shift.sdc: " held + 0 " case analyses of scan_en, not 1" > "/dev/stderr"; exit 1 } }' \
	    $(HANDOFF_DIR)/btbpf_shift.sdc > $(HANDOFF_DIR)/model_shift_$*.sdc
	cd $(@D) && MODEL_SDC=$(HANDOFF_DIR)/model_shift_$*.sdc $(LIBERTY_RUN) 2>&1 | tee $(HANDOFF_DIR)/liberty_shift_$*.log

# Integration timing on the hand-off parasitics, one mode and corner a session. The func
# session also gives the clock insertion latency.
HANDOFF_TIMING_CORNERS = slow typical fast
HANDOFF_REPORTS = $(foreach corner,$(HANDOFF_TIMING_CORNERS),btbpf_clock_latency_$(corner).rpt \
                    $(foreach mode,$(HANDOFF_MODES),btbpf_timing_$(mode)_$(corner).rpt btbpf_ports_$(mode)_$(corner).rpt)) \
                  $(foreach corner,$(VIEW_CORNERS),btbpf_views_$(corner).rpt btbpf_views_shift_$(corner).rpt)
TIMING_RUN = $(call corner_env,$*) $(LAYOUT_RUN) $(BTBPF_ROOT)/flow/handoff_timing.tcl

$(HANDOFF_DIR)/btbpf_timing_func_%.rpt $(HANDOFF_DIR)/btbpf_ports_func_%.rpt $(HANDOFF_DIR)/btbpf_clock_latency_%.rpt: \
    $(HANDOFF_DIR)/btbpf_%.spef $(SDC) $(BTBPF_ROOT)/flow/handoff_timing.tcl
	cd $(@D) && SIGNOFF_MODE=func TIMING_REPORT=$(@D)/btbpf_timing_func_$*.rpt PORTS_REPORT=$(@D)/btbpf_ports_func_$*.rpt \
	    LATENCY_REPORT=$(@D)/btbpf_clock_latency_$*.rpt $(TIMING_RUN) 2>&1 | tee $(@D)/timing_func_$*.log

$(HANDOFF_DIR)/btbpf_timing_shift_%.rpt $(HANDOFF_DIR)/btbpf_ports_shift_%.rpt: \
    $(HANDOFF_DIR)/btbpf_%.spef $(SDC) $(BTBPF_ROOT)/flow/handoff_timing.tcl
	cd $(@D) && SIGNOFF_MODE=shift TIMING_REPORT=$(@D)/btbpf_timing_shift_$*.rpt PORTS_REPORT=$(@D)/btbpf_ports_shift_$*.rpt \
	    $(TIMING_RUN) 2>&1 | tee $(@D)/timing_shift_$*.log

# The Liberty views against the flat database on a few ports of each interface. The flat
# session leaves its times for the view session, which writes the report and fails when a
# figure differs by more than the tolerance, which holds for both modes.
VIEW_TOLERANCE_PS = 5
FUNC_COMPARISONS  = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/btbpf_views_$(corner).rpt)
SHIFT_COMPARISONS = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/btbpf_views_shift_$(corner).rpt)
COMPARE_RUN       = VIEW_TOLERANCE_PS=$(VIEW_TOLERANCE_PS) $(LAYOUT_RUN) $(BTBPF_ROOT)/flow/handoff_compare.tcl

$(FUNC_COMPARISONS): $(HANDOFF_DIR)/btbpf_views_%.rpt: $(HANDOFF_DIR)/btbpf_%.lib $(HANDOFF_DIR)/btbpf_%.spef $(SDC) \
    $(BTBPF_ROOT)/flow/handoff_compare.tcl
	cd $(@D) && $(call corner_env,$*) SIGNOFF_MODE=func FLAT_TIMES=$(@D)/views_flat_$*.txt VIEW=flat \
	    $(COMPARE_RUN) 2>&1 | tee $(@D)/views_flat_$*.log
	cd $(@D) && $(call corner_env,$*) SIGNOFF_MODE=func FLAT_TIMES=$(@D)/views_flat_$*.txt VIEW=liberty \
	    HANDOFF_LIBERTY=$< COMPARE_REPORT=$@ $(COMPARE_RUN) 2>&1 | tee $(@D)/views_liberty_$*.log

$(SHIFT_COMPARISONS): $(HANDOFF_DIR)/btbpf_views_shift_%.rpt: $(HANDOFF_DIR)/btbpf_shift_%.lib $(HANDOFF_DIR)/btbpf_%.spef \
    $(SDC) $(BTBPF_ROOT)/flow/handoff_compare.tcl
	cd $(@D) && $(call corner_env,$*) SIGNOFF_MODE=shift FLAT_TIMES=$(@D)/views_flat_shift_$*.txt VIEW=flat \
	    $(COMPARE_RUN) 2>&1 | tee $(@D)/views_flat_shift_$*.log
	cd $(@D) && $(call corner_env,$*) SIGNOFF_MODE=shift FLAT_TIMES=$(@D)/views_flat_shift_$*.txt VIEW=liberty \
	    HANDOFF_LIBERTY=$< COMPARE_REPORT=$@ $(COMPARE_RUN) 2>&1 | tee $(@D)/views_liberty_shift_$*.log

# Each grade's views pass the abstract check and meet the grade's period at SS. The 1 GHz
# grade must fit the slot of the 900 MHz one, so their abstracts must be equal.
handoff-views: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS) $(HANDOFF_REPORTS))
	$(MAKE) --no-print-directory check-abstract check-min-period

# The chip-level routing trial runs on the shared abstract once both grades have written it,
# and on the derivative's own abstract, which must equal release 1.3's.
handoff: handoff-views
ifeq ($(GRADE),900)
	$(MAKE) --no-print-directory GRADE=1g handoff-views
	$(MAKE) --no-print-directory compare-abstracts
	$(MAKE) --no-print-directory pin-access orientation
	$(MAKE) --no-print-directory GRADE=compact handoff-views
	$(MAKE) --no-print-directory GRADE=compact compare-start-abstract
	$(MAKE) --no-print-directory GRADE=compact pin-access orientation
endif

# Every check of the hand-off on its bad inputs, on the views that the hand-off left
handoff-bad:
	$(MAKE) --no-print-directory check-abstract-bad check-min-period-bad check-compare-bad check-views-bad \
	    pin-access-bad orientation-bad
	$(MAKE) --no-print-directory GRADE=compact check-views-bad pin-access-bad orientation-bad

# ------------------------------------------------------------
# Abstract check
# ------------------------------------------------------------

# The check reads what the hand-off left and never rebuilds it, so a missing abstract fails.
.PHONY: handoff-views handoff-bad check-abstract check-abstract-bad check-min-period check-min-period-bad compare-abstracts \
        compare-start-abstract check-compare-bad check-openings check-openings-bad check-views-bad
CHECK_ABSTRACT    = tclsh $(BTBPF_ROOT)/scripts/check_abstract.tcl -rules $(RULES)
CHECK_MIN_PERIOD  = tclsh $(BTBPF_ROOT)/scripts/check_min_period.tcl -clock clk
COMPARE_ABSTRACTS = tclsh $(BTBPF_ROOT)/scripts/compare_abstracts.tcl -reference $(HANDOFF_DIR)/btbpf.lef
HANDOFF_DIR_1G    = $(BUILD_1G)/handoff

check-abstract:
	$(CHECK_ABSTRACT) -lef $(HANDOFF_DIR)/btbpf.lef 2>&1 | tee $(HANDOFF_DIR)/check_abstract.log

# The period is checked at SS, and the TT view's minimum period is given for integration.
check-min-period:
	{ $(CHECK_MIN_PERIOD) -liberty $(HANDOFF_DIR)/btbpf_slow.lib -period_ps $(CLK_PERIOD_PS) && \
	  $(CHECK_MIN_PERIOD) -liberty $(HANDOFF_DIR)/btbpf_typical.lib -period_ps $(CLK_PERIOD_PS); } 2>&1 \
	    | tee $(HANDOFF_DIR)/check_min_period.log

compare-abstracts:
	$(COMPARE_ABSTRACTS) -candidate $(HANDOFF_DIR_1G)/btbpf.lef 2>&1 | tee $(HANDOFF_DIR)/compare_abstracts.log

# The derivative's abstract against one written from the redraw ECO's start, the landing
# ECO's database. The redraw ECO changes wires inside the block only, so the two must be
# equal.
START_HANDOFF_DIR = $(BUILD)/handoff_start

$(START_HANDOFF_DIR)/btbpf.lef: $(REDRAW_START) $(RULES) $(BTBPF_ROOT)/flow/handoff_layout.tcl
	@mkdir -p $(@D)
	cd $(@D) && FINAL_ODB=$< RULES_TCL=$(RULES) HANDOFF_LEF=$@ HANDOFF_NETLIST=$(@D)/btbpf.v \
	    $(LAYOUT_RUN) $(BTBPF_ROOT)/flow/handoff_layout.tcl 2>&1 | tee $(@D)/layout.log

compare-start-abstract: $(START_HANDOFF_DIR)/btbpf.lef
	tclsh $(BTBPF_ROOT)/scripts/compare_abstracts.tcl -reference $< -candidate $(HANDOFF_DIR)/btbpf.lef 2>&1 \
	    | tee $(HANDOFF_DIR)/compare_start_abstract.log

# Each abstract below is the hand-off abstract with one fault, and the check must fail on it.
check-abstract-bad:
	@mkdir -p $(BAD_DIR)
	tclsh $(BTBPF_ROOT)/tests/cases/abstract_bad.tcl -lef $(HANDOFF_DIR)/btbpf.lef -rules $(RULES) -output $(BAD_DIR) \
	    > $(BAD_DIR)/make_abstract_bad.log 2>&1
	$(call expect_failure,abstract_absent,$(CHECK_ABSTRACT) -lef $(BAD_DIR)/absent.lef,cannot read)
	$(call expect_failure,abstract_unparsed,$(CHECK_ABSTRACT) -lef $(BAD_DIR)/abstract_unparsed.lef,not understood: POLYGON)
	$(call expect_failure,abstract_reserved_obs,$(CHECK_ABSTRACT) -lef $(BAD_DIR)/abstract_reserved_obs.lef,^fault: OBS on M7 .* reserved group 1 )
	$(call expect_failure,abstract_reserved_pin,$(CHECK_ABSTRACT) -lef $(BAD_DIR)/abstract_reserved_pin.lef,^fault: pin VDD on M7 .* reserved group 2 )
	$(call expect_failure,abstract_port_edge,$(CHECK_ABSTRACT) -lef $(BAD_DIR)/abstract_port_edge.lef,^fault: port miss_valid .* not on the north edge)
	$(call expect_failure,abstract_port_layer,$(CHECK_ABSTRACT) -lef $(BAD_DIR)/abstract_port_layer.lef,^fault: port cmt0_valid on M4 .* the plan gives M5)
	$(call expect_failure,abstract_no_supply,$(CHECK_ABSTRACT) -lef $(BAD_DIR)/abstract_no_supply.lef,^fault: no supply pin VDD)

# Copies of the abstract with one change each, which the comparison must find. In the
# patterns, a dot stands for a comma or a parenthesis.
check-compare-bad:
	@mkdir -p $(BAD_DIR)
	tclsh $(BTBPF_ROOT)/tests/cases/abstract_compare_bad.tcl -lef $(HANDOFF_DIR)/btbpf.lef -output $(BAD_DIR) \
	    > $(BAD_DIR)/make_compare_bad.log 2>&1
	$(COMPARE_ABSTRACTS) -candidate $(BAD_DIR)/compare_reordered.lef > $(BAD_DIR)/compare_reordered.log 2>&1
	$(call expect_failure,compare_absent,$(COMPARE_ABSTRACTS) -candidate $(BAD_DIR)/absent.lef,cannot read)
	$(call expect_failure,compare_unparsed,$(COMPARE_ABSTRACTS) -candidate $(BAD_DIR)/compare_unparsed.lef,not understood: POLYGON)
	$(call expect_failure,compare_size,$(COMPARE_ABSTRACTS) -candidate $(BAD_DIR)/compare_size.lef,^difference: SIZE 397.278 BY 102.600 in reference. 397.332 BY 102.600 in candidate)
	$(call expect_failure,compare_pin_moved,$(COMPARE_ABSTRACTS) -candidate $(BAD_DIR)/compare_pin_moved.lef,^difference: pin miss_valid shape M5 .151.873 102.516. .151.897 102.600. only in candidate)
	$(call expect_failure,compare_pin_removed,$(COMPARE_ABSTRACTS) -candidate $(BAD_DIR)/compare_pin_removed.lef,^difference: pin cmt0_valid only in reference)
	$(call expect_failure,compare_pin_renamed,$(COMPARE_ABSTRACTS) -candidate $(BAD_DIR)/compare_pin_renamed.lef,^difference: pin apb_ready only in candidate)
	$(call expect_failure,compare_pin_direction,$(COMPARE_ABSTRACTS) -candidate $(BAD_DIR)/compare_pin_direction.lef,^difference: pin apb_pready DIRECTION OUTPUT in reference. INPUT in candidate)
	$(call expect_failure,compare_obs_changed,$(COMPARE_ABSTRACTS) -candidate $(BAD_DIR)/compare_obs_changed.lef,^difference: obstruction M7 DESIGNRULEWIDTH 0.032 .0.000 0.000. .5.232 102.601. only in candidate)
	$(call expect_failure,compare_obs_rule_width,$(COMPARE_ABSTRACTS) -candidate $(BAD_DIR)/compare_obs_rule_width.lef,^difference: obstruction M5 .0.000 0.084. .397.278 102.516. only in candidate)
	$(call expect_failure,compare_obs_extra,$(COMPARE_ABSTRACTS) -candidate $(BAD_DIR)/compare_obs_extra.lef,^difference: obstruction M8 .10.000 10.000. .20.000 20.000. only in candidate)
	$(call expect_failure,compare_obs_duplicate,$(COMPARE_ABSTRACTS) -candidate $(BAD_DIR)/compare_obs_duplicate.lef,^difference: obstruction M4 .* count 1 in reference. 2 in candidate)

# The abstract generation checks its openings against the routed database, and this
# target repeats the check on any abstract and database.
OPENINGS_LEF   = $(HANDOFF_DIR)/btbpf.lef
OPENINGS_ODB   = $(HANDOFF_ODB)
OPENINGS_RULES = $(RULES)
CHECK_OPENINGS = FINAL_ODB=$(OPENINGS_ODB) RULES_TCL=$(OPENINGS_RULES) $(LAYOUT_RUN) $(BTBPF_ROOT)/scripts/check_openings.tcl

check-openings check-openings-bad: THREADS = 4

check-openings:
	ABSTRACT_LEF=$(OPENINGS_LEF) $(CHECK_OPENINGS) 2>&1 | tee $(dir $(OPENINGS_LEF))check_openings.log

# Each abstract below opens the block's own metal, and the check must fail on it. The
# window case grows the window of the pin named below over the nearest wire of another net.
OPENINGS_BAD     = $(BAD_DIR)/openings
OPENINGS_BAD_PIN = apb_pwdata[31]

check-openings-bad:
	@mkdir -p $(OPENINGS_BAD)
	FINAL_ODB=$(OPENINGS_ODB) RULES_TCL=$(OPENINGS_RULES) ABSTRACT_LEF=$(OPENINGS_LEF) PIN='$(OPENINGS_BAD_PIN)' \
	    OUTPUT=$(OPENINGS_BAD) $(LAYOUT_RUN) $(BTBPF_ROOT)/tests/cases/openings_bad.tcl > $(OPENINGS_BAD)/make_openings_bad.log 2>&1
	$(call expect_failure,openings_absent,ABSTRACT_LEF=$(OPENINGS_BAD)/absent.lef $(CHECK_OPENINGS),cannot read)
	$(call expect_failure,openings_unparsed,ABSTRACT_LEF=$(OPENINGS_BAD)/openings_unparsed.lef $(CHECK_OPENINGS),not read)
	$(call expect_failure,openings_window,ABSTRACT_LEF=$(OPENINGS_BAD)/openings_window.lef $(CHECK_OPENINGS),^fault: M4 wire of net .* lies in the window of pin apb_pwdata.31.)
	$(call expect_failure,openings_group,ABSTRACT_LEF=$(OPENINGS_BAD)/openings_group.lef $(CHECK_OPENINGS),^fault: M7 wire of net .* lies in the opening of reserved group [0-9]* )
	$(call expect_failure,openings_wide,ABSTRACT_LEF=$(OPENINGS_BAD)/openings_wide.lef $(CHECK_OPENINGS),^fault: M5 wire of net V.* 0.216 um wide. is 0.024 um from an opening. and its width needs 0.048 um)

# The 900 MHz grade's slow view, which meets 1,111 ps, and damaged copies of it.
check-min-period-bad:
	@mkdir -p $(BAD_DIR)
	tclsh $(BTBPF_ROOT)/tests/cases/min_period_bad.tcl -liberty $(HANDOFF_DIR)/btbpf_slow.lib -output $(BAD_DIR) \
	    > $(BAD_DIR)/make_min_period_bad.log 2>&1
	$(CHECK_MIN_PERIOD) -liberty $(HANDOFF_DIR)/btbpf_slow.lib -period_ps 1111 > $(BAD_DIR)/min_period_slow_1111.log 2>&1
	$(CHECK_MIN_PERIOD) -liberty $(BAD_DIR)/min_period_unit_ns.lib -period_ps 1111 > $(BAD_DIR)/min_period_unit_ns_1111.log 2>&1
	$(call expect_failure,min_period_absent,$(CHECK_MIN_PERIOD) -liberty $(BAD_DIR)/absent.lib -period_ps 1111,cannot read)
	$(call expect_failure,min_period_slow,$(CHECK_MIN_PERIOD) -liberty $(HANDOFF_DIR)/btbpf_slow.lib -period_ps 1000,^check_min_period: FAIL. minimum period of clk 1052.5 ps exceeds 1000.0 ps)
	$(call expect_failure,min_period_unit_ns,$(CHECK_MIN_PERIOD) -liberty $(BAD_DIR)/min_period_unit_ns.lib -period_ps 1000,^check_min_period: FAIL. minimum period of clk 1052.5 ps exceeds 1000.0 ps)
	$(call expect_failure,min_period_missing,$(CHECK_MIN_PERIOD) -liberty $(BAD_DIR)/min_period_missing.lib -period_ps 1111,^check_min_period: FAIL. pin clk of cell btbpf has no timing group of type minimum_period)
	$(call expect_failure,min_period_no_unit,$(CHECK_MIN_PERIOD) -liberty $(BAD_DIR)/min_period_no_unit.lib -period_ps 1111,^check_min_period: FAIL. .* gives no time_unit)
	$(call expect_failure,min_period_truncated,$(CHECK_MIN_PERIOD) -liberty $(BAD_DIR)/min_period_truncated.lib -period_ps 1111,^check_min_period: FAIL. .* ends inside the library / cell / pin / timing group)

# The view comparison of the slow corner on damaged inputs: a flat figure of each mode
# moved by twice the tolerance, no flat times, and the func view given as the shift view.
VIEWS_BAD     = $(BAD_DIR)/views
VIEWS_BAD_RUN = $(call corner_env,slow) VIEW=liberty $(COMPARE_RUN)
VIEWS_MOVE    = tclsh $(BTBPF_ROOT)/tests/cases/views_bad.tcl -tolerance_ps $(VIEW_TOLERANCE_PS)

check-views-bad: THREADS = 4

check-views-bad:
	@mkdir -p $(VIEWS_BAD)
	$(VIEWS_MOVE) -times $(HANDOFF_DIR)/views_flat_slow.txt -port apb_pready -clock pclk -check 'output max' \
	    -output $(VIEWS_BAD)/views_flat_moved.txt > $(VIEWS_BAD)/make_views_bad.log 2>&1
	$(VIEWS_MOVE) -times $(HANDOFF_DIR)/views_flat_shift_slow.txt -port scan_en -clock clk -check setup \
	    -output $(VIEWS_BAD)/views_flat_shift_moved.txt >> $(VIEWS_BAD)/make_views_bad.log 2>&1
	$(call expect_failure,views_func_moved,cd $(VIEWS_BAD) && SIGNOFF_MODE=func HANDOFF_LIBERTY=$(HANDOFF_DIR)/btbpf_slow.lib \
	    FLAT_TIMES=$(VIEWS_BAD)/views_flat_moved.txt COMPARE_REPORT=$(VIEWS_BAD)/views_func_moved.rpt $(VIEWS_BAD_RUN),^handoff_compare: FAIL. apb_pready output max on pclk differs by)
	$(call expect_failure,views_shift_moved,cd $(VIEWS_BAD) && SIGNOFF_MODE=shift HANDOFF_LIBERTY=$(HANDOFF_DIR)/btbpf_shift_slow.lib \
	    FLAT_TIMES=$(VIEWS_BAD)/views_flat_shift_moved.txt COMPARE_REPORT=$(VIEWS_BAD)/views_shift_moved.rpt $(VIEWS_BAD_RUN),^handoff_compare: FAIL. scan_en setup on clk differs by)
	$(call expect_failure,views_absent,cd $(VIEWS_BAD) && SIGNOFF_MODE=shift HANDOFF_LIBERTY=$(HANDOFF_DIR)/btbpf_shift_slow.lib \
	    FLAT_TIMES=$(VIEWS_BAD)/absent.txt COMPARE_REPORT=$(VIEWS_BAD)/views_absent.rpt $(VIEWS_BAD_RUN),^handoff_compare: FAIL. cannot read the flat times)
	$(call expect_failure,views_func_as_shift,cd $(VIEWS_BAD) && SIGNOFF_MODE=shift HANDOFF_LIBERTY=$(HANDOFF_DIR)/btbpf_slow.lib \
	    FLAT_TIMES=$(HANDOFF_DIR)/views_flat_shift_slow.txt COMPARE_REPORT=$(VIEWS_BAD)/views_func_as_shift.rpt $(VIEWS_BAD_RUN),^handoff_compare: FAIL. the view btbpf_slow.lib gives no setup path at scan_en on clk)

# ------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------

# The project's own checks, run after the sign-off command on each grade's released layout,
# its redraw ECO. A missing target fails the run. The scan and four-state benches read that
# layout's netlist.
OWN_CHECKS    = own-checks four-state scan-shift four-state-netlist engine-proof
OWN_CHECKS_1G = own-checks scan-shift four-state-netlist
ECO_VERIFY    = CHECKED_DEF=$(ECO_DEF) VERIFY_ODB=$(ECO_ODB) VERIFY_PLACED=$(ECO_DEF) \
                VERIFY_NETLIST=$(BUILD)/verify/btbpf_eco.v
TRUNK_VERIFY  = CHECKED_DEF=$(TRUNK_DEF) VERIFY_ODB=$(TRUNK_ODB) VERIFY_PLACED=$(TRUNK_DEF) \
                VERIFY_NETLIST=$(BUILD)/verify/btbpf_trunk_eco.v
REDRAW_VERIFY = CHECKED_DEF=$(REDRAW_DEF) VERIFY_ODB=$(REDRAW_ODB) VERIFY_PLACED=$(REDRAW_DEF) \
                VERIFY_NETLIST=$(BUILD)/verify/btbpf_trunk_redraw.v

# Every stage is rebuilt from the RTL. Each grade (900 MHz, 1 GHz, short strip) is laid
# out by the flow and then by the landing and redraw ECOs on the clock trunks. The
# sign-off command runs on the 900 MHz flow layout, on the landing ECOs of the 1 GHz grade
# and the short strip, and on each grade's released layout, the redraw ECO, which it
# compares with the flow layout as a metal-only change; the own checks run on the three
# released layouts, each even when another fails.
# SIGNOFF_FLAGS = --record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
ECO_SIGNOFF_CONFIG    = $(BTBPF_ROOT)/signoff/btbpf_eco.toml
SIGNOFF_CONFIG_1G     = $(BTBPF_ROOT)/signoff/btbpf_1g.toml
ECO_SIGNOFF_CONFIG_1G = $(BTBPF_ROOT)/signoff/btbpf_1g_eco.toml
SIGNOFF_CONFIG_COMPACT = $(BTBPF_ROOT)/signoff/btbpf_compact.toml
ECO_SIGNOFF_CONFIG_COMPACT = $(BTBPF_ROOT)/signoff/btbpf_compact_eco.toml

signoff:
	rm -rf $(BUILD)/stamps $(BUILD)/rules $(BUILD)/synth $(BUILD)/synth_units $(BUILD)/orfs $(BUILD)/place \
	    $(FINAL_DIR) $(ECO_DIR) $(TRUNK_DIR) $(REDRAW_DIR) $(HANDOFF_DIR) $(BUILD_1G) $(BUILD_COMPACT)
	$(MAKE) --no-print-directory final eco trunk-redraw
	$(MAKE) --no-print-directory GRADE=1g final eco trunk-redraw
	$(MAKE) --no-print-directory GRADE=compact final eco trunk-redraw
	$(MAKE) --no-print-directory handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SIGNOFF_CONFIG_1G) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG_1G) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(SIGNOFF_CONFIG_COMPACT) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG_COMPACT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory eco-checks || status=1; \
	$(MAKE) -k --no-print-directory GRADE=1g eco-checks || status=1; \
	$(MAKE) -k --no-print-directory GRADE=compact eco-checks check || status=1; \
	$(MAKE) --no-print-directory compare-layouts || status=1; \
	exit $$status

eco-checks:
	$(MAKE) -k --no-print-directory $(if $(filter 900,$(GRADE)),$(OWN_CHECKS),$(OWN_CHECKS_1G)) $(REDRAW_VERIFY)

# Power and static drop of the workload at the slow corner, for chip integration.
power-ss:
	signoff run $(BTBPF_ROOT)/signoff/btbpf_ss.toml --only power,ir --out $(BUILD)/signoff_ss -j $(SIGNOFF_JOBS)

power-ss-eco:
	signoff run $(BTBPF_ROOT)/signoff/btbpf_eco_ss.toml --only power,ir --out $(BUILD)/signoff_eco_ss -j $(SIGNOFF_JOBS)

# The 1 GHz grade's sign-off measures power and drop at SS, and this run repeats them at TT.
power-tt-1g:
	signoff run $(BTBPF_ROOT)/signoff/btbpf_1g_tt.toml --only power,ir --out $(BUILD_1G)/signoff_tt -j $(SIGNOFF_JOBS)

# The same for the derivative, whose locked limits also fix the power corner at SS.
power-tt-compact:
	signoff run $(BTBPF_ROOT)/signoff/btbpf_compact_tt.toml --only power,ir --out $(BUILD_COMPACT)/signoff_tt -j $(SIGNOFF_JOBS)

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/rules $(BUILD)/synth $(BUILD)/synth_units $(BUILD)/orfs $(BUILD)/place \
	    $(FINAL_DIR) $(ECO_DIR) $(TRUNK_DIR) $(REDRAW_DIR) $(HANDOFF_DIR) $(BUILD_1G) $(BUILD_COMPACT)

-include $(BTBPF_ROOT)/tools/sim.mk
-include $(BTBPF_ROOT)/tools/verify.mk
include $(BTBPF_ROOT)/scripts/own_checks.mk
include $(BTBPF_ROOT)/scripts/pin_access.mk
include $(BTBPF_ROOT)/scripts/release.mk
