# ----------------------------------------------------------------------------
# reports.mk : layout reports beyond the sign-off checks
# ----------------------------------------------------------------------------

REPORTS            := $(BUILD)/reports
REPORT_RUNS        := runs/reports
REPORT_THREADS     := 4
REPORT_CORNERS     := SS FF
REPORT_MODES       := func shift
REPORT_LANES       := u_lane0 u_lane1 u_lane2 u_lane3
REPORT_LANE_CLOCKS := clk_lane clk_div2
REPORT_LEAF_FANOUT := 64
REPORT_TEST_PORT   := scan_mode
REPORT_SCRIPTS     := $(wildcard scripts/flat_design.tcl scripts/report_files.py scripts/layout_files.py)

# ============================================================================
# Inputs
# ============================================================================
# REPORT_STAGE=place reads the placed levels, with parasitics estimated from
# the placement, the same at both corners. CORNER in a SPEF name stands for
# SS or FF.
REPORT_STAGE       ?= final
REPORT_LANE        ?= $(BUILD)/dpd_lane/$(REPORT_STAGE)/dpd_lane
REPORT_TOP         ?= $(BUILD)/dpd_top/$(REPORT_STAGE)/dpd_top
REPORT_LANE_DEF    ?= $(REPORT_LANE).def
REPORT_LANE_V      ?= $(REPORT_LANE).v
REPORT_LANE_LEF    ?= $(REPORT_LANE).lef
REPORT_TOP_DEF     ?= $(REPORT_TOP).def
REPORT_LANE_START  ?= $(BUILD)/dpd_lane/floorplan/dpd_lane.def
REPORT_TOP_START   ?= $(BUILD)/dpd_top/floorplan/dpd_top.def
REPORT_TOP_V       ?= $(REPORT_TOP).v
ifeq ($(REPORT_STAGE),place)
REPORT_LANE_SPEF   ?= $(REPORTS)/estimated/dpd_lane.spef
REPORT_TOP_SPEF    ?= $(REPORTS)/estimated/dpd_top.spef
else
REPORT_LANE_SPEF   ?= $(REPORT_LANE).CORNER.spef
REPORT_TOP_SPEF    ?= $(REPORT_TOP).CORNER.spef
endif
REPORT_LANE_SIGNOFF ?= $(BUILD)/so_lane_full/report.json
REPORT_TOP_SIGNOFF  ?= $(BUILD)/so_top_full/report.json

REPORT_LEFS := $(filter-out $(KIT_LEF)/asap7_tech_%,$(LEFS)) $(SRAM_LEF) $(REPORT_LANE_LEF)

# $(call flat_settings,CORNER,MODE)
flat_settings = REPORT_CORNER=$1 REPORT_MODE=$2 REPORT_TOP=dpd_top REPORT_LANES='$(REPORT_LANES)' \
  REPORT_TOP_NETLIST=$(REPORT_TOP_V) REPORT_LANE_NETLIST=$(REPORT_LANE_V) \
  REPORT_TOP_SPEF=$(subst CORNER,$1,$(REPORT_TOP_SPEF)) REPORT_LANE_SPEF=$(subst CORNER,$1,$(REPORT_LANE_SPEF)) \
  REPORT_SDC=flow/constraints/dpd_top.$2.sdc REPORT_LEAF_FANOUT=$(REPORT_LEAF_FANOUT) \
  REPORT_LANE_CLOCKS='$(REPORT_LANE_CLOCKS)' REPORT_TEST_PORT=$(REPORT_TEST_PORT)
flat_inputs = $(wildcard $(REPORT_TOP_V) $(REPORT_LANE_V) \
  $(foreach corner,$(REPORT_CORNERS),$(subst CORNER,$(corner),$(REPORT_TOP_SPEF) $(REPORT_LANE_SPEF))))
timer = openroad -exit -no_splash -threads $(REPORT_THREADS)

REPORT_TARGETS := report-flat-timing report-crossing-spread report-clock-skew report-insertion \
                  report-slvt report-utilization report-ir-drop report-cells

.PHONY: reports $(REPORT_TARGETS) report-arrivals report-estimates

# Every report runs, and the call fails if any of them failed.
reports:
	status=0; for target in $(REPORT_TARGETS); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# ============================================================================
# Estimated parasitics of the placed levels
# ============================================================================
# No report names a layout file as a prerequisite, since that would rebuild
# the layout stages. Content stamps of the files as they stand redo a step
# when they change.
report-estimates: $(REPORTS)/estimated/dpd_lane.spef $(REPORTS)/estimated/dpd_top.spef

$(REPORTS)/estimated/inputs.sha256: FORCE
	@$(call content_stamp,$@,$(wildcard $(REPORT_LANE_DEF) $(REPORT_TOP_DEF) $(REPORT_LANE_LEF) $(REPORT_LANE).SS.lib) scripts/estimate_parasitics.tcl,$(REPORT_STAGE))

$(REPORTS)/estimated/dpd_lane.spef: $(REPORTS)/estimated/inputs.sha256
	REPORT_DEF=$(REPORT_LANE_DEF) REPORT_OUT=$@ $(timer) scripts/estimate_parasitics.tcl > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

$(REPORTS)/estimated/dpd_top.spef: $(REPORTS)/estimated/inputs.sha256
	REPORT_DEF=$(REPORT_TOP_DEF) REPORT_BLOCK_LEF=$(REPORT_LANE_LEF) REPORT_BLOCK_LIB=$(REPORT_LANE).SS.lib REPORT_OUT=$@ \
	  $(timer) scripts/estimate_parasitics.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }

ifeq ($(REPORT_STAGE),place)
$(REPORTS)/arrivals.inputs.sha256: $(REPORTS)/estimated/dpd_lane.spef $(REPORTS)/estimated/dpd_top.spef
report-flat-timing: report-estimates
endif

# ============================================================================
# Flat timing, each mode and corner in a session of its own
# ============================================================================
report-flat-timing:
	mkdir -p $(REPORTS) $(REPORT_RUNS)
	status=0; for mode in $(REPORT_MODES); do for corner in $(REPORT_CORNERS); do \
	  part=$(REPORTS)/flat_timing.$$mode.$$corner; \
	  rm -f $$part.txt; \
	  $(call flat_settings,$$corner,$$mode) REPORT_OUT=$$part.txt \
	    $(timer) scripts/flat_timing.tcl > $$part.log 2>&1 || status=1; \
	  test -s $$part.txt || { echo "flat timing, $$mode mode at $$corner"; echo "result        FAIL"; \
	    echo "failure       the timer stopped, log in $$part.log"; } > $$part.txt; \
	done; done; \
	cat $(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),$(REPORTS)/flat_timing.$(mode).$(corner).txt)) \
	  > $(REPORT_RUNS)/flat_timing.txt; \
	cat $(REPORT_RUNS)/flat_timing.txt; exit $$status

# ============================================================================
# Clock arrivals at SS and FF, function mode
# ============================================================================
# The stamp is written whatever the outcome: the arrival tables, or an error
# file that the reports below print as their failure.
report-arrivals: $(foreach corner,$(REPORT_CORNERS),$(REPORTS)/arrivals.$(corner).stamp)

$(REPORTS)/arrivals.inputs.sha256: FORCE
	@$(call content_stamp,$@,$(call flat_inputs) scripts/clock_arrivals.tcl $(REPORT_SCRIPTS) flow/constraints/dpd_top.func.sdc,$(REPORT_STAGE) $(REPORT_LEAF_FANOUT) $(REPORT_LANES) $(REPORT_LANE_CLOCKS))

$(REPORTS)/arrivals.%.stamp: $(REPORTS)/arrivals.inputs.sha256
	rm -f $(addprefix $(REPORTS)/arrivals.$*.,registers.tsv pairs.tsv error)
	$(call flat_settings,$*,func) REPORT_OUT=$(REPORTS)/arrivals.$* \
	  $(timer) scripts/clock_arrivals.tcl > $(REPORTS)/arrivals.$*.log 2>&1 \
	  || { test -s $(REPORTS)/arrivals.$*.error \
	       || echo "the timer stopped, log in $(REPORTS)/arrivals.$*.log" > $(REPORTS)/arrivals.$*.error; }
	touch $@

arrival_tables = $(foreach corner,$(REPORT_CORNERS),$(corner)=$(REPORTS)/arrivals.$(corner))

# The spare flops of both layouts must each have an arrival.
arrival_spares = --lane-def $(REPORT_LANE_DEF) --top-def $(REPORT_TOP_DEF)

report-crossing-spread: report-arrivals
	mkdir -p $(REPORT_RUNS)
	$(PYTHON) scripts/crossing_spread.py --arrivals $(arrival_tables) --lanes '$(REPORT_LANES)' $(arrival_spares) \
	  --pairs $(REPORTS)/crossing_spread.pairs.tsv --report $(REPORT_RUNS)/crossing_spread.txt

report-clock-skew: report-arrivals
	mkdir -p $(REPORT_RUNS)
	$(PYTHON) scripts/clock_skew.py --arrivals $(arrival_tables) --lanes '$(REPORT_LANES)' $(arrival_spares) \
	  --report $(REPORT_RUNS)/clock_skew.txt

report-insertion: report-arrivals
	mkdir -p $(REPORT_RUNS)
	$(PYTHON) scripts/clock_insertion.py --arrivals $(arrival_tables) --lanes '$(REPORT_LANES)' $(arrival_spares) \
	  --report $(REPORT_RUNS)/clock_insertion.txt

# ============================================================================
# Layout files and sign-off figures
# ============================================================================
report-slvt:
	mkdir -p $(REPORT_RUNS)
	$(PYTHON) scripts/slvt_share.py --level dpd_lane=$(REPORT_LANE_DEF) dpd_top=$(REPORT_TOP_DEF) \
	  --lef $(REPORT_LEFS) --report $(REPORT_RUNS)/slvt_share.txt

# The start of layout is the floorplan after the scan swap.
report-utilization:
	mkdir -p $(REPORT_RUNS)
	$(PYTHON) scripts/utilization.py --lane-def $(REPORT_LANE_START) $(REPORT_LANE_DEF) \
	  --top-def $(REPORT_TOP_START) $(REPORT_TOP_DEF) \
	  --lef $(REPORT_LEFS) --sram $(notdir $(basename $(SRAM_LEF))) --plan flow/lib/plan.tcl \
	  --report $(REPORT_RUNS)/utilization.txt

report-ir-drop:
	mkdir -p $(REPORT_RUNS)
	$(PYTHON) scripts/ir_drop_sum.py --lane $(REPORT_LANE_SIGNOFF) --top $(REPORT_TOP_SIGNOFF) \
	  --report $(REPORT_RUNS)/ir_drop.txt

# ============================================================================
# Cells of the top by kind and unit, at each stage
# ============================================================================
# The tree and route stages write no netlist, and the floorplan holds the
# scan flops and a scan input tie that the synthesis netlist lacks, so these
# three stages get a netlist written from their DEF.
REPORT_CELL_KINDS  := tools/cell_kinds.tsv
REPORT_SCAN_ENABLE := scan_en
REPORT_CELL_TOP    := $(BUILD)/dpd_top

#   stage,DEF,netlist
REPORT_CELL_STAGES := floorplan,$(REPORT_CELL_TOP)/floorplan/dpd_top.def,$(REPORTS)/cells/floorplan.v \
                      place,$(REPORT_CELL_TOP)/place/dpd_top.def,$(REPORT_CELL_TOP)/place/dpd_top.v \
                      tree,$(REPORT_CELL_TOP)/cts/dpd_top.def,$(REPORTS)/cells/tree.v \
                      route,$(REPORT_CELL_TOP)/route/dpd_top.def,$(REPORTS)/cells/route.v \
                      final,$(REPORT_CELL_TOP)/final/dpd_top.def,$(REPORT_CELL_TOP)/final/dpd_top.v
cell_netlists_written = $(foreach stage,$(REPORT_CELL_STAGES),$(if $(filter $(REPORTS)/cells/%,$(lastword $(subst $(comma), ,$(stage)))),$(stage)))

# A netlist that is not written is missing, which the report names.
report-cells:
	mkdir -p $(REPORTS)/cells $(REPORT_RUNS)
	for entry in $(cell_netlists_written); do \
	  IFS=, read -r stage def netlist <<< "$$entry"; rm -f $$netlist; \
	  THREADS=$(REPORT_THREADS) REPORT_DEF=$$def REPORT_BLOCK_LEF=$(REPORT_LANE_LEF) REPORT_OUT=$$netlist \
	    $(timer) scripts/def_netlist.tcl > $$netlist.log 2>&1 || echo "no $$stage netlist, log in $$netlist.log"; \
	done
	$(PYTHON) scripts/cell_breakdown.py $(foreach stage,$(REPORT_CELL_STAGES),--stage $(subst $(comma), ,$(stage))) \
	  --lef $(REPORT_LEFS) --kinds $(REPORT_CELL_KINDS) --scan-enable $(REPORT_SCAN_ENABLE) \
	  --report $(REPORT_RUNS)/cells.txt

# ============================================================================
# Bad cases
# ============================================================================
# Each case must make its report fail and name the failure.
REPORT_TESTS := $(REPORTS)/tests
CI_TESTS     += test-reports

.PHONY: test-reports test-report-flat-timing test-report-no-tree test-report-arrivals \
        test-report-crossing test-report-layout test-report-ir-drop test-report-cells

test-reports: test-report-flat-timing test-report-no-tree test-report-arrivals test-report-crossing \
              test-report-layout test-report-ir-drop test-report-cells

small_settings = REPORT_CORNER=SS REPORT_MODE=func REPORT_TOP=small_top REPORT_LANES=u_lane0 \
  REPORT_TOP_NETLIST=tests/cases/flat_small_top.v REPORT_LANE_NETLIST=tests/cases/flat_small_lane.v \
  REPORT_TOP_SPEF=none REPORT_LANE_SPEF=none REPORT_SDC=tests/cases/flat_small.sdc REPORT_LANE_CLOCKS=clk_lane

test-report-flat-timing:
	mkdir -p $(REPORT_TESTS)
	! $(small_settings) REPORT_LEAF_FANOUT=$(REPORT_LEAF_FANOUT) REPORT_OUT=$(REPORT_TESTS)/flat_timing.txt \
	  $(timer) scripts/flat_timing.tcl > $(REPORT_TESTS)/flat_timing.log 2>&1
	scripts/expect_report.sh $(REPORT_TESTS)/flat_timing.txt 'setup slack across a lane boundary'

# The small design's leaf nets hold two registers, so a limit of one stands
# for a design whose tree is not built.
test-report-no-tree:
	mkdir -p $(REPORT_TESTS)
	rm -f $(REPORT_TESTS)/no_tree.*
	! $(small_settings) REPORT_LEAF_FANOUT=1 REPORT_OUT=$(REPORT_TESTS)/no_tree \
	  $(timer) scripts/clock_arrivals.tcl > $(REPORT_TESTS)/no_tree.log 2>&1
	! $(PYTHON) scripts/clock_skew.py --arrivals SS=$(REPORT_TESTS)/no_tree $(test_no_spares) --report $(REPORT_TESTS)/no_tree.txt
	scripts/expect_report.sh $(REPORT_TESTS)/no_tree.txt 'no clock tree'

# Layouts without spare flops, and a lane layout whose three spare flops
# the arrival tables lack.
test_no_spares = --lanes u_lane0 --lane-def tests/cases/layout_bad_lane.def --top-def tests/cases/layout_bad_top.def
test_spares    = --lanes u_lane0 --lane-def tests/cases/spares_small.def --top-def tests/cases/layout_bad_top.def
test_missed    = 'SS: 3 spare flops of the layouts have no arrival, such as u_lane0/spare_000_flop_0'

test-report-arrivals:
	mkdir -p $(REPORT_TESTS)
	! $(PYTHON) scripts/crossing_spread.py --arrivals SS=tests/cases/arrivals_bad $(test_no_spares) \
	  --report $(REPORT_TESTS)/crossing_spread.txt
	scripts/expect_report.sh $(REPORT_TESTS)/crossing_spread.txt 'u_lane0: spread 60.0 ps over 50 ps'
	! $(PYTHON) scripts/clock_skew.py --arrivals SS=tests/cases/arrivals_bad $(test_no_spares) --report $(REPORT_TESTS)/clock_skew.txt
	scripts/expect_report.sh $(REPORT_TESTS)/clock_skew.txt 'clk_lane: skew 172.0 ps over 100 ps'
	! $(PYTHON) scripts/clock_insertion.py --arrivals SS=tests/cases/arrivals_bad $(test_no_spares) --report $(REPORT_TESTS)/clock_insertion.txt
	scripts/expect_report.sh $(REPORT_TESTS)/clock_insertion.txt 'clk_lane: insertion 622.0 ps over 595 ps'
	! $(PYTHON) scripts/clock_skew.py --arrivals SS=tests/cases/arrivals_broken $(test_no_spares) --report $(REPORT_TESTS)/arrivals_broken.txt
	scripts/expect_report.sh $(REPORT_TESTS)/arrivals_broken.txt 'line 4 is not parsed'
	for script in crossing_spread clock_skew clock_insertion; do \
	  ! $(PYTHON) scripts/$$script.py --arrivals SS=tests/cases/arrivals_bad $(test_spares) \
	    --report $(REPORT_TESTS)/$$script.spares.txt || exit 1; \
	  scripts/expect_report.sh $(REPORT_TESTS)/$$script.spares.txt $(test_missed) || exit 1; \
	done

# From a small design through the timer: the capture clock runs through six
# more buffers than the launch clock.
crossing_settings = REPORT_CORNER=SS REPORT_MODE=func REPORT_TOP=crossing_top REPORT_LANES=u_lane0 \
  REPORT_TOP_NETLIST=tests/cases/crossing_small_top.v REPORT_LANE_NETLIST=tests/cases/crossing_small_lane.v \
  REPORT_TOP_SPEF=none REPORT_LANE_SPEF=none REPORT_SDC=tests/cases/crossing_small.sdc \
  REPORT_LANE_CLOCKS='clk_lane clk_div2' REPORT_LEAF_FANOUT=$(REPORT_LEAF_FANOUT)

test-report-crossing:
	mkdir -p $(REPORT_TESTS)
	rm -f $(REPORT_TESTS)/crossing_small.*
	$(crossing_settings) REPORT_OUT=$(REPORT_TESTS)/crossing_small \
	  $(timer) scripts/clock_arrivals.tcl > $(REPORT_TESTS)/crossing_small.log 2>&1
	! $(PYTHON) scripts/crossing_spread.py --arrivals SS=$(REPORT_TESTS)/crossing_small $(test_no_spares) \
	  --pairs $(REPORT_TESTS)/crossing_small.listing.tsv --report $(REPORT_TESTS)/crossing_small.txt
	scripts/expect_report.sh $(REPORT_TESTS)/crossing_small.txt 'u_lane0: spread .* over 50 ps'
	grep -q '^every pair .*crossing_small.listing.tsv' $(REPORT_TESTS)/crossing_small.txt
	grep -Pq '^\d+\.\d\tSS\tu_lane0\tclk_' $(REPORT_TESTS)/crossing_small.listing.tsv

test_lefs = $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
  tests/cases/layout_small_block.lef

test-report-layout:
	mkdir -p $(REPORT_TESTS)
	! $(PYTHON) scripts/slvt_share.py --level dpd_lane=tests/cases/layout_bad_lane.def dpd_top=tests/cases/layout_bad_top.def \
	  --lef $(test_lefs) --report $(REPORT_TESTS)/slvt_share.txt
	scripts/expect_report.sh $(REPORT_TESTS)/slvt_share.txt 'dpd_lane: 75.0 % SLVT over 32 %' 'no LEF names the master MYSTERY_CELL'
	! $(PYTHON) scripts/utilization.py --lane-def tests/cases/layout_bad_lane.def tests/cases/layout_bad_lane.def \
	  --top-def tests/cases/layout_bad_top.def tests/cases/layout_bad_top.def \
	  --lef $(test_lefs) --sram fakeram_256x64 --plan flow/lib/plan.tcl --report $(REPORT_TESTS)/utilization.txt
	scripts/expect_report.sh $(REPORT_TESTS)/utilization.txt 'dpd_lane: 30.0 % at the start of layout is more than 6 points' \
	  'cannot be read'

test-report-ir-drop:
	mkdir -p $(REPORT_TESTS)
	! $(PYTHON) scripts/ir_drop_sum.py --lane tests/cases/ir_lane_report.json --top tests/cases/ir_top_report.json \
	  --report $(REPORT_TESTS)/ir_drop.txt
	scripts/expect_report.sh $(REPORT_TESTS)/ir_drop.txt 'VDD: 3.25 % over 3 %' 'VSS: the drop cannot be read'

# One stage whose netlist matches and one whose netlist has lost a cell,
# gained one and changed one. The matching stage must give the register's
# unit to the logic before it and count its scan enable buffer as scan.
test-report-cells:
	mkdir -p $(REPORT_TESTS)
	! $(PYTHON) scripts/cell_breakdown.py --stage good tests/cases/cells_small.def tests/cases/cells_small.v \
	  --stage bad tests/cases/cells_small.def tests/cases/cells_bad.v --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	  --kinds $(REPORT_CELL_KINDS) --scan-enable scan_en --report $(REPORT_TESTS)/cells.txt
	scripts/expect_report.sh $(REPORT_TESTS)/cells.txt 'missing from the netlist (1): mystery_7' \
	  'missing from the DEF (1): lost_0' 'another master in the netlist (1): _11_'
	grep -Eq '^  u_core +0 +0 +1 +1 +2 +0 +4 ' $(REPORT_TESTS)/cells.txt
	grep -q '^  other: mystery_# (1, for example mystery_7)' $(REPORT_TESTS)/cells.txt
