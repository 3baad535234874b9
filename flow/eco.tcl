source flow/load.tcl
set ::clock_tree_built 1
set step $::env(ECO_STEP)
set patch_file $::env(ECO_PATCH)
set output $::env(ECO_OUTPUT)
load_stage $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $reports/eco_$step.txt w]
proc note {text} {
    global report
    puts $text
    puts $report $text
}

# PLACEMENT
# Every instance, fill included, must leave the step as it came in.
proc placement_table {} {
    set table {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $table
}
set placement [placement_table]

# PATCH
namespace eval patch {
    variable inputs {}
    variable gates {}
    variable outputs {}
    proc input {name kind what} {
        variable inputs
        dict set inputs $name [list $kind $what]
    }
    proc gate {name cell args} {
        variable gates
        lappend gates [list $name $cell $args]
    }
    proc output {signal kind what} {
        variable outputs
        lappend outputs [list $signal $kind $what]
    }
}
namespace eval patch [list source $patch_file]

# QUERIES
proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach p $points {
        set x [expr {$x + [lindex $p 0]}]
        set y [expr {$y + [lindex $p 1]}]
    }
    return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

proc microns {value} {
    return [format %.1f [ord::dbu_to_microns $value]]
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc is_tie {inst} {
    global tie_high tie_low
    return [expr {[[$inst getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]}]
}

proc tied {term} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    return [expr {$driver ne "" && [is_tie [$driver getInst]]}]
}

proc sinks_of {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend sinks $term
        }
    }
    return [concat $sinks [lmap term [$net getBTerms] {expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]}}]]
}

# Instances are found by their names without the database's escapes. Registers keep
# their RTL names, with the mapped cell's suffix after a dollar sign.
set instances {}
set registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    dict set instances $name $inst
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
        dict set registers $base $inst
    }
}
proc register {name} {
    global registers instances
    foreach table [list $registers $instances] {
        if {[dict exists $table $name]} {
            return [dict get $table $name]
        }
    }
    fail "$::step: no register $name"
}

proc find_pin {spec} {
    global instances
    if {![regexp {^(.+)/([^/]+)$} $spec -> name pin]} {
        fail "$::step: pin $spec is not INSTANCE/PIN"
    }
    if {![dict exists $instances $name] || [set term [[dict get $instances $name] findITerm $pin]] eq "NULL"} {
        fail "$::step: no pin $spec"
    }
    return $term
}

# The pin that a tie cell drives in a register's next-state logic, up to three cells
# back from its D pin; there must be exactly one.
proc tied_pin {name} {
    set frontier [list [[register $name] findITerm D]]
    set found {}
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach term $frontier {
            if {[tied $term]} {
                lappend found $term
                continue
            }
            set net [$term getNet]
            if {$net eq "NULL" || [set driver [driver_of $net]] eq ""} continue
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend next $input
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] != 1} {
        fail "$::step: [llength $found] tied pins in the next-state logic of $name"
    }
    return [lindex $found 0]
}

# A0 SIGNALS AND TARGETS
# A patch output that takes over the loads of an A0 driver is built as a swap of drivers:
# the A0 driver moves to a net of its own, which the patch may read, and the patch's gate
# drives the A0 net with its loads and its wires.
set targets {}
set swaps {}
foreach item $patch::outputs {
    lassign $item signal kind what
    switch $kind {
        tied_pin { lappend targets [list $signal [tied_pin $what]] }
        pin { lappend targets [list $signal [find_pin $what]] }
        loads_of {
            set driver [find_pin $what]
            if {![$driver isOutputSignal] || [$driver getNet] eq "NULL"} {
                fail "$step: $what drives no net"
            }
            dict set swaps $signal [list $driver [$driver getNet]]
        }
        default { fail "$step: output $signal has an unknown kind $kind" }
    }
}
set new_nets {}
set lost {}
dict for {signal swap} $swaps {
    lassign $swap driver net
    set source [odb::dbNet_create $block ${step}_${signal}_source]
    dict set new_nets [$source getName] $source
    dict lappend lost [$net getName] $driver
    set inst [$driver getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $driver disconnect
    $driver connect $source
    $inst setDoNotTouch $held
    note "$step: [[$driver getInst] getName]/[[$driver getMTerm] getName] leaves [$net getName] for [$source getName]"
}
set signal_net {}
set signal_point {}
set input_terms {}
dict for {name spec} $patch::inputs {
    lassign $spec kind what
    switch $kind {
        register { set term [[register $what] findITerm Q] }
        pin { set term [find_pin $what] }
        default { fail "$step: input $name has an unknown kind $kind" }
    }
    if {[$term getNet] eq "NULL"} {
        fail "$step: input $name ($what) has no net"
    }
    dict set input_terms $name $term
}

# ANCHOR
set points [concat [lmap term [dict values $input_terms] {center [$term getBBox]}] \
    [lmap target $targets {center [[lindex $target 1] getBBox]}] \
    [lmap swap [dict values $swaps] {center [[lindex $swap 0] getBBox]}]]
set anchor [mean_point $points]
note "$step: [llength $patch::gates] gates, anchor ([microns [lindex $anchor 0]], [microns [lindex $anchor 1]]) um"

# A signal may be read from any net that carries it through buffers. The net taken is
# the one nearest the anchor that has room for the patch's loads within the fanout limit.
set max_fanout 8
proc buffered_copies {net} {
    set copies [list $net]
    for {set k 0} {$k < [llength $copies]} {incr k} {
        foreach term [[lindex $copies $k] getITerms] {
            if {![$term isInputSignal] || ![regexp {^sg13g2_buf_} [[[$term getInst] getMaster] getName]]} continue
            foreach output [[$term getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend copies [$output getNet]
                }
            }
        }
    }
    return $copies
}
dict for {name term} $input_terms {
    set needed 0
    foreach item $patch::gates {
        foreach {pin source} [lindex $item 2] {
            if {$source eq $name} {
                incr needed
            }
        }
    }
    # A net whose loads the patch takes over is read only where it is named.
    set copies [list [$term getNet]]
    if {[lindex [dict get $patch::inputs $name] 0] eq "register"} {
        set copies [buffered_copies [$term getNet]]
    }
    set best ""
    foreach net $copies {
        set room [expr {$max_fanout - [llength [sinks_of $net]]}]
        set near ""
        foreach pin [$net getITerms] {
            set d [distance $anchor [center [$pin getBBox]]]
            if {$near eq "" || $d < [lindex $near 0]} {
                set near [list $d [center [$pin getBBox]]]
            }
        }
        set cost [expr {[lindex $near 0] + ($room >= min($needed, 1) ? 0 : 1e9) + ($room >= $needed ? 0 : 1e6)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net [lindex $near 1] $room]
        }
    }
    lassign $best cost net point room
    if {$room < 1} {
        fail "$step: input $name has no net with a free load"
    }
    dict set signal_net $name $net
    dict set signal_point $name $point
    note "$step: input $name read from [$net getName] ([llength [sinks_of $net]] loads)"
}

# WIRES AS PATHS
# A wire is read as its paths, each a layer and a list of steps (point, via or patch);
# routes written by the router need no other kind of step.
proc wire_paths {wire} {
    global step
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $code \
            $odb::dbWireDecoder_PATH {
                if {[llength $path]} {
                    lappend paths $path
                }
                set path [list [[$decoder getLayer] getName] {}]
            } $odb::dbWireDecoder_POINT {
                lset path 1 [concat [lindex $path 1] [list [list point {*}[lrange [$decoder getPoint] 0 1]]]]
            } $odb::dbWireDecoder_POINT_EXT {
                lset path 1 [concat [lindex $path 1] [list [list extended {*}[lrange [$decoder getPoint_ext] 0 2]]]]
            } $odb::dbWireDecoder_TECH_VIA {
                lset path 1 [concat [lindex $path 1] [list [list via [[$decoder getTechVia] getName]]]]
            } $odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                lset path 1 [concat [lindex $path 1] [list [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                    [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]]]
            } default {
                fail "$step: a routed wire holds an unexpected step ($code)"
            }
    }
    if {[llength $path]} {
        lappend paths $path
    }
    odb::delete_dbWireDecoder $decoder
    return $paths
}

proc write_paths {wire paths} {
    global tech
    set encoder [odb::new_dbWireEncoder]
    if {[$wire length]} {
        $encoder append $wire
    } else {
        $encoder begin $wire
    }
    foreach path $paths {
        lassign $path layer steps
        $encoder newPath [$tech findLayer $layer] ROUTED
        foreach item $steps {
            if {[catch {write_step $encoder $item} message]} {
                fail "$::step: cannot write $item of a $layer path: $message"
            }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}
proc write_step {encoder item} {
    global tech
    switch [lindex $item 0] {
        point { $encoder addPoint {*}[lrange $item 1 end] }
        extended { $encoder addPoint {*}[lrange $item 1 end] }
        via { $encoder addTechVia [$tech findVia [lindex $item 1]] }
        rect { $encoder addRect {*}[lrange $item 1 end] }
    }
}

# The shapes of a path: boxes on a layer, and vias at a point.
proc path_items {path} {
    global tech
    lassign $path layer steps
    set items {}
    set last ""
    foreach item $steps {
        switch [lindex $item 0] {
            point - extended {
                lassign [lrange $item 1 end] x y ext
                if {$last ne ""} {
                    lassign $last px py pext
                    set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
                    set e0 [expr {$pext eq "" ? $half : $pext}]
                    set e1 [expr {$ext eq "" ? $half : $ext}]
                    if {$py == $y} {
                        set low [expr {min($px, $x)}]
                        set high [expr {max($px, $x)}]
                        lappend items [list box $layer [expr {$low - ($px < $x ? $e0 : $e1)}] [expr {$y - $half}] \
                            [expr {$high + ($px < $x ? $e1 : $e0)}] [expr {$y + $half}]]
                    } else {
                        set low [expr {min($py, $y)}]
                        set high [expr {max($py, $y)}]
                        lappend items [list box $layer [expr {$x - $half}] [expr {$low - ($py < $y ? $e0 : $e1)}] \
                            [expr {$x + $half}] [expr {$high + ($py < $y ? $e1 : $e0)}]]
                    }
                }
                set last [list $x $y $ext]
            }
            via {
                set via [$tech findVia [lindex $item 1]]
                lassign $last px py
                lappend items [list via [lindex $item 1] $px $py]
                set layer [expr {[[$via getBottomLayer] getName] eq $layer ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
            }
            rect {
                lassign $last px py
                lassign [lrange $item 1 end] dx0 dy0 dx1 dy1
                lappend items [list box $layer [expr {$px + $dx0}] [expr {$py + $dy0}] [expr {$px + $dx1}] [expr {$py + $dy1}]]
            }
        }
    }
    return $items
}

# SPARE PIN ACCESS
# A0 routed freely over spares whose pins it did not use. An access point of a spare pin
# is free if no other net's Metal2 comes within a via and its spacing of it; the spare
# groups' tie nets do not count, since they are routed again. Other nets' wires are read
# within the reach of each spare center (see FREE SPARES).
set lower_layer [lindex $eco_layers 0]
set bucket [ord::microns_to_dbu 10.0]
proc read_foreign {reach_um} {
    global spare_centers reach regions foreign block tech lower_layer bucket
    set reach [ord::microns_to_dbu $reach_um]
    set regions [lmap point $spare_centers {
        list [expr {[lindex $point 0] - $reach}] [expr {[lindex $point 1] - $reach}] \
            [expr {[lindex $point 0] + $reach}] [expr {[lindex $point 1] + $reach}]
    }]
    set foreign {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || [regexp {^spare_\d+_\d+_tie$} [$net getName]]} continue
        set near 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach region $regions {
                lassign $region x0 y0 x1 y1
                if {[$box xMin] <= $x1 && $x0 <= [$box xMax] && [$box yMin] <= $y1 && $y0 <= [$box yMax]} {
                    set near 1
                    break
                }
            }
            if {$near} break
        }
        if {!$near} continue
        foreach path [wire_paths [$net getWire]] {
            foreach item [path_items $path] {
                if {[lindex $item 0] eq "box"} {
                    set boxes [list [lrange $item 1 end]]
                } else {
                    lassign $item kind name vx vy
                    set boxes {}
                    foreach via_box [[$tech findVia $name] getBoxes] {
                        lappend boxes [list [[$via_box getTechLayer] getName] [expr {$vx + [$via_box xMin]}] \
                            [expr {$vy + [$via_box yMin]}] [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
                    }
                }
                foreach box $boxes {
                    lassign $box layer x0 y0 x1 y1
                    if {$layer ne $lower_layer} continue
                    for {set column [expr {$x0 / $bucket}]} {$column <= $x1 / $bucket} {incr column} {
                        dict lappend foreign $column [list $x0 $y0 $x1 $y1]
                    }
                }
            }
        }
    }
}

# Access points are known only where the router has used them: a spare's tied inputs
# keep those of their ties, and its unused output is judged at the access points that the
# same pin has on other instances of its pin-access class (cell, orientation and track
# offsets), since the router draws on that class's points alone. A spare with no free
# access point on a pin is not taken, and one with some covered counts as lying further
# away. A stored point is already in its instance's orientation and measured from the
# corner of its box, so it is used as it is. Points pooled across classes and mirrored
# again landed off the pin, which let R10's change 1 take spare_193_07 with both tracks
# over its output held by A0 wires.
set pin_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach access [$term getPrefAccessPoints] {
            dict set pin_points [$master getName]/[[$term getMTerm] getName]/[$inst getPinAccessIdx] [$access getPoint] 1
        }
    }
}
set via_reach [expr {[ord::microns_to_dbu 0.145] + [[$tech findLayer $lower_layer] getSpacing]}]
proc free_at {x y} {
    global foreign bucket via_reach
    foreach column [list [expr {($x - $via_reach) / $bucket}] [expr {($x + $via_reach) / $bucket}]] {
        if {![dict exists $foreign $column]} continue
        foreach shape [dict get $foreign $column] {
            lassign $shape x0 y0 x1 y1
            if {$x1 > $x - $via_reach && $x0 < $x + $via_reach && $y1 > $y - $via_reach && $y0 < $y + $via_reach} {
                return 0
            }
        }
    }
    return 1
}
proc accessible {term} {
    global pin_points
    set inst [$term getInst]
    set points {}
    foreach access [$term getPrefAccessPoints] {
        lappend points [$access getPoint]
    }
    if {![llength $points]} {
        set key [[$inst getMaster] getName]/[[$term getMTerm] getName]/[$inst getPinAccessIdx]
        if {![dict exists $pin_points $key]} {
            return 0
        }
        set points [dict keys [dict get $pin_points $key]]
    }
    set box [$inst getBBox]
    set free_points 0
    foreach point $points {
        lassign $point x y
        incr free_points [free_at [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]]
    }
    return [expr {double($free_points) / [llength $points]}]
}

# REPAIR LAYERS
# The layers that the ECO may change: Metal1 and Via1 at the pins, the routing layers of
# the repair and the cuts between them.
set repair_layers [list Metal1 [[[$tech findLayer Metal1] getUpperLayer] getName]]
foreach name $eco_layers {
    lappend repair_layers $name
    if {$name ne [lindex $eco_layers end]} {
        lappend repair_layers [[[$tech findLayer $name] getUpperLayer] getName]
    }
}

# The layers of a net's wire outside the repair layers, which its removal would change.
proc layers_above {net} {
    global tech repair_layers
    set found {}
    if {[$net getWire] eq "NULL"} {
        return $found
    }
    foreach path [wire_paths [$net getWire]] {
        set layers [list [lindex $path 0]]
        foreach item [lindex $path 1] {
            if {[lindex $item 0] eq "via"} {
                foreach box [[$tech findVia [lindex $item 1]] getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        foreach layer $layers {
            if {$layer ni $repair_layers && $layer ni $found} {
                lappend found $layer
            }
        }
    }
    return $found
}
proc above_note {net} {
    set layers [layers_above $net]
    if {![llength $layers]} {
        return ""
    }
    return ", [join $layers { and }] included"
}

# FREE SPARES
# A spare gate is free while every input is tied, its output drives nothing and every
# signal pin is usable; a spare flop while its D input is tied and usable. Spares are
# judged within the reach of each spare center: the patch's anchor, and the driver of each
# A0 net into an SRAM that the patch reads, where that net's spare inverters are taken
# (see A0 NETS INTO AN SRAM). Judged near the anchor alone, R24's change 2 found no free
# inverter near u_decision.left_write and took a pair 500 um from it, and the line
# memory's A_WEN read 1.356 ns against 0.5952 ns at the slow corner.
proc macro_inputs {net} {
    return [lmap term [$net getITerms] {
        expr {[$term isInputSignal] && [[[$term getInst] getMaster] isBlock] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [continue]}
    }]
}
set spare_centers [list $anchor]
foreach signal [dict keys $signal_net] {
    set net [dict get $signal_net $signal]
    if {![llength [macro_inputs $net]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    lappend spare_centers [center [$driver getBBox]]
    note "$step: spares also judged near [$net getName]'s driver ([microns [lindex [lindex $spare_centers end] 0]], [microns [lindex [lindex $spare_centers end] 1]]) um, since the net drives [join [macro_inputs $net] {, }]"
}
proc near_center {point} {
    global spare_centers reach
    foreach center $spare_centers {
        if {[distance $point $center] < $reach} {
            return 1
        }
    }
    return 0
}
set avoided {}
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
    set avoided [split [string trim [read [set handle [open $::env(ECO_AVOID)]]]] "\n"]
    close $handle
    note "$step: [llength $avoided] spares left out after an earlier route"
}
proc judge_spares {} {
    global block free blocked high_tied penalty avoided access_penalty scan_flop eco_layers
    set free {}
    set blocked 0
    set penalty [ord::microns_to_dbu $access_penalty]

    # A spare tied by a net that runs above the repair layers is not taken, because such a tie
    # net that cannot keep its wires is routed whole and loses its shapes there too. Built
    # from A0, change 2 took spare_156_15 and removed the Metal4 and Via3 of spare_156_03_tie.
    set high_ties {}
    foreach net [$block getNets] {
        if {[regexp {^spare_\d+_\d+_tie$} [$net getName]] && [llength [layers_above $net]]} {
            dict set high_ties [$net getName] 1
        }
    }
    set high_tied 0
    foreach inst [$block getInsts] {
        if {![regexp {^spare_\d+_\d+$} [$inst getName]] || [is_tie $inst] || [$inst getName] in $avoided} continue
        set master [[$inst getMaster] getName]
        if {$master eq $scan_flop} {
            if {![tied [$inst findITerm D]]} continue
            set pins [list [$inst findITerm D]]
        } else {
            set usable 1
            set pins {}
            foreach term [$inst getITerms] {
                if {[$term isInputSignal] && ![tied $term]} {
                    set usable 0
                }
                if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} {
                    set usable 0
                }
                if {[$term isInputSignal] || [$term isOutputSignal]} {
                    lappend pins $term
                }
            }
            if {!$usable} continue
        }
        if {![near_center [center [$inst getBBox]]]} continue
        set high 0
        foreach term $pins {
            if {[$term isInputSignal] && [dict exists $high_ties [[$term getNet] getName]]} {
                set high 1
            }
        }
        if {$high} {
            incr high_tied
            continue
        }
        set score 1.0
        foreach term $pins {
            set score [expr {min($score, [accessible $term])}]
        }
        if {$score == 0} {
            incr blocked
            continue
        }
        dict lappend free $master [list $inst [center [$inst getBBox]] [expr {round((1.0 - $score) * $penalty)}]]
    }
}

# A change takes its spares nearest first within access_reach of its spare centers. Where
# fewer free spares of a cell stand there than the change has gates of it, the spares are
# judged again within half as far again, at most twice: on R13's layout, 128 spares within 250 um
# of change 1's anchor at the east edge had every access point of a pin under A0's wires,
# and no free nand2_1 was left for its 15.
set need {}
foreach item $patch::gates {
    dict incr need [lindex $item 1]
}
set spare_reach $access_reach
for {set widen 0} {1} {incr widen} {
    read_foreign $spare_reach
    judge_spares
    set short {}
    dict for {cell count} $need {
        set have [expr {[dict exists $free $cell] ? [llength [dict get $free $cell]] : 0}]
        if {$have < $count} {
            lappend short "$cell ($have of $count)"
        }
    }
    if {![llength $short] || $widen == 2} break
    note "$step: too few free spares within [format %.0f $spare_reach] um of the spare centers: [join $short {, }]; judged again within [format %.0f [expr {$spare_reach * 1.5}]] um"
    set spare_reach [expr {$spare_reach * 1.5}]
}
note "$step: $blocked free spares near the spare centers have a pin whose access points A0's wires all cover"
note "$step: $high_tied free spares near the spare centers are tied by nets above [lindex $eco_layers end]"

proc take_spare {cell point} {
    global free step
    if {![dict exists $free $cell] || [llength [dict get $free $cell]] == 0} {
        fail "$step: no free spare $cell"
    }
    set best -1
    set best_distance 0
    set k 0
    foreach item [dict get $free $cell] {
        set d [expr {[distance $point [lindex $item 1]] + [lindex $item 2]}]
        if {$best < 0 || $d < $best_distance} {
            set best $k
            set best_distance $d
        }
        incr k
    }
    set item [lindex [dict get $free $cell] $best]
    dict set free $cell [lreplace [dict get $free $cell] $best $best]
    return $item
}

# SPARE CHOICE
# Nearest first: each gate, in the patch's order, takes the free spare of its type nearest
# to the mean of its inputs, the A0 pins it drives and the anchor.
set gate_spare {}
set gate_penalty {}
set gate_cell {}
set gate_pins {}
set gate_order {}
foreach item $patch::gates {
    lassign $item name cell pins
    if {[dict exists $signal_point $name]} {
        fail "$step: signal $name is defined twice"
    }
    set points [list $anchor]
    foreach {pin signal} $pins {
        if {![dict exists $signal_point $signal]} {
            fail "$step: gate $name reads $signal before it is defined"
        }
        lappend points [dict get $signal_point $signal]
    }
    foreach target $targets {
        if {[lindex $target 0] eq $name} {
            lappend points [center [[lindex $target 1] getBBox]]
        }
    }
    if {[dict exists $swaps $name]} {
        lappend points [center [[lindex [dict get $swaps $name] 0] getBBox]]
    }
    lassign [take_spare $cell [mean_point $points]] inst point cost
    dict set gate_spare $name $inst
    dict set gate_penalty $name $cost
    dict set gate_cell $name $cell
    dict set gate_pins $name $pins
    dict set signal_point $name $point
    lappend gate_order $name
}

# Each gate then moves to the free spare of its type with the least total distance to
# what it connects to, until no gate moves.
proc gate_points {name} {
    global gate_pins gate_order signal_point targets swaps
    set points {}
    foreach {pin signal} [dict get $gate_pins $name] {
        lappend points [dict get $signal_point $signal]
    }
    foreach other $gate_order {
        foreach {pin signal} [dict get $gate_pins $other] {
            if {$signal eq $name} {
                lappend points [dict get $signal_point $other]
            }
        }
    }
    foreach target $targets {
        if {[lindex $target 0] eq $name} {
            lappend points [center [[lindex $target 1] getBBox]]
        }
    }
    if {[dict exists $swaps $name]} {
        lappend points [center [[lindex [dict get $swaps $name] 0] getBBox]]
    }
    return $points
}
proc span {point points} {
    set total 0
    foreach other $points {
        incr total [distance $point $other]
    }
    return $total
}
for {set pass 0} {$pass < 10} {incr pass} {
    set moved 0
    foreach name $gate_order {
        set cell [dict get $gate_cell $name]
        set points [gate_points $name]
        set best -1
        set best_cost [expr {[span [dict get $signal_point $name] $points] + [dict get $gate_penalty $name]}]
        set k 0
        foreach item [dict get $free $cell] {
            set cost [expr {[span [lindex $item 1] $points] + [lindex $item 2]}]
            if {$cost < $best_cost} {
                set best $k
                set best_cost $cost
            }
            incr k
        }
        if {$best < 0} continue
        set item [lindex [dict get $free $cell] $best]
        dict set free $cell [lreplace [dict get $free $cell] $best $best \
            [list [dict get $gate_spare $name] [dict get $signal_point $name] [dict get $gate_penalty $name]]]
        dict set gate_spare $name [lindex $item 0]
        dict set signal_point $name [lindex $item 1]
        dict set gate_penalty $name [lindex $item 2]
        incr moved
    }
    if {!$moved} break
}

# FANOUT
# A signal with more than the library's eight loads drives them through pairs of spare
# inverters, each pair taking up to eight loads nearest to it. A tapped A0 net counts its
# own loads too.
proc signal_loads {signal} {
    global gate_order gate_pins targets
    set loads {}
    foreach name $gate_order {
        foreach {pin source} [dict get $gate_pins $name] {
            if {$source eq $signal} {
                lappend loads [list gate $name $pin]
            }
        }
    }
    foreach target $targets {
        if {[lindex $target 0] eq $signal} {
            lappend loads [list target [lindex $target 1]]
        }
    }
    return $loads
}
proc load_point {load} {
    global signal_point gate_spare
    if {[lindex $load 0] eq "gate"} {
        return [dict get $signal_point [lindex $load 1]]
    }
    return [center [[lindex $load 1] getBBox]]
}
# A0 NETS INTO AN SRAM
# An SRAM's inputs allow 0.595 ns of slew at the slow corner, against 2.507 ns at a cell's,
# and the register that drives such a net may be a weak one. A patch that reads a net with
# an SRAM input on it leaves that net's load as it is where it can: where an A0 inverter
# already reads the net, and its output net has room and no SRAM input, the patch's loads
# read that output through one spare inverter taken nearest the A0 inverter. Otherwise
# they read the net through a pair of spare inverters taken nearest its driver, so that
# the SRAM's net gains only the first inverter's input and the wire to it.
# In R22's A1, change 2's inverter on u_decision.left_write, the register that drives the
# line memory's A_WEN, hung its input wire on that net far from the register, and A_WEN
# read 1.196 ns. With a pair 87 um from the register, on R26's routed database before the
# post-route rounds, A_WEN read 0.549 ns against the register's 0.324 ns alone (OpenRCX,
# slow corner); the line memory's own inverter u_predictor.u_line_mem.g1 reads the net.
proc inverted_copy {net} {
    global max_fanout
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![regexp {^sg13g2_inv_} [[$inst getMaster] getName]] || [regexp {^spare_\d+_\d+$} [$inst getName]]} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            set copy [$output getNet]
            if {[llength [macro_inputs $copy]] || [llength [sinks_of $copy]] + 1 > $max_fanout} continue
            return [list $inst $copy]
        }
    }
    return ""
}
set sram_reads 0
foreach signal [dict keys $signal_net] {
    set net [dict get $signal_net $signal]
    set macro_pins [macro_inputs $net]
    if {![llength $macro_pins]} continue
    set loads [signal_loads $signal]
    if {![llength $loads]} continue
    set driver [driver_of $net]
    if {$driver eq ""} {
        fail "$step: [$net getName] drives [join $macro_pins {, }] and has no driver"
    }
    set copy [inverted_copy $net]
    if {$copy ne ""} {
        lassign $copy copy_inst copy_net
        set inverted ${signal}_inverted
        dict set signal_net $inverted $copy_net
        dict set signal_point $inverted [center [$copy_inst getBBox]]
        set chain [list ${signal}_sram $inverted]
        set point [center [$copy_inst getBBox]]
        set through [list "[$copy_inst getName] (to [$copy_net getName])"]
    } else {
        set chain [list ${signal}_sram_a $signal ${signal}_sram_b ${signal}_sram_a]
        set point [center [$driver getBBox]]
        set through {}
    }
    set spares {}
    foreach {name source} $chain {
        lassign [take_spare $inv_cell $point] inst spare_point
        dict set gate_spare $name $inst
        dict set gate_cell $name $inv_cell
        dict set gate_pins $name [list A $source]
        dict set signal_point $name $spare_point
        lappend gate_order $name
        lappend spares [$inst getName]
        set point $spare_point
        set last $name
    }
    foreach load $loads {
        if {[lindex $load 0] eq "gate"} {
            set pins [dict get $gate_pins [lindex $load 1]]
            set at [lsearch -exact $pins [lindex $load 2]]
            dict set gate_pins [lindex $load 1] [lreplace $pins [expr {$at + 1}] [expr {$at + 1}] $last]
        } else {
            set at [lsearch -exact $targets [list $signal [lindex $load 1]]]
            set targets [lreplace $targets $at $at [list $last [lindex $load 1]]]
        }
    }
    note "$step: input $signal drives [join $macro_pins {, }]: its [llength $loads] patch loads read it through [join [concat $through $spares] { and }]"
    incr sram_reads
}
note "$step: $sram_reads inputs on nets into an SRAM read through spare inverters"

set pairs 0
foreach signal [concat [dict keys $signal_net] $gate_order] {
    set loads [signal_loads $signal]
    set existing 0
    if {[dict exists $signal_net $signal]} {
        set existing [llength [sinks_of [dict get $signal_net $signal]]]
    } elseif {[dict exists $swaps $signal]} {
        set existing [llength [sinks_of [lindex [dict get $swaps $signal] 1]]]
    }
    if {$existing + [llength $loads] <= $max_fanout} continue
    set loads [lsort -integer -index 0 [lmap load $loads {list [lindex [load_point $load] 0] $load}]]
    set groups [expr {($existing + [llength $loads] + $max_fanout - 1) / $max_fanout}]
    if {$existing > 0} {
        set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
    }
    if {$existing + $groups > $max_fanout} {
        fail "$step: $signal needs more than one level of inverter pairs"
    }
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set k 0} {$k < $groups} {incr k} {
        set group [lrange $loads [expr {$k * $size}] [expr {($k + 1) * $size - 1}]]
        set point [mean_point [lmap item $group {load_point [lindex $item 1]}]]
        set first ${signal}_fanout${k}_a
        set second ${signal}_fanout${k}_b
        foreach {name source} [list $first $signal $second $first] {
            lassign [take_spare $inv_cell $point] inst spare_point
            dict set gate_spare $name $inst
            dict set gate_cell $name $inv_cell
            dict set gate_pins $name [list A $source]
            dict set signal_point $name $spare_point
            lappend gate_order $name
        }
        foreach item $group {
            set load [lindex $item 1]
            if {[lindex $load 0] eq "gate"} {
                set pins [dict get $gate_pins [lindex $load 1]]
                set at [lsearch -exact $pins [lindex $load 2]]
                dict set gate_pins [lindex $load 1] [lreplace $pins [expr {$at + 1}] [expr {$at + 1}] $second]
            } else {
                set at [lsearch -exact $targets [list $signal [lindex $load 1]]]
                set targets [lreplace $targets $at $at [list $second [lindex $load 1]]]
            }
        }
        incr pairs
    }
}
note "$step: $pairs inverter pairs for fanout"

# NETLIST EDITS
# Spares keep their dont-touch mark; it is lifted only while their pins are changed.
set added {}
proc move_term {term net} {
    global lost added
    set inst [$term getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$term getNet]
    if {$old ne "NULL"} {
        dict lappend lost [$old getName] $term
        $term disconnect
    }
    $term connect $net
    $inst setDoNotTouch $held
    dict lappend added [$net getName] $term
}
foreach name $gate_order {
    set inst [dict get $gate_spare $name]
    if {[dict get $gate_cell $name] eq $scan_flop} {
        dict set signal_net $name [[$inst findITerm Q] getNet]
        continue
    }
    set term [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {[dict exists $swaps $name]} {
        set net [lindex [dict get $swaps $name] 1]
        move_term $term $net
    } else {
        set net [odb::dbNet_create $block ${step}_$name]
        dict set new_nets [$net getName] $net
        move_term $term $net
    }
    dict set signal_net $name $net
}
foreach name $gate_order {
    set inst [dict get $gate_spare $name]
    foreach {pin signal} [dict get $gate_pins $name] {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            fail "$step: [dict get $gate_cell $name] has no pin $pin"
        }
        move_term $term [dict get $signal_net $signal]
    }
    note [format "%s: %-22s %-16s %s at (%s, %s) um" $step $name [dict get $gate_cell $name] [$inst getName] \
        {*}[lmap v [center [$inst getBBox]] {microns $v}]]
}
foreach target $targets {
    lassign $target signal term
    note "$step: [[$term getInst] getName]/[[$term getMTerm] getName] from [[$term getNet] getName] to $signal"
    move_term $term [dict get $signal_net $signal]
}

proc path_shapes {path} {
    global tech
    set shapes {}
    foreach item [path_items $path] {
        if {[lindex $item 0] eq "box"} {
            lappend shapes [lrange $item 1 end]
            continue
        }
        lassign $item kind name px py
        foreach box [[$tech findVia $name] getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
        }
    }
    return $shapes
}

proc touches {shapes others} {
    foreach a $shapes {
        lassign $a layer x0 y0 x1 y1
        foreach b $others {
            lassign $b other u0 v0 u1 v1
            if {($other eq $layer || $other eq "*") && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
                return 1
            }
        }
    }
    return 0
}

# A pin as the shapes that a wire can land on: a cell's pins are on Metal1, a port's on
# its own layers; a macro's pin is taken on every layer.
proc pin_shapes {term} {
    if {[catch {$term getInst} inst]} {
        set shapes {}
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        return $shapes
    }
    set box [$term getBBox]
    set layer [expr {[[$inst getMaster] isBlock] ? "*" : "Metal1"}]
    return [list [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# A via hangs when one of its pads touches nothing else on that layer; left in place it
# would be a pad under the minimum area.
proc hangs {path shapes others} {
    global tech
    set steps [lindex $path 1]
    if {[llength $steps] != 2 || [lindex $steps 1 0] ne "via"} {
        return 0
    }
    set via [$tech findVia [lindex $steps 1 1]]
    foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
        if {![touches [lsearch -all -inline -index 0 $shapes $layer] $others]} {
            return 1
        }
    }
    return 0
}

# PRUNING
# A pin that leaves an A0 net takes with it the branch of wire that served only it: the
# paths that land on it, and from there every path that ends in nothing else, up to the
# first junction or the first path off the repair layers, which stays as a stub. Patches
# and short stubs go only when nothing that stays touches them. The net's other pins must
# still be joined by what stays, and nothing that stays may touch a leaving pin; if not,
# the net is routed again whole.
proc prune_wire {net removed joining} {
    global step tech repair_layers
    set paths [wire_paths [$net getWire]]
    set count [llength $paths]
    set shapes {}
    set minor {}
    for {set k 0} {$k < $count} {incr k} {
        set path [lindex $paths $k]
        lappend shapes [path_shapes $path]
        set steps [lindex $path 1]
        set short 0
        if {[llength $steps] == 2 && [lindex $steps 0 0] eq "point" && [lindex $steps 1 0] eq "point"} {
            lassign [lrange [lindex $steps 0] 1 2] x0 y0
            lassign [lrange [lindex $steps 1] 1 2] x1 y1
            set short [expr {abs($x1 - $x0) + abs($y1 - $y0) < 2 * [[$tech findLayer [lindex $path 0]] getWidth]}]
        }
        lappend minor [expr {$short || [lsearch -index 0 $steps rect] >= 0 && [llength $steps] == 2}]
    }
    set prunable [lmap item $shapes {expr {[llength [lmap shape $item {expr {[lindex $shape 0] in $repair_layers ? [continue] : 1}}]] == 0}}]
    set terminals {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        if {$term ni $joining} {
            lappend terminals [pin_shapes $term]
        }
    }
    set gone {}
    foreach term $removed {
        set gone [concat $gone [pin_shapes $term]]
    }
    set neighbours [lrepeat $count {}]
    for {set a 0} {$a < $count} {incr a} {
        if {[lindex $minor $a]} continue
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            if {[lindex $minor $b]} continue
            if {[touches [lindex $shapes $a] [lindex $shapes $b]]} {
                lset neighbours $a [concat [lindex $neighbours $a] $b]
                lset neighbours $b [concat [lindex $neighbours $b] $a]
            }
        }
    }
    set anchored [lrepeat $count 0]
    for {set a 0} {$a < $count} {incr a} {
        foreach terminal $terminals {
            if {[touches [lindex $shapes $a] $terminal]} {
                lset anchored $a 1
            }
        }
    }
    # Every path that lands on a leaving pin goes, then whatever it leaves dangling.
    set kept [lrepeat $count 1]
    set queue {}
    for {set a 0} {$a < $count} {incr a} {
        if {![lindex $minor $a] && [touches [lindex $shapes $a] $gone]} {
            if {[lindex $anchored $a] || ![lindex $prunable $a]} {
                return -1
            }
            lset kept $a 0
            set queue [concat $queue [lindex $neighbours $a]]
        }
    }
    while {[llength $queue]} {
        set a [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {![lindex $kept $a] || [lindex $anchored $a] || ![lindex $prunable $a]} continue
        set live [lmap b [lindex $neighbours $a] {expr {[lindex $kept $b] ? $b : [continue]}}]
        if {[llength $live] > 1 && ![hangs [lindex $paths $a] [lindex $shapes $a] [concat {*}[lmap b $live {lindex $shapes $b}]]]} continue
        lset kept $a 0
        set queue [concat $queue $live]
    }
    for {set a 0} {$a < $count} {incr a} {
        if {![lindex $minor $a]} continue
        set attached 0
        for {set b 0} {$b < $count} {incr b} {
            if {$b != $a && ![lindex $minor $b] && [lindex $kept $b] && [touches [lindex $shapes $a] [lindex $shapes $b]]} {
                set attached 1
                break
            }
        }
        lset kept $a $attached
    }

    # A via that stays because it reaches above the repair layers (the Via3 of an A0
    # stack) keeps its pad on a repair layer. Where nothing that stays touches that pad,
    # the pad alone is under the layer's minimum area (R14's A1: a Min Area violation on
    # Metal3 under a kept Via3). The pad then gets a patch on its layer, cut from the
    # removed wire that met it and inside that wire's A0 outline, long enough to meet the
    # minimum area by itself. With no removed wire there, the net is routed again whole.
    set routing_repair [lmap name $repair_layers {expr {[[$tech findLayer $name] getType] eq "ROUTING" ? $name : [continue]}}]
    set dbu [$tech getDbUnitsPerMicron]
    set grid_step [expr {max(1, [$tech getManufacturingGrid])}]
    set patches {}
    for {set a 0} {$a < $count} {incr a} {
        if {![lindex $kept $a] || [lindex $prunable $a] || [lindex $minor $a]} continue
        set steps [lindex $paths $a 1]
        if {[llength $steps] != 2 || [lindex $steps 0 0] ne "point" || [lindex $steps 1 0] ne "via"} continue
        lassign [lrange [lindex $steps 0] 1 2] px py
        foreach pad [lindex $shapes $a] {
            set layer [lindex $pad 0]
            if {$layer ni $routing_repair} continue
            set others [concat {*}$terminals]
            for {set b 0} {$b < $count} {incr b} {
                if {$b != $a && [lindex $kept $b]} {
                    lappend others {*}[lsearch -all -inline -index 0 [lindex $shapes $b] $layer]
                }
            }
            foreach patch $patches {
                lappend others {*}[path_shapes $patch]
            }
            if {[touches [list $pad] $others]} continue
            set best ""
            for {set b 0} {$b < $count} {incr b} {
                if {[lindex $kept $b]} continue
                foreach box [lsearch -all -inline -index 0 [lindex $shapes $b] $layer] {
                    lassign $box - bx0 by0 bx1 by1
                    set size [expr {($bx1 - $bx0) * ($by1 - $by0)}]
                    if {[touches [list $pad] [list $box]] && ($best eq "" || $size > [lindex $best 0])} {
                        set best [list $size $bx0 $by0 $bx1 $by1]
                    }
                }
            }
            if {$best eq ""} {
                note "$step: [$net getName] keeps a bare $layer pad at ([microns $px], [microns $py]) with no removed wire beside it"
                return -1
            }
            lassign $best size bx0 by0 bx1 by1
            set area [expr {[[$tech findLayer $layer] getArea] * $dbu * $dbu}]
            if {$bx1 - $bx0 >= $by1 - $by0} {
                set length [expr {int(ceil($area / ($by1 - $by0) / $grid_step)) * $grid_step}]
                set bx0 [expr {max($bx0, $px - $length)}]
                set bx1 [expr {min($bx1, $px + $length)}]
            } else {
                set length [expr {int(ceil($area / ($bx1 - $bx0) / $grid_step)) * $grid_step}]
                set by0 [expr {max($by0, $py - $length)}]
                set by1 [expr {min($by1, $py + $length)}]
            }
            set patch [list $layer [list [list point $px $py] \
                [list rect [expr {$bx0 - $px}] [expr {$by0 - $py}] [expr {$bx1 - $px}] [expr {$by1 - $py}]]]]
            lappend patches $patch
            note "$step: [$net getName] keeps a $layer patch of [format %.3f [ord::dbu_to_microns [expr {$bx1 - $bx0}]]] x [format %.3f [ord::dbu_to_microns [expr {$by1 - $by0}]]] um under its via at ([format %.3f [ord::dbu_to_microns $px]], [format %.3f [ord::dbu_to_microns $py]])"
        }
    }
    foreach patch $patches {
        lappend paths $patch
        lappend shapes [path_shapes $patch]
        lappend minor 1
        lappend prunable 1
        lappend kept 1
        lappend anchored 0
        lappend neighbours {}
        incr count
    }

    # The pins that stay must form one group with what stays.
    set group [lrepeat $count -1]
    set next 0
    for {set a 0} {$a < $count} {incr a} {
        if {![lindex $kept $a] || [lindex $minor $a] || [lindex $group $a] >= 0} continue
        set stack [list $a]
        while {[llength $stack]} {
            set b [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {[lindex $group $b] >= 0} continue
            lset group $b $next
            foreach c [lindex $neighbours $b] {
                if {[lindex $kept $c] && [lindex $group $c] < 0} {
                    lappend stack $c
                }
            }
        }
        incr next
    }
    set reached {}
    foreach terminal $terminals {
        set found ""
        for {set a 0} {$a < $count} {incr a} {
            if {[lindex $kept $a] && ![lindex $minor $a] && [touches [lindex $shapes $a] $terminal]} {
                set found [lindex $group $a]
                break
            }
        }
        lappend reached $found
    }
    if {"" in $reached || [llength [lsort -unique $reached]] != 1} {
        return -1
    }
    # A path that stays over a leaving pin on the lower repair layer would block the
    # pin's new connection.
    set above [lmap shape $gone {lreplace $shape 0 0 [lindex $repair_layers 2]}]
    for {set a 0} {$a < $count} {incr a} {
        if {[lindex $kept $a] && [touches [lindex $shapes $a] [concat $gone $above]]} {
            return -1
        }
    }
    set removed_paths 0
    set paths_kept {}
    for {set a 0} {$a < $count} {incr a} {
        if {[lindex $kept $a]} {
            lappend paths_kept [lindex $paths $a]
        } else {
            incr removed_paths
        }
    }
    odb::dbWire_destroy [$net getWire]
    write_paths [odb::dbWire_create $net] $paths_kept
    return $removed_paths
}

# ROUTING PLAN
# New nets are routed whole. An A0 net keeps its wires: a pin that leaves it takes only
# its own branch, and the pins that join it are routed as a temporary net to the A0 pin
# of that net nearest to them (a driver preferred), whose route is added to its wires.
set whole $new_nets
dict for {name terms} $lost {
    if {[dict exists $new_nets $name]} continue
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        set above [above_note $net]
        odb::dbWire_destroy [$net getWire]
        note "$step: $name keeps one pin and loses its wires$above"
        continue
    }
    set removed [prune_wire $net $terms [expr {[dict exists $added $name] ? [dict get $added $name] : {}}]]
    if {$removed < 0} {
        set above [above_note $net]
        odb::dbWire_destroy [$net getWire]
        dict set whole $name $net
        note "$step: $name cannot keep its wires and is routed again$above"
    } else {
        note "$step: $name loses $removed paths with [llength $terms] pins"
    }
}
set taps {}
foreach {name terms} $added {
    if {[dict exists $whole $name]} continue
    dict set taps $name [list [$block findNet $name] $terms]
    note "$step: $name tapped for [llength $terms] loads"
}

proc move_terms {terms net} {
    foreach term $terms {
        set inst [$term getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $term disconnect
        $term connect $net
        $inst setDoNotTouch $held
    }
}

# A tap reaches its A0 net on a segment of the net's own wire on a repair layer, at least
# tap_segment long and nearest to the new loads: for the route the segment is left out of
# the net's fixed shapes and stands as a pin of the tap, with one access point on the
# track grid at its middle. The A0 wires of a tapped net are kept detached, so a tap can
# be routed again.
set tap_originals {}
set hidden {}
set upper_taps {}
proc on_track {tracks low high} {
    set middle [expr {($low + $high) / 2}]
    set best ""
    foreach value $tracks {
        if {$value < $low || $value > $high} continue
        if {$best eq "" || abs($value - $middle) < abs($best - $middle)} {
            set best $value
        }
    }
    return $best
}
# The point of a tapped net's wire that its new loads reach: the middle of its segment on
# a repair layer nearest to them, or none.
proc tap_point {name} {
    global taps block tech eco_layers tap_segment tap_clearance upper_taps
    lassign [dict get $taps $name] net terms
    set middle [mean_point [lmap term $terms {center [$term getBBox]}]]
    set best ""
    set clearance [ord::microns_to_dbu $tap_clearance]
    foreach path [wire_paths [$net getWire]] {
        lassign $path layer steps
        if {$layer ni $eco_layers || [llength $steps] != 2} continue
        if {$name in $upper_taps && $layer ne [lindex $eco_layers end]} continue
        if {[lindex $steps 0 0] ne "point" || [lindex $steps 1 0] ne "point"} continue
        lassign [lrange [lindex $steps 0] 1 2] x0 y0
        lassign [lrange [lindex $steps 1] 1 2] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) < [ord::microns_to_dbu $tap_segment]} continue
        set grid [$block findTrackGrid [$tech findLayer [expr {$x0 == $x1 ? [lindex $eco_layers end] : [lindex $eco_layers 0]}]]]
        if {$x0 == $x1} {
            set point [list $x0 [on_track [$grid getGridY] [expr {min($y0, $y1) + $clearance}] [expr {max($y0, $y1) - $clearance}]]]
        } else {
            set point [list [on_track [$grid getGridX] [expr {min($x0, $x1) + $clearance}] [expr {max($x0, $x1) - $clearance}]] $y0]
        }
        if {"" in $point} continue
        set cost [distance $middle $point]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $path $point]
        }
    }
    return $best
}

# A tap's segment stays a fixed shape of its net except for a window round the tap's
# pin: the pin (tap_clearance either side of the access point) and a gap of
# tap_window_gap beyond it, which keeps the net's own shape apart from the pin and is too
# narrow for another net's wire. With the whole segment left out, other new nets were
# routed across it and shorted with it once the tap was joined (sign-off of A1 on R5's
# database: 7 shorts).
set tap_window_gap 0.3
proc tap_remainders {items point} {
    global tap_clearance tap_window_gap
    lassign $point px py
    set reach [ord::microns_to_dbu [expr {$tap_clearance + $tap_window_gap}]]
    set kept {}
    foreach item $items {
        if {[lindex $item 0] ne "box"} {
            lappend kept $item
            continue
        }
        lassign $item kind layer x0 y0 x1 y1
        if {$x1 - $x0 > $y1 - $y0} {
            if {$x0 < $px - $reach} {
                lappend kept [list box $layer $x0 $y0 [expr {$px - $reach}] $y1]
            }
            if {$x1 > $px + $reach} {
                lappend kept [list box $layer [expr {$px + $reach}] $y0 $x1 $y1]
            }
        } else {
            if {$y0 < $py - $reach} {
                lappend kept [list box $layer $x0 $y0 $x1 [expr {$py - $reach}]]
            }
            if {$y1 > $py + $reach} {
                lappend kept [list box $layer $x0 [expr {$py + $reach}] $x1 $y1]
            }
        }
    }
    return $kept
}

proc split_tap {name} {
    global taps tap_originals hidden block tech eco_layers tap_segment tap_clearance step upper_taps
    lassign [dict get $taps $name] net terms
    if {[dict exists $tap_originals $name]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        [odb::dbWire_create $net] append [dict get $tap_originals $name]
    }
    set best [tap_point $name]
    set clearance [ord::microns_to_dbu $tap_clearance]
    if {$best eq ""} {
        fail "$step: $name has no segment of [join $eco_layers { or }] to tap"
    }
    lassign $best cost path point
    dict set hidden [$net getName] [list $path $point]
    set tap [odb::dbNet_create $block ${name}_tap]
    move_terms $terms $tap
    set bterm [odb::dbBTerm_create $tap ${name}_tap]
    set bpin [odb::dbBPin_create $bterm]
    lassign [lindex [path_items $path] 0] kind layer bx0 by0 bx1 by1
    lassign $point px py
    if {$bx1 - $bx0 > $by1 - $by0} {
        set bx0 [expr {$px - $clearance}]
        set bx1 [expr {$px + $clearance}]
    } else {
        set by0 [expr {$py - $clearance}]
        set by1 [expr {$py + $clearance}]
    }
    odb::dbBox_create $bpin [$tech findLayer $layer] $bx0 $by0 $bx1 $by1
    $bpin setPlacementStatus PLACED
    set access [odb::dbAccessPoint_create $bpin]
    $access setPoint [odb::new_Point $px $py]
    $access setLayer [$tech findLayer $layer]
    if {$layer eq [lindex $eco_layers 0]} {
        $access setAccess 1 UP
        $access setAccess 1 NORTH
        $access setAccess 1 SOUTH
    } else {
        $access setAccess 1 DOWN
        $access setAccess 1 EAST
        $access setAccess 1 WEST
    }
    foreach via [$tech getVias] {
        if {[$via getBottomLayer] eq [$tech findLayer [lindex $eco_layers 0]] && [$via getTopLayer] eq [$tech findLayer [lindex $eco_layers 1]]} {
            $access addTechVia 1 $via
        }
    }
    return $tap
}

proc join_tap {name tap} {
    global taps tap_originals hidden step
    lassign [dict get $taps $name] net terms
    if {[$tap getWire] eq "NULL"} {
        fail "$step: the tap of $name was not routed"
    }
    foreach bterm [$tap getBTerms] {
        odb::dbBTerm_destroy $bterm
    }
    set segment [lindex [dict get $hidden [$net getName]] 0]
    dict unset hidden [$net getName]
    move_terms $terms $net
    set wire [$net getWire]
    if {![dict exists $tap_originals $name]} {
        $wire detach
        dict set tap_originals $name $wire
        set wire [odb::dbWire_create $net]
        $wire append [dict get $tap_originals $name]
    }
    set paths {}
    foreach path [wire_paths [$tap getWire]] {
        lappend paths {*}[clip_to_segment $path $segment]
    }
    write_paths $wire $paths
    odb::dbNet_destroy $tap
}

# The router may run along the tap's segment, which it cannot see. Such a run is cut back
# to the segment's end, because extraction does not join wires that overlap lengthwise.
proc clip_to_segment {path segment} {
    lassign $segment layer ends
    lassign $path own steps
    if {$own ne $layer || [llength $steps] != 2} {
        return [list $path]
    }
    foreach item $steps {
        if {[lindex $item 0] ni {point extended}} {
            return [list $path]
        }
    }
    lassign [lrange [lindex $ends 0] 1 2] sx0 sy0
    lassign [lrange [lindex $ends 1] 1 2] sx1 sy1
    lassign [lrange [lindex $steps 0] 1 2] x0 y0
    lassign [lrange [lindex $steps 1] 1 2] x1 y1
    if {$sx0 == $sx1 && $x0 == $sx0 && $x1 == $sx0} {
        set axis 1
    } elseif {$sy0 == $sy1 && $y0 == $sy0 && $y1 == $sy0} {
        set axis 0
    } else {
        return [list $path]
    }
    set start [lindex $ends 0 [expr {1 + $axis}]]
    set end [lindex $ends 1 [expr {1 + $axis}]]
    set low [expr {min($start, $end)}]
    set high [expr {max($start, $end)}]
    set a [lindex $steps 0 [expr {1 + $axis}]]
    set b [lindex $steps 1 [expr {1 + $axis}]]
    if {max($a, $b) <= $low || min($a, $b) >= $high} {
        return [list $path]
    }
    set pieces {}
    foreach {outer cut} [list [expr {min($a, $b)}] $low [expr {max($a, $b)}] $high] {
        if {($outer < $low && $cut == $low) || ($outer > $high && $cut == $high)} {
            set kept [lindex $steps [expr {$outer == $a ? 0 : 1}]]
            set point [lrange [lindex $steps 0] 1 2]
            lset point $axis $cut
            lappend pieces [list $layer [list $kept [list point {*}$point]]]
        }
    }
    return $pieces
}

# GUIDES
# A routed net gets guides over its pins' box on Metal1 and the repair layers. A pin that
# must reach the repair layers' top at once (an antenna jumper) keeps the lower repair
# layer only in its own global-route cell, with none in the cells around it.
set guide_layers [concat [list [$tech findLayer Metal1]] [lmap name $eco_layers {$tech findLayer $name}]]
set margin [ord::microns_to_dbu $guide_margin]
set die [$block getDieArea]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "$step: the database has no global-route grid"
}
set cell_x [lsort -integer [$grid getGridX]]
set cell_y [lsort -integer [$grid getGridY]]
proc cell_index {coordinates value} {
    set k [expr {max(0, [lsearch -integer -bisect $coordinates $value])}]
    return $k
}
proc cell_edge {coordinates k limit} {
    if {$k < 0} {
        return [lindex $coordinates 0]
    }
    if {$k >= [llength $coordinates]} {
        return $limit
    }
    return [lindex $coordinates $k]
}
proc make_guides {net jumper_terms} {
    global guide_layers margin die cell_x cell_y
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set x0 [expr {max([$die xMin], int($x0) - $margin)}]
    set y0 [expr {max([$die yMin], int($y0) - $margin)}]
    set x1 [expr {min([$die xMax], int($x1) + $margin)}]
    set y1 [expr {min([$die yMax], int($y1) + $margin)}]
    set lower [lindex $guide_layers 1]
    foreach layer $guide_layers {
        if {$layer eq $lower && [llength $jumper_terms]} continue
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    if {![llength $jumper_terms]} return

    # The lower layer, cell by cell: out of the 3 by 3 cells around each jumper pin,
    # except the pin's own cell.
    set columns [list [cell_index $cell_x $x0] [cell_index $cell_x $x1]]
    set rows [list [cell_index $cell_y $y0] [cell_index $cell_y $y1]]
    set holes {}
    set own {}
    foreach term $jumper_terms {
        lassign [center [$term getBBox]] px py
        set cx [cell_index $cell_x $px]
        set cy [cell_index $cell_y $py]
        lappend holes [list [expr {$cx - 1}] [expr {$cy - 1}] [expr {$cx + 1}] [expr {$cy + 1}]]
        lappend own [list $cx $cy]
    }
    for {set row [lindex $rows 0]} {$row <= [lindex $rows 1]} {incr row} {
        set start ""
        for {set column [lindex $columns 0]} {$column <= [lindex $columns 1] + 1} {incr column} {
            set allowed [expr {$column <= [lindex $columns 1]}]
            foreach hole $holes {
                lassign $hole hx0 hy0 hx1 hy1
                if {$column >= $hx0 && $column <= $hx1 && $row >= $hy0 && $row <= $hy1} {
                    set allowed 0
                }
            }
            if {[list $column $row] in $own} {
                set allowed 1
            }
            if {$allowed && $start eq ""} {
                set start $column
            } elseif {!$allowed && $start ne ""} {
                set box [odb::new_Rect [cell_edge $cell_x $start [$die xMax]] [cell_edge $cell_y $row [$die yMax]] \
                    [cell_edge $cell_x $column [$die xMax]] [cell_edge $cell_y [expr {$row + 1}] [$die yMax]]]
                odb::dbGuide_create $net $lower $lower $box 0
                set start ""
            }
        }
    }
}

# HELD WIRES
# The router moves the wires of nets next to the ones it routes, and it drops the wires
# of special nets when it writes its result, though it reads only their special wires.
# Every other net is therefore made special for the detailed route, with its own wires
# detached and, near the routed nets, drawn again as special wires that stand as fixed
# shapes; afterwards the special wires go and the net's own wires are attached again.
# The router reads the guides of held nets too and refuses any above its top layer, so
# they are kept aside for the route and put back after it.
proc wire_key {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    return [list [$wire length] [$wire count]]
}

proc overlaps {box region} {
    lassign $region x0 y0 x1 y1
    return [expr {[$box xMin] <= $x1 && $x0 <= [$box xMax] && [$box yMin] <= $y1 && $y0 <= [$box yMax]}]
}

proc route_nets {routed} {
    global block tech step reports eco_layers eco_route_iterations route_threads obstacle_margin hidden
    set margin [ord::microns_to_dbu $obstacle_margin]
    set region {1e12 1e12 -1e12 -1e12}
    foreach net [dict values $routed] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lassign $region x0 y0 x1 y1
            set region [list [expr {min($x0, [$box xMin] - $margin)}] [expr {min($y0, [$box yMin] - $margin)}] \
                [expr {max($x1, [$box xMax] + $margin)}] [expr {max($y1, [$box yMax] + $margin)}]]
        }
    }
    set held {}
    set keys {}
    set originals {}
    set kept_guides {}
    set drawn 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
        dict set keys [$net getName] [wire_key $net]
        set wire [$net getWire]
        set near [expr {[llength [$net getGuides]] == 0}]
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[overlaps $box $region]} {
                set near 1
            }
            lappend kept_guides [list $net [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
            odb::dbGuide_destroy $guide
        }
        if {$wire ne "NULL"} {
            if {$near} {
                set special [odb::dbSWire_create $net ROUTED]
                set skipped [expr {[dict exists $hidden [$net getName]] ? [dict get $hidden [$net getName]] : {}}]
                foreach path [wire_paths $wire] {
                    set items [path_items $path]
                    if {[llength $skipped] && $path eq [lindex $skipped 0]} {
                        set items [tap_remainders $items [lindex $skipped 1]]
                    }
                    foreach item $items {
                        if {[lindex $item 0] eq "box"} {
                            lassign $item kind layer x0 y0 x1 y1
                            odb::dbSBox_create $special [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
                        } else {
                            lassign $item kind name x y
                            odb::dbSBox_create $special [$tech findVia $name] $x $y STRIPE
                        }
                    }
                }
                incr drawn
            }
            $wire detach
            dict set originals [$net getName] $wire
        }
        $net setSpecial
        lappend held $net
    }
    note "$step: [dict size $routed] nets routed, [llength $held] held, $drawn of them drawn as fixed shapes"

    set_thread_count $route_threads
    set range [join [list [lindex $eco_layers 0] [lindex $eco_layers end]] -]
    set_routing_layers -signal $range -clock $range
    detailed_route \
        -droute_end_iter $eco_route_iterations \
        -no_pin_access \
        -output_drc $reports/eco_${step}_drc.rpt \
        -verbose 1
    set violations [route_violations $reports/eco_${step}_drc.rpt [detailed_route_num_drvs]]

    foreach net $held {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {[dict exists $originals [$net getName]]} {
            [dict get $originals [$net getName]] attach $net
        }
    }
    foreach item $kept_guides {
        lassign $item net layer via_layer x0 y0 x1 y1 congested to_term jumper
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsConnectedToTerm $to_term
        $guide setIsJumper $jumper
    }
    set moved 0
    foreach net $held {
        if {[dict get $keys [$net getName]] ne [wire_key $net]} {
            note "$step: held net [$net getName] changed"
            incr moved
        }
    }
    foreach {name net} $routed {
        if {[$net getWire] eq "NULL"} {
            note "$step: $name has no wires"
            incr moved
        }
    }
    if {$violations || $moved} {
        avoid_spares $routed
        set message "$step: the route left $violations violations and changed $moved other nets, see $reports/eco_${step}_drc.rpt"
        if {[info exists ::env(ECO_RETRY)] && $::env(ECO_RETRY)} {
            puts stderr "ECO RETRY: $message; the step runs again without the spares at the violations"
            exit 1
        }
        fail $message
    }
}

# A violation at a spare's pin is most often a pin that other nets' wires crowd. The spares
# within a micron of each violation are added to the list that the next try leaves out.
# A tap's route meets its net's own segment beside the pin's window, which the router
# reports as a short between the net and its tap. The two are joined after the route, so
# such a short is not counted.
proc route_violations {report total} {
    global step
    if {![file readable $report]} {
        fail "$step: the route wrote no violation report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set entries [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n} $text]
    if {[llength $entries] / 3 != $total} {
        fail "$step: the route counts $total violations, its report [expr {[llength $entries] / 3}]"
    }
    set count 0
    set joined 0
    foreach {match type sources} $entries {
        set names [lmap {all name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
        lassign $names first second
        if {[string trim $type] eq "Short" && [llength $names] == 2
                && ("${first}_tap" eq $second || "${second}_tap" eq $first)} {
            incr joined
            continue
        }
        incr count
    }
    if {$joined} {
        note "$step: $joined shorts of a net with its own tap, joined after the route"
    }
    return $count
}

proc avoid_spares {routed} {
    global reports step
    if {![info exists ::env(ECO_AVOID)]} return
    set handle [open $reports/eco_${step}_drc.rpt]
    set text [read $handle]
    close $handle
    set reach [ord::microns_to_dbu 1.0]
    set names {}
    foreach {line sources x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        set box [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
        set at_pin 0
        foreach net [dict values $routed] {
            foreach term [$net getITerms] {
                set inst [$term getInst]
                if {![regexp {^spare_\d+_\d+$} [$inst getName]]} continue
                set pin [$term getBBox]
                if {[$pin xMin] - $reach <= [lindex $box 2] && [lindex $box 0] <= [$pin xMax] + $reach
                        && [$pin yMin] - $reach <= [lindex $box 3] && [lindex $box 1] <= [$pin yMax] + $reach} {
                    dict set names [$inst getName] 1
                    set at_pin 1
                }
            }
        }
        # With no spare pin at the violation, the spares of the routed nets in it go. A
        # second violation at a pin already named is still at that pin.
        if {!$at_pin} {
            foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
                if {![dict exists $routed $name]} continue
                foreach term [[dict get $routed $name] getITerms] {
                    if {[regexp {^spare_\d+_\d+$} [[$term getInst] getName]]} {
                        dict set names [[$term getInst] getName] 1
                    }
                }
            }
        }
    }
    if {[dict size $names]} {
        set handle [open $::env(ECO_AVOID) a]
        puts $handle [join [dict keys $names] "\n"]
        close $handle
        note "$step: [join [dict keys $names]] left out of the next try"
    }
}

# ANTENNAS
# A0 has antenna violations of its own, so the whole design is checked and only the
# routed and tapped nets are judged. The result is each such net's violating pins.
proc antenna_pins {judged} {
    global step report
    tee -quiet -variable antenna_log {check_antennas -verbose}
    if {![regexp {Found (\d+) net violations} $antenna_log]} {
        puts $antenna_log
        fail "$step: check_antennas gave no count"
    }
    set result {}
    set net ""
    set pin ""
    foreach line [split $antenna_log "\n"] {
        if {[regexp {^Net: (\S+)$} $line -> net]} {
            set pin ""
            continue
        }
        regexp {^\s+Pin:\s+(\S+)} $line -> pin
        regexp {^\s+Layer: (\S+)} $line -> layer
        regexp {area ratio:\s+([\d.]+)} $line -> ratio
        if {[regexp {Required ratio:\s+([\d.]+).*\(VIOLATED\)} $line -> required]
                && [dict exists $judged $net] && $pin ne ""} {
            puts $report "antenna: $net at $pin on $layer, $ratio against $required"
            if {![dict exists $result $net] || $pin ni [dict get $result $net]} {
                dict lappend result $net $pin
            }
        }
    }
    return $result
}

proc term_named {net spec} {
    foreach term [$net getITerms] {
        if {"[[$term getInst] getName]/[[$term getMTerm] getName]" eq $spec} {
            return $term
        }
    }
    return ""
}

# ROUTE AND ANTENNA REPAIR
# A net over the antenna ratio is routed again with a jumper at each violating pin: the
# pin's own piece of the lower repair layer stays within its cell and joins the rest of
# the net through the upper one, which is etched only when the driver's diffusion is
# already connected. No diode is added.
set judged [dict merge $whole [dict map {name tap} $taps {lindex $tap 0}]]
dict for {name terms} $lost {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        dict set judged $name $net
    }
}
# A tapped net whose A0 wire has no segment of a repair layer (its route runs on the
# layers above them) is routed whole again instead.
foreach name [dict keys $taps] {
    if {[tap_point $name] ne ""} continue
    set net [lindex [dict get $taps $name] 0]
    set above [above_note $net]
    odb::dbWire_destroy [$net getWire]
    dict set whole $name $net
    dict set judged $name $net
    dict unset taps $name
    note "$step: $name has no segment of [join $eco_layers { or }] to tap and is routed again$above"
}
set jumpers {}
set round_nets $whole
set round_taps [dict keys $taps]
for {set round 1} {1} {incr round} {
    set routed $round_nets
    set tap_nets {}
    foreach name $round_taps {
        set tap [split_tap $name]
        dict set tap_nets $name $tap
        dict set routed [$tap getName] $tap
    }
    foreach {name net} $routed {
        make_guides $net [expr {[dict exists $jumpers $name] ? [dict get $jumpers $name] : {}}]
    }
    route_nets $routed
    dict for {name tap} $tap_nets {
        join_tap $name $tap
    }
    set violating [antenna_pins $judged]
    note "$step: round $round, [dict size $violating] nets over the antenna ratio"
    if {![dict size $violating]} break
    if {$round == $antenna_rounds} {
        fail "$step: [dict keys $violating] stay over the antenna ratio with jumpers; a diode would be needed"
    }
    set round_nets {}
    set round_taps {}
    dict for {name pins} $violating {
        set net [dict get $judged $name]
        if {[dict exists $taps $name]} {
            # A new load over the ratio gets a jumper. An A0 pin over it gets the tap moved
            # to the upper repair layer, with jumpers at every new load, so the tap's lower
            # layer no longer joins the net's own.
            lappend round_taps $name
            lassign [dict get $taps $name] net terms
            set own {}
            foreach spec $pins {
                set term [term_named $net $spec]
                if {$term in $terms} {
                    lappend own $term
                }
            }
            if {[llength $own] == [llength $pins]} {
                dict lappend jumpers ${name}_tap {*}$own
            } else {
                lappend upper_taps $name
                dict set jumpers ${name}_tap $terms
            }
            note "$step: jumpers on the tap of $name"
        } else {
            odb::dbWire_destroy [$net getWire]
            dict set round_nets $name $net
            foreach spec $pins {
                set term [term_named $net $spec]
                if {$term eq ""} {
                    fail "$step: no pin $spec on $name"
                }
                dict lappend jumpers $name $term
            }
            note "$step: jumper on $name at $pins"
        }
    }
}
# A detached wire goes with a net of its own.
foreach wire [dict values $tap_originals] {
    set holder [odb::dbNet_create $block ${step}_detached]
    $wire attach $holder
    odb::dbNet_destroy $holder
}

set fill 0
set changed 0
set now [placement_table]
dict for {name entry} $placement {
    if {![dict exists $now $name] || [dict get $now $name] ne $entry} {
        incr changed
    } elseif {[string match sg13g2_fill_* [lindex $entry 0]]} {
        incr fill
    }
}
foreach name [dict keys $now] {
    if {![dict exists $placement $name]} {
        incr changed
    }
}
if {$changed} {
    fail "$step: $changed instances were added, removed, resized or moved"
}
note "$step: [dict size $now] instances as in the input, $fill of them fill"

close $report
write_db $output
