# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# MODE
# Scan shift holds every clock gate open and turns every flop into a chain stage.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the resets straight from their pins, past the synchronisers.
set_case_analysis 1 [get_ports test_mode]

source constraints/boundary.sdc

# CORE CLOCK PORTS
set core_inputs [get_ports {ref_valid ref_data[*] cur_valid cur_data[*] dec_ready}]
set core_outputs [get_ports {ref_ready cur_ready dec_valid dec_data[*]}]
set_input_delay {*}$core_edge -max 18.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 18.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# REGISTER RING
set_input_delay {*}$ring_edge -max 18.0 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_edge -max 18.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_out[*]}]

# SCAN CHAINS
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 18.0 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 18.0 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max 18.0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 18.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[15]}]

source constraints/crossings.sdc
