# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of both levels and their read-back
# ----------------------------------------------------------------------------

# The final databases of both levels, with the lane's own views beside its
# database. Either can point at a copy.
HANDOFF_TOP_FINAL  ?= $(BUILD)/dpd_top/final/dpd_top
HANDOFF_LANE_FINAL ?= $(BUILD)/dpd_lane/final/dpd_lane

HANDOFF           := $(BUILD)/handoff
HANDOFF_WORK      := $(HANDOFF)/work
HANDOFF_TOP       := $(HANDOFF)/dpd_top/dpd_top
HANDOFF_LANE      := $(HANDOFF)/dpd_lane/dpd_lane
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift
HANDOFF_THREADS   := 4
HANDOFF_SDC_PROCS := /opt/signoff/sdc.tcl

HANDOFF_KIT_LIBS  = $(subst _SS_,_CORNER_,$(LIBS)) $(SRAM_LIB)
HANDOFF_KIT_VIEWS = $(foreach corner,$(HANDOFF_CORNERS),$(subst CORNER,$(corner),$(HANDOFF_KIT_LIBS)))
HANDOFF_TECH_LEF  = $(filter $(KIT_LEF)/asap7_tech_%,$(LEFS))

handoff_timer = sta -no_splash -exit -threads $(HANDOFF_THREADS)

.PHONY: handoff handoff-lane handoff-top handoff-check handoff-timing test-handoff-check

handoff: handoff-lane handoff-top
	@ls -l $(HANDOFF)/dpd_lane $(HANDOFF)/dpd_top

# ============================================================================
# Views taken as the layout wrote them
# ============================================================================
# The lane's LEF and Liberty come from its own views step, one corner a
# session, and the GDS of both levels from their stream steps.
HANDOFF_LANE_COPIES := gds lef v $(foreach corner,$(HANDOFF_CORNERS),$(corner).lib $(corner).spef)
HANDOFF_TOP_COPIES  := gds v $(foreach corner,$(HANDOFF_CORNERS),$(corner).spef)

$(addprefix $(HANDOFF_LANE).,$(HANDOFF_LANE_COPIES)): $(HANDOFF_LANE).%: $(HANDOFF_LANE_FINAL).%
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_TOP).,$(HANDOFF_TOP_COPIES)): $(HANDOFF_TOP).%: $(HANDOFF_TOP_FINAL).%
	mkdir -p $(@D)
	cp $< $@

# ============================================================================
# Top abstract and timing views
# ============================================================================
# Each corner's view comes from a session with that corner alone, with the
# lanes through their own view of the same corner.
HANDOFF_TOP_VIEW_INPUTS = $(HANDOFF_TOP_FINAL).odb $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_FINAL).$(corner).spef $(HANDOFF_LANE).$(corner).lib)

# $(call handoff_top_view,CORNER)
handoff_top_view = $(call run_layout,flow/dpd_top/views.tcl,$(HANDOFF_WORK)/dpd_top.views.$1.log,CORNER=$1 \
  VIEW_INPUT=$(HANDOFF_TOP_FINAL) VIEW_OUTPUT=$(HANDOFF_TOP) VIEW_SDC=$(HANDOFF_WORK)/dpd_top.$1.view.sdc \
  LANE_VIEWS=$(HANDOFF)/dpd_lane)

$(HANDOFF_WORK)/dpd_top.views.sha256: $(HANDOFF_TOP_VIEW_INPUTS) FORCE
	@$(call content_stamp,$@,$(HANDOFF_TOP_VIEW_INPUTS) $(TOP_SDC) flow/dpd_top/setup.tcl flow/dpd_top/views.tcl $(LAYOUT_LIBRARY) $(HANDOFF_KIT_VIEWS),$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(HANDOFF_TOP).lef $(HANDOFF_TOP).SS.lib &: $(HANDOFF_WORK)/dpd_top.views.sha256
	$(call handoff_top_view,SS)

$(HANDOFF_TOP).TT.lib $(HANDOFF_TOP).FF.lib: $(HANDOFF_TOP).%.lib: $(HANDOFF_WORK)/dpd_top.views.sha256
	$(call handoff_top_view,$*)

# ============================================================================
# Resolved constraints, each mode and corner
# ============================================================================
# The reference register of each port budget is chosen at each corner, so
# each corner has its own file.
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$1.$(mode).$(corner).sdc))
handoff_block_libs = $(if $(filter dpd_top,$1),$(HANDOFF_LANE).CORNER.lib)

# $(call handoff_sdc_inputs,LEVEL,PREFIX)
handoff_sdc_inputs = $2.v $(foreach corner,$(HANDOFF_CORNERS),$2.$(corner).spef $(subst CORNER,$(corner),$(call handoff_block_libs,$1)))

# $(call resolve_sdc,LEVEL,PREFIX,MODE,CORNER)
resolve_sdc = HANDOFF_DESIGN=$1 HANDOFF_CORNER=$4 HANDOFF_NETLIST=$2.v HANDOFF_SPEF=$2.$4.spef \
  HANDOFF_LIBS='$(HANDOFF_KIT_LIBS) $(call handoff_block_libs,$1)' HANDOFF_SDC=flow/constraints/$1.$3.sdc \
  HANDOFF_OUT=$2.$3.$4.sdc HANDOFF_SLACK=$(HANDOFF_WORK)/$1.$3.$4.slack \
  $(handoff_timer) scripts/resolved_sdc.tcl > $(HANDOFF_WORK)/$1.$3.$4.sdc.log 2>&1 \
  || { tail -n 20 $(HANDOFF_WORK)/$1.$3.$4.sdc.log; echo "constraints of $1, $3 mode at $4, failed"; exit 1; }

handoff_mode   = $(word 1,$(subst ., ,$1))
handoff_corner = $(word 2,$(subst ., ,$1))

$(HANDOFF_WORK)/dpd_lane.sdc.sha256: $(call handoff_sdc_inputs,dpd_lane,$(HANDOFF_LANE)) FORCE
	@$(call content_stamp,$@,$(call handoff_sdc_inputs,dpd_lane,$(HANDOFF_LANE)) $(foreach mode,$(HANDOFF_MODES),flow/constraints/dpd_lane.$(mode).sdc) $(HANDOFF_SDC_PROCS) scripts/resolved_sdc.tcl scripts/handoff_timer.tcl $(HANDOFF_KIT_VIEWS),$(HANDOFF_THREADS))

$(HANDOFF_WORK)/dpd_top.sdc.sha256: $(call handoff_sdc_inputs,dpd_top,$(HANDOFF_TOP)) FORCE
	@$(call content_stamp,$@,$(call handoff_sdc_inputs,dpd_top,$(HANDOFF_TOP)) $(foreach mode,$(HANDOFF_MODES),flow/constraints/dpd_top.$(mode).sdc) $(HANDOFF_SDC_PROCS) scripts/resolved_sdc.tcl scripts/handoff_timer.tcl $(HANDOFF_KIT_VIEWS),$(HANDOFF_THREADS))

$(call handoff_sdc_files,$(HANDOFF_LANE)): $(HANDOFF_LANE).%.sdc: $(HANDOFF_WORK)/dpd_lane.sdc.sha256
	@echo 'resolving the constraints of dpd_lane, $(call handoff_mode,$*) mode at $(call handoff_corner,$*)'
	@$(call resolve_sdc,dpd_lane,$(HANDOFF_LANE),$(call handoff_mode,$*),$(call handoff_corner,$*))

$(call handoff_sdc_files,$(HANDOFF_TOP)): $(HANDOFF_TOP).%.sdc: $(HANDOFF_WORK)/dpd_top.sdc.sha256
	@echo 'resolving the constraints of dpd_top, $(call handoff_mode,$*) mode at $(call handoff_corner,$*)'
	@$(call resolve_sdc,dpd_top,$(HANDOFF_TOP),$(call handoff_mode,$*),$(call handoff_corner,$*))

# ============================================================================
# Both levels
# ============================================================================
HANDOFF_LANE_FILES := $(addprefix $(HANDOFF_LANE).,$(HANDOFF_LANE_COPIES)) $(call handoff_sdc_files,$(HANDOFF_LANE))
HANDOFF_TOP_FILES  := $(addprefix $(HANDOFF_TOP).,$(HANDOFF_TOP_COPIES)) $(HANDOFF_TOP).lef \
                      $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP).$(corner).lib) $(call handoff_sdc_files,$(HANDOFF_TOP))

handoff-lane: $(HANDOFF_LANE_FILES)
handoff-top:  $(HANDOFF_TOP_FILES)

# ============================================================================
# Read-back
# ============================================================================
# Each view is read by the tool that uses it: LEF and Liberty by place and
# route and by the timer, netlist, SPEF and constraints by the timer, and the
# GDS against the LEF in KLayout.
HANDOFF_CHECKS := $(HANDOFF)/check
HANDOFF_TECH    = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# $(call check_handoff,LEVEL,REPORT,OPTIONS)
check_handoff = $(PYTHON_EXE) scripts/check_handoff.py --level $1 --views $(HANDOFF)/$1 \
  --tech-lef $(HANDOFF_TECH_LEF) --technology $(HANDOFF_TECH) --slacks $(HANDOFF_WORK) \
  --libs '$(HANDOFF_KIT_LIBS) $(call handoff_block_libs,$1)' --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
  --work $(HANDOFF_CHECKS) --threads $(HANDOFF_THREADS) --report $2 $3

plan_keepout = $(shell sed -n 's/^set plan(keepout) *\([0-9.]*\).*/\1/p' flow/lib/plan.tcl)

handoff-check:
	@test -n '$(PYTHON_EXE)' || { echo 'PYTHON_EXE names no Python with the klayout module'; exit 1; }
	mkdir -p $(HANDOFF_CHECKS)
	status=0; \
	$(call check_handoff,dpd_lane,$(HANDOFF_CHECKS)/dpd_lane.txt,) > $(HANDOFF_CHECKS)/dpd_lane.out 2>&1 || status=1; \
	$(call check_handoff,dpd_top,$(HANDOFF_CHECKS)/dpd_top.txt,--keepout $(plan_keepout)) > $(HANDOFF_CHECKS)/dpd_top.out 2>&1 || status=1; \
	cat $(HANDOFF_CHECKS)/dpd_lane.txt $(HANDOFF_CHECKS)/dpd_top.txt; exit $$status

# The bad case spoils the lane's own abstract in four ways, and the
# read-back must name each of them against the lane's other views.
test-handoff-check:
	mkdir -p $(HANDOFF_CHECKS)/tests
	sed -f tests/cases/handoff_bad_lane.sed $(HANDOFF_LANE).lef > $(HANDOFF_CHECKS)/tests/bad_lane.lef
	! $(call check_handoff,dpd_lane,$(HANDOFF_CHECKS)/tests/bad_lane.txt,--lef $(HANDOFF_CHECKS)/tests/bad_lane.lef --parts liberty$(comma)gds) \
	  > $(HANDOFF_CHECKS)/tests/bad_lane.out 2>&1
	scripts/expect_report.sh $(HANDOFF_CHECKS)/tests/bad_lane.txt \
	  'LEF: 1 pin shape off the west edge or its layers (M4), such as tx_frame' \
	  'pins: 1 in the SS Liberty in place and route only, such as coef_arm' \
	  'obstructions on M1, M2, M3, M4, M5, M6, not' \
	  'GDS: cell dpd_lane is .* SIZE 170.000 x' \
	  'GDS: pin tx_frame has no pin shape' \
	  'ports at SS: 1 in the timer.s Liberty only'

# ============================================================================
# Top netlist against its own view
# ============================================================================
handoff-timing:
	mkdir -p $(HANDOFF)/timing
	$(PYTHON_EXE) scripts/compare_view_timing.py --netlist $(HANDOFF_TOP).v --spef $(HANDOFF_TOP).CORNER.spef \
	  --libs '$(HANDOFF_KIT_LIBS) $(HANDOFF_LANE).CORNER.lib' --view $(HANDOFF_TOP).CORNER.lib --corners SS FF \
	  --work $(HANDOFF)/timing --threads $(HANDOFF_THREADS) --report $(HANDOFF)/timing/view_timing.txt
