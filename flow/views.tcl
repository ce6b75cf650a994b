# ===========================================================================
# views.tcl : hand-off views from the final database
# ===========================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

set design    finial_cmv
set final_dir $::env(FINAL_DIR)
set views_dir $::env(VIEWS_DIR)
set view      $::env(VIEW)
file mkdir $views_dir

if {$view ni {abstract netlist parasitics timing constraints}} {
    error "VIEW must be abstract, netlist, parasitics, timing or constraints, not $view"
}

# Slow corner with the maximum interconnect, fast with the minimum.
set corners {
    ss {library sky130_fd_sc_hd__ss_100C_1v60 rules max}
    tt {library sky130_fd_sc_hd__tt_025C_1v80 rules nom}
    ff {library sky130_fd_sc_hd__ff_n40C_1v95 rules min}
}
if {$view in {parasitics timing}} {
    set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
    if {![dict exists $corners $corner]} { error "VIEW_CORNER must be one of [dict keys $corners]" }
}
# The constraints resolve their port budgets on the slow corner, where
# sign-off reads setup.
if {$view eq "constraints"} {
    set corner ss
    set view_mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
    if {$view_mode ni {func shift}} { error "VIEW_MODE must be func or shift, not '$view_mode'" }
}

# ===========================================================================
# Final database
# ===========================================================================
# A timing view loads one corner a session, because with several the fast
# view gets the slow clock-to-output and hides hold misses at the top.
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_views/$sram_master.lef
if {$view in {timing constraints}} {
    read_liberty $cell_libs/[dict get $corners $corner library].lib
    read_liberty $sram_views/${sram_master}_TT_1p8V_25C.lib
}
read_db $final_dir/final.odb
set block [ord::get_db_block]

# ===========================================================================
# Netlists
# ===========================================================================
# Cells without logic stay out of the netlists. The netlist without
# supplies must equal the finishing stage's, or the database and netlist
# handed over would describe two layouts.
if {$view eq "netlist"} {
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} { lappend physical_only [$master getName] }
        }
    }
    write_verilog -remove_cells $physical_only $views_dir/$design.v
    write_verilog -remove_cells $physical_only -include_pwr_gnd $views_dir/${design}_pg.v

    if {[catch {exec cmp -s $views_dir/$design.v $final_dir/final.v}]} {
        error "the netlist of $final_dir/final.odb differs from $final_dir/final.v"
    }
    puts "saved $views_dir/$design.v and $views_dir/${design}_pg.v"
}

# ===========================================================================
# Abstract
# ===========================================================================
# Signals stay on met1 to met4, so only those layers are obstructed and
# met5 is left to the top between the straps, which the tool writes as the
# VDD and VSS pins.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

    set channel [open $views_dir/$design.lef r]
    set abstract [split [read $channel] \n]
    close $channel

    # Obstructions
    set obstruction_layers {met1 met2 met3 met4}
    set first [lsearch -exact $abstract "  OBS"]
    set last  [lsearch -exact -start $first $abstract "  END"]
    if {$first < 0 || $last < 0} { error "no obstructions in the abstract" }
    set obstructions {}
    set kept {}
    set keep 0
    foreach line [lrange $abstract $first+1 $last-1] {
        if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
            set keep [expr {$layer in $obstruction_layers}]
            if {$keep} { lappend kept $layer }
        }
        if {$keep} { lappend obstructions $line }
    }
    if {[lsort $kept] ne $obstruction_layers} { error "obstructions on [lsort $kept], expected $obstruction_layers" }
    set abstract [lreplace $abstract $first+1 $last-1 {*}$obstructions]

    # Supply pins
    # Every met5 strap of the grid must be a shape of its pin, so that a
    # change in the tool's abstract fails here rather than at the top.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach {net use} {VDD POWER VSS GROUND} {
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
                lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
        set first [lsearch -exact $abstract "  PIN $net"]
        set last  [lsearch -exact $abstract "  END $net"]
        if {$first < 0 || $last < 0} { error "no pin $net in the abstract" }
        set shapes {}
        set layers {}
        foreach line [lrange $abstract $first $last] {
            if {[regexp {^\s+LAYER (\S+) ;$} $line -> layer]} { lappend layers $layer }
            if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
                lappend shapes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
            }
        }
        if {[lsearch -exact [lrange $abstract $first $last] "    USE $use ;"] < 0} { error "pin $net is not USE $use" }
        if {[lsort -unique $layers] ne "met5"} { error "pin $net has shapes on [lsort -unique $layers]" }
        if {[llength $straps] == 0} { error "no met5 straps on $net" }
        foreach strap $straps {
            if {$strap ni $shapes} { error "met5 strap $strap of $net is not in its pin" }
        }
        puts "pin $net: [llength $straps] met5 straps"
    }

    # Antenna areas
    # write_abstract_lef gives the pins no antenna values, so a top could
    # break the rule on a net into this block while its own check passes.
    # Each signal pin gets the gate and diffusion area of the cell pins on
    # its net, diodes included, as the cell LEF states them.
    set channel [open $platform_dir/lef/sky130_fd_sc_hd_merged.lef r]
    array set antenna {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> master]} continue
        if {[regexp {^  PIN (\S+)} $line -> pin]} continue
        if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([\d.]+)} $line -> kind area]} {
            set antenna($master/$pin/$kind) $area
        }
    }
    close $channel

    array set pin_area {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
        foreach kind {GATE DIFF} {
            set total 0.0
            foreach iterm [[$bterm getNet] getITerms] {
                set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]/$kind
                if {[info exists antenna($key)]} { set total [expr {$total + $antenna($key)}] }
            }
            if {$total > 0} { lappend pin_area([$bterm getName]) [format "    ANTENNA%sAREA %.4f ;" $kind $total] }
        }
    }

    set annotated {}
    set pins 0
    foreach line $abstract {
        lappend annotated $line
        if {[regexp {^  PIN (\S+)$} $line -> pin]} continue
        if {$line eq "    USE SIGNAL ;" && [info exists pin_area($pin)]} {
            lappend annotated {*}$pin_area($pin)
            incr pins
        }
    }
    if {$pins != [array size pin_area]} { error "antenna values written for $pins of [array size pin_area] pins" }

    set channel [open $views_dir/$design.lef w]
    puts -nonewline $channel [join $annotated \n]
    close $channel
    puts "saved $views_dir/$design.lef"
}

# ===========================================================================
# Parasitics
# ===========================================================================
if {$view eq "parasitics"} {
    set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    file delete $views_dir/${design}_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules.[dict get $corners $corner rules].calibre
    write_spef $views_dir/${design}_$corner.spef
    if {![file exists $views_dir/${design}_$corner.spef]} { error "extraction wrote no parasitics for $corner" }
    puts "saved $views_dir/${design}_$corner.spef"
}

# ===========================================================================
# Timing model
# ===========================================================================
# The constraints lose set_driving_cell, which write_timing_model would
# count into every arc of the model. The copy has the corner in its name,
# so that corners can run side by side.
if {$view eq "timing"} {
    set channel [open $func_sdc r]
    set constraints [read $channel]
    close $channel
    set removed [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
    if {$removed == 0} { error "no set_driving_cell found in $func_sdc" }
    set model_sdc $views_dir/${design}_${corner}_model.sdc
    set channel [open $model_sdc w]
    puts -nonewline $channel $constraints
    close $channel

    set ::clock_tree_built 1
    read_sdc $model_sdc
    file delete $model_sdc
    read_spef $views_dir/${design}_$corner.spef
    report_worst_slack -max
    report_worst_slack -min

    set liberty $views_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $liberty

    # Supply pins
    # write_timing_model writes the supply ports as plain inputs, where the
    # abstract has them as POWER and GROUND. They become pg_pins at the
    # corner's voltage, so that the top's tools see the same supplies.
    set channel [open $liberty r]
    set model [read $channel]
    close $channel
    if {![regexp -line {^\s*nom_voltage\s*:\s*([\d.]+);$} $model -> voltage]} { error "no nom_voltage in $liberty" }
    set header "\\0\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);"
    if {![regsub -line {^\s*nom_voltage\s*:.*$} $model $header model]} { error "no nom_voltage line in $liberty" }
    foreach {net type} {VDD primary_power VSS primary_ground} {
        set pin "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[\\d.\]+;\\s*\\}"
        set pg_pin "pg_pin(\"$net\") {\n      pg_type : $type;\n      voltage_name : \"$net\";\n    }"
        if {[regsub $pin $model $pg_pin model] != 1} { error "no plain pin $net in $liberty" }
    }
    set channel [open $liberty w]
    puts -nonewline $channel $model
    close $channel
    puts "saved $liberty"
}

# ===========================================================================
# Constraints
# ===========================================================================
# The mode's constraints place each port budget against the register
# clock pin nearest the mean arrival of its clock, found by a procedure of
# the sign-off tool. The view is those constraints as OpenSTA holds them
# once read on the final layout with its slow-corner parasitics: plain SDC
# with the reference pins named, which the top reads without that tool.
if {$view eq "constraints"} {
    set spef $views_dir/${design}_$corner.spef
    if {![file readable $spef]} { error "no parasitics $spef for the constraints" }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $project_dir/constraints/$view_mode.sdc
    read_spef $spef
    report_worst_slack -max

    set written $views_dir/${design}_${view_mode}_written.sdc
    write_sdc -no_timestamp $written
    set channel [open $written r]
    set body [read $channel]
    close $channel
    file delete $written
    if {[regexp -line {^\s*source\s} $body]} { error "write_sdc left a source command in the $view_mode constraints" }

    set sdc $views_dir/${design}_$view_mode.sdc
    set channel [open $sdc w]
    puts $channel "# finial_cmv $view_mode mode constraints for the top, generated by flow/views.tcl (write_sdc)"
    puts $channel "# from constraints/$view_mode.sdc on the final layout, port budgets against their reference"
    puts $channel "# register clock pins at the ss corner. The reason for each exception stands beside it in"
    puts $channel "# constraints/$view_mode.sdc. Do not edit: make views writes it again."
    puts -nonewline $channel $body
    close $channel
    puts "saved $sdc"
}
