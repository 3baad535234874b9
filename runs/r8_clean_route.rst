R8: a clean build through the detailed route with the new routing settings
=========================================================================

R8 is ``make signoff`` on a clean checkout of ce56091, whose tree stage was replaced by
that of 1dfaf22 before the stage began (the trim's smaller root buffers; no earlier stage
reads ``flow/cts.tcl``). It ran from synthesis through the detailed route, and its
post-route stage began with the scripts of 098bd69.

Figures
-------

========================================== ===================================
stage                                      R8
========================================== ===================================
synthesis                                  49,215 cells (46,614 logic, 5,137 flops)
floorplan utilization                      0.561
tree stage, clk skew on its global route   0.482 ns (one root, see T10)
tree stage, setup / hold after its repair  -0.019 ns / -0.015 ns (fast)
routing stage, overflow before its repair  0
routing stage, after design repair         setup -1.314 ns, slew 0, cap 0
routing stage, after setup repair          setup +0.047 ns
routing stage, rerouted                    setup -0.034 ns, slew 7, cap 0, overflow 0
detailed route                             0 violations, 0 antenna nets
post-route round 0 (own extraction, slow   setup -1.125 ns (TNS -13.44 ns), hold
capacitance times 1.12)                    -0.071 ns, 146 slew and 81 capacitance misses
========================================== ===================================

The routing stage needed no ``ALLOW_OVERFLOW``: its global route had no overflow before or
after the repair, with the adjustments of G7. The detailed route ended with no violation.

The post-route round read 16 fanout misses and one on a clock net at round 0; every one of
them was a net with eight loads or fewer and the antenna diodes of the routing stage's
repair (``clk_gate_south_band_5_out``: 8 root buffers and 8 diodes). Sign-off counts a
diode as capacitance, not as fanout, and the flow's own figures now do the same (commit
35015ba); R8's round 0 then reads no fanout miss.

How R8 ended
------------

Its first post-route round stopped at the first repair after the split of the nets across
the stack (EST-0104, as R7d), so the stage kept round 0's database. Commits that changed
``flow/load.tcl`` had been pulled into R8's checkout while it ran, so the hand-off views'
make rebuilt the flow from the floorplan; R8 was stopped there. Its figures above stand
for its stages up to the detailed route. R9 is ``make signoff`` on a clean checkout of
492e19e.
