# ===========================================================================
# eco.tcl : repair round on the routed database
# ===========================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

# A round has two sessions. The first extracts its input: an extraction
# drops the router's patches, and a router started in the same session
# then stops on non-orthogonal wires (DRT-1010). The second reads that
# extraction, repairs one mode, routes again only the nets whose pins
# changed, and adds diodes where the new routes break the antenna rule.
#
#   ECO_STEP  extract | repair | check (counts only)
#   ECO_IN    database read by the step
#   ECO_OUT   database written by the repair step
#   MODE      func | shift
foreach name {ECO_STEP ECO_IN} {
    if {![info exists ::env($name)]} { error "eco: $name is not set" }
}
set step   $::env(ECO_STEP)
set odb_in $::env(ECO_IN)
set mode   [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
switch $mode {
    func    { set sdc $func_sdc }
    shift   { set sdc $shift_sdc }
    default { error "MODE must be func or shift, not $mode" }
}
set spef(ss) $build_dir/8_eco_ss.spef
set spef(ff) $build_dir/8_eco_ff.spef

set ::clock_tree_built 1

# ===========================================================================
# Extraction
# ===========================================================================
# Slow corner with the maximum and fast with the minimum interconnect. The
# technology LEF gives the cuts no resistance, so they take the kit's
# values per cut.
if {$step eq "extract"} {
    load_stage $odb_in
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    define_process_corner -ext_model_index 0 X
    foreach {scene rules} {ss max ff min} {
        file delete $spef($scene)
        extract_parasitics -ext_model_file $rcx_rules.$rules.calibre
        write_spef $spef($scene)
        if {![file exists $spef($scene)]} { error "eco: extraction wrote no parasitics for $scene" }
    }
    puts "eco: extracted $odb_in"
    exit
}
if {$step ni {repair check}} { error "eco: ECO_STEP must be extract, repair or check, not $step" }
if {$step eq "repair" && ![info exists ::env(ECO_OUT)]} { error "eco: ECO_OUT is not set" }
set odb_out [expr {$step eq "repair" ? $::env(ECO_OUT) : ""}]

# ===========================================================================
# State before the repair
# ===========================================================================
read_views
read_db $odb_in
read_sdc $sdc
set_layer_estimates
foreach scene {ss ff} {
    if {![file exists $spef($scene)] || [file mtime $spef($scene)] < [file mtime $odb_in]} {
        error "eco: no extraction of $odb_in at $spef($scene)"
    }
    read_spef -corner $scene $spef($scene)
}
source $project_dir/flow/timing_report.tcl
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc limit_violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The timing report prints instance names without the escapes that the
# database keeps before the brackets of a register's name, while a macro's
# bus pin is stored as printed.
proc db_iterm {name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
    set split [string last / $name]
    if {$split < 0} { return "NULL" }
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} { return "NULL" }
    return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# Pins over their slew or capacitance limit, as a count on nets that are
# not clock nets and a count on clock nets. Clock nets are cut by the step
# below, never by the resizer, so only the first calls for a repair of the
# design.
proc limit_violations_by_kind {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set block [ord::get_db_block]
    set count 0
    set clock_count 0
    set seen {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set iterm [db_iterm $name]
        if {$iterm eq "NULL"} {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: violating pin $name is not in the database" }
            set net [$bterm getNet]
        } else {
            set net [$iterm getNet]
        }
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            incr clock_count
            continue
        }
        incr count
    }
    if {[regexp -all {\(VIOLATED\)} $text] > 0 && [dict size $seen] == 0} {
        error "eco: violation lines of report_check_types not parsed"
    }
    return [list $count $clock_count]
}

proc worst_slack {path_delay scene} {
    set path [lindex [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
    return [expr {$path eq "" ? "none" : [format %.3f [sta::time_sta_ui [$path slack]]]}]
}

proc status {label} {
    lassign [limit_violations] slew_over cap_over
    lassign [limit_violations_by_kind] signal_over clock_pins_over
    puts [format "eco %s: %d pins over the slew limit, %d over the capacitance limit, %d of them on signal nets,\
        %d on clock nets, setup ss %s, hold ss %s ff %s" \
        $label $slew_over $cap_over $signal_over $clock_pins_over \
        [worst_slack max ss] [worst_slack min ss] [worst_slack min ff]]
    return [list $slew_over $cap_over $signal_over]
}

proc below {slack limit} { return [expr {$slack ne "none" && $slack < $limit}] }

timing_report $build_dir/reports/eco_${mode}_[expr {$step eq "check" ? "after" : "before"}]
lassign [status "$mode before"] slew_over cap_over signal_over
if {$step eq "check"} { exit }

# A round that leaves more signal pins over their limits than its input
# had is undone: in run S5 the second round resized one cell for two SRAM
# clock pins, and the incremental global route sent its net round a
# crowded region (48.6 fF against 26.6). ECO_PREVIOUS_SIGNAL is the count
# on the input of the step before this one.
if {[info exists ::env(ECO_PREVIOUS_SIGNAL)] && $::env(ECO_PREVIOUS_SIGNAL) ne ""} {
    set previous $::env(ECO_PREVIOUS_SIGNAL)
    if {![string is integer -strict $previous]} { error "eco: ECO_PREVIOUS_SIGNAL is '$previous', not a count" }
    if {$signal_over > $previous} {
        puts "eco $mode: $signal_over signal pins over their limits against $previous before the last repair, which is undone"
        exit
    }
}

set setup_short [below [worst_slack max ss] 0.05]
set hold_short  [expr {[below [worst_slack min ss] 0.05] || [below [worst_slack min ff] 0.05]}]
set clock_over  [expr {$slew_over + $cap_over > $signal_over}]
# Antenna rule violations that the routing stage's repair left: in run S9
# two nets kept one, and the sign-off antenna check failed on them.
set antenna_input [check_antennas]
puts "eco $mode before: $antenna_input nets over an antenna ratio"
if {$signal_over == 0 && !$clock_over && !$setup_short && !$hold_short && $antenna_input == 0} {
    file copy -force $odb_in $odb_out
    puts "eco $mode: nothing to repair, database passed on unchanged"
    exit
}

# ===========================================================================
# Snapshot
# ===========================================================================
# Placement of every cell and the shape of every pin, so that a net is
# routed again only where one of its pins changed.
proc pin_key {iterm} {
    set box [$iterm getBBox]
    return [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc net_shape {net} {
    return [lsort [lmap iterm [$net getITerms] {pin_key $iterm}]]
}

array set before_cell {}
foreach inst [$block getInsts] {
    set before_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set before_net {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { set before_net([$net getName]) [net_shape $net] }
}

# ===========================================================================
# Incremental global route
# ===========================================================================
# The incremental global route counts the detailed routes of every other
# net as used capacity, so the routing stage's adjustments on top of them
# read crowded regions as full and sent changed nets round them (run L1).
# No capacity is held back here, and the gcell grid takes the routing
# stage's origin.
set gcell 6.9
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lower_tops [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] && [string match u_bank_* [$inst getName]] ? [[$inst getBBox] yMax] : [continue]}}]
set lower_top [expr {[tcl::mathfunc::min {*}$lower_tops] / double($dbu)}]
set gcell_origin [list 0 [expr {round(fmod($lower_top - 0.8, $gcell) * $dbu)}]]

remove_fillers
foreach layer {met1 met2 met3 met4} { set_global_routing_layer_adjustment $layer 0.0 }
global_route -start_incremental -allow_congestion -grid_origin $gcell_origin

# ===========================================================================
# Slow clock nets
# ===========================================================================
# The resizer leaves clock nets alone. One over the slew limit on the
# extraction is cut at the widest gap between its sinks along its longer
# side, and the far group, diodes included, gets a second driver of its
# driver's kind. In run S5 the bank A SRAM clock net, one
# clkbuf_16 over 700 um to four macros with 57 diodes, read 0.79 ns at ss.
proc pin_item {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $iterm $x $y]
}

proc centre {items} {
    set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
    return [list $x $y]
}

set clock_splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set worst 0.0
    set items {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend items [pin_item $iterm]
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    if {$worst <= 0.75 || [llength $items] < 2} continue
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {__clk(inv|buf)_\d+$} [[$driver getMaster] getName]]} {
        puts "eco $mode: clock net [$net getName] over the slew limit has no clock cell to double"
        continue
    }
    lassign [pin_item [$driver findITerm A]] input x0 y0
    set by_x [lsort -integer -index 1 $items]
    set by_y [lsort -integer -index 2 $items]
    if {[lindex $by_x end 1] - [lindex $by_x 0 1] >= [lindex $by_y end 2] - [lindex $by_y 0 2]} {
        lassign [list 1 $by_x] index sorted
    } else {
        lassign [list 2 $by_y] index sorted
    }
    set gap -1
    set cut 1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set step [expr {[lindex $sorted $i $index] - [lindex $sorted $i-1 $index]}]
        if {$step > $gap} { set gap $step; set cut $i }
    }
    set near [lrange $sorted 0 $cut-1]
    set far  [lrange $sorted $cut end]
    lassign [centre $near] xn yn
    lassign [centre $far] xf yf
    if {hypot($xn - $x0, $yn - $y0) > hypot($xf - $x0, $yf - $y0)} {
        lassign [list $far $near] near far
        lassign [list $xn $yn] xf yf
    }
    # The twin sits halfway to the far sinks. At their centre, in run S11,
    # the clock gate's 1.1 mm wire to it read 1.24 ns of slew.
    set name [$driver getName]_far
    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    $twin setLocation [expr {round(($x0 + $xf) / 2)}] [expr {round(($y0 + $yf) / 2)}]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    foreach iterm [$twin getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $twin_net }
    }
    foreach item $far {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $twin_net
    }
    puts [format "eco %s: clock net %s at %.3f ns, %d of %d sinks moved to %s" \
        $mode [$net getName] $worst [llength $far] [llength $items] $name]
    incr clock_splits
}
if {$clock_splits} { global_connect }

# ===========================================================================
# Repair
# ===========================================================================
# Each repair runs only where its own class misses, so that no cell is
# touched for nothing. No repeaters for long wires here: in run X1 they
# came in as clkbuf_1, sized on wires that the round had not routed yet,
# and a 435 um half of a split net read 5.6 ns extracted. The routing stage
# places them.
if {$mode eq "func" && $signal_over > 0} {
    repair_design -slew_margin 10 -cap_margin 10
}
if {$setup_short} {
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -repair_tns 100 -max_utilization 80
}
if {$hold_short} {
    repair_timing -hold -hold_margin 0.05 -max_utilization 80
}

# ===========================================================================
# Legalization
# ===========================================================================
# Only new and resized cells, and cells that overlap one, may move. Clock
# cells never do, so that no clock net is routed again for a neighbour.
set clock_cell {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] { dict set clock_cell [[$iterm getInst] getName] 1 }
}

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before_cell($name)] || [lindex $before_cell($name) 0] ne [[$inst getMaster] getName]} {
        lappend changed [$inst getBBox]
    }
}
# The routing stage's antenna diodes ignore the padding beside conb_1 (in
# run S11 a diode sat between two tie cells), so a placed cell inside that
# padding is legalized with the changed cells.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach tie [$block getInsts] {
    if {[[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set box [$tie getBBox]
    set left  [expr {[$box xMin] - $site_width}]
    set right [expr {[$box xMax] + $site_width}]
    if {![dict exists $row_cells [$box yMin]]} continue
    foreach cell [dict get $row_cells [$box yMin]] {
        lassign $cell x_min x_max inst
        if {$inst eq $tie || $x_max <= $left || $x_min >= $right} continue
        lappend changed [$inst getBBox]
        puts "eco $mode: [$inst getName] inside the padding of [$tie getName], legalized"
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
        foreach other $changed {
            if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax]
                    && [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
                set free 1
                break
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

# ===========================================================================
# Changed nets
# ===========================================================================
set cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![info exists before_cell($name)] || $before_cell($name) ne $now} { incr cells }
}
set dirty {}
set clocks 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[info exists before_net($name)] && $before_net($name) eq [net_shape $net]} continue
    lappend dirty $net
    if {[$net getSigType] eq "CLOCK"} { incr clocks }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco $mode: $cells cells new, resized or moved, [llength $dirty] nets to route, $clocks of them clock nets"

set report $build_dir/reports/eco_${mode}_congestion.rpt
file delete $report
global_route -end_incremental -allow_congestion -congestion_report_file $report

# ===========================================================================
# Detailed route
# ===========================================================================
# The router can stop on a pin without an access point (DRT-1231), also on
# a net that was not touched. The error gives only its code, so the pin is
# read from the stage's output and that net is routed again too.
proc route_detailed {label} {
    global build_dir mode
    set block [ord::get_db_block]
    set route_options [list -output_drc $build_dir/reports/eco_${mode}_drc.rpt -verbose 1]
    file delete $build_dir/reports/eco_${mode}_drc.rpt
    set log_file $build_dir/logs/8_eco_$mode.out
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
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
            error "$label: detailed_route stopped ($message) without a pin to route again"
        }
        puts "$label: detailed_route stopped ($message) at [lindex $pins end], its net is routed again"
        odb::dbWire_destroy [[$iterm getNet] getWire]
    }
}

if {[llength $dirty]} { route_detailed "eco $mode" }

# repair_antennas ignores the padding beside conb_1, and in trial E1 three
# new diodes abutted a tie cell. Only the new diodes are legalized, before
# they are routed.
proc legalize_diodes {known} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $known [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
}

for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    set known {}
    foreach inst [$block getInsts] { dict set known [$inst getName] 1 }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -allow_congestion
    legalize_diodes $known
    route_detailed "eco $mode diodes"
}

# ===========================================================================
# Result
# ===========================================================================
set report $build_dir/reports/eco_${mode}_antennas.rpt
file delete $report
check_antennas -report_file $report
set antennas 0
if {[file exists $report]} {
    set channel [open $report r]
    set antennas [regexp -all {\(VIOLATED\)} [read $channel]]
    close $channel
}
set drc 0
if {[file exists $build_dir/reports/eco_${mode}_drc.rpt]} {
    set channel [open $build_dir/reports/eco_${mode}_drc.rpt r]
    set drc [regexp -all {violation type} [read $channel]]
    close $channel
}
puts "eco $mode: $antennas antenna rule violations, $drc router violations left"

save_stage $odb_out
