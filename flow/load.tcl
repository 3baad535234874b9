source flow/settings.tcl
source flow/zones.tcl
source flow/corners.tcl
if {[info exists ::env(FLOW_VARIANT)]} {
    source $::env(FLOW_VARIANT)
}
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $threads

# A failing stage leaves its database as failed.odb for inspection, never under the
# stage's own name.
proc fail {message} {
    global build
    puts stderr "FLOW FAIL: $message"
    if {[info commands ord::get_db_block] ne "" && [ord::get_db_block] ne "NULL"} {
        write_db $build/failed.odb
    }
    exit 1
}

# LIBRARIES
proc read_libraries {{with_lef 1}} {
    global tech_lef cell_lef sram_lefs slow_libs
    if {$with_lef} {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef $sram_lefs {
            read_lef $lef
        }
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

# A constraint that matches nothing is only a warning in OpenSTA, so the log of the read
# is searched and any warning or error stops the stage.
proc read_constraints {} {
    global platform
    tee -quiet -variable sdc_log {read_sdc constraints/func.sdc}
    set problems [regexp -all -inline -line -nocase {^.*(warning|error).*$} $sdc_log]
    if {[llength $problems]} {
        puts $sdc_log
        fail "constraints/func.sdc: [lindex $problems 0]"
    }
    apply_corner_rc
}

proc load_stage {odb} {
    read_libraries 0
    read_db $odb
    read_constraints
}

# Setup is repaired at the slow corner and hold at the fast one, in one session.
proc load_stage_corners {odb} {
    global kit sram_bank sram_line slow_libs
    set fast_libs [list \
        $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit/sg13g2_sram/lib/${sram_bank}_fast_1p32V_m55C.lib \
        $kit/sg13g2_sram/lib/${sram_line}_fast_1p32V_m55C.lib]
    global stage_corners
    set stage_corners {slow fast}
    define_corners {*}$stage_corners
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
    read_db $odb
    read_constraints
}

# SUPPLY CONNECTIONS
# global_connect, which pdngen also runs, skips dont-touch instances such as the spare gates.
proc release_dont_touch {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
    return $held
}

proc restore_dont_touch {held} {
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}

proc connect_supplies {} {
    set held [release_dont_touch]
    global_connect
    restore_dont_touch $held
}

# CHECKS
proc check_constrained {} {
    tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    if {[regexp -nocase {warning|error} $setup_log]} {
        puts $setup_log
        fail "check_setup is not clean"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            fail "macro $name has orientation [$inst getOrient]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        foreach value [$inst getOrigin] {
            if {$value % $grid} {
                fail "macro $name is off the manufacturing grid"
            }
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                fail "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {[llength $macros] != 9} {
        fail "expected 9 macros, found [llength $macros]"
    }
}

proc check_supplies {{scope cells}} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
            }
        }
    }
    # Until the cells are legalized only the grid and the fixed cells can be judged.
    set options [expr {$scope eq "grid" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
        if {[catch {tee -quiet -variable grid_log [list check_power_grid -net $net {*}$options]} message]
            || [regexp -nocase {warning|error} $grid_log]} {
            puts $grid_log
            fail "power grid of $net is not connected: $message"
        }
    }
}

# FLOORPLAN REGIONS
# Boxes in microns, found from the placed macros: the stack, its channels, the west
# channel, the east column and the two bands.
# Buffers that repair inserts join no fence, and the legalizer would carry them to the
# nearest free row, which for a unit fenced in a band may be the far side of the stack.
# A flow buffer whose neighbours all lie in one fence joins it, passed on along buffer
# chains. Any other cell inside a fence joins it, and one over the stack joins the
# nearest channel, so the legalizer need not carry it around the stack.
proc join_fences {} {
    set block [ord::get_db_block]
    set regions [floorplan_regions]
    set stack_x0 [lindex [dict get $regions channel_0] 0]
    set stack_x1 [lindex [dict get $regions channel_0] 2]
    set stack_y0 [lindex [dict get $regions south_band] 3]
    set stack_y1 [lindex [dict get $regions north_band] 1]
    set stack_fences {}
    foreach region [$block getRegions] {
        if {[regexp {^(west_)?channel(_\d)?$} [$region getName]]} {
            foreach box [$region getBoundaries] {
                lappend stack_fences [list [lindex [$region getGroups] 0] \
                    {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]]
            }
        }
    }

    # BUFFERS BY NEIGHBOURS
    set buffers {}
    set is_buffer {}
    # A clock buffer joins no fence by its neighbours: a root buffer's only grouped
    # neighbour is its zone's tap, so the east column's roots joined the north band with the
    # upper levels of their trees, and stood some 700 um from their flops (clk skew 0.482 ns
    # inside one root on the tree stage's global route, run R8). Clock buffers are placed
    # where their loads are, and join a fence only by location, below.
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        if {[string first . [$inst getName]] >= 0} continue
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} continue
        lappend buffers $inst
        dict set is_buffer $inst 1
    }
    # A bank counts as its channel.
    set macro_group {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![regexp {^u_channel_(\d)\.} [$inst getName] -> channel]} continue
        dict set macro_group $inst channel_$channel
    }
    set by_neighbours 0
    for {set pass 0} {$pass < 20} {incr pass} {
        set changed 0
        foreach inst $buffers {
            if {[$inst getGroup] ne "NULL"} continue
            set groups {}
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                foreach other [$net getITerms] {
                    if {$other eq $term} continue
                    set neighbour [$other getInst]
                    set group [$neighbour getGroup]
                    if {[dict exists $macro_group $neighbour]} {
                        lappend groups [dict get $macro_group $neighbour]
                    } elseif {$group ne "NULL"} {
                        lappend groups [$group getName]
                    } elseif {![dict exists $is_buffer $neighbour]} {
                        lappend groups ""
                    }
                }
            }
            set groups [lsort -unique $groups]
            if {[llength $groups] == 1 && [lindex $groups 0] ne ""} {
                [$block findGroup [lindex $groups 0]] addInst $inst
                incr by_neighbours
                set changed 1
            }
        }
        if {!$changed} break
    }

    # CELLS BY LOCATION
    set by_location 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set group ""
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                    set group [lindex [$region getGroups] 0]
                }
            }
        }
        # Beside the stack every row belongs to a fence (the west channel or a bank
        # channel), so a cell there, or in the gaps at the strips' ends, joins the nearest.
        set xu [ord::dbu_to_microns $x]
        set yu [ord::dbu_to_microns $y]
        if {$group eq "" && $xu < $stack_x1 && $yu >= $stack_y0 && $yu < $stack_y1} {
            set nearest 1e9
            foreach fence $stack_fences {
                lassign $fence candidate x0 y0 x1 y1
                set distance [expr {max($x0 - $xu, 0, $xu - $x1) + max($y0 - $yu, 0, $yu - $y1)}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set group $candidate
                }
            }
        }
        if {$group ne ""} {
            $group addInst $inst
            incr by_location
        }
    }

    # CELLS OUTSIDE THEIR FENCE
    # Each goes to the nearest point of its fence, so the legalizer's search stays short.
    set pulled 0
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL" || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        set master [$inst getMaster]
        set best ""
        foreach box [[$group getRegion] getBoundaries] {
            set nx [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
            set ny [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $nx $ny]
            }
        }
        if {[lindex $best 0] > 0} {
            $inst setLocation [lindex $best 1] [lindex $best 2]
            incr pulled
        }
    }
    puts "join_fences: $by_neighbours buffers by their neighbours, $by_location cells by location, $pulled pulled into their fence"
}

# SCAN ORDER
# Flops are walked in horizontal bands of band_height, which never reach across a strip.
# A chain runs east and west on alternate bands and covers an even number of them,
# splitting its fullest band in two where needed, so that it starts and ends at the west
# edge and its scan ports' nets climb the west channel instead of crossing the stack.
proc out_and_back {insts band_height} {
    set bands {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        dict lappend bands [expr {int([ord::dbu_to_microns $y] / $band_height)}] [list $x $y $inst]
    }
    set rows {}
    foreach band [lsort -integer [dict keys $bands]] {
        lappend rows [dict get $bands $band]
    }
    if {[llength $rows] % 2} {
        set fullest 0
        for {set k 1} {$k < [llength $rows]} {incr k} {
            if {[llength [lindex $rows $k]] > [llength [lindex $rows $fullest]]} {
                set fullest $k
            }
        }
        set sorted [lsort -integer -index 1 [lindex $rows $fullest]]
        set half [expr {[llength $sorted] / 2}]
        set rows [lreplace $rows $fullest $fullest [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    }
    set order {}
    set k 0
    foreach row $rows {
        set direction [expr {$k % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -integer $direction -index 0 $row] {
            lappend order [lindex $item 2]
        }
        incr k
    }
    return $order
}

# Flops are cut into chains of equal length in order of height, so each chain holds a
# stretch of bands that reach across the die.
proc chains_by_height {insts chains} {
    set keyed [lmap inst $insts {list [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] $inst}]
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
    set count [llength $ordered]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend result [lrange $ordered [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    }
    return $result
}

# LEGALIZING A REPAIR
# Only the cells that a repair adds, resizes, moves or sends to a fence are legalized after it;
# the others are locked where they stand.
proc placement_key {inst} {
    set group [$inst getGroup]
    return [list [[$inst getMaster] getName] [expr {$group eq "NULL" ? "" : [$group getName]}] [$inst getLocation]]
}

proc placement_snapshot {} {
    set snapshot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [placement_key $inst]
    }
    return $snapshot
}

proc legalize_changes {snapshot} {
    join_fences
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [placement_key $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # Each legalized cell's move is kept, so that the log names the largest: a cell moved
    # far leaves its nets, a clock leaf's among them, much longer than they were built.
    set free {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set free $inst [$inst getLocation]
        }
    }
    # A new cell that finds no free site within the legalizer's reach among the locked
    # cells gets the cells within 10 um of every changed cell freed, and the legalization
    # is run again.
    if {[catch {detailed_placement} message]} {
        puts "legalize_changes: $message; freeing the cells near the changed ones"
        set reach [ord::microns_to_dbu 10.0]
        set near {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            lassign [$inst getLocation] x y
            dict set near "[expr {$x / $reach}],[expr {$y / $reach}]" 1
        }
        set freed 0
        foreach inst $locked {
            lassign [$inst getLocation] x y
            set column [expr {$x / $reach}]
            set row [expr {$y / $reach}]
            foreach dx {-1 0 1} {
                foreach dy {-1 0 1} {
                    if {[dict exists $near "[expr {$column + $dx}],[expr {$row + $dy}]"]} {
                        $inst setPlacementStatus PLACED
                        incr freed
                        break
                    }
                }
                if {[$inst getPlacementStatus] eq "PLACED"} break
            }
        }
        puts "legalize_changes: $freed cells freed"
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moves {}
    dict for {inst location} $free {
        lassign $location x0 y0
        lassign [$inst getLocation] x1 y1
        set moved [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        if {$moved > 20.0} {
            lappend moves [list $moved [$inst getName] {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]]
        }
    }
    puts "legalize_changes: [dict size $free] cells legalized, [llength $moves] moved over 20 um"
    foreach move [lrange [lsort -real -decreasing -index 0 $moves] 0 9] {
        puts [format "legalize_changes:   %.1f um %s from (%.1f, %.1f) to (%.1f, %.1f)" {*}$move]
    }
}

# CELLS WITH A CLOCK PIN
# The library cells that a repair may not choose as a new size where a cell's move would
# take it away from its clock leaf.
proc clocked_masters {} {
    set masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} continue
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] eq "CLOCK"} {
                    lappend masters [$master getName]
                    break
                }
            }
        }
    }
    if {![llength $masters]} {
        fail "no cell with a clock pin in the libraries"
    }
    return $masters
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}
