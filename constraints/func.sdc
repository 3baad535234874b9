# CLOCKS
create_clock -name clk -period 7.52 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# MODE
# Functional mode holds scan shift off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode uses the reset synchronisers, not their test bypass.
set_case_analysis 0 [get_ports test_mode]

source constraints/boundary.sdc

# REFERENCE WINDOW
set_input_delay {*}$core_edge -max 4.1 [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {ref_valid ref_data[*]}]
set_output_delay {*}$core_edge -max 4.1 [get_ports ref_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports ref_ready]

# CURRENT PAIR
set_input_delay {*}$core_edge -max 2.7 [get_ports {cur_valid cur_data[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {cur_valid cur_data[*]}]
set_output_delay {*}$core_edge -max 2.7 [get_ports cur_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports cur_ready]

# DECISION
set_input_delay {*}$core_edge -max 3.0 [get_ports dec_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core_edge -max 3.0 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {dec_valid dec_data[*]}]

# REGISTER RING
set_input_delay {*}$ring_edge -max 18.0 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_edge -max 18.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_out[*]}]

# SCAN PORTS
# The chains are idle in this mode, but their ports stay timed at the shift budget's share
# of the period (18 of 40 ns) on the clock of their chain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 3.4 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 3.4 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max 18.0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 18.0 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[15]}]

source constraints/crossings.sdc
