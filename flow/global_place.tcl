source flow/load.tcl
load_stage $build/2_floorplan.odb
set block [ord::get_db_block]
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# The timing-driven placer's rebuffering stops on the reset trees (RSZ-2008, wire step
# options empty). Nets with over 400 sinks are held during global placement and get
# their buffer trees from repair_design in the next stage. The placer keeps none of its
# own buffering: when it kept it, a change of the port pins alone made it diverge
# (GPL-0307), and with it the buffering is repair_design's in the next stage.
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] > 400} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
global_placement -density $place_density -timing_driven -keep_resize_below_overflow 0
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
# Chains 0 to 14 take the clk flops in equal numbers by height and chain 15 the ring_clk
# flops, each run out and back over its 10 um bands as after placement. A
# synchroniser's first stage never ends a chain: it moves to the front.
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
set chains {}
foreach members [chains_by_height [dict get $flops clk] 15] {
    lappend chains [out_and_back $members 10.0]
}
lappend chains [out_and_back [dict get $flops ring_clk] 10.0]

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
