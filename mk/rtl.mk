# =============================================================================
# rtl.mk : RTL lint and bank smoke simulation
# =============================================================================

RTL_PACKAGES := rtl/lsf_pkg.sv rtl/lsf_bank_pkg.sv
RTL_SOURCES  := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
RTL_MODELS   := tests/models/ICGx1_ASAP7_75t_R.sv tests/models/fakeram_256x64.sv tests/models/fakeram7_256x32.sv
RTL_BANK_OUT := $(BUILD)/rtl_bank

.PHONY: lint lint-verilator lint-slang bank-smoke

lint: lint-verilator lint-slang

# ------------------------------------------------------------------ lint
lint-verilator:
	verilator --lint-only -Wall --top-module larawago_sf mk/lsf_bank.vlt mk/larawago_sf.vlt $(RTL_SOURCES) $(RTL_MODELS)

# The models are read as blackboxes, so only the RTL is elaborated. Yosys's
# own parser cannot read the SRAM models' string functions, so slang reads
# them and keeps only their ports.
RTL_BLACKBOXES := $(foreach model,$(RTL_MODELS),--blackboxed-module $(basename $(notdir $(model))))

lint-slang:
	mkdir -p $(RTL_BANK_OUT)
	TMPDIR=/tmp yosys -q -l $(RTL_BANK_OUT)/lint_slang.log \
	    -p "read_slang --top lsf_bank $(RTL_BLACKBOXES) $(RTL_SOURCES) $(RTL_MODELS)" \
	    -p "hierarchy -check -top lsf_bank"

# ------------------------------------------------------------------ bank smoke bench
bank-smoke: $(RTL_BANK_OUT)/smoke/Vlsf_bank_smoke_tb
	$(RTL_BANK_OUT)/smoke/Vlsf_bank_smoke_tb | tee $(RTL_BANK_OUT)/smoke.log
	grep -q "^SMOKE PASS" $(RTL_BANK_OUT)/smoke.log

$(RTL_BANK_OUT)/smoke/Vlsf_bank_smoke_tb: $(RTL_SOURCES) $(RTL_MODELS) tests/unit/lsf_bank_smoke_tb.sv mk/lsf_bank.vlt
	mkdir -p $(RTL_BANK_OUT)/smoke
	verilator --binary --timing --timescale 1ns/1ps -j 4 --threads 1 -Wno-fatal \
	    --top-module lsf_bank_smoke_tb --Mdir $(RTL_BANK_OUT)/smoke \
	    mk/lsf_bank.vlt $(RTL_SOURCES) $(RTL_MODELS) tests/unit/lsf_bank_smoke_tb.sv

# ------------------------------------------------------------------ snoop tracker bench
# Random mesh ends, with credits returned up to 16 and 40 cycles after
# delivery, against the tracker's held stamps.
TRACK_BIN := $(RTL_BANK_OUT)/track/Vlsf_snoop_track_tb

.PHONY: track-sim

track-sim: $(TRACK_BIN)
	@failed=0; for run in "+seed=1 +max_lag=16" "+seed=2 +max_lag=16" "+seed=3 +max_lag=40"; do \
	    $(TRACK_BIN) $$run > $(RTL_BANK_OUT)/track.log 2>&1; \
	    grep "^track:\|TRACK" $(RTL_BANK_OUT)/track.log | head -4; \
	    grep -q "^TRACK PASS" $(RTL_BANK_OUT)/track.log || failed=1; \
	done; test $$failed -eq 0

$(TRACK_BIN): rtl/lsf_pkg.sv rtl/lsf_snoop_track.sv tests/unit/lsf_snoop_track_tb.sv
	mkdir -p $(RTL_BANK_OUT)/track
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal \
	    --top-module lsf_snoop_track_tb --Mdir $(RTL_BANK_OUT)/track \
	    rtl/lsf_pkg.sv rtl/lsf_snoop_track.sv tests/unit/lsf_snoop_track_tb.sv > $(RTL_BANK_OUT)/track_build.log 2>&1 \
	    || { tail -20 $(RTL_BANK_OUT)/track_build.log; exit 1; }
