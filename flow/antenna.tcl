# ===========================================================================
# antenna.tcl : antenna and slew repair on the routed database
# ===========================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

# Diodes cannot protect a gate whose long met1 run reaches the diode only
# through a higher layer, and the ECO round's repair can leave such a net.
# The gate is then resized within its family until its gate area brings the
# ratio 30% under the limit. The diodes of the ECO round also load nets
# after its slew repair, so slew is repaired again on this layout's own
# extraction. Only the nets of changed cells are routed again.
set ::clock_tree_built 1
load_stage $build_dir/8_eco.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ===========================================================================
# Violations
# ===========================================================================
proc antenna_pins {report} {
    file delete $report
    check_antennas -report_file $report
    if {![file exists $report]} { error "check_antennas wrote no report" }
    set channel [open $report r]
    set text [read $channel]
    close $channel

    # Worst ratio over limit for each violated pin
    array set worst {}
    set pin ""
    set ratio ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)\s+\(\S+\)} $line -> pin]} {
            set ratio ""
        } elseif {[regexp {(Partial|Cumulative) area ratio:\s+([\d.]+)} $line -> kind ratio]} {
        } elseif {[regexp {Required ratio:\s+([\d.]+) .*\(VIOLATED\)} $line -> limit]} {
            if {$pin eq "" || $ratio eq "" || $limit <= 0} { error "unparsed antenna report line: $line" }
            set factor [expr {$ratio / $limit}]
            if {![info exists worst($pin)] || $factor > $worst($pin)} { set worst($pin) $factor }
        }
    }
    if {[array size worst] == 0 && [regexp {VIOLATED} $text]} { error "violations in $report not parsed" }
    return [array get worst]
}

set violated [antenna_pins $build_dir/reports/antenna_before.rpt]
puts "antenna: [expr {[llength $violated] / 2}] gate pins over the limit after the ECO round"

# ===========================================================================
# Gate sizes
# ===========================================================================
# Gate areas come from the cell LEF, since the database keeps them only in
# a form that Tcl cannot read.
array set gate_area {}
set channel [open $platform_dir/lef/sky130_fd_sc_hd_merged.lef r]
set macro ""
set pin ""
while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {ANTENNAGATEAREA\s+([\d.]+)} $line -> area] && $pin ne ""} {
        set gate_area($macro/$pin) [expr {max($area, [info exists gate_area($macro/$pin)] ? $gate_area($macro/$pin) : 0.0)}]
    }
}
close $channel
if {[array size gate_area] == 0} { error "no gate areas read from the cell LEF" }

# ===========================================================================
# Changes and routing
# ===========================================================================
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}

proc snapshot {} {
    global before_cell before_net
    set block [ord::get_db_block]
    array unset before_cell
    array unset before_net
    foreach inst [$block getInsts] {
        set before_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} { set before_net([$net getName]) [net_pins $net] }
    }
}

proc destroy_wire {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Cells that are new or resized since the snapshot, those within 20 um on
# their rows and the rows next to them, and those that abut a tie cell
# (where the ECO round's diodes can stand inside its padding) may move. All
# others are locked.
proc legalize {} {
    global before_cell
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach_x [expr {round(20.0 * $dbu)}]
    set reach_y [expr {round(3.0 * $dbu)}]
    set site    [expr {round(0.46 * $dbu)}]

    set changed {}
    array set ties {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists before_cell($name)] || [lindex $before_cell($name) 0] ne [[$inst getMaster] getName]} {
            lappend changed [$inst getBBox]
        }
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            set box [$inst getBBox]
            lappend ties([$box yMin]) [list [$box xMin] [$box xMax] $name]
        }
    }

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {![info exists before_cell($name)] || [lindex $before_cell($name) 0] ne [[$inst getMaster] getName]} continue
        set box [$inst getBBox]
        set free 0
        foreach gate_box $changed {
            if {[$box xMax] > [$gate_box xMin] - $reach_x && [$box xMin] < [$gate_box xMax] + $reach_x
                    && [$box yMax] > [$gate_box yMin] - $reach_y && [$box yMin] < [$gate_box yMax] + $reach_y} {
                set free 1
                break
            }
        }
        if {[info exists ties([$box yMin])] && ![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} {
            foreach tie $ties([$box yMin]) {
                lassign $tie x0 x1 tie_name
                if {$tie_name ne $name && [$box xMax] > $x0 - $site && [$box xMin] < $x1 + $site} { set free 1 }
            }
        }
        if {!$free} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

# A net is routed again when its pins changed or one of its cells is new,
# resized or moved.
proc reroute {label} {
    global before_cell before_net build_dir
    set block [ord::get_db_block]
    array set dirty {}
    set cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[info exists before_cell($name)] && $before_cell($name) eq $now} continue
        incr cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { set dirty([$net getName]) $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![info exists before_net($name)] || $before_net($name) ne [net_pins $net]} { set dirty($name) $net }
    }
    foreach {name net} [array get dirty] { destroy_wire $net }
    puts "$label: $cells cells new, resized or moved, [array size dirty] nets to route"
    global_route -end_incremental -allow_congestion
    if {[array size dirty] == 0} return

    # The router can stop on a pin without an access point (DRT-1231), also
    # on a net that was not touched. The error gives only its code, so the
    # pin is read from the stage's output, that net's wire is taken up too,
    # and the route is run again. Without a pin, every signal net is routed
    # again.
    set route_options [list -output_drc $build_dir/reports/antenna_drc.rpt -verbose 1]
    file delete $build_dir/reports/antenna_drc.rpt
    set log_file $build_dir/logs/8_antenna.out
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route {*}$route_options} message]} break
        if {$attempt >= 6} { error "$label: detailed_route stopped $attempt times: $message" }
        set pins {}
        if {[file readable $log_file]} {
            set channel [open $log_file r]
            set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
            close $channel
        }
        set iterm [expr {[llength $pins] ? [$block findITerm [lindex $pins end]] : "NULL"}]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            puts "$label: detailed_route stopped ($message) at [lindex $pins end], its net is routed again"
            destroy_wire [$iterm getNet]
        } else {
            puts "$label: detailed_route stopped ($message), routing every signal net again"
            foreach net [$block getNets] { destroy_wire $net }
        }
    }
}

proc start_change {} {
    snapshot
    remove_fillers
    set_global_routing_layer_adjustment met1 0.30
    set_global_routing_layer_adjustment met2 0.25
    set_global_routing_layer_adjustment met3 0.10
    set_global_routing_layer_adjustment met4 0.10
    global_route -start_incremental -allow_congestion
}

# ===========================================================================
# Antenna repair
# ===========================================================================
start_change

array set resized {}
foreach {pin factor} $violated {
    set split     [string last / $pin]
    set inst_name [string range $pin 0 [expr {$split - 1}]]
    set pin_name  [string range $pin [expr {$split + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "antenna pin $pin names no instance" }
    set master [[$inst getMaster] getName]
    if {![info exists gate_area($master/$pin_name)]} { error "no gate area for $master/$pin_name" }
    set needed [expr {$gate_area($master/$pin_name) * $factor * 1.3}]
    if {![regexp {^(.*_)(\d+)$} $master -> family size]} { error "no sizes of $master for $pin" }

    # Smallest size of the family with enough gate area
    set choice ""
    foreach key [array names gate_area "${family}*/$pin_name"] {
        set candidate [file dirname $key]
        if {![regexp "^[string map {. \\.} $family](\\d+)\$" $candidate -> other]} continue
        if {$other <= $size || $gate_area($key) < $needed} continue
        if {[lsearch -exact $dont_use_cells $candidate] >= 0} continue
        if {$choice eq "" || $other < $choice_size} {
            set choice $candidate
            set choice_size $other
        }
    }
    if {$choice eq ""} { error "no size of $master has $needed um2 of gate at $pin" }
    puts [format "antenna: %s %s -> %s, ratio %.2f of the limit" $inst_name $master $choice $factor]
    $inst swapMaster [[ord::get_db] findMaster $choice]
    set resized($inst_name) $inst
}

# Decap under a resized gate's new outline gives way, so that the gate can
# keep its place.
set removed 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach {name gate} [array get resized] {
        set gate_box [$gate getBBox]
        if {[$box xMax] > [$gate_box xMin] && [$box xMin] < [$gate_box xMax]
                && [$box yMax] > [$gate_box yMin] && [$box yMin] < [$gate_box yMax]} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts "antenna: $removed decap cells removed under resized gates"
legalize
reroute antenna

# ===========================================================================
# Slew repair
# ===========================================================================
# The slow corner with maximum interconnect binds slew.
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
file delete $build_dir/8_antenna_ss.spef
extract_parasitics -ext_model_file $rcx_rules.max.calibre
write_spef $build_dir/8_antenna_ss.spef
read_spef -corner ss $build_dir/8_antenna_ss.spef

start_change
repair_design -slew_margin 15 -cap_margin 15

# Clock leaves are left alone by repair_design. The sign-off clock check
# allows 150 ps at the typical corner, which on this tree is about 0.23 ns
# at ss (0.235 against 0.152 ns at the worst pin), so a leaf with a sink
# above 0.22 ns at ss is split: a copy of its driver takes the sinks on the
# far side of the median along the longer spread.
set split_limit 0.22
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            set pin [get_pins "[[$iterm getInst] getName]/CLK"]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$driver ne "" && [string match *clkbuf* [$driver getName]] && $worst > $split_limit} {
        lappend leaves $net
        puts [format "slew: clock leaf %s, worst sink slew %.3f ns at ss" [$net getName] $worst]
    }
}

foreach net $leaves {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
    }
    if {[llength $sinks] < 4} { error "clock leaf [$net getName] has too few sinks to split" }
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { error "clock leaf driver [$buffer getName] has no input net" }

    # Median split along the longer spread; the copy takes the half whose
    # mean lies farther from the driver.
    set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered [lsort -integer -index 1 [lmap iterm $sinks {
        list $iterm [lindex [[$iterm getInst] getLocation] $axis]}]]
    set middle [expr {[llength $ordered] / 2}]
    set lower  [lrange $ordered 0 [expr {$middle - 1}]]
    set upper  [lrange $ordered $middle end]
    set at [lindex [$buffer getLocation] $axis]
    proc mean_of {entries} {
        set sum 0.0
        foreach entry $entries { set sum [expr {$sum + [lindex $entry 1]}] }
        return [expr {$sum / [llength $entries]}]
    }
    set far [expr {abs([mean_of $upper] - $at) >= abs([mean_of $lower] - $at) ? $upper : $lower}]

    set name [$buffer getName]_split
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach entry $far {
        lassign [[[lindex $entry 0] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm X] connect $copy_net
    foreach entry $far {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    puts [format "slew: clock leaf %s split, %d of %d sinks to %s" [$net getName] [llength $far] [llength $sinks] $name]
}

legalize
reroute slew

# ===========================================================================
# Result
# ===========================================================================
set left [antenna_pins $build_dir/reports/antenna_after.rpt]
set violations 0
if {[file exists $build_dir/reports/antenna_drc.rpt]} {
    set channel [open $build_dir/reports/antenna_drc.rpt r]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
}
puts "antenna: [expr {[llength $left] / 2}] gate pins over the limit, $violations router violations left"

save_stage $build_dir/8_antenna.odb
