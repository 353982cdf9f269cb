# ----------------------------------------------------------------------------
# eco2.mk : ECO 2 on release 1.3, symmetric full scale at the lane outputs
# ----------------------------------------------------------------------------

ECO2          := $(BUILD)/eco2
ECO2_SRC      := $(ECO2)/src
ECO2_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO2_TREES    := rtl tb tests sim

# The released file lists, taken from the patched copy
ECO2_LANE_FILES := $(addprefix $(ECO2_SRC)/,$(call files_of,dpd_lane))
ECO2_TOP_FILES  := $(addprefix $(ECO2_SRC)/,$(call files_of,dpd_top))

.PHONY: eco2-sources

eco2-sources: $(ECO2_SRC)/applied

# ============================================================================
# Patched copy of the released sources
# ============================================================================
# The released trees are locked, so every change of the ECO is a patch that
# is applied here to a copy. Patches must apply exactly: no fuzz, no reversed
# or repeated hunk, and no reject file left behind.
$(ECO2_SRC)/inputs.sha256: FORCE
	@$(call content_stamp,$@,$(ECO2_PATCHES) $(shell find $(ECO2_TREES) -type f | sort),)

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha256
	@test -n '$(ECO2_PATCHES)' || { echo 'no patch in eco/'; exit 1; }
	rm -rf $(ECO2_SRC)/tree
	mkdir -p $(ECO2_SRC)/tree
	cp -r $(ECO2_TREES) $(ECO2_SRC)/tree/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_SRC)/tree -p1 --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -s < $$patch; done
	for tree in $(ECO2_TREES); do rm -rf $(ECO2_SRC)/$$tree; mv $(ECO2_SRC)/tree/$$tree $(ECO2_SRC)/$$tree; done
	rmdir $(ECO2_SRC)/tree
	touch $@

# ============================================================================
# Lint of the patched copy
# ============================================================================
# The units as the released lint targets take them, then each level whole.
.PHONY: lint-eco2

ECO2_LANE      := $(CURDIR)/$(ECO2)/lane
ECO2_LANE_MAKE := $(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/mk/lane.mk LANE_BUILD=$(ECO2_LANE) \
  LANE_VECTORS=tests/cases/lane_vectors_eco2.hex

ECO2_AHB       := $(CURDIR)/$(ECO2)/ahb
ECO2_AHB_MAKE  := $(MAKE) --no-print-directory -C $(ECO2_SRC) -f $(CURDIR)/mk/ahb.mk AHB_BUILD=$(ECO2_AHB)

ECO2_LINT      := verilator --lint-only -Wall $(ECO2_SRC)/tests/lane/lint.vlt
ECO2_SIM       := $(addprefix $(ECO2_SRC)/,$(sort $(wildcard sim/*.sv)))

lint-eco2: eco2-sources
	$(ECO2_LANE_MAKE) lint-lane
	$(ECO2_AHB_MAKE) lint-ahb
	$(ECO2_LINT) --top-module dpd_lane $(ECO2_LANE_FILES) $(ECO2_SIM)
	$(ECO2_LINT) --top-module dpd_top $(ECO2_TOP_FILES) $(ECO2_SIM)

# ============================================================================
# Unit benches on the patched copy
# ============================================================================
# The lane bench reads the vectors of the release 1.4 output stage, which
# are checked against the model first.
.PHONY: test-lane-eco2 test-ahb-eco2 test-clip-flag-eco2 lane-vectors-eco2

ECO2_VECTORS := tests/cases/lane_vectors_eco2.hex

lane-vectors-eco2:
	$(PYTHON) model/gen_lane_vectors.py --symmetric --output $(ECO2_VECTORS)

test-lane-eco2: eco2-sources
	mkdir -p $(ECO2_LANE)
	$(PYTHON) model/gen_lane_vectors.py --symmetric --output $(ECO2_LANE)/lane_vectors_eco2.hex
	cmp $(ECO2_LANE)/lane_vectors_eco2.hex $(ECO2_VECTORS)
	$(ECO2_LANE_MAKE) test-lane

test-ahb-eco2: eco2-sources
	$(ECO2_AHB_MAKE) lint-ahb
	$(ECO2_AHB_MAKE) -j 2 $(addprefix $(ECO2_AHB)/,tb_sram tb_clock_root tb_ahb_regs)
	for bench in tb_sram tb_clock_root tb_ahb_regs; do timeout 60 $(ECO2_AHB)/$$bench; done

ECO2_CLIP := $(ECO2)/clip

test-clip-flag-eco2: eco2-sources
	verilator --lint-only -Wall $(ECO2_SRC)/rtl/dpd_clip_flag.sv --top-module dpd_clip_flag
	mkdir -p $(ECO2_CLIP)
	verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -j 2 -CFLAGS -O0 \
	  --top-module tb_clip_flag --Mdir $(ECO2_CLIP) -o tb_clip_flag \
	  $(ECO2_SRC)/rtl/dpd_clip_flag.sv $(ECO2_SRC)/tests/clip/tb_clip_flag.sv > $(ECO2_CLIP)/build.log 2>&1 \
	  || { tail -n 30 $(ECO2_CLIP)/build.log; exit 1; }
	timeout 60 $(ECO2_CLIP)/tb_clip_flag

CI_TESTS += test-lane-eco2 test-ahb-eco2 test-clip-flag-eco2

# ============================================================================
# Checks in CI
# ============================================================================
# The lock, the design description and the bench of each level on the
# patched copy. The design descriptions must name the same patched files.
.PHONY: ci-function-eco2

ci-function-eco2: eco2-sources
	test '$(ECO2_LANE_FILES)' = '$(call files_of,dpd_lane_eco2)'
	test '$(ECO2_TOP_FILES)' = '$(call files_of,dpd_top_eco2)'
	signoff run signoff/dpd_lane_eco2.toml --only lock,design,bench --out $(BUILD)/so_ci_lane_eco2
	signoff run signoff/dpd_top_eco2.toml --only lock,design,bench --out $(BUILD)/so_ci_top_eco2
