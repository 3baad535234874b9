source flow/load.tcl
source flow/clock_trunk.tcl

load_stage_corners $build/4_1_stitch.odb
set block [ord::get_db_block]
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set regions [floorplan_regions]
set snapshot [placement_snapshot]
set trunk_buffer sg13g2_buf_16
set trunk_step 400.0
set pad_count 0
set tree_count 0

# RESET DISTRIBUTION
# Placement buffered the core reset by fanout alone, with trees that cross the bank stack
# and buf_1 drivers on nets routed round it. Those buffers go, and the release reaches
# every load through the zone trunk and a buffer tree inside each zone.
set net_type SIGNAL
set reset_net [$block findNet core_rst_n]
if {$reset_net eq "NULL"} {
    fail "no net core_rst_n"
}
proc is_buffer_cell {inst} {
    return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}
set reset_loads {}
set reset_buffers {}
set frontier [list $reset_net]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {[is_buffer_cell $inst] && ![$inst isDoNotTouch]} {
            lappend reset_buffers $inst
            lappend frontier [[cell_output $inst] getNet]
        } else {
            lappend reset_loads $term
        }
    }
}
foreach term $reset_loads {
    $term disconnect
}
foreach inst $reset_buffers {
    set net [[cell_output $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
set reset_zones {}
foreach term $reset_loads {
    dict lappend reset_zones [zone_of_inst $regions [$term getInst]] $term
}
lassign [inst_centre [[lindex [lmap term [$reset_net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getInst]] x y
set feeds [zone_trunk $reset_net $x $y rst_trunk]
dict for {zone terms} $reset_zones {
    lassign [dict get $feeds $zone] feed feed_x feed_y
    set top [buffer_tree $terms rst_$zone]
    $top connect [branch $feed $feed_x $feed_y {*}[term_centre $top] rst_feed_$zone]
}
puts "reset: [llength $reset_buffers] buffers removed, [llength $reset_loads] loads in [dict size $reset_zones] zones"

# CLOCK SINKS BY ZONE
# No routing layer crosses the bank stack, so a stock tree that joins sinks on both sides
# of a strip routes round it (2.3 ns of skew in run R3). Every sink of clk leaves the
# port's net here and is sorted into its zone: the bands, the corridors beside the stack,
# each bank channel and the line memory.
set net_type CLOCK
set clk_net [$block findNet clk]
set flops {}
set gates {}
set srams {}
foreach term [$clk_net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set zone [zone_of_inst $regions $inst]
    if {$master in [list $sram_bank $sram_line]} {
        dict lappend srams $zone $term
    } elseif {$master eq $clock_gate_cell} {
        dict lappend gates $zone $inst
    } else {
        dict lappend flops $zone $term
    }
    $term disconnect
}

# CLOCK TRUNK AND TAPS
# A tap stands at the centroid of its zone's flops. It drives the zone's tree and the
# zone's clock gates, each of which drives a tree of its own flops.
set pin [lindex [$clk_net getBTerms] 0]
lassign [term_centre $pin] pin_x pin_y
set root_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 7.56}]
set feeds [zone_trunk $clk_net $pin_x $root_y clk_trunk]
set roots {}

# Every branch of at most root_sinks flops is matched on its own, since the upper levels
# span a whole band in the larger trees: branches below one top arrived up to 0.24 ns
# apart (run T20), and 0.27 ns inside one branch below a top of 840 flops (run R17).
set root_sinks 64
set gate_step 200.0
proc tree_sinks {inst} {
    set sinks {}
    foreach term [[[cell_output $inst] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        if {[string match clk_tree_* [[$term getInst] getName]]} {
            lappend sinks {*}[tree_sinks [$term getInst]]
        } else {
            lappend sinks $term
        }
    }
    return $sinks
}
proc root_branches {inst} {
    global root_sinks
    set children [lmap term [[[cell_output $inst] getNet] getITerms] {
        expr {[$term isInputSignal] && [string match clk_tree_* [[$term getInst] getName]] ? [$term getInst] : [continue]}
    }]
    if {![llength $children] || [llength [tree_sinks $inst]] <= $root_sinks} {
        return [list $inst]
    }
    return [concat {*}[lmap child $children {root_branches $child}]]
}
proc add_roots {zone top} {
    global roots
    foreach inst [root_branches $top] {
        set sinks [tree_sinks $inst]
        set name clk_root_${zone}_[dict size $roots]
        $inst rename $name
        [[cell_output $inst] getNet] rename ${name}_net
        dict set roots [[cell_output $inst] getNet] [list $zone [cell_input $inst] $sinks]
    }
}

dict for {zone terms} $flops {
    lassign [dict get $feeds $zone] feed feed_x feed_y
    lassign [centroid $terms] x y
    lassign [tap_cell $feed $feed_x $feed_y $x $y $trunk_buffer clk_tap_$zone] tap tap_net
    dict set taps $zone $tap
    set top [clock_tree $terms clk_tree_$zone]
    [cell_input $top] connect $tap_net
    add_roots $zone $top
    if {![dict exists $gates $zone]} continue
    set index 0
    # A gate stands beside the top of its own tree, since its weak output cannot drive a
    # long wire (0.7 ns into an 840-flop tree from the gate's logic, run T20). Its branch
    # from the tap has a repeater every gate_step: a gate 360 um from the east column's
    # tap, with none, read 165 ps of clock slew at the typical corner (run T23).
    foreach gate [dict get $gates $zone] {
        incr index
        set gated [[cell_output $gate] getNet]
        set terms [lmap term [$gated getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        foreach term $terms {
            $term disconnect
        }
        set top [clock_tree $terms clk_tree_${zone}_gate$index]
        [cell_input $top] connect $gated
        add_roots $zone $top
        lassign [inst_centre $top] gate_x gate_y
        $gate setLocation [ord::microns_to_dbu [expr {$gate_x - 4.0}]] [lindex [$top getLocation] 1]
        lassign [inst_centre $gate] gate_x gate_y
        [cell_input $gate] connect [branch $tap_net $x $y $gate_x $gate_y clk_gate_${zone}_$index vertical $gate_step]
    }
}

# A tap drives its zone's tree and a branch to each of its gates: over eight loads (ten
# in the east column in run R18, against Liberty's fanout of 8), the loads are split by
# place among trunk buffers beside the tap, one level that every branch of the zone shares.
proc limit_tap_fanout {tap_net x y zone} {
    global trunk_buffer
    set loads [lmap term [$tap_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] <= 8} {
        return 0
    }
    set points [lmap term $loads {list $term {*}[term_centre $term]}]
    set index 0
    foreach group [even_groups $points [expr {([llength $loads] + 7) / 8}]] {
        set inst [new_cell $trunk_buffer clk_tap_${zone}_fan[incr index] $x $y]
        set net [new_net [$inst getName]_net]
        [cell_output $inst] connect $net
        [cell_input $inst] connect $tap_net
        foreach point $group {
            [lindex $point 0] disconnect
            [lindex $point 0] connect $net
        }
    }
    puts "tap of $zone: [llength $loads] loads split among $index buffers"
    return $index
}
dict for {zone tap} $taps {
    lassign [inst_centre $tap] x y
    limit_tap_fanout [[cell_output $tap] getNet] $x $y $zone
}

foreach zone [dict keys $gates] {
    if {![dict exists $flops $zone]} {
        fail "clock gates in $zone, which has no tap"
    }
}

# SRAM CLOCKS
# The SRAM inputs need about 1.06 ns of hold at the slow corner and 0.41 ns at the fast
# one, against a flop's 0.39 ns and 0.18 ns clock to output, so every SRAM clock pin is
# driven ahead of the flops that launch into it and capture its data. The banks of a
# channel have a branch of their own from the trunk's node at the channel's mouth, the
# line memory one from the trunk's root, each delayed below to lead every flop by sram_lead.
# The lead is set on placement estimates and grew by 0.11 to 0.22 ns to the routed layout
# (run R6: 1.03 to 1.09 ns here, 1.20 to 1.29 ns at the slow corner and 0.52 to 0.55 ns
# at the fast one after routing). Every path into an SRAM loses the lead from its setup
# budget, the worst paths of R6 among them, so the lead here aimed at about 1.0 ns after
# routing with 0.80 ns. The global route's trim below only delays the SRAM branches, to
# sram_trim_lead, and cannot lengthen a lead: with the new tree the trim added little to
# the roots, and 0.80 ns here gave 0.811 ns on the global route and 0.334 ns at the fast
# corner, short of 0.35 ns (run T29). The lead here is therefore sram_trim_lead itself.
set sram_lead 1.0
dict for {zone pins} $srams {
    lassign [dict get $feeds $zone] feed feed_x feed_y
    set sum 0.0
    foreach term $pins {
        set sum [expr {$sum + [lindex [term_centre $term] 0]}]
    }
    set x [expr {$sum / [llength $pins]}]
    set y [expr {$zone eq "line_memory" ? [lindex [term_centre [lindex $pins 0]] 1] - 5.0 : $feed_y}]
    lassign [tap_cell $feed $feed_x $feed_y $x $y sg13g2_buf_8 clk_sram_$zone] tap tap_net
    dict set sram_taps $zone $tap
    foreach term $pins {
        $term connect $tap_net
    }
}

# RING CLOCK TREE
# ring_clk's flops get a tree built as the zones' are: eight loads a buffer (Liberty's
# fanout limit), level by level from the sinks up, each buffer at its loads' centroid and
# sized by their load, and trunk buffers from the port to its top. The tool's tree that
# stood here left its leaf buffers up to 240 um from their sinks' centroid, and the
# legalizer moved one of them 206 um: three ring flops read 154 ps of clock slew at the
# typical corner against 150 ps (run R18).
set ring_net [$block findNet ring_clk]
if {$ring_net eq "NULL"} {
    fail "no net ring_clk"
}
# Each zone that holds ring flops gets a tree of its own, and a branch from the port: one
# tree over both zones joined flops on either side of the line memory in one leaf, and its
# top drove 212 fF of wire to them (run T25). The branch runs along the north band first,
# since the port stands above the bank stack: down first, the east column's branch crossed
# the stack (run T27).
set ring_terms [lmap term [$ring_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
set ring_zones {}
set ring_tops {}
foreach term $ring_terms {
    $term disconnect
    dict lappend ring_zones [zone_of_inst $regions [$term getInst]] $term
}
lassign [term_centre [lindex [$ring_net getBTerms] 0]] ring_x ring_y
dict for {zone terms} $ring_zones {
    set ring_top [clock_tree $terms ring_tree_$zone]
    dict set ring_tops $zone [list $ring_top $terms]
    lassign [inst_centre $ring_top] top_x top_y
    [cell_input $ring_top] connect [branch $ring_net $ring_x $ring_y $top_x $top_y ring_trunk_$zone horizontal]
    puts "ring_clk: [llength $terms] sinks in $zone"
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the mean clock arrival, so the SDC is read again now that
# the tree exists.
set ::clock_tree_built 1
read_constraints
legalize_changes $snapshot
set pad_snapshot [placement_snapshot]

# ZONE MATCHING
# Each root's mid-range arrival at the slow corner is brought up to the latest root's by
# delay cells ahead of it, in rounds on fresh estimates of the legal placement. The SRAM
# branches are then delayed until each SRAM leads the earliest flop by sram_lead.
proc sram_arrival {tap} {
    set times {}
    foreach term [[[cell_output $tap] getNet] getITerms] {
        if {[$term isInputSignal]} {
            lappend times [rise_arrival [sta::find_pin [[$term getInst] getName]/A_CLK] slow]
        }
    }
    return [tcl::mathfunc::max {*}$times]
}
set fh [open $reports/4_cts_zones.txt w]
set fh_trim [open $reports/4_cts_trim.txt w]
proc measure_roots {{source placement}} {
    global roots
    estimate_parasitics -$source
    sta::worst_slack_cmd max
    set ranges {}
    dict for {net root} $roots {
        set times [lmap term [lindex $root 2] {rise_arrival [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]] slow}]
        dict set ranges $net [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $ranges
}
proc middle {range} {
    return [expr {([lindex $range 0] + [lindex $range 1]) / 2}]
}

# A zone's common delay goes ahead of its tap first, as few cells in one place, and each
# round is legalized before it is measured, since a delay cell moved by the legalizer
# drives a longer wire.
set ranges [measure_roots]
set before $ranges
set latest [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {middle $range}]]
dict for {zone tap} $taps {
    set room ""
    dict for {net root} $roots {
        if {[lindex $root 0] ne $zone} continue
        set deficit [expr {$latest - [middle [dict get $ranges $net]]}]
        if {$room eq "" || $deficit < $room} {
            set room $deficit
        }
    }
    pad_input [cell_input $tap] [pad_choice $room] clk_tap_$zone
}
# The ring_clk port stands above the north band, so the east column's ring tree hangs at
# the end of the longer branch: its flops arrived 0.58 ns after the north band's on the
# estimate (run T28). Each ring zone's top is delayed until its mid-range arrival at the
# slow corner meets the latest zone's, once, before the rounds' legalization.
set ring_ranges {}
dict for {zone top} $ring_tops {
    set times [lmap term [lindex $top 1] {rise_arrival [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]] slow}]
    dict set ring_ranges $zone [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set ring_latest [tcl::mathfunc::max {*}[lmap range [dict values $ring_ranges] {middle $range}]]
dict for {zone top} $ring_tops {
    set pads [pad_choice [expr {$ring_latest - [middle [dict get $ring_ranges $zone]]}]]
    puts [format "ring_clk %s: mid-range %.3f ns, latest %.3f ns, %d delay cells" $zone \
        [middle [dict get $ring_ranges $zone]] $ring_latest [llength $pads]]
    pad_input [cell_input [lindex $top 0]] $pads ring_pad_$zone
}
for {set round 0} {$round < 6} {incr round} {
    legalize_changes $pad_snapshot
    set pad_snapshot [placement_snapshot]
    set ranges [measure_roots]
    set latest [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {middle $range}]]
    set earliest [tcl::mathfunc::min {*}[lmap range [dict values $ranges] {lindex $range 0}]]
    set padded 0
    if {$round < 4} {
        dict for {net range} $ranges {
            lassign [dict get $roots $net] zone input
            set pads [pad_choice [expr {$latest - [middle $range]}]]
            if {![llength $pads]} continue
            pad_input $input $pads clk_pad_$zone
            incr padded
        }
    } else {
        dict for {zone tap} $sram_taps {
            set arrival [sram_arrival $tap]
            if {$round == 4} {
                dict set sram_before $zone $arrival
            }
            set pads [pad_choice [expr {$earliest - $sram_lead - $arrival}]]
            if {![llength $pads]} continue
            pad_input [cell_input $tap] $pads clk_sram_$zone
            incr padded
        }
    }
    puts $fh [format "round %d  latest mid-range %6.3f ns  earliest flop %6.3f ns  padded %d" $round $latest $earliest $padded]
}
legalize_changes $pad_snapshot
set ranges [measure_roots]
set earliest [tcl::mathfunc::min {*}[lmap range [dict values $ranges] {lindex $range 0}]]
puts $fh ""
puts $fh [format "%-34s %-14s %6s %15s %15s" root zone sinks before_ns after_ns]
dict for {net root} $roots {
    puts $fh [format "%-34s %-14s %6d %7.3f %7.3f %7.3f %7.3f" [$net getName] [lindex $root 0] [llength [lindex $root 2]] \
        {*}[dict get $before $net] {*}[dict get $ranges $net]]
}
puts $fh ""
puts $fh [format "%-14s %12s %12s" sram_branch before_lead_ns after_lead_ns]
dict for {zone tap} $sram_taps {
    puts $fh [format "%-14s %12.3f %12.3f" $zone [expr {$earliest - [dict get $sram_before $zone]}] [expr {$earliest - [sram_arrival $tap]}]]
}
close $fh
estimate_parasitics -placement

set fh [open $reports/4_cts_before_repair.txt w]
puts $fh [format "slow setup worst %8.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
puts $fh [format "fast hold  worst %8.3f ns" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
close $fh

# TIMING REPAIR
# Setup is repaired to a margin of 0.1 ns: at zero the repair stopped 33 ps short on the
# reset distribution's recovery paths, and the margin carries it past them.
set cts_setup_margin 0.1
set hold_margin 0.03
# Flops keep their size, as in the post-route rounds: in run R18 this repair made 16 of
# the south band's flops sdfrbpq_2, the legalizer found room for them up to 284 um away,
# and their leaves, built and sized for where they stood, gave 27 clock pins over 150 ps
# and a root that spread 0.2 ns on the routed layout.
set_dont_use [clocked_masters]
set snapshot [placement_snapshot]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
unset_dont_use [clocked_masters]
set_dont_use $place_dont_use
legalize_changes $snapshot
optimize_mirroring
check_placement -verbose
connect_supplies

# CLOCK TRIM ON THE GLOBAL ROUTE
# Routed round the strips and through the crowded east column, some roots' wires run
# longer than the placement estimate (clk skew 0.26 ns estimated, 0.52 ns on the global
# route of the same tree). The roots are therefore matched again on a global route, and
# each round's new delay cells are routed incrementally.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -allow_congestion
# The smallest delay cell adds 0.149 ns, so roots matched by delay cells alone stay up to
# that far apart: in run T9 the east column's roots ended with mid-ranges 0.14 ns apart
# and clk skew 0.356 ns on the global route. A root whose deficit is below one delay cell
# but at least root_step has its own buffer made one size smaller instead, one size a
# round, which delays its whole tree by a few tens of picoseconds.
set root_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set root_step 0.03
set trim_rounds 6
# The trim stops once the skew is within trim_skew: each further round moves the roots'
# arrivals by more than it gains (R17: 0.309 ns in round 4, 0.438 ns after round 5).
set trim_skew 0.30
for {set round 0} {$round < $trim_rounds} {incr round} {
    set ranges [measure_roots global_routing]
    set latest [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {middle $range}]]
    set low [tcl::mathfunc::min {*}[lmap range [dict values $ranges] {lindex $range 0}]]
    set high [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]
    set pads {}
    set smaller {}
    dict for {net range} $ranges {
        set deficit [expr {$latest - [middle $range]}]
        set chosen [pad_choice $deficit]
        if {[llength $chosen]} {
            dict set pads $net $chosen
        } elseif {$deficit >= $root_step} {
            set driver [[lindex [dict get $roots $net] 1] getInst]
            set size [lsearch -exact $root_sizes [[$driver getMaster] getName]]
            if {$size >= 0 && $size < [llength $root_sizes] - 1} {
                dict set smaller $net [lindex $root_sizes [expr {$size + 1}]]
            }
        }
    }
    puts $fh_trim [format "global route round %d  clk skew %6.3f ns  roots padded %d  root buffers made smaller %d" \
        $round [expr {$high - $low}] [dict size $pads] [dict size $smaller]]
    if {![dict size $pads] && ![dict size $smaller]} break
    if {$high - $low <= $trim_skew} break
    global_route -start_incremental
    set trim_snapshot [placement_snapshot]
    dict for {net chosen} $pads {
        lassign [dict get $roots $net] zone input
        pad_input $input $chosen clk_trim_$zone
    }
    dict for {net master} $smaller {
        [[lindex [dict get $roots $net] 1] getInst] swapMaster [[ord::get_db] findMaster $master]
    }
    legalize_changes $trim_snapshot
    connect_supplies
    global_route -end_incremental -allow_congestion
}
# The roots' trim delays every flop, so each SRAM branch is delayed again to keep its lead
# near sram_trim_lead on the global route: a longer lead is taken from every path into the
# SRAM. The placement estimate then read up to 0.05 ns less (run R17), and 1.0 ns at the
# slow corner gave 0.41 ns at the fast one in R16.
set sram_trim_lead 1.0
set ranges [measure_roots global_routing]
set earliest [tcl::mathfunc::min {*}[lmap range [dict values $ranges] {lindex $range 0}]]
global_route -start_incremental
set trim_snapshot [placement_snapshot]
dict for {zone tap} $sram_taps {
    set pads [pad_choice [expr {$earliest - $sram_trim_lead - [sram_arrival $tap]}]]
    puts $fh_trim [format "sram branch %-14s lead %6.3f ns  delay cells %d" $zone [expr {$earliest - [sram_arrival $tap]}] [llength $pads]]
    pad_input [cell_input $tap] $pads clk_sram_$zone
}
legalize_changes $trim_snapshot
connect_supplies
global_route -end_incremental -allow_congestion
set ranges [measure_roots global_routing]
puts $fh_trim [format "global route final  clk skew %6.3f ns" \
    [expr {[tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]] - [tcl::mathfunc::min {*}[lmap range [dict values $ranges] {lindex $range 0}]]}]]
puts $fh_trim ""
puts $fh_trim [format "%-34s %-14s %-14s %8s %8s" root zone buffer min_ns max_ns]
dict for {net range} $ranges {
    puts $fh_trim [format "%-34s %-14s %-14s %8.3f %8.3f" [$net getName] [lindex [dict get $roots $net] 0] \
        [[[[lindex [dict get $roots $net] 1] getInst] getMaster] getName] {*}$range]
}
close $fh_trim
set clock_report $reports/4_cts_clocks_groute.txt
set clock_parasitics "from the global route"
set clock_report_stops {span count}
source scripts/clock_report.tcl

# REPORTS
estimate_parasitics -placement
set fh [open $reports/4_cts_timing.txt w]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
        puts $fh [format "%-6s %-6s worst %8.3f ns  total %10.3f ns" $corner $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
close $fh
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/4_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/4_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.txt
report_clock_skew > $reports/4_cts_skew_tool.txt
report_design_area > $reports/4_cts_area.txt

set clock_report $reports/4_cts_clocks.txt
unset clock_parasitics
set clock_report_stops {span count}
source scripts/clock_report.tcl

check_constrained
check_macros
check_supplies
save_stage 4_cts
write_verilog $build/4_cts.v
