# ===========================================================================
# finish.tcl : fill, final database, GDS and hand-off views
# ===========================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

set design    finial_cmv
set views_dir $build_dir/views
file mkdir $views_dir

# ===========================================================================
# Timing view of one corner
# ===========================================================================
# With VIEW_CORNER set, the session writes only that corner's Liberty. One
# corner is loaded a session, because with several the fast view gets the
# slow clock-to-output and hides hold misses at the top. The constraints
# lose set_driving_cell, which write_timing_model would count into every
# arc of the model.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
    if {![dict exists $libraries $corner]} { error "VIEW_CORNER must be one of [dict keys $libraries]" }

    read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
    read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
    read_lef $sram_views/$sram_master.lef
    read_liberty $cell_libs/[dict get $libraries $corner].lib
    read_liberty $sram_views/${sram_master}_TT_1p8V_25C.lib
    read_db $build_dir/final.odb

    set channel [open $func_sdc r]
    set constraints [read $channel]
    close $channel
    set removed [regsub -all -line {^set_driving_cell .*$} $constraints {} constraints]
    if {$removed == 0} { error "no set_driving_cell found in $func_sdc" }
    set channel [open $views_dir/${design}_views.sdc w]
    puts -nonewline $channel $constraints
    close $channel

    set ::clock_tree_built 1
    read_sdc $views_dir/${design}_views.sdc
    read_spef $views_dir/${design}_$corner.spef
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
    file delete $views_dir/${design}_views.sdc
    puts "saved $views_dir/${design}_$corner.lib"
    exit
}

# ===========================================================================
# Fill
# ===========================================================================
set ::clock_tree_built 1
load_stage $build_dir/8_diodes.odb
set block [ord::get_db_block]

filler_placement {
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
global_connect
check_placement -verbose

# ===========================================================================
# Final database and netlist
# ===========================================================================
# The DEF, and the database that sign-off reads, are written before any
# extraction, which drops the router's patches.
write_db  $build_dir/final.odb
write_def $build_dir/final.def
puts "saved $build_dir/final.odb"

# Cells without logic stay out of the netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

# ===========================================================================
# GDS
# ===========================================================================
# KLayout takes the LEF paths in the technology file as relative to the
# DEF's folder. A DEF streamed with paths from elsewhere loses its vias,
# with warnings only, so the file is made for build_dir. Block pins are
# drawn on datatype 20, the metal itself, so that every port label lies on
# metal for LVS. Placement blockages have no layer in the kit's map and
# stay out of the GDS.
set klayout_tech $build_dir/final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/sky130hd.lyt --output $klayout_tech --reference-dir $build_dir \
    --lef-files $platform_dir/lef/sky130_fd_sc_hd.tlef $platform_dir/lef/sky130_fd_sc_hd_merged.lef \
    $sram_views/$sram_master.lef

set channel [open $klayout_tech r]
set tech [read $channel]
close $channel
foreach {setting value} {
    special-pins-suffix-string     .drawing
    special-pins-datatype-string   20
    produce-placement-blockages    false
} {
    if {![regsub "<$setting>\[^<\]*</$setting>" $tech "<$setting>$value</$setting>" tech]} {
        error "$setting not found in $klayout_tech"
    }
}
set channel [open $klayout_tech w]
puts -nonewline $channel $tech
close $channel

set gds_files [list \
    $platform_dir/gds/sky130_fd_sc_hd.gds \
    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$sram_master.gds]
file delete $build_dir/final.gds
puts [exec klayout -zz \
    -rd design_name=$design \
    -rd in_def=$build_dir/final.def \
    -rd in_files=[join $gds_files] \
    -rd seal_file= \
    -rd out_file=$build_dir/final.gds \
    -rd tech_file=$klayout_tech \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
if {![file exists $build_dir/final.gds]} { error "KLayout wrote no GDS" }
puts "saved $build_dir/final.gds"

# ===========================================================================
# Abstract
# ===========================================================================
# write_abstract_lef gives the pins no antenna values, so a top could break
# the rule on a net into this block while its own check passes. Each signal
# pin gets the gate and diffusion area of the cell pins on its net, diodes
# included, as the cell LEF states them.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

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

set channel [open $views_dir/$design.lef r]
set abstract [split [read $channel] \n]
close $channel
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

# ===========================================================================
# Picture
# ===========================================================================

save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/*} false} \
    $build_dir/final.png

# ===========================================================================
# Parasitics
# ===========================================================================
# Slow corner with the maximum interconnect, fast with the minimum.
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
define_process_corner -ext_model_index 0 X
foreach {corner rules} {ss max tt nom ff min} {
    file delete $views_dir/${design}_$corner.spef
    extract_parasitics -ext_model_file $rcx_rules.$rules.calibre
    write_spef $views_dir/${design}_$corner.spef
    if {![file exists $views_dir/${design}_$corner.spef]} { error "extraction wrote no parasitics for $corner" }
}

foreach corner {ss ff} {
    read_spef -corner $corner $views_dir/${design}_$corner.spef
}
source $project_dir/flow/timing_report.tcl
timing_report $build_dir/reports/final
