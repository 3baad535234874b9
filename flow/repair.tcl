# FIGURES
# Worst and total slack of each corner and the count of electrical misses, in the
# session's current parasitics.
proc repair_figures {} {
    set figures {}
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        foreach {side name} {max setup min hold} {
            dict set figures ${name}_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            dict set figures ${name}_${corner}_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
    }
    # OpenSTA's own violation counters crash on the fanout check, so the report is counted.
    tee -quiet -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -max_count 1000000}
    foreach check {slew capacitance fanout} {
        dict set figures $check 0
    }
    set check ""
    foreach line [split $electrical "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> name]} {
            set check $name
        } elseif {$check ne "" && [string match "*(VIOLATED)*" $line]} {
            dict incr figures $check
        }
    }
    return $figures
}

proc figures_line {label figures} {
    return [format "%-22s setup slow %7.3f (%9.3f)  hold slow %7.3f  fast %7.3f (%9.3f)  slew %4d  cap %4d  fanout %4d" \
        $label \
        [dict get $figures setup_slow] [dict get $figures setup_slow_total] \
        [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures hold_fast_total] \
        [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout]]
}

proc repair_met {figures} {
    foreach name {setup_slow hold_slow hold_fast} {
        if {[dict get $figures $name] < 0} {
            return 0
        }
    }
    foreach name {slew capacitance fanout} {
        if {[dict get $figures $name] > 0} {
            return 0
        }
    }
    return 1
}

# REBUFFER CHAINS
# repair_timing can string dozens of rebuffer cells along a side path and then stop on
# it. Chains of at least chain_length such buffers, each driving only the next, are
# named here so that they can be taken out.
proc rebuffer_chains {{chain_length 4}} {
    set block [ord::get_db_block]
    set next {}
    set has_previous {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $loads] != 1} continue
        set load [[lindex $loads 0] getInst]
        if {![string match rebuffer* [$load getName]]} continue
        dict set next $inst $load
        dict set has_previous $load 1
    }
    set names {}
    dict for {head load} $next {
        if {[dict exists $has_previous $head]} continue
        set chain [list $head]
        set inst $head
        while {[dict exists $next $inst]} {
            set inst [dict get $next $inst]
            lappend chain $inst
        }
        if {[llength $chain] >= $chain_length} {
            lappend names {*}[lmap inst $chain {$inst getName}]
        }
    }
    return $names
}

# remove_buffers with no instance strips every buffer in the design, the clock tree
# included, so it is only called with names.
proc remove_rebuffer_chains {} {
    set names [rebuffer_chains]
    if {[llength $names]} {
        remove_buffers {*}$names
    }
    return [llength $names]
}

# TEST CONTROLS
# Repairs run on the functional constraints with scan_en and test_mode left free, so that
# they also see the paths that only shift mode times: the reset synchronizers' bypass
# from the reset pins, under the same 7.52 ns bound as the synchronized reset. The
# stage's own reports give each mode's figures from sessions of their own.
proc free_test_controls {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# ANTENNAS ON THE ROUTED WIRES
proc routed_antenna_count {} {
    set count [check_antennas]
    if {![string is integer -strict $count]} {
        fail "check_antennas gave no count"
    }
    return $count
}

# A rerouted net can break the rule again, so diodes and a detailed route are repeated
# until the check is clean or antenna_rounds have run. Fill goes first, to leave the
# diodes room, and the caller fills again.
proc repair_routed_antennas {drc_report route_iterations {antenna_rounds 4}} {
    remove_fillers
    for {set round 0} {$round < $antenna_rounds} {incr round} {
        set count [routed_antenna_count]
        puts "antennas: $count nets in round $round"
        if {$count == 0} break
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
        check_placement -verbose
        connect_supplies
        detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
    }
    return [routed_antenna_count]
}
