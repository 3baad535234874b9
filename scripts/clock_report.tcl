# Run alone as
#   CLOCK_ODB=db.odb CLOCK_REPORT=out.txt openroad -no_init -exit scripts/clock_report.tcl
# or sourced by the flow with clock_report set in a session that has both corners loaded.
# CLOCK_EDIT names a Tcl file that changes the database before the measurement.

# Inside the flow a failure leaves the database as failed.odb.
proc clock_fail {message} {
    if {![info exists ::clock_alone] && [info commands fail] ne ""} {
        fail "clock report: $message"
    }
    puts stderr "CLOCK REPORT FAIL: $message"
    exit 1
}

# SESSION
if {![info exists clock_report]} {
    foreach name {CLOCK_ODB CLOCK_REPORT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            clock_fail "$name is not set"
        }
    }
    if {![file readable $::env(CLOCK_ODB)]} {
        clock_fail "cannot read $::env(CLOCK_ODB)"
    }
    set clock_report $::env(CLOCK_REPORT)
    source flow/settings.tcl
    source flow/zones.tcl
    source flow/corners.tcl
    set ::clock_alone 1
    proc fail {message} {
        clock_fail $message
    }
    set_thread_count $threads
    set fast_libs [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_sram/lib/${sram_bank}_fast_1p32V_m55C.lib \
        $kit/sg13g2_sram/lib/${sram_line}_fast_1p32V_m55C.lib]
    set stage_corners {slow fast}
    define_corners {*}$stage_corners
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $::env(CLOCK_ODB)
    if {[info exists ::env(CLOCK_EDIT)] && $::env(CLOCK_EDIT) ne ""} {
        source $::env(CLOCK_EDIT)
    }
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    apply_corner_rc

    # A routed database is extracted, a placed one estimated.
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set spef [file join [file dirname $clock_report] clock_report.spef]
        write_spef $spef
        read_corner_spefs $spef $stage_corners
        set parasitics "extracted"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
} elseif {[info exists clock_parasitics]} {
    set parasitics $clock_parasitics
} else {
    set parasitics "estimated from placement"
}

# ARRIVALS
# The latest (or earliest) arrival of the clock's rising edge at a pin, in ns, at one corner.
proc clock_arrival {pin clock corner side} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} continue
        if {$path_corner ne $corner || $path_clock ne $clock} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
            set found $time
        }
    }
    $paths finish
    return $found
}

# is_flop, capture_flops and launch_flops are in flow/zones.tcl, which the post-route
# rounds share.

# MEASURE
# The budgets: skew between any two clk flops at the slow corner, and the lead of every
# SRAM clock over the flops that launch into it and capture from it, at both corners.
set skew_budget 0.35
set sram_lead {slow 0.85 fast 0.35}
sta::worst_slack_cmd max
set block [ord::get_db_block]
set regions [floorplan_regions]
set failures {}
set fh [open $clock_report w]
puts $fh "Parasitics $parasitics. Arrivals are the latest rising edge at each clock pin, in ns."
puts $fh ""
puts $fh [format "%-9s %-14s %-5s %6s %9s %9s %9s %9s" clock zone corner flops min_ns mean_ns max_ns skew_ns]
foreach clock {clk ring_clk} {
    if {[get_clocks -quiet $clock] eq ""} {
        clock_fail "clock $clock is not defined"
    }
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
        if {[[[$pin instance] liberty_cell] name] in [list $sram_bank $sram_line]} continue
        lappend pins $pin
    }
    if {![llength $pins]} {
        clock_fail "clock $clock reaches no register"
    }
    set zones {}
    foreach pin $pins {
        set zone [zone_of_inst $regions [sta::sta_to_db_inst [$pin instance]]]
        dict lappend zones $zone $pin
    }
    foreach corner {slow fast} {
        set all {}
        foreach zone [concat [lsort [dict keys $zones]] all] {
            if {$zone eq "all"} {
                set times $all
            } else {
                set times {}
                foreach pin [dict get $zones $zone] {
                    set time [clock_arrival $pin $clock $corner max]
                    if {$time eq ""} {
                        clock_fail "no $corner arrival of $clock at [get_full_name $pin]"
                    }
                    lappend times $time
                }
                lappend all {*}$times
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $fh [format "%-9s %-14s %-5s %6d %9.3f %9.3f %9.3f %9.3f" $clock $zone $corner [llength $times] $low $mean $high [expr {$high - $low}]]
        }
        if {$clock eq "clk" && $corner eq "slow" && $high - $low > $skew_budget} {
            lappend failures skew "clk skew [format %.3f [expr {$high - $low}]] ns at the slow corner, over $skew_budget ns"
        }
    }
}

# CLOCK NETS ACROSS THE STACK
# No routing layer crosses the stack, so a clock net that joins a driver and a load on
# opposite sides of a strip is routed round one end of it. Such a connection fails when
# that detour exceeds stack_detour, a little more than the way round a strip's end from
# a pin just inside it. The line memory counts as the north band.
set stack_detour 50.0
set stack_x0 [lindex [dict get $regions channel_0] 0]
set stack_x1 [lindex [dict get $regions channel_0] 2]
proc stack_side {regions inst} {
    set zone [zone_of_inst $regions $inst]
    if {$zone eq "line_memory"} {
        return north_band
    }
    if {$zone in {west_channel east_column}} {
        return ""
    }
    return $zone
}
set crossing 0
foreach net [$block getNets] {
    set clocked [expr {[$net getSigType] eq "CLOCK"}]
    set driver ""
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] in {CLK A_CLK GCLK}} {
            set clocked 1
        }
        if {[$term isOutputSignal]} {
            set driver $term
        }
    }
    if {!$clocked || $driver eq ""} continue
    set from [stack_side $regions [$driver getInst]]
    if {$from eq ""} continue
    lassign [term_centre $driver] from_x
    foreach term [$net getITerms] {
        if {$term eq $driver} continue
        set to [stack_side $regions [$term getInst]]
        if {$to eq "" || $to eq $from} continue
        lassign [term_centre $term] to_x
        set west [expr {max(0.0, $from_x - $stack_x0) + max(0.0, $to_x - $stack_x0)}]
        set east [expr {max(0.0, $stack_x1 - $from_x) + max(0.0, $stack_x1 - $to_x)}]
        set detour [expr {min($west, $east)}]
        if {$detour > $stack_detour} {
            incr crossing
            puts $fh [format "FAIL clock net %s spans the stack: %s in %s to %s in %s, %.1f um round it" [$net getName] \
                [[$driver getInst] getName] $from [[$term getInst] getName] $to $detour]
            if {$crossing == 1} {
                lappend failures span "clock net [$net getName] spans the stack"
            }
        }
    }
}
puts $fh "clock nets across the stack: $crossing"

# SRAM CLOCKS AGAINST THEIR FLOPS
# Each SRAM must be clocked ahead of the flops that capture its read data and of those
# that launch into its inputs by the designed lead.
puts $fh ""
puts $fh [format "%-44s %-5s %8s %8s %8s %8s %8s %6s" sram corner clock_ns capture launch lead needed flops]
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $sram_bank $sram_line]} continue
    incr srams
    set name [$inst getName]
    set clock_pin [sta::find_pin "$name/A_CLK"]
    if {$clock_pin eq "NULL"} {
        clock_fail "$name has no A_CLK pin"
    }
    set captures [lmap flop [capture_flops $inst] {sta::find_pin "$flop/CLK"}]
    set launches [lmap flop [launch_flops $inst] {sta::find_pin "$flop/CLK"}]
    if {![llength $captures]} {
        clock_fail "$name has no capture flops"
    }
    if {![llength $launches]} {
        clock_fail "$name has no launch flops"
    }
    foreach corner {slow fast} {
        set sram_time [clock_arrival $clock_pin clk $corner max]
        if {$sram_time eq ""} {
            clock_fail "no $corner clock arrival at $name"
        }
        set earliest {}
        foreach group [list $captures $launches] {
            set times {}
            foreach pin $group {
                set time [clock_arrival $pin clk $corner max]
                if {$time eq ""} {
                    clock_fail "no $corner clock arrival at [get_full_name $pin]"
                }
                lappend times $time
            }
            lappend earliest [tcl::mathfunc::min {*}$times]
        }
        set lead [expr {[tcl::mathfunc::min {*}$earliest] - $sram_time}]
        set needed [dict get $sram_lead $corner]
        puts $fh [format "%-44s %-5s %8.3f %8.3f %8.3f %8.3f %8.3f %6d" $name $corner $sram_time {*}$earliest $lead $needed \
            [expr {[llength $captures] + [llength $launches]}]]
        if {$lead < $needed} {
            lappend failures lead "$name leads its flops by [format %.3f $lead] ns at $corner, short of $needed ns"
        }
    }
}
if {$srams != 9} {
    lappend failures count "expected 9 SRAMs, found $srams"
}
# Inside the flow only the kinds listed in clock_report_stops stop the stage, since the
# budgets are met on the routed layout; run alone, every failure counts.
puts $fh ""
set stop ""
foreach {kind failure} $failures {
    if {[info exists clock_report_stops] && $kind ni $clock_report_stops} {
        puts $fh "OVER ON THE ESTIMATE $failure, judged again on the routed layout"
        continue
    }
    puts $fh "FAIL $failure"
    if {$stop eq ""} {
        set stop $failure
    }
}
if {![llength $failures]} {
    puts $fh "PASS clk skew within $skew_budget ns, no clock net across the stack, every SRAM leads its flops by the designed lead"
}
close $fh
if {$stop ne ""} {
    clock_fail $stop
}
puts "clock report: $clock_report"
