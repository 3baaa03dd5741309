# =============================================================================
# timing_session.tcl : one corner and mode of extracted timing
# =============================================================================

source flow/lib/kit.tcl

# The SDCs set plain globals of their own (mode, clock, rams), so the
# session keeps its settings in one array.
set session(corner) $::env(CHECK_CORNER)
set session(mode)   $::env(CHECK_MODE)
set session(design) $::env(CHECK_TOP)
set session(rams)   {fakeram_256x64 fakeram7_256x32}
set session(blocks) [expr {[info exists ::env(CHECK_BLOCK_SPEFS)] ? $::env(CHECK_BLOCK_SPEFS) : {}}]

proc figure {name value} { puts [format "figure %-28s %s" $name $value] }
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The sequential libraries come from CHECK_LIBERTY, where the clock gates'
# when conditions are removed. OpenSTA evaluates them against the case
# analysis and then passes no edge through a gate whose SE is held at 1, which
# leaves every gated register of the shift mode untimed.
foreach lib [kit_liberty $session(corner)] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        set lib $::env(CHECK_LIBERTY)/[regsub {\.gz$} [file tail $lib] {}]
    }
    read_liberty $lib
}
foreach ram $session(rams) { read_liberty [kit_macro_lib $ram] }
# Views of blocks that the netlists use as cells (the bank at the top level)
if {[info exists ::env(CHECK_BLOCK_LIBS)]} {
    foreach lib $::env(CHECK_BLOCK_LIBS) { read_liberty $lib }
}

# ---------------------------------------------------------------------------
# Netlists and parasitics
# ---------------------------------------------------------------------------

foreach netlist $::env(CHECK_NETLISTS) { read_verilog $netlist }
link_design $session(design)

# Without CHECK_SPEF the top level is timed with wires of no load, and the
# count of files read tells the judge so.
set spefs 0
foreach {path spef} [list {} $::env(CHECK_SPEF) {*}$session(blocks)] {
    if {$spef eq ""} continue
    if {$path eq ""} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
    puts "session: parasitics [expr {$path eq {} ? {top} : $path}] from $spef"
    incr spefs
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set ::SIGNOFF_MODE     $session(mode)
set ::clock_tree_built 1

# A session may time the ports against the register that another session
# chose (its 'reference' line): the flat session takes the top level's.
if {[info exists ::env(CHECK_REFERENCE_FROM)]} {
    set in [open $::env(CHECK_REFERENCE_FROM)]
    set found [regexp -line {^reference (\S+)$} [read $in] -> ::port_reference_pin]
    close $in
    if {!$found} {
        puts "session: no reference register in $::env(CHECK_REFERENCE_FROM)"
        exit 1
    }
}
read_sdc $::env(CHECK_SDC)
if {[info exists ::port_reference_pin]} {
    puts "reference $::port_reference_pin"
} elseif {[array exists ::clock_arrival::chosen]} {
    foreach key [array names ::clock_arrival::chosen] {
        regexp {^[^,]*,(.*)$} $key -> label
        puts "reference $label"
    }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The SRAM views are typical only, so their arcs take 10% each way, as in
# the bank's own constraints, which the flat design does not read.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

puts "session: $session(design), corner $session(corner), mode $session(mode), constraints $::env(CHECK_SDC)"

# ---------------------------------------------------------------------------
# Annotation
# ---------------------------------------------------------------------------

# A driver without a load has no wire and no parasitics. Any other driver
# without them means that a SPEF was not read or did not match the netlist.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> unannotated listed partial]} {
    puts "session: no annotation report"
    exit 1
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
    if {[dict exists $ports $name]} {
        set driver [dict get $ports $name]
    } else {
        set driver [get_pins -quiet $name]
    }
    if {$driver eq ""} {
        puts "session: unannotated driver $name not found"
        incr loaded
        continue
    }
    foreach vertex [$driver vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                puts "session: unannotated driver $name has loads"
                incr loaded
                break
            }
        }
        $edges finish
    }
}
figure spef_files $spefs
figure unannotated_drivers $unannotated
figure unannotated_loaded_drivers $loaded
figure partially_annotated_drivers $partial

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------

foreach {side check} {max setup min hold} {
    figure ${check}_wns_ps [ps [sta::worst_slack_cmd $side]]
    figure ${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    if {$worst ne ""} { puts "endpoint $check [get_full_name [$worst pin]]" }
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}

# ---------------------------------------------------------------------------
# Clock arrival at the registers
# ---------------------------------------------------------------------------

# Each register's arrival is midway between its early and late arrival, as
# sign-off takes it. Insertion is the latest late arrival. Registers under a
# block instance are grouped by it, the rest count as the top's own.
set clock [get_name [lindex [all_clocks] 0]]
set arrivals [::clock_arrival::latencies $session(rams)]
if {![dict exists $arrivals $clock]} {
    puts "session: clock $clock reaches no register"
    exit 1
}
set groups [dict create]
dict for {pin corners} [dict get $arrivals $clock] {
    set name  [get_full_name $pin]
    set group top
    foreach {path spef} $session(blocks) {
        if {[string match $path/* $name]} { set group $path }
    }
    set middle [lindex $corners 1]
    set vertex [lindex [$pin vertices] 0]
    set late   $middle
    dict for {key time} [::clock_arrival::edges $vertex [::clock_arrival::active_edge $vertex] max] {
        if {[lindex $key 0] eq $clock} { set late [expr {max($late, $time)}] }
    }
    foreach key [list all $group] {
        dict lappend groups $key [list $middle $late]
    }
}

dict for {group values} $groups {
    set middles [lmap value $values { lindex $value 0 }]
    set lates   [lmap value $values { lindex $value 1 }]
    set mean    [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set low     [tcl::mathfunc::min {*}$middles]
    set high    [tcl::mathfunc::max {*}$middles]
    figure ${group}_registers [llength $values]
    figure ${group}_mean_arrival_ps [ps $mean]
    figure ${group}_insertion_ps [ps [tcl::mathfunc::max {*}$lates]]
    figure ${group}_skew_ps [ps [expr {$high - $low}]]
}

puts "session: end"
