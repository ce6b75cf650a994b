# ===========================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ===========================================================================

# usage: CHECK_DB=build/flow/5_place.odb openroad -exit scripts/check_floorplan.tcl

source $::env(PROJECT_DIR)/flow/settings.tcl
source $project_dir/flow/pins.tcl

set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_place.odb"}]

set failures 0
proc result {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# A check that stops on an error fails; the others still run.
proc check {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result $name 0 "could not run: $message"
    }
}

read_views
read_db $check_db
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc ::tcl::mathfunc::um {value} { return [expr {$value / double($::dbu)}] }

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# ===========================================================================
# Outline and utilization
# ===========================================================================
check utilization {
    set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
    if {$property eq "NULL"} { error "the database has no synthesized cell area" }
    set macro_area 0.0
    foreach inst $macros {
        set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    set utilization [expr {100.0 * ([$property getValue] + $macro_area) / $core_area}]
    result utilization [expr {abs($utilization - 46.0) <= 0.5}] [format "starting utilization %.2f%% (46 +/- 0.5)" $utilization]
}

check aspect {
    set aspect [expr {$die_x1 / $die_y1}]
    result aspect [expr {abs($aspect - 1.2) <= 0.012}] [format "die %.2f x %.2f um, width:height %.3f" $die_x1 $die_y1 $aspect]
}

check outline {
    if {[file exists $project_dir/flow/outline.tcl]} {
        source $project_dir/flow/outline.tcl
        set same [expr {abs($die_width - $die_x1) < 0.01 && abs($die_height - $die_y1) < 0.01}]
        result outline $same "die matches flow/outline.tcl"
    } else {
        result outline 1 "outline not frozen yet, computed from the netlist"
    }
}

# ===========================================================================
# Macros
# ===========================================================================
proc pin_box {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $name" }
    set box [$iterm getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Side of the macro that a pin lies on
proc pin_side {inst name} {
    lassign [pin_box $inst $name] x0 y0 x1 y1
    set box [$inst getBBox]
    set distances [list \
        west  [expr {$x0 - [um [$box xMin]]}] \
        east  [expr {[um [$box xMax]] - $x1}] \
        south [expr {$y0 - [um [$box yMin]]}] \
        north [expr {[um [$box yMax]] - $y1}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $best_distance} {
            set best $side
            set best_distance $distance
        }
    }
    return $best
}

check macro_count {
    set names [lsort [lmap inst $macros {$inst getName}]]
    set expected [lsort {u_bank_a0/u_macro u_bank_a1/u_macro u_bank_a2/u_macro u_bank_a3/u_macro
        u_bank_b0/u_macro u_bank_b1/u_macro u_bank_b2/u_macro u_bank_b3/u_macro u_table/u_macro}]
    result macro_count [expr {$names eq $expected}] "[llength $macros] macros: $names"
}

check macro_grid {
    set off {}
    foreach inst $macros {
        lassign [$inst getLocation] x y
        set site_steps [expr {(um($x) - $core_x0) / 0.46}]
        set row_steps  [expr {(um($y) - $core_y0) / 2.72}]
        if {abs($site_steps - round($site_steps)) > 1e-6 || abs($row_steps - round($row_steps)) > 1e-6} {
            lappend off [$inst getName]
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend off "[$inst getName] not fixed" }
    }
    result macro_grid [expr {[llength $off] == 0}] "macros on the site and row grid and fixed [join $off {, }]"
}

check macro_legal {
    set problems {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "[$inst getName] outside the core"
        }
        foreach other $macros {
            if {[$other getName] <= [$inst getName]} { continue }
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                lappend problems "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    result macro_legal [expr {[llength $problems] == 0}] "macros inside the core, none overlapping [join $problems {, }]"
}

# ===========================================================================
# Supplies
# ===========================================================================
# Every supply pin of every instance, macros included, is on VDD or VSS.
check supplies {
    set open {}
    set counted 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} { continue }
            incr counted
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$counted == 0} { error "no supply pins found" }
    result supplies [expr {[llength $open] == 0}] "$counted supply pins on VDD and VSS, [llength $open] not [lrange $open 0 4]"
}

# Each bank is a 2 x 2 quad of unturned macros whose data edges face a
# horizontal data channel between the rows. Bank A is mirrored in y, so that
# the control pins of both quads face the middle of the die.
array set wanted_orient {a,lower R180 a,upper MY b,lower MX b,upper R0}
array set control_side  {a east b west}
foreach bank {a b} {
    check bank_$bank {
        set quad [lmap inst $macros {expr {[string match u_bank_${bank}* [$inst getName]] ? $inst : [continue]}}]
        if {[llength $quad] != 4} { error "bank $bank has [llength $quad] macros" }
        set xs [lsort -real -unique [lmap inst $quad {um [[$inst getBBox] xMin]}]]
        set ys [lsort -real -unique [lmap inst $quad {um [[$inst getBBox] yMin]}]]
        if {[llength $xs] != 2 || [llength $ys] != 2} { error "bank $bank is not a 2 x 2 quad" }
        set problems {}
        foreach inst $quad {
            set box [$inst getBBox]
            set row [expr {um([$box yMin]) == [lindex $ys 0] ? "lower" : "upper"}]
            set wanted $wanted_orient($bank,$row)
            if {[$inst getOrient] ne $wanted} { lappend problems "[$inst getName] [$inst getOrient], not $wanted" }
            set data_side [expr {$row eq "lower" ? "north" : "south"}]
            if {[pin_side $inst dout0\[0\]] ne $data_side} {
                lappend problems "[$inst getName] ([$inst getOrient]) data pins face [pin_side $inst dout0\[0\]]"
            }
            if {[pin_side $inst clk0] ne $control_side($bank)} {
                lappend problems "[$inst getName] ([$inst getOrient]) control pins face [pin_side $inst clk0]"
            }
        }
        set lower_top [expr {[lindex $ys 0] + 416.54}]
        set channel [expr {[lindex $ys 1] - $lower_top}]
        set column_gap [expr {[lindex $xs 1] - [lindex $xs 0] - 683.1}]
        if {abs($channel - 122.0) > 5.0} { lappend problems [format "data channel %.1f um" $channel] }
        if {$column_gap < 12.0 || $column_gap > 20.0} { lappend problems [format "column gap %.1f um" $column_gap] }
        if {[lindex $ys 0] - $core_y0 > 0.01} { lappend problems "not on the south core edge" }
        if {$bank eq "a" && [lindex $xs 0] - $core_x0 > 0.01} { lappend problems "not at the west core edge" }
        if {$bank eq "b" && $core_x1 - ([lindex $xs 1] + 683.1) > 0.01} { lappend problems "not at the east core edge" }
        result bank_$bank [expr {[llength $problems] == 0}] \
            [format "data channel %.2f um, column gap %.2f um %s" $channel $column_gap [join $problems {, }]]
    }
}

check table {
    set table [$block findInst u_table/u_macro]
    if {$table eq "NULL"} { error "no u_table/u_macro" }
    set box [$table getBBox]
    set problems {}
    if {[pin_side $table dout0\[0\]] ne "south"} { lappend problems "data pins face [pin_side $table dout0\[0\]]" }
    if {$core_y1 - [um [$box yMax]] > 3.0} { lappend problems "not at the north edge" }
    result table [expr {[llength $problems] == 0}] "[$table getOrient] at the north edge [join $problems {, }]"
}

# ===========================================================================
# Halos, keep-outs and edge margins
# ===========================================================================
check halo {
    set halo 10.0
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[um [$box xMax]] > [um [$keep xMin]] - $halo + 0.01 && [um [$box xMin]] < [um [$keep xMax]] + $halo - 0.01 &&
                [um [$box yMax]] > [um [$keep yMin]] - $halo + 0.01 && [um [$box yMin]] < [um [$keep yMax]] + $halo - 0.01} {
                lappend intruders [$inst getName]
            }
        }
    }
    result halo [expr {[llength $intruders] == 0}] "no cell within 10 um of a macro [lrange $intruders 0 4]"
}

# No row may reach into a macro's halo: the narrow gaps between the columns
# of a quad keep none, and cells there would have no tap.
check keep_outs {
    set halo 10.0
    set intruding {}
    set rows 0
    foreach row [$block getRows] {
        incr rows
        set box [$row getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[um [$box xMax]] > [um [$keep xMin]] - $halo + 0.01 && [um [$box xMin]] < [um [$keep xMax]] + $halo - 0.01 &&
                [um [$box yMax]] > [um [$keep yMin]] - $halo + 0.01 && [um [$box yMin]] < [um [$keep yMax]] + $halo - 0.01} {
                lappend intruding [$row getName]
            }
        }
    }
    if {$rows == 0} { error "the database has no rows" }
    result keep_outs [expr {[llength $intruding] == 0}] "$rows rows, [llength $intruding] within 10 um of a macro [lrange $intruding 0 4]"
}

# Port 1 of every SRAM is tied off, and its pins need routing room where
# they face the die edge.
check tie_margin {
    set worst 1e9
    set where ""
    foreach inst $macros {
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![regexp {^(clk1|csb1|addr1\[\d+\])$} $name]} continue
            set box [$iterm getBBox]
            set margin [tcl::mathfunc::min [um [$box xMin]] [um [$box yMin]] \
                [expr {$die_x1 - [um [$box xMax]]}] [expr {$die_y1 - [um [$box yMax]]}]]
            if {$margin < $worst} {
                set worst $margin
                set where "[$inst getName]/$name"
            }
        }
    }
    result tie_margin [expr {$worst >= 10.0}] [format "closest tie pin %.2f um from the die edge (%s)" $worst $where]
}

# ===========================================================================
# Pins
# ===========================================================================
check pin_sides {
    set problems {}
    set checked 0
    foreach {port edge layer position pitch} $pin_table {
        set bits [lmap bterm [$block getBTerms] {
            set name [$bterm getName]
            expr {$name eq $port || [string first "$port\[" $name] == 0 ? $bterm : [continue]}}]
        if {[llength $bits] == 0} { lappend problems "$port missing"; continue }
        foreach bterm $bits {
            set pin [lindex [$bterm getBPins] 0]
            if {$pin eq "NULL" || $pin eq ""} { lappend problems "[$bterm getName] unplaced"; continue }
            set box [lindex [$pin getBoxes] 0]
            set pin_layer [[$box getTechLayer] getName]
            set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
            set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
            set side [lindex [lsort -real -index 1 [list \
                [list west $x] [list east [expr {$die_x1 - $x}]] [list south $y] [list north [expr {$die_y1 - $y}]]]] 0 0]
            if {$side ne $edge}        { lappend problems "[$bterm getName] on $side" }
            if {$pin_layer ne $layer}  { lappend problems "[$bterm getName] on $pin_layer" }
            if {$pin_layer ni {met2 met3}} { lappend problems "[$bterm getName] off met2 and met3" }
            incr checked
        }
    }
    set signal_ports [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]
    set unlisted [expr {[llength $signal_ports] - $checked}]
    if {$unlisted != 0} { lappend problems "$unlisted ports outside the table" }
    result pin_sides [expr {[llength $problems] == 0}] "$checked ports on their edges [lrange $problems 0 5]"
}

check fe_band {
    set outside {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^(fe_clk|fe_rst_n|fe_data\[\d\])$} [$bterm getName]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set y [um [$box yMin]]
        if {$y < 1600.0 || $y > 2000.0} { lappend outside [$bterm getName] }
    }
    result fe_band [expr {[llength $outside] == 0}] "front-end pins between 1.6 and 2.0 mm up $outside"
}

# ===========================================================================
# Capture flops
# ===========================================================================
proc input_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

check capture_flops {
    set worst 0.0
    set count 0
    foreach bterm [$block getBTerms] {
        if {![string match fe_data* [$bterm getName]]} continue
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
        set frontier [list [$bterm getNet]]
        for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [input_loads $net] {
                    set inst [$iterm getInst]
                    if {[$inst findITerm SCD] ne "NULL"} {
                        if {[[$iterm getMTerm] getName] ne "D"} { error "[$bterm getName] reaches [$inst getName] off its D pin" }
                        set box [$inst getBBox]
                        set distance [expr {hypot(($px - ([$box xMin] + [$box xMax]) / 2.0), ($py - ([$box yMin] + [$box yMax]) / 2.0)) / $::dbu}]
                        set worst [expr {max($worst, $distance)}]
                        incr count
                    } elseif {[string match *buf* [[$inst getMaster] getName]]} {
                        lappend next [[$inst findITerm X] getNet]
                    }
                }
            }
            set frontier $next
        }
    }
    result capture_flops [expr {$count == 8 && $worst <= 50.0}] [format "%d capture flops, farthest %.1f um from its pin" $count $worst]
}

# ===========================================================================
# Routing layers
# ===========================================================================
check routing_layers {
    set high {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach shape [$wire getShapes] {
            if {[[$shape getTechLayer] getName] eq "met5"} { lappend high [$net getName]; break }
        }
    }
    set ok [expr {$signal_layers eq "met1-met4" && [llength $high] == 0}]
    result routing_layers $ok "signals on $signal_layers, clocks on $clock_layers, met5 signal nets: [llength $high]"
}

# ===========================================================================
# Scan
# ===========================================================================
check scan_flops {
    set plain {}
    set scan 0
    set enable [[$block findBTerm scan_en] getNet]
    set unenabled 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__e?df} $master]} { lappend plain [$inst getName] }
        if {[$inst findITerm SCD] ne "NULL"} {
            incr scan
            if {[[$inst findITerm SCE] getNet] eq "NULL"} { incr unenabled }
        }
    }
    result scan_flops [expr {[llength $plain] == 0 && $scan > 0 && $unenabled == 0}] \
        "$scan scan flops, [llength $plain] plain flops, $unenabled without scan enable"
}

# Chains are traced from each scan_in port through SCD and Q to scan_out,
# across port buffers and the repeaters that repair puts on long runs.
proc chain_next {net} {
    set ports {}
    set frontier [list $net]
    for {set depth 0} {$depth < 50 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
            }
            foreach iterm [input_loads $net] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop $inst] }
                if {[string match *buf* [[$inst getMaster] getName]]} { lappend next [[$inst findITerm X] getNet] }
            }
        }
        set frontier $next
    }
    return [list ports $ports]
}

check scan_chains {
    set lengths {}
    set problems {}
    set seen 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm scan_in\[$chain\]] getNet]
        set length 0
        set last ""
        set end ""
        while {1} {
            lassign [chain_next $net] kind object
            if {$kind eq "flop"} {
                incr length
                set last [$object getName]
                set net [[$object findITerm Q] getNet]
                if {$length > 100000} { error "chain $chain loops" }
            } else {
                set end $object
                break
            }
        }
        if {"scan_out\[$chain\]" ni $end} { lappend problems "chain $chain ends at '$end' after $length flops" }
        if {[string match */stage1* $last]} { lappend problems "chain $chain ends on $last" }
        lappend lengths $length
        incr seen $length
    }
    set core_lengths [lrange $lengths 1 end]
    set longest  [tcl::mathfunc::max {*}$core_lengths]
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    if {$shortest == 0 || ($longest - $shortest) > 0.1 * $shortest} { lappend problems "chains 1 to 7 unbalanced" }
    set scan 0
    foreach inst [$block getInsts] { if {[$inst findITerm SCD] ne "NULL"} { incr scan } }
    if {$seen != $scan} { lappend problems "$seen of $scan scan flops on chains" }
    result scan_chains [expr {[llength $problems] == 0}] "lengths $lengths [join $problems {, }]"
}

# ===========================================================================
# Verdict
# ===========================================================================
if {$failures} {
    puts "check_floorplan: $failures checks failed on $check_db"
    exit 1
}
puts "check_floorplan: all checks passed on $check_db"
