# ----------------------------------------------------------------------------
# Makefile : synthesis, equivalence, early sign-off and CI
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS   += --no-builtin-rules

BUILD       := build
THREADS     := 8
PYTHON      := python3
FLOW_HOME   ?= /opt/orfs/flow

empty       :=
space       := $(empty) $(empty)
comma       := ,

.PHONY: FORCE
FORCE:

# ============================================================================
# Kit views, slow corner
# ============================================================================
KIT_LIB     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LEF     := $(FLOW_HOME)/platforms/asap7/lef
VTS         := RVT LVT SLVT

LIBS := $(foreach vt,$(VTS), \
          $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
          $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
          $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
          $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
          $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
        $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
        $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
        $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

SRAM_LIB    := $(KIT_LIB)/fakeram_256x64.lib
SRAM_LEF    := $(KIT_LEF)/fakeram_256x64.lef

# The platform's own bars, then every flop that has no scan twin: the scan
# swap after the floorplan turns DFFHQN* into SDFHx1, and nothing else.
DONT_USE_KIT   := *x1p*_ASAP7* *xp*_ASAP7* SDF*
DONT_USE_FLOPS := DFFHQx4_* DFFLQx4_*
DONT_USE_LANE  := $(DONT_USE_KIT) $(DONT_USE_FLOPS) DFFASRHQN*
# The reset synchronisers at the root keep their asynchronous set-reset flop.
DONT_USE_TOP   := $(DONT_USE_KIT) $(DONT_USE_FLOPS)

# The clock muxes are built from named cells, which stay as placed.
KEEP_CELLS_TOP := *.u_select_inv *.u_mux

# ============================================================================
# Sources
# ============================================================================
# The designs' own file lists once they exist, the RTL folder until then.
RTL_GLOB    := rtl/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
files_of     = $(if $(wildcard designs/$1.json),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$1.json),$(RTL_GLOB))

# BRANCHES=N runs a trial with a copy of the package in the build folder.
BRANCHES    ?=
TRIAL       := $(if $(BRANCHES),/branches$(BRANCHES))
trial_files  = $(if $(BRANCHES),$(patsubst rtl/dpd_pkg.sv,$2/dpd_pkg.sv,$1),$1)

# ============================================================================
# Levels
# ============================================================================
LANE_SYNTH   := $(BUILD)/dpd_lane/synth$(TRIAL)
LANE_NETLIST := $(LANE_SYNTH)/dpd_lane.v
LANE_FILES   := $(call trial_files,$(call files_of,dpd_lane),$(LANE_SYNTH))
LANE_SDC     := flow/constraints/dpd_lane.func.sdc
LANE_CLOCKS  := clk_lane clk_div2

TOP_SYNTH    := $(BUILD)/dpd_top/synth$(TRIAL)
TOP_NETLIST  := $(TOP_SYNTH)/dpd_top.v
TOP_FILES    := $(call trial_files,$(call files_of,dpd_top),$(TOP_SYNTH))
TOP_SDC      := flow/constraints/dpd_top.func.sdc

# The top is synthesized with the lanes timed through their slow-corner view,
# so that the paths from the lane outputs to the full-scale counts are built
# for their clock, and with a bound on those paths that synthesis alone
# reads. The view is the final lane's in make signoff and the placed lane's
# in CI, which does not route the lane.
TOP_SYNTH_SDC      := $(TOP_SDC) flow/constraints/dpd_top.synth.sdc
TOP_SYNTH_LANE_LIB ?= $(BUILD)/dpd_lane/final/dpd_lane.SS.lib

EQUIV        := $(BUILD)/eq

include tools/tools.mk

# ECO 2's includes build it on release 1.3's layouts, which this RTL no longer
# rebuilds, so they stay out of the build. They run at commit c91313b.
include $(filter-out mk/eco2%.mk,$(wildcard mk/*.mk))

# Set by the layout's own include: the placed lane (netlist and layout) and
# the targets that CI runs through global placement and the floorplan check.
LANE_PLACED_NETLIST ?=
LANE_EARLY_LAYOUT   ?= $(LANE_NETLIST)
TOP_EARLY_LAYOUT    ?= $(TOP_NETLIST)
CI_LAYOUT_TARGETS   ?=
CI_TESTS            ?=

# ============================================================================
# Content stamps
# ============================================================================
# $(call content_stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the
# contents of INPUTS or the SETTINGS words change, so a stage is redone for
# new content and never for a new date alone.
content_stamp = mkdir -p $(dir $1) && { printf '%s\n' $(foreach word,$3,'$(word)'); sha256sum $2; } > $1.new && if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi

TRIAL_PACKAGES := $(if $(BRANCHES),$(LANE_SYNTH)/dpd_pkg.sv $(TOP_SYNTH)/dpd_pkg.sv)

$(TRIAL_PACKAGES): rtl/dpd_pkg.sv FORCE
	mkdir -p $(@D)
	sed -E 's/(localparam int BRANCHES *= *)[0-9]+/\1$(BRANCHES)/' $< > $@.new
	grep -q 'BRANCHES *= *$(BRANCHES);' $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Synthesis
# ============================================================================
.PHONY: synth-lane synth-top

synth-lane: $(LANE_NETLIST) $(LANE_SYNTH)/cells.txt
synth-top:  $(TOP_NETLIST) $(TOP_SYNTH)/cells.txt

$(LANE_SYNTH)/inputs.sha256: $(filter $(LANE_SYNTH)/%,$(LANE_FILES)) FORCE
	@$(call content_stamp,$@,$(LANE_FILES) $(LANE_SDC) $(TOOL_FILES) $(LIBS) $(LEFS),$(TOOL_VERSIONS) $(DONT_USE_LANE) $(THREADS))

$(LANE_NETLIST) $(LANE_SYNTH)/usage.txt &: $(LANE_SYNTH)/inputs.sha256
	$(call synthesize,dpd_lane,$(LANE_SYNTH),$(LANE_FILES),$(LANE_SDC),,,,$(DONT_USE_LANE),)

$(TOP_SYNTH)/inputs.sha256: $(filter $(TOP_SYNTH)/%,$(TOP_FILES)) $(TOP_SYNTH_LANE_LIB) FORCE
	@$(call content_stamp,$@,$(TOP_FILES) $(TOP_SYNTH_SDC) $(TOOL_FILES) $(LIBS) $(LEFS) $(SRAM_LIB) $(SRAM_LEF) $(TOP_SYNTH_LANE_LIB),$(TOOL_VERSIONS) $(DONT_USE_TOP) $(KEEP_CELLS_TOP) $(THREADS))

$(TOP_NETLIST) $(TOP_SYNTH)/usage.txt &: $(TOP_SYNTH)/inputs.sha256
	$(call synthesize,dpd_top,$(TOP_SYNTH),$(TOP_FILES),$(TOP_SYNTH_SDC),,$(SRAM_LIB) $(TOP_SYNTH_LANE_LIB),,$(DONT_USE_TOP),$(KEEP_CELLS_TOP))

$(LANE_SYNTH)/cells.txt $(TOP_SYNTH)/cells.txt: %/cells.txt: %/usage.txt
	$(call count_cells,$<,$@)

# ============================================================================
# Equivalence
# ============================================================================
.PHONY: equiv-lane equiv-lane-placed

equiv-lane: $(EQUIV)/dpd_lane.synth.pass
equiv-lane-placed: $(EQUIV)/dpd_lane.placed.pass

$(EQUIV)/dpd_lane.synth.sha256: $(LANE_NETLIST) FORCE
	@$(call content_stamp,$@,$(LANE_NETLIST) $(LANE_FILES) $(TOOL_FILES) $(LIBS),$(TOOL_VERSIONS) $(LANE_CLOCKS))

$(EQUIV)/dpd_lane.synth.pass: $(EQUIV)/dpd_lane.synth.sha256
	$(call prove_equivalence,dpd_lane,$(EQUIV)/dpd_lane.synth,$(LANE_FILES),$(LANE_NETLIST),$(LANE_SYNTH)/stages,$(LANE_CLOCKS),,,)
	touch $@

# The placed lane holds scan flops and stitched chains: shift is held off,
# and the chain outputs, which the RTL ties low, are left out of both sides.
$(EQUIV)/dpd_lane.placed.sha256: $(LANE_PLACED_NETLIST) $(LANE_NETLIST) FORCE
	@test -n '$(LANE_PLACED_NETLIST)' || { echo 'no placed lane netlist is named (LANE_PLACED_NETLIST)'; exit 1; }
	@$(call content_stamp,$@,$(LANE_PLACED_NETLIST) $(LANE_NETLIST) $(LANE_FILES) $(TOOL_FILES) $(LIBS),$(TOOL_VERSIONS) $(LANE_CLOCKS))

$(EQUIV)/dpd_lane.placed.pass: $(EQUIV)/dpd_lane.placed.sha256
	$(call prove_equivalence,dpd_lane,$(EQUIV)/dpd_lane.placed,$(LANE_FILES),$(LANE_PLACED_NETLIST),$(LANE_SYNTH)/stages,$(LANE_CLOCKS),scan_en=0,scan_out,)
	touch $@

# ============================================================================
# Early sign-off: constraints and taps before routing
# ============================================================================
.PHONY: early-lane early-top

early-lane: $(LANE_EARLY_LAYOUT)
	signoff run signoff/dpd_lane.toml --early $<

early-top: $(TOP_EARLY_LAYOUT) $(LANE_VIEWS)
	signoff run signoff/dpd_top.toml --early $(TOP_EARLY_LAYOUT) -D lane_views=$(patsubst %/,%,$(dir $(LANE_PLACED)))

# ============================================================================
# Cell counts at both memory depths
# ============================================================================
.PHONY: branch-trial

branch-trial:
	$(MAKE) synth-lane synth-top BRANCHES=2
	$(MAKE) synth-lane synth-top BRANCHES=3

# ============================================================================
# CI
# ============================================================================
.PHONY: ci ci-checks ci-function ci-function-lane ci-function-top ci-layout ci-tests

CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage

# Every part runs under make -k, so one run reports all that fails.
# CI places the lane without routing it, so the top is synthesized against
# the placed lane's view there.
ci:
	$(MAKE) -k ci-checks TOP_SYNTH_LANE_LIB=$(LANE_PLACED).SS.lib

ci-checks: ci-function ci-layout equiv-lane-placed early-lane early-top ci-tests

ci-function: ci-function-lane ci-function-top

ci-function-lane:
	signoff run signoff/dpd_lane.toml --only $(CI_FUNCTION_CHECKS)

ci-function-top:
	signoff run signoff/dpd_top.toml --only $(CI_FUNCTION_CHECKS)

ci-layout: $(CI_LAYOUT_TARGETS)
	@test -n '$(CI_LAYOUT_TARGETS)' || { echo 'no layout targets are named for CI (CI_LAYOUT_TARGETS)'; exit 1; }

CI_TESTS += test-lane test-model test-learning

ci-tests: $(CI_TESTS)
	@test -n '$(CI_TESTS)' || { echo 'no unit tests are named in mk/*.mk (CI_TESTS)'; exit 1; }

# ============================================================================
# Sign-off of every level from a clean checkout
# ============================================================================
# Each level's whole run writes where the top's check 'levels' and the
# reports read it. The lane runs first, since the top's run needs its pass.
.PHONY: signoff signoff-lane signoff-top signoff-scripts

SIGNOFF_LANE_OUT := $(BUILD)/so_lane_full
SIGNOFF_TOP_OUT  := $(BUILD)/so_top_full
SIGNOFF_FLAGS    ?=

signoff: signoff-lane signoff-top signoff-scripts

signoff-lane: backend-lane
	signoff run signoff/dpd_lane.toml --out $(SIGNOFF_LANE_OUT) $(SIGNOFF_FLAGS)

signoff-top: backend-top | signoff-lane
	signoff run signoff/dpd_top.toml --out $(SIGNOFF_TOP_OUT) $(SIGNOFF_FLAGS)

signoff-scripts: | signoff-top
	$(MAKE) -k reports scan-sim-lane scan-sim-top xsim-top
