source flow/load.tcl
source flow/repair.tcl

# POST-ROUTE REPAIR
# Rounds on the routed database: the design is extracted, repaired for the electrical
# limits, setup and hold on the extracted parasitics, the cells that the repair added or
# resized are legalized, only the nets whose pins changed are routed again, globally
# and then in detail, and the antennas on the new wires are repaired. Each round runs in
# sessions of its own (flow/post_route_round.tcl, in two phases): once a session has run
# a global route, the resizer builds its trees from the global routes, and a repair in
# the next round stopped on a net whose route it could not follow (RSZ-0074, run Q5).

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
# A changed net is repaired on its placement estimate, which its new route can miss by
# far (a buf_1 on a rerouted net of 250 fF gave -1.08 ns after the first round of run R6),
# so the rounds go on until both modes meet setup, hold and the electrical limits, or
# post_route_rounds have run (R6's database: -1.083, -0.336 and -0.141 ns after rounds 1
# to 3, run Q5). R10's fourth round gained nothing on its third (-0.673 against -0.647 ns),
# so three rounds were run. A round can also end worse than the one before it (R12: -0.920
# ns after its second round, -1.023 ns after its third), so the stage keeps the best round
# that it timed, not the last; with that, R13's steady gains (-1.381, -0.576 ns after
# rounds 1 and 2) are given a fourth round.
set post_route_rounds 4

# A round's score: first the number of sign-off classes that it misses (setup, hold,
# electrical limits and clock slew, over both modes), then its worst setup slack, then
# its count of slew and capacitance misses.
proc round_score {by_mode} {
    set misses {setup 0 hold 0 electrical 0 clock 0}
    set worst inf
    set electrical 0
    dict for {mode figures} $by_mode {
        if {[dict get $figures setup_slow] < 0} { dict set misses setup 1 }
        if {[dict get $figures hold_slow] < 0 || [dict get $figures hold_fast] < 0} { dict set misses hold 1 }
        set count [expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout]}]
        if {$count > 0} { dict set misses electrical 1 }
        if {[dict get $figures clock] > 0} { dict set misses clock 1 }
        set worst [expr {min($worst, [dict get $figures setup_slow])}]
        set electrical [expr {max($electrical, $count)}]
    }
    return [list [tcl::mathop::+ {*}[dict values $misses]] $worst $electrical]
}
proc better_score {a b} {
    lassign $a misses_a worst_a electrical_a
    lassign $b misses_b worst_b electrical_b
    if {$misses_a != $misses_b} { return [expr {$misses_a < $misses_b}] }
    if {$worst_a != $worst_b} { return [expr {$worst_a > $worst_b}] }
    return [expr {$electrical_a < $electrical_b}]
}

set database $build/5_route.odb
set best ""
for {set round 0} {1} {incr round} {
    set spef $build/5_3_round_$round.spef
    file delete $spef
    set met 1
    set by_mode {}
    foreach mode {func shift} {
        set figures [time_database $database $spef $mode round_$round]
        summary_line "round $round" $mode $figures
        dict set by_mode $mode $figures
        set met [expr {$met && [repair_met $figures] && [dict get $figures clock] == 0}]
    }
    set score [round_score $by_mode]
    if {$best eq "" || [better_score $score [lindex $best 1]]} {
        set best [list $round $score $database $spef]
    }
    if {$met || $round == $post_route_rounds} break
    set output $build/5_3_round_[expr {$round + 1}].odb
    set round_summary $reports/5_3_round_[expr {$round + 1}].txt
    set log $build/logs/5_3_round_[expr {$round + 1}].log
    set roots_output $build/5_3_round_[expr {$round + 1}]_roots.odb
    set changes $build/5_3_round_[expr {$round + 1}]_changes.txt
    set round_env [list ROUND=[expr {$round + 1}] ROUND_SPEF=$spef ROUND_SUMMARY=$round_summary ROUND_CHANGES=$changes]
    set roots_env [list ROUND_PHASE=roots ROUND_INPUT=$database ROUND_OUTPUT=$roots_output]
    set repair_env [list ROUND_PHASE=repair ROUND_INPUT=$roots_output ROUND_OUTPUT=$output]
    file delete $output
    # A round that stops is run once more, since both such stops so far came without a
    # message from the tool (a segmentation fault in repair_timing in run Q6, R11's second
    # round after its late-root repair). A second stop leaves the last round's database as
    # the stage's result, and the summary and the log say so; sign-off then judges what
    # that round left. The second try takes out no buffers (ROUND_TRY, in
    # flow/post_route_round.tcl).
    set failed ""
    foreach try {1 2} {
        file delete $output $roots_output $changes
        if {![catch {exec env {*}$round_env {*}$roots_env ROUND_TRY=$try openroad -no_init -no_splash -exit flow/post_route_round.tcl > $log 2>@1} message]
                && [file exists $roots_output] && [file exists $changes]
                && ![catch {exec env {*}$round_env {*}$repair_env ROUND_TRY=$try openroad -no_init -no_splash -exit flow/post_route_round.tcl >> $log 2>@1} message]
                && [file exists $output]} {
            set failed ""
            break
        }
        set failed $message
        file copy -force $log [file rootname $log]_try$try.log
        puts $summary "round [expr {$round + 1}] try $try FAILED ($message), see [file rootname $log]_try$try.log"
        flush $summary
    }
    if {$failed ne ""} {
        puts $summary "round [expr {$round + 1}] FAILED twice; the stage keeps round $round's database"
        puts "post-route round [expr {$round + 1}] failed twice, see $log; the stage keeps round $round's database"
        break
    }
    set fh [open $round_summary]
    puts -nonewline $summary [read $fh]
    close $fh
    flush $summary
    set database $output
}

# ELECTRICAL ROUND
# The last round's reroute can leave a net over a limit with no round after it to drive
# it (R22: one pin at 2.664 ns against 2.507 ns after its fourth round, the only miss at
# sign-off). If the kept round has such a net, one more round in the electrical phase
# (flow/post_route_round.tcl) drives it from the kept round's database and extraction,
# and is kept in its place if it scores better.
lassign $best best_round best_score best_database best_spef
if {[lindex $best_score 2] > 0} {
    set round [expr {$round + 1}]
    set output $build/5_3_electrical.odb
    set round_summary $reports/5_3_electrical.txt
    set log $build/logs/5_3_electrical.log
    set round_env [list ROUND=$round ROUND_PHASE=electrical ROUND_SPEF=$best_spef ROUND_SUMMARY=$round_summary \
        ROUND_INPUT=$best_database ROUND_OUTPUT=$output]
    set failed ""
    foreach try {1 2} {
        file delete $output
        if {![catch {exec env {*}$round_env openroad -no_init -no_splash -exit flow/post_route_round.tcl > $log 2>@1} message]
                && [file exists $output]} {
            set failed ""
            break
        }
        set failed $message
        file copy -force $log [file rootname $log]_try$try.log
        puts $summary "round $round (electrical) try $try FAILED ($message), see [file rootname $log]_try$try.log"
        flush $summary
    }
    if {$failed ne ""} {
        puts $summary "round $round (electrical) FAILED twice; the stage keeps round $best_round's database"
        puts "post-route round $round (electrical) failed twice, see $log; the stage keeps round $best_round's database"
    } else {
        set fh [open $round_summary]
        puts -nonewline $summary [read $fh]
        close $fh
        set spef $build/5_3_electrical.spef
        file delete $spef
        set by_mode {}
        foreach mode {func shift} {
            set figures [time_database $output $spef $mode electrical]
            summary_line "round $round" $mode $figures
            dict set by_mode $mode $figures
        }
        set score [round_score $by_mode]
        if {[better_score $score $best_score]} {
            set best [list $round $score $output $spef]
        }
    }
}
lassign $best best_round best_score best_database best_spef
lassign $best_score best_misses best_worst best_electrical
puts $summary [format "kept round %d: %d classes missed, worst setup %.3f ns, %d electrical misses in the worse mode" \
    $best_round $best_misses $best_worst $best_electrical]
close $summary
file copy -force $best_database $build/5_3_post_route.odb
