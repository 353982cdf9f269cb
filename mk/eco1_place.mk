# ----------------------------------------------------------------------------
# eco1_place.mk : ECO 1 from the released top to a placed layout
# ----------------------------------------------------------------------------

# This file is read after eco1.mk and before layout.mk, so its lists of
# prerequisites name no variable of layout.mk.
ECO1_LAYOUT     := $(BUILD)/dpd_top_eco1
ECO1_RELEASED   := $(BUILD)/dpd_top/final/dpd_top
ECO1_FLOW       := flow/dpd_top_eco1
ECO1_CONES      := $(ECO1_LAYOUT)/cones/cones.tsv
ECO1_IMPORT     := $(ECO1_LAYOUT)/import/dpd_top
ECO1_LEGAL      := $(ECO1_LAYOUT)/legalize/dpd_top
ECO1_CLOCKED    := $(ECO1_LAYOUT)/clock/dpd_top
ECO1_SCAN       := $(ECO1_LAYOUT)/scan/dpd_top
ECO1_REPAIR     := $(ECO1_LAYOUT)/repair/dpd_top
ECO1_PLACED     := $(ECO1_LAYOUT)/place/dpd_top
ECO1_LANE_DIR   := $(BUILD)/dpd_lane/final

# Registers of the release whose fan-in changes; every new register is
# found by name.
ECO1_CHANGED := u_ahb_regs.u_regs.response_rdata[0:15] u_ahb_regs.u_regs.response_error \
                u_ahb_regs.u_front.ahb_hrdata[8:9]

# The cones come from the patched top's synthesis (mk/eco1.mk).
ECO1_CONE_NETLIST ?= $(ECO1_NETLIST)

ECO1_SCRIPTS = $(ECO1_FLOW)/setup.tcl $(ECO1_FLOW)/access.tcl $(ECO1_FLOW)/mix_spef.py flow/dpd_top/setup.tcl $(LAYOUT_LIBRARY) \
               $(TOP_SDC) flow/constraints/dpd_top.shift.sdc
ECO1_VIEWS   = $(ECO1_LANE_DIR)/dpd_lane.lef $(ECO1_LANE_DIR)/dpd_lane.SS.lib $(ECO1_LANE_DIR)/dpd_lane.FF.lib \
               $(foreach corner,SS FF,$(ECO1_RELEASED).$(corner).spef) $(TOP_CORNER_VIEWS)

# One check in one mode at one corner a pass: the limits of slew, load and
# fanout first, then hold and setup in the released order.
ECO1_PASSES  := func.SS.design func.FF.hold shift.FF.hold shift.SS.hold func.SS.setup
ECO1_CHAIN    = $(ECO1_SCAN) $(foreach pass,$(ECO1_PASSES),$(ECO1_REPAIR).$(pass))

.PHONY: eco1-cones eco1-import eco1-legalize eco1-clock eco1-scan eco1-repair eco1-place \
        test-eco1-compare

eco1-cones:      $(ECO1_CONES)
eco1-import:     $(ECO1_IMPORT).def
eco1-legalize:   $(ECO1_LEGAL).def
eco1-clock:      $(ECO1_CLOCKED).def
eco1-scan:       $(ECO1_SCAN).def
eco1-repair:     $(lastword $(ECO1_CHAIN)).def
eco1-place:      $(ECO1_PLACED).def $(ECO1_PLACED).slack.rpt

# $(call eco1_stage,SCRIPT,LOG,ENVIRONMENT)
eco1_stage = $(call run_layout,$(ECO1_FLOW)/$1,$2,LANE_VIEWS=$(ECO1_LANE_DIR) ECO_DIR=$(ECO1_LAYOUT) PYTHON=$(PYTHON) $3)

# $(call eco1_compare,STAGE): cells, nets and wiring against the release,
# listed beside the stage's layout
eco1_compare = $(PYTHON) $(ECO1_FLOW)/compare_def.py --released $(ECO1_RELEASED).def --eco $1.def --check \
  > $1.compare.log || { cat $1.compare.log; exit 1; }

# ============================================================================
# Cones
# ============================================================================
$(ECO1_CONES).sha256: $(ECO1_CONE_NETLIST) $(ECO1_RELEASED).def $(ECO1_RELEASED).v $(foreach corner,SS FF,$(ECO1_RELEASED).$(corner).spef) FORCE
	@$(call content_stamp,$@,$(ECO1_CONE_NETLIST) $(ECO1_RELEASED).v $(LEFS) $(SRAM_LEF) $(ECO1_LANE_DIR)/dpd_lane.lef $(ECO1_FLOW)/extract_cones.py,$(ECO1_CHANGED))

$(ECO1_CONES): $(ECO1_CONES).sha256
	$(PYTHON) $(ECO1_FLOW)/extract_cones.py --patched $(ECO1_CONE_NETLIST) --released $(ECO1_RELEASED).v \
	  $(foreach lef,$(filter-out %_tech_1x_201209.lef,$(LEFS)) $(SRAM_LEF) $(ECO1_LANE_DIR)/dpd_lane.lef,--lef $(lef)) \
	  $(foreach register,$(ECO1_CHANGED),--changed '$(register)') --output $@

# ============================================================================
# Import, placement, clock and scan
# ============================================================================
$(ECO1_IMPORT).inputs.sha256: $(ECO1_CONES) FORCE
	@$(call content_stamp,$@,$(ECO1_CONES) $(ECO1_RELEASED).def $(ECO1_SCRIPTS) $(ECO1_FLOW)/import.tcl $(ECO1_FLOW)/compare_def.py,$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(ECO1_IMPORT).odb $(ECO1_IMPORT).def &: $(ECO1_IMPORT).inputs.sha256
	$(call eco1_stage,import.tcl,$(ECO1_LAYOUT)/import/import.log,)
	$(call eco1_compare,$(ECO1_IMPORT))

$(ECO1_LEGAL).inputs.sha256: $(ECO1_IMPORT).def FORCE
	@$(call content_stamp,$@,$(ECO1_IMPORT).def $(ECO1_SCRIPTS) $(ECO1_FLOW)/legalize.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(ECO1_LEGAL).odb $(ECO1_LEGAL).def &: $(ECO1_LEGAL).inputs.sha256
	$(call eco1_stage,legalize.tcl,$(ECO1_LAYOUT)/legalize/legalize.log,)
	$(call eco1_compare,$(ECO1_LEGAL))

$(ECO1_CLOCKED).inputs.sha256: $(ECO1_LEGAL).def FORCE
	@$(call content_stamp,$@,$(ECO1_LEGAL).def $(ECO1_CONES) $(ECO1_SCRIPTS) $(ECO1_VIEWS) $(ECO1_FLOW)/clock.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(ECO1_CLOCKED).odb $(ECO1_CLOCKED).def &: $(ECO1_CLOCKED).inputs.sha256
	$(call eco1_stage,clock.tcl,$(ECO1_LAYOUT)/clock/clock.log,)
	$(call eco1_compare,$(ECO1_CLOCKED))

$(ECO1_SCAN).inputs.sha256: $(ECO1_CLOCKED).def FORCE
	@$(call content_stamp,$@,$(ECO1_CLOCKED).def $(ECO1_SCRIPTS) flow/lib/top_scan.tcl $(ECO1_FLOW)/scan.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(ECO1_SCAN).odb $(ECO1_SCAN).def &: $(ECO1_SCAN).inputs.sha256
	$(call eco1_stage,scan.tcl,$(ECO1_LAYOUT)/scan/scan.log,)
	$(call eco1_compare,$(ECO1_SCAN))

# ============================================================================
# Repair of the new paths on estimated wires
# ============================================================================
# $(call eco1_pass,INDEX,PASS)
eco1_pass = $(call eco1_stage,repair.tcl,$(ECO1_LAYOUT)/repair/repair.$2.log,ECO_MODE=$(word 1,$(subst ., ,$2)) \
  ECO_CORNER=$(word 2,$(subst ., ,$2)) ECO_CHECK=$(word 3,$(subst ., ,$2)) \
  ECO_INPUT=$(word $1,$(ECO1_CHAIN)) ECO_OUTPUT=$(word $(words x $(wordlist 1,$1,$(ECO1_CHAIN))),$(ECO1_CHAIN)))$(newline)	$(call eco1_compare,$(word $(words x $(wordlist 1,$1,$(ECO1_CHAIN))),$(ECO1_CHAIN)))

$(ECO1_REPAIR).inputs.sha256: $(ECO1_SCAN).def FORCE
	@$(call content_stamp,$@,$(ECO1_SCAN).def $(ECO1_SCRIPTS) $(ECO1_VIEWS) $(ECO1_FLOW)/repair.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS) $(ECO1_PASSES))

$(lastword $(ECO1_CHAIN)).odb $(lastword $(ECO1_CHAIN)).def &: $(ECO1_REPAIR).inputs.sha256
	$(foreach index,$(shell seq $(words $(ECO1_PASSES))),$(call eco1_pass,$(index),$(word $(index),$(ECO1_PASSES)))$(newline))

# ============================================================================
# Placed layout, netlist, chains and slack of the new paths
# ============================================================================
$(ECO1_PLACED).inputs.sha256: $(lastword $(ECO1_CHAIN)).def FORCE
	@$(call content_stamp,$@,$(lastword $(ECO1_CHAIN)).def $(ECO1_SCRIPTS) $(ECO1_FLOW)/place.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(ECO1_PLACED).odb $(ECO1_PLACED).def $(ECO1_PLACED).v $(ECO1_PLACED).scan_chains.tsv \
$(foreach corner,SS FF,$(ECO1_PLACED).$(corner).spef) &: $(ECO1_PLACED).inputs.sha256
	$(call eco1_stage,place.tcl,$(ECO1_LAYOUT)/place/place.log,ECO_INPUT=$(lastword $(ECO1_CHAIN)))
	$(call eco1_compare,$(ECO1_PLACED))
	$(foreach corner,SS FF,$(PYTHON) $(ECO1_FLOW)/mix_spef.py --released $(ECO1_RELEASED).$(corner).spef \
	  --nets $(ECO1_PLACED).net_states.txt --estimated $$(ls $(ECO1_PLACED).estimated*.spef | head -1) \
	  --output $(ECO1_PLACED).$(corner).spef$(newline))

# Before is the stitched layout ahead of repair, after the placed one. One
# mode and corner a session, as sign-off times them.
# $(call eco1_report,LABEL,MODE,CORNER,OUTPUT)
eco1_report = $(call eco1_stage,report.tcl,$(ECO1_LAYOUT)/place/report.$1.$2.$3.log,REPORT_INPUT=$(if $(filter before,$1),$(ECO1_SCAN),$(ECO1_PLACED)) REPORT_LABEL=$1 REPORT_MODE=$2 REPORT_CORNER=$3 REPORT_OUT=$4)

$(ECO1_PLACED).slack.rpt: $(ECO1_PLACED).def $(ECO1_FLOW)/report.tcl
	rm -f $@.new
	$(foreach label,before after,$(foreach mode,func shift,$(foreach corner,SS FF,$(call eco1_report,$(label),$(mode),$(corner),$@.new)$(newline))))
	mv $@.new $@
	cat $@

# ============================================================================
# Flat clock reports of the placed layout
# ============================================================================
# The project's own reports, timed flat with both levels, on the released
# parasitics and the estimates of the new and changed nets. Their tables
# and results stay in the ECO's build folder.
ECO1_PLACE_REPORTS := $(ECO1_LAYOUT)/reports

.PHONY: eco1-arrivals

eco1-arrivals: $(ECO1_PLACED).def $(foreach corner,SS FF,$(ECO1_PLACED).$(corner).spef)
	status=0; for target in report-crossing-spread report-clock-skew report-insertion; do \
	  $(MAKE) --no-print-directory $$target REPORT_TOP=$(ECO1_PLACED) REPORTS=$(ECO1_PLACE_REPORTS) \
	    REPORT_RUNS=$(ECO1_PLACE_REPORTS)/runs || status=1; done; exit $$status

# ============================================================================
# Check of the comparison
# ============================================================================
# The routed top ahead of its released repairs differs from the release in
# cells, places and wires, and the comparison must fail on it. The layout
# is named in the recipe alone, so that make never builds the released
# stages again.
ECO1_BAD_LAYOUT := $(BUILD)/dpd_top/route/dpd_top.def

test-eco1-compare:
	test -f $(ECO1_BAD_LAYOUT)
	mkdir -p $(BUILD)/tests
	! $(PYTHON) $(ECO1_FLOW)/compare_def.py --released $(ECO1_RELEASED).def --eco $(ECO1_BAD_LAYOUT) --check \
	  --lists $(BUILD)/tests/eco1_compare > $(BUILD)/tests/eco1_compare.log 2>&1
	grep -q '^FAIL' $(BUILD)/tests/eco1_compare.log
