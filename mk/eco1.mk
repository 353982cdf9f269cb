# ----------------------------------------------------------------------------
# eco1.mk : ECO 1 on the released top, full-scale counts
# ----------------------------------------------------------------------------

ECO1          := $(BUILD)/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO1_TREES    := rtl tb tests sim

# The released RTL's file list, with the two new units ahead of the top.
ECO1_NEW_RTL  := rtl/dpd_clip_flag.sv rtl/dpd_clip_count.sv
ECO1_RTL      := $(patsubst rtl/dpd_top.sv,$(ECO1_NEW_RTL) rtl/dpd_top.sv,$(call files_of,dpd_top))
ECO1_FILES    := $(addprefix $(ECO1_SRC)/,$(ECO1_RTL))

ECO1_SYNTH    := $(BUILD)/dpd_top_eco1/synth
ECO1_NETLIST  := $(ECO1_SYNTH)/dpd_top.v

.PHONY: eco1-sources eco1-synth

eco1-sources: $(ECO1_SRC)/applied
eco1-synth:   $(ECO1_NETLIST) $(ECO1_SYNTH)/cells.txt

# ============================================================================
# Patched copy of the released sources
# ============================================================================
# The released trees are locked, so every change of the ECO is a patch that
# is applied here to a copy.
$(ECO1_SRC)/inputs.sha256: FORCE
	@$(call content_stamp,$@,$(ECO1_PATCHES) $(shell find $(ECO1_TREES) -type f | sort),)

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/tree
	mkdir -p $(ECO1_SRC)/tree
	cp -r $(ECO1_TREES) $(ECO1_SRC)/tree/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC)/tree -p1 --no-backup-if-mismatch -s < $$patch; done
	for tree in $(ECO1_TREES); do rm -rf $(ECO1_SRC)/$$tree; mv $(ECO1_SRC)/tree/$$tree $(ECO1_SRC)/$$tree; done
	rmdir $(ECO1_SRC)/tree
	touch $@

# ============================================================================
# Synthesis of the patched top
# ============================================================================
# The lanes are timed through their own view, so that the paths from the
# lane outputs to the counts are built for their clock. The bound below the
# clk_lane period leaves room for the wires from the taps to the counts.
ECO1_SYNTH_SDC  := $(TOP_SDC) flow/dpd_top_eco1/synth_bound.sdc
ECO1_SYNTH_LIBS  = $(SRAM_LIB) $(LANE_FINAL_DIR)/dpd_lane.SS.lib

$(ECO1_SYNTH)/inputs.sha256: $(ECO1_SRC)/applied $(LANE_FINAL_DIR)/dpd_lane.SS.lib FORCE
	@$(call content_stamp,$@,$(ECO1_FILES) $(ECO1_SYNTH_SDC) $(TOOL_FILES) $(LIBS) $(LEFS) $(ECO1_SYNTH_LIBS) $(SRAM_LEF),$(TOOL_VERSIONS) $(DONT_USE_TOP) $(KEEP_CELLS_TOP) $(THREADS))

$(ECO1_NETLIST) $(ECO1_SYNTH)/usage.txt &: $(ECO1_SYNTH)/inputs.sha256
	$(call synthesize,dpd_top,$(ECO1_SYNTH),$(ECO1_FILES),$(ECO1_SYNTH_SDC),,$(ECO1_SYNTH_LIBS),,$(DONT_USE_TOP),$(KEEP_CELLS_TOP))

$(ECO1_SYNTH)/cells.txt: $(ECO1_SYNTH)/usage.txt
	$(call count_cells,$<,$@)

# ============================================================================
# Layout of the ECO
# ============================================================================
# The stages start from the released top's final database (mk/eco1_place.mk,
# mk/eco1_route.mk) and end here.
ECO1_LAYOUT := $(BUILD)/dpd_top_eco1
ECO1_FINAL  := $(ECO1_LAYOUT)/final/dpd_top

.PHONY: backend-eco1

backend-eco1: $(ECO1_FINAL).def $(ECO1_FINAL).gds

# ============================================================================
# Sign-off of the ECO'd top
# ============================================================================
# The released top signs off first, since the ECO's frozen check compares
# with its final layout.
.PHONY: signoff-eco1 signoff-scripts-eco1 reports-eco1 scan-sim-top-eco1 xsim-top-eco1

SIGNOFF_ECO1_OUT := $(BUILD)/so_top_eco1_full

signoff-eco1: backend-eco1 eco1-sources | signoff-top
	signoff run signoff/dpd_top_eco1.toml --out $(SIGNOFF_ECO1_OUT) $(SIGNOFF_FLAGS)

signoff-scripts-eco1: | signoff-eco1
	$(MAKE) -k reports-eco1 scan-sim-top-eco1 xsim-top-eco1

# The project's reports on the ECO'd top, with the released lane. The cell
# breakdown by stage belongs to the released flow and is not repeated.
ECO1_REPORTS     := $(BUILD)/reports_eco1
ECO1_REPORT_RUNS := runs/reports/eco1
eco1_report_settings = REPORTS=$(ECO1_REPORTS) REPORT_RUNS=$(ECO1_REPORT_RUNS) \
  REPORT_TOP=$(ECO1_FINAL) REPORT_TOP_SIGNOFF=$(SIGNOFF_ECO1_OUT)/report.json

reports-eco1:
	status=0; for target in $(filter-out report-cells,$(REPORT_TARGETS)); do \
	  $(MAKE) --no-print-directory $$target $(eco1_report_settings) || status=1; done; exit $$status

scan-sim-top-eco1:
	$(MAKE) --no-print-directory scan-sim-top SCAN_BUILD=$(BUILD)/scansim_eco1 SCAN_TOP_NETLIST=$(ECO1_FINAL).v

# Four-state runs of the patched RTL, its netlist and the ECO'd final netlist
ECO1_XSIM_RTL := $(ECO1_FILES) $(addprefix $(ECO1_SRC)/,$(sort $(wildcard sim/*.sv)))

xsim-top-eco1: eco1-sources
	$(MAKE) --no-print-directory xsim-top SCAN_BUILD=$(BUILD)/scansim_eco1 \
	  XSIM_RTL='$(ECO1_XSIM_RTL)' TOP_NETLIST=$(ECO1_NETLIST) SCAN_TOP_NETLIST=$(ECO1_FINAL).v \
	  XSIM_BENCH=$(ECO1_SRC)/tests/xsim/dpd_top_xsim_tb.sv

# ============================================================================
# Checks in CI
# ============================================================================
# The lock, the design description and the bench on the patched copy, and
# the patched unit bench of the AHB slave.
.PHONY: ci-function-eco1 test-ahb-eco1

ci-function-eco1: eco1-sources
	signoff run signoff/dpd_top_eco1.toml --only lock,design,bench

ECO1_AHB       := $(CURDIR)/$(ECO1)/ahb
ECO1_AHB_MAKE  := $(MAKE) --no-print-directory -C $(ECO1_SRC) -f $(CURDIR)/mk/ahb.mk AHB_BUILD=$(ECO1_AHB) \
  AHB_REGS_SOURCES='rtl/dpd_pkg.sv rtl/dpd_ahb_regs.sv rtl/dpd_ahb_front.sv rtl/dpd_regs.sv rtl/dpd_clip_count.sv'

test-ahb-eco1: eco1-sources
	$(ECO1_AHB_MAKE) lint-ahb
	$(ECO1_AHB_MAKE) -j 2 $(addprefix $(ECO1_AHB)/,tb_sram tb_clock_root tb_ahb_regs)
	for bench in tb_sram tb_clock_root tb_ahb_regs; do timeout 60 $(ECO1_AHB)/$$bench; done

CI_TESTS += test-ahb-eco1

# ============================================================================
# Picture of the ECO'd top
# ============================================================================
.PHONY: picture-eco1

picture-eco1: $(ECO1_FINAL).def
	mkdir -p $(PICTURES) doc/images
	$(call draw,$<,$(PICTURES)/dpd_top_eco1_route.png,2400,$(TOP_LANE_DIR)/dpd_lane.lef,)
	$(call draw,$<,doc/images/dpd_top_eco1_route.png,760,$(TOP_LANE_DIR)/dpd_lane.lef,)
