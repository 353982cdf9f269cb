# ----------------------------------------------------------------------------
# eco2_layout.mk : ECO 2 routing with held wires, finish, views and GDS
# ----------------------------------------------------------------------------

# The applied layouts hold ECO 2's connections on the base's final layouts,
# with the changed nets and cells listed beside them (.nets, .cells). Other
# inputs and folders can be given for a trial of the routing.
ECO2_LANE_APPLY ?= $(BUILD)/dpd_lane_eco2/apply/dpd_lane
ECO2_TOP_APPLY  ?= $(BUILD)/dpd_top_eco2/apply/dpd_top
ECO2_LANE_INPUT ?= $(ECO2_LANE_APPLY)
ECO2_TOP_INPUT  ?= $(ECO2_TOP_APPLY)
ECO2_LANE_DIR   ?= $(BUILD)/dpd_lane_eco2
ECO2_TOP_DIR    ?= $(BUILD)/dpd_top_eco2

ECO2_TOOL        := flow/eco2/def_nets.py
ECO2_HOOKS       := tools/layout_hooks_eco2.tcl
ECO2_LANE_ROUTED := $(ECO2_LANE_DIR)/route/dpd_lane
ECO2_LANE_FINISH := $(ECO2_LANE_DIR)/finish/dpd_lane
ECO2_LANE_FINAL  := $(ECO2_LANE_DIR)/final/dpd_lane
ECO2_TOP_ROUTED  := $(ECO2_TOP_DIR)/route/dpd_top
ECO2_TOP_FINISH  := $(ECO2_TOP_DIR)/finish/dpd_top
ECO2_TOP_FINAL   := $(ECO2_TOP_DIR)/final/dpd_top
ECO2_LANE_VIEWS  := $(ECO2_LANE_FINAL).lef $(foreach corner,SS TT FF,$(ECO2_LANE_FINAL).$(corner).lib)
ECO2_TOP_LANE    := $(ECO2_LANE_FINAL).lef $(ECO2_LANE_FINAL).SS.lib $(ECO2_LANE_FINAL).FF.lib

# Set in other fragments, so expanded only in recipes.
ECO2_TECH_LEF    = $(firstword $(LEFS))
ECO2_LANE_ENV    = ECO_SETUP=flow/dpd_lane_eco2/setup.tcl LAYOUT_HOOKS=$(ECO2_HOOKS) \
                   BUILD_DIR=$(ECO2_LANE_DIR) ECO_BASE=$(LANE_BACKEND)
ECO2_TOP_ENV     = ECO_SETUP=flow/dpd_top_eco2/setup.tcl LAYOUT_HOOKS=$(ECO2_HOOKS) \
                   BUILD_DIR=$(ECO2_TOP_DIR) ECO_BASE=$(TOP_BACKEND) LANE_VIEWS=$(ECO2_LANE_DIR)/final
ECO2_SCRIPTS     = flow/eco2/route.tcl flow/eco2/finish.tcl $(ECO2_TOOL) $(ECO2_HOOKS)
ECO2_LANE_STAGE_INPUTS = $(LANE_BACKEND_INPUTS) flow/dpd_lane_eco2/setup.tcl $(ECO2_SCRIPTS) \
                         $(LANE_FINAL).def $(LANE_FINAL).scan_chains.tsv $(LANE_PLACEMENT).spares.tsv
ECO2_TOP_STAGE_INPUTS  = flow/dpd_top/setup.tcl $(LAYOUT_LIBRARY) $(TOP_SDC) $(TOP_CORNER_VIEWS) \
                         flow/dpd_top_eco2/setup.tcl $(ECO2_SCRIPTS) $(ECO2_TOP_LANE) \
                         $(TOP_FINAL).def $(TOP_FINAL).scan_chains.tsv $(TOP_PLACEMENT).spares.tsv

.PHONY: eco2-route-lane eco2-finish-lane eco2-route-top eco2-finish-top eco2-backend test-eco2-checks

eco2-route-lane:  $(ECO2_LANE_ROUTED).def
eco2-finish-lane: $(ECO2_LANE_FINAL).def $(ECO2_LANE_FINAL).gds $(ECO2_LANE_VIEWS) $(ECO2_LANE_FINAL).sdc
eco2-route-top:   $(ECO2_TOP_ROUTED).def
eco2-finish-top:  $(ECO2_TOP_FINAL).def $(ECO2_TOP_FINAL).gds
eco2-backend:     eco2-finish-lane eco2-finish-top

# ============================================================================
# Routing of the changed nets, every other wire held
# ============================================================================
# $(call eco2_route,APPLIED,OUTPUT,ENVIRONMENT,BASE) checks the applied
# layout's lists against the base, routes the listed nets in a scratch
# design where every other net is special, writes their wiring into the
# applied database and proves the rest unchanged: the database must write
# the spliced DEF again byte for byte, and every held net's entry and every
# section but the nets and the blockages must equal the applied layout's.
# OUTPUT.released.rpt names the held nets that had to be let go.
define eco2_route
	mkdir -p $(dir $2)
	$(PYTHON) $(ECO2_TOOL) lists $4 $1.def $1.nets $1.cells > $2.lists.rpt || { cat $2.lists.rpt; exit 1; }
	$(call run_layout,flow/eco2/route.tcl,$2.held.log,$3 ROUTE_STEP=held ROUTE_INPUT=$1 ROUTE_OUTPUT=$2)
	$(PYTHON) $(ECO2_TOOL) splice $1.def $2.held.def $2.nets.routed $2.spliced.def $2.wires.tcl --tech-lef $(ECO2_TECH_LEF)
	$(call run_layout,flow/eco2/route.tcl,$2.apply.log,$3 ROUTE_STEP=apply ROUTE_INPUT=$1 ROUTE_OUTPUT=$2)
	cmp $2.def $2.spliced.def
	$(PYTHON) $(ECO2_TOOL) compare $1.def $2.def $2.nets.routed --blockages-added \
	  --layers $2.layers --tech-lef $(ECO2_TECH_LEF) > $2.held.rpt || { cat $2.held.rpt; exit 1; }
	grep -h -E '^(held route|route checks)' $2.held.log $2.apply.log
	head -n 1 $2.released.rpt
	tail -n 4 $2.held.rpt
endef

# $(call eco2_compare,BASE,FINAL,ROUTED): against the base's final layout,
# only the routed nets may differ, and the blockages are the base's again.
define eco2_compare
	$(PYTHON) $(ECO2_TOOL) compare $1.def $2.def $3.nets.routed --layers $3.layers --tech-lef $(ECO2_TECH_LEF) \
	  > $2.held.rpt || { cat $2.held.rpt; exit 1; }
	tail -n 4 $2.held.rpt
endef

# ============================================================================
# Lane
# ============================================================================
$(ECO2_LANE_ROUTED).inputs.sha256: $(ECO2_LANE_INPUT).def FORCE
	@$(call content_stamp,$@,$(ECO2_LANE_INPUT).def $(ECO2_LANE_INPUT).odb $(ECO2_LANE_INPUT).nets $(ECO2_LANE_INPUT).cells $(ECO2_LANE_STAGE_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(ECO2_LANE_ROUTED).odb $(ECO2_LANE_ROUTED).def &: $(ECO2_LANE_ROUTED).inputs.sha256
	$(call eco2_route,$(ECO2_LANE_INPUT),$(ECO2_LANE_ROUTED),$(ECO2_LANE_ENV),$(LANE_FINAL).def)

$(ECO2_LANE_FINISH).inputs.sha256: $(ECO2_LANE_ROUTED).def FORCE
	@$(call content_stamp,$@,$(ECO2_LANE_ROUTED).def $(ECO2_LANE_ROUTED).nets.routed $(ECO2_LANE_STAGE_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS))

ECO2_LANE_OUTPUTS := $(ECO2_LANE_FINISH).odb $(ECO2_LANE_FINISH).def $(ECO2_LANE_FINAL).odb $(ECO2_LANE_FINAL).def \
                   $(ECO2_LANE_FINAL).v $(ECO2_LANE_FINAL).scan_chains.tsv \
                   $(foreach corner,SS TT FF,$(ECO2_LANE_FINAL).$(corner).spef)

$(ECO2_LANE_OUTPUTS) &: $(ECO2_LANE_FINISH).inputs.sha256
	$(call run_layout,flow/eco2/finish.tcl,$(ECO2_LANE_DIR)/finish/finish.log,$(ECO2_LANE_ENV) FINISH_INPUT=$(ECO2_LANE_ROUTED))
	$(call eco2_compare,$(LANE_FINAL),$(ECO2_LANE_FINAL),$(ECO2_LANE_ROUTED))

# Views for the top, each corner in a session of its own, by the base's
# script in the ECO's folder.
$(ECO2_LANE_FINAL).views.sha256: $(ECO2_LANE_FINAL).def FORCE
	@$(call content_stamp,$@,$(ECO2_LANE_FINAL).def $(foreach corner,SS TT FF,$(ECO2_LANE_FINAL).$(corner).spef) $(LANE_BACKEND_INPUTS) flow/dpd_lane/views.tcl,$(LAYOUT_VERSION))

$(ECO2_LANE_FINAL).lef $(ECO2_LANE_FINAL).SS.lib &: $(ECO2_LANE_FINAL).views.sha256
	$(call run_layout,flow/dpd_lane/views.tcl,$(ECO2_LANE_DIR)/final/views.SS.log,LAYOUT_HOOKS=$(LAYOUT_HOOKS) BUILD_DIR=$(ECO2_LANE_DIR) CORNER=SS)

$(ECO2_LANE_FINAL).TT.lib $(ECO2_LANE_FINAL).FF.lib: $(ECO2_LANE_FINAL).%.lib: $(ECO2_LANE_FINAL).views.sha256
	$(call run_layout,flow/dpd_lane/views.tcl,$(ECO2_LANE_DIR)/final/views.$*.log,LAYOUT_HOOKS=$(LAYOUT_HOOKS) BUILD_DIR=$(ECO2_LANE_DIR) CORNER=$*)

$(ECO2_LANE_FINAL).sdc: $(LANE_SDC)
	mkdir -p $(@D)
	cp $< $@

$(ECO2_LANE_FINAL).gds.sha256: $(ECO2_LANE_FINAL).def FORCE
	@$(call content_stamp,$@,$(ECO2_LANE_FINAL).def flow/lib/stream.py $(STREAM_TECH) $(STREAM_LEFS) $(STREAM_CELLS),)

$(ECO2_LANE_FINAL).gds: $(ECO2_LANE_FINAL).gds.sha256
	klayout -zz -rd tech=$(STREAM_TECH) -rd lefs='$(STREAM_LEFS)' -rd cells='$(STREAM_CELLS)' \
	  -rd def_file=$(ECO2_LANE_FINAL).def -rd top=dpd_lane -rd gds_file=$@ -r flow/lib/stream.py \
	  > $(ECO2_LANE_DIR)/final/stream.log 2>&1 || { tail -n 20 $(ECO2_LANE_DIR)/final/stream.log; exit 1; }
	grep -E '^vias placed' $(ECO2_LANE_DIR)/final/stream.log

# ============================================================================
# Top, with the ECO's lanes
# ============================================================================
$(ECO2_TOP_ROUTED).inputs.sha256: $(ECO2_TOP_INPUT).def $(ECO2_TOP_LANE) FORCE
	@$(call content_stamp,$@,$(ECO2_TOP_INPUT).def $(ECO2_TOP_INPUT).odb $(ECO2_TOP_INPUT).nets $(ECO2_TOP_INPUT).cells $(ECO2_TOP_STAGE_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(ECO2_TOP_ROUTED).odb $(ECO2_TOP_ROUTED).def &: $(ECO2_TOP_ROUTED).inputs.sha256
	$(call eco2_route,$(ECO2_TOP_INPUT),$(ECO2_TOP_ROUTED),$(ECO2_TOP_ENV),$(TOP_FINAL).def)

$(ECO2_TOP_FINISH).inputs.sha256: $(ECO2_TOP_ROUTED).def FORCE
	@$(call content_stamp,$@,$(ECO2_TOP_ROUTED).def $(ECO2_TOP_ROUTED).nets.routed $(ECO2_TOP_STAGE_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS))

ECO2_TOP_OUTPUTS := $(ECO2_TOP_FINISH).odb $(ECO2_TOP_FINISH).def $(ECO2_TOP_FINAL).odb $(ECO2_TOP_FINAL).def \
                  $(ECO2_TOP_FINAL).v $(ECO2_TOP_FINAL).scan_chains.tsv \
                  $(foreach corner,SS TT FF,$(ECO2_TOP_FINAL).$(corner).spef)

$(ECO2_TOP_OUTPUTS) &: $(ECO2_TOP_FINISH).inputs.sha256
	$(call run_layout,flow/eco2/finish.tcl,$(ECO2_TOP_DIR)/finish/finish.log,$(ECO2_TOP_ENV) FINISH_INPUT=$(ECO2_TOP_ROUTED))
	$(call eco2_compare,$(TOP_FINAL),$(ECO2_TOP_FINAL),$(ECO2_TOP_ROUTED))

# The lanes come from the ECO's lane GDS. The SRAMs have no layout in the
# kit and stay empty cells.
ECO2_TOP_STREAM_LEFS = $(filter-out $(SRAM_LEF),$(LEFS)) $(SRAM_LEF) $(ECO2_LANE_FINAL).lef

$(ECO2_TOP_FINAL).gds.sha256: $(ECO2_TOP_FINAL).def $(ECO2_LANE_FINAL).gds FORCE
	@$(call content_stamp,$@,$(ECO2_TOP_FINAL).def flow/lib/top_stream.py $(TOP_STREAM_TECH) $(ECO2_TOP_STREAM_LEFS) $(TOP_STREAM_CELLS) $(ECO2_LANE_FINAL).gds,)

$(ECO2_TOP_FINAL).gds: $(ECO2_TOP_FINAL).gds.sha256
	klayout -zz -rd tech=$(TOP_STREAM_TECH) -rd lefs='$(ECO2_TOP_STREAM_LEFS)' -rd cells='$(TOP_STREAM_CELLS)' \
	  -rd blocks=$(ECO2_LANE_FINAL).gds -rd def_file=$(ECO2_TOP_FINAL).def -rd top=dpd_top -rd empty='fakeram_.*' \
	  -rd gds_file=$@ -r flow/lib/top_stream.py > $(ECO2_TOP_DIR)/final/stream.log 2>&1 \
	  || { tail -n 20 $(ECO2_TOP_DIR)/final/stream.log; exit 1; }
	grep -E '^(vias placed|block)' $(ECO2_TOP_DIR)/final/stream.log

# ============================================================================
# Checks of the stages, seen to fail
# ============================================================================
# On the lane: lists short of a changed net and of a rewired cell must fail
# the list check, each spoiled copy of the final layout must fail the
# compare with the base with the error that names its fault, and a wire
# over an unused spare's output must fail the route stage's pin check.
ECO2_ROUTE_TESTS := $(BUILD)/tests/eco2_layout

test-eco2-checks: $(ECO2_LANE_FINAL).def
	rm -rf $(ECO2_ROUTE_TESTS)
	mkdir -p $(ECO2_ROUTE_TESTS)/shut
	sed 1d $(ECO2_LANE_INPUT).nets > $(ECO2_ROUTE_TESTS)/short.nets
	sed 1d $(ECO2_LANE_INPUT).cells > $(ECO2_ROUTE_TESTS)/short.cells
	for list in nets cells; do \
	  if [ $$list = nets ]; then args="$(ECO2_ROUTE_TESTS)/short.nets $(ECO2_LANE_INPUT).cells"; \
	    expect="error: net $$(head -n 1 $(ECO2_LANE_INPUT).nets) changed its pins but is not listed"; \
	  else args="$(ECO2_LANE_INPUT).nets $(ECO2_ROUTE_TESTS)/short.cells"; \
	    expect="error: cell $$(head -n 1 $(ECO2_LANE_INPUT).cells) has a rewired pin but is not listed"; fi; \
	  if $(PYTHON) $(ECO2_TOOL) lists $(LANE_FINAL).def $(ECO2_LANE_INPUT).def $$args > $(ECO2_ROUTE_TESTS)/short_$$list.log; then \
	    echo "short $$list: passed the list check"; exit 1; fi; \
	  grep -qxF "$$expect" $(ECO2_ROUTE_TESTS)/short_$$list.log || { echo "short $$list: failed without its error"; exit 1; }; \
	  echo "short $$list: failed as expected"; \
	done
	$(PYTHON) $(ECO2_TOOL) compare $< $< $(ECO2_LANE_ROUTED).nets.routed --layers $(ECO2_LANE_ROUTED).layers \
	  --tech-lef $(ECO2_TECH_LEF) > $(ECO2_ROUTE_TESTS)/unspoiled.log
	$(PYTHON) $(ECO2_TOOL) spoil $< $(ECO2_LANE_ROUTED).nets.routed $(ECO2_ROUTE_TESTS)
	for expect in $(ECO2_ROUTE_TESTS)/*.expect; do \
	  case=$$(basename $$expect .expect); \
	  if $(PYTHON) $(ECO2_TOOL) compare $< $(ECO2_ROUTE_TESTS)/$$case.def $(ECO2_LANE_ROUTED).nets.routed \
	      --layers $(ECO2_LANE_ROUTED).layers --tech-lef $(ECO2_TECH_LEF) > $(ECO2_ROUTE_TESTS)/$$case.log; then \
	    echo "$$case: passed the comparison"; exit 1; fi; \
	  grep -qxF -f $$expect $(ECO2_ROUTE_TESTS)/$$case.log || { echo "$$case: failed without its error"; cat $(ECO2_ROUTE_TESTS)/$$case.log; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done
	cat $(ECO2_LANE_ROUTED).wires.tcl tests/cases/eco2_route_shut_pin.tcl > $(ECO2_ROUTE_TESTS)/shut/dpd_lane.wires.tcl
	cp $(ECO2_LANE_ROUTED).blockages $(ECO2_ROUTE_TESTS)/shut/dpd_lane.blockages
	if $(ECO2_LANE_ENV) ROUTE_STEP=apply ROUTE_INPUT=$(ECO2_LANE_INPUT) ROUTE_OUTPUT=$(ECO2_ROUTE_TESTS)/shut/dpd_lane \
	    THREADS=$(LAYOUT_THREADS) $(LAYOUT_TOOL) -exit -threads $(LAYOUT_THREADS) flow/eco2/route.tcl \
	    > $(ECO2_ROUTE_TESTS)/shut/apply.log 2>&1; then \
	  echo "shut pin: passed the route checks"; exit 1; fi
	grep -E '^route checks: .* [1-9][0-9]* shut pins' $(ECO2_ROUTE_TESTS)/shut/apply.log
	@echo "test-eco2-checks: every spoiled input failed its check"
