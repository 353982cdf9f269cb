# ----------------------------------------------------------------------------
# model.mk : reference model and learning-path unit tests
# ----------------------------------------------------------------------------
PYTHON ?= python3

.PHONY: test-model lane-vectors

test-model:
	$(PYTHON) model/test_model.py

lane-vectors:
	$(PYTHON) model/gen_lane_vectors.py --output tests/cases/lane_vectors.hex
