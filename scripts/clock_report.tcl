# ===========================================================================
# clock_report.tcl : clock latency, skew and slew, one corner and mode
# ===========================================================================

# usage: STAGE_DB=8_eco.odb CLOCK_CORNER=ss CLOCK_MODE=func [CLOCK_SPEF_SS=ss.spef] \
#        openroad -exit scripts/clock_report.tcl

source $::env(PROJECT_DIR)/flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set stage_db    [setting STAGE_DB $build_dir/6_cts_trial.odb]
set corner      [setting CLOCK_CORNER ss]
set mode        [setting CLOCK_MODE func]
set spef        [setting CLOCK_SPEF_[string toupper $corner] ""]
set report_file [setting CLOCK_REPORT $build_dir/reports/clock_${corner}_${mode}.rpt]

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# ===========================================================================
# Limits
# ===========================================================================
# scan_clk drives the core_clk tree through the root muxes and is held to
# its skew. The insertion cap holds at ss only.
set limits {
    func  {core_clk {3.0  0.6} fe_clk {none 0.5}}
    shift {scan_clk {none 0.6}}
}
set slew_limit 0.75

switch $mode {
    func    { set sdc $func_sdc }
    shift   { set sdc $shift_sdc }
    default { error "CLOCK_MODE must be func or shift, not $mode" }
}
switch $corner {
    ss      { set cell_lib sky130_fd_sc_hd__ss_100C_1v60 }
    tt      { set cell_lib sky130_fd_sc_hd__tt_025C_1v80 }
    ff      { set cell_lib sky130_fd_sc_hd__ff_n40C_1v95 }
    default { error "CLOCK_CORNER must be ss, tt or ff, not $corner" }
}

# An override can only tighten a limit, so a run that passes with one also
# passes without it.
proc tightened {limit variable} {
    set value [setting $variable ""]
    if {$value eq "" || $limit eq "none"} { return $limit }
    if {![string is double -strict $value] || $value <= 0} {
        error "$variable must be a positive number of ns, not '$value'"
    }
    return [expr {min($limit, $value)}]
}

set clock_limits {}
dict for {clock pair} [dict get $limits $mode] {
    lassign $pair insertion skew
    if {$corner ne "ss"} { set insertion none }
    dict set clock_limits $clock [list [tightened $insertion CLOCK_INSERTION_LIMIT] [tightened $skew CLOCK_SKEW_LIMIT]]
}
set slew_limit [tightened $slew_limit CLOCK_SLEW_LIMIT]

# ===========================================================================
# Views, one corner per session
# ===========================================================================
# Generated and divided clocks mix their corners when two are loaded, so
# each corner runs in a session of its own.
define_corners $corner
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_views/$sram_master.lef
read_liberty $cell_libs/$cell_lib.lib
read_liberty $sram_views/${sram_master}_TT_1p8V_25C.lib
read_db $stage_db

set ::clock_tree_built 1
read_sdc $sdc

# ===========================================================================
# Parasitics
# ===========================================================================
# The SDC is read first because a load set after read_spef is timed wrongly
# until the SPEF is read again.
if {$spef eq ""} {
    set_layer_estimates
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    if {![file readable $spef]} { error "no SPEF $spef" }
    if {[catch {exec grep -m1 {^\*DIVIDER} $spef} divider_line]} { error "no *DIVIDER in $spef" }

    # Sign-off writes its SPEF with a divider of its own.
    sta::set_path_divider [lindex $divider_line 1]
    read_spef $spef
    sta::set_path_divider /
    set parasitics "SPEF $spef"
}

report_worst_slack -max

# ===========================================================================
# Arrivals
# ===========================================================================
# The latency of a sink is the arrival of a rising transition at its clock
# pin, early and late, less the time of the source edge that causes it (the
# falling one behind an inverter). Tags read "SCENE CLOCK EDGE (clock prop)"
# after the transition.
proc latencies {pin scene} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (\S+)\)} $tag -> path_scene clock edge kind]} {
                $paths finish
                error "unparsed tag '$tag' at [get_full_name $pin]"
            }
            if {$path_scene ne $scene} continue
            if {$kind ne "prop"} {
                $paths finish
                error "clock $clock is not propagated at [get_full_name $pin]"
            }
            set source_edge [expr {$edge eq "^" ? "rise" : "fall"}]
            set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
            dict set found $clock $side $time
        }
        $paths finish
    }
    return $found
}

# ===========================================================================
# Sinks
# ===========================================================================
# Every register clock pin and every SRAM clk0. Clock gates are part of the
# tree, and clk1 of each SRAM is tied off.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match *dlclkp* [get_property $cell ref_name]]} continue
    if {[string match */u_macro [get_full_name $cell]]} continue
    lappend sinks $pin
}
foreach pin [get_pins */u_macro/clk0] { lappend sinks $pin }
set sink_names [dict create {*}[concat {*}[lmap pin $sinks {list [get_full_name $pin] 1}]]]

set macro_count [llength [get_pins */u_macro/clk0]]
if {$macro_count != 9} { fail "found $macro_count SRAM clock pins, not 9" }

array set arrivals {}
foreach pin $sinks {
    if {[catch {latencies $pin $corner} found]} {
        fail $found
        continue
    }
    if {[dict size $found] == 0} {
        fail "no clock reaches [get_full_name $pin]"
        continue
    }
    dict for {clock sides} $found {
        if {![dict exists $sides min] || ![dict exists $sides max]} {
            fail "$clock has no early or late arrival at [get_full_name $pin]"
            continue
        }
        lappend arrivals($clock) [list $pin [dict get $sides min] [dict get $sides max]]
    }
}
foreach clock [array names arrivals] {
    if {![dict exists $clock_limits $clock]} { fail "clock $clock reaches sinks but has no limits in $mode mode" }
}

# ===========================================================================
# Clock network
# ===========================================================================
# Walked back from the sinks of one clock through every cell input that
# carries a clock, so the select of a root mux and the enable of a gate are
# left out. Every load on the nets found is a clock pin for the slew limit.
proc clock_network {sink_pins} {
    set nets {}
    set drivers {}
    set loads {}
    set pending $sink_pins
    while {[llength $pending]} {
        set pin [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set net [$pin net]
        if {$net eq "NULL" || [dict exists $nets [get_full_name $net]]} continue
        dict set nets [get_full_name $net] 1

        lappend loads {*}[sta::net_load_pins $net]
        foreach driver [sta::net_driver_pins $net] {
            lappend drivers $driver
            if {[$driver is_top_level_port]} continue
            foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
                if {[sta::is_clock $input]} { lappend pending $input }
            }
        }
    }
    return [list [dict keys $nets] $drivers $loads]
}

proc slew_class {pin} {
    set name [get_full_name $pin]
    if {[string match */u_macro/clk0 $name]} { return "SRAM clk0" }
    if {[dict exists $::sink_names $name]} { return "register" }
    if {[string match *dlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} { return "clock gate" }
    return "tree cell"
}

array set network {}
foreach clock [lsort [array names arrivals]] {
    set network($clock) [clock_network [lmap entry $arrivals($clock) {lindex $entry 0}]]
}

# ===========================================================================
# Annotation
# ===========================================================================
# Tie cells, dummy clock loads and open SRAM outputs drive nothing, so only
# the drivers of clock nets must be annotated. The timer is asked whether a
# driver has parasitics at all, because the report's list leaves out some
# drivers (the lane clock gates). Partial annotation comes from that list.
array set unannotated_clock {}
set annotation_summary {}
if {$spef ne ""} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set partial {}
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count section]} {
            lappend annotation_summary [string trim $line]
        } elseif {$section ne "" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
            dict set partial [string map {\\ {}} $name] 1
        }
    }
    if {[llength $annotation_summary] != 2} { fail "unreadable parasitic annotation report" }

    set scene [sta::find_scene $corner]
    foreach clock [lsort [array names network]] {
        set unannotated_clock($clock) {}
        foreach driver [lindex $network($clock) 1] {
            set name [get_full_name $driver]
            if {![sta::parasitics_annotated $driver $scene] || [dict exists $partial [string map {\\ {}} $name]]} {
                lappend unannotated_clock($clock) $name
            }
        }
        if {[llength $unannotated_clock($clock)]} {
            fail "$clock: [llength $unannotated_clock($clock)] of [llength [lindex $network($clock) 1]] clock net drivers\
                not annotated by $spef, first [lindex $unannotated_clock($clock) 0]"
        }
    }
}

# ===========================================================================
# Measurements
# ===========================================================================
set verdicts {}
dict for {clock pair} $clock_limits {
    lassign $pair insertion_limit skew_limit
    if {![info exists arrivals($clock)] || [llength $arrivals($clock)] == 0} {
        fail "clock $clock reaches no sink"
        lappend verdicts "clock_report $corner $mode $clock: no sinks, FAIL"
        continue
    }
    set failed_before [llength $failures]

    set sorted    [lsort -real -index 2 $arrivals($clock)]
    set early_min [tcl::mathfunc::min {*}[lmap entry $sorted {lindex $entry 1}]]
    set late_min  [lindex $sorted 0 2]
    set late_max  [lindex $sorted end 2]
    set skew      [expr {$late_max - $late_min}]

    # Worst slew by kind of load: count, slew, pin
    set worst {}
    foreach pin [lindex $network($clock) 2] {
        set slew  [get_property $pin slew_max]
        set class [slew_class $pin]
        if {![string is double -strict $slew]} {
            fail "no slew at [get_full_name $pin]"
            continue
        }
        if {![dict exists $worst $class]} { dict set worst $class [list 0 -1 {}] }
        lassign [dict get $worst $class] count class_slew class_pin
        if {$slew > $class_slew} {
            set class_slew $slew
            set class_pin  [get_full_name $pin]
        }
        dict set worst $class [list [incr count] $class_slew $class_pin]
    }
    if {[dict size $worst] == 0} { fail "no clock-pin slew measured for $clock" }
    set slew_max [tcl::mathfunc::max 0 {*}[lmap {class entry} $worst {lindex $entry 1}]]

    if {$insertion_limit ne "none" && $late_max > $insertion_limit} {
        fail [format "%s insertion delay %.3f ns exceeds %s ns at %s" $clock $late_max $insertion_limit $corner]
    }
    if {$skew > $skew_limit} {
        fail [format "%s skew %.3f ns exceeds %s ns at %s" $clock $skew $skew_limit $corner]
    }
    if {$slew_max > $slew_limit} {
        fail [format "%s clock-pin slew %.3f ns exceeds %s ns at %s" $clock $slew_max $slew_limit $corner]
    }
    set verdict [expr {[llength $failures] > $failed_before ? "FAIL" : "PASS"}]
    if {[info exists unannotated_clock($clock)] && [llength $unannotated_clock($clock)]} { set verdict FAIL }

    set results($clock) [list $sorted $early_min $late_min $late_max $skew $worst $slew_max $verdict]
    lappend verdicts [format "clock_report %s %s %s: %d sinks, insertion %.3f ns, skew %.3f ns, clock-pin slew %.3f ns, %s" \
        $corner $mode $clock [llength $sorted] $late_max $skew $slew_max $verdict]
}

# ===========================================================================
# Report
# ===========================================================================
file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "corner $corner, mode $mode, database $stage_db"
puts $report "parasitics $parasitics"
foreach line $annotation_summary { puts $report "annotation $line" }
puts $report "latencies and slews in ns, limits after the slash"
puts $report ""
puts $report [format "%-10s %6s %9s %9s %9s %11s %11s %11s %7s" \
    clock sinks early_min late_min late_max insertion skew slew verdict]
foreach clock [dict keys $clock_limits] {
    if {![info exists results($clock)]} continue
    lassign [dict get $clock_limits $clock] insertion_limit skew_limit
    lassign $results($clock) sorted early_min late_min late_max skew worst slew_max verdict
    puts $report [format "%-10s %6d %9.3f %9.3f %9.3f %11s %11s %11s %7s" $clock [llength $sorted] \
        $early_min $late_min $late_max [format "%.3f/%s" $late_max $insertion_limit] \
        [format "%.3f/%s" $skew $skew_limit] [format "%.3f/%s" $slew_max $slew_limit] $verdict]
}

foreach clock [dict keys $clock_limits] {
    if {![info exists results($clock)]} continue
    lassign $results($clock) sorted early_min late_min late_max skew worst slew_max verdict
    lassign $network($clock) nets drivers loads

    puts $report ""
    puts $report $clock
    puts $report "  earliest sink  [get_full_name [lindex $sorted 0 0]]"
    puts $report "  latest sink    [get_full_name [lindex $sorted end 0]]"
    set missing [expr {[info exists unannotated_clock($clock)] ? [llength $unannotated_clock($clock)] : "not checked"}]
    puts $report "  clock nets     [llength $nets], drivers without parasitics $missing"

    puts $report ""
    puts $report [format "  %-12s %6s %7s  %s" load pins slew worst_pin]
    foreach class {register "SRAM clk0" "clock gate" "tree cell"} {
        if {![dict exists $worst $class]} continue
        lassign [dict get $worst $class] count slew pin
        puts $report [format "  %-12s %6d %7.3f  %s" $class $count $slew $pin]
    }

    # Latest sink of each unit, for balancing
    array unset unit_latest
    foreach entry $sorted {
        set unit [string map {\\ {}} [lindex [split [get_full_name [lindex $entry 0]] /] 0]]
        set unit_latest($unit) [lindex $entry 2]
    }
    puts $report ""
    puts $report [format "  %-28s %8s" unit late_max]
    foreach unit [lsort -dictionary [array names unit_latest]] {
        puts $report [format "  %-28s %8.3f" $unit $unit_latest($unit)]
    }
}

if {[llength $failures]} {
    puts $report ""
    foreach message $failures { puts $report "FAIL $message" }
}
close $report

foreach line $verdicts { puts $line }
if {[llength $failures]} {
    puts "clock_report $corner $mode: FAIL, [llength $failures] failures, report $report_file"
    exit 1
}
puts "clock_report $corner $mode: PASS, report $report_file"
