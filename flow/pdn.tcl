# ===========================================================================
# pdn.tcl : power grid over the logic and the unturned SRAM rings
# ===========================================================================

source $::env(PROJECT_DIR)/flow/settings.tcl

load_stage $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }

# ===========================================================================
# Supply nets
# ===========================================================================
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Core grid
# ===========================================================================
# met1 rails, upright met4 straps and horizontal met5 pairs (VDD, then VSS
# half a pitch up) over the whole core. Every SRAM stands unturned, so the
# met4 bars on the short sides of its ring run upright and each met5 strap
# that crosses the macro lands on them.
define_pdn_grid -name core -voltage_domains CORE -pins met5

add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -spacing 12.0 -pitch 27.2 -offset 13.6 \
    -starts_with POWER -extend_to_boundary

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ===========================================================================
# Macro grids
# ===========================================================================
# Macro supply pins join the met5 straps that cross their upright met4 bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $sram_master \
    -halo {10 10 10 10} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# ===========================================================================
# Checks
# ===========================================================================
# Every macro's met4 bars of both nets must be joined to met5 by vias.
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
                        && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} { incr vias }
            }
        }
        if {$vias == 0} { error "[$inst getName] has no via on $net inside its outline" }
    }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build_dir/3_pdn.odb
