# ----------------------------------------------------------------------------
# bench.mk : top-level testbench, built and run in Verilator
# ----------------------------------------------------------------------------

BENCH_BUILD   ?= build/tb
BENCH_JOBS    ?= 2
BENCH_PERIOD  ?= 0.9042
BENCH_RUNS    ?= workload reset_engine reset_fabric engine_meet swap timeout \
                 lane_disable energy gram sync first_update host_load

BENCH_RTL     := rtl/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS  := $(sort $(wildcard sim/*.sv))
BENCH_TB      := tb/dpd_tb_pkg.sv tb/dpd_tb_radio.sv tb/dpd_tb_amp.sv tb/dpd_tb_ahb.sv tb/dpd_top_tb.sv
BENCH_BINARY  := $(BENCH_BUILD)/obj/dpd_top_tb

.PHONY: bench bench-build bench-lint

bench-lint:
	verilator --lint-only --timing -Wno-fatal --timescale 1ns/1ps --top-module dpd_top_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB)
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module dpd_top_tb --Mdir $(BENCH_BUILD)/obj -o dpd_top_tb \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/build.log; exit 1; }

bench-build: $(BENCH_BINARY)

# Every run is started even after a failure, and the summary fails if any run did.
bench: $(BENCH_BINARY)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  timeout 120 $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
	  last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
	    printf '%-14s pass\n' $$run; \
	  else \
	    printf '%-14s FAIL (%s)\n' $$run $$log; failed=1; \
	  fi; \
	done; \
	awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "all runs: %.1f s\n", end - start }'; \
	exit $$failed
