# Procedures for the zone clock distribution: a placed trunk from a port to one tap per
# zone, the tool's trees below the taps, and delay padding that matches the zones.

# CELLS AND NETS
proc new_cell {master name x y} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        fail "no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} {
        fail "cannot create $name"
    }
    set core [$block getCoreArea]
    set dx [ord::microns_to_dbu $x]
    set dy [ord::microns_to_dbu $y]
    set dx [expr {min(max($dx, [$core xMin]), [$core xMax] - [$cell getWidth])}]
    set dy [expr {min(max($dy, [$core yMin]), [$core yMax] - [$cell getHeight])}]
    lassign [off_macros $dx $dy [$cell getWidth] [$cell getHeight]] dx dy
    $inst setLocation $dx $dy
    $inst setPlacementStatus PLACED
    # A new cell joins the fence that it stands in, so that it is never pulled by its
    # neighbours into a fence across a strip.
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$dx >= [$box xMin] && $dx < [$box xMax] && $dy >= [$box yMin] && $dy < [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
                return $inst
            }
        }
    }
    return $inst
}

# A point that falls on a macro, with its halo, moves to the nearest side of it: a leaf
# buffer at the centroid of flops on both sides of the line memory stood on the memory,
# and the legalizer moved it 171 um, away from all of its flops (run T24).
proc off_macros {dx dy width height} {
    global sram_halo macro_boxes
    if {![info exists macro_boxes]} {
        set macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set halo [ord::microns_to_dbu $sram_halo]
    foreach box $macro_boxes {
        lassign $box xmin ymin xmax ymax
        set x0 [expr {$xmin - $halo - $width}]
        set y0 [expr {$ymin - $halo - $height}]
        set x1 [expr {$xmax + $halo}]
        set y1 [expr {$ymax + $halo}]
        if {$dx <= $x0 || $dx >= $x1 || $dy <= $y0 || $dy >= $y1} continue
        # Only a side with rows beyond it, inside the core, is a choice: above the line
        # memory there are none, and a leaf put there was moved 102 um (run T26).
        set core [[ord::get_db_block] getCoreArea]
        set choices {}
        foreach choice [list [list [expr {$dx - $x0}] $x0 $dy] [list [expr {$x1 - $dx}] $x1 $dy] \
                [list [expr {$dy - $y0}] $dx $y0] [list [expr {$y1 - $dy}] $dx $y1]] {
            lassign $choice - cx cy
            if {$cx >= [$core xMin] && $cx + $width <= [$core xMax] && $cy >= [$core yMin] && $cy + $height <= [$core yMax]} {
                lappend choices $choice
            }
        }
        if {![llength $choices]} continue
        lassign [lindex [lsort -integer -index 0 $choices] 0] - dx dy
    }
    return [list $dx $dy]
}

proc new_net {name} {
    global net_type
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "cannot create net $name"
    }
    $net setSigType $net_type
    return $net
}

proc cell_input {inst} {
    foreach name {A CLK} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} {
            return $term
        }
    }
    fail "[$inst getName] has no clock input"
}

proc cell_output {inst} {
    foreach name {X GCLK Q} {
        set term [$inst findITerm $name]
        if {$term ne "NULL"} {
            return $term
        }
    }
    fail "[$inst getName] has no output"
}

# Points along an L-shaped path, vertical leg first, every step um, short of its end.
proc path_points {x0 y0 x1 y1 step {order vertical}} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(floor($length / $step))}]
    if {$count > 0 && $length - $count * $step < 0.4 * $step} {
        incr count -1
    }
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
        set travelled [expr {$length * $index / ($count + 1.0)}]
        if {$order eq "vertical"} {
            set first [expr {abs($y1 - $y0)}]
            if {$travelled <= $first} {
                lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $travelled}]]
            } else {
                lappend points [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($travelled - $first)}] $y1]
            }
        } else {
            set first [expr {abs($x1 - $x0)}]
            if {$travelled <= $first} {
                lappend points [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $travelled}] $y0]
            } else {
                lappend points [list $x1 [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($travelled - $first)}]]
            }
        }
    }
    return $points
}

# A branch from a net, whose driver stands at (x0, y0), to (x1, y1): repeaters along the
# path, every step um (trunk_step unless given), and the net that reaches the end.
proc branch {net x0 y0 x1 y1 prefix {order vertical} {step ""}} {
    global trunk_buffer trunk_step
    if {$step eq ""} {
        set step $trunk_step
    }
    set index 0
    foreach point [path_points $x0 $y0 $x1 $y1 $step $order] {
        set repeater [new_cell $trunk_buffer ${prefix}_rep$index {*}$point]
        [cell_input $repeater] connect $net
        set net [new_net ${prefix}_rep${index}_net]
        [cell_output $repeater] connect $net
        incr index
    }
    return $net
}

# A cell that a net drives at (x, y), reached by a branch, and its output net.
proc tap_cell {net x0 y0 x y master name {order vertical}} {
    set end [branch $net $x0 $y0 $x $y $name $order]
    set inst [new_cell $master $name $x $y]
    [cell_input $inst] connect $end
    set out [new_net ${name}_net]
    [cell_output $inst] connect $out
    return [list $inst $out]
}

# DELAY PADDING
# Cells by their slow-corner delay into a buf_8: the largest that fits the deficit, until
# less than the smallest step is left.
set pad_cells {
    sg13g2_dlygate4sd3_1 0.656 sg13g2_dlygate4sd2_1 0.371 sg13g2_dlygate4sd1_1 0.285
    sg13g2_buf_2 0.149
}
proc pad_choice {deficit} {
    global pad_cells
    set chosen {}
    foreach {master delay} $pad_cells {
        while {$deficit >= $delay} {
            lappend chosen $master
            set deficit [expr {$deficit - $delay}]
        }
    }
    return $chosen
}

# Delay cells ahead of an input pin, placed beside it.
proc pad_input {term masters prefix} {
    global pad_count
    if {![llength $masters]} {
        return
    }
    set net [$term getNet]
    $term disconnect
    lassign [term_centre $term] x y
    foreach master $masters {
        set inst [new_cell $master ${prefix}_pad[incr pad_count] $x $y]
        [cell_input $inst] connect $net
        set net [new_net [$inst getName]_net]
        [cell_output $inst] connect $net
    }
    $term connect $net
}

# ARRIVALS
proc rise_arrival {pin corner} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner]} continue
        if {$path_corner ne $corner} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || $time > $found} {
            set found $time
        }
    }
    $paths finish
    if {$found eq ""} {
        fail "no $corner clock arrival at [get_full_name $pin]"
    }
    return $found
}

proc mean_arrival {terms corner} {
    set total 0.0
    foreach term $terms {
        set total [expr {$total + [rise_arrival [sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]] $corner]}]
    }
    return [expr {$total / [llength $terms]}]
}

# ZONE TRUNK
# Placed buffers from a source net, whose driver stands at (x, y), to a feed point in each
# zone: straight down into the north band, along its south edge to the east column, and
# down the west channel with a node at each bank channel's mouth and one beyond it for the
# south band. The result maps each zone to the net that feeds it and where that net ends.
proc zone_trunk {source x y prefix} {
    global regions trunk_buffer
    lassign [dict get $regions west_channel] west_x0 stack_y0 west_x1 stack_y1
    lassign [dict get $regions east_column] stack_x1 - east_x1
    set spine_x [expr {($west_x0 + $west_x1) / 2}]
    set north_y [expr {$stack_y1 + 11.34}]
    set south_y [expr {$stack_y0 - 11.34}]
    set east_x [expr {$stack_x1 + 0.55 * ($east_x1 - $stack_x1)}]

    lassign [tap_cell $source $x $y $x $y $trunk_buffer ${prefix}_root] - root_net
    lassign [tap_cell $root_net $x $y $x $north_y $trunk_buffer ${prefix}_hub] - hub_net
    lassign [tap_cell $hub_net $x $north_y $spine_x $north_y $trunk_buffer ${prefix}_west] - west_net
    lassign [tap_cell $hub_net $x $north_y $east_x $north_y $trunk_buffer ${prefix}_east] - east_net
    set feeds [list \
        north_band [list $root_net $x $y] \
        line_memory [list $root_net $x $y] \
        east_column [list $east_net $east_x $north_y]]
    set above_net $west_net
    set above_y $north_y
    foreach channel {0 1 2 3} {
        lassign [dict get $regions channel_$channel] - low - high
        set node_y [expr {($low + $high) / 2}]
        lassign [tap_cell $above_net $spine_x $above_y $spine_x $node_y $trunk_buffer ${prefix}_spine_$channel] - node_net
        dict set feeds channel_$channel [list $node_net $spine_x $node_y]
        if {$channel == 1} {
            dict set feeds west_channel [list $node_net $spine_x $node_y]
        }
        set above_net $node_net
        set above_y $node_y
    }
    lassign [tap_cell $above_net $spine_x $above_y $spine_x $south_y $trunk_buffer ${prefix}_spine_south] - south_net
    dict set feeds south_band [list $south_net $spine_x $south_y]
    return $feeds
}

# GROUPS BY PLACE
# Pins split in halves across the longer side of their spread until each group holds at
# most limit of them.
proc split_terms {terms limit} {
    if {[llength $terms] <= $limit} {
        return [list $terms]
    }
    set points [lmap term $terms {list $term {*}[inst_centre [$term getInst]]}]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    set groups {}
    foreach part [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] {
        lappend groups {*}[split_terms [lmap point $part {lindex $point 0}] $limit]
    }
    return $groups
}

proc centroid {terms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach term $terms {
        lassign [inst_centre [$term getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

# BUFFER TREE
# A tree of buffers over pins of one zone, eight loads a buffer, each buffer at the
# centroid of its loads and sized by their spread. Returns the top buffer's input.
proc buffer_tree {terms prefix} {
    global tree_count
    if {[llength $terms] <= 8} {
        set loads $terms
    } else {
        set loads {}
        foreach group [split_terms $terms [expr {max(8, ([llength $terms] + 7) / 8)}]] {
            lappend loads [buffer_tree $group $prefix]
        }
    }
    set xs {}
    set ys {}
    foreach term $loads {
        lassign [term_centre $term] x y
        lappend xs $x
        lappend ys $y
    }
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set master [expr {$spread < 100 ? "sg13g2_buf_2" : $spread < 300 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set inst [new_cell $master ${prefix}_[incr tree_count] $x $y]
    set net [new_net [$inst getName]_net]
    [cell_output $inst] connect $net
    foreach term $loads {
        $term connect $net
    }
    return [cell_input $inst]
}

# CLOCK TREE
# Loads split by place into count groups of equal size, halving across the longer side.
proc even_groups {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set low [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($low) / $count))}]
    return [concat [even_groups [lrange $sorted 0 $cut-1] $low] \
        [even_groups [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# The smallest buffer whose load, pins and an estimate of the wire, stays within its
# share: about 100 ps of slew at the typical corner.
set clock_tree_sizes {sg13g2_buf_2 0.045 sg13g2_buf_4 0.090 sg13g2_buf_8 0.180 sg13g2_buf_16 1.0}
set clock_wire_cap 0.000145      ;# pF per um, the platform's clock wire
set pin_capacitances {}
proc pin_capacitance {term} {
    global pin_capacitances
    set key [[[$term getInst] getMaster] getName]/[[$term getMTerm] getName]
    if {![dict exists $pin_capacitances $key]} {
        dict set pin_capacitances $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    return [dict get $pin_capacitances $key]
}
proc clock_tree_master {points x y} {
    global clock_tree_sizes clock_wire_cap
    set load 0.0
    set xs [list $x]
    set ys [list $y]
    foreach point $points {
        lassign $point term px py
        set load [expr {$load + [pin_capacitance $term]}]
        lappend xs $px
        lappend ys $py
    }
    set wire [expr {1.5 * ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set load [expr {$load + $wire * $clock_wire_cap}]
    foreach {master limit} $clock_tree_sizes {
        if {$load <= $limit} break
    }
    return $master
}

# A tree of eight loads a buffer, built level by level from the sinks up, so that every
# sink lies the same number of stages below the top. Each buffer stands at the centroid
# of its loads and is sized by their load. Returns the top buffer.
# A leaf group wider than clock_leaf_span, half-perimeter, is halved until it fits: one
# leaf of ring flops on both sides of the line memory drove 150 fF of wire from a buf_16
# and gave 169 ps of clock slew at the typical corner on the estimate (run T26).
set clock_leaf_span 400.0
proc group_span {group} {
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc narrow_groups {groups span} {
    set result {}
    foreach group $groups {
        if {[llength $group] < 2 || [group_span $group] <= $span} {
            lappend result $group
        } else {
            lappend result {*}[narrow_groups [even_groups $group 2] $span]
        }
    }
    return $result
}
proc clock_tree {terms prefix} {
    global clock_leaf_span
    set loads [lmap term $terms {list $term {*}[term_centre $term]}]
    set level 0
    while {1} {
        incr level
        set index 0
        set drivers {}
        set groups [even_groups $loads [expr {([llength $loads] + 7) / 8}]]
        if {$level == 1} {
            set groups [narrow_groups $groups $clock_leaf_span]
        }
        foreach group $groups {
            set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group])}]
            set master [clock_tree_master $group $x $y]
            set size [[[ord::get_db] findMaster $master] getWidth]
            set inst [new_cell $master ${prefix}_${level}_[incr index] [expr {$x - [ord::dbu_to_microns $size] / 2}] [expr {$y - 1.89}]]
            set net [new_net [$inst getName]_net]
            [cell_output $inst] connect $net
            foreach point $group {
                [lindex $point 0] connect $net
            }
            lappend drivers [list [cell_input $inst] $x $y]
        }
        if {[llength $drivers] == 1} {
            return [[lindex $drivers 0 0] getInst]
        }
        set loads $drivers
    }
}
