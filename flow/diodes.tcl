# ===========================================================================
# diodes.tcl : antenna diodes after the last repair
# ===========================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

# The slew repair of the antenna stage routes a few thousand nets again,
# and some of them break the ratio. Diodes go in as in the ECO round, with
# up to three rounds of detailed routing.
set ::clock_tree_built 1
load_stage $build_dir/8_antenna.odb
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc destroy_wire {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The router can stop on a pin without an access point (DRT-1231), also on
# a net that was not touched. The error gives only its code, so the pin is
# read from the stage's output, that net's wire is taken up too, and the
# route is run again. Without a pin, every signal net is routed again.
proc route_again {} {
    global build_dir
    set block [ord::get_db_block]
    set log_file $build_dir/logs/8_diodes.out
    file delete $build_dir/reports/diodes_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {detailed_route -output_drc $build_dir/reports/diodes_drc.rpt -verbose 1} message]} break
        if {$attempt >= 6} { error "diodes: detailed_route stopped $attempt times: $message" }
        set pins {}
        if {[file readable $log_file]} {
            set channel [open $log_file r]
            set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
            close $channel
        }
        set iterm [expr {[llength $pins] ? [$block findITerm [lindex $pins end]] : "NULL"}]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
            puts "diodes: detailed_route stopped ($message) at [lindex $pins end], its net is routed again"
            destroy_wire [$iterm getNet]
        } else {
            puts "diodes: detailed_route stopped ($message), routing every signal net again"
            foreach net [$block getNets] { destroy_wire $net }
        }
    }
}

# ===========================================================================
# Repair rounds
# ===========================================================================
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -allow_congestion
    route_again
}

file delete $build_dir/reports/diodes_antennas.rpt
check_antennas -report_file $build_dir/reports/diodes_antennas.rpt
set left 0
if {[file exists $build_dir/reports/diodes_antennas.rpt]} {
    set channel [open $build_dir/reports/diodes_antennas.rpt r]
    set left [regexp -all {\(VIOLATED\)} [read $channel]]
    close $channel
}
set violations 0
if {[file exists $build_dir/reports/diodes_drc.rpt]} {
    set channel [open $build_dir/reports/diodes_drc.rpt r]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
}
puts "diodes: $left antenna rule violations, $violations router violations left"

save_stage $build_dir/8_diodes.odb
