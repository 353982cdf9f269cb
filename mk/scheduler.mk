# ----------------------------------------------------------------------------
# scheduler.mk : unit testbench of the scheduler and capture unit
# ----------------------------------------------------------------------------

SCHEDULER_BUILD ?= build/scheduler
SCHEDULER_JOBS  ?= 2

SCHEDULER_SOURCES := rtl/dpd_pkg.sv \
                     rtl/dpd_sram_256x64.sv \
                     sim/fakeram_256x64.sv \
                     rtl/dpd_capture_stream.sv \
                     rtl/dpd_capture.sv \
                     rtl/dpd_scheduler.sv \
                     tests/scheduler/tb_scheduler.sv

.PHONY: test-scheduler lint-scheduler

lint-scheduler:
	verilator --lint-only -Wall rtl/dpd_sram_256x64.sv sim/fakeram_256x64.sv \
	  rtl/dpd_capture_stream.sv rtl/dpd_capture.sv --top-module dpd_capture
	verilator --lint-only -Wall -Wno-UNUSEDPARAM rtl/dpd_pkg.sv rtl/dpd_scheduler.sv --top-module dpd_scheduler

test-scheduler: lint-scheduler
	mkdir -p $(SCHEDULER_BUILD)
	verilator --binary --timing -j $(SCHEDULER_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
	  --timescale 1ns/1ps -CFLAGS -O0 \
	  --top-module tb_scheduler --Mdir $(SCHEDULER_BUILD) -o tb_scheduler $(SCHEDULER_SOURCES)
	timeout 60 $(SCHEDULER_BUILD)/tb_scheduler

CI_TESTS += test-scheduler
