# ===========================================================================
# route.tcl : global and detailed routing with antenna repair
# ===========================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

# Two sessions, because OpenSTA crashes with the port budgets of two modes
# in one: shift-mode hold at global route first, then the functional
# repairs, antennas and detailed routing.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
switch $mode {
    shift   { set stage_in 6_cts.odb;         set sdc $shift_sdc }
    func    { set stage_in 7_route_shift.odb; set sdc $func_sdc }
    default { error "MODE must be func or shift, not $mode" }
}

# The constraints are read once, after the tree, so that every port budget
# counts from the mean clock arrival.
read_views
read_db $build_dir/$stage_in
set ::clock_tree_built 1
read_sdc $sdc
set_layer_estimates
source $project_dir/flow/timing_report.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# On the routed layouts of runs S3 and S4, extracted setup came out 0.3 to
# 0.5 ns better than at global route, and slew and wire capacitance read
# up to 1.37 and 1.69 times their global-route estimate (99th percentile,
# runs/README.rst section 2.17). Slew and capacitance are repaired with
# that margin, setup with 0.1 ns and hold with 0.05 ns.
set setup_margin 0.10
set hold_margin  0.05
set slew_margin  27
set cap_margin   30

# The scan_clk distribution is held fixed while the functional repairs
# run (settings.tcl): in run S5 they put four 600 um repeaters on it, and
# the trees that its two branches feed came 0.81 ns apart in shift mode.
#
# Two nets of 870 um in the snapshot writer, each one buf_16 to one gate,
# took 29 and 38 diodes at global route and read 0.79 ns of slew extracted
# against 0.37 and 0.45 estimated (run X1). A repeater every 600 um keeps
# such wires short enough for both the antenna rule and the estimate.
set max_wire_length 600

# ===========================================================================
# Global route
# ===========================================================================
# Capacity held back per layer for the detailed router. met1 carries the
# rails and most cell pins, met2 the pin escapes. With 0.45 and 0.35 on
# them, the bank B channel overflowed where it meets the row gap.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# A gcell cut by a macro edge keeps only the capacity of its free part, and
# the data pins of a bank row lie in that gcell. The 6.9 um gcell grid is
# shifted so that the lower row's data edge lies 0.8 um above a gcell
# boundary, which leaves the upper row's data edge 1.38 um below one.
# Overflow within one gcell of a macro edge is accepted, because the
# detailed router reaches those pins from the channel, and any other stops
# the stage.
set gcell 6.9
set lower_tops [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match u_bank_* [$inst getName]] ? [[$inst getBBox] yMax] : [continue]}}]
set lower_top [expr {[tcl::mathfunc::min {*}$lower_tops] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set origin_y [expr {fmod($lower_top - 0.8, $gcell)}]
puts [format "gcell grid origin at y = %.2f um" $origin_y]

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

set congestion_report $build_dir/reports/route_congestion.rpt
file delete $congestion_report
global_route -grid_origin [list 0 [expr {round($origin_y * 1000)}]] -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $congestion_report
check_congestion $congestion_report

estimate_parasitics -global_routing
timing_report $build_dir/reports/route_grt_$mode

# ===========================================================================
# Shift-mode hold
# ===========================================================================
if {$mode eq "shift"} {
    set cells_before [llength [[ord::get_db_block] getInsts]]
    repair_timing -hold -hold_margin $hold_margin -max_utilization 80
    detailed_placement
    check_placement -verbose
    puts [format "route shift: %d hold buffers" [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]]
    estimate_parasitics -placement
    save_stage $build_dir/7_route_shift.odb
    exit
}

# ===========================================================================
# Repair at global route
# ===========================================================================
global_route -start_incremental -allow_congestion
hold_scan_clock 1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
hold_scan_clock 0
detailed_placement

set congestion_report $build_dir/reports/route_congestion_repair.rpt
file delete $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
check_congestion $congestion_report

estimate_parasitics -global_routing
timing_report $build_dir/reports/route_grt_repair

# ===========================================================================
# Antennas
# ===========================================================================
# Diodes go in with 30% of margin on the ratio, because later detailed
# routing lengthens some nets beyond their global route.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose

# Diodes load the nets that they protect, so slew and timing are repaired
# after them.
# The antenna repair leaves the nets that took a diode marked as changed,
# and the resizer then refuses to start (EST-0104): an estimate from
# placement clears those marks before the global routes are read again.
estimate_parasitics -placement
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
hold_scan_clock 1
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
hold_scan_clock 0
detailed_placement
set congestion_report $build_dir/reports/route_congestion_diodes.rpt
file delete $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
check_congestion $congestion_report
estimate_parasitics -global_routing
timing_report $build_dir/reports/route_grt_diodes

# ===========================================================================
# Decoupling
# ===========================================================================
# Decap goes in before detailed routing, which then routes around it, near
# the worst drop of the supply. Capacitance is gate area at 8.4 fF/um2 from
# the kit's netlists. The 1 nF target is a quarter above what the logic
# switches in a cycle at the default activity (0.15 W at ss is 0.8 nF at
# 1.6 V and 75 MHz).
set supply [lindex [lmap net [[ord::get_db_block] getNets] {
    expr {[$net getSigType] eq "POWER" ? [$net getName] : [continue]}}] 0]
analyze_power_grid -net $supply
insert_decap -target_cap 1000 -net $supply -cells {
    sky130_fd_sc_hd__decap_12 0.0564
    sky130_fd_sc_hd__decap_8  0.0345
    sky130_fd_sc_hd__decap_6  0.0235
    sky130_fd_sc_hd__decap_4  0.0125
    sky130_fd_sc_hd__decap_3  0.0070
}

# Decap lands in the padding beside conb_1 too, and is moved out of it.
detailed_placement
check_placement -verbose

# The global routes go with this database, so detailed routing can be run
# again from here.
save_stage $build_dir/7_route_grt.odb

# ===========================================================================
# Detailed route
# ===========================================================================
set route_options [list \
    -output_drc $build_dir/reports/route_drc.rpt -verbose 1]
file delete $build_dir/reports/route_drc.rpt

detailed_route {*}$route_options

# Long nets that the router detoured can break the ratio again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -allow_congestion
    detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/reports/route_antennas.rpt

set violations 0
if {[file exists $build_dir/reports/route_drc.rpt]} {
    set channel [open $build_dir/reports/route_drc.rpt r]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
}
puts "route: $violations violations left by the detailed router"

save_stage $build_dir/7_route.odb
