BENCH_DIR := build/bench
BENCH_BIN := $(BENCH_DIR)/obj/Vlfsu_tb
BENCH_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_PERIOD_NS := 8.5

# commas stand for spaces inside one run
BENCH_RUNS := +test=workload +test=maps,+seed=1 +test=stalls,+seed=2 +test=longstall +test=page +test=preset \
              +test=rst +test=errors +test=burst +test=sof_burst +test=sof_backlog +test=sof_many \
              +test=cut_overwrite:cut_next:cut_lost:cut_void:cut_void_stall:cut_window:cut_disabled +test=allowance +test=allowance,+stall_at=128 +test=rstread

BENCH_MODELS := $(BENCH_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                $(BENCH_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                $(wildcard $(BENCH_SRAM)/RM_IHPSG13_*_core_behavioral_bm_bist*.v) \
                $(BENCH_CELLS)/sg13g2_stdcell.v \
                $(BENCH_CELLS)/sg13g2_udp.v
BENCH_SOURCES := $(wildcard rtl/*.v) model/lfsu_model_pkg.sv tb/lfsu_tb.sv

# the same bench at the smallest legal lane FIFO depth
BENCH_DEPTH8_DIR := build/bench_depth8
BENCH_DEPTH8_BIN := $(BENCH_DEPTH8_DIR)/obj/Vlfsu_tb
# the allowance at depth 8 is 450 + N stall cycles over N rows (interface, Stall allowance)
BENCH_DEPTH8_RUNS := $(filter-out +test=allowance%,$(BENCH_RUNS)) +test=allowance,+stall_per_row=1 \
                     +test=allowance,+stall_per_row=1,+stall_at=128

bench_build = mkdir -p $(1); \
	verilator --binary --timing --assert -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -DFUNCTIONAL --top-module lfsu_tb -Mdir $(1)/obj -o Vlfsu_tb \
	  $(BENCH_MODELS) $(or $(3),$(BENCH_SOURCES)) > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }

bench_run = failed=0; total_start=$$(date +%s.%N); \
	for run in $(2); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  name=$$(echo $$run | tr -d '+' | tr ',' '_'); \
	  start=$$(date +%s.%N); \
	  $(1)/obj/Vlfsu_tb $$args +period_ns=$(BENCH_PERIOD_NS) > $(1)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(1)/$$name.log | tail -1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(1)/$$name.log; then \
	    printf '%-24s PASS  %6.1f s\n' "$$name" $$seconds; \
	  else \
	    failed=1; \
	    printf '%-24s FAIL  %6.1f s  %s\n' "$$name" $$seconds \
	      "$$(grep -m1 -e '^FAIL' -e '%Error' -e 'Assertion failed' $(1)/$$name.log)"; \
	  fi; \
	done; \
	printf 'all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

$(BENCH_BIN): $(BENCH_SOURCES) tb/bench.mk
	@$(call bench_build,$(BENCH_DIR),,)

# a copy of the top with the lane FIFO depth's default at 8, since the bench sets no parameter of
# the design
$(BENCH_DEPTH8_BIN): $(BENCH_SOURCES) tb/bench.mk
	mkdir -p $(BENCH_DEPTH8_DIR)/rtl
	sed 's/parameter LANE_FIFO_DEPTH = 24/parameter LANE_FIFO_DEPTH = 8/' rtl/lfsu_top.v >$(BENCH_DEPTH8_DIR)/rtl/lfsu_top.v
	grep -q 'parameter LANE_FIFO_DEPTH = 8' $(BENCH_DEPTH8_DIR)/rtl/lfsu_top.v
	@$(call bench_build,$(BENCH_DEPTH8_DIR),,$(BENCH_DEPTH8_DIR)/rtl/lfsu_top.v $(filter-out rtl/lfsu_top.v,$(BENCH_SOURCES)))

.PHONY: bench bench-depth8
bench: $(BENCH_BIN)
	@$(call bench_run,$(BENCH_DIR),$(BENCH_RUNS))

bench-depth8: $(BENCH_DEPTH8_BIN)
	@$(call bench_run,$(BENCH_DEPTH8_DIR),$(BENCH_DEPTH8_RUNS))
