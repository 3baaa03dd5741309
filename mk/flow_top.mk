# =============================================================================
# flow_top.mk : larawago_sf synthesis, floorplan and placement
# =============================================================================

TOP_CORES  := 8
TOP_OUT    ?= $(BUILD)/larawago_sf
TOP_VIEWS  := $(TOP_OUT)/bank
BANK_ODB   ?= $(BUILD)/lsf_bank/placed.odb
TOP_BUMPS  := signoff/larawago_sf.bumps.toml
TOP_ENV     = FLOW_BLOCK=larawago_sf NUM_CORES=$(TOP_CORES) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
TOP_RUN     = $(TOP_ENV) FLOW_OUT=$(TOP_OUT)
TOP_ROAD    = openroad -no_init -no_splash -threads $(TOP_CORES) -exit

# ------------------------------------------------------------------ stage inputs
# A stage reruns when the content of its inputs or of an earlier stage's
# inputs changes. Each .sig file holds that hash and is rewritten only when
# the hash differs. The bank views count as inputs of synthesis and floorplan.
TOP_LIB := flow/lib/kit.tcl flow/lib/flow.tcl flow/lib/place.tcl flow/lib/scan.tcl \
           flow/lib/report.tcl flow/lib/stage.tcl flow/larawago_sf/setup.tcl
TOP_BANK_VIEWS := $(TOP_VIEWS)/lsf_bank.lef $(TOP_VIEWS)/lsf_bank_SS.lib $(TOP_VIEWS)/lsf_bank_FF.lib

top_inputs_synth     := flow/larawago_sf/synth.tcl flow/lib/map.tcl flow/lib/kit.tcl flow/larawago_sf/setup.tcl \
                        $(sort $(wildcard rtl/*.sv)) $(TOP_VIEWS)/lsf_bank_SS.lib
top_inputs_floorplan := $(TOP_LIB) $(TOP_BANK_VIEWS) flow/larawago_sf/floorplan.tcl constraints/larawago_sf.sdc
top_inputs_macros    := $(TOP_LIB) flow/larawago_sf/macros.tcl
top_inputs_pdn       := $(TOP_LIB) flow/larawago_sf/pdn.tcl
top_inputs_scan      := $(TOP_LIB)
top_inputs_gplace    := $(TOP_LIB) constraints/larawago_sf.sdc flow/larawago_sf/spine.tcl
top_inputs_placed    := $(TOP_LIB)
top_inputs_timing    := $(TOP_LIB)
top_inputs_channels  := $(TOP_LIB) flow/larawago_sf/channels.tcl
top_inputs_stitched  := $(TOP_LIB)
top_inputs_clock     := $(TOP_LIB) flow/larawago_sf/clock.tcl flow/larawago_sf/balance.tcl
top_inputs_groute    := $(TOP_LIB) flow/larawago_sf/groute.tcl flow/larawago_sf/balance.tcl
top_inputs_routed    := $(TOP_LIB) flow/larawago_sf/route.tcl
top_inputs_filled    := $(TOP_LIB)
top_inputs_eco       := $(TOP_LIB) flow/larawago_sf/eco_route.tcl
top_inputs_final     := $(TOP_LIB)

define top_signature
$$(TOP_OUT)/$(1).sig: $(if $(2),$$(TOP_OUT)/$(2).sig) top-force | $$(TOP_BANK_VIEWS)
	@mkdir -p $$(@D)
	@set -o pipefail; cat $(if $(2),$$(TOP_OUT)/$(2).sig) $$(top_inputs_$(1)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "larawago_sf $(1): inputs changed"; fi
endef

$(eval $(call top_signature,synth,))
$(eval $(call top_signature,floorplan,synth))
$(eval $(call top_signature,macros,floorplan))
$(eval $(call top_signature,pdn,macros))
$(eval $(call top_signature,scan,pdn))
$(eval $(call top_signature,gplace,scan))
$(eval $(call top_signature,placed,gplace))
$(eval $(call top_signature,timing,placed))
$(eval $(call top_signature,channels,placed))
$(eval $(call top_signature,stitched,placed))
$(eval $(call top_signature,clock,stitched))
$(eval $(call top_signature,groute,clock))
$(eval $(call top_signature,routed,groute))
$(eval $(call top_signature,filled,routed))
$(eval $(call top_signature,eco,filled))
$(eval $(call top_signature,final,eco))

.PHONY: top-force
top-force:

$(TOP_BANK_VIEWS):
	@echo "larawago_sf: bank views missing in $(TOP_VIEWS), run 'make top-views' (routed bank) or 'make top-abstract' (placed bank)"
	@false

# ------------------------------------------------------------------ bank abstract
# The views are written from a copy of the placed bank, one session a corner,
# because with several corners loaded every view gets the slow corner's
# clock-to-output.
.PHONY: top-abstract
top-abstract:
	@mkdir -p $(TOP_VIEWS) $(TOP_OUT)/logs
	cp $(BANK_ODB) $(TOP_VIEWS)/lsf_bank_placed.odb
	for corner in SS TT FF; do \
	    $(TOP_RUN) BANK_ODB=$(TOP_VIEWS)/lsf_bank_placed.odb ABSTRACT_CORNER=$$corner \
	        $(TOP_ROAD) flow/larawago_sf/abstract.tcl > $(TOP_OUT)/logs/abstract_$$corner.log 2>&1 \
	        || { tail -20 $(TOP_OUT)/logs/abstract_$$corner.log; exit 1; }; \
	done
	@grep -h "^abstract:" $(TOP_OUT)/logs/abstract_*.log

# The routed bank's views replace the placed bank's for the second pass.
# Each was written in a session of its own corner (make bank-views).
BANK_VIEWS_DIR ?= $(BUILD)/lsf_bank/views

.PHONY: top-views
top-views:
	@mkdir -p $(TOP_VIEWS)
	for view in lsf_bank.lef lsf_bank_SS.lib lsf_bank_TT.lib lsf_bank_FF.lib; do \
	    test -f $(BANK_VIEWS_DIR)/$$view || { echo "top-views: $(BANK_VIEWS_DIR)/$$view missing, run 'make bank-views'"; exit 1; }; \
	    cmp -s $(BANK_VIEWS_DIR)/$$view $(TOP_VIEWS)/$$view || cp $(BANK_VIEWS_DIR)/$$view $(TOP_VIEWS)/$$view; \
	done

# ------------------------------------------------------------------ synthesis
$(TOP_OUT)/synth.v: $(TOP_OUT)/synth.sig
	@mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	$(TOP_RUN) yosys -c flow/larawago_sf/synth.tcl > $(TOP_OUT)/logs/synth.log 2>&1 \
	    || { tail -20 $(TOP_OUT)/logs/synth.log; exit 1; }
	@grep -A1 "Chip area for module '.larawago_sf'" $(TOP_OUT)/reports/synth_stat.txt | head -2

# ------------------------------------------------------------------ OpenROAD stages
# Each stage reads the database of the one before and writes its own. The
# stage called place writes placed.odb.
define top_stage
$$(TOP_OUT)/$(1).odb: $$(TOP_OUT)/$(1).sig | $(2)
	@mkdir -p $$(TOP_OUT)/logs
	$$(TOP_RUN) FLOW_STAGE=$(3) $$(TOP_ROAD) flow/lib/stage.tcl > $$(TOP_OUT)/logs/$(1).log 2>&1 \
	    || { grep -v STA-1212 $$(TOP_OUT)/logs/$(1).log | tail -20; exit 1; }
	@grep -h "^floorplan:\|^macros:\|^pins:\|^scan:\|^supply:\|^constraints:\|^clock:\|^groute:\|setup_wns\|_share\|^utilization" \
	    $$(TOP_OUT)/logs/$(1).log || true
endef

$(eval $(call top_stage,floorplan,$$(TOP_OUT)/synth.v,floorplan))
$(eval $(call top_stage,macros,$$(TOP_OUT)/floorplan.odb,macros))
$(eval $(call top_stage,pdn,$$(TOP_OUT)/macros.odb,pdn))
$(eval $(call top_stage,scan,$$(TOP_OUT)/pdn.odb,scan))
$(eval $(call top_stage,gplace,$$(TOP_OUT)/scan.odb,gplace))
$(eval $(call top_stage,placed,$$(TOP_OUT)/gplace.odb,place))
$(eval $(call top_stage,stitched,$$(TOP_OUT)/placed.odb,stitch))
$(eval $(call top_stage,clock,$$(TOP_OUT)/stitched.odb,clock))
$(eval $(call top_stage,groute,$$(TOP_OUT)/clock.odb,groute))
$(eval $(call top_stage,routed,$$(TOP_OUT)/groute.odb,route))
$(eval $(call top_stage,filled,$$(TOP_OUT)/routed.odb,filled))
$(eval $(call top_stage,eco,$$(TOP_OUT)/filled.odb,eco))
$(eval $(call top_stage,final,$$(TOP_OUT)/eco.odb,final))

# ------------------------------------------------------------------ GDS
# The bank's own GDS gives the eight bank cells their layout. The kit has
# no SRAM layout, so the SRAMs stay black boxes at both levels.
TOP_KIT  := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(TOP_VIEWS)/lsf_bank.lef
TOP_GDS  := $(foreach vt,L R SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BUILD)/lsf_bank/final.gds

$(TOP_OUT)/final.def: $(TOP_OUT)/final.odb

$(TOP_OUT)/final.gds: $(TOP_OUT)/final.def $(BUILD)/lsf_bank/final.gds flow/lib/stream.py
	$(if $(PYTHON_EXE),$(PYTHON_EXE),python3) flow/lib/stream.py --tech $(TOP_KIT)/KLayout/asap7.lyt \
	    --def $< --top larawago_sf --lef $(TOP_LEFS) --gds $(TOP_GDS) --allow-empty 'fakeram.*' --blocks lsf_bank \
	    --out $@.part > $(TOP_OUT)/logs/gds.log 2>&1 || { tail -20 $(TOP_OUT)/logs/gds.log; exit 1; }
	@grep "^stream:" $(TOP_OUT)/logs/gds.log
	mv $@.part $@

.PHONY: top-gds
top-gds: $(TOP_OUT)/final.gds

$(TOP_OUT)/reports/timing_summary.rpt: $(TOP_OUT)/timing.sig | $(TOP_OUT)/placed.odb
	$(TOP_RUN) FLOW_STAGE=timing $(TOP_ROAD) flow/lib/stage.tcl > $(TOP_OUT)/logs/timing.log 2>&1 \
	    || { grep -v STA-1212 $(TOP_OUT)/logs/timing.log | tail -20; exit 1; }
	@cat $@

# The north channel's track use after a global route of the placed top
$(TOP_OUT)/reports/north_channel.rpt: $(TOP_OUT)/channels.sig | $(TOP_OUT)/placed.odb
	$(TOP_RUN) $(TOP_ROAD) flow/larawago_sf/channels.tcl > $(TOP_OUT)/logs/channels.log 2>&1 \
	    || { grep -v STA-1212 $(TOP_OUT)/logs/channels.log | tail -20; exit 1; }
	@cat $@

# ------------------------------------------------------------------ targets
.PHONY: top-synth top-floorplan top-scan top-gplace top-place top-timing top-channels
.PHONY: top-stitch top-clock top-groute top-route top-final
.PHONY: top-picture top-routed-picture top-check top-check-bad

top-synth:     $(TOP_OUT)/synth.v
top-floorplan: $(TOP_OUT)/pdn.odb
top-scan:      $(TOP_OUT)/scan.odb
top-gplace:    $(TOP_OUT)/gplace.odb
top-place:     $(TOP_OUT)/placed.odb
top-timing:    $(TOP_OUT)/reports/timing_summary.rpt
top-channels:  $(TOP_OUT)/reports/north_channel.rpt
top-stitch:    $(TOP_OUT)/stitched.odb
top-clock:     $(TOP_OUT)/clock.odb
top-groute:    $(TOP_OUT)/groute.odb
top-route:     $(TOP_OUT)/routed.odb
top-final:     $(TOP_OUT)/final.odb

top-picture: top-timing
	cp $(TOP_OUT)/placed.png runs/larawago_sf_placed.png

# The routed picture shows the banks, the channels and the clock wires.
top-routed-picture: $(TOP_OUT)/final.odb
	$(TOP_ENV) PICTURE_ODB=$< PICTURE_PNG=runs/larawago_sf_routed.png $(TOP_ROAD) flow/larawago_sf/picture.tcl \
	    > $(TOP_OUT)/logs/picture.log 2>&1 || { tail -20 $(TOP_OUT)/logs/picture.log; exit 1; }
	@grep "^picture:" $(TOP_OUT)/logs/picture.log

top-check: top-place top-check-bad
	$(TOP_RUN) CHECK_ODB=$(TOP_OUT)/placed.odb CHECK_BUMPS=$(TOP_BUMPS) $(TOP_ROAD) flow/larawago_sf/check.tcl

# Runs the check with the settings $(1) into log $(2). It must fail and
# report every expect line of case $(3).
top_check_refused = if $(TOP_RUN) CHECK_ODB=$(TOP_OUT)/placed.odb $(1) \
                        $(TOP_ROAD) flow/larawago_sf/check.tcl > $(2) 2>&1; then \
                        echo "top-check-bad: the check passed $(3)"; exit 1; fi; \
                    expected=$$(sed -n 's/^\# expect: //p' $(3)); \
                    test -n "$$expected" || { echo "top-check-bad: $(3) names no expected report"; exit 1; }; \
                    missed=0; while read -r line; do \
                        grep -q -- "$$line" $(2) || { echo "top-check-bad: not reported: $$line"; missed=1; }; \
                    done <<< "$$expected"; test $$missed -eq 0

# The first bad case turns one bank away from the spine after the database
# is read. The second is a bump map with each rail on its own array, 25 um
# off the other.
TOP_CASE_ROTATED := tests/cases/top_rotated_bank.tcl
TOP_CASE_BUMPS   := tests/cases/top_bumps_interleaved.toml

top-check-bad: top-place
	@$(call top_check_refused,CHECK_BUMPS=$(TOP_BUMPS) FLOW_CASE=$(TOP_CASE_ROTATED),$(TOP_OUT)/logs/check_bad.log,$(TOP_CASE_ROTATED))
	@$(call top_check_refused,CHECK_BUMPS=$(TOP_CASE_BUMPS),$(TOP_OUT)/logs/check_bumps_bad.log,$(TOP_CASE_BUMPS))
	@echo "top-check-bad: every planted fault reported"

# ------------------------------------------------------------------ scan shift
# The shift runs on copies of the top and bank netlists and their chain
# reports. They are copied when they differ and are no prerequisites, so
# that make never starts a flow from here. Fill, tap and decap instances
# have no pins and are left out of the netlist copies.
TOP_SCAN             := $(TOP_OUT)/scan
TOP_SCAN_NETLIST     ?= $(TOP_OUT)/final.v
TOP_SCAN_CHAINS      ?= $(TOP_OUT)/reports/final_chains.rpt
TOP_SCAN_BANK        ?= $(BANK_OUT)/final.v
TOP_SCAN_BANK_CHAINS ?= $(BANK_OUT)/reports/final_chains.rpt
TOP_SCAN_FILL        := /^ *\(FILLER\|TAPCELL\|DECAP\)[A-Za-z0-9_]* [^ ]* ();$$/d

top_scan_copy = test -f $(1) || { echo "top-scan-sim: $(1) is missing"; exit 1; }; \
                mkdir -p $(@D); \
                sed '$(TOP_SCAN_FILL)' $(1) > $@.new || exit 1; \
                if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "top-scan-sim: copied $(1)"; fi

$(TOP_SCAN)/larawago_sf.v: top-scan-force
	@$(call top_scan_copy,$(TOP_SCAN_NETLIST))

$(TOP_SCAN)/lsf_bank.v: top-scan-force
	@$(call top_scan_copy,$(TOP_SCAN_BANK))

$(TOP_SCAN)/larawago_sf_chains.rpt: top-scan-force
	@$(call top_scan_copy,$(TOP_SCAN_CHAINS))

$(TOP_SCAN)/lsf_bank_chains.rpt: top-scan-force
	@$(call top_scan_copy,$(TOP_SCAN_BANK_CHAINS))

.PHONY: top-scan-force
top-scan-force:

# Chain n of a report becomes port bit first + 4 * copy + n. The bank's
# chains are the same in all eight copies, and the top's own start at bit 32.
# Each report must list chains 0 to 3 in order.
TOP_SCAN_AWK := /^chain [0-9]+ length [0-9]+ inverting [01]$$/ { \
                    if ($$2 != count) { print FILENAME ": chain " $$2 " out of order" > "/dev/stderr"; exit 1 } \
                    for (copy = 0; copy < copies; copy++) { \
                        bit = first + 4 * copy + $$2; \
                        printf "+length%d=%d +inverting%d=%d\n", bit, $$4, bit, $$6 \
                    } \
                    count++ \
                } \
                END { if (count != 4) { print FILENAME ": " count " chains, not 4" > "/dev/stderr"; exit 1 } }

$(TOP_SCAN)/chains.args: $(TOP_SCAN)/lsf_bank_chains.rpt $(TOP_SCAN)/larawago_sf_chains.rpt
	@awk -v copies=8 -v first=0 '$(TOP_SCAN_AWK)' $(TOP_SCAN)/lsf_bank_chains.rpt > $@.part
	@awk -v copies=1 -v first=32 '$(TOP_SCAN_AWK)' $(TOP_SCAN)/larawago_sf_chains.rpt >> $@.part
	mv $@.part $@

# Verilator takes the two-state cell models, because one shift of the whole
# block with the four-state models took 45 minutes in Icarus.
TOP_SCAN_JOBS   := 2
TOP_SCAN_CELLS  := $(CHECK_DIR)/cells_two_state
TOP_SCAN_BENCH  := tests/scan/larawago_sf_shift_tb.sv tests/models/fakeram_256x64.sv \
                   tests/models/fakeram7_256x32.sv
TOP_SCAN_INPUTS := $(TOP_SCAN)/lsf_bank.v $(TOP_SCAN)/chains.args $(TOP_SCAN_CELLS)/stamp $(TOP_SCAN_BENCH)

# Builds the bench on top netlist $(1) in folder $(2)
top_scan_build = mkdir -p $(2); \
                 verilator --binary --timing --timescale 1ns/1ps --threads 1 \
                     --build-jobs $(TOP_SCAN_JOBS) --verilate-jobs $(TOP_SCAN_JOBS) \
                     -Wno-fatal -Wno-lint -Wno-style --top-module larawago_sf_shift_tb --Mdir $(2)/obj \
                     $(TOP_SCAN_BENCH) $(TOP_SCAN_CELLS)/*.v $(TOP_SCAN)/lsf_bank.v $(1) \
                     > $(2)/build.log 2>&1 \
                 || { tail -20 $(2)/build.log; exit 1; }

# Shifts the bench of folder $(1) into log $(2), which must say SCAN PASS
top_scan_shift = $(1)/obj/Vlarawago_sf_shift_tb $$(cat $(TOP_SCAN)/chains.args) > $(2) 2>&1; \
                 grep "mismatch after\|^SCAN" $(2); \
                 grep -qx "SCAN PASS" $(2) && ! grep -q "SCAN FAIL" $(2)

$(TOP_SCAN)/shift.log: $(TOP_SCAN)/larawago_sf.v $(TOP_SCAN_INPUTS)
	@$(call top_scan_build,$(TOP_SCAN)/larawago_sf.v,$(TOP_SCAN)/pass)
	@$(call top_scan_shift,$(TOP_SCAN)/pass,$@.part)
	mv $@.part $@

# The bad case cuts one link of a top chain in a copy of the netlist, and
# the shift must fail on that chain alone.
TOP_SCAN_CASE   := tests/cases/larawago_sf_scan_broken_link.py
TOP_SCAN_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))

.PHONY: top-scan-sim top-scan-sim-bad

top-scan-sim: $(TOP_SCAN)/shift.log

top-scan-sim-bad: $(TOP_SCAN)/larawago_sf.v $(TOP_SCAN)/larawago_sf_chains.rpt $(TOP_SCAN_INPUTS) $(TOP_SCAN_CASE)
	@mkdir -p $(TOP_SCAN)/broken
	$(TOP_SCAN_PYTHON) $(TOP_SCAN_CASE) $(TOP_SCAN)/larawago_sf.v $(TOP_SCAN)/larawago_sf_chains.rpt \
	    $(TOP_SCAN)/broken/larawago_sf.v
	@$(call top_scan_build,$(TOP_SCAN)/broken/larawago_sf.v,$(TOP_SCAN)/broken)
	@if $(call top_scan_shift,$(TOP_SCAN)/broken,$(TOP_SCAN)/broken/shift.log); then \
	    echo "top-scan-sim-bad: the shift passed a broken chain"; exit 1; fi
	@expected=$$(sed -n 's/^# expect: //p' $(TOP_SCAN_CASE)); \
	test -n "$$expected" || { echo "top-scan-sim-bad: the case names no expected report"; exit 1; }; \
	while read -r line; do \
	    grep -q -- "$$line" $(TOP_SCAN)/broken/shift.log \
	        || { echo "top-scan-sim-bad: not reported: $$line"; exit 1; }; \
	done <<< "$$expected"
	@echo "top-scan-sim-bad: the broken link was found"

# ------------------------------------------------------------------ supply bumps
# Sign-off feeds the top at its bumps, whose places the grid decides, so the
# committed list is generated from the grid stage.
.PHONY: top-bumps
top-bumps: $(TOP_OUT)/pdn.odb
	$(TOP_ENV) BUMPS_ODB=$< BUMPS_OUT=$(TOP_BUMPS) $(TOP_ROAD) flow/larawago_sf/bumps.tcl \
	    > $(TOP_OUT)/logs/bumps.log 2>&1 || { tail -20 $(TOP_OUT)/logs/bumps.log; exit 1; }
	@grep "^bumps:" $(TOP_OUT)/logs/bumps.log
