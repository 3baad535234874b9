source flow/settings.tcl
set build $::env(BUILD)
set reports $build/reports
set_thread_count $threads

# TYPICAL CORNER
# An estimate for the grid: vectorless, with every input toggling in a fifth of the
# cycles, and placement parasitics.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_bank}_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_line}_typ_1p20V_25C.lib
read_db $build/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set_power_activity -input -activity 0.2
report_power > $reports/3_place_power.txt
