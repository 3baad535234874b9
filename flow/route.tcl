source flow/load.tcl
set ::clock_tree_built 1
load_stage_corners $build/4_cts.odb
set block [ord::get_db_block]
set_thread_count $route_threads
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/repair.tcl
free_test_controls

# FENCES
# Placement is final, so the fences go before any cell is added, and diodes and repair
# buffers land on the nearest free site among the locked cells round them. With the fences
# standing, a diode beside a pin in a fence found no free row within reach (DPL-0036), and
# hold buffers at the current-pair banks found no site in the channel's crowded west end
# (DPL-0017).
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
# With the fences gone, a new cell joins none.
proc join_fences {} {}

# SRAM PIN DIODES
# The router's antenna check takes an SRAM's gate and diffusion areas from its abstract,
# which the macro's own layout need not bear out. Every SRAM input therefore gets a diode
# beside its pin, and every gate on an SRAM output a diode beside that gate.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set halo [ord::microns_to_dbu $sram_halo]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set inst [odb::dbInst_create $block $diode_master sram_diode_$diodes]
    incr diodes
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

# An input whose driver stands within diode_reach of it, as most of the tie cells on the
# BIST and mask pins do, is joined to that driver's diffusion on the lowest metals and gets
# no diode.
set diode_reach [ord::microns_to_dbu 10.0]
proc driver_distance {term} {
    set pin [$term getBBox]
    foreach other [[$term getNet] getITerms] {
        if {![$other isOutputSignal]} continue
        set driver [$other getBBox]
        return [expr {abs([$pin xCenter] - [$driver xCenter]) + abs([$pin yCenter] - [$driver yCenter])}]
    }
    return inf
}

set snapshot [placement_snapshot]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [$term getBBox]
        if {[$term isInputSignal] && [driver_distance $term] > $diode_reach} {
            set x [expr {([$pin xMin] + [$pin xMax] - $diode_width) / 2}]
            if {[$pin yMin] > $middle} {
                set y [expr {[$box yMax] + $halo}]
            } else {
                set y [expr {[$box yMin] - $halo - $diode_height}]
            }
            add_diode $net $x $y
        } elseif {[$term isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {$sink eq $term || ![$sink isInputSignal]} continue
                add_diode $net {*}[[$sink getInst] getLocation]
            }
        }
    }
}
legalize_changes $snapshot
connect_supplies
puts "sram diodes: $diodes"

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
# With 100 congestion rounds the route of the zone tree's database ended with less
# overflow (14 against 42) but sent clock nets round the crowded channel mouths, which
# read up to 0.91 ns of hold on scan inputs, and the hold repair on that route had not
# ended after 40 minutes (run R4). The route keeps 30 rounds.
set congestion_rounds 30
tee -variable route_log [list global_route -congestion_iterations $congestion_rounds -allow_congestion -verbose -congestion_report_file $congestion]

# WHOLE ROUTE AFTER AN INCREMENTAL OVERFLOW
# The incremental route of the repaired nets can leave a track or two over at a channel
# mouth, where the route of the whole design had found room: in run R11 it left one
# horizontal track over at channel 1's east mouth after its 30 rounds. The whole design
# is then routed once more from the start, and the repair runs again on that route: R11's
# whole route, with no repair after it, left 37 slew and 8 capacitance misses and -0.155 ns
# on its own parasitics, which the detailed route took to 172 and 94 misses.
proc route_overflow {route_log} {
    set overflow ""
    foreach line [split $route_log "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
            set overflow $total
        }
    }
    return $overflow
}

# REPAIR ON GLOBAL-ROUTE PARASITICS
# Routed detours lengthen some nets well beyond their placement estimate (-3.4 ns on the
# frame engine's adder tree in one estimate), and the reference port register's bits,
# buffered on a Steiner tree through the strips, route round them at up to 1.4 pF. Design
# and timing are therefore repaired again on the global route's parasitics, and the
# changed nets are routed again. Hold is left to the routed layout: its misses here come
# from the clock nets' global routes, which the detailed route changes. A first pass of the
# flow may leave the repair out (groute_repair 0).
set groute_passes 2
set groute_setup_margin 0.05
set electrical_margin 20
estimate_parasitics -global_routing
set figures [repair_figures]
# Cells with a clock pin keep their size here, as in the tree stage and the post-route
# rounds: in runs R19 and R20 this repair made u_frame_engine.reference[45] an sdfrbpq_2,
# the legalizer moved it 110 um across a strip into channel 0, and its north band leaf
# then crossed the bank stack (the clock report's failure on the final layout).
set_dont_use [clocked_masters]
set fh [open $reports/5_1_groute_timing.txt w]
puts $fh [figures_line "before repair" $figures]
for {set pass 1} {$groute_repair && $pass <= $groute_passes && ![repair_met $figures]} {incr pass} {
    # Without its own options, global_route -start_incremental resets the router to 50
    # congestion rounds and no congestion allowed, and every net that a repair changes
    # then runs them all against the overflow elsewhere. The incremental routes here
    # take two rounds and accept the congestion; the final one takes congestion_rounds.
    set snapshot [placement_snapshot]
    global_route -start_incremental -congestion_iterations 2 -allow_congestion
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    set sram_nets [buffer_sram_inputs]
    puts $fh [figures_line "$pass: design repair" [repair_figures]]
    puts $fh "$pass: $sram_nets SRAM input nets buffered"

    repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
    puts $fh [figures_line "$pass: setup repair" [repair_figures]]
    if {[dict get [repair_figures] setup_slow] < 0} {
        set removed [remove_rebuffer_chains]
        if {$removed} {
            repair_timing -setup -setup_margin $groute_setup_margin -repair_tns 100
            puts $fh [figures_line "$pass: $removed rebuffers out" [repair_figures]]
        }
    }
    legalize_changes $snapshot
    connect_supplies
    file delete $congestion
    tee -variable route_log [list global_route -end_incremental -congestion_iterations $congestion_rounds -allow_congestion -verbose \
        -congestion_report_file $congestion]
    estimate_parasitics -global_routing
    set figures [repair_figures]
    puts $fh [figures_line "$pass: rerouted" $figures]
    set incremental_overflow [route_overflow $route_log]
    if {$incremental_overflow ne "" && $incremental_overflow > 0} {
        file delete $congestion
        tee -variable route_log [list global_route -congestion_iterations $congestion_rounds -allow_congestion -verbose \
            -congestion_report_file $congestion]
        estimate_parasitics -global_routing
        set figures [repair_figures]
        puts $fh [figures_line "$pass: routed again whole" $figures]
        puts $fh "$pass: incremental route overflow $incremental_overflow, whole route overflow [route_overflow $route_log]"
    }
    flush $fh
}

close $fh
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/5_1_groute_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_groute_electrical.txt

# An overflowing global route is not taken into detailed routing, which would run for
# hours and leave shorts where the guides overflow. The last route's table gives the
# total; without the table the overflow is counted from the congestion report, and
# without either the stage stops.
set overflow [route_overflow $route_log]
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
