source flow/load.tcl
set ::clock_tree_built 1
set views $build/views
file mkdir $views

# LIBRARIES OF THE CORNER
# The SRAMs' fast view is characterized at -55 C, the nearest that the kit has to the
# cells' -40 C.
set corner $::env(CORNER)
set sram_corner [string map {m40C m55C} $corner]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram_bank}_$sram_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram_line}_$sram_corner.lib
read_db $build/6_final.odb

# The constraints are read over the extracted parasitics, so that the port budgets count
# from the mean clock arrival of the routed tree. As in the flow, any warning of the read
# stops the stage.
proc read_mode {mode} {
    global views top corner
    read_spef $views/${top}_$corner.spef
    tee -quiet -variable sdc_log [list read_sdc constraints/$mode.sdc]
    set problems [regexp -all -inline -line -nocase {^.*(warning|error).*$} $sdc_log]
    if {[llength $problems]} {
        puts $sdc_log
        fail "constraints/$mode.sdc: [lindex $problems 0]"
    }
}

switch $::env(VIEW) {
    layout {
        # ABSTRACT
        # The obstructions follow the drawn metal, merged over ten pitches, instead of
        # covering every used layer, so that TopMetal1 stays open between the supply pins.
        write_abstract_lef $views/$top.lef

        # NETLISTS
        # Fill cells hold no devices and are left out of both. Only the second carries
        # the supply connections, SRAM supplies included, and it is the one for LVS. The
        # kit's simulation models have no supply ports, so the first serves simulation
        # and timing.
        set fill_cells [lmap cell [get_lib_cells sg13g2_fill_*] {get_name $cell}]
        write_verilog -remove_cells $fill_cells $views/$top.v
        write_verilog -include_pwr_gnd -remove_cells $fill_cells $views/${top}_pg.v

        # PARASITICS
        # The platform's rules hold a single, nominal extraction corner. Each timing
        # corner gets its own SPEF, the nominal capacitance scaled as sign-off scales it
        # (times 1.12 at the slow corner, 1.0 at the typical, 0.88 at the fast).
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $views/$top.spef
        set outputs [list $top.lef $top.v ${top}_pg.v]
        foreach view_corner $::env(VIEW_CORNERS) {
            corner_spef $views/$top.spef $view_corner
            lappend outputs ${top}_$view_corner.spef
        }
        file delete $views/$top.spef
    }
    constraints {
        # The constraints are written as loaded, so that the file stands alone: the
        # sourced files and loops are expanded and each port budget names the register
        # that at_mean_arrival chose on this tree.
        set mode $::env(MODE)
        read_mode $mode
        write_sdc -no_timestamp $views/$mode.sdc
        set outputs [list $mode.sdc]
    }
    liberty {
        # write_timing_model counts an input's driving cell into the model's arcs, clock
        # to output included, and the top then times its own driver into the pin a second
        # time. The model is therefore made without the constraints' driving cells.
        rename set_driving_cell skipped_set_driving_cell
        proc set_driving_cell {args} {}
        read_mode func
        write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
        set outputs [list ${top}_$corner.lib]
    }
    default {
        fail "unknown view $::env(VIEW)"
    }
}

# OUTPUTS
foreach name $outputs {
    if {![file exists $views/$name] || [file size $views/$name] == 0} {
        fail "$views/$name is missing or empty"
    }
}
