source flow/load.tcl
source flow/repair.tcl
set database $::env(TIMING_ODB)
set mode $::env(TIMING_MODE)
set spef $::env(TIMING_SPEF)

# SESSION
# One mode a session, because the port budgets' reference pins are set as the SDC is read
# and cannot be replaced in the same session.
set fast_libs [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/${sram_bank}_fast_1p32V_m55C.lib \
    $kit/sg13g2_sram/lib/${sram_line}_fast_1p32V_m55C.lib]
set stage_corners {slow fast}
define_corners {*}$stage_corners
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $database

# PARASITICS
# The extraction drops the router's patches from the database in memory, so it runs only
# in a session that saves nothing.
if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_corner_spefs $spef $stage_corners

# CONSTRAINTS
# The port budgets count from the register nearest the mean clock arrival, which is
# chosen as the SDC is read, so the SDC follows the parasitics.
set ::clock_tree_built 1
tee -quiet -variable sdc_log [list read_sdc constraints/$mode.sdc]
if {[regexp -nocase {warning|error} $sdc_log]} {
    puts $sdc_log
    fail "constraints/$mode.sdc does not read cleanly"
}

# FIGURES
set figures [repair_figures]
set fh [open $::env(TIMING_FIGURES) w]
puts $fh $figures
close $fh
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > [file rootname $::env(TIMING_FIGURES)]_setup.txt
report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew cap fanout} \
    -format full_clock_expanded > [file rootname $::env(TIMING_FIGURES)]_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file rootname $::env(TIMING_FIGURES)]_electrical.txt
