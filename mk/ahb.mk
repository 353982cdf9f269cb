# ----------------------------------------------------------------------------
# ahb.mk : unit testbenches of the clock root and AHB slave
# ----------------------------------------------------------------------------

AHB_BUILD ?= build/top_rtl_a/test
AHB_JOBS  ?= 2

# ============================================================================
# Sources
# ============================================================================
AHB_CELLS        := sim/AO22x2_ASAP7_75t_R.sv sim/INVx1_ASAP7_75t_R.sv sim/asap7_icg.sv
AHB_ROOT_SOURCES := rtl/dpd_clock_root.sv rtl/dpd_clock_mux.sv rtl/dpd_clock_gate.sv \
                    rtl/dpd_reset_sync.sv rtl/dpd_sync.sv $(AHB_CELLS)
AHB_REGS_SOURCES := rtl/dpd_pkg.sv rtl/dpd_ahb_regs.sv rtl/dpd_ahb_front.sv rtl/dpd_regs.sv rtl/dpd_clip_count.sv
AHB_SRAM_SOURCES := rtl/dpd_sram_256x64.sv sim/fakeram_256x64.sv

# ============================================================================
# Bench builds
# ============================================================================
# The benches share one build folder. The simulator's runtime objects are
# compiled with the SRAM bench and marked old for the other two, which then
# build side by side on one thread each.
AHB_OPT      := OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 VM_PARALLEL_BUILDS=0
AHB_RUNTIME  := -o verilated.o -o verilated_timing.o -o verilated_threads.o
AHB_VERILATE := verilator --binary --timing --timescale 1ns/1ps \
                -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --Mdir $(AHB_BUILD)
AHB_BENCHES  := $(AHB_BUILD)/tb_sram $(AHB_BUILD)/tb_clock_root $(AHB_BUILD)/tb_ahb_regs

$(AHB_BUILD)/tb_sram: tests/ahb/tb_sram.sv $(AHB_SRAM_SOURCES)
	mkdir -p $(AHB_BUILD)
	$(AHB_VERILATE) -j $(AHB_JOBS) -MAKEFLAGS "$(AHB_OPT)" --top-module tb_sram -o tb_sram $^

$(AHB_BUILD)/tb_clock_root: tests/ahb/tb_clock_root.sv $(AHB_ROOT_SOURCES) | $(AHB_BUILD)/tb_sram
	$(AHB_VERILATE) -j 1 -MAKEFLAGS "$(AHB_OPT) $(AHB_RUNTIME)" --top-module tb_clock_root -o tb_clock_root $^

$(AHB_BUILD)/tb_ahb_regs: $(AHB_REGS_SOURCES) tests/ahb/tb_ahb_regs.sv $(AHB_ROOT_SOURCES) \
                          $(AHB_SRAM_SOURCES) | $(AHB_BUILD)/tb_sram
	$(AHB_VERILATE) -j 1 -MAKEFLAGS "$(AHB_OPT) $(AHB_RUNTIME)" --top-module tb_ahb_regs -o tb_ahb_regs $^

# ============================================================================
# Targets
# ============================================================================
.PHONY: lint-ahb test-ahb

lint-ahb:
	verilator --lint-only -Wall -Wno-DECLFILENAME $(AHB_ROOT_SOURCES) --top-module dpd_clock_root
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(AHB_REGS_SOURCES) rtl/dpd_sync.sv --top-module dpd_ahb_regs
	verilator --lint-only -Wall $(AHB_SRAM_SOURCES) --top-module dpd_sram_256x64
	verilator --lint-only -Wall -GRESET=1 rtl/dpd_sync.sv --top-module dpd_sync
	verilator --lint-only -Wall -GSTAGES=4 rtl/dpd_reset_sync.sv --top-module dpd_reset_sync

test-ahb: lint-ahb
	$(MAKE) -j $(AHB_JOBS) $(AHB_BENCHES)
	timeout 60 $(AHB_BUILD)/tb_sram
	timeout 60 $(AHB_BUILD)/tb_clock_root
	timeout 60 $(AHB_BUILD)/tb_ahb_regs

CI_TESTS += test-ahb

# ============================================================================
# Full-scale flag
# ============================================================================
.PHONY: test-clip-flag

CLIP_BUILD ?= build/clip

test-clip-flag:
	verilator --lint-only -Wall rtl/dpd_clip_flag.sv --top-module dpd_clip_flag
	mkdir -p $(CLIP_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -j 2 -CFLAGS -O0 \
	  --top-module tb_clip_flag --Mdir $(CLIP_BUILD) -o tb_clip_flag \
	  rtl/dpd_clip_flag.sv tests/clip/tb_clip_flag.sv > $(CLIP_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(CLIP_BUILD)/build.log; exit 1; }
	timeout 60 $(CLIP_BUILD)/tb_clip_flag

CI_TESTS += test-clip-flag
