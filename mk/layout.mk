# ----------------------------------------------------------------------------
# layout.mk : floorplan, placement, checks and pictures of both levels
# ----------------------------------------------------------------------------

include tools/layout.mk

# The top's own library files are no input of the lane's stages.
LAYOUT_THREADS      := 4
LAYOUT_LIBRARY      := $(sort $(wildcard flow/lib/*.tcl))
LANE_LAYOUT_LIBRARY := $(filter-out flow/lib/top_%,$(LAYOUT_LIBRARY))
LAYOUT_VIEWS        := $(LEFS) $(SRAM_LEF) $(LIBS) $(SRAM_LIB)
CORNERS             := SS TT FF

LANE_LAYOUT    := $(BUILD)/dpd_lane
TOP_LAYOUT     := $(BUILD)/dpd_top
PICTURES       := $(BUILD)/pictures

LANE_FLOORPLAN := $(LANE_LAYOUT)/floorplan/dpd_lane
LANE_PLACED    := $(LANE_LAYOUT)/place/dpd_lane
TOP_FLOORPLAN  := $(TOP_LAYOUT)/floorplan/dpd_top
TOP_PLACED     := $(TOP_LAYOUT)/place/dpd_top
LANE_VIEWS     := $(LANE_PLACED).lef $(foreach corner,$(CORNERS),$(LANE_PLACED).$(corner).lib)

# Handed to the Makefile: the placed lane for equivalence and early sign-off,
# and what CI runs.
LANE_PLACED_NETLIST := $(LANE_PLACED).v
LANE_EARLY_LAYOUT   := $(LANE_PLACED).def
TOP_EARLY_LAYOUT    := $(TOP_PLACED).def
CI_LAYOUT_TARGETS   += check-floorplan-lane check-floorplan-top
CI_TESTS            += test-check-floorplan test-check-floorplan-top

# $(call run_layout,SCRIPT,LOG,ENVIRONMENT)
define run_layout
	mkdir -p $(dir $2)
	$3 THREADS=$(LAYOUT_THREADS) $(LAYOUT_TOOL) -exit -threads $(LAYOUT_THREADS) $1 > $2 2>&1 \
	  || { tail -n 30 $2; echo "layout step $1 failed, log in $2"; exit 1; }
endef

.PHONY: floorplan-lane place-lane views-lane floorplan-top place-top pictures

floorplan-lane: $(LANE_FLOORPLAN).def
place-lane:     $(LANE_PLACED).def views-lane
views-lane:     $(LANE_VIEWS)
floorplan-top:  $(TOP_FLOORPLAN).def
place-top:      $(TOP_PLACED).def

# ============================================================================
# Lane
# ============================================================================
$(LANE_FLOORPLAN).inputs.sha256: $(LANE_NETLIST) FORCE
	@$(call content_stamp,$@,$(LANE_NETLIST) $(LANE_LAYOUT_LIBRARY) flow/dpd_lane/setup.tcl flow/dpd_lane/floorplan.tcl $(LAYOUT_VIEWS),$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(LANE_FLOORPLAN).odb $(LANE_FLOORPLAN).def &: $(LANE_FLOORPLAN).inputs.sha256
	$(call run_layout,flow/dpd_lane/floorplan.tcl,$(LANE_LAYOUT)/floorplan/floorplan.log,NETLIST=$(LANE_NETLIST))

$(LANE_PLACED).inputs.sha256: $(LANE_FLOORPLAN).def FORCE
	@$(call content_stamp,$@,$(LANE_FLOORPLAN).def $(LANE_SDC) $(LANE_LAYOUT_LIBRARY) flow/dpd_lane/setup.tcl flow/dpd_lane/place.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(LANE_PLACED).odb $(LANE_PLACED).def $(LANE_PLACED).v $(LANE_PLACED).spares.tsv &: $(LANE_PLACED).inputs.sha256
	$(call run_layout,flow/dpd_lane/place.tcl,$(LANE_LAYOUT)/place/place.log,)

# Each corner's view comes from a session with that corner alone.
$(LANE_PLACED).views.sha256: $(LANE_PLACED).def FORCE
	@$(call content_stamp,$@,$(LANE_PLACED).def $(LANE_SDC) $(LANE_LAYOUT_LIBRARY) flow/dpd_lane/setup.tcl flow/dpd_lane/abstract.tcl,$(LAYOUT_VERSION))

$(LANE_PLACED).lef $(LANE_PLACED).SS.lib &: $(LANE_PLACED).views.sha256
	$(call run_layout,flow/dpd_lane/abstract.tcl,$(LANE_LAYOUT)/place/abstract.SS.log,CORNER=SS)

$(LANE_PLACED).TT.lib $(LANE_PLACED).FF.lib: $(LANE_PLACED).%.lib: $(LANE_PLACED).views.sha256
	$(call run_layout,flow/dpd_lane/abstract.tcl,$(LANE_LAYOUT)/place/abstract.$*.log,CORNER=$*)

# ============================================================================
# Top
# ============================================================================
$(TOP_FLOORPLAN).inputs.sha256: $(TOP_NETLIST) $(LANE_PLACED).lef FORCE
	@$(call content_stamp,$@,$(TOP_NETLIST) $(LANE_PLACED).lef $(LAYOUT_LIBRARY) flow/dpd_top/setup.tcl flow/dpd_top/floorplan.tcl $(LAYOUT_VIEWS),$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(TOP_FLOORPLAN).odb $(TOP_FLOORPLAN).def &: $(TOP_FLOORPLAN).inputs.sha256
	$(call run_layout,flow/dpd_top/floorplan.tcl,$(TOP_LAYOUT)/floorplan/floorplan.log,NETLIST=$(TOP_NETLIST))

$(TOP_PLACED).inputs.sha256: $(TOP_FLOORPLAN).def $(LANE_PLACED).SS.lib FORCE
	@$(call content_stamp,$@,$(TOP_FLOORPLAN).def $(LANE_PLACED).SS.lib $(TOP_SDC) $(LAYOUT_LIBRARY) $(TOP_LAYOUT_HOOKS) flow/dpd_top/setup.tcl flow/dpd_top/place.tcl,$(LAYOUT_VERSION) $(LAYOUT_THREADS))

$(TOP_PLACED).odb $(TOP_PLACED).def $(TOP_PLACED).v $(TOP_PLACED).spares.tsv &: $(TOP_PLACED).inputs.sha256
	$(call run_layout,flow/dpd_top/place.tcl,$(TOP_LAYOUT)/place/place.log,LAYOUT_HOOKS=$(TOP_LAYOUT_HOOKS))

# ============================================================================
# Floorplan check
# ============================================================================
.PHONY: check-floorplan-lane check-floorplan-top test-check-floorplan test-check-floorplan-top

# $(call check_floorplan,LEVEL,DEF,LANE_LEF,CASE)
check_floorplan = CHECK_LEVEL=$1 CHECK_DEF=$2 CHECK_LANE_LEF=$3 CHECK_CASE=$4 \
  openroad -exit -no_splash -threads $(LAYOUT_THREADS) scripts/check_floorplan.tcl

check-floorplan-lane: $(LANE_PLACED).def
	$(call check_floorplan,dpd_lane,$<,,)

check-floorplan-top: $(TOP_PLACED).def $(LANE_PLACED).lef
	$(call check_floorplan,dpd_top,$<,$(LANE_PLACED).lef,)

# Each case spoils a good layout in one way per check, and the check must
# name every one of them and fail.
test-check-floorplan: $(LANE_PLACED).def
	mkdir -p $(BUILD)/tests
	! $(call check_floorplan,dpd_lane,$<,,tests/cases/floorplan_bad_lane.tcl) \
	  > $(BUILD)/tests/floorplan_bad_lane.log 2>&1
	scripts/expect_failures.sh $(BUILD)/tests/floorplan_bad_lane.log tests/cases/floorplan_bad_lane.tcl

test-check-floorplan-top: $(TOP_FLOORPLAN).def $(LANE_PLACED).lef
	mkdir -p $(BUILD)/tests
	! $(call check_floorplan,dpd_top,$<,$(LANE_PLACED).lef,tests/cases/floorplan_bad_top.tcl) \
	  > $(BUILD)/tests/floorplan_bad_top.log 2>&1
	scripts/expect_failures.sh $(BUILD)/tests/floorplan_bad_top.log tests/cases/floorplan_bad_top.tcl

# ============================================================================
# Pictures
# ============================================================================
# Full-size pictures stay in the build folder, and small copies go to the
# documents.
PICTURE_STAGES := $(LANE_FLOORPLAN) $(LANE_PLACED) $(TOP_FLOORPLAN) $(TOP_PLACED)
picture_name    = $(notdir $(patsubst %/,%,$(dir $1)))

# $(call draw,DEF,PNG,WIDTH,LEFS,EAST)
draw = PICTURE_DEF=$1 PICTURE_PNG=$2 PICTURE_WIDTH=$3 PICTURE_LEFS='$4' PICTURE_EAST='$5' \
  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/lib/picture.tcl \
  > $(PICTURES)/$(notdir $2).log 2>&1 || { tail -n 20 $(PICTURES)/$(notdir $2).log; exit 1; }

picture_file = $(basename $(notdir $1))_$(call picture_name,$1).png
picture_lefs = $(wildcard $(LANE_PLACED).lef)

pictures:
	mkdir -p $(PICTURES) doc/images
	$(foreach stage,$(wildcard $(addsuffix .def,$(PICTURE_STAGES))), \
	  $(call draw,$(stage),$(PICTURES)/$(call picture_file,$(stage)),2400,$(picture_lefs),) && \
	  $(call draw,$(stage),doc/images/$(call picture_file,$(stage)),$(if $(filter $(TOP_PLACED).def,$(stage)),600,800),$(picture_lefs),$(filter $(TOP_PLACED).def,$(stage))) && ) true
