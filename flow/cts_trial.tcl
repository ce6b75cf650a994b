# ===========================================================================
# cts_trial.tcl : scripted core_clk trunk and trial clock trees
# ===========================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

load_stage $build_dir/5_place.odb
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set buffer_master   [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set inverter_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set leaf_inverter_master [$db findMaster sky130_fd_sc_hd__clkinv_8]
set trunk_cells {}

# A clock cell at a point, driving a new clock net. Detailed placement
# legalizes it later.
proc clock_cell {name master x y input_net} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    lappend ::trunk_cells $inst
    return $net
}

proc clock_buffer {name x y input_net} {
    return [clock_cell $name $::buffer_master $x $y $input_net]
}

proc move_loads {from_net to_net {keep {}}} {
    foreach iterm [$from_net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $keep} continue
        $iterm disconnect
        $iterm connect $to_net
    }
}

# ===========================================================================
# Roots
# ===========================================================================
# Each clock mux drives only cells beside it: the mux is weak, and a long
# wire behind it cost 1 ns at ss. The core_clk mux drives one clkbuf_16
# beside it, which drives the roots and the unit clock gates: in run S11
# the mux drove them itself (0.098 pF), took 0.63 ns at ss and gave the
# gates 0.45 ns of input slew. The logic root is a clkbuf_16 too, whose
# input is a fifth of a clkinv_16's. The trunk root stays a clkinv_16,
# because a buffer there costs the trunk a stage to keep its inversions
# even.
set core_mux [$block findInst u_core_clk_mux/u_cell]
set fe_mux   [$block findInst u_fe_clk_mux/u_cell]
lassign [$core_mux getLocation] mux_x mux_y
set mux_x [um $mux_x]
set mux_y [um $mux_y]

set mux_net   [[$core_mux findITerm X] getNet]
set core_root [clock_buffer core_clk_root $mux_x [expr {$mux_y - 6}] $mux_net]
move_loads $mux_net $core_root $trunk_cells
set logic_net  [clock_buffer core_clk_logic_root [expr {$mux_x + 12}] [expr {$mux_y - 3}] $core_root]
set trunk_net  [clock_cell core_clk_trunk_root $inverter_master [expr {$mux_x - 12}] [expr {$mux_y - 3}] $core_root]
move_loads $core_root $logic_net $trunk_cells

# The unit clock gates stand beside the mux and hang on it directly. Each
# drives its branch through a clkinv_16 beside it: the gate is weak, and the
# wire to its unit is long.
set gated_nets {}
foreach iterm [$logic_net getITerms] {
    set gate [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match *dlclkp* [[$gate getMaster] getName]]} continue
    $iterm disconnect
    $iterm connect $core_root
    set gclk [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] gate_x gate_y
    set branch [clock_cell [string map {/ _ \\ {} [ _ ] _ . _} [$gate getName]]_branch $inverter_master \
        [um $gate_x] [expr {[um $gate_y] - 3}] $gclk]
    move_loads $gclk $branch $trunk_cells
    lappend gated_nets $branch
}

# The eight fe_data capture flops stay on the fe_clk mux, apart from the
# tree (see the capture branch below). They are found from the ports, as
# placement holds them. Synthesis clocks the falling-edge ones through an
# inverter on the mux output, which stays with them.
lassign [$fe_mux getLocation] fe_x fe_y
set fe_root [[$fe_mux findITerm X] getNet]

set capture_data  {}
set capture_clock {}
set capture_rise  {}
set capture_fall  {}
# In the order of the port names: sorting the database handles themselves
# gave an order that changed from run to run with their addresses, and with
# it the capture buffers' names and the routes (runs S8 and S9).
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {
        expr {[string match {fe_data*} [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
    set bterm [$block findBTerm $port]
    set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} { error "[$bterm getName] has [llength $loads] loads, not its input buffer alone" }
    set data_net [[[lindex $loads 0] getInst] findITerm X]
    if {$data_net eq "NULL"} { error "[$bterm getName] is not buffered" }
    set data_net [$data_net getNet]
    lappend capture_data $data_net
    foreach iterm [$data_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set flop [$iterm getInst]
        set clock_pin [$flop findITerm CLK]
        set clock_net [$clock_pin getNet]
        if {$clock_net eq $fe_root} {
            lappend capture_rise $flop
            lappend capture_clock $clock_pin
            continue
        }
        set inverter [[$clock_net getFirstOutput] getInst]
        if {![regexp {__(clk)?inv_} [[$inverter getMaster] getName]] || [[$inverter findITerm A] getNet] ne $fe_root} {
            error "[$flop getName] is clocked neither by the fe_clk mux nor by an inverter on it"
        }
        lappend capture_fall $flop
        if {[$inverter findITerm A] ni $capture_clock} { lappend capture_clock [$inverter findITerm A] }
    }
}
if {[llength $capture_rise] + [llength $capture_fall] != 8} {
    error "found [llength $capture_rise] rising and [llength $capture_fall] falling capture flops, not 8"
}

# The capture inverter drives nothing else, and synthesis made it an
# inv_1 at the far end of the flops: it becomes a clkinv_2 beside the mux.
foreach pin $capture_clock {
    set inverter [$pin getInst]
    if {[$inverter findITerm CLK] ne "NULL"} continue
    foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $capture_fall} {
            error "capture inverter [$inverter getName] also drives [[$iterm getInst] getName]"
        }
    }
    $inverter swapMaster [$db findMaster sky130_fd_sc_hd__clkinv_2]
    $inverter setLocation [expr {$fe_x + [dbu 6]}] $fe_y
    $inverter setPlacementStatus PLACED
}

set fe_net [clock_buffer fe_clk_root [expr {[um $fe_x] + 12}] [um $fe_y] $fe_root]
move_loads $fe_root $fe_net [concat $trunk_cells [lmap pin $capture_clock {$pin getInst}]]

# ===========================================================================
# Trunk to the bank quads
# ===========================================================================
# The trunk runs straight down from the root through the middle gap between
# the quads to the height of the data channels, then west and east along
# the channels to each quad's tap, where its four SRAM clock pins hang. The
# tap stands at the centre of those four pins, half-way between the quad's
# two columns, so that the four wires from it are equal. It is built from
# clkinv_16 stages at most trunk_pitch apart, an even number to each tap
# counting the root beside the mux: at ss such a stage drives 600 um in
# 0.22 ns, where a clkbuf_16 takes 0.41 ns.
set trunk_pitch 600.0

proc quad_of {bank} {
    set boxes [lmap inst [get_cells -hierarchical u_bank_${bank}*/u_macro] {
        [$::block findInst [get_full_name $inst]] getBBox}]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {um [$box xMin]}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {um [$box xMax]}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {um [$box yMin]}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {um [$box yMax]}]]
    return [list $x0 $y0 $x1 $y1]
}

# Centre of a quad's four SRAM clock pins
proc tap_of {bank} {
    set xs {}
    set ys {}
    foreach inst [get_cells -hierarchical u_bank_${bank}*/u_macro] {
        set box [[[$::block findInst [get_full_name $inst]] findITerm clk0] getBBox]
        lappend xs [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        lappend ys [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    }
    if {[llength $xs] != 4} { error "bank $bank has [llength $xs] SRAM clock pins, not 4" }
    return [list [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / 4.0}] \
                 [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / 4.0}]]
}

proc run_steps {x0 y0 x1 y1} {
    return [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::trunk_pitch)))}]
}

# Inverters along a straight run, the last one at its end
proc run {prefix steps x0 y0 x1 y1 input_net} {
    set net $input_net
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set net [clock_cell ${prefix}_$step $::inverter_master $x $y $net]
    }
    return $net
}

set quad_a [quad_of a]
set quad_b [quad_of b]
lassign [tap_of a] tap_ax tap_ay
lassign [tap_of b] tap_bx tap_by
set gap_y [expr {($tap_ay + $tap_by) / 2.0}]

set down_steps [run_steps $mux_x $mux_y $mux_x $gap_y]
set a_steps    [run_steps $mux_x $gap_y $tap_ax $gap_y]
set b_steps    [run_steps $mux_x $gap_y $tap_bx $gap_y]
# The trunk root beside the mux is the first inversion.
if {($down_steps + $a_steps) % 2 == 0} { incr a_steps }
if {($down_steps + $b_steps) % 2 == 0} { incr b_steps }

set split_net [run core_clk_trunk  $down_steps $mux_x $mux_y $mux_x $gap_y $trunk_net]
set tap_a_net [run core_clk_bank_a $a_steps    $mux_x $gap_y $tap_ax $gap_y $split_net]
set tap_b_net [run core_clk_bank_b $b_steps    $mux_x $gap_y $tap_bx $gap_y $split_net]

# The SRAM clock pins of a quad hang on its tap directly. Ungated registers
# placed between the macros (bank capture and input registers) get a tree
# of their own, whose top drivers hang on the same tap.
set quad_register_nets {}
foreach {bank quad tap_net} [list a $quad_a $tap_a_net b $quad_b $tap_b_net] {
    lassign $quad x0 y0 x1 y1
    set register_net [odb::dbNet_create $block core_clk_bank_${bank}_registers]
    $register_net setSigType CLOCK
    set srams 0
    set registers 0
    foreach iterm [$logic_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        set inside [expr {[um $x] >= $x0 && [um $x] <= $x1 && [um $y] >= $y0 && [um $y] <= $y1}]
        if {[string match u_bank_${bank}*/u_macro [$inst getName]]} {
            $iterm disconnect
            $iterm connect $tap_net
            incr srams
        } elseif {$inside && [$inst findITerm SCD] ne "NULL"} {
            $iterm disconnect
            $iterm connect $register_net
            incr registers
        }
    }
    if {$srams != 4} { error "bank $bank tap reaches $srams SRAM clock pins, not 4" }
    puts "bank $bank tap: $srams SRAM clock pins, $registers registers"
    lappend quad_register_nets $register_net $tap_net
}

# The channel table stands near the root and takes a root buffer of its
# own beside the mux.
set table_clock [[$block findInst u_table/u_macro] findITerm clk0]
set table_net   [clock_buffer core_clk_table_root [expr {$mux_x + 24}] [expr {$mux_y - 8}] $core_root]
$table_clock disconnect
$table_clock connect $table_net
global_connect

# ===========================================================================
# Trees below the roots and taps
# ===========================================================================
# The stock builder's binary H-tree put four to five loaded stages of
# 0.5 ns below each root at ss. Each core_clk net below a root, tap or gate
# is built here instead: sinks are split by recursive bisection into leaf
# groups of at most 36 pins within 160 um (half perimeter), each driven by
# one cell at its centre, and the drivers are grouped the same way, at most
# 6 within 500 um to a driver, until the root drives no more than 6. Every level inverts
# (clkinv_8 at the leaves, clkinv_16 above), as the trunk does, except that
# the leaves take clkbuf_16 where the count of inversions must stay even.
set leaf_size     36
set leaf_span     160.0
set branch_fanout 6
set branch_span   500.0

# Items are {object x y}; groups are lists of items.
proc bisect {items size span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && $width + $height <= $span} { return [list $items] }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $size $span] [bisect [lrange $sorted $half end] $size $span]]
}

proc centre {group} {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    return [list $x $y]
}

proc pin_item {iterm} {
    set box [$iterm getBBox]
    return [list $iterm [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Builds the tree below a net. inverted is 1 when an odd number of
# inversions lies above the net already.
proc build_tree {net prefix inverted} {
    set items [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [pin_item $iterm] : [continue]}}]
    if {[llength $items] == 0} { return 0 }

    # Level count first, so that the inverting levels can be chosen
    set groups [bisect $items $::leaf_size $::leaf_span]
    set levels 1
    while {[llength $groups] > $::branch_fanout} {
        set groups [bisect [lmap group $groups {list {} {*}[centre $group]}] $::branch_fanout $::branch_span]
        incr levels
    }
    set inverting $levels
    if {($inverting + $inverted) % 2} { incr inverting -1 }

    set groups [bisect $items $::leaf_size $::leaf_span]
    for {set level 0} {$level < $levels} {incr level} {
        if {$level < $levels - $inverting} {
            set master $::buffer_master
        } elseif {$level == 0} {
            set master $::leaf_inverter_master
        } else {
            set master $::inverter_master
        }
        set drivers {}
        set index 0
        foreach group $groups {
            lassign [centre $group] x y
            set driven [clock_cell ${prefix}_l${level}_$index $master $x $y $net]
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $driven
            }
            lappend drivers [pin_item [[lindex $::trunk_cells end] findITerm A]]
            incr index
        }
        set groups [bisect $drivers $::branch_fanout $::branch_span]
    }
    return [list $levels $inverting]
}

lassign [build_tree $logic_net core_clk_logic 0] levels inverting
puts "tree below the logic root: $levels levels, $inverting inverting"

# Each top driver of the logic tree takes a clkbuf_16 of its own beside
# the logic root. The root alone drove about 5 mm of wire to six of them,
# which cost 0.8 ns at ss and left the ungated registers 0.2 ns apart.
set top_drivers [lmap iterm [$logic_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set index 0
foreach iterm $top_drivers {
    set top_net [clock_buffer core_clk_logic_top_$index [expr {$mux_x + 18 + 6 * $index}] [expr {$mux_y - 6}] $logic_net]
    $iterm disconnect
    $iterm connect $top_net
    incr index
}
puts "logic tree tops: [llength $top_drivers]"
# The quad's registers hang on the trunk stage ahead of the tap, through
# inverting leaves. On the tap itself they needed a clkbuf_16 leaf and came
# 0.26 ns after the SRAMs, the latest sinks of the block.
foreach {register_net tap_net} $quad_register_nets {
    set ahead_net [[[[$tap_net getFirstOutput] getInst] findITerm A] getNet]
    lassign [build_tree $register_net [$register_net getName] 1] levels inverting
    puts "tree below [$ahead_net getName]: $levels levels, $inverting inverting"
    move_loads $register_net $ahead_net
    odb::dbNet_destroy $register_net
}
foreach net $gated_nets {
    lassign [build_tree $net [string map {_net {}} [$net getName]] 1] levels inverting
    puts "tree below [$net getName]: $levels levels, $inverting inverting"
}

# Each top driver of a gated tree takes a clkbuf_16 of its own beside the
# branch cell, as those of the logic tree do beside the logic root. In run
# S11 lane 3's branch cell drove about 2 mm of wire to its six top drivers
# (0.615 pF): 0.56 ns in the branch cell and 0.57 ns in the slow-edged
# stage after it at ss, which made lane 3 the latest group that all others
# were delayed to, and its extracted net read 0.766 ns of slew.
foreach net $gated_nets {
    set branch [[$net getFirstOutput] getInst]
    lassign [$branch getLocation] branch_x branch_y
    set tops [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set index 0
    foreach iterm $tops {
        set top_net [clock_buffer [$branch getName]_top_$index \
            [um $branch_x] [expr {[um $branch_y] - 3 * ($index + 1)}] $net]
        $iterm disconnect
        $iterm connect $top_net
        incr index
    }
    puts "tops below [$net getName]: [llength $tops]"
}
global_connect

# fe_clk keeps the stock builder, which meets its skew target alone. Roots
# and trunk are fixed first, or the builder moves each root to the middle
# of its sinks.
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
clock_tree_synthesis \
    -clk_nets [$fe_net getName] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -repair_clock_nets

detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }

# Port budgets follow the tree: the constraints are read again with the
# clocks propagated, so each port delay counts from the mean arrival.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# ===========================================================================
# Leaf margin
# ===========================================================================
# Register clock pins must stay under 150 ps at tt. On the routed layouts
# of runs S3 and S4 a leaf's worst pin read 0.64 to 0.71 times its
# placement estimate at ss, so a leaf over 0.18 ns here would aim past
# 130 ps. Such a leaf gets a clkinv_16, or, where it has one already or
# is a buffer, a second driver of the same kind for the far half of its
# sinks.
set leaf_slew_limit 0.18

proc register_sinks {net} {
    return [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] ne "NULL" ? $iterm : [continue]}}]
}

proc worst_slew {iterms} {
    set worst 0.0
    foreach iterm $iterms {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

for {set pass 1} {$pass <= 3} {incr pass} {
    set upsized 0
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks [register_sinks $net]
        if {[llength $sinks] == 0 || [worst_slew $sinks] <= $leaf_slew_limit} continue
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {__clk(inv|buf)_\d+$} [[$driver getMaster] getName]]} continue
        if {[[$driver getMaster] getName] eq "sky130_fd_sc_hd__clkinv_8"} {
            $driver swapMaster $inverter_master
            $driver setPlacementStatus PLACED
            incr upsized
            continue
        }
        set items [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [pin_item $iterm] : [continue]}}]
        if {[llength $items] < 2} continue
        lassign [bisect $items [expr {[llength $items] - 1}] 1e9] near far
        lassign [pin_item [$driver findITerm A]] input x y
        if {hypot([lindex [centre $near] 0] - $x, [lindex [centre $near] 1] - $y)
                > hypot([lindex [centre $far] 0] - $x, [lindex [centre $far] 1] - $y)} {
            lassign [list $far $near] near far
        }
        lassign [centre $far] x y
        set twin [clock_cell [$driver getName]_far$pass [$driver getMaster] $x $y [[$driver findITerm A] getNet]]
        foreach item $far {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $twin
        }
        incr split
    }
    puts "leaf margin pass $pass: $upsized leaf inverters upsized, $split leaves split"
    if {$upsized + $split == 0} break
    global_connect
    detailed_placement
    foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
    estimate_parasitics -placement
}

# ===========================================================================
# Balance
# ===========================================================================
# Each group of sinks has one point where whole clkbuf_16 stages can be
# inserted: each gated unit between its gate and branch cell, the ungated
# registers ahead of the logic root, the SRAMs ahead of their clock pins.
# Groups earlier than the latest are delayed to meet it at ss.
report_worst_slack -max
proc mean_rise_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} { error "no clock arrival on [llength $pins] pins" }
    return [expr {$sum / $count}]
}

proc sink_pins {net} { return [lmap name [clock_sinks $net] {get_pins $name}] }

# Register clock pins below a net, through the tree's buffers
proc clock_sinks {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {__clk(buf|inv)_(8|16)$} [[$inst getMaster] getName]]} {
                    set output [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
                    if {$output ne "NULL"} { lappend next $output }
                } elseif {[$inst findITerm SCD] ne "NULL"} {
                    lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        set frontier $next
    }
    return $found
}

# A clkbuf_16 inserted ahead of some loads of one net, at their centre. In
# run S5 the stage stood beside the first of a quad's four SRAM clock pins
# and drove 700 um of wire to the far pair, which read 0.799 ns of slew at
# ss and made banks A2 and A3 the latest sinks (3.103 ns); at the centre it
# stands where the quad's tap does, with four equal wires.
proc delay_stage {name loads} {
    set net [[lindex $loads 0] getNet]
    set x 0
    set y 0
    foreach load $loads {
        set box [$load getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set delayed [odb::dbNet_create $::block ${name}_net]
    $delayed setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed
    }
    set inst [odb::dbInst_create $::block $::buffer_master $name]
    $inst setLocation [expr {$x - round(10 * $::dbu)}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $delayed
    lappend ::trunk_cells $inst
}

# The registers between each quad's macros hang on its tap and cannot be
# delayed there, so they only set the target.
proc reference_pins {bank} {
    set tap [[[$::block findInst u_bank_${bank}0/u_macro] findITerm clk0] getNet]
    while {[set driver [[$tap getFirstOutput] getInst]] ne "" && [string match *delay* [$driver getName]]} {
        set tap [[$driver findITerm A] getNet]
    }
    return [lmap name [clock_sinks $tap] {get_pins $name}]
}

set references {}
set quad_pins {}
foreach bank {a b} {
    set pins [reference_pins $bank]
    if {[llength $pins]} { lappend references [mean_rise_arrival $pins] }
    set quad_pins [concat $quad_pins $pins]
}

# Groups as name, sink pins and the loads ahead of which a delay goes
set groups {}
set gated_pins {}
foreach net $gated_nets {
    set branch [[$net getFirstOutput] getInst]
    set pins [sink_pins $net]
    set gated_pins [concat $gated_pins $pins]
    lappend groups [list [$branch getName] $pins [list [$branch findITerm A]]]
}
set ungated_pins [lmap pin [all_registers -clock core_clk -clock_pins] {
    expr {[string match *u_macro* [get_full_name $pin]] || $pin in $gated_pins || $pin in $quad_pins ? [continue] : $pin}}]
lappend groups [list ungated $ungated_pins [list [[$block findInst core_clk_logic_root] findITerm A]]]
foreach {group pattern} {bank_a u_bank_a* bank_b u_bank_b* table u_table} {
    set pins [get_pins $pattern/u_macro/clk0]
    set loads [lmap pin $pins {[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm clk0}]
    lappend groups [list $group $pins $loads]
}

# Stage delays run from 0.2 to 0.4 ns with the load, so the groups are
# measured again after each round. A group takes a stage only when it is
# at least 0.8 of one early: rounding to the nearest stage overshot the
# target by up to 0.2 ns and pushed the latest sinks past 3.0 ns.
set stage_delay 0.25
for {set round 1} {$round <= 4} {incr round} {
    set means {}
    foreach group $groups { lappend means [mean_rise_arrival [lindex $group 1]] }
    set target [tcl::mathfunc::max {*}[concat $references $means]]
    set inserted 0
    foreach group $groups mean $means {
        lassign $group name pins loads
        set stages [expr {$round < 4 ? max(0, int(($target - $mean) / $stage_delay + 0.2)) : 0}]
        puts [format "balance round %d: %-40s mean %.3f ns, target %.3f ns, %d stages" $round $name $mean $target $stages]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            delay_stage [string map {/ _ \\ {} [ _ ] _ . _} $name]_delay_${round}_$stage $loads
            incr inserted
        }
    }
    if {$inserted == 0} break
    global_connect
    detailed_placement
    foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
    estimate_parasitics -placement
    report_worst_slack -max
}
# SRAM column drivers
# A quad's four SRAM clock pins stand in two columns 700 um apart. One
# clkbuf_16 drove all four, and the antenna repair put 44 to 46 diodes on
# the long wires: the far pins read 0.64 ns at the global-route estimate
# and 0.799 ns extracted at ss (run S5), wherever the stage stood. The last
# balance stage ahead of a quad is therefore doubled: each copy stands
# between the two pins of one column and drives those alone.
foreach bank {a b} {
    set items {}
    foreach inst [$block getInsts] {
        if {![string match u_bank_${bank}?/u_macro [$inst getName]]} continue
        set iterm [$inst findITerm clk0]
        lassign [$iterm getAvgXY] found x y
        lappend items [list $iterm $x $y]
    }
    set net [[lindex $items 0 0] getNet]
    set driver [[$net getFirstOutput] getInst]
    set others [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk0" ? $iterm : [continue]}}]
    if {[llength $items] < 2 || ![string match *_delay_* [$driver getName]] || [llength $others]} {
        puts "column drivers: bank $bank keeps [$driver getName], which is no balance stage of its own"
        continue
    }
    set sorted [lsort -integer -index 1 $items]
    set gap -1
    set cut 1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set step [expr {[lindex $sorted $i 1] - [lindex $sorted $i-1 1]}]
        if {$step > $gap} { lassign [list $step $i] gap cut }
    }
    set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_column]
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    set twin_net [odb::dbNet_create $block [$twin getName]_net]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    foreach item [lrange $sorted $cut end] {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $twin_net
    }
    foreach cell [list $driver $twin] column [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $column {lindex $item 1}]] / [llength $column]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $column {lindex $item 2}]] / [llength $column]}]
        $cell setPlacementStatus PLACED
        $cell setLocation [expr {$x - round(10 * $dbu)}] $y
    }
    lappend trunk_cells $twin
    puts "column drivers: bank $bank, [$driver getName] and [$twin getName] drive [expr {$cut}] and\
        [expr {[llength $sorted] - $cut}] SRAM clock pins"
}
global_connect
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
estimate_parasitics -placement

# Leaf groups whose registers come a stage or more early (short wires, few
# sinks) get a clkbuf_16 ahead of their driver, which narrows the spread
# inside a tree. A second pass catches the leaves of two or three sinks,
# which stayed 0.35 ns early after one stage.
set leaf_drivers [lmap inst $trunk_cells {
    expr {[string match *_l0_* [$inst getName]] && ![string match *_delay* [$inst getName]] ? $inst : [continue]}}]
for {set pass 1} {$pass <= 2} {incr pass} {
    set delayed 0
    foreach inst $leaf_drivers {
        set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        set pins [sink_pins [$output getNet]]
        if {[llength $pins] == 0 || [mean_rise_arrival $pins] >= $target - $stage_delay} continue
        delay_stage [$inst getName]_delay_$pass [list [$inst findITerm A]]
        incr delayed
    }
    puts "balance pass $pass: $delayed of [llength $leaf_drivers] leaf groups delayed by one stage"
    if {$delayed == 0} break
    global_connect
    detailed_placement
    foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
    estimate_parasitics -placement
}

# ===========================================================================
# fe_data capture branch
# ===========================================================================
# The capture clock and each lane's data pass the same cells in the same
# count, so that data minus clock tracks across corners: the clock from
# the mux, the data from its port buffer, each through delay stages and a
# final clkbuf_4. The stages bring the capture flops to the fe_clk tree,
# which keeps its skew and the hold of the retiming flops as they were.
# The falling-edge flops come about 0.3 ns after the rising ones (the mux's
# slower falling edge and their inverter), so the rising ones aim at the
# tree's earliest sink and the falling ones land inside its spread. Aimed
# 0.3 ns below its latest sink instead, in run S11 they stood there at the
# placement estimate, but the extracted tree came 0.16 to 0.2 ns earlier
# while the capture branch, all cell delay, stayed: the falling ones read
# 2.70 ns against the tree's 2.16 to 2.43, 0.539 ns of skew at ss.
set capture_final [$db findMaster sky130_fd_sc_hd__clkbuf_4]
set capture_stage [$db findMaster sky130_fd_sc_hd__clkbuf_1]
set capture_stages 0

# A cell of a master ahead of the given loads of one net, at a point
proc insert_ahead {name master loads x y} {
    set net [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set ahead [odb::dbNet_create $::block ${name}_net]
    if {[$net getSigType] eq "CLOCK"} { $ahead setSigType CLOCK }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $ahead
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $ahead
    return $inst
}

proc input_of {inst} { return [list [$inst findITerm A]] }

# The final clkbuf_4 of each path, beside the flops it drives
proc capture_paths {} {
    set first [insert_ahead fe_clk_capture $::capture_final $::capture_clock \
        [expr {[um $::fe_x] + 6}] [expr {[um $::fe_y] + 3}]]
    set paths [list [list fe_clk_capture $first]]
    set lane 0
    foreach net $::capture_data {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        lassign [[lindex $loads 0] getInst] flop
        lassign [$flop getLocation] x y
        set name fe_data_capture_$lane
        lappend paths [list $name [insert_ahead $name $::capture_final $loads [expr {[um $x] + 4}] [um $y]]]
        incr lane
    }
    return $paths
}

proc capture_mean {} {
    set pins [lmap flop $::capture_rise {get_pins [$flop getName]/CLK}]
    return [mean_rise_arrival $pins]
}

# Rising-edge registers of the fe_clk tree, clocked by its buffers
proc fe_tree_pins {} {
    set pins {}
    foreach pin [all_registers -clock fe_clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getInst] in $::capture_rise || [$iterm getInst] in $::capture_fall} continue
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set driver [[[$iterm getNet] getFirstOutput] getInst]
        if {[string match *clkbuf* [[$driver getMaster] getName]]} { lappend pins $pin }
    }
    if {[llength $pins] == 0} { error "no fe_clk tree register found" }
    return $pins
}

set capture_paths [capture_paths]
foreach path $capture_paths { lappend trunk_cells [lindex $path 1] }
estimate_parasitics -placement
set tree_pins  [fe_tree_pins]
set tree_mean  [mean_rise_arrival $tree_pins]
set tree_times [lmap pin $tree_pins {get_property $pin arrival_max_rise}]
set tree_min   [tcl::mathfunc::min {*}$tree_times]
set tree_max   [tcl::mathfunc::max {*}$tree_times]
set capture_target $tree_min
set before         [capture_mean]

# One stage first, to measure it, then all but the last stage and fraction
# of one, then the rest on the step measured so far. The stages after the
# first come slower than it: in run S11 the first took 0.159 ns and the
# next nine 0.178 ns each, so that nine of them, all but the fraction,
# overshot the target by 0.11 ns, and no later round takes a stage out.
for {set round 1} {$round <= 3} {incr round} {
    set mean [capture_mean]
    if {$round == 1} {
        set stages [expr {$capture_target - $mean > 0.3 ? 1 : 0}]
    } else {
        set step [expr {$capture_stages > 0 ? ($mean - $before) / $capture_stages : 0.0}]
        set count [expr {$step > 0.05 ? ($capture_target - $mean) / $step : 0.0}]
        set stages [expr {max(0, int($round == 2 ? floor($count) - 1 : round($count)))}]
    }
    puts [format "capture round %d: clock %.3f ns, fe_clk tree %.3f to %.3f ns, target %.3f ns, %d stages" \
        $round $mean $tree_min $tree_max $capture_target $stages]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        incr capture_stages
        foreach path $capture_paths {
            lassign $path name final
            lassign [$final getLocation] x y
            set inst [insert_ahead ${name}_delay_$capture_stages $capture_stage [input_of $final] \
                [expr {[um $x] + 4 * $capture_stages}] [um $y]]
            lappend trunk_cells $inst
        }
    }
    global_connect
    detailed_placement
    foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
    estimate_parasitics -placement
}
puts [format "capture branch: %d delay stages, clock %.3f ns against a tree mean of %.3f ns at ss" \
    $capture_stages [capture_mean] $tree_mean]

# Later repair must not resize or buffer the matched cells, or the data and
# clock branches no longer track.
set matched 0
foreach inst [$block getInsts] {
    if {![string match fe_clk_capture* [$inst getName]] && ![string match fe_data_capture_* [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} { $net setDoNotTouch 1 }
    }
    incr matched
}
set expected [expr {([llength $capture_paths]) * ($capture_stages + 1)}]
if {$matched != $expected} { error "found $matched matched capture cells, not $expected" }
puts "capture branch: $matched cells and their output nets held against repair"

check_placement -verbose

save_stage $build_dir/6_cts_trial.odb

# ===========================================================================
# Reports
# ===========================================================================
report_clock_skew > $build_dir/reports/cts_trial_skew.rpt
source $project_dir/flow/timing_report.tcl
timing_report $build_dir/reports/cts_trial
