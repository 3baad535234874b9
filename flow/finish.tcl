source flow/load.tcl
set ::clock_tree_built 1
load_stage $build/5_3_post_route.odb
set block [ord::get_db_block]

# FINAL VIEWS
# The database and the DEF are written before any extraction, which would drop the
# router's patches.
connect_supplies
check_supplies
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
write_sdc -no_timestamp $build/6_final.sdc

# REPORTS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef [corner_spef $build/6_final.spef slow]
set fh [open $reports/6_final_timing.txt w]
puts $fh [format "%-18s %10.3f ns" worst_slack [sta::worst_slack -max]]
puts $fh [format "%-18s %10.3f ns" total_negative [sta::total_negative_slack -max]]
puts $fh [format "%-18s %10.3f ns" worst_hold_slow [sta::worst_slack -min]]
close $fh
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.txt
report_design_area > $reports/6_final_area.txt
