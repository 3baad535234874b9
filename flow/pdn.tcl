source flow/load.tcl
load_stage $build/2_2_scan.odb
set block [ord::get_db_block]

# SUPPLY NETS
set held [release_dont_touch]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_strap_spacing \
    -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRIDS
# The SRAM supplies are upright Metal4 stripes: VDD! over the periphery end, VDDARRAY!
# over the array end and VSS! throughout. Three VDD straps at this pitch land on both
# VDD regions in either orientation, so one grid serves the mirrored strips too.
foreach cell [list $sram_bank $sram_line] {
    define_pdn_grid -name grid_$cell -macro -cells $cell -grid_over_boundary -halo {0 0 0 0}
    add_pdn_stripe -grid grid_$cell -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
        -offset $sram_strap_offset -starts_with POWER
    add_pdn_connect -grid grid_$cell -layers {Metal4 Metal5}
    add_pdn_connect -grid grid_$cell -layers {Metal5 TopMetal1}
}

pdngen
restore_dont_touch $held

check_macros
check_supplies grid
save_stage 2_floorplan
