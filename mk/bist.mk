# =============================================================================
# bist.mk : memory BIST of every bank on the final netlists
# =============================================================================

BIST_DIR          := $(BUILD)/bist
BIST_TOP_NETLIST  ?= $(TOP_OUT)/final.v
BIST_BANK_NETLIST ?= $(BANK_OUT)/final.v
BIST_BIN          := $(BIST_DIR)/obj/Vlarawago_sf_bist_tb

.PHONY: bist-netlist bist-netlist-bad bist-force

# ------------------------------------------------------------------ netlists
# The netlists are copied when they differ and are no prerequisites, so that
# make never starts a flow from here. Fill, tap and decap instances have no
# pins and are left out of the copies.
BIST_FILL := /^ *\(FILLER\|TAPCELL\|DECAP\)[A-Za-z0-9_]* [^ ]* ();$$/d

bist_copy = test -f $(1) || { echo "bist-netlist: $(1) is missing, $(2) writes it"; exit 1; }; \
            mkdir -p $(@D); \
            sed '$(BIST_FILL)' $(1) > $@.new || exit 1; \
            if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "bist-netlist: copied $(1)"; fi

$(BIST_DIR)/larawago_sf.v: bist-force
	@$(call bist_copy,$(BIST_TOP_NETLIST),'make top-final')

$(BIST_DIR)/lsf_bank.v: bist-force
	@$(call bist_copy,$(BIST_BANK_NETLIST),'make bank-final')

bist-force:

# ------------------------------------------------------------------ build
# The cell models come from the rule in checks.mk, which is read after this
# file, so their folder is spelled out. The kit's clock gate is among them,
# so the bench's own clock gate model is left out. Every bank instance of
# the top netlist takes the bank netlist.
BIST_JOBS   := 2
BIST_CELLS  := $(BUILD)/checks/cells_two_state
BIST_MODELS := tests/models/fakeram_256x64.sv tests/models/fakeram7_256x32.sv
BIST_BENCH  := $(BENCH_PKGS) $(BENCH_TB) tests/bist/larawago_sf_bist_tb.sv

$(BIST_BIN): $(BIST_DIR)/larawago_sf.v $(BIST_DIR)/lsf_bank.v $(BIST_BENCH) $(BIST_MODELS) $(BIST_CELLS)/stamp mk/bist.mk
	verilator --binary --timing --timescale 1ns/1ps --threads 1 --build-jobs $(BIST_JOBS) --verilate-jobs $(BIST_JOBS) \
	    -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique --output-split 20000 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module larawago_sf_bist_tb --Mdir $(BIST_DIR)/obj \
	    $(BIST_BENCH) $(BIST_MODELS) $(BIST_CELLS)/*.v $(BIST_DIR)/lsf_bank.v $(BIST_DIR)/larawago_sf.v \
	    > $(BIST_DIR)/build.log 2>&1 \
	    || { tail -40 $(BIST_DIR)/build.log; exit 1; }

# ------------------------------------------------------------------ runs
# One entry per run, separated by commas: the banks that BIST must fail, as
# a hex mask, then the bench arguments.
BIST_TIMEOUT   ?= 1800
BIST_CLEAN_RUN := +test=directed +case=directed_every_bank_bist.txt
BIST_RUNS      := 00 $(BIST_CLEAN_RUN), \
                  ff +test=config +sram_faults=bist_faults.txt, \
                  44 +test=config +sram_faults=bist_netlist_faults.txt

# Runs the bench with hex mask $(1) of the banks that must fail and
# arguments $(2) into log $(3), and prints one line for the run. A run
# passes when the bench's last line before $finish is BENCH PASS, the
# monitor says BIST-NETLIST PASS, and no line reports a failure.
bist_run = begin=$$(date +%s); \
           timeout $(BIST_TIMEOUT) $(BIST_BIN) $(2) +bist_failed=$(1) $(BENCH_ARGS) > $(3) 2>&1; status=$$?; \
           seconds=$$(($$(date +%s) - begin)); \
           last=$$(sed '/^- .*Verilog \$$finish\|^- S i m u l a t i o n/,$$d' $(3) | tail -n 1); \
           if [ $$status -eq 124 ]; then verdict="timed out after $(BIST_TIMEOUT) s"; \
           elif [ $$status -ne 0 ]; then verdict="simulator exit status $$status"; \
           elif [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(3); then verdict="BENCH FAIL"; \
           elif ! grep -qx "BIST-NETLIST PASS" $(3) || grep -q "BIST-NETLIST FAIL" $(3); then verdict="BIST-NETLIST FAIL"; \
           else verdict=PASS; fi; \
           summary=$$(sed -n 's/^bist: \(runs ended .*\)/\1/p' $(3)); \
           echo "bist-netlist: $(2): $$verdict, $${summary:-no BIST summary}, $$seconds s"; \
           test "$$verdict" = PASS || grep -m 6 "BENCH FAIL\|BIST-NETLIST FAIL" $(3) | sed 's/^/bist-netlist:   /'; \
           test "$$verdict" = PASS

# Every run is made, even after a failure, and the summary lines are kept
# in report.txt.
bist-netlist: bist-netlist-bad $(BIST_BIN)
	@echo "bist-netlist: top $(BIST_TOP_NETLIST), bank $(BIST_BANK_NETLIST)"
	@failed=0; runs='$(BIST_RUNS)'; rm -f $(BIST_DIR)/test-*.log $(BIST_DIR)/report.txt; \
	IFS=','; for entry in $$runs; do \
	    entry=$$(echo $$entry | xargs); mask=$${entry%% *}; args=$${entry#* }; \
	    name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	    IFS=' '; { $(call bist_run,$$mask,$$args,$(BIST_DIR)/$$name.log); } > $(BIST_DIR)/$$name.line; \
	    status=$$?; IFS=','; \
	    tee -a $(BIST_DIR)/report.txt < $(BIST_DIR)/$$name.line; rm $(BIST_DIR)/$$name.line; \
	    test $$status -eq 0 || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0 || { echo "bist-netlist: $$failed runs failed"; exit 1; }
	@echo "bist-netlist: every bank ran BIST on the netlist with the result that its faults call for"

# ------------------------------------------------------------------ bad case
# The bad case adds a stuck bit to the clean run, which expects every bank
# to pass, and the check must refuse the run.
BIST_CASE := tests/cases/bist_netlist_bad.txt

bist-netlist-bad: $(BIST_BIN) $(BIST_CASE)
	@mkdir -p $(BIST_DIR)/bad
	@if { $(call bist_run,00,$(BIST_CLEAN_RUN) +sram_faults=$(notdir $(BIST_CASE)),$(BIST_DIR)/bad/run.log); } \
	        > $(BIST_DIR)/bad/judge.log; then \
	    cat $(BIST_DIR)/bad/judge.log; echo "bist-netlist-bad: the check passed a stuck bit in the clean run"; exit 1; fi
	@grep -q "^BENCH PASS\|^BENCH FAIL" $(BIST_DIR)/bad/run.log \
	    || { cat $(BIST_DIR)/bad/judge.log; echo "bist-netlist-bad: the bench did not run"; exit 1; }
	@expected=$$(sed -n 's/^# expect: //p' $(BIST_CASE)); \
	test -n "$$expected" || { echo "bist-netlist-bad: the case names no expected report"; exit 1; }; \
	missed=0; while read -r line; do \
	    cat $(BIST_DIR)/bad/run.log $(BIST_DIR)/bad/judge.log | grep -q -- "$$line" \
	        || { echo "bist-netlist-bad: not reported: $$line"; missed=1; }; \
	done <<< "$$expected"; test $$missed -eq 0
	@sed 's/^bist-netlist:/bist-netlist-bad:/' $(BIST_DIR)/bad/judge.log
	@echo "bist-netlist-bad: the stuck bit was refused"
