source flow/load.tcl
load_stage $build/2_1_floorplan.odb

# SCAN REPLACEMENT
# Swapped before the power grid is built: scan_replace crashes on a database with a grid.
# The chains are stitched by location after global placement.
set_dft_config -clock_mixing no_mix
scan_replace
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set enable [$inst findITerm SCE]
    if {[string match sg13g2_*df* $master] && $enable eq "NULL"} {
        incr plain
    }
    if {$enable eq "NULL" || [string match sg13g2_*lgcp* $master]} continue
    if {[$enable getNet] eq "NULL"} {
        $enable connect $scan_enable_net
    }
}
if {$plain} {
    fail "$plain flops are not scan flops"
}

check_macros
save_stage 2_2_scan
