# =============================================================================
# bench.mk : top-level testbench build and runs
# =============================================================================

BENCH_DIR   := $(BUILD)/bench
BENCH_BIN   := $(BENCH_DIR)/obj/Vlarawago_sf_tb
BENCH_JOBS  ?= 4

BENCH_PKGS  := rtl/lsf_pkg.sv $(filter-out rtl/lsf_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
BENCH_RTL   := $(BENCH_PKGS) $(filter-out $(BENCH_PKGS),$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS:= $(sort $(wildcard tests/models/*.sv))
BENCH_TB    := tb/lsf_ref_model.sv tb/larawago_sf_tb.sv

# One entry per run, separated by commas. BENCH_ARGS is added last.
BENCH_RUNS  := +test=workload, \
               +test=virus, \
               +test=virus +snp_credit_lag=3, \
               +test=virus +snp_credit_lag=8, \
               +test=latency, \
               +test=random +seed=1, \
               +test=bcast, \
               +test=directed, \
               +test=reset +seed=3, \
               +test=reset_min +seed=1, \
               +test=reset_min +seed=6, \
               +test=reset_skew +seed=2, \
               +test=reset_skew +seed=7, \
               +test=backpressure +seed=4, \
               +test=backpressure +seed=11, \
               +test=stall +seed=1, \
               +test=stall +seed=2, \
               +test=config +sram_faults=bist_faults.txt, \
               +test=hot +seed=2, \
               +test=hot +seed=5

BENCH_ARGS  := +period_ns=0.943 +verilator+seed+1 +verilator+quiet

# ------------------------------------------------------------------ build
.PHONY: bench bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) mk/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --top-module larawago_sf_tb --Mdir $(BENCH_DIR)/obj \
	    $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# ------------------------------------------------------------------ runs
# A run passes when no line reads BENCH FAIL and its last line before the
# simulator's own $finish line is BENCH PASS. The closing report is turned
# off by +verilator+quiet and stripped as well, in case it appears.
bench: $(BENCH_BIN)
	@rm -f $(BENCH_DIR)/test-*.log; failed=0; start=$$(date +%s.%N); runs='$(BENCH_RUNS)'; \
	IFS=','; for run in $$runs; do \
	    run=$$(echo $$run | xargs); \
	    name=$$(echo "$$run" | tr -d '+' | tr ' =' '_-'); \
	    IFS=' '; $(BENCH_BIN) $$run $(BENCH_ARGS) > $(BENCH_DIR)/$$name.log 2>&1; IFS=','; \
	    last=$$(sed '/^- .*Verilog \$$finish\|^- S i m u l a t i o n/,$$d' $(BENCH_DIR)/$$name.log | tail -n 1); \
	    if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	        failed=$$((failed + 1)); \
	        last=$$(grep -m 1 'BENCH FAIL' $(BENCH_DIR)/$$name.log || echo "$$last"); \
	    fi; \
	    printf '%-28s %s\n' "$$run" "$$last"; \
	done; \
	end=$$(date +%s.%N); \
	awk -v s=$$start -v e=$$end -v f=$$failed 'BEGIN { printf "bench wall time %.1f s, %d runs failed\n", e - s, f }'; \
	test $$failed -eq 0
