source flow/settings.tcl
set utilization 0.50
set signal_layers Metal2-TopMetal1
