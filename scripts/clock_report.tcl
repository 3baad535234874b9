# Run alone as
#   CLOCK_ODB=db.odb CLOCK_REPORT=out.txt openroad -no_init -exit scripts/clock_report.tcl
# or sourced by the flow with clock_report set in a session that has both corners loaded.
# CLOCK_EDIT names a Tcl file that changes the database before the measurement.

# Inside the flow a failure leaves the database as failed.odb.
proc clock_fail {message} {
    if {[info commands fail] ne ""} {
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
    set_thread_count $threads
    set fast_libs [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_sram/lib/${sram_bank}_fast_1p32V_m55C.lib \
        $kit/sg13g2_sram/lib/${sram_line}_fast_1p32V_m55C.lib]
    define_corners slow fast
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
    source $platform/setRC.tcl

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
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        set parasitics "extracted"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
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

proc is_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" || ([$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL")}]
}

# Registers fed by an SRAM's outputs, directly or through a few gates.
proc capture_flops {inst} {
    set found {}
    set frontier {}
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend frontier [$term getNet]
        }
    }
    set seen {}
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set load [$term getInst]
                if {[[$load getMaster] isBlock]} continue
                if {[is_flop $load]} {
                    if {[[$term getMTerm] getName] in {D SCD}} {
                        dict set found [$load getName] 1
                    }
                    continue
                }
                if {[dict exists $seen $load]} continue
                dict set seen $load 1
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $found]
}

# MEASURE
sta::worst_slack_cmd max
set block [ord::get_db_block]
set failures {}
set fh [open $clock_report w]
puts $fh "Parasitics $parasitics. Arrivals are the latest rising edge at each clock pin, in ns."
puts $fh ""
puts $fh [format "%-9s %-5s %6s %9s %9s %9s %9s" clock corner flops min_ns mean_ns max_ns skew_ns]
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
    foreach corner {slow fast} {
        set times {}
        foreach pin $pins {
            set time [clock_arrival $pin $clock $corner max]
            if {$time eq ""} {
                clock_fail "no $corner arrival of $clock at [get_full_name $pin]"
            }
            lappend times $time
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $fh [format "%-9s %-5s %6d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
}

# SRAM CLOCKS AGAINST THEIR CAPTURE FLOPS
# An SRAM must be clocked no later than the earliest flop that captures its read data.
puts $fh ""
puts $fh [format "%-40s %-5s %9s %9s %9s %9s %6s" sram corner clock_ns capture_min capture_max margin flops]
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [list $sram_bank $sram_line]} continue
    incr srams
    set name [$inst getName]
    set clock_pin [sta::find_pin "$name/A_CLK"]
    if {$clock_pin eq "NULL"} {
        clock_fail "$name has no A_CLK pin"
    }
    set captures {}
    foreach flop [capture_flops $inst] {
        lappend captures [sta::find_pin "$flop/CLK"]
    }
    if {![llength $captures]} {
        clock_fail "$name has no capture flops"
    }
    foreach corner {slow fast} {
        set sram_time [clock_arrival $clock_pin clk $corner max]
        if {$sram_time eq ""} {
            clock_fail "no $corner clock arrival at $name"
        }
        set times {}
        foreach pin $captures {
            set time [clock_arrival $pin clk $corner max]
            if {$time eq ""} {
                clock_fail "no $corner clock arrival at capture flop [get_full_name $pin]"
            }
            lappend times $time
        }
        set low [tcl::mathfunc::min {*}$times]
        set margin [expr {$low - $sram_time}]
        puts $fh [format "%-40s %-5s %9.3f %9.3f %9.3f %9.3f %6d" $name $corner $sram_time $low \
            [tcl::mathfunc::max {*}$times] $margin [llength $times]]
        if {$margin < 0} {
            lappend failures "$name is clocked [format %.3f [expr {-$margin}]] ns after its first capture flop at $corner"
        }
    }
}
if {$srams != 9} {
    lappend failures "expected 9 SRAMs, found $srams"
}
puts $fh ""
if {[llength $failures]} {
    foreach failure $failures {
        puts $fh "FAIL $failure"
    }
    close $fh
    clock_fail [lindex $failures 0]
}
puts $fh "PASS every SRAM is clocked no later than its capture flops"
close $fh
puts "clock report: $clock_report"
