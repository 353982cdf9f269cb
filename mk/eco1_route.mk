# ----------------------------------------------------------------------------
# eco1_route.mk : ECO 1 routing with held wires, repair, finish and GDS
# ----------------------------------------------------------------------------

# The placed ECO holds its new cells placed and connected, the changed nets
# without wiring, and every other net wired as released.
ECO1_BACKEND     := $(BUILD)/dpd_top_eco1
ECO1_ROUTE_INPUT ?= $(ECO1_BACKEND)/place/dpd_top
ECO1_ROUTING     := $(ECO1_BACKEND)/route/dpd_top
ECO1_ROUTE_ECO   := $(ECO1_BACKEND)/route/dpd_top.eco
ECO1_FINISHED    := $(ECO1_BACKEND)/finish/dpd_top
ECO1_FINAL       := $(ECO1_BACKEND)/final/dpd_top
ECO1_NETS_TOOL   := flow/dpd_top_eco1/def_nets.py
ECO1_HOOKS       := tools/layout_hooks_eco1.tcl

# Set in other fragments, so expanded only in recipes.
ECO1_RELEASE        = $(TOP_FINAL)
ECO1_TECH_LEF       = $(firstword $(LEFS))
ECO1_LAYOUT_ENV     = LAYOUT_HOOKS=$(ECO1_HOOKS) LANE_VIEWS=$(TOP_LANE_DIR) BUILD_DIR=$(ECO1_BACKEND)
ECO1_ROUTE_INPUTS   = flow/dpd_top/setup.tcl $(LAYOUT_LIBRARY) $(TOP_LAYOUT_HOOKS) $(ECO1_HOOKS) flow/dpd_top_eco1/route.tcl $(ECO1_NETS_TOOL) \
                      $(TOP_LANE_DIR)/dpd_lane.lef $(ECO1_RELEASE).def
ECO1_BACKEND_INPUTS = $(TOP_BACKEND_INPUTS) $(ECO1_ROUTE_INPUTS)

.PHONY: eco1-route eco1-route-repair eco1-finish eco1-gds eco1-backend

eco1-route:        $(ECO1_ROUTING).def
eco1-route-repair: $(ECO1_ROUTE_ECO).def
eco1-finish:       $(ECO1_FINAL).def
eco1-gds:          $(ECO1_FINAL).gds
eco1-backend:      eco1-finish eco1-gds

# ============================================================================
# Routing of the changed nets, every other wire held
# ============================================================================
# $(call eco1_route,INPUT,OUTPUT) routes the nets listed in OUTPUT.nets in a
# scratch design where every other net is special, writes their wiring into
# INPUT's database, and proves the rest unchanged: the database must write
# the spliced DEF again byte for byte, and each held net's entry must equal
# INPUT's. OUTPUT.nets.routed adds the held nets that had to be let go.
define eco1_route
	$(call run_layout,flow/dpd_top_eco1/route.tcl,$2.held.log,$(ECO1_LAYOUT_ENV) ROUTE_STEP=held ROUTE_INPUT=$1 ROUTE_OUTPUT=$2)
	$(PYTHON) $(ECO1_NETS_TOOL) splice $1.def $2.held.def $2.nets.routed $2.spliced.def $2.wires.tcl --tech-lef $(ECO1_TECH_LEF)
	$(call run_layout,flow/dpd_top_eco1/route.tcl,$2.apply.log,$(ECO1_LAYOUT_ENV) ROUTE_STEP=apply ROUTE_INPUT=$1 ROUTE_OUTPUT=$2)
	cmp $2.def $2.spliced.def
	$(PYTHON) $(ECO1_NETS_TOOL) compare $1.def $2.def $2.nets.routed > $2.held.rpt || { cat $2.held.rpt; exit 1; }
	tail -n 3 $2.held.rpt
endef

$(ECO1_ROUTING).inputs.sha256: $(ECO1_ROUTE_INPUT).def FORCE
	@$(call content_stamp,$@,$(ECO1_ROUTE_INPUT).def $(ECO1_ROUTE_INPUT).odb $(ECO1_ROUTE_INPUTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS) $(TOP_LANE_DIR))

$(ECO1_ROUTING).odb $(ECO1_ROUTING).def &: $(ECO1_ROUTING).inputs.sha256
	mkdir -p $(dir $(ECO1_ROUTING))
	$(PYTHON) $(ECO1_NETS_TOOL) changed $(ECO1_RELEASE).def $(ECO1_ROUTE_INPUT).def $(ECO1_ROUTING).nets --cells $(ECO1_ROUTING).cells
	$(call eco1_route,$(ECO1_ROUTE_INPUT),$(ECO1_ROUTING))

# ============================================================================
# Repair on extracted wires, within the new cells and changed nets
# ============================================================================
# One check in one mode at one corner a pass, as in the release's repairs.
# Each pass keeps every cell and net of the release, and its changes are
# routed with the other wires held. A pass whose check is met changes
# nothing.
ECO1_ECO_PASSES := func.FF.hold shift.FF.hold shift.SS.hold func.SS.setup
ECO1_ECO_CHAIN   = $(ECO1_ROUTING) $(foreach pass,$(ECO1_ECO_PASSES),$(ECO1_ROUTE_ECO).$(pass))

eco1_pass_env = ECO_MODE=$(word 1,$(subst ., ,$1)) ECO_CORNER=$(word 2,$(subst ., ,$1)) ECO_CHECK=$(word 3,$(subst ., ,$1))

# $(call eco1_eco_pass,INPUT,OUTPUT,PASS)
define eco1_eco_pass
	$(PYTHON) $(ECO1_NETS_TOOL) changed $(ECO1_RELEASE).def $1.def $2.scope.nets --cells $2.scope.cells --any-wiring
	$(call run_layout,flow/dpd_top_eco1/eco.tcl,$2.log,$(ECO1_LAYOUT_ENV) $(call eco1_pass_env,$3) ECO_INPUT=$1 ECO_OUTPUT=$2.edit ECO_CELLS=$2.scope.cells ECO_NETS=$2.scope.nets)
	$(PYTHON) $(ECO1_NETS_TOOL) changed $1.def $2.edit.def $2.nets --allow-empty --cells $2.cells
	$(call eco1_route,$2.edit,$2)

endef

$(ECO1_ROUTE_ECO).inputs.sha256: $(ECO1_ROUTING).def FORCE
	@$(call content_stamp,$@,$(ECO1_ROUTING).def $(ECO1_BACKEND_INPUTS) flow/dpd_top_eco1/eco.tcl flow/dpd_top_eco1/access.tcl $(TOP_CONSTRAINTS),$(LAYOUT_VERSION) $(LAYOUT_THREADS) $(TOP_LANE_DIR) $(ECO1_ECO_PASSES))

$(ECO1_ROUTE_ECO).odb $(ECO1_ROUTE_ECO).def &: $(ECO1_ROUTE_ECO).inputs.sha256
	mkdir -p $(dir $(ECO1_ROUTE_ECO))
	$(foreach index,$(shell seq $(words $(ECO1_ECO_PASSES))),$(call eco1_eco_pass,$(word $(index),$(ECO1_ECO_CHAIN)),$(word $(index),$(wordlist 2,99,$(ECO1_ECO_CHAIN))),$(word $(index),$(ECO1_ECO_PASSES))))
	cp $(lastword $(ECO1_ECO_CHAIN)).odb $(ECO1_ROUTE_ECO).odb
	cp $(lastword $(ECO1_ECO_CHAIN)).def $(ECO1_ROUTE_ECO).def
	cat $(ECO1_ROUTING).nets.routed $(foreach pass,$(ECO1_ECO_PASSES),$(ECO1_ROUTE_ECO).$(pass).nets.routed) \
	  | sort -u > $(ECO1_ROUTE_ECO).nets.routed

# ============================================================================
# Finish: fill, final layout, netlist and parasitics
# ============================================================================
# The held-wire proof closes the finish: against the release, only nets that
# a routing step of the ECO routed may differ.
$(ECO1_FINISHED).inputs.sha256: $(ECO1_ROUTE_ECO).def FORCE
	@$(call content_stamp,$@,$(ECO1_ROUTE_ECO).def $(ECO1_BACKEND_INPUTS) flow/dpd_top_eco1/finish.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS) $(TOP_LANE_DIR))

ECO1_FINAL_FILES := $(ECO1_FINISHED).odb $(ECO1_FINISHED).def $(ECO1_FINAL).odb $(ECO1_FINAL).def \
                    $(ECO1_FINAL).v $(ECO1_FINAL).scan_chains.tsv \
                    $(foreach corner,SS TT FF,$(ECO1_FINAL).$(corner).spef)

$(ECO1_FINAL_FILES) &: $(ECO1_FINISHED).inputs.sha256
	$(call run_layout,flow/dpd_top_eco1/finish.tcl,$(ECO1_BACKEND)/finish/finish.log,$(ECO1_LAYOUT_ENV) FINISH_INPUT=$(ECO1_ROUTE_ECO))
	$(PYTHON) $(ECO1_NETS_TOOL) compare $(ECO1_RELEASE).def $(ECO1_FINAL).def $(ECO1_ROUTE_ECO).nets.routed --removed-ok \
	  > $(ECO1_FINAL).held.rpt || { cat $(ECO1_FINAL).held.rpt; exit 1; }
	tail -n 3 $(ECO1_FINAL).held.rpt

# ============================================================================
# GDS with the lanes
# ============================================================================
$(ECO1_FINAL).gds.sha256: $(ECO1_FINAL).def FORCE | $(TOP_LANE_GDS)
	@test -f $(TOP_LANE_GDS) || { echo "the lane has no GDS yet ($(TOP_LANE_GDS))"; exit 1; }
	@$(call content_stamp,$@,$(ECO1_FINAL).def flow/lib/top_stream.py $(TOP_STREAM_TECH) $(TOP_STREAM_LEFS) $(TOP_STREAM_CELLS) $(TOP_LANE_GDS),)

$(ECO1_FINAL).gds: $(ECO1_FINAL).gds.sha256
	klayout -zz -rd tech=$(TOP_STREAM_TECH) -rd lefs='$(TOP_STREAM_LEFS)' -rd cells='$(TOP_STREAM_CELLS)' -rd blocks=$(TOP_LANE_GDS) \
	  -rd def_file=$(ECO1_FINAL).def -rd top=dpd_top -rd empty='fakeram_.*' -rd gds_file=$@ \
	  -r flow/lib/top_stream.py > $(ECO1_BACKEND)/final/stream.log 2>&1 \
	  || { tail -n 20 $(ECO1_BACKEND)/final/stream.log; exit 1; }
	grep -E '^(vias placed|block)' $(ECO1_BACKEND)/final/stream.log

# ============================================================================
# Check of the held-wire proof
# ============================================================================
# Each spoiled copy of the final layout must fail the comparison with the
# error that names its fault, and the layout itself must pass.
ECO1_HELD_CASES := held_wire held_missing unrouted keepout
ECO1_HELD_TESTS  = $(BUILD)/tests/eco1_held

.PHONY: test-eco1-held-check

test-eco1-held-check: $(ECO1_FINAL).def
	mkdir -p $(ECO1_HELD_TESTS)
	$(PYTHON) $(ECO1_NETS_TOOL) compare $< $< $(ECO1_ROUTE_ECO).nets.routed > $(ECO1_HELD_TESTS)/unspoiled.log
	$(PYTHON) $(ECO1_NETS_TOOL) spoil $< $(ECO1_ROUTE_ECO).nets.routed $(ECO1_HELD_TESTS)
	for case in $(ECO1_HELD_CASES); do \
	  if $(PYTHON) $(ECO1_NETS_TOOL) compare $< $(ECO1_HELD_TESTS)/$$case.def $(ECO1_ROUTE_ECO).nets.routed \
	      > $(ECO1_HELD_TESTS)/$$case.log; then echo "$$case: passed the comparison"; exit 1; fi; \
	  grep -qxF -f $(ECO1_HELD_TESTS)/$$case.expect $(ECO1_HELD_TESTS)/$$case.log \
	    || { echo "$$case: failed without its error"; cat $(ECO1_HELD_TESTS)/$$case.log; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done
