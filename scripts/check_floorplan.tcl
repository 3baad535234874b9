# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Usage: CHECK_STAGE=floorplan CHECK_ODB=build/mbaff/2_floorplan.odb CHECK_SETTINGS=flow/settings.tcl \
#        openroad -exit scripts/check_floorplan.tcl
# The floorplan stage is held to the starting utilization; the global and placed stages
# to the scan chains. Until legalization, keep-outs and spare reach are judged on the rows,
# where every cell will land.

set failures 0
proc failed {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc passed {message} {
    puts "pass: $message"
}
proc stop {message} {
    puts "FLOORPLAN CHECK ERROR: $message"
    exit 2
}
proc number {value what} {
    if {![string is double -strict $value]} {
        stop "$what is not a number: '$value'"
    }
    return $value
}

# TARGETS
set target_utilization 0.56
set utilization_tolerance 0.005
set target_aspect 1.3
set aspect_tolerance 0.01
set spare_reach 75.0
set spare_share 0.04
set top_layer Metal5
set chains 16
set core_chains 15
set macro_count 9

# INPUTS
foreach variable {CHECK_ODB CHECK_SETTINGS} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        stop "$variable does not name a readable file"
    }
}
if {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ni {floorplan global placed}} {
    stop "CHECK_STAGE must be floorplan, global or placed"
}
set stage $::env(CHECK_STAGE)
set legal [expr {$stage eq "placed"}]
if {[catch {source $::env(CHECK_SETTINGS)} message]} {
    stop "settings: $message"
}
foreach name {utilization aspect sram_halo signal_layers clock_layers top_signal_layer scan_flop sram_bank sram_line tech_lef} {
    if {![info exists $name]} {
        stop "settings do not set $name"
    }
}
read_lef $tech_lef
if {[catch {read_db $::env(CHECK_ODB)} message]} {
    stop "database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "database has no block"
}
proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# FLOW SETTINGS
if {abs([number $utilization utilization] - $target_utilization) > 1e-6} {
    failed "settings: utilization $utilization, target $target_utilization"
} else {
    passed "settings: utilization $utilization"
}
if {abs([number $aspect aspect] - $target_aspect) > 1e-6} {
    failed "settings: aspect $aspect, target $target_aspect"
} else {
    passed "settings: aspect $aspect"
}
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
    if {![regexp {^(\w+)-(\w+)$} $range -> low high] || $low ni $layer_order || $high ni $layer_order} {
        stop "settings: $name '$range' is not a layer range"
    }
    if {[lsearch $layer_order $high] > [lsearch $layer_order $top_layer]} {
        failed "settings: $name reach $high, above $top_layer"
    } else {
        passed "settings: $name $range"
    }
}
if {$top_signal_layer ne $top_layer} {
    failed "settings: top signal layer $top_signal_layer"
}

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect_found [expr {$core_height / $core_width}]
if {abs($aspect_found - $target_aspect) > $aspect_tolerance * $target_aspect} {
    failed [format "core aspect %.3f, target %.2f" $aspect_found $target_aspect]
} else {
    passed [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect_found]
}
set macro_area 0.0
set cell_area 0.0
set spare_area 0.0
set macros {}
set cells {}
set groups {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> group]} {
        set spare_area [expr {$spare_area + $area}]
        if {[$inst findITerm SCD] ne "NULL"} {
            dict set groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    } else {
        lappend cells $inst
    }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization_found [expr {$cell_area / $free_area}]
if {$stage ne "floorplan"} {
    puts [format "note: utilization with spares %.4f after placement, not judged" $utilization_found]
} elseif {abs($utilization_found - $target_utilization) > $utilization_tolerance} {
    failed [format "utilization with spares %.4f, target %.2f" $utilization_found $target_utilization]
} else {
    passed [format "utilization with spares %.4f" $utilization_found]
}

# MACROS AND KEEP-OUTS
if {[llength $macros] != $macro_count} {
    failed "[llength $macros] macros, expected $macro_count"
}
set halo [expr {round([number $sram_halo sram_halo] * [[ord::get_db_tech] getDbUnitsPerMicron]) - 1}]
foreach macro $macros {
    set name [$macro getName]
    set orient [$macro getOrient]
    if {$orient ni {R0 MX}} {
        failed "$name has orientation $orient"
    }
    if {[[$macro getMaster] getName] eq $sram_line && $orient ne "R0"} {
        failed "line memory $name does not face down"
    }
    set box [$macro getBBox]
    set xl [expr {[$box xMin] - $halo}]
    set yl [expr {[$box yMin] - $halo}]
    set xh [expr {[$box xMax] + $halo}]
    set yh [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $xh && $xl < [$rbox xMax] && [$rbox yMin] < $yh && $yl < [$rbox yMax]} {
            failed "row [$row getName] enters the keep-out of $name"
            break
        }
    }
}
# Every bank faces its partner across a channel: mirrored below, upright above.
set banks {}
foreach macro $macros {
    if {[[$macro getMaster] getName] eq $sram_bank} {
        lappend banks [list [[$macro getBBox] yMin] $macro]
    }
}
set banks [lsort -integer -index 0 $banks]
foreach {lower upper} $banks {
    set low [lindex $lower 1]
    set high [lindex $upper 1]
    if {[$low getOrient] ne "MX" || [$high getOrient] ne "R0"} {
        failed "banks [$low getName] and [$high getName] do not face each other"
    }
}
if {$stage ne "floorplan"} {
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
            failed "[$inst getName] is not placed"
            break
        }
        if {!$legal} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set mbox [$macro getBBox]
            if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax]
                && [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
                failed "[$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
passed "[llength $macros] macros checked for orientation and keep-outs ([expr {$legal ? "rows and cells" : "rows"}])"

# PINS
set die [$block getDieArea]
foreach term [$block getBTerms] {
    if {[[$term getNet] isSpecial]} continue
    set name [$term getName]
    set box [$term getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } else {
        failed "pin $name is not on the die edge"
        continue
    }
    if {[string match ref_* $name] || [string match cur_* $name]} {
        set expected west
    } elseif {[string match dec_* $name]} {
        set expected east
    } else {
        set expected north
    }
    if {$side ne $expected} {
        failed "pin $name on the $side edge, expected $expected"
    }
    foreach pin [$term getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_layer]} {
                failed "pin $name on $layer"
            }
        }
    }
}
passed "[llength [$block getBTerms]] pins checked for edge and layer"

# SUPPLY LAYERS
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
                failed "supply net [$net getName] uses TopMetal2"
                break
            }
        }
    }
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
                    failed "supply pin [$term getName] on [[$shape getTechLayer] getName]"
                }
            }
        }
    }
}

# SPARES
set group_count [dict size $groups]
if {$group_count == 0} {
    failed "no spare groups"
} else {
    set share [expr {$spare_area / $cell_area}]
    if {$share < $spare_share} {
        failed [format "spares are %.2f%% of the cell area, target %.0f%%" [expr {100 * $share}] [expr {100 * $spare_share}]]
    } else {
        passed [format "%d spare groups, %.2f%% of the cell area" $group_count [expr {100 * $share}]]
    }
    set reach [expr {$spare_reach * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set bin [expr {int($reach)}]
    set grid {}
    dict for {group centre} $groups {
        lassign $centre x y
        dict lappend grid [expr {$x / $bin}],[expr {$y / $bin}] $centre
    }
    # Every row position is sampled at eight sites, so every cell that can be placed is covered.
    set far 0
    set worst 0.0
    set points 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set y [expr {([$rbox yMin] + [$rbox yMax]) / 2}]
        set step [expr {8 * [[$row getSite] getWidth]}]
        for {set x [expr {[$rbox xMin] + $step / 2}]} {$x < [$rbox xMax]} {incr x $step} {
            incr points
            set best 1e18
            for {set i -1} {$i <= 1} {incr i} {
                for {set j -1} {$j <= 1} {incr j} {
                    set key [expr {$x / $bin + $i}],[expr {$y / $bin + $j}]
                    if {![dict exists $grid $key]} continue
                    foreach centre [dict get $grid $key] {
                        lassign $centre gx gy
                        set best [expr {min($best, hypot($gx - $x, $gy - $y))}]
                    }
                }
            }
            set worst [expr {max($worst, $best)}]
            if {$best > $reach} {
                incr far
                if {$far <= 5} {
                    failed [format "row %s at (%.1f, %.1f) is beyond %.0f um of a spare group" [$row getName] \
                        [microns $x] [microns $y] $spare_reach]
                }
            }
        }
    }
    if {$far} {
        failed "$far of $points row positions lie beyond $spare_reach um of a spare group"
    } else {
        passed [format "every row position within %.1f um of a spare group (%d points)" [microns [expr {int($worst)}]] $points]
    }
}

# SCAN
if {$stage eq "floorplan"} {
    puts "note: chains are stitched after global placement, not judged here"
    set lengths {}
    set chains 0
}
set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
        incr flops
    } elseif {[string match sg13g2_*df* $master] || [string match sg13g2_dl* $master] && ![string match sg13g2_dlygate* $master]} {
        incr plain
    }
}
if {$plain} {
    failed "$plain flops or latches without scan"
}
# Chains are traced backwards from each scan output, through buffers and clock gates.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                return [list port [$term getName]]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return {none {}}
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return {none {}}
}
proc first_stage {inst} {
    set clock [source_of [[$inst findITerm CLK] getNet]]
    lassign [source_of [[$inst findITerm D] getNet]] kind data
    if {$kind eq "inst" && [$data findITerm SCD] ne "NULL"} {
        return [expr {[source_of [[$data findITerm CLK] getNet]] ne $clock}]
    }
    lassign [source_of [[$inst findITerm RESET_B] getNet]] kind reset
    return [expr {$kind eq "port"}]
}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL" || [$block findBTerm "scan_in\[$chain\]"] eq "NULL"} {
        failed "chain $chain has no scan ports"
        continue
    }
    lassign [source_of [$out getNet]] kind item
    if {$kind ne "inst" || [$item findITerm SCD] eq "NULL"} {
        failed "scan_out\[$chain\] is not driven by a scan flop"
        lappend lengths 0
        continue
    }
    if {[first_stage $item]} {
        failed "chain $chain ends on a synchroniser's first stage [$item getName]"
    }
    set length 0
    set seen {}
    set clock [list port [expr {$chain < $core_chains ? "clk" : "ring_clk"}]]
    while {$kind eq "inst"} {
        if {[dict exists $seen $item] || [$item findITerm SCD] eq "NULL"} {
            failed "chain $chain loops or leaves the scan flops at [$item getName]"
            break
        }
        if {[source_of [[$item findITerm CLK] getNet]] ne $clock} {
            failed "chain $chain holds [$item getName], which is not on [lindex $clock 1]"
        }
        dict set seen $item 1
        incr length
        lassign [source_of [[$item findITerm SCD] getNet]] kind item
    }
    if {$kind ne "port" || $item ne "scan_in\[$chain\]"} {
        failed "chain $chain does not start at scan_in\[$chain\]"
    }
    lappend lengths $length
}
if {$stage ne "floorplan"} {
    set total [tcl::mathop::+ {*}$lengths]
    if {$total != $flops} {
        failed "chains hold $total of $flops scan flops"
    } else {
        set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
        set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
        if {$spread > 1} {
            failed "clk chains differ by $spread flops: $core_lengths"
        } else {
            passed "$chains chains hold all $flops scan flops: $lengths"
        }
    }
}

# VERDICT
if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
