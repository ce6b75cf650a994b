# ===========================================================================
# floorplan.tcl : outline, macros, keep-outs and pins
# ===========================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design finial_cmv
read_sdc $func_sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ===========================================================================
# Netlist area by unit
# ===========================================================================
set cell_area  0.0
set macro_area 0.0
array set unit_cells {}
array set unit_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set unit [string map {\\ {}} [lindex [split [$inst getName] /] 0]]
    if {[llength [split [$inst getName] /]] == 1} { set unit (top) }
    incr unit_cells($unit)
    set unit_area($unit) [expr {[info exists unit_area($unit)] ? $unit_area($unit) + $area : $area}]
}

set report [open $build_dir/reports/units.rpt w]
puts $report [format "%-28s %8s %12s" unit cells area_um2]
set total 0
foreach unit [lsort -dictionary [array names unit_cells]] {
    puts $report [format "%-28s %8d %12.1f" $unit $unit_cells($unit) $unit_area($unit)]
    incr total $unit_cells($unit)
}
puts $report [format "%-28s %8d %12.1f" total $total $cell_area]
puts $report [format "%-28s %8d %12.1f" macros 9 $macro_area]
close $report

# ===========================================================================
# Outline
# ===========================================================================
# Utilization counts the synthesized cells and the macros against the core.
# The outline is computed from the netlist until flow/outline.tcl freezes it.
set utilization  0.46
set aspect       1.2
set margin_x     13.8
set margin_y     13.6
set site_width   0.46
set row_height   2.72

if {[file exists $project_dir/flow/outline.tcl]} {
    source $project_dir/flow/outline.tcl
} else {
    # Solve (aspect * h - 2 mx)(h - 2 my) = core area for the die height h,
    # then put the core on whole rows and sites.
    set core_target [expr {($cell_area + $macro_area) / $utilization}]
    set a $aspect
    set b [expr {-2.0 * ($margin_x + $a * $margin_y)}]
    set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
    set die_guess   [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set core_height [expr {round(($die_guess - 2.0 * $margin_y) / $row_height) * $row_height}]
    set core_width  [expr {round($core_target / $core_height / $site_width) * $site_width}]
    set die_width   [expr {$core_width + 2.0 * $margin_x}]
    set die_height  [expr {$core_height + 2.0 * $margin_y}]
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

set starting_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height $cell_area $macro_area [expr {100.0 * $starting_utilization}]]

# ===========================================================================
# Macros
# ===========================================================================
# The banks stand as two quads along the south edge, bank A at the west and
# bank B at the east, each two columns of two macros. The macros are
# unturned: their port 0 data pins are upright met4 stubs on one long edge,
# which the detailed router reaches on its preferred direction. In each
# column the lower macro's data edge faces up and the upper one's down, onto
# a horizontal data channel between the rows, where the bank's read mux,
# capture register and input registers go. Both columns of a quad keep the
# same orientation, so that bit i of the two columns lies the same distance
# apart for every bit.
#
# Bank A is mirrored in y against bank B, so that the port 0 control pins
# (clk0, csb0, web0, addr0[8:2], on a short edge within 185 um of the data
# edge) of both quads face the gaps towards the middle, and only port 1
# tie pins face the die edges. The quads' clock taps then stand the same
# distance either side of the trunk.
set data_channel 122.0
set narrow_gap    12.88
set halo          10.0
set sram_w       683.1
set sram_h       416.54

proc snap {value origin pitch} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}
proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}

proc place_sram {name x y orient} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "macro $name not found" }
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "macro %-22s %-6s at %9.2f %9.2f" $name $orient $x $y]
}

set lower_y $core_y0
set upper_y [snap [expr {$core_y0 + $sram_h + $data_channel}] $core_y0 $row_height]

set a_west_x $core_x0
set a_east_x [snap [expr {$a_west_x + $sram_w + $narrow_gap}] $core_x0 $site_width]
set b_east_x [snap_down [expr {$core_x1 - $sram_w}] $core_x0 $site_width]
set b_west_x [snap_down [expr {$b_east_x - $narrow_gap - $sram_w}] $core_x0 $site_width]
if {$b_west_x - ($a_east_x + $sram_w) < 2.0 * $halo + 14.0} {
    error [format "middle gap %.2f um leaves no row between the halos" [expr {$b_west_x - $a_east_x - $sram_w}]]
}

array set orient {
    a,lower R180
    a,upper MY
    b,lower MX
    b,upper R0
}

set quads [list \
    a $a_west_x $a_east_x \
    b $b_west_x $b_east_x]

foreach {bank west_x east_x} $quads {
    set macros [lsort -dictionary [lmap inst [get_cells -hierarchical u_bank_${bank}*/u_macro] {get_full_name $inst}]]
    if {[llength $macros] != 4} { error "bank $bank has [llength $macros] macros, not 4" }
    foreach name $macros slot {lower,west upper,west lower,east upper,east} {
        lassign [split $slot ,] row column
        set x [expr {$column eq "west" ? $west_x : $east_x}]
        set y [expr {$row eq "lower" ? $lower_y : $upper_y}]
        place_sram $name $x $y $orient($bank,$row)
    }
}

# The channel table stands unturned at the north edge, east of the core_clk
# pin, its data pins facing the logic and its clock pin facing the root.
set table_x [snap [expr {$die_width / 2.0 + 100.0}] $core_x0 $site_width]
set table_y [snap_down [expr {$core_y1 - $sram_h}] $core_y0 $row_height]
place_sram u_table/u_macro $table_x $table_y R0

# ===========================================================================
# Rows, halos and taps
# ===========================================================================
# The narrow gaps are less than two halos wide and keep no row; the middle
# gap keeps rows of at least 14 um, which get taps.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

# ===========================================================================
# Pins
# ===========================================================================
source $project_dir/flow/pins.tcl

# Pins sit on routing tracks: met2 columns at 0.23 + 0.46 k, met3 rows at
# 0.34 + 0.68 k.
foreach {port edge layer position pitch} $pin_table {
    set bits [lsort -dictionary [lmap pin [get_ports $port] {get_full_name $pin}]]
    if {[llength $bits] == 0} { error "pin table names $port, which is not a port" }
    set bits [lsort -dictionary -command {apply {{a b} {
        regexp {\[(\d+)\]} $a -> i; regexp {\[(\d+)\]} $b -> j
        return [expr {[info exists i] && [info exists j] ? $i - $j : [string compare $a $b]}]
    }}} $bits]
    set offset $position
    foreach bit $bits {
        switch $edge {
            north {
                set x [snap [expr {$die_width / 2.0 + $offset}] 0.23 0.46]
                place_pin -pin_name $bit -layer $layer -location [list $x $die_height] -pin_size {0.28 2.0} -force_to_die_boundary
            }
            south {
                set x [snap [expr {$die_width / 2.0 + $offset}] 0.23 0.46]
                place_pin -pin_name $bit -layer $layer -location [list $x 0] -pin_size {0.28 2.0} -force_to_die_boundary
            }
            west {
                set y [snap $offset 0.34 0.68]
                place_pin -pin_name $bit -layer $layer -location [list 0 $y] -pin_size {2.0 0.30} -force_to_die_boundary
            }
            default { error "unknown edge $edge for $port" }
        }
        set offset [expr {$offset + $pitch}]
    }
}

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} { error "ports without a place in the pin table: $unplaced" }

save_stage $build_dir/2_floorplan.odb
