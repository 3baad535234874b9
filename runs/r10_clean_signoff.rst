R10: a clean build to sign-off, and R10b, its sign-off after two post-route rounds
===================================================================================

R10 is ``make signoff`` on a clean checkout of 4b6a3f0 (the flow of 63c5116: corner
parasitics, the routing adjustments of G7, the tree stage of T10, the post-route rounds
with the nets across the stack split at the mouths, east side always and west side on
failing paths). It ran from synthesis through four post-route rounds, the final stage, the
GDS, the hand-off views, the project checks and ``signoff run``, with no
``ALLOW_OVERFLOW`` and no ``FLOW_VARIANT``. The run stopped with the machine's session
before its sign-off's drawn-rule check, its verdict and A1's part had ended, so R10 has no
verdict; every other check had ended.
R10b is the same ``make signoff`` on a copy of R10's build with the post-route stage's
result taken from R10's second round (the stage's later rounds left out), so that a whole
sign-off of the current flow was read while R10's last rounds ran. Every stage of both ran
at its pinned thread count.

Stages
------

========================================== ===================================
stage                                      R10
========================================== ===================================
synthesis, floorplan                       49,215 cells, utilization 0.561
placement                                  setup -0.141 ns (9 endpoints, ideal clocks)
tree: clk skew on its global route, slow   0.260 ns, as T10 and R9 line for line
tree: setup / hold after its repair        -0.012 ns slow / -0.023 ns fast
routing stage: overflow                    0 before and after its repair
routing stage: setup after the reroute     +0.050 ns (14 slew, 1 capacitance)
detailed route                             0 violations, 0 antenna nets
========================================== ===================================

Post-route rounds (the stage's own figures, ``reports/5_3_post_route.txt``; extraction
with the slow corner's capacitance times 1.12 and the fast one's times 0.88; ``func``
mode, ``shift`` meets setup by 2.7 ns in every round):

===== ========= ========= ========= ========= ===== ===== ====== ======== ===========
round setup ns  TNS ns    hold slow hold fast slew  cap   split  changed  GR overflow
===== ========= ========= ========= ========= ===== ===== ====== ======== ===========
0     -1.048    -22.25    -0.232    -0.225    169   87    n/a    n/a      n/a
1     -2.422    -21.24    +0.196    +0.045    73    30    61/22  969      146
2     -1.054    -5.03     +0.196    +0.052    24    26    29/16  155      6
3     -0.647    -0.89     +0.196    +0.052    23    24    21/5   73       1
4     -0.673    -2.39     +0.196    +0.052    24    25    19/0   42       0
===== ========= ========= ========= ========= ===== ===== ====== ======== ===========

"split" is the nets across the stack taken up and the mouth buffers added. Every round's
detailed route ended with no violation and no antenna net.

Sign-off
--------

From ``signoff run signoff/mbaff.toml -j 7 --record``, as ``make signoff`` runs it; R10b is
the same run on the round-2 database (``runs/signoff.csv`` was R10b's until R11's
sign-off replaced it):

================================ ============================= =============================
check                            R10 (four rounds)             R10b (two rounds)
================================ ============================= =============================
slack                            open: setup -0.516 ns func    open: setup -0.881 ns func
                                 slow, 5 endpoints, TNS -1.59  slow, 7 endpoints, TNS -3.33
hold (worst of all corners)      met                           met, +0.074 ns fast
electrical, slow corner          open: 24 slew, 25 cap         open: 24 slew, 26 cap
clocks                           fail: slew 151.91 ps, 3 pins  fail: slew 150.71 ps, 1 pin
                                 (typical corner)              (typical corner)
port register skew, clk          met                           met, 0.316 ns slow
routing, antenna, lvs, macros    pass                          pass
grid, power, corners, parasitics pass                          pass
equiv, crossings, bench,         pass                          pass
coverage, sdc, exceptions
rtl, gatesim                     pass                          pass
mutants                          pass                          pass
ir                               pass: 0.23% VSS, 0.16% VDD    pass: 0.229% VSS, 0.160% VDD
drc                              stopped, no result            pass, 0 (density not checked)
verdict                          stopped, none                 SIGNOFF FAIL: 25 passed;
                                                               failed clocks; open slack,
                                                               electrical
================================ ============================= =============================

Project checks on R10's layout (``make project-checks``): scan flush passes (16 chains,
1,252 bits compared), the four-state reset check passes (no control output unknown in 510
samples), the kit's stricter antenna deck marks no gate, and the clock report fails on
skew:

::

    clock     zone           corner  flops    min_ns   mean_ns    max_ns   skew_ns
    clk       east_column    slow    1494     3.361     3.485     3.828     0.467
    clk       north_band     slow    1295     3.392     3.493     3.620     0.228
    clk       south_band     slow    1541     3.384     3.456     3.677     0.292
    clk       all            slow    5221     3.361     3.473     3.828     0.467
    FAIL clk skew 0.467 ns at the slow corner, over 0.35 ns

Every SRAM leads its launch and capture flops by 1.007 to 1.080 ns at the slow corner and
0.419 to 0.461 ns at the fast one, and no clock net crosses the stack. R10b's report reads
0.478 ns of skew with the same latest root, and passes the same project checks.

Diagnosis
---------

Clock skew (read on R10b's layout; R10's latest flops are the same, at 3.828 ns). The
latest flops are one root's: the east column's transport registers
``u_channel_0.field_word`` and ``frame_word``, on ``clk_root_channel_0_4`` behind channel
0's capture gate, all at 3.82 to 3.83 ns against 3.50 ns on the tree stage's global route.
The gate's output buffer ``clk_gate_channel_0_2_out`` (buf_16, x = 497 um) drives two trim
buffers, one of them 440 um east at x = 937 um, over 0.405 pF of routed wire; the slew
at that trim buffer is 0.437 ns and the wire alone takes 0.201 ns, and the buf_2 trim and
root buffers behind it (made small by the trim to delay the root) add the rest. The tree
stage's global route did not show that wire. The fix belongs to the tree stage: a gate's
output branch that runs to the far end of its channel needs a repeater at its far end, or
its roots standing beside their flops rather than beside the gate.

Setup. The rounds stall at about -0.65 ns on the stage's own extraction (-0.516 ns at
sign-off after round 4); the worst paths after rounds 2 to 4 lie inside the frame engine,
through single-drive gates on nets that the rounds rerouted (an o21ai_1 and a nand3_1 at
1.0 to 1.3 ns of slew after round 2). Each round repairs on placement estimates and
its new and changed nets then route longer than estimated: round 1's worst path ran through
a read-address net driven from the west half of channel 2 into channels 0 to 2, which had
broken the slew limit at round 0 but was left whole (the split then took west-side nets
only on failing paths), and which the design repair drove with one new buf_4 over 1.04 pF
(-2.42 ns). R10x tried the split of such nets, and of every net that the repair itself
leaves across the stack, on R10's round 1.

Electrical. 24 slew and 25 capacitance misses stay through rounds 2 to 4, nearly all on
the reference port register's bits (``u_ref_in.data_q``, 0.66 to 1.05 pF on a flop's Q
against 0.30 to 0.60 pF): their drivers stand in the west channel and are on no failing
path, so they are not split, and the design repair, which judges the net on its estimate
straight over the banks, does not buffer them (round 3: 57 capacitance misses found, 3
buffers inserted in 73 nets, 54 found again). R10y tried a buf_8 beside each such driver
on R10's round 3.

Clock slew. Three ``ring_clk`` pins, the worst ``u_config_sync.ring_snapshot[3]``, read up
to 151.91 ps at the typical corner against 150 ps (R10b: one pin, 150.71 ps); not yet
traced to its leaf net.

Experiments on R10's databases
------------------------------

Both ran one post-route round with ``flow/post_route_round.tcl`` of their commit on a
copy of R10's database and round SPEF, and timed the result in ``func`` with
``flow/post_route_timing.tcl``; each is to be read against R10's own round from the same
input.

========================================== ================== ==================
run, change                                R10's own round    the experiment
========================================== ================== ==================
R10x (dcc9502), round 1 on R10's detailed  setup -2.422 ns,   setup -2.918 ns,
route: nets from inside a channel split    TNS -21.24, hold   TNS -23.79, hold
whatever their side, and the nets that     met, slew 73,      -0.056 ns fast,
the repair leaves across the stack split   cap 30, 61 nets /  slew 63, cap 33,
after it (then the design repaired again)  22 mouth buffers   106 nets / 34
                                                              mouth buffers
R10y (929d8dd), round 4 on R10's round 3:  setup -0.673 ns,   stopped, no result
R10x's changes and a buf_8 beside each     TNS -2.39, slew
west-channel driver broken only            24, cap 25
electrically
========================================== ================== ==================

R10x was worse on setup and hold, and better only on slew: the later split came after the setup repair, so its
buffers added delay that no repair saw before the route, and round 1's worst path at its
end ran from the reference port register (``u_ref_in.data_q[111]``, 0.54 pF on a flop's Q,
then an inv_2 over 1.07 pF) into channel 0's bank. Its code was taken out of the flow again
(the commits stay in the history).
R10y's round stopped with the machine's session before it ended and gave no figures; its
code is out of the flow with R10x's. Its buffer beside each west-channel driver came back,
without R10x's later split, in the rounds of R11 (record ``r11_calibrated_rounds.rst``).

