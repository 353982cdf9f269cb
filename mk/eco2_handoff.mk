# ----------------------------------------------------------------------------
# eco2_handoff.mk : hand-off views of release 1.4, the ECO'd levels
# ----------------------------------------------------------------------------

# The hand-off steps of mk/handoff.mk run again on the ECO'd layouts into a
# folder of their own, so that make handoff writes the views of release 1.3
# and of release 1.4 side by side.
HANDOFF_ECO2 := $(BUILD)/handoff_eco2

eco2_handoff_settings = HANDOFF_RELEASE=1.4 HANDOFF=$(HANDOFF_ECO2) \
  HANDOFF_TOP_FINAL=$(ECO2_TOP_FINAL) HANDOFF_LANE_FINAL=$(ECO2_LANE_FINAL)

.PHONY: handoff-eco2 handoff-check-eco2 handoff-timing-eco2

handoff-eco2: eco2-backend
	$(MAKE) --no-print-directory handoff $(eco2_handoff_settings)

handoff-check-eco2:
	$(MAKE) --no-print-directory handoff-check $(eco2_handoff_settings)

handoff-timing-eco2:
	$(MAKE) --no-print-directory handoff-timing $(eco2_handoff_settings)

ifeq ($(HANDOFF_RELEASE),)
handoff: handoff-eco2
handoff-check: handoff-check-eco2
endif
