# =============================================================================
# virus_power.tcl : virus against sustained switching power, final layout
# =============================================================================

source flow/lib/kit.tcl

set level    $::env(CHECK_LEVEL)
set corner   SS
set minimum  1.3
set floor    95.0

proc fail {message} {
    puts "VIRUS-RATIO FAIL $::level: $message"
    exit 1
}

foreach name {CHECK_ODB CHECK_SPEF CHECK_SDC CHECK_WORKLOAD_VCD CHECK_VIRUS_VCD} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "$name is not set or missing" }
}

# Hardened blocks as pairs of cell name and Liberty view
set blocks [expr {[info exists ::env(CHECK_BLOCKS)] ? $::env(CHECK_BLOCKS) : {}}]
foreach {cell liberty} $blocks {
    if {![file exists $liberty]} { fail "$liberty is missing" }
}

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

kit_read {fakeram_256x64 fakeram7_256x32} $corner
foreach {cell liberty} $blocks { read_liberty $liberty }
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# A driver without a load has no wire and no parasitics. Any other driver
# without them means that the SPEF does not match the database.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> unannotated listed partial]} {
    fail "no parasitic annotation report"
}
set ports [dict create]
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
    set pin [$iterator next]
    dict set ports [get_full_name $pin] $pin
}
$iterator finish
set loaded 0
foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set driver [expr {[dict exists $ports $name] ? [dict get $ports $name] : [get_pins -quiet $name]}]
    if {$driver eq ""} {
        incr loaded
        continue
    }
    foreach vertex [$driver vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loaded
                break
            }
        }
        $edges finish
    }
}
puts [format "virus-ratio: %s parasitics from %s, %d drivers unannotated (%d with loads), %d partially" \
    $level $::env(CHECK_SPEF) $unannotated $loaded $partial]
if {$loaded > 0 || $partial > 0} { fail "the SPEF leaves $loaded loaded drivers and $partial partially unannotated" }

# ---------------------------------------------------------------------------
# Switching power of each workload
# ---------------------------------------------------------------------------

# Pins of the hardened blocks belong to the blocks' own power, so they are
# left out of the annotated share as well.
set block_cells {}
foreach {cell liberty} $blocks {
    set found [get_cells -quiet -filter "ref_name == $cell" *]
    if {[llength $found] == 0} { fail "no instance of $cell" }
    lappend block_cells {*}$found
}
set block_names [dict create]
foreach instance $block_cells { dict set block_names [get_full_name $instance] 1 }
set block_pins [llength [get_pins -quiet -of_objects $block_cells]]

# Share of the level's own pins that the reads so far annotated from a VCD
proc vcd_share {name} {
    sta::redirect_string_begin
    report_activity_annotation -report_unannotated
    set report [sta::redirect_string_end]
    set counts [dict create]
    set block_unannotated 0
    foreach line [split $report \n] {
        if {[regexp {^(\w+)\s+(\d+)$} $line -> source count]} {
            dict set counts $source $count
        } elseif {[regexp {^ (\S+)$} $line -> pin]} {
            if {[dict exists $::block_names [string range $pin 0 [string last / $pin]-1]]} { incr block_unannotated }
        } elseif {$line ne "" && $line ne "Unannotated pins:"} {
            fail "unparsed activity line: $line"
        }
    }
    if {![dict exists $counts unannotated]} { fail "no activity annotation report" }
    set pins [expr {[tcl::mathop::+ {*}[dict values $counts]] - $::block_pins}]
    set from_vcd [expr {([dict exists $counts vcd] ? [dict get $counts vcd] : 0) - ($::block_pins - $block_unannotated)}]
    set share [expr {$pins > 0 ? 100.0 * $from_vcd / $pins : 0.0}]
    puts [format "virus-ratio: %-8s %d of %d pins annotated from the VCD (%.2f%%)%s" $name $from_vcd $pins $share \
        [expr {$::block_pins ? ", $::block_pins pins of [dict size $::block_names] blocks left out" : ""}]]
    if {$share < $::floor} { fail [format "%s: %.1f%% of pins annotated from the VCD, under %.0f%%" $name $share $::floor] }
    return $from_vcd
}

# design_power gives internal, switching, leakage and total for the design
# and then for the sequential, combinational, clock, macro and pad groups.
# The blocks' views must carry no power, which the groups would count.
proc cell_switching {name vcd} {
    puts "virus-ratio: $name activity from $vcd"
    tee -quiet -variable log [list read_vcd -scope $::env(CHECK_SCOPE) $vcd]
    if {![regexp {Annotated (\d+) pin} $log -> read]} { fail "$name: read_vcd reported no annotation" }
    vcd_share $name

    set power [sta::design_power [sta::parse_scene keys]]
    set switching {}
    foreach group {sequential combinational clock} index {1 2 3} {
        dict set switching $group [lindex $power [expr {4 * $index + 1}]]
    }
    set macros [lindex $power [expr {4 * 4 + 3}]]
    foreach instance $::block_cells {
        if {[lindex [sta::instance_power $instance [sta::parse_scene keys]] 3] != 0} {
            fail "$name: block [get_full_name $instance] carries power of its own"
        }
    }
    set cells [tcl::mathop::+ {*}[dict values $switching]]
    puts [format "virus-ratio: %-8s standard-cell switching %.4f mW (sequential %.4f, combinational %.4f, clock %.4f), macros left out (%.3f mW in all)" \
        $name [expr {1e3 * $cells}] {*}[lmap value [dict values $switching] {expr {1e3 * $value}}] [expr {1e3 * $macros}]]
    return [list $cells $read]
}

lassign [cell_switching workload $::env(CHECK_WORKLOAD_VCD)] workload workload_pins
lassign [cell_switching virus $::env(CHECK_VIRUS_VCD)] virus virus_pins

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# Both reads must annotate the same pins, or the figures are not comparable.
if {$workload_pins != $virus_pins} { fail "the activity files annotate $workload_pins and $virus_pins pins" }
if {$workload <= 0} { fail "no switching power in the sustained workload" }

set ratio [expr {$virus / $workload}]
puts [format "virus-ratio: %s corner %s, database %s" $level $corner $::env(CHECK_ODB)]
if {$ratio < $minimum} {
    fail [format "virus %.4f mW / workload %.4f mW = %.3f, under %.2f" \
        [expr {1e3 * $virus}] [expr {1e3 * $workload}] $ratio $minimum]
}
puts [format "VIRUS-RATIO PASS %s: virus %.4f mW / workload %.4f mW = %.3f, at least %.2f" \
    $level [expr {1e3 * $virus}] [expr {1e3 * $workload}] $ratio $minimum]
