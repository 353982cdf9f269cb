# ----------------------------------------------------------------------------
# backend_lane.mk : lane tree, routing, finish, views and GDS
# ----------------------------------------------------------------------------

# This file is read before layout.mk, so the placed lane is named here too.
LANE_BACKEND   := $(BUILD)/dpd_lane
LANE_PLACEMENT := $(LANE_BACKEND)/place/dpd_lane
LANE_CTS       := $(LANE_BACKEND)/cts/dpd_lane
LANE_ROUTED    := $(LANE_BACKEND)/route/dpd_lane
LANE_ECO       := $(LANE_BACKEND)/route/dpd_lane.eco
LANE_FINISHED  := $(LANE_BACKEND)/finish/dpd_lane
LANE_FINAL     := $(LANE_BACKEND)/final/dpd_lane
LANE_CORNERS   := SS TT FF
LANE_FINAL_VIEWS := $(LANE_FINAL).lef $(foreach corner,$(LANE_CORNERS),$(LANE_FINAL).$(corner).lib)

PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
STREAM_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_CELLS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_LEFS    := $(filter-out $(SRAM_LEF),$(LEFS))

# Every stage reads the settings, the library, the constraints and the
# Liberty of all corners.
LANE_CORNER_VIEWS    := $(foreach corner,$(LANE_CORNERS),$(subst _SS_,_$(corner)_,$(LIBS))) $(SRAM_LIB)
LANE_BACKEND_INPUTS   = flow/dpd_lane/setup.tcl $(LANE_LAYOUT_LIBRARY) $(LAYOUT_HOOKS) $(LANE_SDC) $(LANE_CORNER_VIEWS)

.PHONY: cts-lane route-lane eco-lane finish-lane views-lane-final gds-lane backend-lane

cts-lane:         $(LANE_CTS).def
route-lane:       $(LANE_ROUTED).def
eco-lane:         $(LANE_ECO).def
finish-lane:      $(LANE_FINAL).def
views-lane-final: $(LANE_FINAL_VIEWS) $(LANE_FINAL).sdc
gds-lane:         $(LANE_FINAL).gds
backend-lane:     finish-lane views-lane-final gds-lane

# $(call run_lane_stage,SCRIPT,LOG,ENVIRONMENT)
run_lane_stage = $(call run_layout,$1,$2,LAYOUT_HOOKS=$(LAYOUT_HOOKS) $3)

# ============================================================================
# Scan chains, clock trees and repair
# ============================================================================
$(LANE_CTS).inputs.sha256: $(LANE_PLACEMENT).def FORCE
	@$(call content_stamp,$@,$(LANE_PLACEMENT).def $(LANE_BACKEND_INPUTS) flow/dpd_lane/clock.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(LANE_CTS).odb $(LANE_CTS).def $(LANE_CTS).v &: $(LANE_CTS).inputs.sha256
	$(call run_lane_stage,flow/dpd_lane/clock.tcl,$(LANE_BACKEND)/cts/clock.log,)

# ============================================================================
# Routing, then repair on extracted wires
# ============================================================================
$(LANE_ROUTED).inputs.sha256: $(LANE_CTS).def FORCE
	@$(call content_stamp,$@,$(LANE_CTS).def $(LANE_BACKEND_INPUTS) flow/dpd_lane/route.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(LANE_ROUTED).odb $(LANE_ROUTED).def &: $(LANE_ROUTED).inputs.sha256
	$(call run_lane_stage,flow/dpd_lane/route.tcl,$(LANE_BACKEND)/route/route.log,)

$(LANE_ECO).inputs.sha256: $(LANE_ROUTED).def FORCE
	@$(call content_stamp,$@,$(LANE_ROUTED).def $(LANE_BACKEND_INPUTS) flow/dpd_lane/eco.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(LANE_ECO).odb $(LANE_ECO).def &: $(LANE_ECO).inputs.sha256
	$(call run_lane_stage,flow/dpd_lane/eco.tcl,$(LANE_BACKEND)/route/eco.log,)

# ============================================================================
# Finish: fill check, final layout, netlist and parasitics
# ============================================================================
$(LANE_FINISHED).inputs.sha256: $(LANE_ECO).def FORCE
	@$(call content_stamp,$@,$(LANE_ECO).def $(LANE_PLACEMENT).spares.tsv $(LANE_BACKEND_INPUTS) flow/dpd_lane/finish.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS))

LANE_FINAL_FILES := $(LANE_FINISHED).odb $(LANE_FINISHED).def $(LANE_FINAL).odb $(LANE_FINAL).def \
                    $(LANE_FINAL).v $(foreach corner,$(LANE_CORNERS),$(LANE_FINAL).$(corner).spef)

$(LANE_FINAL_FILES) &: $(LANE_FINISHED).inputs.sha256
	$(call run_lane_stage,flow/dpd_lane/finish.tcl,$(LANE_BACKEND)/finish/finish.log,)

# ============================================================================
# Views for the top
# ============================================================================
# Each corner's view comes from a session with that corner alone.
$(LANE_FINAL).views.sha256: $(LANE_FINAL).def FORCE
	@$(call content_stamp,$@,$(LANE_FINAL).def $(foreach corner,$(LANE_CORNERS),$(LANE_FINAL).$(corner).spef) $(LANE_BACKEND_INPUTS) flow/dpd_lane/views.tcl,$(LAYOUT_VERSION))

$(LANE_FINAL).lef $(LANE_FINAL).SS.lib &: $(LANE_FINAL).views.sha256
	$(call run_lane_stage,flow/dpd_lane/views.tcl,$(LANE_BACKEND)/final/views.SS.log,CORNER=SS)

$(LANE_FINAL).TT.lib $(LANE_FINAL).FF.lib: $(LANE_FINAL).%.lib: $(LANE_FINAL).views.sha256
	$(call run_lane_stage,flow/dpd_lane/views.tcl,$(LANE_BACKEND)/final/views.$*.log,CORNER=$*)

$(LANE_FINAL).sdc: $(LANE_SDC)
	mkdir -p $(@D)
	cp $< $@

# ============================================================================
# GDS
# ============================================================================
$(LANE_FINAL).gds.sha256: $(LANE_FINAL).def FORCE
	@$(call content_stamp,$@,$(LANE_FINAL).def flow/lib/stream.py $(STREAM_TECH) $(STREAM_LEFS) $(STREAM_CELLS),)

$(LANE_FINAL).gds: $(LANE_FINAL).gds.sha256
	klayout -zz -rd tech=$(STREAM_TECH) -rd lefs='$(STREAM_LEFS)' -rd cells='$(STREAM_CELLS)' \
	  -rd def_file=$(LANE_FINAL).def -rd top=dpd_lane -rd gds_file=$@ -r flow/lib/stream.py \
	  > $(LANE_BACKEND)/final/stream.log 2>&1 || { tail -n 20 $(LANE_BACKEND)/final/stream.log; exit 1; }
	grep -E '^vias placed' $(LANE_BACKEND)/final/stream.log

# ============================================================================
# Picture
# ============================================================================
# A full-size picture stays in the build folder, and a small copy goes to
# the documents.
.PHONY: picture-lane-route

picture-lane-route: $(LANE_FINAL).def
	mkdir -p $(PICTURES) doc/images
	$(call draw,$<,$(PICTURES)/dpd_lane_route.png,2400,,)
	$(call draw,$<,doc/images/dpd_lane_route.png,800,,)
