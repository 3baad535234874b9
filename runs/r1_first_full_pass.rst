R1: first full pass to GDS and sign-off
=======================================

R1 takes run P19b's placement (the RTL of commit e4d80b5, the flow of commit a26896e)
through the clock trees, routing, the final views and the GDS, and runs the whole
sign-off on the result. The global route overflowed, so the pass ran with
``ALLOW_OVERFLOW=1`` and ``FLOW_VARIANT=flow/first_pass.tcl``: no timing repair on the
global route's parasitics and two rounds of detailed routing. The layout is dirty by
design; the pass exists to find every remaining failure.

Stages
------

=================== ==================================================================
stage               result
=================== ==================================================================
placement           WNS +0.005 ns, TNS 0 (placement parasitics, ideal clocks)
scan stitching      16 chains, 348 or 349 flops in chains 0 to 14, 151 in chain 15
clock trees         setup -0.008 ns slow, hold +0.025 ns fast (placement parasitics);
                    707 hold buffers; ``clk`` skew 0.839 ns slow, 0.662 ns fast; every
                    SRAM clocked ahead of its capture flops
global route        overflow 1,761: Metal2 336, Metal3 444, Metal4 715, Metal5 266
antennas            200 violations; jumpers on 111 nets, 172 diodes in three rounds, none
                    left in the global route
detailed route      37,440 violations after the first round, 23,546 after the second
                    (shorts and Metal spacing); 20 nets (22 pins) over the antenna ratio
final views         setup WNS +1.143 ns at the slow corner on extracted parasitics
                    (OpenROAD, one corner); hold at the slow corner -0.896 ns
=================== ==================================================================

The first global route, before antenna repair, needed 7 minutes. A first attempt at the
timing repair on the global route's parasitics (WNS -5.73 ns, TNS -256 ns, 290 endpoints,
all on the frame engine's accumulators) had not finished its first pass after 20 minutes
and was stopped. The first antenna repair without ``-allow_congestion`` had not finished
its first round after 25 minutes, since the rerouting of its 11,930 nets searched for a
clean route. Each round of the detailed route took 20 to 25 minutes on 12 threads.

::

    [INFO DRT-0199]   Number of violations = 37440.
    [INFO DRT-0199]   Number of violations = 23546.
    [INFO ANT-0002] Found 20 net violations.
    [INFO ANT-0001] Found 22 pin violations.

Project checks on the final netlist
-----------------------------------

=========================== ============================================================
check                       result
=========================== ============================================================
scan flush                  pass: a pattern flushed through all 5,372 flops of the 16
                            chains (``scripts/scan_flush.sh``)
four-state reset            pass: no control output unknown in 510 samples after reset
                            (``scripts/reset_x.sh``)
=========================== ============================================================

Sign-off
--------

``signoff run signoff/mbaff.toml -j 10 --record`` on the final database and GDS. The
results below are those printed before the run was stopped, with DRC still running;
DRC has no result and ``runs/signoff.csv`` was not written.

=========== ========= ==============================================================
check       result    figure
=========== ========= ==============================================================
lock        pass
design      pass
size        pass
bench       pass      16 of 16 items
coverage    pass      lines 100%, branches 99.7%
mutants     pass      three control survivors, listed in the verification plan
gatesim     pass      24 of 24 items
structure   pass
equiv       pass      compared with scan_en = 0
crossings   pass
placement   pass
macros      pass
grid        pass
parasitics  pass
corners     pass
constrained pass
exceptions  pass
sdc         pass
power       pass
ir          pass      0.35% on VDD, 0.38% on VSS, ideal supplies at the TopMetal1 pins
antenna     fail      20 nets over the ratio, worst 252.67 against 200
electrical  fail      417 pins over the slew limit and 128 over the capacitance limit
                      at the slow corner, worst 16.24 ns and 1,223 fF
slack       fail      setup -11.68 ns (722 endpoints) and recovery -1.76 ns slow, hold
                      -0.555 ns fast (529 endpoints), ref_ready's output -3.21 ns
clocks      fail      port register skew up to 1.04 ns, clock slew 545 ps at
                      ``u_ref_in.data_q``
routing     fail      23,546 violations: Metal2 5,532 shorts and 5,958 spacing, Metal3
                      1,186 shorts, Metal4 1,490 shorts, cuts on Via2 to Via4
lvs         fail      1,278 shorts
rtl         fail      106 of 5,203 registers' next states differ from the RTL, 68
                      netlist and 12 RTL registers without a partner; not diagnosed
drc         not run   stopped before the KLayout decks finished
=========== ========= ==============================================================

The ``rtl`` failure is the one that does not come from the route. The output
equivalence check (``equiv``) passes on the same netlist, so the differing registers
are most likely ones that synthesis merged or re-encoded (the 12 RTL registers without a
partner are predictor flops); this has not been checked yet.

The timing and electrical failures come mostly from the route: a net that the two rounds
left shorted or open reads as a slew of several nanoseconds. The clock report on the
extracted database (``scripts/clock_report.tcl``) gives ``clk`` skew of 1.64 ns at the slow
corner and six SRAMs clocked 0.13 to 0.50 ns after their earliest capture flop (channels 1
and 3 and the line memory), and so fails; on placement parasitics, after the tree, every
SRAM was ahead.

Next
----

* Overflow: the 1,761 tracks left after the tree lie over the strips and in the north band
  below the line memory. The remaining crossers are clock-tree nets, the scheduler's read
  addresses, the reference port register (``u_ref_in.data_q``, spread over the die) and
  the frame engine's nets round the line memory.
* The reference port register should sit in the west channel with the port pins, as the
  plan has it; fencing it there with the word selects in the west channel (P5) moved the
  load into the channels instead, so the selects need a place of their own.
* The clock tree: balance the gated engine branches against the free ``clk`` leaves, and
  move the SRAM clock pins again after routing parasitics are known.
* Then the full detailed route, antenna repair and the timing repair on routed parasitics.

