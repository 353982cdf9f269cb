# ----------------------------------------------------------------------------
# eco2_synth.mk : synthesis of the patched RTL of ECO 2
# ----------------------------------------------------------------------------

# The ECO's layouts are proved equal to these netlists, so they are built
# as the base's are, from the patched copy of the sources.
ECO2_LANE_SYNTH   := $(BUILD)/dpd_lane_eco2/synth
ECO2_TOP_SYNTH    := $(BUILD)/dpd_top_eco2/synth
ECO2_LANE_NETLIST := $(ECO2_LANE_SYNTH)/dpd_lane.v
ECO2_TOP_NETLIST  := $(ECO2_TOP_SYNTH)/dpd_top.v

# The patched top is built against the ECO'd lane's slow view, as the base
# top is against the base lane's.
ECO2_LANE_FINAL_DIR      := $(BUILD)/dpd_lane_eco2/final
ECO2_TOP_SYNTH_LANE_LIB  ?= $(ECO2_LANE_FINAL_DIR)/dpd_lane.SS.lib

.PHONY: eco2-synth eco2-synth-lane eco2-synth-top

eco2-synth:      eco2-synth-lane eco2-synth-top
eco2-synth-lane: $(ECO2_LANE_NETLIST) $(ECO2_LANE_SYNTH)/cells.txt
eco2-synth-top:  $(ECO2_TOP_NETLIST) $(ECO2_TOP_SYNTH)/cells.txt

$(ECO2_LANE_SYNTH)/inputs.sha256: $(ECO2_SRC)/applied FORCE
	@$(call content_stamp,$@,$(ECO2_LANE_FILES) $(LANE_SDC) $(TOOL_FILES) $(LIBS) $(LEFS),$(TOOL_VERSIONS) $(DONT_USE_LANE) $(THREADS))

$(ECO2_LANE_NETLIST) $(ECO2_LANE_SYNTH)/usage.txt &: $(ECO2_LANE_SYNTH)/inputs.sha256
	$(call synthesize,dpd_lane,$(ECO2_LANE_SYNTH),$(ECO2_LANE_FILES),$(LANE_SDC),,,,$(DONT_USE_LANE),)

$(ECO2_TOP_SYNTH)/inputs.sha256: $(ECO2_SRC)/applied $(ECO2_TOP_SYNTH_LANE_LIB) FORCE
	@$(call content_stamp,$@,$(ECO2_TOP_FILES) $(TOP_SYNTH_SDC) $(TOOL_FILES) $(LIBS) $(LEFS) $(SRAM_LIB) $(SRAM_LEF) $(ECO2_TOP_SYNTH_LANE_LIB),$(TOOL_VERSIONS) $(DONT_USE_TOP) $(KEEP_CELLS_TOP) $(THREADS))

$(ECO2_TOP_NETLIST) $(ECO2_TOP_SYNTH)/usage.txt &: $(ECO2_TOP_SYNTH)/inputs.sha256
	$(call synthesize,dpd_top,$(ECO2_TOP_SYNTH),$(ECO2_TOP_FILES),$(TOP_SYNTH_SDC),,$(SRAM_LIB) $(ECO2_TOP_SYNTH_LANE_LIB),,$(DONT_USE_TOP),$(KEEP_CELLS_TOP))

$(ECO2_LANE_SYNTH)/cells.txt $(ECO2_TOP_SYNTH)/cells.txt: %/cells.txt: %/usage.txt
	$(call count_cells,$<,$@)
