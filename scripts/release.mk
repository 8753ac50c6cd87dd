# ============================================================
# release.mk : released layouts against their digests
# ============================================================

.PHONY: layout-digests compare-layouts compare-layouts-bad

# The layouts of release 1.7 were first built in run 043, whose digests are kept: for each
# grade the flow layout, the landing ECO and the redraw ECO, the released layout.
RELEASED_LAYOUTS = final eco trunk_redraw 1g/final 1g/eco 1g/trunk_redraw compact/final compact/eco compact/trunk_redraw
LAYOUT_DIGESTS   = $(BTBPF_ROOT)/runs/043_layout_digests.txt
LAYOUT_DIGEST    = $(PYTHON) $(BTBPF_ROOT)/scripts/layout_digests.py

# Written once, from the build of run 043: make layout-digests DIGEST_ROOT=that build
DIGEST_ROOT   ?= $(BUILD)
DIGEST_SOURCE ?= the build of run 043

layout-digests:
	$(LAYOUT_DIGEST) --root $(DIGEST_ROOT) --layouts $(RELEASED_LAYOUTS) --write $(LAYOUT_DIGESTS) \
	    --source "$(DIGEST_SOURCE)"

compare-layouts:
	@mkdir -p $(BUILD)/release
	$(LAYOUT_DIGEST) --root $(BUILD) --layouts $(RELEASED_LAYOUTS) --compare $(LAYOUT_DIGESTS) 2>&1 \
	    | tee $(BUILD)/release/compare_layouts.log

# Copies of release 1.0's layout: new time stamps alone must compare equal, a moved
# coordinate, a changed DEF byte and a missing file must not.
LAYOUT_BAD = $(BAD_DIR)/layouts

compare-layouts-bad:
	@mkdir -p $(LAYOUT_BAD)
	$(PYTHON) $(BTBPF_ROOT)/tests/cases/layout_digests_bad.py --layout $(BUILD)/final --output $(LAYOUT_BAD)
	grep '  final/btbpf' $(LAYOUT_DIGESTS) > $(LAYOUT_BAD)/digests.txt
	$(LAYOUT_DIGEST) --root $(LAYOUT_BAD)/restamped --layouts final --compare $(LAYOUT_BAD)/digests.txt
	$(call expect_failure,layouts_shape_moved,$(LAYOUT_DIGEST) --root $(LAYOUT_BAD)/shape_moved --layouts final \
	    --compare $(LAYOUT_BAD)/digests.txt,^difference: final/btbpf.gds digest)
	$(call expect_failure,layouts_def_changed,$(LAYOUT_DIGEST) --root $(LAYOUT_BAD)/def_changed --layouts final \
	    --compare $(LAYOUT_BAD)/digests.txt,^difference: final/btbpf.def digest)
	$(call expect_failure,layouts_absent,$(LAYOUT_DIGEST) --root $(LAYOUT_BAD)/absent --layouts final \
	    --compare $(LAYOUT_BAD)/digests.txt,cannot read)
