# =============================================================================
# rtl_top.mk : lint of the top-level RTL
# =============================================================================

TOP_LINT_PACKAGES := rtl/lsf_pkg.sv $(filter-out rtl/lsf_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
TOP_LINT_SOURCES  := $(TOP_LINT_PACKAGES) $(filter-out $(TOP_LINT_PACKAGES),$(sort $(wildcard rtl/*.sv)))
TOP_LINT_MODELS   := $(sort $(wildcard tests/models/*.sv))
TOP_LINT_OUT      := $(BUILD)/rtl_top

.PHONY: top-lint top-lint-verilator top-lint-slang

top-lint: top-lint-verilator top-lint-slang

# The bank is elaborated with the top, so its own waivers are read as well.
top-lint-verilator:
	verilator --lint-only -Wall --top-module larawago_sf mk/lsf_bank.vlt mk/larawago_sf.vlt \
	    $(TOP_LINT_SOURCES) $(TOP_LINT_MODELS)

# The kit models are read as black boxes, as in the bank's lint, because
# read_verilog does not parse the string functions of the SRAM models.
TOP_LINT_BLACKBOXES := $(foreach model,$(TOP_LINT_MODELS),--blackboxed-module $(basename $(notdir $(model))))

top-lint-slang:
	mkdir -p $(TOP_LINT_OUT)
	TMPDIR=/tmp yosys -q -l $(TOP_LINT_OUT)/lint_slang.log \
	    -p "read_slang --top larawago_sf $(TOP_LINT_BLACKBOXES) $(TOP_LINT_SOURCES) $(TOP_LINT_MODELS)" \
	    -p "hierarchy -check -top larawago_sf"
