# =============================================================================
# synth.tcl : Yosys synthesis of one block to ASAP7 cells
# =============================================================================

yosys -import
source flow/lib/kit.tcl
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
# Generic synthesis
# ---------------------------------------------------------------------------

# No adder map, so ABC sees the Kogge-Stone carry logic instead of FAx1 chains.
synth -flatten -top $flow(design) -noabc \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ---------------------------------------------------------------------------
# Clock gates and flops
# ---------------------------------------------------------------------------

# The gate's SE pin is tied low here and moved to the test enable by the scan
# step, so that gated registers shift in test.
clockgate -pos $::kit(icg) ENA:CLK:GCLK -tie_lo SE -min_net_size $flow(gate_min)

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# ---------------------------------------------------------------------------
# Logic mapping
# ---------------------------------------------------------------------------

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $::kit(buffer) 0]"
puts $constraints "set_load 3.898"
close $constraints

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
    {*}$liberty_args {*}$dont_use_args \
    -constr $out/abc.constr -D $flow(period_ps)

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
