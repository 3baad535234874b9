source flow/load.tcl
source flow/repair.tcl
set ::clock_tree_built 1
set round $::env(ROUND)
set spef $::env(ROUND_SPEF)
load_stage_corners $::env(ROUND_INPUT)
set block [ord::get_db_block]
set_thread_count $route_threads
# A buffer that a round adds is sized on its net's estimate, and a net whose loads lie in
# more than one bank channel routes round the stack: round 1 of run R7, repairing on
# placement estimates, put a buf_1 on eight loads in three channels (1.05 pF routed, setup
# -3.87 ns), and R6's worst path at sign-off ran through a buf_1 on 271 fF. The rounds add
# no buffer smaller than sg13g2_buf_4, and no delay cell except in the hold repair (with
# buf_1 and buf_2 barred, R7b's design repair drove such a net with a dlygate4sd3_1).
set_dont_use [concat $place_dont_use sg13g2_buf_1 sg13g2_buf_2]
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
free_test_controls
# The route stage took the fences away, so a new cell joins none.
proc join_fences {} {}

set post_route_setup_margin 0.05
set post_route_hold_margin 0.05
set electrical_margin 10

# A net has changed when any of its pins was added, removed, resized or moved.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set summary [open $::env(ROUND_SUMMARY) w]
# REPAIR
# The extraction, scaled for each corner, stands for every net that the repair leaves
# alone; a net that it adds or changes gets the placement estimate beneath it. A repair on
# global-route parasitics, as in the routing stage, cannot run here: the global route
# leaves the routed nets without routes of its own, and the repair then stopped on the
# first such net that it changed (RSZ-0074, run R7c). Nets across the stack, whose
# estimates miss their routes by several times, are first split at the channels' mouths
# (split_stack_nets in flow/repair.tcl).
remove_fillers
estimate_parasitics -placement
read_corner_spefs $spef $stage_corners
set snapshot [placement_snapshot]
set signatures [net_signatures]
set crossing [stack_crossing_nets]
set mouth_buffers [split_stack_nets $crossing]
# The split is made in the database, under the resizer's parasitics, which then stop the
# repair (EST-0104, run R7d): every net is estimated again and the extraction read again.
# A split net keeps its extracted wire to the far channels, less the pins that it lost
# (the reader warns of each, STA-1651), until the route that follows replaces it.
if {$mouth_buffers} {
    estimate_parasitics -placement
    read_corner_spefs $spef $stage_corners
}
set_dont_use $delay_cells
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
set sram_nets [buffer_sram_inputs]
repair_timing -setup -setup_margin $post_route_setup_margin -repair_tns 100
if {[dict get [repair_figures] setup_slow] < 0 && [remove_rebuffer_chains]} {
    repair_timing -setup -setup_margin $post_route_setup_margin -repair_tns 100
}
# Taking buffers out leaves drivers over the fanout and slew limits, so the design
# repair runs again before the hold repair.
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $post_route_hold_margin
puts $summary [figures_line "round $round repaired" [repair_figures]]
legalize_changes $snapshot
connect_supplies

# ROUTE AGAIN
# Only the nets whose pins changed lose their wires; a global route of the whole
# design gives them new guides and the detailed route routes them among the wires
# that stay. The global router's incremental mode, started on the routed database,
# set up a grid of half the routing stage's resources (668,789 against 1,286,103
# tracks): it ran the changed nets over the banks on Metal4, where the detailed route
# left 643 shorts that ten rounds did not clear (run Q1).
set changed 0
dict for {name pins} [net_signatures] {
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr changed
}
set congestion $reports/5_3_round_${round}_congestion.rpt
file delete $congestion
tee -variable route_log [list global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $congestion]
set overflow 0
foreach line [split $route_log "\n"] {
    regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
}
set drc $reports/5_3_round_${round}_drc.rpt
detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
reroute_violations $drc 64
set antenna_nets [repair_routed_antennas $drc 64]
set violations [reroute_violations $drc 64]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
connect_supplies
puts $summary "round $round: [llength $crossing] nets across the stack split by $mouth_buffers mouth buffers, $changed nets changed, $sram_nets SRAM input nets buffered, global route overflow $overflow, router violations $violations, antenna nets $antenna_nets"
flush $summary
if {$violations > 0} {
    close $summary
    fail "detailed route left $violations violations in round $round, see $drc"
}
close $summary
check_placement -verbose
check_macros
check_supplies
write_db $::env(ROUND_OUTPUT)
