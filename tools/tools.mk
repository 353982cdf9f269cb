# ----------------------------------------------------------------------------
# tools.mk : synthesis and equivalence commands for the Makefile
# ----------------------------------------------------------------------------

# ============================================================================
# Programs
# ============================================================================
SYNTH_SCRIPT   := tools/synth.tcl
EQUIV_TEMPLATE := tools/eqcheck/job.yaml.in
TOOL_FILES     := tools/tools.mk $(SYNTH_SCRIPT) $(EQUIV_TEMPLATE)
TOOL_VERSIONS  := $(shell gatesyn --version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)
EQUIV_BUDGET   ?= 3600

# ============================================================================
# Synthesis
# ============================================================================
# $(call synthesize,TOP,OUT,FILES,SDC,BLACKBOXES,MACRO_LIBS,PARAMETERS,DONT_USE,KEEP_CELLS)
define synthesize
	rm -rf $2/stages $2/$1.v
	mkdir -p $2
	SYNTH_TOP='$1' SYNTH_OUT='$2' SYNTH_FILES='$3' SYNTH_SDC='$4' \
	SYNTH_BLACKBOXES='$5' SYNTH_MACRO_LIBS='$6' SYNTH_PARAMETERS='$7' \
	SYNTH_DONT_USE='$8' SYNTH_KEEP_CELLS='$9' \
	SYNTH_LIBS='$(LIBS)' SYNTH_LEFS='$(LEFS)' SYNTH_THREADS='$(THREADS)' \
	gatesyn --run-record $2/run.json $(SYNTH_SCRIPT) > $2/synth.log 2>&1 \
	  || { tail -n 40 $2/synth.log; echo "synthesis of $1 failed, log in $2/synth.log"; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $2/synth.log || true
endef

# $(call count_cells,USAGE,OUT): totals and threshold shares of a cell report
define count_cells
	awk -f tools/cell_share.awk $1 > $2
	cat $2
endef

# ============================================================================
# Equivalence
# ============================================================================
# $(call prove_equivalence,TOP,DIR,SOURCES,NETLIST,STAGES,CLOCKS,CONSTANTS,REMOVED_PORTS,MACRO_LIBS)
# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real folder with every input one folder below.
define prove_equivalence
	rm -rf $2
	mkdir -p $2/in
	gatesyn ref --top $1 $(foreach lib,$(LIBS) $9,--lib $(lib)) \
	  $(foreach port,$8,--remove-port $(port)) \
	  -o $2/in/ref.v --findings $2/in/ref.findings $3 > $2/ref.log 2>&1 \
	  || { tail -n 20 $2/ref.log; exit 1; }
	awk -v ports='$8' -f tools/drop_ports.awk $4 > $2/in/net.v
	$(if $5,cp -r $5 $2/in/stages)
	sed -e "s|@TOP@|$1|g" \
	    -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBS) $9,'$(lib)'))|" \
	    -e "s|@GOLDEN_X@|$$(grep -qE '^(x|undriven|full_case|parallel_case) ' $2/in/ref.findings && echo dont_care || echo free)|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$6,'$(clock)'))|" \
	    -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma) ,$(strip $7)))|" \
	    -e "s|@HINTS@|$(if $5,'in/stages')|" \
	    -e "s|@THREADS@|$(THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	    $(EQUIV_TEMPLATE) > $2/job.yaml
	status=0; cd "$$(realpath $2)" && { eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; }; \
	  grep -E 'Verdict|differen' eqcheck.log | tail -n 5 || true; \
	  if [ $$status -ne 0 ]; then echo "equivalence of $1 not proved (exit $$status), log in $2/eqcheck.log"; exit 1; fi
endef
