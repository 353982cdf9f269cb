# ----------------------------------------------------------------------------
# spares.mk : spare cell reports of both levels
# ----------------------------------------------------------------------------

SPARE_REPORTS      := $(BUILD)/reports/spares
SPARE_PLAN         := flow/lib/plan.tcl
SPARE_CORNER       := SS
SPARE_LEFS         := $(filter-out $(KIT_LEF)/asap7_tech_%,$(LEFS)) $(SRAM_LEF)
SPARE_PLACED_ITEMS := 1 2 3 6
SPARE_FINAL_ITEMS  := 1 2 3 4 5 6 7

# The record of every spare is written by each level's placement stage.
SPARE_LANE         ?= $(BUILD)/dpd_lane
SPARE_TOP          ?= $(BUILD)/dpd_top
SPARE_LANE_RECORD  ?= $(SPARE_LANE)/place/dpd_lane.spares.tsv
SPARE_TOP_RECORD   ?= $(SPARE_TOP)/place/dpd_top.spares.tsv

CI_LAYOUT_TARGETS  += check-spares-lane check-spares-top
CI_TESTS           += test-spare-report test-spare-access
REPORT_TARGETS     += report-spares

.PHONY: check-spares-lane check-spares-top report-spares test-spare-report test-spare-access

# $(call spare_tables,LEVEL,DEF,SDC,BLOCK_LEF,BLOCK_LIB,ACCESS,OUT)
# The tables or an error file are written whatever the outcome, and the
# report fails on either a missing table or the error. They are read by the
# layout program, since the pin access test walks wires through an odb
# iterator that the open tool's Tcl lacks.
spare_tables = mkdir -p $(dir $7) && rm -f $7.* && \
  { REPORT_LEVEL=$1 REPORT_DEF=$2 REPORT_SDC=$3 REPORT_BLOCK_LEF=$4 REPORT_BLOCK_LIB=$5 REPORT_ACCESS=$6 \
    REPORT_CORNER=$(SPARE_CORNER) REPORT_OUT=$7 \
    $(LAYOUT_TOOL) -exit -threads $(REPORT_THREADS) scripts/spare_report.tcl > $7.log 2>&1 \
    || { test -s $7.error || echo "the tables stopped, log in $7.log" > $7.error; }; }

# $(call spare_report,LEVEL,DEF,RECORD,ITEMS,TABLES,CHAINS,BLOCK_LEF,REPORT)
spare_report = $(PYTHON) scripts/spare_report.py --level $1 --layout $2 --spares $3 --items '$4' \
  --tables $5 $(if $(strip $6),--chains $6) --plan $(SPARE_PLAN) --lef $(SPARE_LEFS) $7 --report $8

# ============================================================================
# Placed levels, in CI with the floorplan check
# ============================================================================
check-spares-lane: $(LANE_PLACED).def
	$(call spare_tables,dpd_lane,$<,$(LANE_SDC),,,0,$(SPARE_REPORTS)/dpd_lane.place)
	$(call spare_report,dpd_lane,$<,$(SPARE_LANE_RECORD),$(SPARE_PLACED_ITEMS),place=$(SPARE_REPORTS)/dpd_lane.place,,,$(SPARE_REPORTS)/dpd_lane.place.txt)

check-spares-top: $(TOP_PLACED).def $(LANE_PLACED).lef $(LANE_PLACED).SS.lib
	$(call spare_tables,dpd_top,$<,$(TOP_SDC),$(LANE_PLACED).lef,$(LANE_PLACED).SS.lib,0,$(SPARE_REPORTS)/dpd_top.place)
	$(call spare_report,dpd_top,$<,$(SPARE_TOP_RECORD),$(SPARE_PLACED_ITEMS),place=$(SPARE_REPORTS)/dpd_top.place,,$(LANE_PLACED).lef,$(SPARE_REPORTS)/dpd_top.place.txt)

# ============================================================================
# Final levels, in the reports of make signoff
# ============================================================================
# The trees are read on the clock stage's layout as well as the final one,
# and the chains in both stages' files. No layout file is a prerequisite,
# so that the report never rebuilds a stage.
SPARE_BLOCK_LEF ?= $(SPARE_LANE)/final/dpd_lane.lef
SPARE_BLOCK_LIB ?= $(SPARE_LANE)/final/dpd_lane.SS.lib

# $(call spare_final,LEVEL,LEVEL_DIR,SDC,BLOCK_LEF,BLOCK_LIB,RECORD,REPORT)
spare_final = $(call spare_tables,$1,$2/cts/$1.def,$3,$4,$5,0,$(SPARE_REPORTS)/$1.cts) && \
  $(call spare_tables,$1,$2/final/$1.def,$3,$4,$5,1,$(SPARE_REPORTS)/$1.final) && \
  $(call spare_report,$1,$2/final/$1.def,$6,$(SPARE_FINAL_ITEMS),final=$(SPARE_REPORTS)/$1.final cts=$(SPARE_REPORTS)/$1.cts, \
    $2/cts/$1.scan_chains.tsv $(wildcard $2/final/$1.scan_chains.tsv),$4,$7)

# Both levels are reported, and the call fails if either failed.
report-spares:
	mkdir -p $(REPORT_RUNS)
	status=0; \
	$(call spare_final,dpd_lane,$(SPARE_LANE),$(LANE_SDC),,,$(SPARE_LANE_RECORD),$(REPORT_RUNS)/spares_lane.txt) || status=1; \
	$(call spare_final,dpd_top,$(SPARE_TOP),$(TOP_SDC),$(SPARE_BLOCK_LEF),$(SPARE_BLOCK_LIB),$(SPARE_TOP_RECORD),$(REPORT_RUNS)/spares_top.txt) || status=1; \
	exit $$status

# ============================================================================
# Bad cases
# ============================================================================
# A small lane layout passes. Its spoiled copy has a spare moved, one
# resized, one recorded and missing, an output with a load, an input left
# untied, a gate input on a clock, a flop in a chain file, a flop on the
# other domain's clock, a flop's scan input on a chain net and no spare
# flop of clk_lane, and the report must name each one and fail.
SPARE_TESTS := $(REPORTS)/tests/spares

# $(call spare_case,NAME)
spare_case = $(call spare_tables,dpd_lane,tests/cases/$1.def,tests/cases/spares_small.sdc,,,0,$(SPARE_TESTS)/$1) && \
  $(PYTHON) scripts/spare_report.py --level dpd_lane --layout tests/cases/$1.def --spares tests/cases/$1.spares.tsv \
    --items '1 2 3 4 5 6' --tables final=$(SPARE_TESTS)/$1 --chains tests/cases/$1.scan_chains.tsv \
    --plan tests/cases/spares_plan.tcl --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
    --report $(SPARE_TESTS)/$1.txt > /dev/null

test-spare-report:
	$(call spare_case,spares_small)
	grep -q '^result  *PASS$$' $(SPARE_TESTS)/spares_small.txt
	! { $(call spare_case,spares_bad); }
	scripts/expect_report.sh $(SPARE_TESTS)/spares_bad.txt \
	  'item 1: spare_001_buf_1 of the record is missing from the layout' \
	  'item 1: the domain clk_lane has no spare flop' \
	  'item 2: spare_001_buf_0/Y drives 1 loads' \
	  'item 2: spare_001_nor2_0/B is not tied' \
	  'item 2: spare_001_xor2_0/A is on the clock net clk_lane' \
	  'item 2: spare_000_flop_1/SI is not tied' \
	  'item 3: clk_lane: no spare to measure to' \
	  'item 4: spare_001_flop_0 on the final layout is clocked by clk_lane, not clk_div2' \
	  'item 5: spare_001_flop_0 is in the chain file' \
	  'item 5: spare_000_flop_1/SI on the final layout is on the chain net chain_1' \
	  'item 6: spare_000_aoi22_0 is a AOI22xp5_ASAP7_75t_R, not the recorded AOI22x1_ASAP7_75t_R' \
	  'item 6: spare_001_inv_0 moved from'

# M2 of another net over every track of a spare inverter's pins must shut
# them, and the same layout without it must leave every pin open.
# $(call spare_access_case,NAME)
spare_access_case = $(call spare_tables,dpd_lane,tests/cases/$1.def,tests/cases/spares_small.sdc,,,1,$(SPARE_TESTS)/$1.access) && \
  $(PYTHON) scripts/spare_report.py --level dpd_lane --layout tests/cases/$1.def --spares tests/cases/$1.spares.tsv \
    --items 7 --tables final=$(SPARE_TESTS)/$1.access --plan tests/cases/spares_plan.tcl \
    --lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef --report $(SPARE_TESTS)/$1.access.txt > /dev/null

test-spare-access:
	$(call spare_access_case,spares_small) || { cat $(SPARE_TESTS)/spares_small.access.txt; exit 1; }
	! { $(call spare_access_case,spares_shut); }
	scripts/expect_report.sh $(SPARE_TESTS)/spares_shut.access.txt \
	  'item 7: spare_000_inv_0/A is shut' 'item 7: spare_000_inv_0/Y is shut'
