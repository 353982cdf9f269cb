# ----------------------------------------------------------------------------
# eco2_apply.mk : ECO 2 change lists and their connections on release 1.3
# ----------------------------------------------------------------------------

ECO2_LANE_APPLY := $(BUILD)/dpd_lane_eco2/apply/dpd_lane
ECO2_TOP_APPLY  := $(BUILD)/dpd_top_eco2/apply/dpd_top
ECO2_LANE_FLOW  := flow/dpd_lane_eco2
ECO2_TOP_FLOW   := flow/dpd_top_eco2
ECO2_CHANGE_TOOL := flow/eco2/changes.py flow/eco2/netlist.py
ECO2_APPLY_TOOL  := flow/eco2/apply.tcl

.PHONY: eco2-apply eco2-changes test-eco2-start

eco2-apply: $(ECO2_LANE_APPLY).def $(ECO2_TOP_APPLY).def

# ============================================================================
# Start of each level
# ============================================================================
# The change lists name nets of the release 1.3 layouts as they were rebuilt
# when the lists were written. A start that differs stops the stage before
# any connection is made, since its nets may carry other names.
# $(call eco2_start,CHECKSUMS)
eco2_start = sha256sum --check --strict --quiet $1 \
  || { echo "the start differs from $1: the base does not rebuild as it did when the change list was written"; exit 1; }

# $(call eco2_changes,LEVEL,FINAL,OUTPUT,COMMITTED) writes the change list
# again from the start and compares it with the committed one.
define eco2_changes
	mkdir -p $(dir $3)
	cd flow/eco2 && $(PYTHON) changes.py $1 $(CURDIR)/$2.v $(CURDIR)/$2.def $(CURDIR)/$3
	diff $4 $3 > $3.diff || { head -n 20 $3.diff; echo "the change list written from the start differs from $4"; exit 1; }
endef

# ============================================================================
# Lane
# ============================================================================
$(ECO2_LANE_APPLY).inputs.sha256: $(LANE_FINAL).def FORCE
	@$(call content_stamp,$@,$(LANE_FINAL).def $(LANE_FINAL).v $(ECO2_LANE_FLOW)/start.sha256 $(ECO2_LANE_FLOW)/changes.tsv \
	  $(ECO2_CHANGE_TOOL) $(ECO2_APPLY_TOOL) flow/dpd_lane/setup.tcl $(LANE_LAYOUT_LIBRARY),$(LAYOUT_VERSION))

$(ECO2_LANE_APPLY).odb $(ECO2_LANE_APPLY).def $(ECO2_LANE_APPLY).nets $(ECO2_LANE_APPLY).cells &: $(ECO2_LANE_APPLY).inputs.sha256
	$(call eco2_start,$(ECO2_LANE_FLOW)/start.sha256)
	$(call eco2_changes,lane,$(LANE_FINAL),$(ECO2_LANE_APPLY).changes.tsv,$(ECO2_LANE_FLOW)/changes.tsv)
	$(call run_layout,$(ECO2_APPLY_TOOL),$(ECO2_LANE_APPLY).log,ECO_SETUP=flow/dpd_lane/setup.tcl \
	  ECO_START=$(LANE_FINAL) ECO_CHANGES=$(ECO2_LANE_FLOW)/changes.tsv ECO_OUTPUT=$(ECO2_LANE_APPLY))
	grep '^applied' $(ECO2_LANE_APPLY).log

# ============================================================================
# Top
# ============================================================================
# The top's start holds the release 1.3 lane, so its views are in the
# checksums too.
$(ECO2_TOP_APPLY).inputs.sha256: $(TOP_FINAL).def FORCE
	@$(call content_stamp,$@,$(TOP_FINAL).def $(TOP_FINAL).v $(ECO2_TOP_FLOW)/start.sha256 $(ECO2_TOP_FLOW)/changes.tsv \
	  $(ECO2_CHANGE_TOOL) $(ECO2_APPLY_TOOL) flow/dpd_top/setup.tcl $(LANE_FINAL).lef,$(LAYOUT_VERSION))

$(ECO2_TOP_APPLY).odb $(ECO2_TOP_APPLY).def $(ECO2_TOP_APPLY).nets $(ECO2_TOP_APPLY).cells &: $(ECO2_TOP_APPLY).inputs.sha256
	$(call eco2_start,$(ECO2_TOP_FLOW)/start.sha256)
	$(call eco2_changes,top,$(TOP_FINAL),$(ECO2_TOP_APPLY).changes.tsv,$(ECO2_TOP_FLOW)/changes.tsv)
	$(call run_layout,$(ECO2_APPLY_TOOL),$(ECO2_TOP_APPLY).log,ECO_SETUP=flow/dpd_top/setup.tcl LANE_VIEWS=$(LANE_FINAL_DIR) \
	  ECO_START=$(TOP_FINAL) ECO_CHANGES=$(ECO2_TOP_FLOW)/changes.tsv ECO_OUTPUT=$(ECO2_TOP_APPLY))
	grep '^applied' $(ECO2_TOP_APPLY).log

# ============================================================================
# Change lists and checksums, written again by hand
# ============================================================================
# Run on a rebuild of the release 1.3 commit only: the outputs are the
# committed files that the stages compare with.
ECO2_LANE_START_FILES = $(LANE_FINAL).def $(LANE_FINAL).v
ECO2_TOP_START_FILES  = $(TOP_FINAL).def $(TOP_FINAL).v $(LANE_FINAL).lef $(foreach corner,SS TT FF,$(LANE_FINAL).$(corner).lib)

eco2-changes:
	cd flow/eco2 && $(PYTHON) changes.py lane $(CURDIR)/$(LANE_FINAL).v $(CURDIR)/$(LANE_FINAL).def $(CURDIR)/$(ECO2_LANE_FLOW)/changes.tsv
	cd flow/eco2 && $(PYTHON) changes.py top $(CURDIR)/$(TOP_FINAL).v $(CURDIR)/$(TOP_FINAL).def $(CURDIR)/$(ECO2_TOP_FLOW)/changes.tsv
	sha256sum $(ECO2_LANE_START_FILES) > $(ECO2_LANE_FLOW)/start.sha256
	sha256sum $(ECO2_TOP_START_FILES) > $(ECO2_TOP_FLOW)/start.sha256

# ============================================================================
# Tests of the stage's own checks
# ============================================================================
# A start with one changed byte must stop the stage, and a lane tree that
# takes the sign from the wrong bit must fail the check of every value.
ECO2_START_TEST := $(BUILD)/tests/eco2_start

.PHONY: test-eco2-changes

test-eco2-start:
	rm -rf $(ECO2_START_TEST)
	mkdir -p $(ECO2_START_TEST)
	cp $(ECO2_LANE_FLOW)/changes.tsv $(ECO2_START_TEST)/start.def
	cd $(ECO2_START_TEST) && sha256sum start.def > start.sha256 && $(call eco2_start,start.sha256)
	sed -i '4s/_00034_/_00035_/' $(ECO2_START_TEST)/start.def
	cd $(ECO2_START_TEST) && if ( $(call eco2_start,start.sha256) ); then echo "a changed start passed the check"; exit 1; fi
	@echo "test-eco2-start: a changed start stops the stage"

test-eco2-changes:
	$(PYTHON) tests/eco2/test_changes.py

CI_TESTS += test-eco2-start test-eco2-changes
