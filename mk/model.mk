# ----------------------------------------------------------------------------
# model.mk : reference model and learning-path unit tests
# ----------------------------------------------------------------------------
PYTHON         ?= python3
VERILATOR      ?= verilator
LEARNING_BUILD := build/learning
LEARNING_FLAGS := --binary --timing -j 2 --timescale 1ns/1ps -Wall -Wno-UNUSEDPARAM -Wno-INITIALDLY

.PHONY: test-model lane-vectors learning-vectors test-learning test-correlator test-solver

# ============================================================================
# Model
# ============================================================================
test-model:
	$(PYTHON) model/test_model.py

lane-vectors:
	$(PYTHON) model/gen_lane_vectors.py --output tests/cases/lane_vectors.hex

learning-vectors:
	$(PYTHON) model/gen_learning_vectors.py --output tests/cases

# ============================================================================
# Correlator and solver testbenches
# ============================================================================
test-learning: test-correlator test-solver

test-correlator:
	mkdir -p $(LEARNING_BUILD)/correlator
	$(VERILATOR) $(LEARNING_FLAGS) --top-module tb_dpd_correlator \
	  -Mdir $(LEARNING_BUILD)/correlator -o tb -f tests/learning/correlator.f
	$(LEARNING_BUILD)/correlator/tb

test-solver:
	mkdir -p $(LEARNING_BUILD)/solver
	$(VERILATOR) $(LEARNING_FLAGS) --top-module tb_dpd_solver \
	  -Mdir $(LEARNING_BUILD)/solver -o tb -f tests/learning/solver.f
	$(LEARNING_BUILD)/solver/tb

# ============================================================================
# Same benches at BRANCHES = 3, on a scratch copy of the package
# ============================================================================
LEARNING_B3 := $(LEARNING_BUILD)/branches3

.PHONY: test-learning-branches3

test-learning-branches3:
	rm -rf $(LEARNING_B3)
	mkdir -p $(LEARNING_B3)/tests/cases
	sed 's/BRANCHES *= *[0-9]*;/BRANCHES = 3;/' rtl/dpd_pkg.sv > $(LEARNING_B3)/dpd_pkg.sv
	$(PYTHON) model/gen_learning_vectors.py --package $(LEARNING_B3)/dpd_pkg.sv \
	  --output $(LEARNING_B3)/tests/cases
	for bench in correlator solver; do \
	  sed 's|^rtl/dpd_pkg.sv|$(LEARNING_B3)/dpd_pkg.sv|' tests/learning/$$bench.f > $(LEARNING_B3)/$$bench.f && \
	  $(VERILATOR) $(LEARNING_FLAGS) --top-module tb_dpd_$$bench \
	    -Mdir $(LEARNING_B3)/$$bench -o tb -f $(LEARNING_B3)/$$bench.f && \
	  (cd $(LEARNING_B3) && ./$$bench/tb) || exit 1; \
	done
