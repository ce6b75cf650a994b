# ===========================================================================
# place.tcl : placement, scan stitching and design repair
# ===========================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

load_stage $build_dir/4_scan.odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# conb_1 abutting some cells breaks npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ===========================================================================
# Port buffers
# ===========================================================================
# buffer_ports skips inputs under case analysis, so the two scan controls
# get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_mode scan_en} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [[[$block findBTerm $port] getNet] getName] \
        -buffer_name ${port}_input -net_name ${port}_buffered
}

# ===========================================================================
# Cells held at their pins
# ===========================================================================
# The capture flops of each fe_data lane sit within 50 um of the lane's pin,
# and each clock mux beside its clock pin. They are found from the ports:
# the flops that the lane's input buffer drives, the mux that the clock
# port drives.
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

proc pin_centre {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Moves a cell to a row next to a point inside the core and holds it there
# for global placement.
proc hold_near {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set site_width [expr {round(0.46 * $::dbu)}]
    set row_height [expr {round(2.72 * $::dbu)}]
    set x [expr {max($x, [$core xMin] + 2 * $site_width)}]
    set x [expr {min($x, [$core xMax] - [[$inst getMaster] getWidth] - 2 * $site_width)}]
    set y [expr {max($y, [$core yMin])}]
    set y [expr {min($y, [$core yMax] - $row_height)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set held {}
set capture_flops {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[string match {fe_data*} [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
    set port_net [[$block findBTerm $port] getNet]
    set buffer   [[lindex [loads_of $port_net] 0] getInst]
    lassign [pin_centre $port] x y
    hold_near $buffer [expr {$x + [dbu 5]}] $y
    lappend held $buffer
    set offset 0
    foreach iterm [loads_of [[$buffer findITerm X] getNet]] {
        set flop [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "D"} { error "$port reaches [$flop getName] at a pin other than D" }
        hold_near $flop [expr {$x + [dbu 15]}] [expr {$y + $offset}]
        set offset [expr {$offset + [dbu 2.72]}]
        lappend held $flop
        lappend capture_flops [$flop getName]
    }
}
if {[llength $capture_flops] != 8} { error "found [llength $capture_flops] capture flops, not 8" }
puts "capture flops: $capture_flops"

foreach {port mux} {core_clk u_core_clk_mux/u_cell fe_clk u_fe_clk_mux/u_cell} {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} { error "clock mux $mux not found" }
    lassign [pin_centre $port] x y
    hold_near $inst $x $y
    lappend held $inst
}

# Unit clock gates stand at the heads of their branches, in a row below the
# core_clk root, so that no tree level sits between the root and a gate.
lassign [pin_centre core_clk] root_x root_y
set gates [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match *dlclkp* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]]
set gate_x [expr {$root_x - [llength $gates] * [dbu 6]}]
foreach name $gates {
    set inst [$block findInst $name]
    hold_near $inst $gate_x [expr {$root_y - [dbu 12]}]
    set gate_x [expr {$gate_x + [dbu 12]}]
    lappend held $inst
}
puts "clock gates at the root: [llength $gates]"

# ===========================================================================
# Global placement
# ===========================================================================
# A density near the final one keeps the logic in a compact block around the
# core_clk pin and the bank channels, which the 3.0 ns tree needs. The east
# and north-east are left to the grid and fill.
set place_density 0.62

global_placement -density $place_density -pad_left 1 -pad_right 1

# ===========================================================================
# Scan chains
# ===========================================================================
# Chain 0 holds the fe_clk registers, falling-edge flops first. Chains 1 to
# 7 split the core_clk registers into equal runs of a serpentine order over
# the placement, falling-edge flops first. A chain whose head would be a
# falling-edge flop starts on a rising-edge one instead (see the chain
# heads below).
# Root mux of a clock pin and the number of inversions on the way, through
# clock gates, buffers and the inverters that synthesis puts ahead of
# falling-edge flops without a reset.
proc clock_root {iterm} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        switch -glob [$inst getName] {
            u_core_clk_mux/* { return [list core $inversions] }
            u_fe_clk_mux/*   { return [list fe $inversions] }
        }
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match *buf* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {__(clk)?inv_} $master]} {
            set net [[$inst findITerm A] getNet]
            incr inversions
        } else {
            return ""
        }
    }
    return ""
}

set band_height [dbu 50]
proc serpentine {a b} {
    set row_a [expr {[lindex $a 2] / $::band_height}]
    set row_b [expr {[lindex $b 2] / $::band_height}]
    if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
    set sign [expr {$row_a % 2 ? -1 : 1}]
    return [expr {$sign * ([lindex $a 1] - [lindex $b 1])}]
}

set domains(fe,fall) {}
set domains(fe,rise) {}
set domains(core,fall) {}
set domains(core,rise) {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    set traced [clock_root $clock_pin]
    if {$traced eq ""} { error "[$inst getName]: clock does not trace to a root mux" }
    lassign $traced root inversions
    set edge [expr {($falling + $inversions) % 2 ? "fall" : "rise"}]
    lassign [$inst getLocation] x y
    lappend domains($root,$edge) [list $inst $x $y]
}
foreach key [array names domains] {
    set domains($key) [lmap entry [lsort -command serpentine $domains($key)] {lindex $entry 0}]
}

set chains [list [concat $domains(fe,fall) $domains(fe,rise)]]
set core_flops [concat $domains(core,fall) $domains(core,rise)]
set core_chains 7
set core_count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $core_count / $core_chains}]
    set last  [expr {($chain + 1) * $core_count / $core_chains - 1}]
    lappend chains [lrange $core_flops $first $last]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Chain tails
# scan_out is a functional output too, so a chain that ends on a flop
# without an asynchronous reset leaves it unknown after reset. The last
# flop with a reset on the same edge, never a synchronizer's first stage,
# is moved to the end.
foreach inst [concat $domains(fe,fall) $domains(core,fall)] { set falling_flop($inst) 1 }
proc resettable_tail {inst} {
    if {[string match */stage1* [$inst getName]]} { return 0 }
    return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}

set chain_index 0
foreach chain $chains {
    if {[llength $chain] < 2} { error "scan chain $chain_index has [llength $chain] flops" }
    set tail_edge [info exists falling_flop([lindex $chain end])]
    set tail -1
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {[info exists falling_flop($inst)] == $tail_edge && [resettable_tail $inst]} {
            set tail $index
            break
        }
    }
    if {$tail < 0} { error "scan chain $chain_index has no flop with a reset to end on" }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

    # Chain heads
    # The tester drives scan_in against the rising edge of scan_clk, so a
    # falling-edge head has half a period from its port. In run S5 the path
    # from scan_in[0] on the south edge to the falling-edge capture flops at
    # the west edge missed setup in shift mode by 0.398 ns at ss, through 2.7
    # ns of repeated wire. The rising-edge flop nearest to the port leads
    # such a chain instead, which gives that wire a whole period; the tail
    # stays last. The step from it to the first falling-edge flop takes the
    # bit within the same period, so the chain shifts in one cycle fewer
    # than it has flops.
    if {[info exists falling_flop([lindex $chain 0])]} {
        set box [[$block findBTerm scan_in\[$chain_index\]] getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set head -1
        set nearest 0
        for {set index 0} {$index < [llength $chain] - 1} {incr index} {
            set inst [lindex $chain $index]
            if {[info exists falling_flop($inst)]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
            if {$head < 0 || $distance < $nearest} { lassign [list $index $distance] head nearest }
        }
        if {$head < 0} { error "scan chain $chain_index has no rising-edge flop to lead it" }
        set chain [concat [list [lindex $chain $head]] [lreplace $chain $head $head]]
    }

    # Port buffers stand between the ports and the chain where present.
    set net [[$block findBTerm scan_in\[$chain_index\]] getNet]
    set loads [loads_of $net]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match *buf* [[$buffer getMaster] getName]]} {
            set net [[$buffer findITerm X] getNet]
        }
    }
    foreach flop $chain {
        [$flop findITerm SCD] connect $net
        set net [net_of [$flop findITerm Q] [$flop getName]_scan_q]
    }

    # scan_out is tied low in the RTL until the chain takes it over.
    set out_net [[$block findBTerm scan_out\[$chain_index\]] getNet]
    set driver  [[$out_net getFirstOutput] getInst]
    if {[string match *buf* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
    } else {
        set input [$block findBTerm scan_out\[$chain_index\]]
    }
    $input disconnect
    $input connect $net
    puts [format "scan chain %d: %5d flops, from %s to %s" $chain_index [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr chain_index
}

# ===========================================================================
# Legalization
# ===========================================================================
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

foreach inst $held { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $held { $inst setPlacementStatus FIRM }

# ===========================================================================
# Design repair
# ===========================================================================
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
foreach inst $held { $inst setPlacementStatus PLACED }
detailed_placement
foreach inst $held { $inst setPlacementStatus FIRM }
check_placement -verbose

# ===========================================================================
# Reports
# ===========================================================================
save_stage $build_dir/5_place.odb

estimate_parasitics -placement
source $project_dir/flow/timing_report.tcl
timing_report $build_dir/reports/place
