proc power_fail {message} {
    puts stderr "POWER FAIL: $message"
    exit 1
}

foreach name {POWER_ODB POWER_SAIF POWER_SCOPE POWER_PARASITICS POWER_OUT POWER_MAX_UNANNOTATED} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        power_fail "$name is not set"
    }
}
set odb $::env(POWER_ODB)
set out $::env(POWER_OUT)
set parasitics $::env(POWER_PARASITICS)
foreach file [list $odb $::env(POWER_SAIF)] {
    if {![file readable $file]} {
        power_fail "cannot read $file"
    }
}

source flow/settings.tcl
set_thread_count 4

# TYPICAL CORNER
set libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_bank}_typ_1p20V_25C.lib \
    $kit/sg13g2_sram/lib/${sram_line}_typ_1p20V_25C.lib]
foreach lib $libs {
    if {![file readable $lib]} {
        power_fail "cannot read $lib"
    }
    read_liberty $lib
}
read_db $odb
set block [ord::get_db_block]
if {[llength [$block getInsts]] == 0} {
    power_fail "$odb holds no instances"
}

# CONSTRAINTS
# Once the tree is built (its zone taps exist), the SDC counts the port budgets from the
# tree's arrivals, so the flag goes before the read and the clocks are propagated.
set tree_built [expr {[llength [get_cells -quiet clk_tap_*]] > 0}]
if {$tree_built} {
    set ::clock_tree_built 1
}
tee -quiet -variable sdc_log {read_sdc constraints/func.sdc}
if {[regexp -nocase {error} $sdc_log]} {
    puts $sdc_log
    power_fail "constraints/func.sdc did not read cleanly"
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
# The platform's wire table is the nominal one, which is the typical corner's.
source $platform/setRC.tcl
switch $parasitics {
    spef {
        if {![info exists ::env(POWER_SPEF)] || ![file readable $::env(POWER_SPEF)]} {
            power_fail "parasitics from a SPEF, but POWER_SPEF is not readable"
        }
        read_spef $::env(POWER_SPEF)
    }
    placement {
        estimate_parasitics -placement
    }
    global_routing {
        set_routing_layers -signal $signal_layers -clock $clock_layers
        foreach {layer adjustment} $layer_adjustment {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route -congestion_iterations 50 -allow_congestion
        estimate_parasitics -global_routing
    }
    default {
        power_fail "unknown parasitics source $parasitics"
    }
}

# ACTIVITY
tee -quiet -variable saif_log [list read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)]
puts $saif_log
if {![regexp {Annotated\s+(\d+)\s+pin activities} $saif_log -> saif_pins] || $saif_pins == 0} {
    power_fail "read_saif annotated no pins under scope $::env(POWER_SCOPE)"
}
tee -quiet -variable annotation_log {report_activity_annotation -report_unannotated}
set fh [open $out/unannotated.txt w]
puts $fh $annotation_log
close $fh
set unannotated -1
foreach line [split $annotation_log "\n"] {
    if {[regexp {^unannotated\s+(\d+)\s*$} $line -> count]} {
        set unannotated $count
    }
}
if {$unannotated < 0} {
    puts $annotation_log
    power_fail "no unannotated count in the activity annotation report"
}
puts "power: $saif_pins pins annotated from the SAIF, $unannotated pins left unannotated"
if {$unannotated > $::env(POWER_MAX_UNANNOTATED)} {
    power_fail "$unannotated pins are unannotated (at most $::env(POWER_MAX_UNANNOTATED)), listed in $out/unannotated.txt"
}

# INSTANCE POWER
set scene [sta::cmd_scene]
set fh [open $out/instances.tsv w]
puts $fh "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $fh "[get_full_name $inst]\t[get_property $inst ref_name]\t$internal\t$switching\t$leakage\t$total"
}
close $fh
report_power -digits 6 > $out/report_power.txt

# CLOCK NETWORKS
# Each tree is walked from its port through every cell that passes the clock on, so a cell
# carries its depth below the port, the zone of the tap above it and whether a clock gate
# lies above it. A flop or an SRAM ends the walk.
proc is_sink {master} {
    return [expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]}]
}

proc walk_clock {fh tree port zone} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        power_fail "no net on port $port"
    }
    set frontier [list [list [$bterm getNet] 1 $zone 0]]
    set seen {}
    set cells 0
    set sinks 0
    while {[llength $frontier]} {
        set next {}
        foreach item $frontier {
            lassign $item net level zone gated
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                set master [$inst getMaster]
                if {[is_sink $master]} {
                    puts $fh "sink\t$tree\t$name\t[$master getName]\t$level\t$zone\t$gated\t[[$iterm getMTerm] getName]"
                    incr sinks
                    continue
                }
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set cell_zone $zone
                if {[regexp {^clk_(tap|sram)_(north_band|south_band|east_column|west_channel|channel_\d|line_memory)} $name -> kind tap_zone]} {
                    set cell_zone $tap_zone
                }
                set cell_gated [expr {$gated || [string match sg13g2_slgcp_* [$master getName]]}]
                set outputs 0
                foreach output [$inst getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    lappend next [list [$output getNet] [expr {$level + 1}] $cell_zone $cell_gated]
                    incr outputs
                }
                if {$outputs} {
                    puts $fh "cell\t$tree\t$name\t[$master getName]\t$level\t$cell_zone\t$cell_gated\t"
                    incr cells
                }
            }
        }
        set frontier $next
    }
    puts "power: $tree tree has $cells cells and $sinks sinks"
    if {$sinks == 0} {
        power_fail "the $tree tree reaches no flop"
    }
}

set fh [open $out/clock_cells.tsv w]
puts $fh "kind\ttree\tinstance\tcell\tlevel\tzone\tgated\tpin"
walk_clock $fh clk clk trunk
walk_clock $fh ring_clk ring_clk ring
close $fh
puts "power: done"
