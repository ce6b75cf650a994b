# ===========================================================================
# cts.tcl : final clock tree and post-tree timing repair
# ===========================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

# The trunk, the scripted core_clk trees, the fe_clk tree and the balance
# stages are those of the trial stage, read here from its database.
# Repair runs in two sessions, because OpenSTA crashes with the port
# budgets of two modes in one: shift-mode hold first, then functional setup
# and hold at both corners.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
switch $mode {
    shift   { set stage_in 6_cts_trial.odb; set stage_out 6_cts_shift.odb; set sdc $shift_sdc }
    func    { set stage_in 6_cts_shift.odb; set stage_out 6_cts.odb;       set sdc $func_sdc }
    default { error "MODE must be func or shift, not $mode" }
}

read_views
read_db $build_dir/$stage_in
set ::clock_tree_built 1
read_sdc $sdc
set_layer_estimates

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# ===========================================================================
# Timing repair
# ===========================================================================
# Both are repaired 50 ps beyond the constraints' own uncertainty to cover
# the step from placement estimates to extracted wires.
set setup_margin 0.05
set hold_margin  0.05

estimate_parasitics -placement
source $project_dir/flow/timing_report.tcl
timing_report $build_dir/reports/cts_${mode}_before

# ===========================================================================
# scan_clk balance
# ===========================================================================
# In shift mode scan_clk drives both trees through their root muxes. The
# fe_clk tree is about 0.7 ns shorter than the core_clk tree below its
# mux, so in run S5 the fe_clk registers came 0.81 ns before the latest
# core_clk registers at ss, past the 0.6 ns skew that the clock report
# holds scan_clk to. Of that, 0.2 ns came from repeaters that the routing
# stage put on the scan_clk wires (now held fixed there), and 0.24 ns from
# extraction: against the global-route estimate the fe_clk tree's midpoint
# came 0.08 ns earlier and the core_clk tree's 0.16 ns later. clkbuf_16
# stages beside the earlier tree's mux, ahead of its scan input, therefore
# bring the fe_clk tree's midpoint 0.2 ns after the core_clk tree's here; a
# stage goes in where at least half of one is missing.
proc tree_sinks {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__(clk)?(buf|inv)_\d+$|dlclkp|__dlygate|__clkdlybuf} $master]} {
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend next [$term getNet] }
                    }
                } else {
                    lappend found [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Latency range of a tree's sinks: rising arrival at each clock pin, less
# half the 40 ns period where a falling source edge causes it.
proc latency_range {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        lappend values [expr {$arrival >= 20.0 ? $arrival - 20.0 : $arrival}]
    }
    if {[llength $values] == 0} { error "no scan_clk arrival on [llength $pins] sinks" }
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

if {$mode eq "shift"} {
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    foreach tree {fe core} {
        set mux($tree) [$block findInst u_${tree}_clk_mux/u_cell]
        if {$mux($tree) eq "NULL"} { error "no clock mux u_${tree}_clk_mux/u_cell" }
        set sinks($tree) [tree_sinks [[$mux($tree) findITerm X] getNet]]
    }
    set stage_delay 0.25
    set fe_offset   0.2
    for {set round 1} {$round <= 4} {incr round} {
        estimate_parasitics -placement
        foreach tree {fe core} {
            lassign [latency_range $sinks($tree)] low($tree) high($tree)
            set middle($tree) [expr {($low($tree) + $high($tree)) / 2}]
        }
        set gap [expr {$middle(core) + $fe_offset - $middle(fe)}]
        puts [format "scan_clk balance %d: fe_clk tree %.3f to %.3f ns, core_clk tree %.3f to %.3f ns at ss" \
            $round $low(fe) $high(fe) $low(core) $high(core)]
        if {abs($gap) < 0.5 * $stage_delay || $round == 4} break
        set early [expr {$gap > 0 ? "fe" : "core"}]
        set input [$mux($early) findITerm A1]
        set box [$mux($early) getBBox]
        set name scan_clk_${early}_delay_$round
        set delayed [odb::dbNet_create $block ${name}_net]
        set stage [odb::dbInst_create $block $buffer_master $name]
        $stage setLocation [expr {[$box xMin] - round(10 * [$block getDbUnitsPerMicron])}] [$box yMin]
        $stage setPlacementStatus PLACED
        [$stage findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $delayed
        [$stage findITerm X] connect $delayed
        global_connect
        detailed_placement
        puts "scan_clk balance $round: $name ahead of the $early tree's mux"
    }
    report_worst_slack -max
}

# scan_en reaches every scan flop and clock gate from one buffer (6,733
# pins, 168 ns of slew), and scan_mode every reset bypass. The resizer
# leaves nets under case analysis alone, so the case is lifted while it
# builds their buffer trees, and set again.
if {$mode eq "shift"} {
    set scan_controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $scan_controls
    repair_design -slew_margin 20 -cap_margin 20
    set_case_analysis 1 $scan_controls
}

if {$mode eq "func"} {
    # Buffers that the shift pass placed for hold would be taken out again
    # by buffer removal, which sees only this mode. Slew and wire
    # capacitance on the routed layout read up to 1.18 and 1.40 times their
    # placement estimate (90th percentile, runs S3 and S4).
    hold_scan_clock 1
    repair_design -slew_margin 20 -cap_margin 30
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -max_utilization 80
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
if {$mode eq "func"} { hold_scan_clock 0 }

# ===========================================================================
# Legalization
# ===========================================================================
detailed_placement
check_placement -verbose
puts [format "cts %s: %d cells added or removed by repair" $mode \
    [expr {[llength [$block getInsts]] - $cells_before}]]

save_stage $build_dir/$stage_out

# ===========================================================================
# Reports
# ===========================================================================
estimate_parasitics -placement
timing_report $build_dir/reports/cts_$mode
file delete $build_dir/reports/cts_${mode}_skew.rpt
foreach scene {ss ff} {
    report_clock_skew -setup -scenes $scene -digits 3 >> $build_dir/reports/cts_${mode}_skew.rpt
}
