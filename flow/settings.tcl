# ===========================================================================
# settings.tcl : paths, views and corners shared by the stages
# ===========================================================================

set project_dir $::env(PROJECT_DIR)
set build_dir   $::env(BUILD_DIR)
set sram_views  $::env(SRAM_VIEWS)
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8

set func_sdc  $project_dir/constraints/func.sdc
set shift_sdc $project_dir/constraints/shift.sdc

# Signals stay on met1 to met4, so met5 carries only the power straps.
set signal_layers met1-met4
set clock_layers  met3-met4

# Probe cells carry shapes on every layer, lpflow cells serve power domains.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}

file mkdir $build_dir/reports
set_thread_count $threads

# ===========================================================================
# Views
# ===========================================================================
proc read_views {} {
    global platform_dir cell_libs sram_views sram_master
    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    read_lef $sram_views/$sram_master.lef

    # The SRAM has a typical view only, and serves both corners.
    define_corners ss ff
    read_liberty -corner ss $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty -corner ff $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read_liberty -corner ss $sram_views/${sram_master}_TT_1p8V_25C.lib
    read_liberty -corner ff $sram_views/${sram_master}_TT_1p8V_25C.lib
}

# Database of the stage before, with the functional constraints and the
# platform's layer parasitics.
proc load_stage {odb} {
    global func_sdc
    read_views
    read_db $odb
    read_sdc $func_sdc
    set_layer_estimates
}

# Clock nets route on met3 and met4, so their estimate takes the mean of
# the two layers where the platform takes met3 alone.
proc set_layer_estimates {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -resistance 1.567e-04 -capacitance 1.815e-04
}

# Cells added by a stage (buffers, tree, ties, fill) join the supplies by the
# rules that the power grid stage stored in the database.
proc save_stage {odb} {
    global_connect
    write_db $odb
    puts "saved $odb"
}

# ===========================================================================
# scan_clk distribution
# ===========================================================================
# Nets from the scan_clk port through its buffers to the scan inputs of
# the two root clock muxes. The functional constraints time scan_clk as
# data, so the resizer would add repeaters there that unbalance the two
# trees in shift mode; the stages hold these nets fixed while they repair.
proc scan_clock_nets {} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no scan_clk net" }
    set nets {}
    set frontier [list [$port getNet]]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend next $output }
            }
        }
        set frontier $next
        if {[llength $nets] > 200} { error "scan_clk distribution has more than 200 nets" }
    }
    return $nets
}

proc hold_scan_clock {hold} {
    set nets [scan_clock_nets]
    foreach net $nets { $net setDoNotTouch $hold }
    puts [format "scan_clk distribution: %d nets %s" [llength $nets] [expr {$hold ? "held" : "released"}]]
}
