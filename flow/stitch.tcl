source flow/load.tcl
load_stage $build/3_place.odb
set block [ord::get_db_block]
set_dont_use $place_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# NET TRACING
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

proc is_buffer {inst} {
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# The port that a net reaches back to through buffers and clock gates, or "".
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# SCAN FLOPS AND THEIR CLOCKS
# Every flop with a scan pin is a chain stage, spare flops included. Each belongs to the
# clock port that its CLK pin reaches through the tree and the clock gates.
set flops [dict create clk {} ring_clk {}]
set domain [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set root [source_port [[$inst findITerm CLK] getNet]]
    if {$root ni {clk ring_clk}} {
        fail "flop [$inst getName] is clocked from '$root'"
    }
    dict lappend flops $root $inst
    dict set domain $inst $root
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master] && [$inst findITerm SCD] eq "NULL"} {
        fail "flop [$inst getName] ($master) has no scan input"
    }
}

# A first synchroniser stage is found by name (the first flop of mbaff_sync and
# mbaff_reset_sync) and by structure: data from the other clock, or reset from a port.
proc first_stage {inst} {
    global domain
    if {[regexp {(^|\.)u_\w*sync\.first(\$|$)} [$inst getName]]} {
        return 1
    }
    set data [driver_of [[$inst findITerm D] getNet]]
    if {$data ne "" && [dict exists $domain [$data getInst]]} {
        if {[dict get $domain [$data getInst]] ne [dict get $domain $inst]} {
            return 1
        }
    }
    set reset [[$inst findITerm RESET_B] getNet]
    return [expr {$reset ne "NULL" && [llength [$reset getBTerms]] > 0}]
}

# CHAIN ORDER
# Chains 0 to 14 take the clk flops in equal numbers by height, and chain 15 the ring_clk
# flops. Each chain runs out and back over its 10 um bands.
set band_height 10.0
set chain_count 16
set chains {}
foreach members [chains_by_height [dict get $flops clk] [expr {$chain_count - 1}]] {
    lappend chains [out_and_back $members $band_height]
}
lappend chains [out_and_back [dict get $flops ring_clk] $band_height]

# A chain must not end on a first synchroniser stage, since the scan output would then
# be a second load on it. Such a stage moves to the head of its chain.
set rotated 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set tries 0
    while {[first_stage [lindex $members end]]} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
        incr rotated
        if {[incr tries] > [llength $members]} {
            fail "chain $chain holds only first synchroniser stages"
        }
    }
    lset chains $chain $members
}

# SCAN ENABLE
# The enable tree from placement is kept. A stage whose SCE does not reach scan_en is
# moved onto the port's own net.
set scan_enable_port [$block findBTerm scan_en]
set scan_enable_net [$scan_enable_port getNet]
set enables_moved 0
foreach members $chains {
    foreach inst $members {
        set enable [$inst findITerm SCE]
        if {[source_port [$enable getNet]] ne "scan_en"} {
            $enable disconnect
            $enable connect $scan_enable_net
            incr enables_moved
        }
    }
}

# SCAN INPUTS AND OUTPUTS
# A chain starts behind the input buffer of its scan_in port if placement gave it one.
proc chain_head_net {port} {
    set net [$port getNet]
    set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[is_buffer $inst] && [string match input* [$inst getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# The port keeps its output buffer; otherwise the tie that the RTL left on it goes.
proc attach_chain_end {port net} {
    global block tie_low
    set old [$port getNet]
    set driver [driver_of $old]
    if {$driver ne "" && [is_buffer [$driver getInst]] && [string match output* [[$driver getInst] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
        return
    }
    foreach term [$old getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] ne [lindex $tie_low 0] && ![is_buffer $inst]} {
            fail "[$port getName] is driven by [$inst getName]"
        }
    }
    $port disconnect
    $port connect $net
}

# STITCH
set links {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set previous [chain_head_net [$block findBTerm "scan_in\[$chain\]"]]
    set length 0.0
    set last_xy ""
    foreach inst $members {
        set input [$inst findITerm SCD]
        $input disconnect
        $input connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $previous
        }
        lassign [$inst getLocation] x y
        if {$last_xy ne ""} {
            lassign $last_xy lx ly
            set length [expr {$length + [ord::dbu_to_microns [expr {abs($x - $lx) + abs($y - $ly)}]]}]
        }
        set last_xy [list $x $y]
    }
    attach_chain_end [$block findBTerm "scan_out\[$chain\]"] $previous
    lappend links $length
}

# PORT BUFFERS
# The scan pins are on the north edge. A chain below the top of the stack has its port
# buffers moved to the west edge at the height of its first and last flop, so that each
# long link, now from the west edge to the pin, climbs the west channel instead of
# crossing the strips, which have no vertical track.
set stack_top [lindex [dict get [floorplan_regions] north_band] 1]
set west_edge [[$block getCoreArea] xMin]
proc move_west {inst flop} {
    global west_edge
    lassign [$flop getLocation] x y
    $inst setLocation $west_edge $y
}
set moved_buffers 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set head [driver_of [[[lindex $members 0] findITerm SCD] getNet]]
    set tail [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    foreach {term flop} [list $head [lindex $members 0] $tail [lindex $members end]] {
        if {$term eq "" || ![is_buffer [$term getInst]]} continue
        lassign [$flop getLocation] x y
        if {[ord::dbu_to_microns $y] < $stack_top} {
            move_west [$term getInst] $flop
            incr moved_buffers
        }
    }
}

# CLEAN UP
# Buffers that served the old chain links now drive nothing, and nets without pins go.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || [$inst isFixed] || ![is_buffer $inst]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]])} continue
        odb::dbInst_destroy $inst
        incr removed
        set found 1
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# REPAIR
# The port links can run across the die, so they get their buffers here, with the scan
# enable and test mode freed as at placement.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# REPORT
set fh [open $reports/4_1_stitch_chains.txt w]
puts $fh [format "%-6s %-9s %6s %10s  %-8s %s" chain clock flops link_um first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    puts $fh [format "%-6d %-9s %6d %10.0f  %s %s" $chain [dict get $domain [lindex $members 0]] \
        [llength $members] [lindex $links $chain] [[lindex $members 0] getName] [[lindex $members end] getName]]
}
set lengths [lmap members [lrange $chains 0 end-1] {llength $members}]
puts $fh [format "%-22s %d" scan_flops [expr {[llength [dict get $flops clk]] + [llength [dict get $flops ring_clk]]}]]
puts $fh [format "%-22s %d .. %d" clk_chain_length [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
puts $fh [format "%-22s %d" first_stages_rotated $rotated]
puts $fh [format "%-22s %d" enables_moved $enables_moved]
puts $fh [format "%-22s %d" buffers_removed $removed]
puts $fh [format "%-22s %d" port_buffers_moved $moved_buffers]
puts $fh "lockup_latches         0 (every chain stays on one clock port; gated branches share its tree)"
close $fh

# The chain order, one stage a line, for the scan flush testbench.
set fh [open $reports/4_1_stitch_chains.tsv w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach inst [lindex $chains $chain] {
        puts $fh "$chain\t$position\t[$inst getName]"
        incr position
    }
}
close $fh

check_constrained
check_macros
check_supplies
save_stage 4_1_stitch
