# FIGURES
# Worst and total slack of each corner and the count of electrical misses, in the
# session's current parasitics. Misses on clock nets are counted apart: the tree is the
# clock stage's, and no repair here touches it.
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
    foreach check {slew capacitance fanout clock} {
        dict set figures $check 0
    }
    set check ""
    foreach line [split $electrical "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)\s*$} $line -> name]} {
            set check $name
        } elseif {$check ne "" && [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
            if {$check eq "fanout" && [regexp {^\S+\s+(\d+)\s+\d+} $line -> limit]
                    && [fanout_without_diodes $pin] <= $limit} continue
            dict incr figures [expr {[on_clock_net $pin] ? "clock" : $check}]
        }
    }
    return $figures
}

# Sign-off counts an antenna diode as capacitance but not as fanout, and so do these
# figures: a net with eight loads and the eight diodes of the routing stage's antenna
# repair (clk_gate_south_band_5_out in run R8) is within the limit.
proc fanout_without_diodes {pin} {
    set term [pin_term $pin]
    set loads 0
    foreach other [[$term getNet] getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    return $loads
}

# A pin as the timing reports print it, with the brackets of instance names unescaped.
proc pin_term {pin} {
    set block [ord::get_db_block]
    set slash [string last / $pin]
    if {$slash < 0} {
        set term [$block findBTerm $pin]
    } else {
        set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
            fail "no instance for [string range $pin 0 [expr {$slash - 1}]] in the electrical report"
        }
        set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    }
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        fail "no net for $pin in the electrical report"
    }
    return $term
}

proc on_clock_net {pin} {
    return [expr {[[[pin_term $pin] getNet] getSigType] eq "CLOCK"}]
}

proc figures_line {label figures} {
    return [format "%-22s setup slow %7.3f (%9.3f)  hold slow %7.3f  fast %7.3f (%9.3f)  slew %4d  cap %4d  fanout %4d  clock %4d" \
        $label \
        [dict get $figures setup_slow] [dict get $figures setup_slow_total] \
        [dict get $figures hold_slow] [dict get $figures hold_fast] [dict get $figures hold_fast_total] \
        [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] [dict get $figures clock]]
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

# SRAM INPUT SLEW
# repair_design leaves an SRAM input over its own slew limit (0.6 ns at the slow corner,
# against 2.5 ns for the cells) when the driver is a weak gate with a slow input, as the
# reference write selects are. Each such net gets a buffer in front of its SRAM pins and
# their diodes, between the two banks that it feeds.
proc buffer_sram_inputs {} {
    set block [ord::get_db_block]
    tee -quiet -variable report {report_check_types -max_slew -violators -no_line_splits -max_count 1000000}
    set nets {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)/(A_\S+)\s.*\(VIOLATED\)} $line -> name pin]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
        set net [[$inst findITerm $pin] getNet]
        dict set nets [$net getName] $net
    }
    dict for {name net} $nets {
        set loads {}
        set x 0
        set y 0
        set banks 0
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![[$inst getMaster] isBlock] && ![string match sram_diode_* [$inst getName]]} continue
            lappend loads [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
            if {[[$inst getMaster] isBlock]} {
                set box [$term getBBox]
                set x [expr {$x + [$box xCenter]}]
                set y [expr {$y + [$box yCenter]}]
                incr banks
            }
        }
        set location [list [ord::dbu_to_microns [expr {$x / $banks}]] [ord::dbu_to_microns [expr {$y / $banks}]]]
        # Without names of its own, insert_buffer crashes on the flat netlist. The buffer
        # and its net get different names, or the SPEF reader takes the net's nodes for
        # the buffer's pins.
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -location $location \
            -buffer_name sram_input_buffer -net_name sram_input_net
    }
    return [dict size $nets]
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
    set round 0
    while {[set count [routed_antenna_count]] > 0 && $round < $antenna_rounds} {
        puts "antennas: $count nets before round $round"
        repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30 -allow_congestion
        check_placement -verbose
        connect_supplies
        detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
        incr round
    }
    return $count
}

# NETS ACROSS THE STACK
# Metal1 to Metal3 and Metal5 do not cross a bank, so a net whose pins lie in more than
# one bank channel runs round the stack's end, while the repair's estimate of a net that
# it adds runs straight over the banks. A post-route round that split such a net for
# fanout put its new buffer on loads in three channels, estimated for a buf_1 and routed at
# 1.05 pF (run R7). Before the repair, each such net that breaks a limit or lies on a
# failing path therefore gets a buffer at the mouth of each channel that it enters, on the
# side of the stack where its driver stands; the driver then drives the mouths and its own
# channel's loads, and each buffer its channel's loads, so that every estimate follows the
# route. West of the stack's middle only nets on failing paths take part: the west channel
# is 75 um wide, and R7e's split of every such net there, the reference port register's
# bits among them, overflowed its vertical tracks by 183 in all (x = 0 to 150 um) and left
# 6 shorts over a bank; R7g's worst path after its first round ran through an unsplit
# west-side write enable over 1.26 pF. Returns the number of buffers added.
proc stack_channel {regions inst} {
    set zone [zone_of_inst $regions $inst]
    return [expr {[string match channel_* $zone] ? $zone : ""}]
}

proc stack_crossing_nets {} {
    set ::stack_timing_nets {}
    set block [ord::get_db_block]
    set regions [floorplan_regions]
    set candidates {}
    tee -quiet -variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits -max_count 1000000}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq ""} continue
        set net [sta::sta_to_db_net [$pin net]]
        if {$net ne "NULL"} {
            dict set candidates [$net getName] $net
        }
    }
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set net [$pin net]
            if {$net eq "NULL" || $net eq ""} continue
            set db_net [sta::sta_to_db_net $net]
            if {$db_net ne "NULL"} {
                dict set candidates [$db_net getName] $db_net
                dict set ::stack_timing_nets [$db_net getName] 1
            }
        }
    }
    set crossing {}
    dict for {name net} $candidates {
        if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set channels {}
        foreach term [$net getITerms] {
            set channel [stack_channel $regions [$term getInst]]
            if {$channel ne ""} {
                dict set channels $channel 1
            }
        }
        if {[dict size $channels] >= 2} {
            lappend crossing $net
        }
    }
    return $crossing
}

proc split_stack_nets {nets {master sg13g2_buf_8}} {
    global stack_split_count
    if {![info exists stack_split_count]} {
        set stack_split_count 0
    }
    set block [ord::get_db_block]
    set regions [floorplan_regions]
    lassign [dict get $regions channel_0] stack_x0 - stack_x1
    set cell [[ord::get_db] findMaster $master]
    set width [ord::dbu_to_microns [$cell getWidth]]
    set added 0
    foreach net $nets {
        set driver ""
        set by_channel {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                continue
            }
            if {![$term isInputSignal]} continue
            set channel [stack_channel $regions [$term getInst]]
            if {$channel ne ""} {
                dict lappend by_channel $channel $term
            }
        }
        if {$driver eq ""} continue
        # A mouth buffer already serves one channel from the stack's edge: splitting its
        # net again would add a buffer at the same mouth, in series (run R12's worst path
        # ran through nine).
        if {[string match stack_mouth_* [[$driver getInst] getName]] && [dict size $by_channel] <= 1} continue
        set own [stack_channel $regions [$driver getInst]]
        lassign [inst_centre [$driver getInst]] driver_x driver_y
        set east [expr {$driver_x > ($stack_x0 + $stack_x1) / 2.0}]
        # From the west, only a net on a failing path is split, or one driven from inside a
        # channel: a buffer that the repair put in channel 2 drove loads in channels 0 and 1
        # across the banks, at 983 fF routed (a round on R13's second round).
        if {!$east && $own eq "" && ![dict exists $::stack_timing_nets [$net getName]]} continue
        dict for {channel terms} $by_channel {
            if {$channel eq $own} continue
            lassign [dict get $regions $channel] - y0 - y1
            set x [expr {$east ? $stack_x1 + 4.0 : $stack_x0 - 4.0 - $width}]
            set y [expr {($y0 + $y1) / 2.0}]
            set name stack_mouth_[incr stack_split_count]
            while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
                set name stack_mouth_[incr stack_split_count]
            }
            set inst [odb::dbInst_create $block $cell $name]
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_net]
            foreach term $terms {
                $term disconnect
                $term connect $output
            }
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $output
            incr added
        }
    }
    return $added
}

# STUBBORN VIOLATIONS
# A detailed route of a few changed nets among routed ones can end its iterations with a
# handful of shorts: round 1 of run R7e left 6 on Metal5 over a bank, between split nets
# that jogged across the bank's supply straps, and the round was lost. The nets named in
# the router's violations lose their wires and are routed again from a new global route,
# up to reroute_tries times, as a routed ECO does with nets that it cannot finish.
proc violating_nets {drc_report} {
    set names {}
    if {![file exists $drc_report]} {
        return $names
    }
    set fh [open $drc_report]
    while {[gets $fh line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                dict set names $name 1
            }
        }
    }
    close $fh
    return [dict keys $names]
}

proc reroute_violations {drc_report route_iterations {reroute_tries 2}} {
    set block [ord::get_db_block]
    for {set try 0} {$try < $reroute_tries && [detailed_route_num_drvs] > 0} {incr try} {
        set destroyed 0
        foreach name [violating_nets $drc_report] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        puts "stubborn violations: [detailed_route_num_drvs], $destroyed nets routed again (try $try)"
        if {!$destroyed} break
        global_route -congestion_iterations 30 -allow_congestion
        detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1
    }
    return [detailed_route_num_drvs]
}
