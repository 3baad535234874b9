source flow/load.tcl
load_stage $build/3_place.odb
set block [ord::get_db_block]

# GLOBAL ROUTE ESTIMATE
# Every layer keeps a reserve of 0.3 of its tracks for pin access and detailed routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete $reports/4_groute_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $reports/4_groute_congestion.rpt
if {![file exists $reports/4_groute_congestion.rpt]} {
    set fh [open $reports/4_groute_congestion.rpt w]
    close $fh
}

# OVERFLOW BY REGION
# The congestion report lists every global-route cell whose demand exceeds its capacity.
# Its entries are summed over the floorplan's regions; a line that cannot be read stops the stage.
set regions [floorplan_regions]
lappend regions bank_strips [list 0 0 1e9 1e9]
set table {}
foreach {name box} $regions {
    dict set table $name {0 0 0 0}
}
set fh [open $reports/4_groute_congestion.rpt]
set entries 0
while {[gets $fh line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} continue
    if {[regexp {^\s*srcs:} $line]} continue
    if {[regexp {comment: capacity:(\d+) usage:(\d+) overflow:(\d+)} $line -> capacity usage overflow]} continue
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
        set name [region_of $regions [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        set column [expr {$direction eq "Horizontal" ? 0 : 2}]
        set counts [dict get $table $name]
        lset counts $column [expr {[lindex $counts $column] + 1}]
        lset counts [expr {$column + 1}] [expr {[lindex $counts [expr {$column + 1}]] + $overflow}]
        dict set table $name $counts
        incr entries
        continue
    }
    if {[string trim $line] ne ""} {
        fail "unreadable congestion line: $line"
    }
}
close $fh
set fh [open $reports/4_groute.txt w]
puts $fh [format "%-14s %10s %10s %10s %10s" region h_cells h_overflow v_cells v_overflow]
dict for {name counts} $table {
    puts $fh [format "%-14s %10d %10d %10d %10d" $name {*}$counts]
}
puts $fh [format "%-14s %10d" congested_cells $entries]
close $fh

# TIMING ON GLOBAL-ROUTE PARASITICS
estimate_parasitics -global_routing
set fh [open $reports/4_groute_timing.txt w]
puts $fh [format "%-18s %10.3f ns" worst_slack [sta::worst_slack -max]]
puts $fh [format "%-18s %10.3f ns" total_negative [sta::total_negative_slack -max]]
close $fh
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $reports/4_groute_paths.txt
save_stage 4_groute
