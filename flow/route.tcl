source flow/load.tcl
set ::clock_tree_built 1
load_stage $build/4_cts.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# The tree's non-default rules are taken off its nets. With them, a congested global
# route gives them up one net at a time, each after another full set of rounds, and one
# such run had not ended after half an hour.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $reports/5_1_groute_congestion.rpt
file delete $congestion
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $congestion

# An overflowing global route is not taken into detailed routing, which would run for
# hours and leave shorts where the guides overflow.
set overflow 0
if {[file exists $congestion]} {
    set fh [open $congestion]
    while {[gets $fh line] >= 0} {
        if {[regexp {overflow:(\d+)} $line -> count]} {
            incr overflow $count
        }
    }
    close $fh
}
set fh [open $reports/5_1_groute.txt w]
puts $fh [format "%-18s %d" overflow $overflow]
close $fh
if {$overflow > 0} {
    fail "global route overflows by $overflow tracks, see $congestion"
}

# ANTENNAS
# The diodes are legalized where they are inserted and their nets rerouted globally.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
connect_supplies

# FILL
# Plain fill only: decap cells break Metal1 spacing to the routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

# DETAILED ROUTE
detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer $top_signal_layer \
    -output_drc $reports/5_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
set violations [detailed_route_num_drvs]

# CHECKS
tee -quiet -variable antenna_log {check_antennas -verbose}
set fh [open $reports/5_route.txt w]
puts $fh [format "%-18s %d" overflow $overflow]
puts $fh [format "%-18s %d" router_violations $violations]
puts $fh $antenna_log
close $fh
if {$violations > 0} {
    fail "detailed route left $violations violations, see $reports/5_route_drc.rpt"
}
check_macros
check_supplies
save_stage 5_route
