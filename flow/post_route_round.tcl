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

# The setup repair works on estimates for every net that it touches, and the nets that it
# touched routed slower than it judged: R10's rounds 3 and 4 ended their repairs at
# +0.055 and +0.022 ns and measured -0.647 and -0.673 ns once routed. Part of that gap is
# the estimate's mean error, which the calibration below takes out; the rest, the spread
# between nets (the nets on R10's worst paths read 1.2 to 1.8 times their estimate's wire
# capacitance), is what the setup margin covers.
set post_route_setup_margin 0.25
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

# PHASES
# A round runs in two sessions. The first (ROUND_PHASE=roots) matches the clock roots
# again on the extraction, below, and writes its database with the list of the cells and
# nets that it changed; the second (ROUND_PHASE=repair) reads that database and repairs.
# In one session, the repair after the roots' matching cells were taken out stopped twice
# with a segmentation fault in repair_timing (R18's fourth round), with the timing read
# again in between.
#
# A third phase (ROUND_PHASE=electrical) follows the last round when the round that the
# stage keeps still has a net over a slew, capacitance or fanout limit: R22's fourth and
# last round left one pin at 2.664 ns against 2.507 ns at the slow corner, on a net that
# the round's reroute had made, and no round came after it to drive that net. It reads the
# kept round's database and extraction, puts a buf_8 beside the driver of each net over a
# limit (drive_violator_nets, below), repairs the design rules with the rounds' margin,
# and routes the changed nets again. It matches no clock root and repairs no setup or
# hold, so it changes only what the electrical limits need.
set phase $::env(ROUND_PHASE)
if {$phase ni {roots repair electrical}} {
    fail "ROUND_PHASE is $phase, not roots, repair or electrical"
}
set summary [open $::env(ROUND_SUMMARY) [expr {$phase eq "repair" ? "a" : "w"}]]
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

# ESTIMATE CALIBRATION
# The placement estimate runs each net straight, and the routed nets detour round the
# bank stack and through the crowded channels: on R10's round-3 layout the extraction gave
# 1.21 times the estimate's wire capacitance, summed over every eighth signal net. Every
# net that the repair changes is estimated, so the platform's signal wire resistance and
# capacitance per unit length are scaled by that ratio, measured afresh in each round on
# the layout that the round reads. The extraction still stands for every unchanged net.
proc sampled_wire_capacitance {nets} {
    set scene [sta::find_scene slow]
    set sum 0.0
    foreach net $nets {
        set sum [expr {$sum + [$net wire_capacitance $scene max]}]
    }
    return $sum
}
proc estimate_calibration {spef} {
    global platform stage_corners
    set sample {}
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} continue
        if {[incr count] % 8} continue
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net ne "" && $sta_net ne "NULL"} {
            lappend sample $sta_net
        }
    }
    if {[llength $sample] < 1000} {
        fail "estimate calibration: only [llength $sample] nets sampled"
    }
    set extracted [sampled_wire_capacitance $sample]
    estimate_parasitics -placement
    set estimated [sampled_wire_capacitance $sample]
    if {$estimated <= 0.0 || $extracted <= 0.0} {
        fail "estimate calibration: wire capacitance $extracted extracted, $estimated estimated"
    }
    set ratio [expr {$extracted / $estimated}]
    # The platform's table again, its signal wire scaled by the ratio for each corner.
    set fh [open $platform/setRC.tcl]
    set table [read $fh]
    close $fh
    set scaled 0
    foreach corner $stage_corners {
        set factor [corner_factor $corner]
        foreach line [split $table "\n"] {
            if {![regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> r c]} continue
            set_wire_rc -signal -resistance [expr {$r * $ratio}] -capacitance [expr {$c * $factor * $ratio}] -corner $corner
            incr scaled
        }
    }
    if {$scaled != [llength $stage_corners]} {
        fail "estimate calibration: no signal wire line of the expected form in $platform/setRC.tcl"
    }
    estimate_parasitics -placement
    read_corner_spefs $spef $stage_corners
    return [list [llength $sample] $extracted $estimated $ratio]
}
if {$phase eq "repair"} {
    lassign [estimate_calibration $spef] sampled extracted estimated wire_ratio
    puts $summary [format "round %d: estimate calibrated on %d nets: %.1f pF extracted, %.1f pF estimated, signal wire scaled by %.3f" \
        $round $sampled [expr {$extracted * 1e12}] [expr {$estimated * 1e12}] $wire_ratio]
    flush $summary
}

set snapshot [placement_snapshot]
set signatures [net_signatures]

# CLOCK ROOTS LATE ON THE ROUTED LAYOUT
# The tree stage matches its roots on a global route, and a root whose routed wire detours
# arrives late: in R10, channel 0's capture gate drove 1,902 um of routed wire (Metal3 and
# Metal5, round the top bank) to a root 440 um east of it, and that root's flops arrived
# 0.33 ns after their match (clk skew 0.467 ns against 0.35 ns). A root whose latest flop
# arrives more than clock_skew_limit less clock_skew_margin after the earliest flop of clk
# loses the matching cells in front of it, nearest first, until their delays, as timed on
# the extraction, make up the excess, but never so many that its earliest flop would
# come before the earliest of clk; if they fall short and its own buffer was made
# smaller by the trim, that buffer is made one size larger (below). Hold is repaired after this.
source flow/clock_trunk.tcl
set clock_skew_limit 0.35
set clock_skew_margin 0.05
set sram_floor_lead 0.95
set root_sizes {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
proc clock_tree_sinks {net} {
    set sinks {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
                set out [[cell_output $inst] getNet]
                if {$out ne "NULL"} {
                    lappend frontier $out
                }
            } elseif {[[$term getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks [sta::find_pin [$inst getName]/[[$term getMTerm] getName]]
            }
        }
    }
    return $sinks
}
proc net_loads {net} {
    return [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
}
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}
proc repair_late_roots {} {
    global clock_skew_limit clock_skew_margin sram_floor_lead root_sizes summary round
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    set ranges {}
    foreach inst [$block getInsts] {
        if {![regexp {^clk_root_} [$inst getName]] || ![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
        set sinks [clock_tree_sinks [[cell_output $inst] getNet]]
        if {![llength $sinks]} continue
        set times [lmap pin $sinks {rise_arrival $pin slow}]
        dict set ranges $inst [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    if {![dict size $ranges]} {
        fail "no clock roots found"
    }
    set earliest [tcl::mathfunc::min {*}[lmap range [dict values $ranges] {lindex $range 0}]]
    set latest [tcl::mathfunc::max {*}[lmap range [dict values $ranges] {lindex $range 1}]]
    puts $summary [format "round %d: clk roots %d, earliest flop %.3f ns, latest %.3f ns, skew %.3f ns" \
        $round [dict size $ranges] $earliest $latest [expr {$latest - $earliest}]]
    # Each flop that launches into an SRAM or captures from it has a floor: its SRAM's clock
    # arrival plus sram_floor_lead. A root's room is the least margin of its flops over
    # their floors, and its matching cells are taken out only within that room: a round
    # on R18's third round took them out on 62 roots and left the line memory leading its
    # flops by 0.828 ns at the slow corner and 0.347 ns at the fast one, short of 0.85 and
    # 0.35 ns. At 0.95 ns the fast corner's lead keeps about 0.4 ns.
    set floors {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set clock_pin [sta::find_pin "[$inst getName]/A_CLK"]
        if {$clock_pin eq "" || $clock_pin eq "NULL"} {
            fail "[$inst getName] has no A_CLK pin"
        }
        set floor [expr {[rise_arrival $clock_pin slow] + $sram_floor_lead}]
        foreach flop [concat [capture_flops $inst] [launch_flops $inst]] {
            if {![dict exists $floors $flop] || [dict get $floors $flop] < $floor} {
                dict set floors $flop $floor
            }
        }
    }
    if {![dict size $floors]} {
        fail "no flops found around the SRAMs"
    }
    # The cells and their delays are read first, on the timing of the unchanged netlist,
    # and taken out afterwards.
    set plans {}
    dict for {root range} $ranges {
        set excess [expr {[lindex $range 1] - $earliest - ($clock_skew_limit - $clock_skew_margin)}]
        if {$excess <= 0} continue
        set room inf
        foreach pin [clock_tree_sinks [[cell_output $root] getNet]] {
            set flop [[sta::sta_to_db_inst [$pin instance]] getName]
            if {[dict exists $floors $flop]} {
                set room [expr {min($room, [rise_arrival $pin slow] - [dict get $floors $flop])}]
            }
        }
        set saved 0.0
        set elements {}
        set term [cell_input $root]
        while {$saved < $excess} {
            set net [$term getNet]
            set driver [net_driver $net]
            if {$driver eq ""} break
            set element [$driver getInst]
            if {![regexp {^clk_(trim|pad)_} [$element getName]] || [llength [net_loads $net]] != 1} break
            set input [cell_input $element]
            set delay [expr {[rise_arrival [sta::find_pin [$element getName]/[[$driver getMTerm] getName]] slow]
                - [rise_arrival [sta::find_pin [$element getName]/[[$input getMTerm] getName]] slow]}]
            if {[lindex $range 0] - $saved - $delay < $earliest || $saved + $delay > $room} break
            lappend elements [list $element $delay]
            set saved [expr {$saved + $delay}]
            set term $input
        }
        # A root whose cells fall short, and whose own buffer the trim made smaller, is made
        # one size larger where the gain taken for it, 0.6 of its own delay, keeps both
        # bounds: made a buf_8 from a buf_2 at once for 0.040 ns over, R18's
        # clk_root_north_band_57 brought its flops 0.27 ns earlier in a round on R18's third
        # round, and the line memory then led them by 0.828 ns.
        set larger ""
        set size [lsearch -exact $root_sizes [[$root getMaster] getName]]
        if {$saved < $excess && $size > 0} {
            set output [cell_output $root]
            set own [expr {[rise_arrival [sta::find_pin [$root getName]/[[$output getMTerm] getName]] slow]
                - [rise_arrival [sta::find_pin [$root getName]/[[[cell_input $root] getMTerm] getName]] slow]}]
            set gain [expr {0.6 * $own}]
            if {[lindex $range 0] - $saved - $gain >= $earliest && $saved + $gain <= $room} {
                set larger [lindex $root_sizes [expr {$size - 1}]]
            }
        }
        dict set plans $root [list $excess $saved $elements $larger]
    }
    # CLOCK ROOTS EARLY ON THE ROUTED LAYOUT
    # A late root without matching cells left stays late (R13's clk_root_south_band_1, 0.064
    # ns over after its own buffer went back to buf_8, a round on R13's third round), and
    # the skew is then closed from the other side: a root whose earliest flop arrives more
    # than clock_skew_limit less clock_skew_margin before the latest flop that the late
    # repairs leave gets buf_2 stages in front of it, each timed as the stages already in
    # front of the roots time on the extraction, but never so many that its latest flop
    # would come after that latest flop.
    set latest_after [tcl::mathfunc::max {*}[lmap {root range} $ranges {
        expr {[dict exists $plans $root] ? [lindex $range 1] - [lindex [dict get $plans $root] 1] : [lindex $range 1]}
    }]]
    set stage_delays {}
    foreach inst [$block getInsts] {
        if {![regexp {^clk_(trim|pad)_} [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_2"} continue
        set output [cell_output $inst]
        set input [cell_input $inst]
        lappend stage_delays [expr {[rise_arrival [sta::find_pin [$inst getName]/[[$output getMTerm] getName]] slow]
            - [rise_arrival [sta::find_pin [$inst getName]/[[$input getMTerm] getName]] slow]}]
    }
    set early_plans {}
    if {[llength $stage_delays]} {
        set stage_delay [tcl::mathfunc::max {*}$stage_delays]
        dict for {root range} $ranges {
            if {[dict exists $plans $root]} continue
            set deficit [expr {$latest_after - ($clock_skew_limit - $clock_skew_margin) - [lindex $range 0]}]
            if {$deficit <= 0} continue
            set stages [expr {int(ceil($deficit / $stage_delay))}]
            set room [expr {int(floor(($latest_after - [lindex $range 1]) / $stage_delay))}]
            set stages [expr {min($stages, $room)}]
            if {$stages > 0} {
                dict set early_plans $root [list $deficit $stages $stage_delay]
            }
        }
    }
    set repaired 0
    set buffer [[ord::get_db] findMaster sg13g2_buf_2]
    dict for {root plan} $early_plans {
        lassign $plan deficit stages stage_delay
        set names {}
        for {set stage 0} {$stage < $stages} {incr stage} {
            set term [cell_input $root]
            set net [$term getNet]
            set index 0
            while {[$block findInst clk_pad_early_$index] ne "NULL" || [$block findNet clk_pad_early_${index}_net] ne "NULL"} {
                incr index
            }
            set name clk_pad_early_$index
            set inst [odb::dbInst_create $block $buffer $name]
            $inst setLocation {*}[$root getLocation]
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            $term disconnect
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $output
            $term connect $output
            lappend names $name
        }
        puts $summary [format "round %d: clock root %s early by %.3f ns: %d stages of %.3f ns put in front: %s" \
            $round [$root getName] $deficit $stages $stage_delay [join $names ", "]]
        incr repaired
    }
    dict for {root plan} $plans {
        lassign $plan excess saved elements larger
        set removed {}
        foreach item $elements {
            lassign $item element delay
            set term [cell_input $root]
            set net [$term getNet]
            set input [cell_input $element]
            set feed [$input getNet]
            $term disconnect
            $input disconnect
            [cell_output $element] disconnect
            lappend removed [format "%s (%.3f ns)" [$element getName] $delay]
            odb::dbInst_destroy $element
            odb::dbNet_destroy $net
            $term connect $feed
        }
        set resized ""
        if {$larger ne ""} {
            set resized " and its [[$root getMaster] getName] made $larger"
            $root swapMaster [[ord::get_db] findMaster $larger]
        }
        puts $summary [format "round %d: clock root %s late by %.3f ns: %d matching cells taken out (%.3f ns)%s: %s" \
            $round [$root getName] $excess [llength $removed] $saved $resized [join $removed ", "]]
        incr repaired
    }
    return $repaired
}
if {$phase eq "roots"} {
    set late_roots [repair_late_roots]
    flush $summary
    set fh [open $::env(ROUND_CHANGES) w]
    puts $fh "roots $late_roots"
    set after [placement_snapshot]
    dict for {name key} $after {
        if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $key} {
            puts $fh [list inst $name]
        }
    }
    dict for {name pins} [net_signatures] {
        if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
            puts $fh [list net $name]
        }
    }
    close $fh
    close $summary
    write_db $::env(ROUND_OUTPUT)
    exit
}
# The first session's changes count as this round's: its cells are legalized and its
# nets routed again with the repair's.
if {$phase eq "electrical"} {
    set changes_text "roots 0"
} else {
    set fh [open $::env(ROUND_CHANGES)]
    set changes_text [read $fh]
    close $fh
}
set late_roots ""
foreach line [split $changes_text "\n"] {
    if {$line eq ""} continue
    lassign $line kind name
    switch $kind {
        roots { set late_roots $name }
        inst { dict unset snapshot $name }
        net { dict unset signatures $name }
        default { fail "$::env(ROUND_CHANGES): unknown line $line" }
    }
}
if {$late_roots eq ""} {
    fail "$::env(ROUND_CHANGES) gives no count of late roots"
}

# NETS BROKEN ONLY ELECTRICALLY FROM THE WEST CHANNEL
# The reference port register's bits stand in the west channel and drive loads in three
# bank channels: after R10's rounds 24 of them read up to 1,058 fF on a flop's Q and 4.87 ns
# of slew. They are on no failing path, so split_stack_nets leaves them, and the design
# repair judges them on an estimate straight over the banks, which meets the limits. A
# split at the west mouths sent each bit up and down the 75 um west channel and overflowed
# it (R7e). Such a net instead gets a buf_8 on its driver's west side, which takes every load: the
# net keeps its route and its tracks, and the buffer's 2.4 pF limit covers the routed wire.
proc drive_west_nets {nets {master sg13g2_buf_8}} {
    global stack_split_count
    if {![info exists stack_split_count]} {
        set stack_split_count 0
    }
    set block [ord::get_db_block]
    set regions [floorplan_regions]
    lassign [dict get $regions channel_0] stack_x0 - stack_x1
    set cell [[ord::get_db] findMaster $master]
    set added 0
    foreach net $nets {
        if {[dict exists $::stack_timing_nets [$net getName]]} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        lassign [inst_centre [$driver getInst]] driver_x driver_y
        if {$driver_x > ($stack_x0 + $stack_x1) / 2.0 || [stack_channel $regions [$driver getInst]] ne ""} continue
        set name stack_drive_[incr stack_split_count]
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
            set name stack_drive_[incr stack_split_count]
        }
        set inst [odb::dbInst_create $block $cell $name]
        set box [[$driver getInst] getBBox]
        $inst setLocation [expr {[$box xMin] - [$cell getWidth]}] [$box yMin]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        foreach term [net_loads $net] {
            $term disconnect
            $term connect $output
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        incr added
    }
    return $added
}

# CELLS AWAY FROM THEIR NETS
# Placement left some cells on the failing paths far from every pin that they connect:
# after R11's first round, the last gates before u_frame_engine.pair_sum[106] alternated
# between x = 516 and x = 721 um, four nets of 0.07 to 0.14 pF in a row (1.81 ns on the
# nand3_1 alone). A combinational cell on a
# failing path that stands more than path_cell_reach from the median of its nets' other
# pins is moved there, in path order, before the repair, unless that point lies in no
# zone (inside the bank stack); the legalizer then finds it a site.
set path_cell_reach 40.0
proc move_path_cells {reach} {
    set block [ord::get_db_block]
    set regions [floorplan_regions]
    set moved 0
    set seen {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            if {[catch {sta::sta_to_db_inst [$pin instance]} inst]} continue
            if {$inst eq "NULL" || $inst eq "" || [dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            if {[$inst isDoNotTouch] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set clocked 0
            set xs {}
            set ys {}
            foreach term [$inst getITerms] {
                if {[[$term getMTerm] getSigType] eq "CLOCK"} {
                    set clocked 1
                }
                set net [$term getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[$net getSigType] eq "CLOCK"} {
                    set clocked 1
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    lassign [term_centre $other] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {$clocked || [llength $xs] < 2} continue
            set xs [lsort -real $xs]
            set ys [lsort -real $ys]
            set middle [expr {[llength $xs] / 2}]
            set x [lindex $xs $middle]
            set y [lindex $ys $middle]
            lassign [inst_centre $inst] inst_x inst_y
            if {abs($inst_x - $x) + abs($inst_y - $y) <= $reach || [region_of $regions $x $y] eq ""} continue
            set master [$inst getMaster]
            $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
                [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            incr moved
        }
    }
    return $moved
}
# On the detailed route's own layout the failing paths are many (23 ns in all in R11), and
# moving their cells there changed 1,174 nets and made R12's first round worse than R11's
# (-2.606 against -1.837 ns); moved from the second round on, 35 cells took R11's first
# round to -0.179 ns (R11x). The cells are moved from the second round on.
set path_cells 0
if {$round >= 2 && $phase eq "repair"} {
    set path_cells [move_path_cells $path_cell_reach]
}
puts $summary "round $round: $path_cells cells on failing paths moved to their nets"
flush $summary

# NETS OVER A LIMIT ON THE EXTRACTION
# A flop keeps its size in the rounds (below), so a flop's output over its capacitance or
# slew limit is left to buffering, which the repair judges on the estimate: after a round
# on R13's second round, four transport and port registers drove 315 to 351 fF of routed
# wire against 300 fF, from the east column to a bank channel and a band. The same holds
# for any driver whose routed net detours far from the straight line that the estimate
# draws: R18 kept a scheduler net from the east column to channel 2 at 2.744 ns of slew
# against 2.507 (the estimate met the limit, so the repair left it), and a bank output,
# A_DOUT[7] of u_ref_bank_p0_b1, at 77.67 fF against 64 fF into a single buffer. Such a net
# gets a buf_8 beside its driver, which takes every load, unless it was split at the
# stack's mouths or its driver is such a buffer already; beside a macro's pin the buffer
# stands beside the macro's edge at the pin, where the bank's pins face the channel.
proc electrical_violator_nets {} {
    set nets {}
    tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators -no_line_splits -max_count 1000000}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq ""} continue
        set net [sta::sta_to_db_net [$pin net]]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}
proc drive_violator_nets {nets skip {master sg13g2_buf_8}} {
    global stack_split_count
    if {![info exists stack_split_count]} {
        set stack_split_count 0
    }
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    set added 0
    foreach net $nets {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        if {[lsearch -exact $skip $net] >= 0} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set driver_inst [$driver getInst]
        if {[string match stack_drive_* [$driver_inst getName]]} continue
        set loads [net_loads $net]
        if {![llength $loads]} continue
        set name stack_drive_[incr stack_split_count]
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
            set name stack_drive_[incr stack_split_count]
        }
        set inst [odb::dbInst_create $block $cell $name]
        set box [$driver_inst getBBox]
        if {[[$driver_inst getMaster] isBlock]} {
            lassign [term_centre $driver] pin_x pin_y
            set pin_y [ord::microns_to_dbu $pin_y]
            $inst setLocation [expr {[ord::microns_to_dbu $pin_x] - [$cell getWidth] / 2}] \
                [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - [$cell getHeight] : [$box yMax]}]
        } else {
            $inst setLocation [expr {[$box xMin] - [$cell getWidth]}] [$box yMin]
        }
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        foreach term $loads {
            $term disconnect
            $term connect $output
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $output
        incr added
    }
    return $added
}

set violators [electrical_violator_nets]
proc load_names {net} {
    return [lsort [lmap term [net_loads $net] {list [[$term getInst] getName] [[$term getMTerm] getName]}]]
}
if {$phase eq "electrical"} {
    # A net over a limit with loads in a bank channel is split at that channel's mouth,
    # from the west too: in R24 the fourth round's buf_8 beside a west-channel driver,
    # stack_drive_84, drove fanout21732 in a bank channel 414 um east through a route that
    # the router took round the stack, and that load read 2.665 ns of slew. Each other net
    # over a limit gets a buf_8 beside its driver.
    set crossing {}
    set ::stack_timing_nets {}
    set before {}
    foreach net $violators {
        dict set ::stack_timing_nets [$net getName] 1
        dict set before [$net getName] [load_names $net]
    }
    set mouth_buffers [split_stack_nets $violators]
    set unsplit [lmap net $violators {expr {[load_names $net] eq [dict get $before [$net getName]] ? $net : [continue]}}]
    set drive_buffers [drive_violator_nets $unsplit {}]
    puts $summary "round $round: [llength $violators] nets over a limit on the extraction: [join [lmap net $violators {$net getName}] {, }]; $mouth_buffers mouth buffers, $drive_buffers drive buffers"
    flush $summary
} else {
    set crossing [stack_crossing_nets]
    set mouth_buffers [split_stack_nets $crossing]
    set drive_buffers [drive_west_nets $crossing]
    incr drive_buffers [drive_violator_nets $violators $crossing]
}
# The split is made in the database, under the resizer's parasitics, which then stop the
# repair (EST-0104, run R7d): every net is estimated again and the extraction read again.
# A split net keeps its extracted wire to the far channels, less the pins that it lost
# (the reader warns of each, STA-1651), until the route that follows replaces it.
if {$mouth_buffers || $drive_buffers || $late_roots || $path_cells} {
    estimate_parasitics -placement
    read_corner_spefs $spef $stage_corners
}
# CLOCKED CELLS KEEP THEIR SIZE
# An upsized flop that finds no room beside it is legalized into the nearest free row,
# which can lie across a bank: in a round on R10's third round the repair made
# u_field_engine.current[34] an sdfrbpq_2, the legalizer put it in channel 3, and its
# south band leaf net then ran 520 um round the stack. No cell with a clock pin is chosen
# as a new size while the round repairs, and a flop's output net can still be buffered.
set clocked_masters [clocked_masters]
set_dont_use $clocked_masters

# THE REPAIR WORKS ON ESTIMATES, NOT ON GLOBAL ROUTES
# repair_timing treats a design in which every signal net has a wire as routed: it then
# takes its parasitics as the router's, builds its buffer trees from global routes and
# follows its changes in the global router, none of which this session has set up, and
# OpenROAD stops with a segmentation fault (grt::GlobalRouter::getPinGridPositions under
# the buffer removal, grt::GlobalRouter::addDirtyNet under an upsizing). A round whose
# earlier steps added no cell leaves every net routed, so the nets of the worst path
# lose their wires here; the route below routes them again with the changed nets, and
# the repair keeps to the placement estimates that this session has calibrated.
proc unroute_worst_path {} {
    set nets {}
    set path_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
        fail "no path found to take out of the routed state"
    }
    foreach pin [[$path_end path] pins] {
        if {[catch {sta::sta_to_db_pin $pin} term] || $term eq "NULL" || $term eq ""} continue
        if {[catch {$term getNet} net] || $net eq "NULL"} continue
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
        odb::dbWire_destroy [$net getWire]
    }
    return [dict keys $nets]
}
set unrouted {}
if {[design_is_routed]} {
    set unrouted [unroute_worst_path]
}
if {[design_is_routed]} {
    fail "the design still counts as routed before the repair"
}
puts $summary "round $round: [llength $unrouted] nets of the worst path unrouted before the repair[expr {[llength $unrouted] ? ": [join $unrouted {, }]" : ""}]"
flush $summary

set_dont_use $delay_cells
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
if {$phase eq "electrical"} {
    set sram_nets 0
} else {
    set sram_nets [buffer_sram_inputs]
    # The repair swaps no pins: on the routed database a pin swap's disconnect reaches the
    # global router's net callback, which stopped the session with a segmentation fault
    # (grt::GlobalRouter::addDirtyNet under rsz::SwapPinsMove::swapPins) in the fourth round
    # of R18 and of R19, in both tries each time. A second try also takes out no buffers:
    # in R27's third round both tries stopped with a segmentation fault under the buffer
    # removal's slew estimate (grt::GlobalRouter::getPinGridPositions under
    # rsz::UnbufferMove::doMove).
    set setup_moves [list -skip_pin_swap]
    if {[info exists ::env(ROUND_TRY)] && $::env(ROUND_TRY) > 1} {
        lappend setup_moves -skip_buffer_removal
    }
    repair_timing -setup -setup_margin $post_route_setup_margin -repair_tns 100 {*}$setup_moves
    if {[dict get [repair_figures] setup_slow] < 0 && [remove_rebuffer_chains]} {
        repair_timing -setup -setup_margin $post_route_setup_margin -repair_tns 100 {*}$setup_moves
    }
    # Taking buffers out leaves drivers over the fanout and slew limits, so the design
    # repair runs again before the hold repair.
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $post_route_hold_margin
}
if {$phase eq "electrical"} {
    unset_dont_use $delay_cells
}
unset_dont_use $clocked_masters
set_dont_use [concat $place_dont_use sg13g2_buf_1 sg13g2_buf_2]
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
puts $summary "round $round: $late_roots late clock roots, $drive_buffers drive buffers beside west-channel drivers, [llength $crossing] nets across the stack split by $mouth_buffers mouth buffers, $changed nets changed, $sram_nets SRAM input nets buffered, global route overflow $overflow, router violations $violations, antenna nets $antenna_nets"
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
