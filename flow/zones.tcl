# FLOORPLAN REGIONS
# The stack's banks give the regions: the corridors beside it, the bands above and below,
# and the channel between each facing pair.
proc floorplan_regions {} {
    global sram_bank
    set block [ord::get_db_block]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_bank} continue
        set box [$inst getBBox]
        lappend banks [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
    if {[llength $banks] != 8} {
        fail "expected 8 banks, found [llength $banks]"
    }
    set banks [lsort -real -index 1 $banks]
    set core [$block getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}] x0 y0 x1 y1
    lassign [lindex $banks 0] stack_x0 stack_y0 stack_x1
    set stack_y1 [lindex $banks end 3]
    set regions [list \
        west_channel [list $x0 $stack_y0 $stack_x0 $stack_y1] \
        east_column [list $stack_x1 $stack_y0 $x1 $stack_y1] \
        north_band [list $x0 $stack_y1 $x1 $y1] \
        south_band [list $x0 $y0 $x1 $stack_y0]]
    for {set pair 3} {$pair >= 0} {incr pair -1} {
        set lower [lindex $banks [expr {2 * $pair}]]
        set upper [lindex $banks [expr {2 * $pair + 1}]]
        lappend regions channel_[expr {3 - $pair}] [list $stack_x0 [lindex $lower 3] $stack_x1 [lindex $upper 1]]
    }
    return $regions
}

proc region_of {regions x y} {
    foreach {name box} $regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return ""
}

# ZONES
# The zone of a point: a band, a corridor beside the stack or a bank channel.
proc zone_of_point {regions x y} {
    set zone [region_of $regions $x $y]
    if {$zone eq ""} {
        fail "([format %.2f $x], [format %.2f $y]) lies in no clock zone"
    }
    return $zone
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc term_centre {term} {
    set box [$term getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A bank belongs to its channel and the line memory to a zone of its own; any other
# cell to the zone that holds it.
proc zone_of_inst {regions inst} {
    global sram_bank sram_line
    set master [[$inst getMaster] getName]
    if {$master eq $sram_bank} {
        if {![regexp {^u_channel_(\d)\.} [$inst getName] -> channel]} {
            fail "bank [$inst getName] is in no channel"
        }
        return channel_$channel
    }
    if {$master eq $sram_line} {
        return line_memory
    }
    return [zone_of_point $regions {*}[inst_centre $inst]]
}

# FLOPS AROUND AN SRAM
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

# Flops that launch into an SRAM's inputs, directly or through a few gates.
proc launch_flops {inst} {
    set found {}
    set frontier {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [[$term getMTerm] getName] ne "A_CLK"} {
            lappend frontier [$term getNet]
        }
    }
    set seen {}
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} continue
                set driver [$term getInst]
                if {[[$driver getMaster] isBlock]} continue
                if {[is_flop $driver]} {
                    dict set found [$driver getName] 1
                    continue
                }
                if {[dict exists $seen $driver]} continue
                dict set seen $driver 1
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $found]
}
