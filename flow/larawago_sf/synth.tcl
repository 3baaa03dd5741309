# =============================================================================
# synth.tcl : Yosys synthesis of the top around black-box banks
# =============================================================================

yosys -import
source flow/lib/kit.tcl
source flow/lib/map.tcl
source flow/larawago_sf/setup.tcl
set out $::env(FLOW_OUT)
file mkdir $out/reports

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set cell_libs [kit_plain [kit_liberty SS] $out/lib]
set flop_lib  [kit_plain [kit_liberty SS [lindex $::kit(vts) 0]] $out/lib]
set flop_lib  [lsearch -inline $flop_lib *SEQ*]
set bank_lib  $flow(bank_views)/lsf_bank_SS.lib

foreach lib $cell_libs { read_liberty -lib $lib }
read_liberty -lib $bank_lib

# The bank's memory wrappers name the kit macros, which must be known to
# parse them even though the bank is never elaborated.
foreach macro $flow(bank_macros) { read_liberty -lib [kit_macro_lib $macro] }

set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach cell $::kit(synth_dont_use) { lappend dont_use_args -dont_use $cell }

# ---------------------------------------------------------------------------
# Elaboration
# ---------------------------------------------------------------------------

# The bank's own module is left out, so that the Liberty view read above
# stands for it. Slang copies the module's parameters and even its genvars
# onto a blackboxed instance, which hierarchy then refuses.
set sources {}
foreach file [concat $flow(rtl_first) [lsearch -all -inline -not -exact $flow(rtl) $flow(rtl_first)]] {
    if {[file rootname [file tail $file]] ni $flow(blackboxes)} { lappend sources $file }
}
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy \
    --top $flow(design) {*}$sources
setattr -unset init
hierarchy -check -top $flow(design)

# The link inputs, the router and the north and east units are mapped as
# modules of their own, so that their cells carry the unit's instance name
# into the placed database.
foreach module $flow(keep) {
    setattr -mod -set keep_hierarchy 1 $module $module\$*
}

# The reset distribution registers are logically equal, and each one belongs
# at its own bank row. They are split into single bits and kept, because
# opt_dff narrows a kept multi-bit register to one bit.
yosys proc
foreach module $flow(keep_registers) {
    simplemap $module*/t:\$dff
    setattr -set keep 1 $module*/t:\$_DFF_*
}

# A register whose data is a constant and which has no start value is
# folded into that constant by opt_dff, keep or not. Each bit named in
# flow(constant_bits) gets a start value other than its data, which only
# stops that fold: the kit's flip-flops have no start value, and mapping
# drops it. The netlist's check below fails if a bit is missing.
set package [read [open rtl/lsf_pkg.sv]]
set held_bits {}
foreach {module register width_name bit} $flow(constant_bits) {
    if {![regexp "localparam int $width_name *= *(\\d+);" $package -> width]} {
        error "synth: no width $width_name in rtl/lsf_pkg.sv"
    }
    set init [string repeat x [expr {$width - 1 - $bit}]]1[string repeat x $bit]
    setattr -set init ${width}'b$init $module*/w:$register
    lappend held_bits $register $bit
}

# ---------------------------------------------------------------------------
# Generic synthesis and mapping
# ---------------------------------------------------------------------------

map_to_cells $out $flop_lib $liberty_args $dont_use_args

# The units are flattened only now, once their cells have public names, so
# that the spine registers of bits that a unit never reads lose their load
# and go.
yosys rename -enumerate A:keep_hierarchy
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::kit(tie_hi) -locell {*}$::kit(tie_lo)
insbuf -buf {*}$::kit(buffer)

# ---------------------------------------------------------------------------
# Reports and netlist
# ---------------------------------------------------------------------------

tee -o $out/reports/synth_check.txt check -mapped
check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args -liberty $bank_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.part

# Every bank's spine keeps the registers of flow(constant_bits).
set netlist [read [open $out/synth.v.part]]
foreach {register bit} $held_bits {
    set pattern [format {DFF\S* \\\S*u_spine\.%s\[%d\]\$} $register $bit]
    set count [regexp -all $pattern $netlist]
    puts "synth: $count registers of $register\[$bit\]"
    if {$count != 8} { error "synth: $count registers of $register\[$bit\] in the netlist, 8 expected" }
}
file rename -force $out/synth.v.part $out/synth.v
