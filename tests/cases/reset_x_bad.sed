# The decision valid flop loses its data input, so its state is unknown after reset.
/u_decision\.dec_valid\$_DFF/,/;/s/\.D([^)]*)/.D()/
