# =============================================================================
# checks.mk : the project's own simulation and physical checks
# =============================================================================

CHECK_DIR          := $(BUILD)/checks
CHECK_PYTHON       ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
CHECK_ROAD         := openroad -no_init -no_splash -threads 2 -exit
CHECK_KIT_VERILOG  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_RAM_MODELS   ?= tests/models/fakeram_256x64.sv tests/models/fakeram7_256x32.sv
CHECK_STA          := sta -no_init -no_splash -threads 2 -exit
CHECK_TCLSH        := tclsh

.PHONY: check-reset-x check-reset-x-bad check-virus-ratio check-virus-ratio-bad
.PHONY: check-flat-timing check-flat-timing-bad check-clock-figures check-clock-figures-bad
.PHONY: check-ir-scaled check-ir-scaled-bad ir-maps ir-map-bad check-force

# ------------------------------------------------------------------ cell models
# Four-state kit models for Icarus, and the same with two-state flops and
# clock gates for Verilator.
$(CHECK_DIR)/cells/stamp: flow/check/cell_models.py
	$(CHECK_PYTHON) flow/check/cell_models.py $(CHECK_KIT_VERILOG) $(@D)
	touch $@

$(CHECK_DIR)/cells_two_state/stamp: flow/check/cell_models.py
	$(CHECK_PYTHON) flow/check/cell_models.py $(CHECK_KIT_VERILOG) $(@D) --two-state-sequential
	touch $@

# =============================================================================
# Reset X-propagation
# =============================================================================

CHECK_NETLIST_BANK ?= $(BUILD)/lsf_bank/synth.v
CHECK_NETLIST_TOP  ?= $(BUILD)/larawago_sf/synth.v
RESET_X_DIR        := $(CHECK_DIR)/reset_x
RESET_X_CASE       := tests/cases/check_reset_x_bad.txt

# Runs level $(1) on netlist $(2), with bank netlist $(3) at the top, into
# log $(4). The log must hold that level's pass line and no fail line.
reset_x_run = ( rm -f $(4) $(4).build $(4).vvp; \
                if [ $(1) = larawago_sf ]; then define=-DRESET_X_TOP; else define=; fi; \
                iverilog -g2012 -s reset_x_tb $$define -o $(4).vvp tb/reset_x_tb.sv $(2) $(3) \
                    $(CHECK_RAM_MODELS) $(CHECK_DIR)/cells/*.v > $(4).build 2>&1 \
                && vvp -n $(4).vvp > $(4) 2>&1 \
                && grep "^RESET-X" $(4) \
                && grep -q "^RESET-X PASS $(1):" $(4) && ! grep -q "^RESET-X FAIL" $(4) )

# The netlists are copied first, so a flow run that rewrites them meanwhile
# cannot mix two versions. They are no prerequisites, because that would let
# make start the flow that writes them.
.PHONY: reset-x-netlists
reset-x-netlists:
	@test -f $(CHECK_NETLIST_BANK) || { echo "check-reset-x: $(CHECK_NETLIST_BANK) is missing, 'make bank-synth' writes $(BUILD)/lsf_bank/synth.v"; exit 1; }
	@test -f $(CHECK_NETLIST_TOP) || { echo "check-reset-x: $(CHECK_NETLIST_TOP) is missing, 'make top-synth' writes $(BUILD)/larawago_sf/synth.v"; exit 1; }
	@mkdir -p $(RESET_X_DIR)
	cp $(CHECK_NETLIST_BANK) $(RESET_X_DIR)/lsf_bank.v
	cp $(CHECK_NETLIST_TOP) $(RESET_X_DIR)/larawago_sf.v

check-reset-x: check-reset-x-bad
	@echo "check-reset-x: bank $(CHECK_NETLIST_BANK), top $(CHECK_NETLIST_TOP)"
	@failed=0; \
	if ! $(call reset_x_run,lsf_bank,$(RESET_X_DIR)/lsf_bank.v,,$(RESET_X_DIR)/lsf_bank.log); then \
	    failed=1; grep -iv "sorry: ifnone" $(RESET_X_DIR)/lsf_bank.log.build | tail -10; fi; \
	if ! $(call reset_x_run,larawago_sf,$(RESET_X_DIR)/larawago_sf.v,$(RESET_X_DIR)/lsf_bank.v,$(RESET_X_DIR)/larawago_sf.log); then \
	    failed=1; grep -iv "sorry: ifnone" $(RESET_X_DIR)/larawago_sf.log.build | tail -10; fi; \
	test $$failed -eq 0

# The bad case removes the synchronous reset of one flop in a copy of each
# level's netlist, and the check must report the output that it reaches.
check-reset-x-bad: reset-x-netlists $(CHECK_DIR)/cells/stamp $(RESET_X_CASE)
	@failed=0; \
	while read -r level flop reset; do \
	    if [ $$level = lsf_bank ]; then top=$(RESET_X_DIR)/bad_lsf_bank.v; bank=; source=$(RESET_X_DIR)/lsf_bank.v; \
	    else top=$(RESET_X_DIR)/bad_larawago_sf.v; bank=$(RESET_X_DIR)/lsf_bank.v; source=$(RESET_X_DIR)/larawago_sf.v; fi; \
	    $(CHECK_PYTHON) flow/check/remove_reset.py $$source $$top "$$flop" "$$reset" || exit 1; \
	    if $(call reset_x_run,$$level,$$top,$$bank,$(RESET_X_DIR)/bad_$$level.log); then \
	        echo "check-reset-x-bad: the check passed $$level without the reset of $$flop"; failed=1; \
	    elif ! grep -q "^RESET-X" $(RESET_X_DIR)/bad_$$level.log 2>/dev/null; then \
	        echo "check-reset-x-bad: $$level did not run"; failed=1; \
	        grep -iv "sorry: ifnone" $(RESET_X_DIR)/bad_$$level.log.build | tail -10; fi; \
	done < <(grep -v '^#' $(RESET_X_CASE) | grep .); \
	test $$failed -eq 0
	@expected=$$(sed -n 's/^# expect: //p' $(RESET_X_CASE)); \
	test -n "$$expected" || { echo "check-reset-x-bad: the case names no expected report"; exit 1; }; \
	missed=0; while read -r line; do \
	    cat $(RESET_X_DIR)/bad_*.log | grep -q -- "$$line" \
	        || { echo "check-reset-x-bad: not reported: $$line"; missed=1; }; \
	done <<< "$$expected"; test $$missed -eq 0
	@echo "check-reset-x-bad: every removed reset reported"

# =============================================================================
# Virus power ratio
# =============================================================================

# Each level is judged on its final database with its extracted parasitics.
# The bank's activity is that of bank 0 in the top bench with every bank its
# final netlist, and the top's that of its final netlist with the banks in
# RTL, where only the top's own cells count.
VIRUS_BANK_ODB   ?= $(BANK_OUT)/final.odb
VIRUS_BANK_SPEF  ?= $(BANK_OUT)/final.spef
VIRUS_TOP_ODB    ?= $(TOP_OUT)/final.odb
VIRUS_TOP_SPEF   ?= $(TOP_OUT)/final.spef
VIRUS_TOP_VIEWS  ?= $(TOP_OUT)/bank
VIRUS_DIR        := $(CHECK_DIR)/virus
VIRUS_CASE       := tests/cases/check_virus_ratio_bad.txt
VIRUS_VECTOR     := tests/cases/virus_vector.txt
VIRUS_LEVELS     := bank top
VIRUS_TB         := tb/lsf_ref_model.sv tb/larawago_sf_tb.sv
VIRUS_TOP_RTL    := rtl/lsf_pkg.sv $(shell sed -n '/"bench"/,/\]/s/.*"\(rtl\/[^"]*\)".*/\1/p' designs/lsf_bank.json)
VIRUS_BANK_RTL   := $(shell sed -n '/"files"/,/\]/{s/.*"\(rtl\/[^"]*\)".*/\1/p;/\]/q}' designs/lsf_bank.json)

VIRUS_DESIGN_bank  := lsf_bank
VIRUS_DESIGN_top   := larawago_sf
VIRUS_SCOPE_bank   := dut.u_bank0
VIRUS_SCOPE_top    := dut
VIRUS_SOURCES_bank := $(VIRUS_TOP_RTL) $(VIRUS_TB) $(VIRUS_DIR)/bank/lsf_bank.v
VIRUS_SOURCES_top  := $(VIRUS_BANK_RTL) $(VIRUS_TB) $(VIRUS_DIR)/top/larawago_sf.v
VIRUS_INPUTS_bank  := $(VIRUS_DIR)/bank/lsf_bank.odb $(VIRUS_DIR)/bank/lsf_bank.spef
VIRUS_INPUTS_top   := $(VIRUS_DIR)/top/larawago_sf.odb $(VIRUS_DIR)/top/larawago_sf.spef $(VIRUS_DIR)/top/lsf_bank_SS.lib

# The wrapper opens the VCD of scope $(1), which the bench itself never does.
define virus_wrapper
module power_top;
  larawago_sf_tb bench ();
  string vcd;
  initial begin
    if (!$$value$$plusargs("vcd=%s", vcd)) vcd = "power.vcd";
    $$dumpfile(vcd);
    $$dumpvars(0, power_top.bench.$(1));
  end
endmodule
endef

# Only bank 0 is traced for the bank. For the top, the banks stay out with
# their pins, which the top's power does not count.
define VIRUS_TRACE_bank
`verilator_config
tracing_off -scope "power_top.*"
tracing_on -scope "power_top.bench.dut.u_bank0.*"
endef

define VIRUS_TRACE_top
`verilator_config
tracing_off -scope "power_top.*"
tracing_on -scope "power_top.bench.dut.*"
tracing_off -scope "power_top.bench.dut.u_bank*.*"
endef

# ------------------------------------------------------------------ inputs
$(VIRUS_DIR)/bank/lsf_bank.odb: check-force
	@$(call check_copy,$(VIRUS_BANK_ODB),$@,check-virus-ratio: $(VIRUS_BANK_ODB) is missing and 'make bank-final' writes it)

$(VIRUS_DIR)/bank/lsf_bank.spef: check-force
	@$(call check_copy,$(VIRUS_BANK_SPEF),$@,check-virus-ratio: $(VIRUS_BANK_SPEF) is missing and 'make bank-final' writes it)

$(VIRUS_DIR)/top/larawago_sf.odb: check-force
	@$(call check_copy,$(VIRUS_TOP_ODB),$@,check-virus-ratio: $(VIRUS_TOP_ODB) is missing and 'make top-final' writes it)

$(VIRUS_DIR)/top/larawago_sf.spef: check-force
	@$(call check_copy,$(VIRUS_TOP_SPEF),$@,check-virus-ratio: $(VIRUS_TOP_SPEF) is missing and 'make top-final' writes it)

$(VIRUS_DIR)/top/lsf_bank_SS.lib: check-force
	@$(call check_copy,$(VIRUS_TOP_VIEWS)/lsf_bank_SS.lib,$@,check-virus-ratio: $(VIRUS_TOP_VIEWS)/lsf_bank_SS.lib is missing and 'make top-views' copies it)

# Fillers and taps have no pins and would make up most of the netlist.
$(VIRUS_DIR)/%.v: $(VIRUS_DIR)/%.odb flow/check/write_netlist.tcl
	CHECK_ODB=$< CHECK_NETLIST=$@.full TMPDIR=/tmp $(CHECK_ROAD) flow/check/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -20 $(@D)/netlist.log; exit 1; }
	sed -E '/^ +\S+ +\S+ +\(\);$$/d' $@.full > $@
	rm $@.full

# ------------------------------------------------------------------ simulation
# Runs the bench of level $(1) with +test=$(3). The run must pass, and its
# steady window (figures $(2)_start_ns and $(2)_end_ns) is cut out of the VCD.
virus_run = $(VIRUS_DIR)/$(1)/obj/Vpower_top +test=$(3) +vcd=$(VIRUS_DIR)/$(1)/$(3)_full.vcd $(BENCH_ARGS) \
                > $(VIRUS_DIR)/$(1)/$(3).log 2>&1; \
            grep -q "^BENCH PASS" $(VIRUS_DIR)/$(1)/$(3).log && ! grep -q "BENCH FAIL" $(VIRUS_DIR)/$(1)/$(3).log \
                || { echo "check-virus-ratio: +test=$(3) failed on the $(1) netlist"; grep "BENCH FAIL" $(VIRUS_DIR)/$(1)/$(3).log | head; exit 1; }; \
            start=$$(sed -n 's/^FIGURE $(2)_start_ns //p' $(VIRUS_DIR)/$(1)/$(3).log); \
            end=$$(sed -n 's/^FIGURE $(2)_end_ns //p' $(VIRUS_DIR)/$(1)/$(3).log); \
            test -n "$$start" -a -n "$$end" || { echo "check-virus-ratio: +test=$(3) printed no $(2) window"; exit 1; }; \
            echo "$(1) +test=$(3) steady window $$start to $$end ns" > $(VIRUS_DIR)/$(1)/$(3).window; \
            $(CHECK_PYTHON) flow/check/vcd_window.py $(VIRUS_DIR)/$(1)/$(3)_full.vcd $(VIRUS_DIR)/$(1)/$(3).vcd.part $$start $$end \
                >> $(VIRUS_DIR)/$(1)/$(3).window || { cat $(VIRUS_DIR)/$(1)/$(3).window; exit 1; }; \
            mv $(VIRUS_DIR)/$(1)/$(3).vcd.part $(VIRUS_DIR)/$(1)/$(3).vcd; rm $(VIRUS_DIR)/$(1)/$(3)_full.vcd

define virus_level
$$(VIRUS_DIR)/$(1)/obj/Vpower_top: $$(VIRUS_SOURCES_$(1)) $$(CHECK_RAM_MODELS) $$(CHECK_DIR)/cells_two_state/stamp mk/checks.mk
	$$(shell mkdir -p $$(VIRUS_DIR)/$(1))
	$$(file >$$(VIRUS_DIR)/$(1)/power_top.sv,$$(call virus_wrapper,$$(VIRUS_SCOPE_$(1))))
	$$(file >$$(VIRUS_DIR)/$(1)/power.vlt,$$(VIRUS_TRACE_$(1)))
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
	    --x-initial unique --x-assign unique --trace --trace-underscore --output-split 20000 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module power_top --Mdir $$(@D) \
	    $$(VIRUS_DIR)/$(1)/power.vlt $$(VIRUS_DIR)/$(1)/power_top.sv $$(VIRUS_SOURCES_$(1)) \
	    $$(CHECK_RAM_MODELS) $$(CHECK_DIR)/cells_two_state/*.v > $$(VIRUS_DIR)/$(1)/build.log 2>&1 \
	    || { tail -40 $$(VIRUS_DIR)/$(1)/build.log; exit 1; }

$$(VIRUS_DIR)/$(1)/workload.vcd: $$(VIRUS_DIR)/$(1)/obj/Vpower_top flow/check/vcd_window.py
	@$$(call virus_run,$(1),window,workload)

$$(VIRUS_DIR)/$(1)/virus.vcd: $$(VIRUS_DIR)/$(1)/obj/Vpower_top flow/check/vcd_window.py $$(VIRUS_VECTOR)
	@$$(call virus_run,$(1),virus,virus)
endef
$(foreach level,$(VIRUS_LEVELS),$(eval $(call virus_level,$(level))))

# ------------------------------------------------------------------ power
# Judges level $(1) with $(2) as the virus's activity into log $(3), with
# the scope $(4) in place of the level's own when given.
virus_power = CHECK_LEVEL=$(1) CHECK_ODB=$(VIRUS_DIR)/$(1)/$(VIRUS_DESIGN_$(1)).odb \
              CHECK_SPEF=$(VIRUS_DIR)/$(1)/$(VIRUS_DESIGN_$(1)).spef CHECK_SDC=constraints/$(VIRUS_DESIGN_$(1)).sdc \
              CHECK_BLOCKS="$(if $(filter top,$(1)),lsf_bank $(VIRUS_DIR)/top/lsf_bank_SS.lib)" \
              CHECK_SCOPE=$(subst .,/,power_top.bench.$(or $(4),$(VIRUS_SCOPE_$(1)))) \
              CHECK_WORKLOAD_VCD=$(VIRUS_DIR)/$(1)/workload.vcd CHECK_VIRUS_VCD=$(2) TMPDIR=/tmp \
              $(CHECK_ROAD) flow/check/virus_power.tcl > $(3) 2>&1

VIRUS_ALL := $(foreach level,$(VIRUS_LEVELS),$(VIRUS_INPUTS_$(level)) $(VIRUS_DIR)/$(level)/workload.vcd \
                 $(VIRUS_DIR)/$(level)/virus.vcd) flow/check/virus_power.tcl

# Every level is judged, even after a failure, and the report holds both.
check-virus-ratio: check-virus-ratio-bad $(VIRUS_ALL)
	@echo "check-virus-ratio: bank $(VIRUS_BANK_ODB) with $(VIRUS_BANK_SPEF)"
	@echo "check-virus-ratio: top $(VIRUS_TOP_ODB) with $(VIRUS_TOP_SPEF) and $(VIRUS_TOP_VIEWS)/lsf_bank_SS.lib"
	@sed 's/^/check-virus-ratio: /' $(foreach level,$(VIRUS_LEVELS),$(VIRUS_DIR)/$(level)/workload.window $(VIRUS_DIR)/$(level)/virus.window)
	@failed=0; \
	$(foreach level,$(VIRUS_LEVELS),$(call virus_power,$(level),$(VIRUS_DIR)/$(level)/virus.vcd,$(VIRUS_DIR)/$(level)/power.log) || failed=1; \
	    grep -q "^VIRUS-RATIO \(PASS\|FAIL\) $(level):" $(VIRUS_DIR)/$(level)/power.log \
	        || { grep -v STA-1212 $(VIRUS_DIR)/$(level)/power.log | tail -10; echo "VIRUS-RATIO FAIL $(level): no result"; failed=1; }; ) \
	grep -h "^virus-ratio\|^VIRUS-RATIO" $(foreach level,$(VIRUS_LEVELS),$(VIRUS_DIR)/$(level)/power.log) \
	    | tee $(VIRUS_DIR)/report.txt; \
	test $$failed -eq 0

# Each line of the case names a level, the activity given in place of the
# virus's and the bench scope to read, and the check must refuse each.
check-virus-ratio-bad: $(VIRUS_ALL) $(VIRUS_CASE)
	@mkdir -p $(VIRUS_DIR)/bad; rm -f $(VIRUS_DIR)/bad/*.log
	@failed=0; number=0; \
	$(foreach level,$(VIRUS_LEVELS),while read -r activity scope; do \
	    number=$$((number + 1)); log=$(VIRUS_DIR)/bad/$(level)_$$number.log; scope=$$(echo $$scope | tr . /); \
	    if $(call virus_power,$(level),$(VIRUS_DIR)/$(level)/$$activity.vcd,$$log,$$scope); then \
	        echo "check-virus-ratio-bad: the check passed $(level) with $$activity activity in $$scope"; failed=1; \
	    elif ! grep -q "^VIRUS-RATIO FAIL $(level):" $$log; then \
	        echo "check-virus-ratio-bad: $(level) gave no result"; grep -v STA-1212 $$log | tail -10; failed=1; fi; \
	done < <(sed -n 's/^$(level) \+//p' $(VIRUS_CASE)); ) \
	test $$number -gt 0 || { echo "check-virus-ratio-bad: the case names no run"; exit 1; }; \
	test $$failed -eq 0
	@expected=$$(sed -n 's/^# expect: //p' $(VIRUS_CASE)); \
	test -n "$$expected" || { echo "check-virus-ratio-bad: the case names no expected report"; exit 1; }; \
	missed=0; while read -r line; do \
	    cat $(VIRUS_DIR)/bad/*.log | grep -q -- "$$line" \
	        || { echo "check-virus-ratio-bad: not reported: $$line"; missed=1; }; \
	done <<< "$$expected"; test $$missed -eq 0
	@grep -h "^VIRUS-RATIO FAIL" $(VIRUS_DIR)/bad/*.log | sed 's/^/check-virus-ratio-bad: /'
	@echo "check-virus-ratio-bad: every planted case refused"

# =============================================================================
# Inputs of the physical checks
# =============================================================================

# Each input is copied when it differs, so that a flow run that rewrites it
# meanwhile cannot mix two versions, and so that sessions rerun only on a
# change. None is a prerequisite, because that would let make start the flow
# that writes it. $(1) is the source, $(2) the copy and $(3) the message when
# the source is missing.
check_copy = test -f $(1) || { echo "$(3)"; exit 1; }; \
             mkdir -p $(dir $(2)); cmp -s $(1) $(2) || cp $(1) $(2)

# Netlists lose the fillers and taps, which have no signal pins and no
# timing but would make up nine in ten instances of the flat design.
check_netlist = test -f $(1) || { echo "$(3)"; exit 1; }; \
                mkdir -p $(dir $(2)); sed -E '/^ +\S+ +\S+ +\(\);$$/d' $(1) > $(2).part; \
                if cmp -s $(2).part $(2); then rm $(2).part; else mv $(2).part $(2); fi

check-force:

# The kit's clock gates carry a when condition on their clock arcs, which
# OpenSTA evaluates against case analysis. With SE held at 1 in shift mode it
# then passes no edge, and every gated register would go untimed, so the
# sequential libraries are read from copies without it.
CHECK_LIBERTY := $(CHECK_DIR)/liberty

$(CHECK_LIBERTY)/stamp:
	@mkdir -p $(@D)
	@for lib in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib*; do \
	    test $$(zcat -f $$lib | grep -c 'when : "(ENA) + (!ENA \* SE)";') -gt 0 \
	        || { echo "check: $$lib has no clock gate condition to remove"; exit 1; }; \
	    zcat -f $$lib | sed '/when : "(ENA) + (!ENA \* SE)";/d' > $(@D)/$$(basename $$lib .gz); \
	done
	touch $@

CHECK_BANK_NETLIST ?= $(BUILD)/lsf_bank/final.v
CHECK_BANK_SPEF    ?= $(BUILD)/lsf_bank/final.spef
CHECK_BANK_ODB     ?= $(BUILD)/lsf_bank/final.odb
CHECK_TOP_NETLIST  ?= $(BUILD)/larawago_sf/final.v
CHECK_TOP_SPEF     ?= $(BUILD)/larawago_sf/final.spef
CHECK_TOP_ODB      ?= $(BUILD)/larawago_sf/final.odb
CHECK_TOP_VIEWS    ?= $(BUILD)/larawago_sf/bank
CHECK_INPUTS       := $(CHECK_DIR)/inputs

$(CHECK_INPUTS)/lsf_bank.v: check-force
	@$(call check_netlist,$(CHECK_BANK_NETLIST),$@,check: $(CHECK_BANK_NETLIST) is missing and 'make bank-final' writes it)

$(CHECK_INPUTS)/larawago_sf.v: check-force
	@$(call check_netlist,$(CHECK_TOP_NETLIST),$@,check: $(CHECK_TOP_NETLIST) is missing and 'make top-final' writes it)

$(CHECK_INPUTS)/lsf_bank.spef: check-force
	@$(call check_copy,$(CHECK_BANK_SPEF),$@,check: $(CHECK_BANK_SPEF) is missing and 'make bank-final' writes it)

$(CHECK_INPUTS)/larawago_sf.spef: check-force
	@$(call check_copy,$(CHECK_TOP_SPEF),$@,check: $(CHECK_TOP_SPEF) is missing and 'make top-final' writes it)

$(CHECK_INPUTS)/lsf_bank.odb: check-force
	@$(call check_copy,$(CHECK_BANK_ODB),$@,check: $(CHECK_BANK_ODB) is missing and 'make bank-final' writes it)

$(CHECK_INPUTS)/larawago_sf.odb: check-force
	@$(call check_copy,$(CHECK_TOP_ODB),$@,check: $(CHECK_TOP_ODB) is missing and 'make top-final' writes it)

# The bank's views as the top read them
$(CHECK_INPUTS)/lsf_bank_%.lib: check-force
	@$(call check_copy,$(CHECK_TOP_VIEWS)/lsf_bank_$*.lib,$@,check: $(CHECK_TOP_VIEWS)/lsf_bank_$*.lib is missing and 'make top-views' copies it)

# ------------------------------------------------------------------ sessions
# One corner and mode a session, as sign-off times them: $(1) the design,
# $(2) the mode, $(3) the corner, $(4) its netlists, $(5) its SPEF, $(6) the
# block instances with their SPEFs, $(7) the SDC and $(8) the log, which is
# kept only once the session has finished.
timing_session = CHECK_TOP=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_NETLISTS="$(4)" CHECK_SPEF=$(5) \
                     CHECK_BLOCK_SPEFS="$(6)" CHECK_SDC=$(7) CHECK_LIBERTY=$(CHECK_LIBERTY) TMPDIR=/tmp \
                     $(CHECK_STA) flow/check/timing_session.tcl > $(8).part 2>&1 \
                 && grep -qx "session: end" $(8).part && mv $(8).part $(8) \
                 || { grep -v "^Warning 1212" $(8).part | tail -20; echo "check: $(1) $(2) $(3) did not finish, see $(8).part"; exit 1; }

SESSION_TOOLS := $(CHECK_LIBERTY)/stamp flow/check/timing_session.tcl flow/lib/kit.tcl

# =============================================================================
# Flat timing
# =============================================================================

# The top's netlist and SPEF with the bank's netlist in every copy, each copy
# with the bank's SPEF. Only the top's constraints apply.
FLAT_DIR      := $(CHECK_DIR)/flat
FLAT_BANKS    := u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7
FLAT_NETLISTS := $(CHECK_INPUTS)/larawago_sf.v $(CHECK_INPUTS)/lsf_bank.v
FLAT_SPEFS    := $(foreach bank,$(FLAT_BANKS),$(bank) $(CHECK_INPUTS)/lsf_bank.spef)
FLAT_FILES    := $(words top $(FLAT_BANKS))
FLAT_INPUTS   := $(FLAT_NETLISTS) $(CHECK_INPUTS)/larawago_sf.spef $(CHECK_INPUTS)/lsf_bank.spef \
                 $(SESSION_TOOLS) constraints/larawago_sf.sdc
FLAT_LOGS     := $(FLAT_DIR)/func_SS.log $(FLAT_DIR)/func_FF.log $(FLAT_DIR)/shift_SS.log $(FLAT_DIR)/shift_FF.log
FLAT_CASE     := tests/cases/check_flat_timing_bad.txt
FLAT_REPORT   := $(CHECK_TCLSH) flow/check/flat_report.tcl

# The ports count from the register that the top level's own session picks
# with the bank's views (the SDC's mean over the top's registers), which the
# reference session names; over the flat design the mean would take in
# every bank register and pick another (run t39: 6 ps earlier at FF).
define flat_rule
$$(FLAT_DIR)/reference_$(1)_$(2).log: $$(FLAT_INPUTS) $$(CHECK_INPUTS)/lsf_bank_$(2).lib
	@mkdir -p $$(@D)
	@CHECK_BLOCK_LIBS=$$(CHECK_INPUTS)/lsf_bank_$(2).lib \
	    $$(call timing_session,larawago_sf,$(1),$(2),$$(CHECK_INPUTS)/larawago_sf.v,$$(CHECK_INPUTS)/larawago_sf.spef,,constraints/larawago_sf.sdc,$$@)
	@grep -q "^reference " $$@ || { echo "check: $$@ names no reference register"; exit 1; }
$$(FLAT_DIR)/$(1)_$(2).log: $$(FLAT_INPUTS) $$(FLAT_DIR)/reference_$(1)_$(2).log
	@mkdir -p $$(@D)
	@CHECK_REFERENCE_FROM=$$(FLAT_DIR)/reference_$(1)_$(2).log \
	    $$(call timing_session,larawago_sf,$(1),$(2),$$(FLAT_NETLISTS),$$(CHECK_INPUTS)/larawago_sf.spef,$$(FLAT_SPEFS),constraints/larawago_sf.sdc,$$@)
endef
$(foreach mode,func shift,$(foreach corner,SS TT FF,$(eval $(call flat_rule,$(mode),$(corner)))))

check-flat-timing: check-flat-timing-bad $(FLAT_LOGS) flow/check/flat_report.tcl flow/check/figures.tcl
	@$(FLAT_REPORT) $(FLAT_DIR)/report.txt $(FLAT_FILES) $(FLAT_LOGS)

# The bad case scales the capacitance of one net in the SPEF of one bank
# copy, and the check must report the setup miss that follows.
check-flat-timing-bad: $(FLAT_INPUTS) $(FLAT_CASE) flow/check/scale_spef_net.py flow/check/flat_report.tcl \
                       $(FLAT_DIR)/reference_func_SS.log
	@mkdir -p $(FLAT_DIR)/bad
	@read -r instance pin copy factor < <(grep -v '^#' $(FLAT_CASE) | grep .); \
	test -n "$$factor" || { echo "check-flat-timing-bad: the case names no net"; exit 1; }; \
	$(CHECK_PYTHON) flow/check/scale_spef_net.py $(CHECK_INPUTS)/lsf_bank.spef $(FLAT_DIR)/bad/lsf_bank.spef \
	    "$$instance" $$pin $$factor || exit 1; \
	spefs=$$(for bank in $(FLAT_BANKS); do \
	    if [ $$bank = $$copy ]; then echo $$bank $(FLAT_DIR)/bad/lsf_bank.spef; else echo $$bank $(CHECK_INPUTS)/lsf_bank.spef; fi; \
	done); \
	CHECK_REFERENCE_FROM=$(FLAT_DIR)/reference_func_SS.log \
	$(call timing_session,larawago_sf,func,SS,$(FLAT_NETLISTS),$(CHECK_INPUTS)/larawago_sf.spef,$$spefs,constraints/larawago_sf.sdc,$(FLAT_DIR)/bad/func_SS.log)
	@if $(FLAT_REPORT) $(FLAT_DIR)/bad/report.txt $(FLAT_FILES) $(FLAT_DIR)/bad/func_SS.log > $(FLAT_DIR)/bad/judge.log; then \
	    echo "check-flat-timing-bad: the check passed a bank copy with a scaled net"; exit 1; fi
	@expected=$$(sed -n 's/^# expect: //p' $(FLAT_CASE)); \
	test -n "$$expected" || { echo "check-flat-timing-bad: the case names no expected report"; exit 1; }; \
	missed=0; while read -r line; do \
	    grep -q -- "$$line" $(FLAT_DIR)/bad/judge.log \
	        || { echo "check-flat-timing-bad: not reported: $$line"; missed=1; }; \
	done <<< "$$expected"; test $$missed -eq 0
	@grep "FLAT-TIMING FAIL" $(FLAT_DIR)/bad/judge.log | sed 's/^/check-flat-timing-bad: /'
	@echo "check-flat-timing-bad: the scaled net was found"

# =============================================================================
# Clock, utilization, channel and Vt figures
# =============================================================================

# The bank is timed alone from its clk pin with its own constraints, and the
# block flat from the top's clk pin, both in func at SS, TT and FF.
CLOCK_DIR       := $(CHECK_DIR)/clock
CLOCK_BANK      := $(CHECK_INPUTS)/lsf_bank.v $(CHECK_INPUTS)/lsf_bank.spef $(SESSION_TOOLS) constraints/lsf_bank.sdc
CLOCK_CASE      := tests/cases/check_clock_figures_bad.txt
CLOCK_PLAN_CASE := tests/cases/check_clock_figures_bad.tcl
CLOCK_REPORT    := $(CHECK_TCLSH) flow/check/clock_report.tcl
CLOCK_LOGS      := $(foreach corner,SS TT FF,bank_$(corner) $(CLOCK_DIR)/bank_$(corner).log) \
                   $(foreach corner,SS TT FF,flat_$(corner) $(FLAT_DIR)/func_$(corner).log) \
                   bank_floorplan $(CLOCK_DIR)/lsf_bank_floorplan.log \
                   top_floorplan $(CLOCK_DIR)/larawago_sf_floorplan.log
CLOCK_BAD_LOGS  := bank_SS $(CLOCK_DIR)/bad/bank_SS.log \
                   $(foreach corner,TT FF,bank_$(corner) $(CLOCK_DIR)/bank_$(corner).log) \
                   $(foreach corner,SS TT FF,flat_$(corner) $(FLAT_DIR)/func_$(corner).log) \
                   bank_floorplan $(CLOCK_DIR)/bad/lsf_bank_floorplan.log \
                   top_floorplan $(CLOCK_DIR)/bad/larawago_sf_floorplan.log

define clock_rule
$$(CLOCK_DIR)/bank_$(1).log: $$(CLOCK_BANK)
	@mkdir -p $$(@D)
	@$$(call timing_session,lsf_bank,func,$(1),$$(CHECK_INPUTS)/lsf_bank.v,$$(CHECK_INPUTS)/lsf_bank.spef,,constraints/lsf_bank.sdc,$$@)
endef
$(foreach corner,SS TT FF,$(eval $(call clock_rule,$(corner))))

# Runs the floorplan figures on database $(1), with case $(2), into log $(3)
floorplan_figures = CHECK_ODB=$(1) CHECK_CASE=$(2) TMPDIR=/tmp $(CHECK_ROAD) flow/check/floorplan_figures.tcl > $(3).part 2>&1 \
                    && grep -qx "floorplan: end" $(3).part && mv $(3).part $(3) \
                    || { tail -20 $(3).part; echo "check: floorplan figures of $(1) did not finish"; exit 1; }

$(CLOCK_DIR)/%_floorplan.log: $(CHECK_INPUTS)/%.odb flow/check/floorplan_figures.tcl
	@mkdir -p $(@D)
	@$(call floorplan_figures,$<,,$@)

check-clock-figures: check-clock-figures-bad $(filter %.log,$(CLOCK_LOGS)) flow/check/clock_report.tcl flow/check/figures.tcl
	@$(CLOCK_REPORT) $(CLOCK_DIR)/report.txt $(CLOCK_LOGS)

# The bad case scales the capacitance of one gated clock net in the bank's
# SPEF, and plants an SLVT swap in the bank and a moved bank at the top. The
# report is made with these logs in place of the good ones, and must name
# each planted fault.
check-clock-figures-bad: $(filter %.log,$(CLOCK_LOGS)) $(CLOCK_CASE) $(CLOCK_PLAN_CASE) flow/check/scale_spef_net.py \
                         flow/check/clock_report.tcl
	@mkdir -p $(CLOCK_DIR)/bad
	@read -r instance pin factor < <(grep -v '^#' $(CLOCK_CASE) | grep .); \
	test -n "$$factor" || { echo "check-clock-figures-bad: the case names no net"; exit 1; }; \
	$(CHECK_PYTHON) flow/check/scale_spef_net.py $(CHECK_INPUTS)/lsf_bank.spef $(CLOCK_DIR)/bad/lsf_bank.spef \
	    "$$instance" $$pin $$factor || exit 1
	@$(call timing_session,lsf_bank,func,SS,$(CHECK_INPUTS)/lsf_bank.v,$(CLOCK_DIR)/bad/lsf_bank.spef,,constraints/lsf_bank.sdc,$(CLOCK_DIR)/bad/bank_SS.log)
	@$(call floorplan_figures,$(CHECK_INPUTS)/lsf_bank.odb,$(CLOCK_PLAN_CASE),$(CLOCK_DIR)/bad/lsf_bank_floorplan.log)
	@$(call floorplan_figures,$(CHECK_INPUTS)/larawago_sf.odb,$(CLOCK_PLAN_CASE),$(CLOCK_DIR)/bad/larawago_sf_floorplan.log)
	@if $(CLOCK_REPORT) $(CLOCK_DIR)/bad/report.txt $(CLOCK_BAD_LOGS) > $(CLOCK_DIR)/bad/judge.log; then \
	    echo "check-clock-figures-bad: the check passed the planted faults"; exit 1; fi
	@expected=$$(sed -n 's/^# expect: //p' $(CLOCK_CASE) $(CLOCK_PLAN_CASE)); \
	test -n "$$expected" || { echo "check-clock-figures-bad: the cases name no expected report"; exit 1; }; \
	missed=0; while read -r line; do \
	    grep -q -- "$$line" $(CLOCK_DIR)/bad/judge.log \
	        || { echo "check-clock-figures-bad: not reported: $$line"; missed=1; }; \
	done <<< "$$expected"; test $$missed -eq 0
	@grep "CLOCK-FIGURES FAIL" $(CLOCK_DIR)/bad/judge.log | sed 's/^/check-clock-figures-bad: /'
	@echo "check-clock-figures-bad: every planted fault reported"

# =============================================================================
# IR drop at 1.25 times the virus power
# =============================================================================

# Each level's drop is solved on its final database with the power of its
# own sign-off run and the kit's resistances, the bank fed at its M6 pins
# and the top at the bumps of larawago_sf.bumps.toml. The limit of 3% per
# rail is split as 0.75% in the bank and 2.25% at the top, the shares of
# 0.6% and 1.8% at the virus power scaled by 1.25.
IR_DIR       := $(CHECK_DIR)/ir
IR_RUNS      := $(BUILD)/signoff
IR_CASE      := tests/cases/check_ir_scaled_bad.tcl
IR_MAP_CASE  := tests/cases/ir_map_bad.csv
IR_MAP       := $(CHECK_PYTHON) flow/check/ir_map.py
IR_KIT_RC    := $(FLOW_HOME)/platforms/asap7/setRC.tcl
IR_LEVELS    := lsf_bank larawago_sf
IR_RAILS     := VDD VSS
IR_LIMIT     := 3.00
IR_PICTURES  := runs

IR_LEVEL_lsf_bank    := bank
IR_LEVEL_larawago_sf := top
IR_LIMIT_lsf_bank    := 0.75
IR_LIMIT_larawago_sf := 2.25
IR_FILES_larawago_sf := signoff/larawago_sf.bumps.toml

$(IR_DIR)/%/instances.tsv: check-force
	@$(call check_copy,$(IR_RUNS)/$*/power/instances.tsv,$@,check-ir-scaled: $(IR_RUNS)/$*/power/instances.tsv is missing and 'signoff run signoff/$*.toml --out $(IR_RUNS)/$*' writes it)

$(IR_DIR)/%/report.json: check-force
	@$(call check_copy,$(IR_RUNS)/$*/report.json,$@,check-ir-scaled: $(IR_RUNS)/$*/report.json is missing and 'signoff run signoff/$*.toml --out $(IR_RUNS)/$*' writes it)

# Solves level $(1) with case $(2) into log $(3). At the top, each bank copy
# counts with the bank run's own power, as in sign-off.
ir_scaled = CHECK_LEVEL=$(IR_LEVEL_$(1)) CHECK_LIMIT_PCT=$(IR_LIMIT_$(1)) CHECK_ODB=$(CHECK_INPUTS)/$(1).odb \
            CHECK_POWER=$(IR_DIR)/$(1)/instances.tsv CHECK_RUN=$(IR_DIR)/$(1)/report.json CHECK_CONFIG=signoff/$(1).toml \
            CHECK_KIT_RC=$(IR_KIT_RC) CHECK_MAP="$(IR_MAP)" \
            $(if $(filter larawago_sf,$(1)),CHECK_BLOCKS="lsf_bank $(IR_DIR)/lsf_bank/report.json") \
            CHECK_CASE=$(2) CHECK_OUT=$(dir $(3)) TMPDIR=/tmp $(CHECK_ROAD) flow/check/ir_scaled.tcl > $(3) 2>&1

IR_INPUTS := $(foreach level,$(IR_LEVELS),$(CHECK_INPUTS)/$(level).odb $(IR_DIR)/$(level)/instances.tsv \
                 $(IR_DIR)/$(level)/report.json signoff/$(level).toml $(IR_FILES_$(level))) \
             $(IR_KIT_RC) flow/check/ir_scaled.tcl flow/check/ir_map.py

# Every level is solved, even after a failure, and the report holds both.
# Each level leaves a drop map of each rail beside its log. The sum of the
# bank's and the top's worst drops of a rail is held to the whole limit.
check-ir-scaled: check-ir-scaled-bad ir-map-bad $(IR_INPUTS)
	@failed=0; \
	$(foreach level,$(IR_LEVELS),$(call ir_scaled,$(level),,$(IR_DIR)/$(level)/ir.log) || failed=1; \
	    grep -q "^IR-SCALED \(PASS\|FAIL\)" $(IR_DIR)/$(level)/ir.log \
	        || { grep -v STA-1212 $(IR_DIR)/$(level)/ir.log | tail -10; echo "IR-SCALED FAIL $(level): no result"; failed=1; }; ) \
	grep -h "^ir-scaled: \(virus\|.* fed at\)\|^ir_map: .* worst drop\|^IR-SCALED" $(foreach level,$(IR_LEVELS),$(IR_DIR)/$(level)/ir.log) \
	    > $(IR_DIR)/report.txt; \
	for rail in $(IR_RAILS); do \
	    bank=$$(sed -n "s/^ir_map: bank $$rail worst drop [0-9.]* mV, \([0-9.]*\) %.*/\1/p" $(IR_DIR)/report.txt); \
	    top=$$(sed -n "s/^ir_map: top $$rail worst drop [0-9.]* mV, \([0-9.]*\) %.*/\1/p" $(IR_DIR)/report.txt); \
	    if [ -z "$$bank" ] || [ -z "$$top" ]; then \
	        echo "IR-SCALED FAIL sum: $$rail lacks the worst drop of a level" >> $(IR_DIR)/report.txt; failed=1; continue; fi; \
	    awk -v rail=$$rail -v bank=$$bank -v top=$$top -v limit=$(IR_LIMIT) 'BEGIN { \
	        line = sprintf("%s bank %.3f %% + top %.3f %% = %.3f %%, limit %.2f %%", rail, bank, top, bank + top, limit); \
	        print "ir-scaled: sum " line; \
	        if (bank + top > limit) { printf "IR-SCALED FAIL sum: %s %.3f %% over %.2f %%\n", rail, bank + top, limit; exit 1 } }' \
	        >> $(IR_DIR)/report.txt || failed=1; \
	done; \
	cat $(IR_DIR)/report.txt; \
	test $$failed -eq 0

# The bad case feeds the bank's VSS from one pin shape, and the check must
# report the bank's VSS drop over its share.
check-ir-scaled-bad: $(CHECK_INPUTS)/lsf_bank.odb $(IR_DIR)/lsf_bank/instances.tsv $(IR_DIR)/lsf_bank/report.json \
                     signoff/lsf_bank.toml $(IR_KIT_RC) flow/check/ir_scaled.tcl flow/check/ir_map.py $(IR_CASE)
	@mkdir -p $(IR_DIR)/bad
	@if $(call ir_scaled,lsf_bank,$(IR_CASE),$(IR_DIR)/bad/ir.log); then \
	    echo "check-ir-scaled-bad: the check passed a bank fed from one VSS pin shape"; exit 1; fi
	@expected=$$(sed -n 's/^# expect: //p' $(IR_CASE)); \
	test -n "$$expected" || { echo "check-ir-scaled-bad: the case names no expected report"; exit 1; }; \
	missed=0; while read -r line; do \
	    grep -q -- "$$line" $(IR_DIR)/bad/ir.log \
	        || { echo "check-ir-scaled-bad: not reported: $$line"; missed=1; }; \
	done <<< "$$expected"; test $$missed -eq 0
	@grep "^IR-SCALED FAIL" $(IR_DIR)/bad/ir.log | sed 's/^/check-ir-scaled-bad: /'
	@echo "check-ir-scaled-bad: the missing VSS pins were found"

# The map must refuse a voltage file cut off in its last line and leave no
# picture. The comment lines of the case are dropped first.
ir-map-bad: flow/check/ir_map.py $(IR_MAP_CASE)
	@mkdir -p $(IR_DIR)/map_bad; rm -f $(IR_DIR)/map_bad/*
	@sed '/^#/d' $(IR_MAP_CASE) > $(IR_DIR)/map_bad/VDD.voltage.csv
	@if $(IR_MAP) $(IR_DIR)/map_bad/VDD.voltage.csv $(IR_DIR)/map_bad/VDD.png --level bank --rail VDD \
	        --net-voltage 0.63 --supply 0.63 --limit 0.75 --scale 1.25 --die 0 0 137.16 137.16 > $(IR_DIR)/map_bad/map.log 2>&1; then \
	    echo "ir-map-bad: the map took a voltage file cut off in its last line"; exit 1; fi
	@if [ -e $(IR_DIR)/map_bad/VDD.png ]; then echo "ir-map-bad: a picture was written"; exit 1; fi
	@expected=$$(sed -n 's/^# expect: //p' $(IR_MAP_CASE)); \
	test -n "$$expected" || { echo "ir-map-bad: the case names no expected report"; exit 1; }; \
	missed=0; while read -r line; do \
	    grep -q -- "$$line" $(IR_DIR)/map_bad/map.log \
	        || { echo "ir-map-bad: not reported: $$line"; missed=1; }; \
	done <<< "$$expected"; test $$missed -eq 0
	@sed 's/^/ir-map-bad: /' $(IR_DIR)/map_bad/map.log
	@echo "ir-map-bad: the cut-off voltage file was refused"

# Copies the maps of the last check-ir-scaled, which writes them whether or
# not a level passes, and shows the report that goes with them.
ir-maps: $(foreach level,$(IR_LEVELS),$(CHECK_INPUTS)/$(level).odb)
	@$(foreach level,$(IR_LEVELS),$(foreach rail,$(IR_RAILS),\
	    test -f $(IR_DIR)/$(level)/$(rail).png || { echo "ir-maps: no $(IR_DIR)/$(level)/$(rail).png, run make check-ir-scaled"; exit 1; }; \
	    test $(IR_DIR)/$(level)/$(rail).png -nt $(CHECK_INPUTS)/$(level).odb \
	        || { echo "ir-maps: $(IR_DIR)/$(level)/$(rail).png is older than its database, run make check-ir-scaled"; exit 1; }; ))
	$(foreach level,$(IR_LEVELS),$(foreach rail,$(IR_RAILS),cp $(IR_DIR)/$(level)/$(rail).png $(IR_PICTURES)/$(level)_ir_$(rail).png; ))
	@grep "^ir_map:\|^ir-scaled: sum\|^IR-SCALED" $(IR_DIR)/report.txt

# =============================================================================
# Sign-off of every level
# =============================================================================

# Builds the bank and then the top to GDS, runs sign-off on both levels and
# then the project's own checks. Every step runs even after a failure, and
# the target fails at the end with the list of failed steps. A level passes
# sign-off only with the verdict SIGNOFF PASS, so OPEN counts as a failure.
# Each sign-off run records its figures in runs/signoff.csv (--record), which
# is then committed with the run. Under make -n the recursive steps print
# their own commands.
SIGNOFF_DIR    := $(CHECK_DIR)/signoff
SIGNOFF_BUILD  := bank-gds bank-views top-views top-final top-gds handoff
SIGNOFF_LEVELS := lsf_bank larawago_sf
SIGNOFF_CHECKS := check-reset-x check-virus-ratio bank-scan-sim bank-scan-sim-bad top-scan-sim top-scan-sim-bad \
                  check-flat-timing check-clock-figures check-ir-scaled bist-netlist handoff-check

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_DIR); rm -f $(SIGNOFF_DIR)/failed
	mkdir -p $(SIGNOFF_DIR); $(foreach step,$(SIGNOFF_BUILD),$(MAKE) --no-print-directory $(step) || echo $(step) >> $(SIGNOFF_DIR)/failed; )
	$(foreach level,$(SIGNOFF_LEVELS),signoff run signoff/$(level).toml --out $(BUILD)/signoff/$(level) --record -j $(NUM_CORES) \
	    > $(SIGNOFF_DIR)/$(level).log 2>&1; tail -1 $(SIGNOFF_DIR)/$(level).log; \
	    grep -q "^SIGNOFF PASS" $(SIGNOFF_DIR)/$(level).log || echo "signoff $(level)" >> $(SIGNOFF_DIR)/failed; )
	mkdir -p $(SIGNOFF_DIR); $(foreach step,$(SIGNOFF_CHECKS),$(MAKE) --no-print-directory $(step) || echo $(step) >> $(SIGNOFF_DIR)/failed; )
	@if [ -s $(SIGNOFF_DIR)/failed ]; then echo "signoff: failed steps"; sed 's/^/  /' $(SIGNOFF_DIR)/failed; exit 1; fi
	@echo "signoff: every level built and signed off, and every check passed"
