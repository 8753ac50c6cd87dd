# ============================================================
# pin_access.mk : chip-level routing trial of the abstract
# ============================================================

.PHONY: pin-access pin-access-bad orientation orientation-bad

# The trial reads an abstract and a rules file that the hand-off left, and never rebuilds
# them. A derivative points both at its own.
PIN_ACCESS_LEF     = $(HANDOFF_DIR)/btbpf.lef
PIN_ACCESS_RULES   = $(RULES)
PIN_ACCESS_DIR     = $(HANDOFF_DIR)/pin_access
PIN_ACCESS_THREADS = 4

# The margin in um around the block is about seven global routing cells of 0.57 um, so
# every chip pin lies in cells of its own outside the outline and each wire to a block pin
# stays a few microns long. The trial moves the block up to 1 um further in, to put its
# pins and reserved tracks on the chip's tracks.
PIN_ACCESS_MARGIN  = 4.0

PIN_ACCESS_RUN = TECH_LEF=$(TECH_LEF) TRACKS_TCL=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
                 NET_LAYERS_TCL=$(NET_LAYERS_TCL) MARGIN=$(PIN_ACCESS_MARGIN) \
                 $(LAYOUT_RUN) $(BTBPF_ROOT)/scripts/pin_access.tcl

# $(1) folder, $(2) abstract
pin_access_env = ABSTRACT_LEF=$(2) RULES_TCL=$(PIN_ACCESS_RULES) REPORT=$(1)/pin_access.rpt ROUTED_DEF=$(1)/chip.def

pin-access pin-access-bad: THREADS = $(PIN_ACCESS_THREADS)

pin-access:
	@mkdir -p $(PIN_ACCESS_DIR)
	cd $(PIN_ACCESS_DIR) && $(call pin_access_env,$(PIN_ACCESS_DIR),$(PIN_ACCESS_LEF)) $(PIN_ACCESS_RUN) 2>&1 \
	    | tee $(PIN_ACCESS_DIR)/pin_access.log

# Each abstract below is the trial's abstract with one fault, and the trial must fail on it.
# The window case covers the pin named below with an obstruction.
PIN_ACCESS_BAD     = $(BAD_DIR)/pin_access
PIN_ACCESS_BAD_PIN = miss_valid

# The trial places both strips at (4.080 4.032), and the origin case moves the block 0.008 um
# east of that, off the M5 and M7 tracks.
PIN_ACCESS_BAD_ORIGIN = 4.088 4.032

pin-access-bad:
	@mkdir -p $(PIN_ACCESS_BAD)/absent $(PIN_ACCESS_BAD)/unparsed $(PIN_ACCESS_BAD)/window $(PIN_ACCESS_BAD)/group \
	    $(PIN_ACCESS_BAD)/origin
	tclsh $(BTBPF_ROOT)/tests/cases/pin_access_bad.tcl -lef $(PIN_ACCESS_LEF) -rules $(PIN_ACCESS_RULES) \
	    -pin $(PIN_ACCESS_BAD_PIN) -output $(PIN_ACCESS_BAD) > $(PIN_ACCESS_BAD)/make_pin_access_bad.log 2>&1
	$(call expect_failure,pin_access_absent,cd $(PIN_ACCESS_BAD)/absent && \
	    $(call pin_access_env,$(PIN_ACCESS_BAD)/absent,$(PIN_ACCESS_BAD)/absent.lef) $(PIN_ACCESS_RUN),cannot read)
	$(call expect_failure,pin_access_unparsed,cd $(PIN_ACCESS_BAD)/unparsed && \
	    $(call pin_access_env,$(PIN_ACCESS_BAD)/unparsed,$(PIN_ACCESS_BAD)/abstract_unparsed.lef) $(PIN_ACCESS_RUN),not read)
	$(call expect_failure,pin_access_window,cd $(PIN_ACCESS_BAD)/window && \
	    $(call pin_access_env,$(PIN_ACCESS_BAD)/window,$(PIN_ACCESS_BAD)/abstract_window.lef) $(PIN_ACCESS_RUN),^fault: net $(PIN_ACCESS_BAD_PIN) has wire over an obstruction of the block)
	$(call expect_failure,pin_access_group,cd $(PIN_ACCESS_BAD)/group && \
	    $(call pin_access_env,$(PIN_ACCESS_BAD)/group,$(PIN_ACCESS_BAD)/abstract_group.lef) $(PIN_ACCESS_RUN),^fault: crossing net .* of group 1 has wire over an obstruction of the block on M7)
	$(call expect_failure,pin_access_origin,cd $(PIN_ACCESS_BAD)/origin && ORIGIN="$(PIN_ACCESS_BAD_ORIGIN)" \
	    $(call pin_access_env,$(PIN_ACCESS_BAD)/origin,$(PIN_ACCESS_LEF)) $(PIN_ACCESS_RUN),^fault: .* lie off the chip.s tracks: .* M5 pins 0.008 um off)

# ------------------------------------------------------------
# Orientations
# ------------------------------------------------------------

# The abstract on the kit's tracks from the chip origin in R0, MY, MX and R180. The check
# fails when R0 leaves a pin or reserved track off the tracks, a group short of whole
# tracks or a strap on the other net.
ORIENTATION_LEF    = $(HANDOFF_DIR)/btbpf.lef
ORIENTATION_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
ORIENTATION_RUN    = tclsh $(BTBPF_ROOT)/scripts/orientation.tcl -tech $(TECH_LEF) -tracks $(ORIENTATION_TRACKS)

orientation:
	$(ORIENTATION_RUN) -lef $(ORIENTATION_LEF) -rules $(PIN_ACCESS_RULES) -report $(HANDOFF_DIR)/orientation.rpt

# The offset case moves every reserved track 0.008 um east, off the chip's M7 tracks.
ORIENTATION_BAD = $(BAD_DIR)/orientation

orientation-bad:
	@mkdir -p $(ORIENTATION_BAD)
	sed '0,/^ *LAYER M5 ;$$/s//&\n        POLYGON  0 0 0.024 0 0.024 0.084 ;/' $(ORIENTATION_LEF) > $(ORIENTATION_BAD)/abstract_unparsed.lef
	sed 's/^set rules_track_offset .*/set rules_track_offset    0.040/' $(PIN_ACCESS_RULES) > $(ORIENTATION_BAD)/rules_offset.tcl
	$(call expect_failure,orientation_absent,$(ORIENTATION_RUN) -lef $(ORIENTATION_BAD)/absent.lef \
	    -rules $(PIN_ACCESS_RULES) -report $(ORIENTATION_BAD)/absent.rpt,cannot read)
	$(call expect_failure,orientation_unparsed,$(ORIENTATION_RUN) -lef $(ORIENTATION_BAD)/abstract_unparsed.lef \
	    -rules $(PIN_ACCESS_RULES) -report $(ORIENTATION_BAD)/unparsed.rpt,not understood: POLYGON)
	$(call expect_failure,orientation_offset,$(ORIENTATION_RUN) -lef $(ORIENTATION_LEF) \
	    -rules $(ORIENTATION_BAD)/rules_offset.tcl -report $(ORIENTATION_BAD)/offset.rpt,^orientation: FAIL. R0 puts .* on the chip.s tracks)
