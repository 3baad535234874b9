source flow/load.tcl
set ::clock_tree_built 1
load_stage $build/5_1_groute.odb
set block [ord::get_db_block]
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/repair.tcl

# OVERFLOW OF THE GLOBAL ROUTE
set fh [open $reports/5_1_groute.txt]
set overflow ""
while {[gets $fh line] >= 0} {
    regexp {^overflow\s+(\d+)} $line -> overflow
}
close $fh
if {$overflow eq ""} {
    fail "$reports/5_1_groute.txt gives no overflow"
}
set dirty [expr {[info exists ::env(ALLOW_OVERFLOW)] && $::env(ALLOW_OVERFLOW) eq "1"}]
if {$overflow > 0 && !$dirty} {
    fail "global route overflows by $overflow tracks"
}
set route_iterations [expr {$overflow > 0 ? $route_iterations_dirty : 64}]

# DETAILED ROUTE
# The guides are those of the global route, saved with the database.
detailed_route \
    -output_drc $reports/5_route_drc.rpt \
    -droute_end_iter $route_iterations \
    -verbose 1
set violations [detailed_route_num_drvs]

# ANTENNAS
# The global route's repair leaves nets that break the rule on their routed wires.
set antenna_nets [repair_routed_antennas $reports/5_route_drc.rpt $route_iterations]
set violations [detailed_route_num_drvs]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies

# CHECKS
tee -quiet -variable antenna_log {check_antennas -verbose}
set fh [open $reports/5_route.txt w]
puts $fh [format "%-18s %d" overflow $overflow]
puts $fh [format "%-18s %d" router_violations $violations]
puts $fh [format "%-18s %d" antenna_nets $antenna_nets]
puts $fh $antenna_log
close $fh
if {$violations > 0 && !$dirty} {
    fail "detailed route left $violations violations, see $reports/5_route_drc.rpt"
}
check_macros
check_supplies
save_stage 5_route
