# ----------------------------------------------------------------------------
# eco2_signoff.mk : sign-off of the ECO'd lane and top
# ----------------------------------------------------------------------------

# The ECO'd levels sign off after the base's, one whole run at a time: the
# frozen check compares with the base's final layouts, and the ECO'd top's
# check of its levels reads the ECO'd lane's report.
.PHONY: signoff-eco2 signoff-lane-eco2 signoff-top-eco2 signoff-scripts-eco2 ci-eco2

SIGNOFF_LANE_ECO2_OUT := $(BUILD)/so_lane_eco2_full
SIGNOFF_TOP_ECO2_OUT  := $(BUILD)/so_top_eco2_full

signoff: signoff-eco2

signoff-eco2: signoff-lane-eco2 signoff-top-eco2 signoff-scripts-eco2

signoff-lane-eco2: eco2-finish-lane eco2-synth-lane eco2-sources | signoff-top
	signoff run signoff/dpd_lane_eco2.toml --out $(SIGNOFF_LANE_ECO2_OUT) $(SIGNOFF_FLAGS)

signoff-top-eco2: eco2-finish-top eco2-synth-top eco2-sources | signoff-lane-eco2
	signoff run signoff/dpd_top_eco2.toml --out $(SIGNOFF_TOP_ECO2_OUT) $(SIGNOFF_FLAGS)

# The further draws of the DRC deck over the windows with ECO wiring run
# apart, with make eco2-drc-windows, since each draw is a sign-off run.
signoff-scripts-eco2: | signoff-top-eco2
	$(MAKE) -k reports-eco2 scan-sim-eco2 xsim-eco2

# ============================================================================
# Checks in CI
# ============================================================================
# Lock, design description and bench of both ECO'd levels on the patched
# copy, with the unit benches of the patched copy among CI_TESTS.
ci-checks: ci-eco2

ci-eco2: ci-function-eco2
