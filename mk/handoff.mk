# =============================================================================
# handoff.mk : hand-off views of both levels for chip integration
# =============================================================================

HANDOFF          := $(BUILD)/handoff
HANDOFF_BANK     := $(HANDOFF)/lsf_bank
HANDOFF_TOP      := $(HANDOFF)/larawago_sf
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_TOP_BANK ?= $(TOP_OUT)/bank
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_ENV      := NUM_CORES=2 TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
HANDOFF_ROAD     := openroad -no_init -no_splash -threads 2 -exit
HANDOFF_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

HANDOFF_BANK_FILES := lsf_bank.gds lsf_bank.lef lsf_bank.v \
                      $(foreach corner,$(HANDOFF_CORNERS),lsf_bank_$(corner).lib lsf_bank_$(corner).spef) \
                      $(foreach mode,$(HANDOFF_MODES),lsf_bank_$(mode).sdc)
HANDOFF_TOP_FILES  := $(subst lsf_bank,larawago_sf,$(HANDOFF_BANK_FILES))
HANDOFF_VIEWS      := $(addprefix $(HANDOFF_BANK)/,$(HANDOFF_BANK_FILES)) \
                      $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_FILES))

.PHONY: handoff handoff-check handoff-check-bad handoff-force

handoff: $(HANDOFF_VIEWS) $(HANDOFF_BANK)/manifest.txt $(HANDOFF_TOP)/manifest.txt

handoff-force:

# ------------------------------------------------------------------ inputs
# Each input is copied when it differs and is no prerequisite, so that make
# never starts a flow from here. $(1) is the source and $(2) the target that
# writes it.
handoff_copy = test -s $(1) || { echo "handoff: $(1) is missing, 'make $(2)' writes it"; exit 1; }; \
               mkdir -p $(@D); \
               cmp -s $(1) $@ || { cp $(1) $@.part && mv $@.part $@ && echo "handoff: copied $(1)"; }

$(HANDOFF_BANK)/lsf_bank.gds: handoff-force
	@$(call handoff_copy,$(BANK_OUT)/final.gds,bank-gds)

$(HANDOFF_BANK)/lsf_bank.lef $(HANDOFF_BANK)/lsf_bank.v: $(HANDOFF_BANK)/%: handoff-force
	@$(call handoff_copy,$(BANK_OUT)/views/$*,bank-views)

$(HANDOFF_BANK)/lsf_bank_%.lib: handoff-force
	@$(call handoff_copy,$(BANK_OUT)/views/lsf_bank_$*.lib,bank-views)

$(HANDOFF_BANK)/lsf_bank_%.spef: handoff-force
	@$(call handoff_copy,$(BANK_OUT)/views/lsf_bank_$*.spef,bank-views)

$(HANDOFF_WORK)/lsf_bank.odb: handoff-force
	@$(call handoff_copy,$(BANK_OUT)/final.odb,bank-final)

$(HANDOFF_TOP)/larawago_sf.gds: handoff-force
	@$(call handoff_copy,$(TOP_OUT)/final.gds,top-gds)

$(HANDOFF_TOP)/larawago_sf.v: handoff-force
	@$(call handoff_copy,$(TOP_OUT)/final.v,top-final)

# The kit has one set of extraction rules, so the three corners share the
# final stage's SPEF.
$(HANDOFF_TOP)/larawago_sf_%.spef: handoff-force
	@$(call handoff_copy,$(TOP_OUT)/final.spef,top-final)

$(HANDOFF_WORK)/larawago_sf.odb: handoff-force
	@$(call handoff_copy,$(TOP_OUT)/final.odb,top-final)

$(HANDOFF_WORK)/bank/%: handoff-force
	@$(call handoff_copy,$(HANDOFF_TOP_BANK)/$*,top-views)

HANDOFF_BANK_VIEWS := $(addprefix $(HANDOFF_WORK)/bank/,lsf_bank.lef \
                      $(foreach corner,$(HANDOFF_CORNERS),lsf_bank_$(corner).lib))

# ------------------------------------------------------------------ top views
# Each Liberty view is written in a session with its corner alone, so that
# no view takes another corner's clock-to-output. The SS session also writes
# the abstract.
$(HANDOFF_TOP)/larawago_sf_%.lib: $(HANDOFF_WORK)/larawago_sf.odb $(HANDOFF_TOP)/larawago_sf_%.spef $(HANDOFF_BANK_VIEWS) \
                                  flow/larawago_sf/views.tcl flow/lib/timing_model.tcl constraints/larawago_sf.sdc
	@mkdir -p $(HANDOFF_WORK)/logs
	$(HANDOFF_ENV) VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_TOP) VIEW_WORK=$(HANDOFF_WORK)/larawago_sf \
	    VIEW_ODB=$< VIEW_BANK=$(HANDOFF_WORK)/bank \
	    $(HANDOFF_ROAD) flow/larawago_sf/views.tcl > $(HANDOFF_WORK)/logs/larawago_sf_$*.log 2>&1 \
	    || { grep -v STA-1212 $(HANDOFF_WORK)/logs/larawago_sf_$*.log | tail -20; exit 1; }
	@grep "^views:\|^abstract:" $(HANDOFF_WORK)/logs/larawago_sf_$*.log

$(HANDOFF_TOP)/larawago_sf.lef: $(HANDOFF_TOP)/larawago_sf_SS.lib
	@test -s $@ || { echo "handoff: $@ was not written with the SS view"; exit 1; }

# ------------------------------------------------------------------ constraints
# Each mode's constraints are read as sign-off reads them and written out
# with the mode fixed, so the files need neither SIGNOFF_MODE nor the
# sign-off tool's procedures.
$(HANDOFF_BANK)/lsf_bank_%.sdc: $(HANDOFF_WORK)/lsf_bank.odb $(HANDOFF_BANK)/lsf_bank_SS.spef \
                                flow/lib/mode_sdc.tcl constraints/lsf_bank.sdc
	@mkdir -p $(HANDOFF_WORK)/logs
	$(HANDOFF_ENV) FLOW_BLOCK=lsf_bank VIEW_MODE=$* VIEW_SDC=$@ VIEW_WORK=$(HANDOFF_WORK)/lsf_bank \
	    VIEW_ODB=$< VIEW_SPEF=$(HANDOFF_BANK)/lsf_bank_SS.spef \
	    $(HANDOFF_ROAD) flow/lib/mode_sdc.tcl > $(HANDOFF_WORK)/logs/lsf_bank_$*.log 2>&1 \
	    || { grep -v STA-1212 $(HANDOFF_WORK)/logs/lsf_bank_$*.log | tail -20; exit 1; }
	@grep "^views:" $(HANDOFF_WORK)/logs/lsf_bank_$*.log

$(HANDOFF_TOP)/larawago_sf_%.sdc: $(HANDOFF_WORK)/larawago_sf.odb $(HANDOFF_TOP)/larawago_sf_SS.spef $(HANDOFF_BANK_VIEWS) \
                                  flow/lib/mode_sdc.tcl constraints/larawago_sf.sdc
	@mkdir -p $(HANDOFF_WORK)/logs
	$(HANDOFF_ENV) FLOW_BLOCK=larawago_sf VIEW_MODE=$* VIEW_SDC=$@ VIEW_WORK=$(HANDOFF_WORK)/larawago_sf \
	    VIEW_ODB=$< VIEW_SPEF=$(HANDOFF_TOP)/larawago_sf_SS.spef VIEW_BANK=$(HANDOFF_WORK)/bank \
	    $(HANDOFF_ROAD) flow/lib/mode_sdc.tcl > $(HANDOFF_WORK)/logs/larawago_sf_$*.log 2>&1 \
	    || { grep -v STA-1212 $(HANDOFF_WORK)/logs/larawago_sf_$*.log | tail -20; exit 1; }
	@grep "^views:" $(HANDOFF_WORK)/logs/larawago_sf_$*.log

# ------------------------------------------------------------------ manifest
# Size and SHA-256 of every view, and the commit that the folder was built
# from, where the checkout has one.
handoff_manifest = mkdir -p $(@D); \
                   { echo "\# $(1) hand-off views, written by mk/handoff.mk"; \
                     echo "\# commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)"; \
                     printf "\# %12s  %-64s  %s\n" bytes sha256 file; \
                     for file in $(2); do \
                         size=$$(stat -c %s $(@D)/$$file) && sum=$$(sha256sum < $(@D)/$$file) || exit 1; \
                         printf "%14s  %s  %s\n" $$size $${sum%% *} $$file; \
                     done; } > $@.part \
                   && mv $@.part $@

$(HANDOFF_BANK)/manifest.txt: $(addprefix $(HANDOFF_BANK)/,$(HANDOFF_BANK_FILES)) handoff-force
	@$(call handoff_manifest,lsf_bank,$(HANDOFF_BANK_FILES))
	@echo "handoff: $@"

$(HANDOFF_TOP)/manifest.txt: $(addprefix $(HANDOFF_TOP)/,$(HANDOFF_TOP_FILES)) handoff-force
	@$(call handoff_manifest,larawago_sf,$(HANDOFF_TOP_FILES))
	@echo "handoff: $@"

# ------------------------------------------------------------------ check
HANDOFF_CASE  := tests/cases/handoff_check_bad.txt
HANDOFF_CHECK := $(HANDOFF_PYTHON) flow/check/handoff_views.py

handoff-check: handoff-check-bad handoff
	@$(HANDOFF_CHECK) $(HANDOFF) > $(HANDOFF_WORK)/check.log 2>&1; status=$$?; \
	cat $(HANDOFF_WORK)/check.log; test $$status -eq 0 && grep -qx "HANDOFF PASS" $(HANDOFF_WORK)/check.log

# The bad case plants faults in a copy of the built views, one file a line
# with a sed expression, and links every other file. The check must refuse
# the copy with the expected reports.
handoff-check-bad: handoff $(HANDOFF_CASE) flow/check/handoff_views.py
	@rm -rf $(HANDOFF_WORK)/bad
	@for folder in lsf_bank larawago_sf work/bank; do \
	    mkdir -p $(HANDOFF_WORK)/bad/$$folder; \
	    for file in $(HANDOFF)/$$folder/*; do ln -s $$(realpath $$file) $(HANDOFF_WORK)/bad/$$folder/; done; \
	done
	@planted=0; while read -r file expression; do \
	    test -e $(HANDOFF)/$$file || { echo "handoff-check-bad: the case names $$file, which is not built"; exit 1; }; \
	    rm $(HANDOFF_WORK)/bad/$$file; \
	    sed -E "$$expression" $(HANDOFF)/$$file > $(HANDOFF_WORK)/bad/$$file || exit 1; \
	    cmp -s $(HANDOFF)/$$file $(HANDOFF_WORK)/bad/$$file && { echo "handoff-check-bad: $$expression leaves $$file as it was"; exit 1; }; \
	    planted=$$((planted + 1)); \
	done < <(grep -v '^#' $(HANDOFF_CASE) | grep .); \
	test $$planted -gt 0 || { echo "handoff-check-bad: the case plants no fault"; exit 1; }
	@if $(HANDOFF_CHECK) $(HANDOFF_WORK)/bad > $(HANDOFF_WORK)/bad/check.log 2>&1; then \
	    echo "handoff-check-bad: the check passed the planted faults"; exit 1; fi
	@expected=$$(sed -n 's/^# expect: //p' $(HANDOFF_CASE)); \
	test -n "$$expected" || { echo "handoff-check-bad: the case names no expected report"; exit 1; }; \
	missed=0; while read -r line; do \
	    grep -q -- "$$line" $(HANDOFF_WORK)/bad/check.log \
	        || { echo "handoff-check-bad: not reported: $$line"; missed=1; }; \
	done <<< "$$expected"; test $$missed -eq 0
	@grep "HANDOFF FAIL" $(HANDOFF_WORK)/bad/check.log | sed 's/^/handoff-check-bad: /'
	@echo "handoff-check-bad: every planted fault reported"
