# ===========================================================================
# slew.tcl : slew and capacitance repair after the last reroute
# ===========================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

# The repair stage routes a few thousand nets again, and some come out
# detoured: a six-pin net within 65 x 60 um drew 166 fF and broke the slew
# limit at ss by 1.25 ns (run S3). Each round here extracts the layout in a
# session of its own (an extraction drops the router's patches, and a
# router started in the same session then stops on non-orthogonal wires,
# DRT-1010), and a second session reads that extraction, repairs slew and
# capacitance with a margin, routes the changed nets again and puts diodes
# on any net that breaks the antenna rule. The make target runs rounds
# until one finds no pin over its limit.
#
#   SLEW_STEP  extract | repair
#   SLEW_IN    database read by the step
#   SLEW_OUT   database written by the repair step
foreach name {SLEW_STEP SLEW_IN} {
    if {![info exists ::env($name)]} { error "slew: $name is not set" }
}
set step    $::env(SLEW_STEP)
set odb_in  $::env(SLEW_IN)
set spef    $build_dir/8_slew_ss.spef
set margin  15

set ::clock_tree_built 1

# ===========================================================================
# Extraction, in a session without routing
# ===========================================================================
# The slow corner with maximum interconnect binds slew. The technology LEF
# gives the cuts no resistance, so they take the kit's values per cut.
if {$step eq "extract"} {
    load_stage $odb_in
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    define_process_corner -ext_model_index 0 X
    file delete $spef
    extract_parasitics -ext_model_file $rcx_rules.max.calibre
    write_spef $spef
    if {![file exists $spef]} { error "slew: extraction wrote no parasitics" }
    puts "slew: extracted $odb_in to $spef"
    exit
}
if {$step ne "repair"} { error "slew: SLEW_STEP must be extract or repair, not $step" }
if {![info exists ::env(SLEW_OUT)]} { error "slew: SLEW_OUT is not set" }
set odb_out $::env(SLEW_OUT)

# ===========================================================================
# Violations at the limits
# ===========================================================================
load_stage $odb_in
if {![file exists $spef] || [file mtime $spef] < [file mtime $odb_in]} {
    error "slew: no extraction of $odb_in at $spef"
}
read_spef -corner ss $spef
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

set report $build_dir/reports/slew_before.rpt
file delete $report
report_check_types -max_slew -max_capacitance -violators > $report
lassign [violations] slew_over cap_over
puts "slew: $slew_over pins over the slew limit, $cap_over over the capacitance limit in $odb_in"
if {$slew_over == 0 && $cap_over == 0} {
    if {[file normalize $odb_in] ne [file normalize $odb_out]} { file copy -force $odb_in $odb_out }
    puts "slew: clean, no pin over its slew or capacitance limit"
    exit
}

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

# Cells on a clock net (tree buffers, clock gates, registers) stay where
# they are unless the repair resizes them, so that few clock nets are
# routed again: the clock slew at the typical corner stood at 149.9 of
# 150 ps in run S3. They are not held from the repair itself: with the
# registers held, repair_design stops when it buffers a net that they load
# (RSZ-3006).
proc clock_cells {} {
    set block [ord::get_db_block]
    set cells {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] { dict set cells [[$iterm getInst] getName] [$iterm getInst] }
    }
    return $cells
}

# Cells that are new or resized since the snapshot, those that overlap
# one, and those that abut a tie cell may move, unless they are clock
# cells. All others are locked. With the 20 um reach of the repair stage
# before, 61 changed cells moved 373 and took 648 nets into the reroute;
# each net routed again can come out detoured, so as few as possible are.
proc legalize {} {
    global before_cell clock_cell
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach_x 0
    set reach_y 0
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
        set free 0
        if {![dict exists $clock_cell $name]} {
            set box [$inst getBBox]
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

# The router can stop on a pin without an access point (DRT-1231), also on
# a net that was not touched. The error gives only its code, so the pin is
# read from the stage's output, that net's wire is taken up too, and the
# route is run again. Without a pin, every signal net is routed again.
proc route_detailed {label} {
    global build_dir
    set block [ord::get_db_block]
    set route_options [list -output_drc $build_dir/reports/slew_drc.rpt -verbose 1]
    file delete $build_dir/reports/slew_drc.rpt
    set log_file $build_dir/logs/8_slew.out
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

# A net is routed again when its pins changed or one of its cells is new,
# resized or moved.
proc reroute {label} {
    global before_cell before_net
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
    set clocks 0
    foreach {name net} [array get dirty] {
        if {[$net getSigType] eq "CLOCK"} { incr clocks }
        destroy_wire $net
    }
    puts "$label: $cells cells new, resized or moved, [array size dirty] nets to route, $clocks of them clock nets"
    global build_dir
    set report $build_dir/reports/slew_congestion.rpt
    file delete $report
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    set overflow 0
    if {[file exists $report]} {
        set channel [open $report r]
        set overflow [regexp -all {overflow:} [read $channel]]
        close $channel
    }
    puts "$label: $overflow gcells over capacity after the global route"
    if {[array size dirty] == 0} return
    route_detailed $label
}

# The incremental global route counts the detailed routes of every other
# net as used capacity. The routing stage's adjustments (30% of met1, 25%
# of met2 and 10% above held back for the detailed router) come on top of
# those real wires, so that crowded regions read as full and a changed net
# was sent round them: the first trial of this stage turned 91 pins over
# the limit into 212, on nets of 40 um drawn 190 um wide. Here no capacity
# is held back, and the gcell grid has the routing stage's origin, so that
# a bank row's data edge does not cut a gcell.
proc start_change {} {
    global gcell_origin
    snapshot
    remove_fillers
    foreach layer {met1 met2 met3 met4} { set_global_routing_layer_adjustment $layer 0.0 }
    global_route -start_incremental -allow_congestion -grid_origin $gcell_origin
}

set gcell 6.9
set lower_tops [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match u_bank_* [$inst getName]] ? [[$inst getBBox] yMax] : [continue]}}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lower_top [expr {[tcl::mathfunc::min {*}$lower_tops] / double($dbu)}]
set gcell_origin [list 0 [expr {round(fmod($lower_top - 0.8, $gcell) * $dbu)}]]

# ===========================================================================
# Repair
# ===========================================================================
set clock_cell [clock_cells]
puts "slew: [dict size $clock_cell] clock cells kept in place"

start_change
repair_design -slew_margin $margin -cap_margin $margin
legalize
reroute slew

# Diodes on nets that the new routes bring over the antenna ratio, as in
# the diode stage, with up to three rounds.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -allow_congestion
    route_detailed diodes
}

# ===========================================================================
# Result
# ===========================================================================
file delete $build_dir/reports/slew_antennas.rpt
check_antennas -report_file $build_dir/reports/slew_antennas.rpt
set left 0
if {[file exists $build_dir/reports/slew_antennas.rpt]} {
    set channel [open $build_dir/reports/slew_antennas.rpt r]
    set left [regexp -all {\(VIOLATED\)} [read $channel]]
    close $channel
}
set drc 0
if {[file exists $build_dir/reports/slew_drc.rpt]} {
    set channel [open $build_dir/reports/slew_drc.rpt r]
    set drc [regexp -all {violation type} [read $channel]]
    close $channel
}
puts "slew: $left antenna rule violations, $drc router violations left"

save_stage $odb_out
