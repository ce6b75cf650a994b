# ===========================================================================
# scan_shift.tcl : netlist and traced scan chains of a database
# ===========================================================================

# usage: SCAN_DB=build/flow/5_place.odb SCAN_WORK=build/checks/scan_shift \
#        openroad -exit scripts/scan_shift.tcl

set scan_db   $::env(SCAN_DB)
set scan_work $::env(SCAN_WORK)

read_db $scan_db
set block [ord::get_db_block]
if {$block eq "NULL"} { error "$scan_db holds no block" }

# ===========================================================================
# Netlist
# ===========================================================================
# Taps, fill and decaps have supply pins only and no model to simulate.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    set signal 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical $master }
}
write_verilog -remove_cells $physical $scan_work/netlist.v
puts "netlist: $scan_work/netlist.v, left out [join $physical {, }]"

# ===========================================================================
# Chain trace
# ===========================================================================
# A chain runs from scan_in[i] through SCD and Q of each flop to
# scan_out[i], across port buffers, repair buffers and inverters. Every net
# on the way must reach exactly one next SCD or the chain's own scan_out.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc next_stage {net chain} {
    set found {}
    set frontier [list [list $net 0]]
    for {set depth 0} {[llength $frontier]} {incr depth} {
        if {$depth > 64} { error "chain $chain: more than 64 repeaters after [$net getName]" }
        set next {}
        foreach entry $frontier {
            lassign $entry net inverted
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found [list port $bterm $inverted] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend found [list flop $inst $inverted]
                } elseif {[regexp {__(clk)?inv_} $master]} {
                    lappend next [list [output_net $inst] [expr {!$inverted}]]
                } elseif {[regexp {__(clk)?buf_|__dlygate|__dlymetal|__clkdlybuf} $master]} {
                    lappend next [list [output_net $inst] $inverted]
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Edge on which a flop takes its bit: its clock pin's sense and the count
# of inverters up to the root clock mux, through the tree's buffers and
# inverters, the delay cells and the clock gates.
proc clock_edge {inst} {
    set iterm [$inst findITerm CLK]
    set inversions 0
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK_N]
        set inversions 1
    }
    if {$iterm eq "NULL"} { error "[$inst getName] has no clock pin" }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { error "[$inst getName]: clock ends unconnected" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "[$inst getName]: clock net [$net getName] has no driver" }
        set cell   [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {__mux2} $master]} {
            return [expr {$inversions % 2 ? "fall" : "rise"}]
        } elseif {[regexp {dlclkp} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?inv_} $master]} {
            set net [[$cell findITerm A] getNet]
            incr inversions
        } elseif {[regexp {__(clk)?buf_|__dlygate|__dlymetal|__clkdlybuf} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            error "[$inst getName]: clock passes $master [$cell getName], which the trace does not know"
        }
    }
    error "[$inst getName]: clock root not found within 64 cells"
}

set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[regexp {^scan_in\[\d+\]$} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
if {[llength $chain_ports] == 0} { error "no scan_in port" }

array set on_chain {}
set report [open $scan_work/chains.txt w]
# A step from a rising-edge to a falling-edge flop passes its bit within
# the same scan_clk period, so each such step shortens the chain's shift by
# one cycle.
puts $report "# chain length inverted cycles first last"
for {set chain 0} {$chain < [llength $chain_ports]} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL"} { error "no port scan_in\[$chain\]" }
    set net [$bterm getNet]
    set length 0
    set inverted 0
    set first ""
    set last ""
    set cycles 0
    set previous_edge ""
    while {1} {
        set found [next_stage $net $chain]
        if {[llength $found] != 1} {
            error "chain $chain forks or breaks after [expr {$last eq {} ? "scan_in\[$chain\]" : $last}]:\
                [llength $found] next stages"
        }
        lassign [lindex $found 0] kind object parity
        set inverted [expr {$inverted ^ $parity}]
        if {$kind eq "port"} break

        set name [$object getName]
        if {[info exists on_chain($name)]} { error "$name is on chain $on_chain($name) and on chain $chain" }
        set on_chain($name) $chain
        if {$first eq ""} { set first $name }
        set last $name
        incr length
        set edge [clock_edge $object]
        if {!($previous_edge eq "rise" && $edge eq "fall")} { incr cycles }
        set previous_edge $edge
        set q [$object findITerm Q]
        if {$q eq "NULL"} { error "$name has no Q pin" }
        set net [$q getNet]
    }
    puts $report "$chain $length $inverted $cycles $first $last"
    puts [format "chain %d: %5d flops, inverted %d, %d shift cycles, from %s to %s" \
        $chain $length $inverted $cycles $first $last]
}
close $report

# Every scan flop must sit on a chain.
set scan_flops [lmap inst [$block getInsts] {expr {[$inst findITerm SCD] ne "NULL" ? [$inst getName] : [continue]}}]
set off_chain [lmap name $scan_flops {expr {[info exists on_chain($name)] ? [continue] : $name}}]
if {[llength $off_chain]} {
    error "[llength $off_chain] of [llength $scan_flops] scan flops on no chain, first [lindex $off_chain 0]"
}
puts "trace: [llength $scan_flops] scan flops, all on [llength $chain_ports] chains"
