# ----------------------------------------------------------------------------
# lane.mk : lane lint and unit test
# ----------------------------------------------------------------------------

LANE_BUILD   := build/lane_rtl
LANE_RTL     := rtl/dpd_pkg.sv rtl/dpd_clock_gate.sv \
                $(filter-out rtl/dpd_lane.sv,$(sort $(wildcard rtl/dpd_lane_*.sv))) rtl/dpd_lane.sv
LANE_SIM     := sim/asap7_icg.sv
LANE_TB      := tests/lane/dpd_lane_tb.sv
LANE_LINT    := tests/lane/lint.vlt
LANE_VECTORS := tests/cases/lane_vectors.hex
LANE_JOBS    ?= 4

# The bench runs in well under a second, so its C++ is built without optimisation
LANE_VERILATE = verilator --binary --timing -Wno-INITIALDLY \
                --build-jobs $(LANE_JOBS) -CFLAGS -O0 --top-module dpd_lane_tb

.PHONY: lint-lane test-lane test-lane-b3

# ============================================================================
# Lint
# ============================================================================
lint-lane:
	verilator --lint-only -Wall --top-module dpd_lane $(LANE_LINT) $(LANE_RTL) $(LANE_SIM)

# ============================================================================
# Unit test, BRANCHES from the package
# ============================================================================
test-lane: lint-lane
	rm -rf $(LANE_BUILD)/test
	mkdir -p $(LANE_BUILD)
	$(LANE_VERILATE) --Mdir $(LANE_BUILD)/test -o dpd_lane_tb \
	  $(LANE_LINT) $(LANE_RTL) $(LANE_SIM) $(LANE_TB) > $(LANE_BUILD)/test.log 2>&1 \
	  || { tail -n 30 $(LANE_BUILD)/test.log; exit 1; }
	$(LANE_BUILD)/test/dpd_lane_tb +vectors=$(LANE_VECTORS)

# ============================================================================
# Unit test at BRANCHES = 3
# ============================================================================
# A copy of the package with three branches and vectors from the model, both
# in the build folder.
test-lane-b3:
	rm -rf $(LANE_BUILD)/b3
	mkdir -p $(LANE_BUILD)/b3
	sed 's/BRANCHES *= *2;/BRANCHES       = 3;/' rtl/dpd_pkg.sv > $(LANE_BUILD)/b3/dpd_pkg.sv
	grep -q 'BRANCHES       = 3;' $(LANE_BUILD)/b3/dpd_pkg.sv
	python3 model/gen_lane_vectors.py --branches 3 --output $(LANE_BUILD)/b3/lane_vectors.hex
	$(LANE_VERILATE) --Mdir $(LANE_BUILD)/b3/obj -o dpd_lane_tb $(LANE_LINT) \
	  $(LANE_BUILD)/b3/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(LANE_RTL)) $(LANE_SIM) $(LANE_TB) \
	  > $(LANE_BUILD)/b3/build.log 2>&1 || { tail -n 30 $(LANE_BUILD)/b3/build.log; exit 1; }
	$(LANE_BUILD)/b3/obj/dpd_lane_tb +vectors=$(LANE_BUILD)/b3/lane_vectors.hex

# ============================================================================
# Short rst_n pulses against the swap state
# ============================================================================
# The lane with the clock and reset root and its two reset stages, wired as in
# the top.
LANE_RESET_BUILD   := $(LANE_BUILD)/reset
LANE_RESET_SOURCES := $(LANE_RTL) rtl/dpd_clock_root.sv rtl/dpd_clock_mux.sv rtl/dpd_reset_sync.sv \
                      rtl/dpd_sync.sv rtl/dpd_reset_stage.sv sim/AO22x2_ASAP7_75t_R.sv \
                      sim/INVx1_ASAP7_75t_R.sv $(LANE_SIM)
LANE_RESET_TB      := tests/lane/tb_lane_reset.sv

.PHONY: test-lane-reset

test-lane-reset: lint-lane
	rm -rf $(LANE_RESET_BUILD)
	mkdir -p $(LANE_RESET_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-INITIALDLY --build-jobs $(LANE_JOBS) -CFLAGS -O0 \
	  --top-module tb_lane_reset --Mdir $(LANE_RESET_BUILD) -o tb_lane_reset \
	  $(LANE_LINT) $(LANE_RESET_SOURCES) $(LANE_RESET_TB) > $(LANE_BUILD)/reset.log 2>&1 \
	  || { tail -n 30 $(LANE_BUILD)/reset.log; exit 1; }
	timeout 120 $(LANE_RESET_BUILD)/tb_lane_reset

CI_TESTS += test-lane-reset
