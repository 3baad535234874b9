# ADRASTEA-MBAFF, revision A0: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the planned 31,000 cells at 16 candidates

# SLOW FOR SETUP, FAST FOR HOLD, TYPICAL FOR POWER
[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.52            # crossings and asynchronous inputs: one core period

# CLOCKS BY MODE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.52
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# PORTS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["ref_*"]               # reference window, from across the die
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = ["cur_*"]               # current pair, from the adjacent input buffer
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["dec_*"]               # decision, to the adjacent mode-decision stage
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["ring_in*", "ring_out*"]   # register ring, on ring_clk
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"                     # scan shift at 25 MHz: every port at the north-edge budget
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# THROUGHPUT
[[goal]]
figure = "bench_pair_cycles"   # FIGURE pair_cycles from the sustained workload
max = 800

# OUTLINE, FIXED AT RTL FREEZE
# 56% utilization with spares of the frozen RTL's 811,685 um2 of cells, plus the macros,
# at 1.3 times as tall as wide: a 1,216.80 x 1,580.04 um core in a 1,226.40 x 1,587.60 um die.
[[goal]]
figure = "die_area_um2"
max = 1947033

# POWER, FROM RELEASE 1.1
# At release 1.0 the workload drew 107.42 mW at the typical corner: 24.3 mW in the clock
# tree's 1,889 buffers and delay cells, 34.8 mW in the 5,372 flops, 26.2 mW in the eight
# banks and 22.2 mW in the rest of the logic.
[[goal]]
figure = "power_mw"
max = 92.0
