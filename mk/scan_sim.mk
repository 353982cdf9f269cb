# ----------------------------------------------------------------------------
# scan_sim.mk : scan shift and unknown-state simulations of netlists
# ----------------------------------------------------------------------------

include tools/sim.mk

SCAN_BUILD        := $(BUILD)/scansim
SCAN_CELLS        := $(SCAN_BUILD)/cells/asap7_cells.v
SCAN_MODELS       := sim/asap7_icg.sv sim/fakeram_256x64.sv
SCAN_CHECK        := tests/scan/scan_shift_check.sv
SCAN_CASES        := tests/cases/netlist_edits.py

# Final netlists and the chain order files beside them. Without an order
# file the lengths are the flops counted along each chain in the netlist.
SCAN_LANE_NETLIST ?= $(BUILD)/dpd_lane/final/dpd_lane.v
SCAN_TOP_NETLIST  ?= $(BUILD)/dpd_top/final/dpd_top.v
SCAN_LANE_ORDER   ?= $(wildcard $(dir $(SCAN_LANE_NETLIST))dpd_lane.scan_chains.tsv)
SCAN_TOP_ORDER    ?= $(wildcard $(dir $(SCAN_TOP_NETLIST))dpd_top.scan_chains.tsv)

XSIM_BUILD        := $(SCAN_BUILD)/xsim
XSIM_BENCH        := tests/xsim/dpd_top_xsim_tb.sv
XSIM_RTL          := rtl/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                     $(sort $(wildcard sim/*.sv))

.PHONY: scan-cells scan-sim-lane scan-sim-top scan-standin test-scan-sim-bad
.PHONY: xsim-top xsim-top-rtl xsim-top-synth xsim-top-final test-xsim-top-bad

# $(call need_files,FILES)
need_files = for file in $1; do test -f $$file || { echo "missing input $$file"; exit 1; }; done

# ============================================================================
# Cell models
# ============================================================================
# Cell functions come from the kit's Liberty, which every threshold flavour
# shares. The clock gate's function is a state table that is not read, so
# its model is the one in sim/.
scan-cells: $(SCAN_CELLS)

$(SCAN_CELLS): $(LIBS)
	mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$(LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new' \
	  > $(@D)/yosys.log 2>&1 || { tail -n 20 $(@D)/yosys.log; exit 1; }
	grep -q '^module SDFHx1_ASAP7_75t_SL' $@.new
	mv $@.new $@

# ============================================================================
# Scan shift
# ============================================================================
# $(call trace_chains,DIR,NETLIST,TOP,CHAINS,LANE_NETLIST,ORDER,LANE_ORDER)
# The top's order file numbers its own chains from 0, so they start at 24.
trace_chains = mkdir -p $1 && $(call need_files,$2 $5) && \
  $(PYTHON) scripts/scan_chains.py --netlist $2 --top $3 --chains $4 \
    $(if $5,--lane-netlist $5 --order-first 24) $(if $6,--order $6) $(if $7,--lane-order $7) \
    --plusargs $1/chains.args --report $1/chains.txt

# $(call scan_shift,BENCH,DIR,NETLISTS,CHAIN_ARGUMENTS)
scan_shift = $(call need_files,$3) && \
  status=0; $(call simulate,$1,$(SCAN_CHECK) tests/scan/$1.sv $(SCAN_CELLS) $(SCAN_MODELS) $3,-f $4,$2/shift.log,900) \
    || status=$$?; \
  grep -E '^SCAN pass|SCAN FAIL|^scan:' $2/shift.log || true; \
  if [ $$status -ne 0 ] || [ "$$(grep -E '^SCAN (PASS|FAIL)$$' $2/shift.log | tail -n 1)" != "SCAN PASS" ]; then \
    echo "scan shift failed (exit $$status), log in $2/shift.log"; exit 1; fi

scan-sim-lane: $(SCAN_CELLS)
	$(call trace_chains,$(SCAN_BUILD)/lane,$(SCAN_LANE_NETLIST),dpd_lane,6,,$(SCAN_LANE_ORDER),)
	$(call scan_shift,dpd_lane_scan_tb,$(SCAN_BUILD)/lane,$(SCAN_LANE_NETLIST),$(SCAN_BUILD)/lane/chains.args)

scan-sim-top: $(SCAN_CELLS)
	$(call trace_chains,$(SCAN_BUILD)/top,$(SCAN_TOP_NETLIST),dpd_top,32,$(SCAN_LANE_NETLIST),$(SCAN_TOP_ORDER),$(SCAN_LANE_ORDER))
	$(call scan_shift,dpd_top_scan_tb,$(SCAN_BUILD)/top,$(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST),$(SCAN_BUILD)/top/chains.args)

# Stitched copies of the placed netlists, a known good structure for trying
# the checks: make scan-sim-lane SCAN_LANE_NETLIST=$(SCAN_BUILD)/standin/dpd_lane.v
scan-standin:
	$(call need_files,$(BUILD)/dpd_lane/place/dpd_lane.v $(BUILD)/dpd_top/place/dpd_top.v)
	$(PYTHON) $(SCAN_CASES) stitch --netlist $(BUILD)/dpd_lane/place/dpd_lane.v \
	  --output $(SCAN_BUILD)/standin/dpd_lane.v --chains 6
	$(PYTHON) $(SCAN_CASES) stitch --netlist $(BUILD)/dpd_top/place/dpd_top.v \
	  --output $(SCAN_BUILD)/standin/dpd_top.v --chains 8 --first-port 24

# One link of lane chain 2 is cut. The trace must name that chain, and the
# shift, run with the lengths of the sound netlist, must fail on it alone.
test-scan-sim-bad: $(SCAN_CELLS)
	$(call trace_chains,$(SCAN_BUILD)/bad/sound,$(SCAN_LANE_NETLIST),dpd_lane,6,,,)
	$(PYTHON) $(SCAN_CASES) cut --netlist $(SCAN_LANE_NETLIST) --output $(SCAN_BUILD)/bad/dpd_lane.v --chain 2
	! ( $(call trace_chains,$(SCAN_BUILD)/bad,$(SCAN_BUILD)/bad/dpd_lane.v,dpd_lane,6,,,) ) \
	  > $(SCAN_BUILD)/bad/trace.log 2>&1
	grep '^FAIL dpd_lane: chain 2 ' $(SCAN_BUILD)/bad/trace.log
	! ( $(call scan_shift,dpd_lane_scan_tb,$(SCAN_BUILD)/bad,$(SCAN_BUILD)/bad/dpd_lane.v,$(SCAN_BUILD)/bad/sound/chains.args) )
	grep -q 'SCAN FAIL chain 2:' $(SCAN_BUILD)/bad/shift.log
	! grep 'SCAN FAIL chain [013-5]:' $(SCAN_BUILD)/bad/shift.log
	grep -q '^scan: 5 passed, 1 failed' $(SCAN_BUILD)/bad/shift.log
	@echo "detected: chain 2 cut, by the trace and by the shift"

# ============================================================================
# Unknown start state, reset and first update
# ============================================================================
# The run on the final netlists took over 900 s once in a clean checkout
# and 8.5 minutes beside another run, so each run gets 2,700 s.
XSIM_TIME_LIMIT := 2700

# $(call xsim_run,VIEW,FILES,ARGUMENTS)
xsim_run = mkdir -p $(XSIM_BUILD) && $(call need_files,$2) && \
  status=0; $(call simulate,dpd_top_xsim_tb,$2 $(XSIM_BENCH),$3,$(XSIM_BUILD)/$1.log,$(XSIM_TIME_LIMIT)) || status=$$?; \
  grep -E '^XSIM|XSIM FAIL' $(XSIM_BUILD)/$1.log | head -n 60 || true; \
  if [ $$status -ne 0 ] || [ "$$(grep -E '^XSIM (PASS|FAIL)$$' $(XSIM_BUILD)/$1.log | tail -n 1)" != "XSIM PASS" ]; then \
    echo "$1 unknown-state run failed (exit $$status), log in $(XSIM_BUILD)/$1.log"; exit 1; fi

xsim-top: xsim-top-rtl xsim-top-synth xsim-top-final

xsim-top-rtl:
	$(call xsim_run,rtl,$(XSIM_RTL),)

xsim-top-synth: $(SCAN_CELLS)
	$(call xsim_run,synth,rtl/dpd_pkg.sv $(SCAN_CELLS) $(SCAN_MODELS) $(LANE_NETLIST) $(TOP_NETLIST),+define+XSIM_NETLIST)

xsim-top-final: $(SCAN_CELLS)
	$(call xsim_run,final,rtl/dpd_pkg.sv $(SCAN_CELLS) $(SCAN_MODELS) $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST),+define+XSIM_NETLIST)

# The clk_lane reset of lane 2 is tied off in a copy of the synthesized top,
# so its outputs stay unknown and the run must fail on them alone.
test-xsim-top-bad: $(SCAN_CELLS)
	$(call need_files,$(TOP_NETLIST))
	$(PYTHON) $(SCAN_CASES) unreset --netlist $(TOP_NETLIST) --output $(XSIM_BUILD)/bad/dpd_top.v --lane 2
	! ( $(call xsim_run,bad,rtl/dpd_pkg.sv $(SCAN_CELLS) $(SCAN_MODELS) $(LANE_NETLIST) $(XSIM_BUILD)/bad/dpd_top.v,+define+XSIM_NETLIST) )
	grep -q 'XSIM FAIL tx_out2_iq' $(XSIM_BUILD)/bad.log
	! grep -E 'XSIM FAIL (tx_out[013]|fbsw|clk_div|ahb|read|lane 0|first|no )' $(XSIM_BUILD)/bad.log
	@echo "detected: tx_out2_iq unknown with lane 2 out of reset"
