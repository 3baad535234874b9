# ECO
set threads 4
set route_threads 4
set eco_layers {Metal2 Metal3}    ;# one vertical and one horizontal repair layer
set inv_cell sg13g2_inv_2         ;# the spare groups' inverter, used in pairs for fanout
set guide_margin 6.0              ;# around a routed net's pins, in um
set eco_route_iterations 30
set antenna_rounds 3              ;# routes of a change, the first included
set obstacle_margin 30.0           ;# um round the routed nets where held wires stand as fixed shapes
set tap_segment 3.0               ;# um, the shortest segment of an A0 wire that a tap may reach
set tap_clearance 0.6             ;# um kept between a tap's access point and the segment's ends
set access_reach 250.0            ;# um round a change's anchor where spares are judged and may be taken
set access_penalty 100.0          ;# um added to a spare's distance when its output has access points under other nets
