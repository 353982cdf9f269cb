# ----------------------------------------------------------------------------
# eco2_reports.mk : own reports, simulations and pictures of ECO 2
# ----------------------------------------------------------------------------

# ============================================================================
# Inputs
# ============================================================================
# The ECO'd final layouts, and the release 1.3 layouts that they start from.
ECO2_REPORT_LANE  ?= $(BUILD)/dpd_lane_eco2/final/dpd_lane
ECO2_REPORT_TOP   ?= $(BUILD)/dpd_top_eco2/final/dpd_top
ECO2_BASE_LANE    ?= $(BUILD)/dpd_lane/final/dpd_lane
ECO2_BASE_TOP     ?= $(BUILD)/dpd_top/final/dpd_top
ECO2_LANE_SIGNOFF ?= $(BUILD)/so_lane_eco2_full/report.json
ECO2_TOP_SIGNOFF  ?= $(BUILD)/so_top_eco2_full/report.json
ECO2_LANE_CHANGES ?= flow/dpd_lane_eco2/changes.tsv
ECO2_TOP_CHANGES  ?= flow/dpd_top_eco2/changes.tsv
ECO2_LANE_NETS    ?= $(BUILD)/dpd_lane_eco2/route/dpd_lane.nets.routed
ECO2_TOP_NETS     ?= $(BUILD)/dpd_top_eco2/route/dpd_top.nets.routed
ECO2_SYNTH_LANE   ?= $(BUILD)/dpd_lane_eco2/synth/dpd_lane.v
ECO2_SYNTH_TOP    ?= $(BUILD)/dpd_top_eco2/synth/dpd_top.v
ECO2_PATCHED      ?= $(BUILD)/eco2/src

ECO2_REPORTS      := $(BUILD)/reports_eco2
ECO2_REPORT_RUNS  := runs/reports/eco2

.PHONY: reports-eco2 report-clip-crossings-eco2 report-clock-change-eco2 report-spares-eco2
.PHONY: scan-sim-eco2 xsim-eco2 eco2-drc-windows picture-eco2
.PHONY: test-eco2-reports test-eco2-spare-report test-eco2-clip-crossings test-eco2-clock-change test-eco2-drc-windows

# ============================================================================
# Reports of the base, run on the ECO'd levels
# ============================================================================
# The cell breakdown by stage belongs to the base's flow, whose stages the
# ECO does not repeat, and the spare report is replaced by ECO 2's own.
eco2_report_settings = REPORTS=$(ECO2_REPORTS) REPORT_RUNS=$(ECO2_REPORT_RUNS) \
  REPORT_LANE=$(ECO2_REPORT_LANE) REPORT_TOP=$(ECO2_REPORT_TOP) \
  REPORT_LANE_SIGNOFF=$(ECO2_LANE_SIGNOFF) REPORT_TOP_SIGNOFF=$(ECO2_TOP_SIGNOFF)
ECO2_REPORT_TARGETS = $(filter-out report-cells report-spares,$(REPORT_TARGETS))

reports-eco2:
	status=0; \
	for target in $(ECO2_REPORT_TARGETS); do \
	  $(MAKE) --no-print-directory $$target $(eco2_report_settings) || status=1; done; \
	for target in report-clip-crossings-eco2 report-clock-change-eco2 report-spares-eco2; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

# ============================================================================
# Crossings of the full-scale paths
# ============================================================================
# The crossing report takes every pair that the netlist gives. The ECO
# changes the logic at the lane outputs, so each corner must still hold
# pairs into every clip count from its lane instance and from the top's
# flag flop, or the paths were lost from the tables.
ECO2_CLIP_PAIRS := $(ECO2_REPORTS)/crossing_spread.pairs.tsv

# $(call eco2_clip_crossings,PAIRS,REPORT) lists the worst pair into each
# count by corner and instance, the listing being worst first.
eco2_clip_crossings = test -s $1 || { echo "missing input $1, from report-crossing-spread"; exit 1; }; \
  mkdir -p $(dir $2); status=0; \
  { echo "crossing spread of the full-scale paths, ECO 2"; \
    echo "input         $1"; \
    for corner in $(REPORT_CORNERS); do for lane in 0 1 2 3; do for where in u_lane$$lane top; do \
      worst=$$(awk -F'\t' -v corner=$$corner -v where=$$where -v count="u_ahb_regs.u_regs.g_clip[$$lane].u_count." \
        '$$2 == corner && $$3 == where && index($$8, count) == 1 { print; exit }' $1); \
      if [ -z "$$worst" ]; then echo "failure       $$corner: no pair into count $$lane from $$where"; status=1; \
      else printf '%-13s %s\n' "$$corner $$where" \
        "$$(echo "$$worst" | awk -F'\t' '{ printf "%s ps  %s -> %s", $$1, $$5, $$8 }')"; fi; \
    done; done; done; } > $2; \
  cat $2; exit $$status

report-clip-crossings-eco2:
	$(call eco2_clip_crossings,$(ECO2_CLIP_PAIRS),$(ECO2_REPORT_RUNS)/crossing_clip.txt)

# ============================================================================
# Clock trees before and after
# ============================================================================
# The ECO changes no clock wire, so per domain and corner the skew and the
# latest arrival must stay within the tolerance, and every domain must keep
# its count of registers. A new wire beside a clock wire adds coupling in
# the extraction: ECO 2's layouts moved these figures by 0.4 ps at most.
# ECO 1's clock step, which joined four sinks to a leaf, moved arrivals by
# up to 4.4 ps.
ECO2_CLOCK_TOLERANCE := 2.0
ECO2_BASE_REPORTS    := $(BUILD)/reports_eco2_base

# The base's arrival tables are those of its own reports, which are timed
# again only where the base's layouts changed since.
eco2_base_settings = REPORT_RUNS=$(ECO2_BASE_REPORTS) REPORT_LANE=$(ECO2_BASE_LANE) REPORT_TOP=$(ECO2_BASE_TOP)

# Figures of a skew and an insertion report, as "corner clock figure value"
# lines. Insertion is the latest arrival of the domain over its kinds of
# sink.
define ECO2_CLOCK_FIGURES
/^(SS|FF) (clk_lane|clk_div2|clk_div4|hclk) +[0-9.]+ ps over [0-9]+ registers/ {
  print $$1, $$2, "skew", $$3; print $$1, $$2, "registers", $$6; next }
/^(SS|FF) (clk_lane|clk_div2|clk_div4) .*[0-9.]+ ps \(limit/ {
  match($$0, /[0-9.]+ ps \(limit/); value = substr($$0, RSTART, RLENGTH - 10) + 0
  key = $$1 " " $$2
  if (!(key in latest) || value > latest[key]) latest[key] = value; next }
END { for (key in latest) print key, "insertion", latest[key] }
endef

# Base and ECO'd figures side by side. A figure missing on either side
# fails, as does a change of register count.
define ECO2_CLOCK_CHANGE
FNR == 1 { side++ }
{ key = $$1 " " $$2 " " $$3; value[side, key] = $$4; keys[key] = 1 }
END {
  split("SS FF", corners); split("clk_lane clk_div2 clk_div4 hclk", clocks); split("skew insertion registers", figures)
  printf "%-6s %-9s %-10s %9s %9s %8s\n", "corner", "clock", "figure", "base", "eco2", "change"
  for (c = 1; c <= 2; c++) for (k = 1; k <= 4; k++) for (f = 1; f <= 3; f++) {
    if (clocks[k] == "hclk" && figures[f] == "insertion") continue
    key = corners[c] " " clocks[k] " " figures[f]
    if (!((1, key) in value) || !((2, key) in value)) { failures[++failed] = key ": missing"; continue }
    change = value[2, key] - value[1, key]
    printf "%-6s %-9s %-10s %9s %9s %+8." (figures[f] == "registers" ? 0 : 1) "f\n", \
      corners[c], clocks[k], figures[f], value[1, key], value[2, key], change
    if (figures[f] == "registers" && change != 0) failures[++failed] = key ": " change " registers"
    if (figures[f] != "registers" && (change > tolerance || -change > tolerance))
      failures[++failed] = key ": moved by " sprintf("%+.1f", change) " ps, over " tolerance " ps"
  }
  printf "%-13s %s\n", "result", failed ? "FAIL" : "PASS"
  for (n = 1; n <= failed; n++) printf "%-13s %s\n", "failure", failures[n]
  exit failed ? 1 : 0
}
endef
export ECO2_CLOCK_FIGURES ECO2_CLOCK_CHANGE

# $(call eco2_clock_change,BASE_REPORTS,REPORTS,OUTPUT), each side a skew and
# an insertion report
eco2_clock_change = $(call need_files,$1 $2) && mkdir -p $(dir $3) $(ECO2_REPORTS) && \
  awk "$$ECO2_CLOCK_FIGURES" $1 | sort > $(ECO2_REPORTS)/$(notdir $3).base && \
  awk "$$ECO2_CLOCK_FIGURES" $2 | sort > $(ECO2_REPORTS)/$(notdir $3).eco2 && \
  status=0 && { echo "clock trees before and after ECO 2, tolerance $(ECO2_CLOCK_TOLERANCE) ps"; \
    echo "base          $(strip $1)"; echo "eco2          $(strip $2)"; \
    awk -v tolerance=$(ECO2_CLOCK_TOLERANCE) "$$ECO2_CLOCK_CHANGE" $(addprefix $(ECO2_REPORTS)/$(notdir $3).,base eco2); \
  } > $3.new || status=1; \
  mv $3.new $3; cat $3; exit $$status

report-clock-change-eco2:
	$(MAKE) --no-print-directory -k report-clock-skew report-insertion $(eco2_base_settings) \
	  || echo "the base's clock reports failed, and their figures are compared as they stand"
	$(MAKE) --no-print-directory -k report-clock-skew report-insertion $(eco2_report_settings) \
	  || echo "the ECO'd clock reports failed, and their figures are compared as they stand"
	$(call eco2_clock_change,$(addprefix $(ECO2_BASE_REPORTS)/,clock_skew.txt clock_insertion.txt),\
	  $(addprefix $(ECO2_REPORT_RUNS)/,clock_skew.txt clock_insertion.txt),$(ECO2_REPORT_RUNS)/clock_change.txt)

# ============================================================================
# Spare cells, used and unused
# ============================================================================
# The record is the base's placement record, since the ECO moves no cell.
# The reach bounds are ECO 2's own, as used spares leave gaps in clusters.
ECO2_SPARE_REPORTS := $(ECO2_REPORTS)/spares
ECO2_SPARE_BOUNDS  := flow/eco2/spare_bounds.tcl

# $(call eco2_spares,LEVEL,LAYOUT,BASE,CHAINS,SDC,BLOCK_LEF,BLOCK_LIB,RECORD,CHANGES,TABLES,REPORT)
# Arguments continued on a new line start with a space, so those that are
# joined to a word are stripped.
eco2_spares = $(call spare_tables,$1,$(strip $2).def,$(strip $5),$(strip $6),$(strip $7),1,$(strip $(10))) && \
  $(PYTHON) scripts/eco2_spare_report.py --level $1 --layout $2.def --base-layout $3.def --changes $9 \
    --tables final=$(strip $(10)) --chains $4 --spares $8 --plan $(SPARE_PLAN) --bounds $(ECO2_SPARE_BOUNDS) \
    --lef $(SPARE_LEFS) $6 --report $(11)

report-spares-eco2:
	mkdir -p $(ECO2_REPORT_RUNS)
	status=0; \
	$(call eco2_spares,dpd_lane,$(ECO2_REPORT_LANE),$(ECO2_BASE_LANE),$(ECO2_REPORT_LANE).scan_chains.tsv,$(LANE_SDC),,,\
	  $(SPARE_LANE_RECORD),$(ECO2_LANE_CHANGES),$(ECO2_SPARE_REPORTS)/dpd_lane,$(ECO2_REPORT_RUNS)/spares_lane.txt) || status=1; \
	$(call eco2_spares,dpd_top,$(ECO2_REPORT_TOP),$(ECO2_BASE_TOP),$(ECO2_REPORT_TOP).scan_chains.tsv,$(TOP_SDC),\
	  $(ECO2_REPORT_LANE).lef,$(ECO2_REPORT_LANE).SS.lib,$(SPARE_TOP_RECORD),$(ECO2_TOP_CHANGES),\
	  $(ECO2_SPARE_REPORTS)/dpd_top,$(ECO2_REPORT_RUNS)/spares_top.txt) || status=1; \
	exit $$status

# ============================================================================
# Scan shift and four-state runs
# ============================================================================
# Both levels' chains are traced on the ECO'd final netlists against the
# order files written beside them.
ECO2_SCAN_BUILD := $(BUILD)/scansim_eco2

scan-sim-eco2:
	$(MAKE) --no-print-directory -k scan-sim-lane scan-sim-top SCAN_BUILD=$(ECO2_SCAN_BUILD) \
	  SCAN_LANE_NETLIST=$(ECO2_REPORT_LANE).v SCAN_TOP_NETLIST=$(ECO2_REPORT_TOP).v \
	  SCAN_LANE_ORDER=$(ECO2_REPORT_LANE).scan_chains.tsv SCAN_TOP_ORDER=$(ECO2_REPORT_TOP).scan_chains.tsv

# The patched RTL with the patched copies of the simulation models, and the
# patched bench where the ECO changes it. The netlist runs read the base's
# package (rtl/dpd_pkg.sv), which the base's targets name, so the ECO must
# leave the package as it is.
ECO2_XSIM_RTL    = $(call files_of,dpd_top_eco2) $(addprefix $(ECO2_PATCHED)/,$(sort $(wildcard sim/*.sv)))
ECO2_XSIM_MODELS = $(addprefix $(ECO2_PATCHED)/,$(SCAN_MODELS))
ECO2_XSIM_BENCH  = $(firstword $(wildcard $(ECO2_PATCHED)/tests/xsim/dpd_top_xsim_tb.sv) $(XSIM_BENCH))

xsim-eco2:
	test -f designs/dpd_top_eco2.json || { echo "missing input designs/dpd_top_eco2.json, which lists the patched RTL"; exit 1; }
	cmp rtl/dpd_pkg.sv $(ECO2_PATCHED)/rtl/dpd_pkg.sv || { echo "the ECO patches the package, which the netlist runs read unpatched"; exit 1; }
	$(MAKE) --no-print-directory -k xsim-top SCAN_BUILD=$(ECO2_SCAN_BUILD) \
	  XSIM_RTL='$(ECO2_XSIM_RTL)' XSIM_BENCH=$(ECO2_XSIM_BENCH) SCAN_MODELS='$(ECO2_XSIM_MODELS)' \
	  LANE_NETLIST=$(ECO2_SYNTH_LANE) TOP_NETLIST=$(ECO2_SYNTH_TOP) \
	  SCAN_LANE_NETLIST=$(ECO2_REPORT_LANE).v SCAN_TOP_NETLIST=$(ECO2_REPORT_TOP).v

# ============================================================================
# DRC windows with ECO wiring
# ============================================================================
# The sign-off's DRC deck checks a sample of each die's 10 um windows, the
# same one in every run unless --seed draws another. Further draws run until
# every window that holds a changed net's wire or a used spare is checked,
# the whole sign-off run counting as a draw once its report exists. A
# failure other than an unchecked window, such as a failed DRC or an input
# that is not parsed, stops the draws at once.
#
# A draw checks 36 of the lane's 68 windows, so a window escapes eight lane
# draws with odds of 0.47^8, about 0.2%. A top draw checks 103 of 512, and
# a window escapes eight of them with odds of 0.8^8, about 17%, so the top
# can need more draws than the eight seeds below. A seed draws the same
# windows of a die whatever its layout (the base's and the ECO'd lane's
# draws of seeds 1 and 2 and of the default are equal), so the seeds can
# be given in another order, or others given, by ECO2_DRC_SEEDS.
ECO2_DRC_SEEDS   ?= 1 2 3 4 5 6 7 8
ECO2_DRC_THREADS := 2
ECO2_DRC_CONFIG  ?= signoff/dpd_LEVEL_eco2.toml
ECO2_DRC_OUT     ?= $(BUILD)/so_LEVEL_eco2_drc
ECO2_DRC_LEFS     = $(filter-out $(KIT_LEF)/asap7_tech_%,$(LEFS))
ECO2_DRC_TECH_LEF = $(filter $(KIT_LEF)/asap7_tech_%,$(LEFS))
ECO2_DRC_PYTHON   = $(or $(PYTHON_EXE),$(PYTHON))

# $(call eco2_drc_table,LAYOUT,NETS,CHANGES,FOLDERS,REPORT)
eco2_drc_table = $(ECO2_DRC_PYTHON) scripts/eco2_drc_windows.py --layout $1 --nets $2 --changes $3 \
  --tech-lef $(ECO2_DRC_TECH_LEF) --lef $(ECO2_DRC_LEFS) --signoff $4 --report $5

# $(call eco2_drc_draws,LEVEL,LAYOUT,NETS,CHANGES,FULL_RUN), each draw's
# folder named by its seed
eco2_drc_draws = draws=; draw=0; \
  while :; do \
    folders="$$(test -f $(patsubst %/,%,$5)/report.json && echo $(patsubst %/,%,$5) || true) $$draws"; \
    if [ -n "$${folders// /}" ]; then \
      if $(call eco2_drc_table,$2,$3,$4,$$folders,$(ECO2_REPORTS)/drc_windows_$1.txt) > /dev/null; then break; fi; \
      if grep '^failure' $(ECO2_REPORTS)/drc_windows_$1.txt | grep -qv 'no draw checked it$$'; then status=1; break; fi; \
    fi; \
    draw=$$((draw + 1)); \
    seed=$$(echo $(ECO2_DRC_SEEDS) | awk -v draw=$$draw '{ print $$draw }'); \
    if [ -z "$$seed" ]; then status=1; break; fi; \
    echo "$1: draw $$draw, seed $$seed"; \
    out=$(subst LEVEL,$1,$(ECO2_DRC_OUT))$$seed; \
    if [ -f $$out/report.json ] && grep -q "$$(sha256sum $2 | cut -d' ' -f1)" $$out/report.json; then \
      echo "$1: $$out judged this layout and is taken again"; \
    else \
      signoff run $(subst LEVEL,$1,$(ECO2_DRC_CONFIG)) --only drc --out $$out --seed $$seed \
        -j $(ECO2_DRC_THREADS) > $$out.log 2>&1 || true; \
    fi; \
    draws="$$draws $$out"; \
  done

# ECO2_DRC_LEVELS=lane draws for the lane alone, whose table alone is then
# written.
ECO2_DRC_LEVELS ?= lane top

eco2-drc-windows:
	mkdir -p $(ECO2_REPORTS) $(ECO2_REPORT_RUNS)
	rm -f $(foreach level,$(ECO2_DRC_LEVELS),$(ECO2_REPORTS)/drc_windows_$(level).txt)
	status=0; \
	$(if $(filter lane,$(ECO2_DRC_LEVELS)),$(call eco2_drc_draws,lane,$(ECO2_REPORT_LANE).def,$(ECO2_LANE_NETS),\
	  $(ECO2_LANE_CHANGES),$(dir $(ECO2_LANE_SIGNOFF)));) \
	$(if $(filter top,$(ECO2_DRC_LEVELS)),$(call eco2_drc_draws,top,$(ECO2_REPORT_TOP).def,$(ECO2_TOP_NETS),\
	  $(ECO2_TOP_CHANGES),$(dir $(ECO2_TOP_SIGNOFF)));) \
	for level in $(ECO2_DRC_LEVELS); do \
	  cat $(ECO2_REPORTS)/drc_windows_$$level.txt 2>/dev/null || echo "$$level: no table, see above"; done \
	  > $(ECO2_REPORT_RUNS)/drc_windows.txt; \
	cat $(ECO2_REPORT_RUNS)/drc_windows.txt; exit $$status

# ============================================================================
# Bad cases
# ============================================================================
ECO2_TESTS := $(ECO2_REPORTS)/tests
CI_TESTS   += test-eco2-reports

test-eco2-reports: test-eco2-spare-report test-eco2-clip-crossings test-eco2-clock-change test-eco2-drc-windows

# A small lane fixed with two spare gates and two rewired base pins passes.
# Its copy with a used spare's input on another net, an unlisted pin of a
# used spare untied and an unlisted spare put to use must fail on each, as
# must the fixed lane with M2 of another net over an unused inverter, and a
# change list with a short row.
# $(call eco2_spare_case,NAME,DEF,CHANGES)
eco2_spare_case = $(call eco2_spares,dpd_lane,tests/cases/$2,tests/cases/spares_small,tests/cases/spares_small.scan_chains.tsv,\
  tests/cases/spares_small.sdc,,,tests/cases/spares_small.spares.tsv,tests/cases/$3,$(ECO2_TESTS)/$1,$(ECO2_TESTS)/$1.txt) \
  > /dev/null
eco2_spare_test_settings = SPARE_PLAN=tests/cases/spares_plan.tcl SPARE_LEFS=$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  ECO2_SPARE_BOUNDS=tests/cases/eco2_bounds.tcl

test-eco2-spare-report:
	$(MAKE) --no-print-directory eco2-spare-cases $(eco2_spare_test_settings)

.PHONY: eco2-spare-cases
eco2-spare-cases:
	mkdir -p $(ECO2_TESTS)
	$(call eco2_spare_case,small,eco2_small,eco2_small.changes.tsv) || { cat $(ECO2_TESTS)/small.txt; exit 1; }
	grep -q '^result  *PASS$$' $(ECO2_TESTS)/small.txt
	grep -q '^    spare_000_aoi22_0 .* NAND2  A1 eco2_n, A2 n_1, Y eco2_m$$' $(ECO2_TESTS)/small.txt
	! { $(call eco2_spare_case,wrong,eco2_wrong,eco2_small.changes.tsv); }
	scripts/expect_report.sh $(ECO2_TESTS)/wrong.txt \
	  'item 8: spare_000_nand2_0/B (line 6): on the ECO.d layout on chain_1, not the listed n_0' \
	  'item 8: spare_000_aoi22_0/B1 is not in the change list and is not tied' \
	  'item 2: spare_001_xor2_0/A is not tied'
	! { $(call eco2_spare_case,shut,eco2_shut,eco2_small.changes.tsv); }
	scripts/expect_report.sh $(ECO2_TESTS)/shut.txt \
	  'item 7: spare_000_inv_0/A is shut' 'item 7: spare_000_inv_0/Y is shut'
	! { $(call eco2_spare_case,broken,eco2_small,eco2_broken.changes.tsv); }
	scripts/expect_report.sh $(ECO2_TESTS)/broken.txt 'eco2_broken.changes.tsv line 9 is not parsed'

# A listing with a pair into every count from every lane instance and the
# top at both corners passes, and the same listing without the FF pairs
# from lane 2 must fail on them alone.
test-eco2-clip-crossings:
	mkdir -p $(ECO2_TESTS)
	$(call eco2_clip_crossings,tests/cases/eco2_clip_pairs.tsv,$(ECO2_TESTS)/clip_pairs.txt) > /dev/null
	! ( $(call eco2_clip_crossings,tests/cases/eco2_clip_lost.tsv,$(ECO2_TESTS)/clip_lost.txt) ) > /dev/null
	grep -q '^failure  *FF: no pair into count 2 from u_lane2$$' $(ECO2_TESTS)/clip_lost.txt
	test $$(grep -c '^failure' $(ECO2_TESTS)/clip_lost.txt) = 1
	@echo "detected: FF: no pair into count 2 from u_lane2"

# The base's clock reports against themselves pass. A copy with the SS
# clk_div2 skew 5 ps higher, a clk_lane sink 3.2 ps later at FF, one
# clk_div4 register fewer and the FF hclk figures lost must fail on each,
# and the FF clk_div4 skew 1.4 ps higher is within the tolerance.
eco2_clock_case = tests/cases/eco2_clock_$1.skew.txt tests/cases/eco2_clock_$1.insertion.txt

test-eco2-clock-change:
	$(call eco2_clock_change,$(call eco2_clock_case,base),$(call eco2_clock_case,base),$(ECO2_TESTS)/clock_same.txt) > /dev/null
	grep -q '^result  *PASS$$' $(ECO2_TESTS)/clock_same.txt
	! ( $(call eco2_clock_change,$(call eco2_clock_case,base),$(call eco2_clock_case,moved),$(ECO2_TESTS)/clock_moved.txt) ) > /dev/null
	scripts/expect_report.sh $(ECO2_TESTS)/clock_moved.txt 'SS clk_div2 skew: moved by +5.0 ps, over 2.0 ps' \
	  'FF clk_lane insertion: moved by +3.2 ps, over 2.0 ps' 'SS clk_div4 registers: -1 registers' \
	  'FF hclk skew: missing' 'FF hclk registers: missing'
	! grep -q '^failure .*FF clk_div4 skew' $(ECO2_TESTS)/clock_moved.txt

# A small layout of six windows, with ECO wiring in five of them. Its first
# draw leaves two of them unchecked and must fail on both, the first and
# second draws together pass, and a clip whose vias lie in two windows
# cannot be placed on the grid and must fail.
define ECO2_CLIP_WRITER
import sys
import klayout.db as kdb

clips = {}
for line in open(sys.argv[1]):
    if line.strip() and not line.startswith("#"):
        clip, layer, *box = line.split()
        clips.setdefault(clip, []).append((int(layer), [float(value) for value in box]))
for clip, shapes in clips.items():
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco2_drc_small")
    for layer, box in shapes:
        top.shapes(layout.layer(layer, 0)).insert(kdb.DBox(*box))
    layout.write(f"{sys.argv[2]}/window{clip}.gds")
endef
export ECO2_CLIP_WRITER

# $(call eco2_drc_draw,DRAW) writes a sign-off folder of the small case
eco2_drc_draw = rm -rf $(ECO2_TESTS)/$1 && mkdir -p $(ECO2_TESTS)/$1/drc && \
  cp tests/cases/eco2_$1.json $(ECO2_TESTS)/$1/report.json && \
  $(ECO2_DRC_PYTHON) -c "$$ECO2_CLIP_WRITER" tests/cases/eco2_$1.clips.tsv $(ECO2_TESTS)/$1/drc

eco2_drc_case = $(call eco2_drc_table,tests/cases/eco2_drc_small.def,tests/cases/eco2_drc_small.nets.routed,\
  tests/cases/eco2_drc_small.changes.tsv,$(addprefix $(ECO2_TESTS)/,$1),$(ECO2_TESTS)/$2.txt) > /dev/null

test-eco2-drc-windows:
	mkdir -p $(ECO2_TESTS)
	$(call eco2_drc_draw,drc_draw1)
	$(call eco2_drc_draw,drc_draw2)
	$(call eco2_drc_draw,drc_draw3)
	! $(call eco2_drc_case,drc_draw1,drc_one)
	scripts/expect_report.sh $(ECO2_TESTS)/drc_one.txt \
	  'window 1 (column 1, row 0) holds ECO wiring and no draw checked it' \
	  'window 5 (column 2, row 1) holds ECO wiring and no draw checked it'
	test $$(grep -c '^failure' $(ECO2_TESTS)/drc_one.txt) = 2
	$(call eco2_drc_case,drc_draw1 drc_draw2,drc_two) || { cat $(ECO2_TESTS)/drc_two.txt; exit 1; }
	grep -q '^checked  *5 of 5 windows with ECO wiring$$' $(ECO2_TESTS)/drc_two.txt
	! $(call eco2_drc_case,drc_draw1 drc_draw3,drc_bad)
	scripts/expect_report.sh $(ECO2_TESTS)/drc_bad.txt 'window0.gds: its vias span .* which fits no window of the grid'

# ============================================================================
# Pictures with the used spares marked
# ============================================================================
# The picture script draws a DEF as it stands, so a copy of each ECO'd
# layout gets a ring of routing blockages around every used spare. The
# viewer draws a blockage translucent in its layer's colour, so the ring is
# stacked on Pad, which no wire of either level uses, and on M9. A ring and
# not a square, since the top's keep-out is drawn as a filled square of
# blockages on every layer. Lane spares are marked in the lane's picture
# only.
ECO2_IMAGES       ?= doc/images
ECO2_PICTURES      = $(PICTURES)/eco2
ECO2_MARK_LAYERS  := Pad Pad Pad M9

# Change list, record and DEF in, the DEF with the rings out. A used spare
# missing from the record fails.
define ECO2_MARKS
FNR == 1 { file++ }
file == 1 && $$1 ~ /^spare_/ { used[$$1] = 1; next }
file == 2 && ($$1 in used) { where[$$1] = $$6 " " $$7; next }
file < 3 { next }
/^UNITS DISTANCE MICRONS/ { split($$0, words, " "); units = words[4] }
/^BLOCKAGES [0-9]+ ;/ { split($$0, words, " "); print "BLOCKAGES " (words[2] + marks()) " ;"; write(); placed = 1; next }
/^SPECIALNETS / && !placed { print "BLOCKAGES " marks() " ;"; write(); print "END BLOCKAGES"; placed = 1 }
{ print }
function marks(   name, count) { for (name in used) count++; return 4 * count * split(layers, list, " ") }
function side(x1, y1, x2, y2,   n) {
  for (n = 1; n <= count; n++) printf "    - LAYER %s RECT ( %d %d ) ( %d %d ) ;\n", list[n], x1, y1, x2, y2
}
function write(   name, point, x, y, half, width) {
  count = split(layers, list, " "); half = int(size / 2 * units); width = int(line * units)
  for (name in used) {
    split(where[name], point, " "); x = int((point[1] + 0.4) * units); y = int((point[2] + 0.135) * units)
    side(x - half, y - half, x + half, y - half + width); side(x - half, y + half - width, x + half, y + half)
    side(x - half, y - half, x - half + width, y + half); side(x + half - width, y - half, x + half, y + half)
  }
}
END {
  for (name in used) if (!(name in where)) { print name " is in the change list and not in the record" > "/dev/stderr"; failed = 1 }
  if (!placed) { print "no SPECIALNETS section to place the marks before" > "/dev/stderr"; failed = 1 }
  exit failed
}
endef
export ECO2_MARKS

# $(call eco2_marked,CHANGES,RECORD,DEF,SIZE,LINE,OUTPUT), sizes in um
eco2_marked = $(call need_files,$1 $2 $3) && \
  awk -F'\t' -v layers='$(ECO2_MARK_LAYERS)' -v size=$4 -v line=$5 "$$ECO2_MARKS" $1 $2 $3 > $6.new && mv $6.new $6

picture-eco2:
	mkdir -p $(ECO2_PICTURES) $(ECO2_IMAGES)
	$(call eco2_marked,$(ECO2_LANE_CHANGES),$(SPARE_LANE_RECORD),$(ECO2_REPORT_LANE).def,4.0,0.5,$(ECO2_PICTURES)/dpd_lane.def)
	$(call eco2_marked,$(ECO2_TOP_CHANGES),$(SPARE_TOP_RECORD),$(ECO2_REPORT_TOP).def,8.0,0.9,$(ECO2_PICTURES)/dpd_top.def)
	$(call draw,$(ECO2_PICTURES)/dpd_lane.def,$(PICTURES)/dpd_lane_eco2_route.png,2400,,)
	$(call draw,$(ECO2_PICTURES)/dpd_lane.def,$(ECO2_IMAGES)/dpd_lane_eco2_route.png,800,,)
	$(call draw,$(ECO2_PICTURES)/dpd_top.def,$(PICTURES)/dpd_top_eco2_route.png,2400,$(ECO2_REPORT_LANE).lef,)
	$(call draw,$(ECO2_PICTURES)/dpd_top.def,$(ECO2_IMAGES)/dpd_top_eco2_route.png,760,$(ECO2_REPORT_LANE).lef,)
