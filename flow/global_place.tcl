source flow/load.tcl
load_stage $build/2_floorplan.odb
set block [ord::get_db_block]
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# The timing-driven placer's rebuffering stops on the reset trees (RSZ-2008, wire step
# options empty). Nets with over 400 sinks are held during global placement and get
# their buffer trees from repair_design in the next stage.
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] > 400} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
global_placement -density $place_density -timing_driven
foreach net $held {
    $net setDoNotTouch 0
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin reaches back to through clock gates
# and buffers.
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# SCAN STITCHING
# Chains 0 to 14 share the clk flops in equal parts and chain 15 takes the ring_clk flops.
# Each domain is ordered in a serpentine over 40 um bands, so every chain is one compact
# stretch of the die. A synchroniser's first stage never ends a chain: it moves to the front.
set flops {}
# Timing-driven placement may have resized scan flops, so they are found by their scan pin.
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk ring_clk}} {
        fail "flop [$inst getName] is clocked from '$root'"
    }
    dict lappend flops $root $inst
    dict set domain $inst $root
}
proc first_stage {inst} {
    global domain
    set data [driver_of [[$inst findITerm D] getNet]]
    if {$data ne "" && [dict exists $domain [$data getInst]]} {
        return [expr {[dict get $domain [$data getInst]] ne [dict get $domain $inst]}]
    }
    set reset [[$inst findITerm RESET_B] getNet]
    return [expr {$reset ne "NULL" && [llength [$reset getBTerms]] > 0}]
}
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int([ord::dbu_to_microns $y] / 40.0)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
set chains {}
set ordered [serpentine [dict get $flops clk]]
set count [llength $ordered]
for {set chain 0} {$chain < 15} {incr chain} {
    set first [expr {$chain * $count / 15}]
    set last [expr {($chain + 1) * $count / 15 - 1}]
    lappend chains [lrange $ordered $first $last]
}
lappend chains [serpentine [dict get $flops ring_clk]]

set scan_enable_net [[$block findBTerm scan_en] getNet]
set chain 0
foreach members $chains {
    while {[first_stage [lindex $members end]]} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        set input [$inst findITerm SCD]
        $input disconnect
        $input connect $previous
        set enable [$inst findITerm SCE]
        $enable disconnect
        $enable connect $scan_enable_net
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $previous
        }
    }
    # The scan output takes over from the tie that the RTL left on it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    foreach term [$old getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] ne [lindex $tie_low 0]} {
            fail "scan_out\[$chain\] is driven by [$inst getName]"
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    puts [format "chain %2d: %4d flops" $chain [llength $members]]
    incr chain
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
    }
}

# CHECKS
check_constrained
check_macros
connect_supplies
check_supplies grid
save_stage 3_1_place_gp
