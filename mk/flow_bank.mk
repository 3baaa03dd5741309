# =============================================================================
# flow_bank.mk : lsf_bank synthesis to GDS, views and scan shift
# =============================================================================

NUM_CORES     ?= 4
BANK_OUT      ?= $(BUILD)/lsf_bank
BANK_CI       := $(BUILD)/lsf_bank/ci
BANK_ENV       = FLOW_BLOCK=lsf_bank NUM_CORES=$(NUM_CORES) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
BANK_RUN       = $(BANK_ENV) FLOW_OUT=$(BANK_OUT)
BANK_CHECK     = $(BANK_ENV) FLOW_OUT=$(BANK_CI)
BANK_OPENROAD  = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# ------------------------------------------------------------------ stage inputs
# A stage reruns when the content of its inputs or of an earlier stage's
# inputs changes. Each .sig file holds that hash and is rewritten only when
# the hash differs, so dates alone never restart a stage.
BANK_LIB := flow/lib/kit.tcl flow/lib/flow.tcl flow/lib/place.tcl flow/lib/scan.tcl \
            flow/lib/clock.tcl flow/lib/report.tcl flow/lib/stage.tcl flow/lsf_bank/setup.tcl \
            flow/lsf_bank/macro_lef.tcl

BANK_RTL := $(shell sed -n '0,/"files"/d; /\]/q; s/.*"\(rtl\/[^"]*\)".*/\1/p' designs/lsf_bank.json)

bank_inputs_synth     := flow/lib/synth.tcl flow/lib/map.tcl flow/lib/kit.tcl flow/lsf_bank/setup.tcl \
                         flow/lsf_bank/macro_lef.tcl $(BANK_RTL)
bank_inputs_floorplan := $(BANK_LIB) flow/lsf_bank/floorplan.tcl
bank_inputs_macros    := $(BANK_LIB) flow/lsf_bank/macros.tcl
bank_inputs_pdn       := $(BANK_LIB) flow/lsf_bank/pdn.tcl
bank_inputs_scan      := $(BANK_LIB)
bank_inputs_gplace    := $(BANK_LIB) constraints/lsf_bank.sdc
bank_inputs_placed    := $(BANK_LIB)
bank_inputs_timing    := $(BANK_LIB)
bank_inputs_stitched  := $(BANK_LIB)
bank_inputs_clock     := $(BANK_LIB) flow/lsf_bank/clock.tcl
bank_inputs_groute    := $(BANK_LIB)
bank_inputs_routed    := $(BANK_LIB)
bank_inputs_filled    := $(BANK_LIB)
bank_inputs_eco       := $(BANK_LIB)
bank_inputs_final     := $(BANK_LIB)

define bank_signature
$$(BANK_OUT)/$(1).sig: $(if $(2),$$(BANK_OUT)/$(2).sig) bank-force
	@mkdir -p $$(@D)
	@set -o pipefail; cat $(if $(2),$$(BANK_OUT)/$(2).sig) $$(bank_inputs_$(1)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "lsf_bank $(1): inputs changed"; fi
endef

$(eval $(call bank_signature,synth,))
$(eval $(call bank_signature,floorplan,synth))
$(eval $(call bank_signature,macros,floorplan))
$(eval $(call bank_signature,pdn,macros))
$(eval $(call bank_signature,scan,pdn))
$(eval $(call bank_signature,gplace,scan))
$(eval $(call bank_signature,placed,gplace))
$(eval $(call bank_signature,timing,placed))
$(eval $(call bank_signature,stitched,placed))
$(eval $(call bank_signature,clock,stitched))
$(eval $(call bank_signature,groute,clock))
$(eval $(call bank_signature,routed,groute))
$(eval $(call bank_signature,filled,routed))
$(eval $(call bank_signature,eco,filled))
$(eval $(call bank_signature,final,eco))

.PHONY: bank-force
bank-force:

# ------------------------------------------------------------------ synthesis
$(BANK_OUT)/synth.v: $(BANK_OUT)/synth.sig
	@mkdir -p $(BANK_OUT)/logs $(BANK_OUT)/reports
	$(BANK_RUN) yosys -c flow/lib/synth.tcl > $(BANK_OUT)/logs/synth.log 2>&1 \
	    || { tail -20 $(BANK_OUT)/logs/synth.log; exit 1; }
	@grep -A1 "Chip area" $(BANK_OUT)/reports/synth_stat.txt | head -2

# ------------------------------------------------------------------ OpenROAD stages
# Each stage reads the database of the one before and writes its own. The
# stage called place writes placed.odb.
define bank_stage
$$(BANK_OUT)/$(1).odb: $$(BANK_OUT)/$(1).sig | $(2)
	@mkdir -p $$(BANK_OUT)/logs
	$$(BANK_RUN) FLOW_STAGE=$(3) $$(BANK_OPENROAD) flow/lib/stage.tcl > $$(BANK_OUT)/logs/$(1).log 2>&1 \
	    || { grep -v STA-1212 $$(BANK_OUT)/logs/$(1).log | tail -20; exit 1; }
	@grep -h "^floorplan:\|^macros:\|^scan:\|^supply:\|^constraints:\|^clock:\|^groute:\|^markers:\|^hold:" \
	    $$(BANK_OUT)/logs/$(1).log || true
	@grep -h "_wns\|_tns\|_share\|^utilization\|^cells " $$(BANK_OUT)/reports/$(1)_summary.rpt 2>/dev/null || true
endef

$(eval $(call bank_stage,floorplan,$$(BANK_OUT)/synth.v,floorplan))
$(eval $(call bank_stage,macros,$$(BANK_OUT)/floorplan.odb,macros))
$(eval $(call bank_stage,pdn,$$(BANK_OUT)/macros.odb,pdn))
$(eval $(call bank_stage,scan,$$(BANK_OUT)/pdn.odb,scan))
$(eval $(call bank_stage,gplace,$$(BANK_OUT)/scan.odb,gplace))
$(eval $(call bank_stage,placed,$$(BANK_OUT)/gplace.odb,place))
$(eval $(call bank_stage,stitched,$$(BANK_OUT)/placed.odb,stitch))
$(eval $(call bank_stage,clock,$$(BANK_OUT)/stitched.odb,clock))
$(eval $(call bank_stage,groute,$$(BANK_OUT)/clock.odb,groute))
$(eval $(call bank_stage,routed,$$(BANK_OUT)/groute.odb,route))
$(eval $(call bank_stage,filled,$$(BANK_OUT)/routed.odb,filled))
$(eval $(call bank_stage,eco,$$(BANK_OUT)/filled.odb,eco))
$(eval $(call bank_stage,final,$$(BANK_OUT)/eco.odb,final))

$(BANK_OUT)/final.def $(BANK_OUT)/final.v $(BANK_OUT)/final.png: $(BANK_OUT)/final.odb
	@test -f $@ || { echo "$@ was not written with final.odb"; exit 1; }

# Each OpenROAD session writes the macro LEF copies (flow/lsf_bank/macro_lef.tcl)
# before it reads them.
BANK_MACRO_LEFS := $(BANK_OUT)/lef/fakeram_256x64.lef $(BANK_OUT)/lef/fakeram7_256x32.lef

$(BANK_MACRO_LEFS): $(BANK_OUT)/floorplan.odb
	@test -f $@ || { echo "$@ was not written by the floorplan stage"; exit 1; }

$(BANK_OUT)/reports/timing_summary.rpt: $(BANK_OUT)/timing.sig | $(BANK_OUT)/placed.odb
	$(BANK_RUN) FLOW_STAGE=timing $(BANK_OPENROAD) flow/lib/stage.tcl > $(BANK_OUT)/logs/timing.log 2>&1 \
	    || { grep -v STA-1212 $(BANK_OUT)/logs/timing.log | tail -20; exit 1; }
	@cat $@

# ------------------------------------------------------------------ targets
.PHONY: bank-synth bank-floorplan bank-scan bank-gplace bank-place bank-timing bank-picture
.PHONY: bank-stitch bank-clock bank-groute bank-route bank-final bank-gds bank-views
.PHONY: bank-scan-sim bank-scan-sim-bad bank-signoff bank-routed-picture
.PHONY: bank-ci bank-check bank-check-bad

bank-synth:     $(BANK_OUT)/synth.v
bank-floorplan: $(BANK_OUT)/pdn.odb
bank-scan:      $(BANK_OUT)/scan.odb
bank-gplace:    $(BANK_OUT)/gplace.odb
bank-place:     $(BANK_OUT)/placed.odb
bank-timing:    $(BANK_OUT)/reports/timing_summary.rpt
bank-stitch:    $(BANK_OUT)/stitched.odb
bank-clock:     $(BANK_OUT)/clock.odb
bank-groute:    $(BANK_OUT)/groute.odb
bank-route:     $(BANK_OUT)/routed.odb
bank-final:     $(BANK_OUT)/final.odb
bank-gds:       $(BANK_OUT)/final.gds

bank-picture: bank-timing
	cp $(BANK_OUT)/placed.png runs/lsf_bank_placed.png

bank-routed-picture: $(BANK_OUT)/final.png
	cp $< runs/lsf_bank_routed.png

# CI builds its own copy through placement, with the failure checks of every
# stage, and holds it to the floorplan and scan targets.
bank-ci:
	$(MAKE) --no-print-directory BANK_OUT=$(BANK_CI) $(BANK_CI)/placed.odb

bank-check: bank-ci bank-check-bad
	$(BANK_CHECK) $(BANK_OPENROAD) flow/lsf_bank/check.tcl

# The bad case plants faults in the CI database after it is read, and the
# check must report each of them.
bank-check-bad: bank-ci
	@if $(BANK_CHECK) FLOW_CASE=tests/cases/lsf_bank_targets_bad.tcl \
	    $(BANK_OPENROAD) flow/lsf_bank/check.tcl > $(BANK_CI)/logs/check_bad.log 2>&1; then \
	    echo "bank-check-bad: the check passed a bad floorplan"; exit 1; fi
	@expected=$$(sed -n 's/^# expect: //p' tests/cases/lsf_bank_targets_bad.tcl); \
	test -n "$$expected" || { echo "bank-check-bad: the case names no expected report"; exit 1; }; \
	missed=0; while read -r line; do \
	    grep -q -- "$$line" $(BANK_CI)/logs/check_bad.log \
	        || { echo "bank-check-bad: not reported: $$line"; missed=1; }; \
	done <<< "$$expected"; test $$missed -eq 0
	@echo "bank-check-bad: every planted fault reported"

# ------------------------------------------------------------------ GDS
BANK_KIT    := $(FLOW_HOME)/platforms/asap7
BANK_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
BANK_LEFS   := $(BANK_KIT)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(BANK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(BANK_MACRO_LEFS)
BANK_GDS    := $(foreach vt,L R SL,$(BANK_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The kit has no layout of its fakeram macros, so they stay empty black boxes.
$(BANK_OUT)/final.gds: $(BANK_OUT)/final.def flow/lib/stream.py $(BANK_MACRO_LEFS)
	$(BANK_PYTHON) flow/lib/stream.py --tech $(BANK_KIT)/KLayout/asap7.lyt --def $< --top lsf_bank \
	    --lef $(BANK_LEFS) --gds $(BANK_GDS) --allow-empty 'fakeram.*' --out $@.part \
	    > $(BANK_OUT)/logs/gds.log 2>&1 || { tail -20 $(BANK_OUT)/logs/gds.log; exit 1; }
	@grep "^stream:" $(BANK_OUT)/logs/gds.log
	mv $@.part $@

# ------------------------------------------------------------------ views
# Each Liberty view is written in a session with its corner alone, so that
# no view takes another corner's clock-to-output. The SS session also writes
# the abstract.
BANK_VIEWS   := $(BANK_OUT)/views
BANK_CORNERS := SS TT FF

$(BANK_VIEWS)/lsf_bank_%.lib: $(BANK_OUT)/final.odb flow/lib/views.tcl flow/lib/timing_model.tcl constraints/lsf_bank.sdc
	@mkdir -p $(BANK_VIEWS)
	$(BANK_RUN) VIEW_CORNER=$* $(BANK_OPENROAD) flow/lib/views.tcl > $(BANK_OUT)/logs/views_$*.log 2>&1 \
	    || { grep -v STA-1212 $(BANK_OUT)/logs/views_$*.log | tail -20; exit 1; }
	@grep "^views:" $(BANK_OUT)/logs/views_$*.log

$(BANK_VIEWS)/lsf_bank.lef: $(BANK_VIEWS)/lsf_bank_SS.lib

$(BANK_VIEWS)/lsf_bank.v: $(BANK_OUT)/final.v
	@mkdir -p $(BANK_VIEWS)
	cp $< $@

bank-views: $(foreach corner,$(BANK_CORNERS),$(BANK_VIEWS)/lsf_bank_$(corner).lib) \
            $(BANK_VIEWS)/lsf_bank.lef $(BANK_VIEWS)/lsf_bank.v

# ------------------------------------------------------------------ scan shift
# The kit's cell models are RVT only. The other flavours differ in name
# alone, so each model is copied under the LVT and SLVT names too.
BANK_SCAN        := $(BANK_OUT)/scan
BANK_CELL_MODELS := $(sort $(wildcard $(BANK_KIT)/verilog/stdcell/asap7sc7p5t_*.v)) \
                    $(BANK_KIT)/verilog/stdcell/empty.v
BANK_SCAN_BENCH  := tests/scan/lsf_bank_shift_tb.sv tests/models/fakeram_256x64.sv \
                    tests/models/fakeram7_256x32.sv
BANK_SCAN_CASE   := tests/cases/lsf_bank_scan_broken_link.py

$(BANK_SCAN)/cells.v: $(BANK_CELL_MODELS)
	@mkdir -p $(@D)
	cat $^ > $@.rvt
	{ cat $@.rvt; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@.rvt; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $@.rvt; } > $@
	rm $@.rvt

# Shifts through the netlist $(1) with the chains of report $(2) into log
# $(3), which must say SCAN PASS.
bank_shift = iverilog -g2012 -s lsf_bank_shift_tb -o $(3).vvp $(BANK_SCAN_BENCH) $(BANK_SCAN)/cells.v $(1) \
                 > $(3).build 2>&1 \
             && vvp -n $(3).vvp $$(sed -n 's/^chain \([0-9]*\) length \([0-9]*\) inverting \([01]\)$$/+length\1=\2 +inverting\1=\3/p' $(2)) \
                 > $(3) \
             && grep "^chain\|^SCAN" $(3) \
             && grep -qx "SCAN PASS" $(3) && ! grep -q "SCAN FAIL" $(3)

$(BANK_SCAN)/shift.log: $(BANK_OUT)/final.v $(BANK_SCAN)/cells.v $(BANK_SCAN_BENCH)
	$(call bank_shift,$(BANK_OUT)/final.v,$(BANK_OUT)/reports/final_chains.rpt,$@.part) \
	    || { grep -iv "sorry: ifnone" $@.part.build | tail -20; exit 1; }
	mv $@.part $@

bank-scan-sim: $(BANK_SCAN)/shift.log

# The bad case cuts one link of a chain in a copy of the netlist, and the
# shift must fail on that chain alone.
bank-scan-sim-bad: $(BANK_OUT)/final.v $(BANK_SCAN)/cells.v $(BANK_SCAN_BENCH) $(BANK_SCAN_CASE)
	$(BANK_PYTHON) $(BANK_SCAN_CASE) $(BANK_OUT)/final.v $(BANK_OUT)/reports/final_chains.rpt \
	    $(BANK_SCAN)/broken.v
	@if $(call bank_shift,$(BANK_SCAN)/broken.v,$(BANK_OUT)/reports/final_chains.rpt,$(BANK_SCAN)/broken.log); then \
	    echo "bank-scan-sim-bad: the shift passed a broken chain"; exit 1; fi
	@expected=$$(sed -n 's/^# expect: //p' $(BANK_SCAN_CASE)); \
	test -n "$$expected" || { echo "bank-scan-sim-bad: the case names no expected report"; exit 1; }; \
	while read -r line; do \
	    grep -q -- "$$line" $(BANK_SCAN)/broken.log \
	        || { echo "bank-scan-sim-bad: not reported: $$line"; exit 1; }; \
	done <<< "$$expected"
	@echo "bank-scan-sim-bad: the broken link was found"

# ------------------------------------------------------------------ sign-off
bank-signoff: $(BANK_OUT)/final.gds
	signoff run signoff/lsf_bank.toml --out $(BUILD)/signoff/lsf_bank -j $(NUM_CORES)
