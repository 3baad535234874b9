ADRASTEA-MBAFF verification
===========================

The block is verified at its pins by one self-checking testbench (``tb/mbaff_tb.sv``)
against a reference model (``model/mbaff_model.py``). Both were written from
:doc:`specification` and :doc:`interface`, not from the RTL. The model turns a plan of
pictures and register writes into the exact decision words that the block must deliver,
and the testbench plays the same plan into ``mbaff`` while acting as the fetch unit, the
input buffer, the mode-decision stage and the ring controller.


Reference model
---------------

The model works from picture pixels, not from port timing. For every pair it builds the
32 by 40 reference window and the 16 by 32 current pair, evaluates all groups of the four
hypotheses in the group order of the period table, and keeps each hypothesis's best with
the tie rules of the specification (lower candidate index within a group, earlier group
between groups). Costs use ``se_bits`` and the lambda sampled for that pair.

The predictor keeps the left pair and the row above per picture and follows the
neighbour table and the five prediction rules of the specification, section Predictor:
C replaced by D, unavailable neighbours at (0, 0) with reference index -1, vertical
scaling and reference index scaling between frame and field neighbours, B and C taken
from A, and the single-match rule ahead of the median. The frame bottom predictor uses
the frame top best of the same pair.

Picture framing is modelled from the register side. The model keeps the ring registers
(with the staged ``bias_low``) and the core's holding register. Every write that starts a
transfer copies the whole set. Width, height and field order are taken when a picture's
first pair starts, lambda and bias for every pair. A core reset reloads the holding
register from the ring and restarts the picture number at 0. A ring reset returns the ring
registers to their reset values and leaves the holding register alone.

``python3 model/mbaff_model.py --check`` runs the model's own checks: ``se_bits`` values,
predictor cases worked by hand, the tie rules on a flat picture, a global shift of (3, 2)
frame lines found by all four hypotheses, and one decision word assembled by hand. A
changed ``se_bits`` was seen to fail it.


Pixel source
------------

Pictures come from a 16-bit seed through 32-bit integer hashing, so the model and the
testbench compute the same pixels without sharing a file. All arithmetic is modulo 2^32.

::

    mix32(v)      = v ^= v >> 16; v *= 0x7FEB352D; v ^= v >> 15; v *= 0x846CA68B; v ^= v >> 16
    hash3(a,b,c)  = mix32(a ^ mix32(b ^ mix32(c ^ 0x9E3779B9)))
    key           = mix32(seed ^ 0xA511E9B3)

``texture(u, v)`` is the base pattern on an unbounded plane. A 16 by 16 tile
``t = hash3(key, u >> 4, v >> 4)`` (arithmetic shifts) picks a kind from ``t & 3``: flat
at ``(t >> 8) & 255``, or that base plus ``hash3(key ^ 0x5BD1E995, u, v)`` masked to 7, 31
or 255, modulo 256. Flat and low-contrast tiles give exact ties and costs in which lambda
and the bias decide.

The reference picture is ``texture(x, y)``. Pixels outside the picture are extended the
way the fetch unit does it: columns are clamped to the picture, and a line above or below
it is replaced by the nearest line of the same field parity.

The current picture moves the texture. Each picture has a background motion and three
rectangular regions, all drawn from ``hash3(key, ...)``. A region is 16 to 79 pixels wide
and 16 to 79 lines tall, and half of them are interlaced: their two field parities move
by different vectors. Region motion is drawn from -10 to +9 pixels and -6 to +6 lines, so
vectors on the edge of the search range and outside it both occur. A current pixel is
``texture(x + mx, y + my) + (hash3(key ^ 0x27D4EB2F, x, y) & 3)``, limited to 255, with
the motion of the last region that contains it. The tables and the exact draw are in
``Picture`` of the model and in ``load_picture`` of the testbench.


Case files
----------

``python3 model/make_cases.py`` (the ``make cases`` target) writes two files for each run
into ``tests/cases/``, for the block's 12 candidates. ``--candidates`` selects 14 or 16,
and a directory argument writes elsewhere. Both files hold one 64-bit hexadecimal word a
line, readable by ``$readmemh``, under a comment line saying that they are generated.

* ``<run>_plan.hex`` holds the plan. Its words carry the operation in bits 63:56.
* ``<run>_decisions.hex`` holds the expected decision words in the order they leave the
  block.

===== ============ ===========================================================================
code  operation    fields
===== ============ ===========================================================================
0x01  picture      seed (15:0), width minus one (23:16), height minus one (29:24), field
                   order (32), sender pattern of its beats (42:40): 0 the run's gaps, 1 and
                   2 both valids high in even or odd cycles only, 3 ``ref_valid`` high one
                   cycle in eight, 4 each valid equal to its ready of the cycle before
0x02  write        register (2:0), value (15:8), during the pair's search (16), pair index
                   in the session (55:24); all ones for the writes before arming
0x03  core reset   pair index (31:0), reference beats of that pair accepted first (47:32);
                   the writes and pictures after it form the next session
0x04  ring reset   pair index (31:0), reference beats of that pair accepted first (47:32)
0x0F  end          number of expected decisions (31:0), ``CANDIDATES`` of the model (39:32)
===== ============ ===========================================================================

Writes at a pair are made once that pair's first reference and current beats have been
accepted, with both inputs then held idle until the writes have landed. Lambda and bias
written there apply from that pair on, and width, height and field order from the next
picture. This removes the crossing's freedom (:doc:`interface`, section Where requests
meet) from every expected word.

A write marked as during the search is made once the pair's refill is complete and the
previous decision has been accepted, so the pair's search has started, and the next pair's
beats are held back until it has landed. It lands well inside the 640 search cycles, so the
model applies it from the next pair on.


Testbench
---------

The testbench drives and samples every port on the falling edge of its clock, so each
handshake is decided by values that are stable at the rising edge. ``clk`` takes its
period from ``+period_ns``, and ``ring_clk`` runs at 40 ns from an odd phase. The bench
reads the two case files of its run and nothing else, and writes no file.

It checks in every run:

* every decision word against the model, in order, each exactly once, with no decision
  left over after the plan ends;
* ``dec_valid`` and ``dec_data`` held while ``dec_ready`` is low;
* ``ref_ready``, ``cur_ready`` and ``dec_valid`` low throughout a core reset, and both
  readies low from every core reset until a picture start has been written;
* ``ring_out`` at 0x00 throughout a ring reset;
* every ring frame back with its hop count less one, its control byte, and its data
  unchanged for a write or replaced by the register for a read;
* a watchdog of 2,500 cycles per expected decision plus 60,000, and a stall watchdog
  that fails a run after 30,000 cycles without an accepted beat, a decision or a ring
  frame.

A run ends with ``BENCH PASS`` only when every check passed, and otherwise with
``BENCH FAIL`` and the reason.


Runs
----

============================= ================================================================= ==========
run                           what it checks                                                    review
============================= ================================================================= ==========
``test=workload``             6 by 4 pairs, inputs always valid, output always ready; prints
                              ``FIGURE pair_cycles``, the mean cycles between decisions over
                              the four rows, row starts included; activity for power; status
                              polled four times and read as 0x03 (``input starved`` and
                              ``output stalled`` never set)
``test=random``               three plans (seeds 1 to 3) one after another, each from a reset
                              of both domains; each has four pictures of 1 to 6 by 1 to 3
                              pairs with random lambda,
                              bias and field order each, a lambda change inside the picture,
                              a lambda write that lands during the search of one pair of
                              every picture of two or more pairs (bit 7 inverted, applied from
                              the next pair), the next geometry written at a random pair,
                              random gaps on both inputs, random ``dec_ready``
``test=backpressure``         ``dec_ready`` high, then toggling every cycle, then low for       R1
                              2,000 cycles while a decision is offered, then random, then
                              toggling; gaps on both inputs; each decision accepted exactly
                              once and held while not ready
``test=core_reset``           core resets after 25 of 40 refill beats (an even number of        R2, R3
                              transfers) and after 60 of 80 (odd, with a picture start in the
                              last transfer); status bit 0 falls and rises again; beats
                              offered from the first cycle after the release and not accepted
                              before a new picture start; the ring's registers sent again, so
                              the new session runs on them
``test=ring_reset``           two ring resets in mid-traffic, after an odd and after an even     R2
                              number of transfers: ``ring_out`` 0x00, a frame in the first ring
                              cycle after the synchroniser releases, every register back at
                              its reset value, decisions unchanged (the core keeps its holding
                              register), status armed again after later search starts; all
                              registers written again between the two resets; a status clear
                              as the last transfer before the first reset, with the flag set
                              again before it, still set after the reset
``test=registers``            reset values, writes and reads of every register, ``height``      R3, R5
                              and ``control`` read masks, read-only ``status``, ``bias_low``
                              staged until ``bias_high``, frames for other nodes and a stray
                              byte passed on, width change in mid-picture applied from the
                              next picture, a burst of writes merged, a picture start while
                              armed; status: a clear of ``input starved`` while inputs starve
                              and of ``output stalled`` while ``dec_ready`` is held low (set
                              wins), a clear of ``picture done`` beside another set bit,
                              reserved and read-only bits written, polling without writes
                              that sees a new stall after the next search start
``test=widths``               two pictures of 1 by 3 pairs back to back, then one of 256 by 2   R3
                              pairs; a row start at every pair of the narrow pictures and no
                              upper-right neighbour there, every line memory entry in use,
                              first rows of three pictures
``test=extremes``             lambda 0 and 255 against bias 32767 and -32768, so the            R4
                              difference saturates at both ends
``test=reset_timing``         release of the core reset: ``rst_n`` is released at points of a
                              fixed phase of both clocks (they realign every 1,880 ns) and
                              status bit 0 is read in a frame started at the same phase; the
                              latest release still seen is found by bisection to 1/16 of a
                              clk period and must lie just ahead of a clk edge from which three
                              clk edges (two through the reset synchroniser, one to set the
                              alive flop) precede the ring_clk edge that samples the alive
                              level. Then, with ``test_mode`` high and ``scan_en`` low, a
                              2 ns ``rst_n`` pulse between two clk edges is swept over the 16
                              cycles after the last refill beat of pair (0, 0), each time
                              after re-arming and a fresh refill; no decision may come from
                              the dropped searches. A 2 by 2 picture is decided last
``test=config``               width written just before a counted picture boundary, height      S3
                              and the commit just after it; every decision is checked, so a
                              picture framed on part of the new geometry fails; then a picture
                              start while armed at each of the 47 phases of ``ring_clk``
                              against ``clk``, each closing in the ring cycle that the
                              crossing's stages give
``test=sender_valid``         19 pairs in seven pictures of 2 by 2 and 1 by 1 pairs, each
                              picture under one sender pattern (both valids in even cycles,
                              in odd cycles, ``ref_valid`` one cycle in eight, each valid
                              following its ready of the cycle before with a pair's last
                              beat a cycle late); every decision checked, and a pair may take
                              at most 800 + 80 (k - 1) cycles when the sender offers a beat
                              every k cycles
``test=ring_rewrite``         2 by 1 pictures at lambda 9 and bias -300; a ring reset after
                              three decisions, then the same six values written again one
                              frame after another from 550 cycles after the search start of
                              the picture's last pair, with the inputs running, so that the
                              first transfer lands before the readies rise for pair (0, 0)
                              and the next search starts before bias is written again (the
                              bench checks both timings); then a second ring reset with a new
                              bias and width written first, lambda at the next pair and the
                              commit last. The plan is refused unless the reset bias in the
                              first case, or the reset lambda in the second, would change a
                              decision
============================= ================================================================= ==========

Every run checks the signed difference in bits 45:30 of the decision word, which is the
fix of finding R4. Finding R11 is held by the RTL's own assertion, which every run
exercises.

The twelve runs take about 5 s together on the RTL (Verilator 5.046, one thread, the
sign-off bench check). ``test=workload`` measures 708 cycles a pair in
RTL simulation against the specification's limit of 800.

The testbench was seen to fail on changed copies of the RTL, one change at a time:
``dec_ready`` registered before the output logic (``test=backpressure``), a status clear
that wins over a set (``test=registers``), the picture width taken from the holding
register at once (``test=registers``, ``test=widths``, ``test=random``), a wrong saturated
value of the difference (``test=extremes``), and two changed entries of the neighbour
table (``test=workload``, ``test=random``, ``test=widths``, ``test=core_reset``,
``test=registers``). ``test=sender_valid`` and ``test=ring_rewrite`` fail on the RTL of
release 1.1 (record ``runs/r27_repaired_rtl.rst``).

The sign-off mutant check, run on these twelve runs, catches all 30 mutants of its general
draw and 19 of the 20 in control logic (100% and 95%). The survivor is listed under open
points, and the predictor's unit testbench (below) catches it. Two control mutants of the
configuration crossing are caught only by checks made for them:

* The ring's alive flop without its reset (``ring_alive`` in ``mbaff_config_sync``) lets the
  core see the ring alive through a ring reset, so it takes the fall of the request as a new
  transfer and applies the held bundle a second time. In ``test=ring_reset`` the first ring
  reset comes after an odd number of transfers, so it finds the request high, and the last
  of them is a clear of ``output stalled``. The testbench then holds the next decision for a
  few cycles, so the flag is set again, and resets the ring. The status read after two later search starts must still show
  ``output stalled``. With the mutant the clear is applied twice and the run fails.
* The core's wait of three cycles before it applies a request is cut to two by the mutant
  that holds bit 0 of the wait counter's increment at 1 (the count runs 0, 1, 3). The wait
  covers two synchronisers that resolve a cycle apart after a ring reset, which zero-delay
  simulation cannot produce. The ring reset clears the request and the ring's alive flop at
  the same instant, both synchronisers sample them on the same clk edges, and the core sees
  the alive level fall in the cycle in which it sees the request change. A wait of any
  length, none included, therefore loads nothing at the pins. The length of the wait shows
  in the timing of a transfer instead. After its plan, ``test=config`` writes a picture start
  while the block is armed (a transfer that changes nothing in the core) at each of the 47
  phases of ``ring_clk`` against ``clk``, and finds for each phase the first ring cycle in
  which control bit 1 reads 0 by reading ``control`` at growing distances behind the write.
  The core's acknowledge changes on the sixth clk edge after the request edge, 37.6 ns after
  the first, so the ring sees it one ring cycle later whenever that first clk edge comes
  more than 2.4 ns after the ``ring_clk`` edge. The run requires exactly that pattern (15
  phases short and 32 one ring cycle longer), at any shift by whole ring cycles, because
  the specification does not give the ring's own stages ahead of the request. With the
  mutant every phase closes in the short time and the run fails. A copy of the crossing
  with a four-cycle wait, in which every phase closes in the long time, fails it too.

Both resets rise and fall again within the first nanosecond of every run, before any
clock edge, and the reset checks start at that edge. A gate-level flop keeps its random
power-up state until its asynchronous reset has an edge, and with the resets held low from
time zero every gate-level run of the sign-off check failed at 0 ns (0 of 24 items on the
synthesized netlist); with the edge all 24 pass.

The predictor has a unit testbench of its own (``tb/mbaff_predictor_tb.sv``, run by ``make
predictor-unit`` in CI, about 3 s with Icarus 13). It wraps ``mbaff_predictor`` and its line
memory and plays the units around it: ``search_start`` and the pair fields of the scheduler,
the group closes of both engines at the cycles of the period table, a new best of the top
macroblock (at random) four cycles after each of its groups closes, and the decision
register, which loads a random pair entry and writes the line memory 651 cycles after
``search_start``. Vectors follow the ranges of the period table. Five pictures (3 by 3,
1 by 2, 4 by 2, 2 by 2 and 5 by 2 pairs) give 32 searches, 11 of them at a row start. Two
core resets cut a search, one at cycle 3 with the next ``search_start`` in the first cycle
after the release, the other at cycle 310 followed by 20 idle cycles. Cycles are counted
from the ``search_start`` cycle, and the bench checks in every cycle:

* ``frame_predictor_valid[0]`` low in cycles 1 to 5 and high from cycle 6 to the next
  ``search_start``;
* the field valid bits low in cycles 1 to 5 and all high from the first field close
  (cycle 52);
* ``frame_predictor_valid[1]`` low until the top's last group has been selected (cycle
  296) and high from the first bottom group's close (cycle 324);
* every predictor whose valid bit is high equal to a reference in the bench, written from
  the neighbour table and the five prediction rules of the specification, until the next
  ``search_start``;
* every valid bit low during a core reset and in the idle cycles after it.

A run that trips one of the RTL's assertions fails too. ``make predictor-unit-bad`` runs the
bench on a copy of the predictor with ``step[2]`` held at 1 (the sed script
``tests/cases/predictor_step_bad.sed``) and passes only if the frame top valid check
misses. The bench was also seen to fail on copies with the upper pair's macroblock choice
inverted (``b_bottom``), with the frame bottom pass one cycle early and with the halving of
frame vectors made unsigned, each on the value checks alone.

The selection has a unit testbench of its own for its clock gates
(``tests/cases/select_gate_tb.sv``, run by ``make select-gate`` from
``flow/select_gate.mk``, about 0.5 s with Icarus 13). It holds both selection units at 12
candidates and plays the engines, which close their groups at the cycles of the period
table for three pairs. Half of the groups take random SADs and motion vector costs, and
the others give every candidate a cost from 900 to 903 or the largest sum, so ties within
and between groups are common. The inputs take random values between closes, and
``scan_en`` is high for six idle cycles after the second pair. The clock gate cell is a
latch model in the bench with the cell's function and no timing checks. In every cycle
the bench checks:

* the select gate's enable high exactly in the three cycles after a group close, and its
  clock pulsing exactly at the end of those cycles and of every cycle with ``scan_en``
  high;
* the cost gate's enable high exactly in the cycle of a group close, and its clock in the
  same way;
* every hypothesis best loaded since reset equal to a reference in the bench, written
  from the cost and tie rules of the specification, from the fourth rising edge after its
  group's close.

``make select-gate-bad`` runs the bench on a copy of the selection whose select gate
enable is held at 1 after reset (``group_close || cost_valid`` replaced by ``1'b1``, the
sed script ``tests/cases/select_gate_bad.sed``) and passes only if both select gate checks
miss. That copy changes no output of the unit, because a stage loaded outside its valid
cycle takes the same value again, so only the gate checks tell it apart. The bench was
also seen to fail on copies with the cost gate held open (on its gate checks alone), with
``quad_valid`` dropped from the select gate's enable, with ``scan_en`` removed from the
select gate, with ties won by the later candidate or the later group, with the search
start not marking the bests empty, without the motion vector cost, and with dx not offset.
The bench reads the gates through the instances ``u_select_gate`` and ``u_cost_gate``, so a
rename must be followed in it. Closes of one engine are never less than 16 cycles apart,
as in the period table, so gate windows that overlap are not exercised.

The configuration crossing has a unit testbench of its own (``tb/config_sync_tb.sv``, run
by ``make config-cases`` in CI). It drives ring frames into the ring node and the crossing
with both clocks free-running, sweeps resets over the phases of both clocks, and models a
synchroniser that resolves one cycle late by holding its first stage for one cycle. Its
cases 1a to 4 are those of the second review in :doc:`design_review`. ``make
config-cases-bad`` shows the script failing case 1b on a copy of the crossing whose ring
marks a transfer due after its own reset.


Open points
-----------

* The testbench runs with the block's ``CANDIDATES`` of 12 only. The model takes the
  parameter, but no run covers 14 or 16.
* The status read in ``test=registers`` that follows a transfer with an empty clear mask
  still ignores the ``picture done`` bit, although the specification now refreshes the
  snapshot after every applied transfer.
* The synchroniser skew that the core's three-cycle wait covers is not produced by any
  top-level run, so a wrong wait is caught by its timing only, not by a request that a ring
  reset made and the core applied.
* The mutant that lets the predictor pass on every step but the unused code 7 (``step[2]``
  stuck at 1 in ``mbaff_predictor``) survives the sign-off's mutant check, and it cannot be
  caught at the block's pins. The extra passes rewrite only the frame top predictor and set
  its valid bit early. Those at steps 0 to 3 work from the window before it has moved, but
  the first frame group opens in the fifth cycle after ``search_start`` and its cost unit
  takes the predictor in the sixth, the first cycle after the step 4 pass has written it,
  with no cycle to spare. The passes after step 6 recompute it from the left pair, which is
  the decision register and is loaded only after the search, and from the window registers
  and the line memory output, which change only at steps 1 to 3 and at the decision's write.
  The sign-off's proof for this mutant did not finish within its time limit. On copies of
  the RTL outside the testbench, every start of the frame cost unit was logged in all twelve
  runs with and without the mutant, and the cycles and predictor values were the same. The
  only check that tells the mutant apart is one on the frame top predictor's valid bit,
  which must not rise before the step 4 pass. That bit does not leave the decision logic,
  and the mutant check leaves the RTL's own assertions out. The predictor's unit testbench,
  which is outside sign-off, makes that check and catches the mutant.

  We tried that check in a copy of the testbench. It follows ``search_start`` and bit 0 of
  the predictor's ``frame_predictor_valid`` inside ``dut``, and requires the bit low in
  the five cycles after the pulse and high in the sixth, with a fall of ``core_rst_n``
  ending the count. In the sign-off bench check (``signoff run signoff/mbaff.toml --only
  bench``) all twelve runs passed on the RTL and on the A1 sources. On a copy of the RTL
  with the mutant all twelve failed on this check alone, each first with the bit high two
  cycles after ``search_start``. The check cannot stay in the testbench, for two reasons:

  - the sign-off design check fails a bench that reaches inside the design (item
    ``bench/inside``, five places);
  - the mutant check builds the bench against its own netlist of the RTL, which has none
    of these names, so the bench did not build and no mutant was judged.

  The synthesized netlist keeps ``search_start`` but not the predictor's port names, so the
  gate-level runs would fail to build in the same way (not run). The testbench therefore
  keeps to the pins, and the check moved to the predictor's unit testbench, which drives
  the predictor's own ports. The mutant check run again on this RTL (``signoff run
  signoff/mbaff.toml --only mutants``, at commit 6737601) caught 30 of 30 and 19 of 20, with
  this mutant the survivor.

  In the unit testbench ``make predictor-unit`` passes on the RTL, and ``make
  predictor-unit-bad``, which edits a copy of the predictor in ``build/tb_predictor``,
  passes because the bench fails. Its first miss of the valid check reads ``MISS frame top
  valid at 195.52 ns, pair (0, 0) of width 3: 1 2 cycles after search_start``, and 126 of
  21,299 trials of that check miss. The idle check misses 36 of 49 trials, because the
  extra passes set the bit two cycles after each release of the core reset, and the frame
  top value check 852 of 21,299, because the passes after the decision load rewrite the
  predictor from the next left pair while its valid bit is high. The sign-off's mutant
  check runs only the top-level testbench, so the mutant still counts as a survivor in its
  score, and the figures above (19 of 20, 95%) stand.
* The mutant that takes the reset away from the scheduler's ``started_s1`` is caught only in
  test mode. In functional mode the reset synchroniser holds the core in reset over at least
  one clk edge, which clears that flop, so ``test=reset_timing`` uses the test mode bypass.
* Scan, clock gating in test mode and gate-level runs are outside this testbench.
