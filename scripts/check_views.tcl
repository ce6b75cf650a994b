# ===========================================================================
# check_views.tcl : one session of the hand-off view check
# ===========================================================================

# usage: CHECK_SESSION=netlist VIEWS_DIR=views SRAM_VIEWS=sram \
#        openroad -exit scripts/check_views.tcl
# Sessions: netlist, netlist_pg, lef, liberty and parasitics with
# CHECK_CORNER, sdc with CHECK_MODE.

set design       finial_cmv
set views_dir    $::env(VIEWS_DIR)
set sram_views   $::env(SRAM_VIEWS)
set session      $::env(CHECK_SESSION)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    return $::env($name)
}

proc verdict {item failures detail} {
    if {[llength $failures] == 0} {
        puts "check_views $item: PASS, $detail"
    } else {
        puts "check_views $item: FAIL, [join $failures {; }]"
    }
}

proc note {item subject text} {
    puts "check_views $item $subject: $text"
}

proc listed {names} {
    set names [lsort -dictionary $names]
    if {[llength $names] <= 6} { return [join $names {, }] }
    return "[join [lrange $names 0 5] {, }] and [expr {[llength $names] - 6}] more"
}

# Warnings and errors of the tool while the body runs, and any Tcl error.
proc messages_of {body} {
    utl::teeStringBegin
    set status [catch {uplevel 1 $body} result]
    set text [utl::teeStringEnd]
    set found [lsearch -all -inline -regexp [split $text \n] {^\[(WARNING|ERROR|CRITICAL)}]
    if {$status} { lappend found "error: $result" }
    return $found
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ===========================================================================
# Netlist
# ===========================================================================
# The kit's typical Liberty and the SRAM's own serve the link at every
# corner; only the cell names matter here.
proc link_netlist {netlist} {
    global platform_dir cell_libs sram_views sram_master design
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    read_lef $sram_views/$sram_master.lef
    read_liberty $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
    read_liberty $sram_views/${sram_master}_TT_1p8V_25C.lib
    if {![file readable $netlist]} { return [list "no netlist $netlist"] }
    return [messages_of {
        read_verilog $netlist
        link_design $design
    }]
}

# {name direction} of every port of the linked netlist, bit by bit.
proc netlist_ports {} {
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        dict set ports [$bterm getName] [$bterm getIoType]
    }
    return $ports
}

# Links the plain netlist, which names the ports that the other views must
# carry. A session whose netlist does not link fails its item at once.
proc reference_ports {item} {
    global views_dir design
    set messages [link_netlist $views_dir/$design.v]
    if {[llength $messages] > 0 || [ord::get_db_block] eq "NULL"} {
        verdict $item [list "netlist $views_dir/$design.v does not link: [lindex $messages 0]"] ""
        exit 1
    }
    return [netlist_ports]
}

if {$session in {netlist netlist_pg}} {
    set item     $session
    set netlist  [expr {$session eq "netlist" ? "$views_dir/$design.v" : "$views_dir/${design}_pg.v"}]
    set failures [link_netlist $netlist]
    set block    [ord::get_db_block]
    if {[llength $failures] > 0 || $block eq "NULL"} {
        verdict $item [linsert $failures 0 "$netlist does not link"] ""
        exit 1
    }

    set unlinked {}
    foreach cell [get_cells *] {
        if {[$cell liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $cell] }
    }
    if {[llength $unlinked] > 0} { lappend failures "[llength $unlinked] instances without a Liberty cell: [listed $unlinked]" }

    set physical {}
    set unpowered {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {__(fill|decap|tapvpwrvgnd)_} $master]} { lappend physical [$inst getName] }
        if {$session ne "netlist_pg"} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni {VDD VSS}} {
                lappend unpowered [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $physical] > 0} { lappend failures "[llength $physical] physical-only cells: [listed $physical]" }
    if {[llength $unpowered] > 0} { lappend failures "[llength $unpowered] supply pins off VDD and VSS: [listed $unpowered]" }

    set ports [netlist_ports]
    set supplies [lmap name {VDD VSS} {expr {[dict exists $ports $name] ? $name : [continue]}}]
    if {$session eq "netlist" && [llength $supplies] > 0} { lappend failures "supply ports [listed $supplies] in the netlist without supplies" }
    if {$session eq "netlist_pg" && [llength $supplies] != 2} { lappend failures "supply ports VDD and VSS missing, found [llength $supplies]" }

    verdict $item $failures "[llength [$block getInsts]] instances linked, [dict size $ports] ports"
}

# ===========================================================================
# Abstract
# ===========================================================================
if {$session eq "lef"} {
    set item  lef
    set ports [reference_ports $item]
    set lef   $views_dir/$design.lef
    if {![file readable $lef]} {
        verdict $item [list "no abstract $lef"] ""
        exit 1
    }
    set failures [messages_of { read_lef $lef }]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        verdict $item [linsert $failures 0 "no macro $design in $lef"] ""
        exit 1
    }
    if {[$master getType] ne "BLOCK"} { lappend failures "macro class [$master getType], not BLOCK" }
    set width  [$master getWidth]
    set height [$master getHeight]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]

    # Pins against the netlist's ports
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        dict set pins [$mterm getName] [$mterm getIoType]
    }
    set missing [lmap name [dict keys $ports] {expr {[dict exists $pins $name] ? [continue] : $name}}]
    set extra   [lmap name [dict keys $pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
    set turned  [lmap name [dict keys $pins] {
        expr {[dict exists $ports $name] && [dict get $ports $name] ne [dict get $pins $name] ? "$name [dict get $pins $name]" : [continue]}
    }]
    if {[llength $missing] > 0} { lappend failures "[llength $missing] ports without a pin: [listed $missing]" }
    if {[llength $extra] > 0}   { lappend failures "[llength $extra] pins without a port: [listed $extra]" }
    if {[llength $turned] > 0}  { lappend failures "[llength $turned] pins of another direction: [listed $turned]" }

    # Pins on the edges
    array set side {north {} south {} east {} west {}}
    set inside {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name  [$mterm getName]
        set edges {}
        set boxes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr boxes
                if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
                    lappend edges outside
                }
                if {[$box xMin] == 0}       { lappend edges west }
                if {[$box xMax] == $width}  { lappend edges east }
                if {[$box yMin] == 0}       { lappend edges south }
                if {[$box yMax] == $height} { lappend edges north }
            }
        }
        set edges [lsort -unique $edges]
        if {$boxes == 0 || [llength $edges] == 0 || "outside" in $edges} {
            lappend inside $name
        } else {
            lappend side([lindex $edges 0]) $name
        }
    }
    if {[llength $inside] > 0} { lappend failures "[llength $inside] pins off the edges: [listed $inside]" }
    foreach edge {north south east west} {
        note $item $edge "[llength $side($edge)] pins[expr {[llength $side($edge)] > 0 ? ", [listed $side($edge)]" : ""}]"
    }

    # Supply pins
    foreach {net use} {VDD POWER VSS GROUND} {
        set mterm [$master findMTerm $net]
        if {$mterm eq "NULL"} {
            lappend failures "no pin $net"
            continue
        }
        if {[$mterm getSigType] ne $use} { lappend failures "pin $net is [$mterm getSigType], not $use" }
        set layers {}
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
                incr shapes
            }
        }
        set layers [lsort -unique $layers]
        if {$layers ne "met5"} { lappend failures "pin $net on [expr {$layers eq "" ? "no layer" : $layers}], not met5 alone" }
        note $item $net "$use, $shapes shapes on [join $layers {, }]"
    }

    # Obstructions
    set layers {}
    foreach box [$master getObstructions] { lappend layers [[$box getTechLayer] getName] }
    set layers [lsort -unique $layers]
    if {$layers ne {met1 met2 met3 met4}} { lappend failures "obstructions on [expr {$layers eq "" ? "no layer" : $layers}], expected met1 to met4" }

    # Antenna areas
    set unannotated {}
    set pin ""
    set area 0
    foreach line [split [read_file $lef] \n] {
        if {[regexp {^\s*PIN (\S+)} $line -> pin]} { set area 0; set use "" }
        regexp {^\s*USE (\S+) ;} $line -> use
        if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA } $line]} { set area 1 }
        if {$pin ne "" && [string trim $line] eq "END $pin"} {
            if {$use eq "SIGNAL" && !$area} { lappend unannotated $pin }
            set pin ""
        }
    }
    if {[llength $unannotated] > 0} { lappend failures "[llength $unannotated] signal pins without antenna area: [listed $unannotated]" }

    verdict $item $failures "[dict size $pins] signal pins match the netlist, outline [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um"
}

# ===========================================================================
# Timing models
# ===========================================================================
# The functional mode times each port as constraints/func.sdc sets it up.
# An arc is clock:role:edge of the clock. Clock ports carry clock tree
# paths, and ports without arcs are scan_clk, which has no clock in this
# mode, and scan_en and scan_mode, held by case analysis. scan_in[0] feeds
# the rising-edge head of chain 0 (specification section 8). Each reset is
# released through synchronizers in both domains (specification section
# 5.3).
set port_timing {
    {^(core_clk|fe_clk)$}                                    clock
    {^(scan_clk|scan_en|scan_mode)$}                         {}
    {^(epoch|scan_in\[[1-7]\])$}                             {core_clk:setup:rise core_clk:hold:rise}
    {^scan_in\[0\]$}                                         {fe_clk:setup:rise fe_clk:hold:rise}
    {^fe_data\[[0-3]\]$}                                     {fe_clk:setup:rise fe_clk:hold:rise fe_clk:setup:fall fe_clk:hold:fall}
    {^(reg_req|reg_we|reg_addr\[\d+\]|reg_wdata\[\d+\])$}    {core_clk:setup:rise}
    {^(core_rst_n|fe_rst_n)$}                                {core_clk:setup:rise fe_clk:setup:rise}
    {^(irq|status_\w+|reg_ack|reg_rdata\[\d+\]|scan_out\[[1-7]\])$}  {core_clk:output:rise}
    {^scan_out\[0\]$}                                        {fe_clk:output:rise}
}

if {$session eq "liberty"} {
    set corner  [setting CHECK_CORNER]
    set item    liberty_$corner
    set ports   [reference_ports $item]
    set liberty $views_dir/${design}_$corner.lib
    if {![file readable $liberty]} {
        verdict $item [list "no timing model $liberty"] ""
        exit 1
    }
    set failures [messages_of { read_liberty $liberty }]
    set library  [sta::find_liberty ${design}_$corner]
    set cell     [expr {$library eq "NULL" ? "NULL" : [$library find_liberty_cell $design]}]
    if {$cell eq "NULL"} {
        verdict $item [linsert $failures 0 "no cell $design in library ${design}_$corner"] ""
        exit 1
    }

    # Ports against the netlist's
    set pins {}
    foreach pin [get_lib_pins ${design}_$corner/$design/*] {
        if {[$pin is_bus]} continue
        dict set pins [get_name $pin] [string toupper [get_property $pin direction]]
    }
    set missing [lmap name [dict keys $ports] {expr {[dict exists $pins $name] ? [continue] : $name}}]
    set extra   [lmap name [dict keys $pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
    set turned  [lmap name [dict keys $pins] {
        expr {[dict exists $ports $name] && [dict get $ports $name] ne [dict get $pins $name] ? "$name [dict get $pins $name]" : [continue]}
    }]
    if {[llength $missing] > 0} { lappend failures "[llength $missing] ports without a pin: [listed $missing]" }
    if {[llength $extra] > 0}   { lappend failures "[llength $extra] pins without a port: [listed $extra]" }
    if {[llength $turned] > 0}  { lappend failures "[llength $turned] pins of another direction: [listed $turned]" }
    foreach net {VDD VSS} {
        set port [$cell find_liberty_port $net]
        if {$port eq "NULL" || ![$port is_pwr_gnd]} { lappend failures "$net is no pg_pin" }
    }

    # Arcs of each port
    array set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set role [$arc_set role]
        switch -glob $role {
            "Reg Clk to Q"      { set role output }
            "* clock tree path" { set role clock }
        }
        foreach arc [$arc_set timing_arcs] {
            set clock [expr {$from eq "NULL" ? "" : [$from name]}]
            lappend arcs([[$arc_set to] name]) $clock:$role:[$arc from_edge_name]
        }
    }

    set timed 0
    set unexpected {}
    foreach name [dict keys $ports] {
        set found [expr {[info exists arcs($name)] ? [lsort -unique $arcs($name)] : {}}]
        set expected none
        foreach {pattern required} $port_timing {
            if {[regexp $pattern $name]} {
                set expected $required
                break
            }
        }
        if {$expected eq "none"} {
            lappend unexpected "$name (not in the port table)"
            continue
        }
        if {$expected eq "clock"} {
            set roles [lsort -unique [lmap arc $found {lindex [split $arc :] 1}]]
            if {$roles ne "clock"} { lappend unexpected "$name ([expr {$found eq "" ? "no arcs" : [join $found {, }]}], expected a clock)" }
            incr timed
            continue
        }
        set absent  [lmap arc $expected {expr {$arc in $found ? [continue] : $arc}}]
        set clocks  [lsort -unique [lmap arc $expected {lindex [split $arc :] 0}]]
        set related [lsort -unique [lmap arc $found {lindex [split $arc :] 0}]]
        if {[llength $absent] > 0 || $related ne $clocks} {
            lappend unexpected "$name ([expr {$found eq "" ? "no arcs" : [join $found {, }]}], expected [expr {$expected eq "" ? "none" : [join $expected {, }]}])"
        }
        if {[llength $expected] > 0} { incr timed }
    }
    if {[llength $unexpected] > 0} { lappend failures "[llength $unexpected] ports timed otherwise: [listed $unexpected]" }

    # Slowest clock-to-output at the least load, for the comparison of corners
    set slowest ""
    set role ""
    set table ""
    foreach line [split [read_file $liberty] \n] {
        if {[regexp {timing_type : (\S+);} $line -> role]} continue
        if {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} continue
        if {$role eq "rising_edge" && $table in {cell_rise cell_fall} && [regexp {values\("([\d.]+)} $line -> delay]} {
            set slowest [expr {$slowest eq "" ? $delay : max($slowest, $delay)}]
        }
    }
    if {$slowest eq ""} {
        lappend failures "no clock-to-output delay found in the file"
    } else {
        note $item clock_to_output "$slowest ns"
    }

    verdict $item $failures "[dict size $pins] ports match the netlist, $timed timed as the port table says"
}

# ===========================================================================
# Parasitics
# ===========================================================================
# A driver without parasitics is accepted only where its pin has no load,
# such as an unused SRAM output or a tie cell's unused side.
if {$session eq "parasitics"} {
    set corner [setting CHECK_CORNER]
    set item   parasitics_$corner
    set ports  [reference_ports $item]
    set spef   $views_dir/${design}_$corner.spef
    if {![file readable $spef]} {
        verdict $item [list "no parasitics $spef"] ""
        exit 1
    }
    set failures [messages_of { read_spef $spef }]

    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set report [split [utl::teeStringEnd] \n]
    set drivers ""
    set partial ""
    set loaded {}
    foreach line $report {
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> drivers]} continue
        if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} continue
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            lappend loaded "$name (not found)"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend loaded $name
        }
    }
    if {$drivers eq "" || $partial eq ""} { lappend failures "no annotation report" }
    if {$partial ne "" && $partial > 0} { lappend failures "$partial drivers partially annotated" }
    if {[llength $loaded] > 0} { lappend failures "[llength $loaded] drivers with loads and no parasitics: [listed $loaded]" }

    verdict $item $failures "read on the netlist, $drivers drivers without parasitics, none with a load"
}

# ===========================================================================
# Constraints
# ===========================================================================
# The clock tree is not yet propagated, as at the top before its own tree.
if {$session eq "sdc"} {
    set mode  [setting CHECK_MODE]
    set item  sdc_$mode
    set ports [reference_ports $item]
    set sdc   $views_dir/${design}_$mode.sdc
    if {![file readable $sdc]} {
        verdict $item [list "no constraints $sdc"] ""
        exit 1
    }
    set head [lindex [split [read_file $sdc] \n] 0]
    set failures [messages_of { read_sdc $sdc }]
    if {![string match "# finial_cmv $mode mode constraints*" $head]} {
        lappend failures "first line does not name the mode's constraints: $head"
    }
    if {[regexp -line {^\s*source\s} [read_file $sdc]]} { lappend failures "the constraints source another file" }

    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {[llength $clocks] == 0} { lappend failures "no clocks defined" }
    verdict $item $failures "read on the netlist without warnings, clocks [join $clocks {, }]"
}
