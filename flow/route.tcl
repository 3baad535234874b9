source flow/load.tcl
set ::clock_tree_built 1
load_stage_corners $build/4_cts.odb
set block [ord::get_db_block]
set_thread_count $route_threads
set_dont_use $place_dont_use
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
tee -variable route_log {global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $congestion}

# TIMING REPAIR ON GLOBAL-ROUTE PARASITICS
# Routed detours lengthen some nets well beyond their placement estimate (-3.4 ns on the
# frame engine's adder tree in one estimate), so timing is repaired again on the global
# route's parasitics and the changed nets are routed again. A first pass may leave the
# repair out (groute_repair 0): on 61,000 nets it had not finished a pass in 20 minutes.
estimate_parasitics -global_routing
set fh [open $reports/5_1_groute_timing.txt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
        puts $fh [format "before repair %-6s %-6s worst %8.3f ns  total %10.3f ns" $corner $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
if {$groute_repair} {
    set snapshot [placement_snapshot]
    global_route -start_incremental
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.03
    legalize_changes $snapshot
    connect_supplies
    file delete $congestion
    tee -variable route_log {global_route -end_incremental -allow_congestion -verbose -congestion_report_file $congestion}
}
estimate_parasitics -global_routing
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
        puts $fh [format "after repair  %-6s %-6s worst %8.3f ns  total %10.3f ns" $corner $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
close $fh
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/5_1_groute_paths.txt

# An overflowing global route is not taken into detailed routing, which would run for
# hours and leave shorts where the guides overflow. The last route's table gives the
# total; without the table the overflow is counted from the congestion report, and
# without either the stage stops.
set overflow ""
foreach line [split $route_log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
        set overflow $total
    }
}
if {$overflow eq "" && [file exists $congestion]} {
    set overflow 0
    set fh [open $congestion]
    while {[gets $fh line] >= 0} {
        if {[regexp {overflow:(\d+)} $line -> count]} {
            incr overflow $count
        }
    }
    close $fh
}
if {$overflow eq ""} {
    fail "the global route gave no overflow table and no congestion report"
}
set fh [open $reports/5_1_groute.txt w]
puts $fh [format "%-18s %d" overflow $overflow]
close $fh
# A first pass may go on with an overflow (ALLOW_OVERFLOW=1), so that every later check
# runs and lists its failures.
set dirty [expr {[info exists ::env(ALLOW_OVERFLOW)] && $::env(ALLOW_OVERFLOW) eq "1"}]
if {$overflow > 0 && !$dirty} {
    fail "global route overflows by $overflow tracks, see $congestion"
}

# FENCES
# Placement is final, so the fences go. A diode beside a pin in a fence, such as the line
# memory's, found no free row within reach while the fence stood (DPL-0036).
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# ANTENNAS
# The diodes are legalized where they are inserted and their nets rerouted globally.
# In a first pass with an overflow the rerouting after each round must accept the
# congestion, or it searches for a clean route for each of thousands of nets (one round
# had not ended after 25 minutes).
if {$overflow > 0} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 -allow_congestion
} else {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
}
check_placement -verbose
connect_supplies

# FILL
# Plain fill only: decap cells break Metal1 spacing to the routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
check_placement -verbose

check_macros
check_supplies
save_stage 5_1_groute
