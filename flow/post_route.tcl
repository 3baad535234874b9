source flow/load.tcl
source flow/repair.tcl
set ::clock_tree_built 1
load_stage_corners $build/5_route.odb
set block [ord::get_db_block]
set_thread_count $route_threads
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
free_test_controls
# The route stage took the fences away, so a new cell joins none.
proc join_fences {} {}

# POST-ROUTE REPAIR
# Rounds on the routed database: the design is extracted, repaired for the electrical
# limits, setup and hold on the extracted parasitics, the cells that the repair added or
# resized are legalized, only the nets whose pins changed are routed again, globally
# and then in detail, and the antennas on the new wires are repaired.
set post_route_setup_margin 0.05
set post_route_hold_margin 0.05
set electrical_margin 10

# TIMING ON EXTRACTED PARASITICS
# Each database is extracted and timed in both modes by sessions of their own
# (flow/post_route_timing.tcl): the extraction drops the router's patches from the
# database in memory, and a session reads one mode's constraints only.
proc time_database {database spef mode label} {
    global reports
    set figures $reports/5_3_${label}_$mode.txt
    file delete $figures
    set env [list TIMING_ODB=$database TIMING_SPEF=$spef TIMING_MODE=$mode TIMING_FIGURES=$figures]
    if {[catch {exec env {*}$env openroad -no_init -no_splash -exit flow/post_route_timing.tcl \
            > [file rootname $figures].log 2>@1} message] || ![file exists $figures]} {
        fail "timing of $database in $mode failed: $message, see [file rootname $figures].log"
    }
    set fh [open $figures]
    set result [read $fh]
    close $fh
    return $result
}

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

set summary [open $reports/5_3_post_route.txt w]
proc summary_line {label mode figures} {
    global summary
    puts $summary [format "%-8s %-5s setup slow %7.3f (%9.3f)  hold slow %7.3f  fast %7.3f (%9.3f)  slew %4d  cap %4d  fanout %4d  clock %4d" \
        $label $mode [dict get $figures setup_slow] [dict get $figures setup_slow_total] \
        [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures hold_fast_total] \
        [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] [dict get $figures clock]]
    flush $summary
}

# ROUNDS
# A round repairs on the last extraction, routes the changed nets again and is extracted
# and timed anew. A changed net is repaired on its placement estimate, which its new route
# can miss by far (a buf_1 on a rerouted net of 250 fF gave -1.08 ns after the first round
# of run R6), so the rounds go on until both modes meet setup, hold and the electrical
# limits, or post_route_rounds have run.
set post_route_rounds 3
set database $build/5_route.odb
set spef $build/5_3_round_0.spef
file delete $spef
set met 1
foreach mode {func shift} {
    set figures [time_database $database $spef $mode round_0]
    summary_line "round 0" $mode $figures
    set met [expr {$met && [repair_met $figures] && [dict get $figures clock] == 0}]
}
for {set round 1} {!$met && $round <= $post_route_rounds} {incr round} {
    # REPAIR
    # The extraction stands for every net that the repair leaves alone; a net that it
    # adds or changes gets the placement estimate beneath it.
    remove_fillers
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set snapshot [placement_snapshot]
    set signatures [net_signatures]
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    set sram_nets [buffer_sram_inputs]
    repair_timing -setup -setup_margin $post_route_setup_margin -repair_tns 100
    if {[dict get [repair_figures] setup_slow] < 0 && [remove_rebuffer_chains]} {
        repair_timing -setup -setup_margin $post_route_setup_margin -repair_tns 100
    }
    # Taking buffers out leaves drivers over the fanout and slew limits, so the design
    # repair runs again before the hold repair.
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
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
    set antenna_nets [repair_routed_antennas $drc 64]
    set violations [detailed_route_num_drvs]
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    connect_supplies
    puts $summary "round $round: $changed nets changed, $sram_nets SRAM input nets buffered, global route overflow $overflow, router violations $violations, antenna nets $antenna_nets"
    flush $summary
    if {$violations > 0} {
        close $summary
        fail "detailed route left $violations violations in round $round, see $drc"
    }
    set database $build/5_3_round_$round.odb
    write_db $database
    set spef $build/5_3_round_$round.spef
    file delete $spef
    set met 1
    foreach mode {func shift} {
        set figures [time_database $database $spef $mode round_$round]
        summary_line "round $round" $mode $figures
        set met [expr {$met && [repair_met $figures] && [dict get $figures clock] == 0}]
    }
}
close $summary
check_placement -verbose
check_macros
check_supplies
save_stage 5_3_post_route
