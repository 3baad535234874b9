source flow/load.tcl
load_stage $build/3_1_place_gp.odb
set block [ord::get_db_block]
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# DESIGN REPAIR
# The functional case analysis makes scan_en and test_mode constants, which port buffering
# and repair_design leave alone. They are freed here, so that the scan enable and the reset
# bypass get their buffer trees, and held again for timing repair.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
connect_supplies

# LEGALIZATION
# Cells that global placement left outside their fence, beside the line memory, move up
# to a few hundred microns here, so timing is repaired only on the legal placement.
join_fences
detailed_placement

# TIMING REPAIR
# Moving every cell again after the repair undid it on a few paths (-0.45 ns after a
# repair to +0.01 ns), so only the cells that it changes are legalized.
set snapshot [placement_snapshot]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
connect_supplies
legalize_changes $snapshot
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set timing $reports/3_place_timing.txt
set fh [open $timing w]
puts $fh [format "%-18s %10.3f ns" worst_slack [sta::worst_slack -max]]
puts $fh [format "%-18s %10.3f ns" total_negative [sta::total_negative_slack -max]]
puts $fh [format "%-18s %10d" failing_endpoints [sta::endpoint_violation_count max]]
close $fh
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/3_place_paths.txt
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_bank"] -filter "direction == output"]
report_checks -path_delay max -through $sram_outputs -group_path_count 8 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/3_place_sram_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_design_area > $reports/3_place_area.txt

# DENSITY BY REGION
# Free area is the region's row area less the fixed macros; cells are counted at their centres.
set regions [floorplan_regions]
set free {}
set used {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set low [ord::dbu_to_microns [$box xMin]]
    set high [ord::dbu_to_microns [$box xMax]]
    foreach {name region} $regions {
        lassign $region x0 y0 x1 y1
        if {$y < $y0 || $y >= $y1} continue
        set overlap [expr {min($high, $x1) - max($low, $x0)}]
        if {$overlap > 0} {
            dict set free $name [expr {([dict exists $free $name] ? [dict get $free $name] : 0.0) + $overlap * [ord::dbu_to_microns [$box dy]]}]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [region_of $regions [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    dict set used $name [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
    dict set used $name [expr {[dict get $used $name] + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}
set fh [open $reports/3_place_regions.txt w]
puts $fh [format "%-14s %12s %12s %8s" region free_um2 cells_um2 density]
foreach {name box} $regions {
    set area [expr {[dict exists $free $name] ? [dict get $free $name] : 0.0}]
    set cells [expr {[dict exists $used $name] ? [dict get $used $name] : 0.0}]
    puts $fh [format "%-14s %12.0f %12.0f %7.1f%%" $name $area $cells [expr {$area > 0 ? 100.0 * $cells / $area : 0.0}]]
}
close $fh

check_constrained
check_macros
check_supplies
save_stage 3_place
write_def $build/3_place.def
