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
	$(VERILATOR) $(LEARNING_FLAGS) --top-module tb_dpd_correlator \
	  -Mdir $(LEARNING_BUILD)/correlator -o tb -f tests/learning/correlator.f
	$(LEARNING_BUILD)/correlator/tb

test-solver:
	$(VERILATOR) $(LEARNING_FLAGS) --top-module tb_dpd_solver \
	  -Mdir $(LEARNING_BUILD)/solver -o tb -f tests/learning/solver.f
	$(LEARNING_BUILD)/solver/tb
