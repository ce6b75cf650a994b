# ===========================================================================
# eco.tcl : timing repair round on the routed database
# ===========================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

# A round repairs one mode and works on 8_eco.odb in place. The make target
# starts it as a copy of the routed database and runs the rounds in turn.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
switch $mode {
    func    { set sdc $func_sdc }
    shift   { set sdc $shift_sdc }
    default { error "MODE must be func or shift, not $mode" }
}

read_views
read_db $build_dir/8_eco.odb
set ::clock_tree_built 1
read_sdc $sdc
set_layer_estimates
source $project_dir/flow/timing_report.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block        [ord::get_db_block]
set setup_margin 0.05
set hold_margin  0.05

# ===========================================================================
# Parasitics
# ===========================================================================
# Sign-off's extraction is read when it is newer than the flow's and holds
# one net for each routed net here, that is, when it describes this layout.
# The flow's own comes from the route stage or from the round before.
set routed_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed_nets }
}

set source signoff
foreach {scene corner} {ss ss_100C_1v60 ff ff_n40C_1v95} {
    set flow_spef($scene)    $build_dir/8_eco_$scene.spef
    set signoff_spef($scene) $::env(SIGNOFF_DIR)/parasitics/$corner.spef
    if {![file exists $flow_spef($scene)]} { error "no parasitics at $flow_spef($scene)" }
    if {![file exists $signoff_spef($scene)]
            || [file mtime $signoff_spef($scene)] <= [file mtime $flow_spef($scene)]
            || [exec grep -c {^\*D_NET} $signoff_spef($scene)] != $routed_nets} {
        set source flow
    }
}

foreach scene {ss ff} {
    if {$source eq "signoff"} {
        # Sign-off writes a flat layout's names with its own divider.
        sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $signoff_spef($scene)] 1]
        read_spef -corner $scene $signoff_spef($scene)
        sta::set_path_divider /
    } else {
        read_spef -corner $scene $flow_spef($scene)
    }
}
with_output_to_variable annotation { report_parasitic_annotation }
puts "eco $mode: parasitics from the $source extraction, $routed_nets routed nets"
puts $annotation

timing_report $build_dir/reports/eco_${mode}_before

# ===========================================================================
# Repair
# ===========================================================================
# Placement and connectivity before the repair tell which cells moved and
# which nets changed.
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}

array set before_cell {}
foreach inst [$block getInsts] {
    set before_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set before_net {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { set before_net([$net getName]) [net_pins $net] }
}

remove_fillers
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -start_incremental -allow_congestion

if {$mode eq "func"} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -max_utilization 80
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 80

# Cells that the repair left alone are locked, so only new and resized
# cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [info exists before_cell($name)]
            && [lindex $before_cell($name) 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ===========================================================================
# Changed nets
# ===========================================================================
# A net is routed again when its pins changed or one of its cells is new,
# resized or moved.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![info exists before_cell($name)] || $before_cell($name) ne $now} { lappend changed_cells $inst }
}

array set dirty {}
foreach inst $changed_cells {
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
foreach {name net} [array get dirty] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format "eco %s: %d cells new, resized or moved, %d nets to route" $mode \
    [llength $changed_cells] [array size dirty]]

if {[array size dirty] == 0} {
    puts "eco $mode: nothing to change, database left as it was"
    exit
}

# ===========================================================================
# Incremental route
# ===========================================================================
# Overflow at the macro pins is expected, as in the route stage.
proc check_congestion {report} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set ring [expr {round(6.9 * $dbu)}]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
    set text ""
    if {[file exists $report]} {
        set channel [open $report r]
        set text [read $channel]
        close $channel
    }
    set at_edges 0
    set elsewhere 0
    set pattern {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
    foreach {match overflow x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
        lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
        set near 0
        foreach box $macros {
            set overlaps [expr {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]}]
            set inside   [expr {$x0 >= [$box xMin] + $ring && $x1 <= [$box xMax] - $ring
                                && $y0 >= [$box yMin] + $ring && $y1 <= [$box yMax] - $ring}]
            if {$overlaps && !$inside} { set near 1 }
        }
        if {$near} { incr at_edges $overflow } else { incr elsewhere $overflow }
    }
    puts "congestion: overflow $at_edges in gcells at a macro edge, $elsewhere elsewhere"
    if {$elsewhere > 0} { error "global route overflows away from the macro edges, see $report" }
}

set congestion_report $build_dir/reports/eco_${mode}_congestion.rpt
file delete $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
check_congestion $congestion_report

set route_options [list \
    -output_drc $build_dir/reports/eco_${mode}_drc.rpt -verbose 1]
file delete $build_dir/reports/eco_${mode}_drc.rpt

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the round did not touch. Routing every signal net again on its
# global route gets past it.
if {[catch {detailed_route {*}$route_options} message]} {
    puts "eco $mode: detailed_route stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route {*}$route_options
}

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -allow_congestion
    detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/reports/eco_${mode}_antennas.rpt

set violations 0
if {[file exists $build_dir/reports/eco_${mode}_drc.rpt]} {
    set channel [open $build_dir/reports/eco_${mode}_drc.rpt r]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
}
puts "eco $mode: $violations violations left by the detailed router"

save_stage $build_dir/8_eco.odb
write_def  $build_dir/8_eco.def

# ===========================================================================
# Extraction
# ===========================================================================
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {scene rules} {ss max ff min} {
    file delete $flow_spef($scene)
    extract_parasitics -ext_model_file $rcx_rules.$rules.calibre
    write_spef $flow_spef($scene)
}
foreach scene {ss ff} {
    read_spef -corner $scene $flow_spef($scene)
}
timing_report $build_dir/reports/eco_$mode
