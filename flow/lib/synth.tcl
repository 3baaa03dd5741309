# =============================================================================
# synth.tcl : Yosys synthesis of one block to ASAP7 cells
# =============================================================================

yosys -import
source flow/lib/kit.tcl
source flow/lib/map.tcl
source flow/$::env(FLOW_BLOCK)/setup.tcl
set out $::env(FLOW_OUT)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set cell_libs [kit_plain [kit_liberty SS] $out/lib]
set flop_lib  [kit_plain [kit_liberty SS [lindex $::kit(vts) 0]] $out/lib]
set flop_lib  [lsearch -inline $flop_lib *SEQ*]

foreach lib $cell_libs { read_liberty -lib $lib }
foreach macro $flow(macros) { read_liberty -lib [kit_macro_lib $macro] }

set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach cell $::kit(synth_dont_use) { lappend dont_use_args -dont_use $cell }

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

# Parameter overrides are for sizing studies; a design run uses the RTL defaults.
set parameters {}
if {[info exists ::env(FLOW_PARAMETERS)]} {
    foreach setting $::env(FLOW_PARAMETERS) { lappend parameters -G $setting }
}

read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $flow(design) {*}$parameters {*}$flow(rtl)

# slang keeps declaration values as init attributes, which no kit flop holds.
setattr -unset init
hierarchy -check -top $flow(design)

# ---------------------------------------------------------------------------
# Generic synthesis and mapping
# ---------------------------------------------------------------------------

map_to_cells $out $flop_lib $liberty_args $dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::kit(tie_hi) -locell {*}$::kit(tie_lo)
insbuf -buf {*}$::kit(buffer)

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

tee -o $out/reports/synth_check.txt check -mapped
check -assert -mapped
foreach macro $flow(macros) { lappend liberty_args -liberty [kit_macro_lib $macro] }
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.part
file rename -force $out/synth.v.part $out/synth.v
