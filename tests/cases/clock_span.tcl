# A south band flop under the stack's middle is clocked from the leaf net of a north band
# flop above it, so that net joins both sides of every strip.
set block [ord::get_db_block]
set regions [floorplan_regions]
lassign [dict get $regions channel_0] stack_x0 - stack_x1
set middle [expr {($stack_x0 + $stack_x1) / 2}]
set north ""
set south ""
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [inst_centre $inst] x
    if {abs($x - $middle) > 100} continue
    set zone [zone_of_inst $regions $inst]
    if {$zone eq "north_band" && $north eq ""} {
        set north $inst
    } elseif {$zone eq "south_band" && $south eq ""} {
        set south $inst
    }
}
set leaf [[$north findITerm CLK] getNet]
[$south findITerm CLK] disconnect
[$south findITerm CLK] connect $leaf
puts "clock_span: [$south getName] clocked from [$leaf getName]"
