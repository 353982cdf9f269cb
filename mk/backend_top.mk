# ----------------------------------------------------------------------------
# backend_top.mk : top tree, routing, finish and GDS
# ----------------------------------------------------------------------------

# This file is read before layout.mk, so the placed top is named here too.
TOP_BACKEND   := $(BUILD)/dpd_top
TOP_PLACEMENT := $(TOP_BACKEND)/place/dpd_top
TOP_CTS       := $(TOP_BACKEND)/cts/dpd_top
TOP_ROUTED    := $(TOP_BACKEND)/route/dpd_top
TOP_ECO       := $(TOP_BACKEND)/route/dpd_top.eco
TOP_FINISHED  := $(TOP_BACKEND)/finish/dpd_top
TOP_FINAL     := $(TOP_BACKEND)/final/dpd_top
TOP_CORNERS   := SS TT FF

# The top's tree, routing and repairs time the lanes through their final
# views, which the lane's own stages write first. Placement uses the placed
# views (layout.mk).
LANE_FINAL_DIR  := $(BUILD)/dpd_lane/final
lane_views_in    = $1/dpd_lane.lef $1/dpd_lane.SS.lib $1/dpd_lane.FF.lib
TOP_LANE_DIR    := $(LANE_FINAL_DIR)
TOP_LANE_VIEWS  := $(call lane_views_in,$(TOP_LANE_DIR))
TOP_LANE_GDS    := $(LANE_FINAL_DIR)/dpd_lane.gds

# The top's own options of the layout program, by step.
TOP_LAYOUT_HOOKS := tools/layout_hooks_top.tcl

TOP_CONSTRAINTS := flow/constraints/dpd_top.func.sdc flow/constraints/dpd_top.shift.sdc

# Every stage reads the settings, the library, the constraints and the
# Liberty of both repair corners, with the lane's views.
TOP_CORNER_VIEWS    = $(foreach corner,SS FF,$(subst _SS_,_$(corner)_,$(LIBS))) $(SRAM_LIB)
TOP_BACKEND_INPUTS  = flow/dpd_top/setup.tcl $(LAYOUT_LIBRARY) $(TOP_LAYOUT_HOOKS) $(TOP_SDC) \
                      $(TOP_CORNER_VIEWS) $(TOP_LANE_VIEWS)

.PHONY: cts-top route-top eco-top finish-top gds-top picture-top-route backend-top

cts-top:           $(TOP_CTS).def
route-top:         $(TOP_ROUTED).def
eco-top:           $(TOP_ECO).def
finish-top:        $(TOP_FINAL).def
gds-top:           $(TOP_FINAL).gds
backend-top:       finish-top gds-top

# $(call run_top_stage,SCRIPT,LOG)
run_top_stage = $(call run_layout,$1,$2,LAYOUT_HOOKS=$(TOP_LAYOUT_HOOKS) LANE_VIEWS=$(TOP_LANE_DIR))

# ============================================================================
# Scan chains, clock trees and repair
# ============================================================================
$(TOP_CTS).inputs.sha256: $(TOP_PLACEMENT).def $(TOP_LANE_VIEWS) FORCE
	@$(call content_stamp,$@,$(TOP_PLACEMENT).def $(TOP_BACKEND_INPUTS) flow/dpd_top/clock.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS) $(TOP_LANE_DIR))

$(TOP_CTS).odb $(TOP_CTS).def &: $(TOP_CTS).inputs.sha256
	$(call run_top_stage,flow/dpd_top/clock.tcl,$(TOP_BACKEND)/cts/clock.log)

# ============================================================================
# Routing, then repair on extracted wires
# ============================================================================
$(TOP_ROUTED).inputs.sha256: $(TOP_CTS).def FORCE
	@$(call content_stamp,$@,$(TOP_CTS).def $(TOP_BACKEND_INPUTS) flow/dpd_top/route.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS) $(TOP_LANE_DIR))

$(TOP_ROUTED).odb $(TOP_ROUTED).def &: $(TOP_ROUTED).inputs.sha256
	$(call run_top_stage,flow/dpd_top/route.tcl,$(TOP_BACKEND)/route/route.log)

# One check in one mode at one corner a pass, as sign-off times it, each
# pass on the last one's layout: hold in function and shift, then setup in
# function, which shift's hold buffers on the scan inputs can cost.
TOP_ECO_PASSES := func.FF.hold shift.FF.hold shift.SS.hold func.SS.setup
TOP_ECO_CHAIN   = $(TOP_ROUTED) $(foreach pass,$(TOP_ECO_PASSES),$(TOP_ECO).$(pass))

define newline


endef

# $(call eco_pass,INDEX,PASS)
eco_pass = $(call run_layout,flow/dpd_top/eco.tcl,$(TOP_BACKEND)/route/eco.$2.log,LAYOUT_HOOKS=$(TOP_LAYOUT_HOOKS) \
  LANE_VIEWS=$(TOP_LANE_DIR) ECO_MODE=$(word 1,$(subst ., ,$2)) ECO_CORNER=$(word 2,$(subst ., ,$2)) \
  ECO_CHECK=$(word 3,$(subst ., ,$2)) \
  ECO_INPUT=$(word $1,$(TOP_ECO_CHAIN)).odb ECO_OUTPUT=$(word $(words x $(wordlist 1,$1,$(TOP_ECO_CHAIN))),$(TOP_ECO_CHAIN)))

$(TOP_ECO).inputs.sha256: $(TOP_ROUTED).def FORCE
	@$(call content_stamp,$@,$(TOP_ROUTED).def $(TOP_BACKEND_INPUTS) flow/dpd_top/eco.tcl $(TOP_CONSTRAINTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS) $(TOP_LANE_DIR) $(TOP_ECO_PASSES))

$(TOP_ECO).odb $(TOP_ECO).def &: $(TOP_ECO).inputs.sha256
	$(foreach index,$(shell seq $(words $(TOP_ECO_PASSES))),$(call eco_pass,$(index),$(word $(index),$(TOP_ECO_PASSES)))$(newline))
	cp $(lastword $(TOP_ECO_CHAIN)).odb $(TOP_ECO).odb
	cp $(lastword $(TOP_ECO_CHAIN)).def $(TOP_ECO).def

# ============================================================================
# Finish: fill check, final layout, netlist and parasitics
# ============================================================================
$(TOP_FINISHED).inputs.sha256: $(TOP_ECO).def FORCE
	@$(call content_stamp,$@,$(TOP_ECO).def $(TOP_PLACEMENT).spares.tsv $(TOP_BACKEND_INPUTS) flow/dpd_top/finish.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS) $(TOP_LANE_DIR))

TOP_FINAL_FILES := $(TOP_FINISHED).odb $(TOP_FINISHED).def $(TOP_FINAL).odb $(TOP_FINAL).def \
                   $(TOP_FINAL).v $(TOP_FINAL).scan_chains.tsv \
                   $(foreach corner,$(TOP_CORNERS),$(TOP_FINAL).$(corner).spef)

$(TOP_FINAL_FILES) &: $(TOP_FINISHED).inputs.sha256
	$(call run_top_stage,flow/dpd_top/finish.tcl,$(TOP_BACKEND)/finish/finish.log)

# ============================================================================
# GDS with the lanes
# ============================================================================
# The lanes come from the lane's own GDS, so the lane must have one. The
# SRAMs have no layout in the kit and stay empty cells.
TOP_STREAM_LEFS  = $(filter-out $(SRAM_LEF),$(LEFS)) $(SRAM_LEF) $(TOP_LANE_DIR)/dpd_lane.lef
TOP_STREAM_CELLS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_STREAM_TECH  = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

$(TOP_FINAL).gds.sha256: $(TOP_FINAL).def FORCE | $(TOP_LANE_GDS)
	@test -f $(TOP_LANE_GDS) || { echo "the lane has no GDS yet ($(TOP_LANE_GDS))"; exit 1; }
	@$(call content_stamp,$@,$(TOP_FINAL).def flow/lib/top_stream.py $(TOP_STREAM_TECH) $(TOP_STREAM_LEFS) $(TOP_STREAM_CELLS) $(TOP_LANE_GDS),)

$(TOP_FINAL).gds: $(TOP_FINAL).gds.sha256
	klayout -zz -rd tech=$(TOP_STREAM_TECH) -rd lefs='$(TOP_STREAM_LEFS)' -rd cells='$(TOP_STREAM_CELLS)' -rd blocks=$(TOP_LANE_GDS) \
	  -rd def_file=$(TOP_FINAL).def -rd top=dpd_top -rd empty='fakeram_.*' -rd gds_file=$@ \
	  -r flow/lib/top_stream.py > $(TOP_BACKEND)/final/stream.log 2>&1 \
	  || { tail -n 20 $(TOP_BACKEND)/final/stream.log; exit 1; }
	grep -E '^(vias placed|block)' $(TOP_BACKEND)/final/stream.log

# ============================================================================
# Picture of the routed top
# ============================================================================
picture-top-route: $(TOP_FINAL).def
	mkdir -p $(PICTURES) doc/images
	$(call draw,$<,$(PICTURES)/dpd_top_route.png,2400,$(TOP_LANE_DIR)/dpd_lane.lef,)
	$(call draw,$<,doc/images/dpd_top_route.png,760,$(TOP_LANE_DIR)/dpd_lane.lef,)
