Design review
=============

The plan was reviewed once before design work, from the hand-off sheet and the plan
alone. The reviewers worked concrete cases through it (ordinary operation, limits, errors
and mode changes, and the budgets) and reported only faults they could show. Each finding
below gives its failing case, the fix now in the specification, and the test or run that
covers it. Bench runs are named as in :doc:`verification`.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``dec_ready`` registered, the output logic acts on the ready of the cycle
       before: a decision is delivered twice when ready stays high, dropped when ready
       falls, and overwritten by the next pair's while the next stage stalls.
     - serious
     - ``dec_ready`` drives the decision register's hold and the next ``dec_valid``
       directly. The next search starts only after the decision has been accepted.
     - run ``test=backpressure``: ready high, toggling every cycle and low for 2,000
       cycles, every decision checked to arrive exactly once and in order
   * - R2
     - A reset of one domain alone leaves the configuration toggles in a state that
       depends on how many transfers went before: a ring reset can load defaults into
       the core, a core reset can leave the core waiting for a transfer that never comes.
     - serious
     - Alive levels cross both ways. The ring resends every register when the core's
       alive level rises, and the core stays disarmed until a transfer and a picture start
       have landed. While the ring is not alive the core takes the toggle as acknowledged
       without loading.
     - runs ``test=core_reset`` and ``test=ring_reset``: each reset alone in mid-traffic,
       after an even and an odd number of transfers, then a transfer in the first cycle
       after the reset ends
   * - R3
     - Framing is counted inside the block, so a width or picture start written at an
       arbitrary pair, or a core reset in mid-refill, puts the block and the fetch unit out
       of step for good; without a height the picture end is unknown.
     - serious
     - A height register. Width, height and field order are double-buffered and apply at
       the counted picture boundary; lambda and bias at the next pair. A picture start only
       arms the first picture after a core reset, and upstream restarts at a picture
       boundary after it.
     - runs ``test=ring`` (width change in mid-picture), ``test=core_reset`` (reset in
       mid-refill) and ``test=workload`` (pictures back to back)
   * - R4
     - The respin's tie-break tests ``|frame - (field + bias)| < 8``, but a plain compare
       leaves no difference bits, so the metal-only change would need a 19-bit subtractor
       of spare gates.
     - serious
     - The signed difference d is a register, and ``dec_data`` carries it saturated, so
       the change needs only a test of d[18:3] and one multiplexer.
     - every bench run checks d in ``dec_data`` against the model; the respin's own run
   * - R5
     - A status clear written for one bit can erase a flag that was set after the last
       read, and a poll without writes returns a stale snapshot.
     - serious
     - Write-one-to-clear per bit, set wins over clear in the same cycle, snapshot
       refreshed at every pair and after every clear. Reserved bits are complete sticky
       cells with a tied set input.
     - run ``test=ring``: set and clear of one bit together, a clear of one bit while
       another is set, polling without writes
   * - R6
     - A 45 um bank channel needs over 100% of its Metal3 and Metal5 tracks, and a
       reference beat that lands in two of three channels has no route between them but
       through the east column.
     - serious
     - A 50 um west routing channel carries the refill buses to each channel's west end.
       Channels are sized at no more than 60% of their tracks, about 60 um.
     - the first global-route estimate's congestion per channel, in runs/
   * - R7
     - With the line memory in the north band, the frame engine's band reached 74%
       density against 54% in the south band.
     - serious
     - A region table in the plan, the stack below centre so both bands have equal free
       area, transport registers at the channels' east ends, regions resized from the first
       placement.
     - the first placement's density per region, in runs/
   * - R8
     - Spares inserted after placement are missing from the floorplan, so utilization
       reads 56% in CI and 58.5% once the spares are in.
     - serious
     - Spare groups are fixed instances placed at the floorplan step; the tree and the
       scan chains still take their flops.
     - the CI floorplan check reads utilization with the spare groups placed
   * - R9
     - The plan's flop count left out about 1,200 pipeline flops, which put area, outline
       and chain lengths off.
     - minor
     - About 5,700 flops, 620,000 um2, chains of about 380 flops, to be replaced by the
       first synthesis count.
     - the first synthesis count, in runs/
   * - R10
     - The refill scheme was stated two ways, so pair 1 of a row would search columns
       never written.
     - minor
     - Refills are just in time: the gap before pair n carries its two new columns, a row
       start carries the whole window.
     - every run with more than one pair in a row checks row starts and steady pairs
       against the model
   * - R11
     - The bottom frame predictor is ready about 23 cycles before the first bottom group
       closes, not 32.
     - minor
     - The plan states the real slack, and an RTL assertion checks every predictor before
       the group that uses it closes.
     - that assertion, in every bench run
   * - R12
     - The SRAM clock lead had a bound only against the read path. The SRAM inputs need
       about 1.06 ns of hold on the data and 0.9 ns on the address at the slow corner and
       0.41 ns at the fast one, against a flop's clock to output of 0.39 ns and 0.18 ns.
       With no lead a write-data flop 3 um from ``A_DIN[0]`` misses hold by 0.72 ns at
       the slow corner and 0.28 ns at the fast one, and so do about 584 SRAM input pins.
       The line memory had no branch of its own and led by 0.16 ns after routing.
     - serious
     - Each bank's clock pin has a branch of its own from the trunk at its channel's
       mouth and the line memory one from the trunk's root, each delayed to lead every
       ``clk`` flop by about 0.95 ns at the slow corner (0.5 ns at the fast one). The
       lead is set against the earliest flop of every zone, since the reference port
       register, which writes the banks of three channels, hangs on the west channel's
       tap, so skew between zones cannot eat it (:doc:`floorplan`, Clocking).
     - ``make clock-report`` on the final layout: every SRAM ahead of its launch and
       capture flops by at least 0.85 ns (slow) and 0.35 ns (fast); sign-off hold at both
       corners

Second review: resets and the configuration crossing
----------------------------------------------------

A second review, again from the hand-off sheet and the plan alone, worked resets and ring
writes through the configuration crossing cycle by cycle. Its four cases are settled in
:doc:`specification` (sections Configuration, Picture start and arming, Core reset alone
and Ring reset alone) and in :doc:`interface`. The unit bench of the crossing
(``make config-cases``) holds each case under the same number, and the last column gives
the result before and after the RTL change.

.. list-table::
   :header-rows: 1
   :widths: 5 26 8 26 18 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - (a) A core reset of one clk cycle keeps the core's alive level low for less than
       a ring_clk period, so the ring may see no fall and resend nothing. The core keeps
       its reset values until the next write. (b) After a ring reset alone, the ring's
       copy of the core alive level rises as at power-up, which would send the ring's
       reset values to a running core.
     - serious
     - A core level, config needed, is set by the core reset and cleared only by an
       applied transfer. The ring resends while it sees the level high, never on an edge
       and never because of its own reset.
     - ``config_sync_tb`` case 1a: one-cycle core resets at 48 points of both clock phases, half with
       the ring's first stage resolving late, and 20-cycle resets; case 1b: ring resets
       at 24 points
     - fixed. Before the fix, 83 of 96 one-cycle resets got no resend; case (b) passed.
       Now both pass, and the worst resend comes 7 ring cycles after the release
   * - S2
     - A ring reset clears the request and the ring's alive level together, but their
       synchronisers may resolve a core cycle apart. If the core sees the request change
       first, it takes the edge as a transfer. A cleared bundle would load zeros (width
       0). The RTL's bundle keeps its values, but a status clear that it carries is
       applied a second time, and a flag set in between is lost.
     - serious
     - The core applies a request only after three core cycles in which it has seen the
       ring alive, and otherwise acknowledges it without applying it. The bundle carries
       no reset.
     - ``config_sync_tb`` case 2: ring resets at rest, with a transfer in flight and just after an
       applied clear, each without skew, with the alive level late and with the request
       late
     - fixed. Before the fix, the clear was applied twice in 7 of 36 trials at each of
       two ring_clk phases (no cleared or mixed set was loaded). Now case 2 passes
   * - S3
     - Width lands just before the counted picture boundary and height just after it, so
       one picture is counted at the new width and the old height, and every later
       boundary stays early until a core reset.
     - serious
     - A commit bit (control bit 2) copies width, height and field order into the ring's
       committed geometry, which alone is sent. The core takes the three together at the
       first picture whose refill begins after the commit has landed.
     - ``config_sync_tb`` case 3; run ``test=config``: width written before a picture boundary,
       height and the commit after it
     - fixed. Before the fix, ``test=config`` failed from the middle picture's third
       pair on. Now case 3 and ``test=config`` pass
   * - S4
     - A picture start written during a core reset, or before the ring has seen the core
       alive again, is dropped and the readies stay low. A start that is kept and resent
       instead would arm the core by itself after a later core reset in mid-picture.
     - serious
     - The start is a pending command in the ring. It is kept through a core reset,
       keeps a transfer due and is done only when its transfer closes with config needed
       low.
       The core arms only once it sees the start no longer pending, so no beat is taken
       under a start that could be sent again. Control bit 1 reads the pending start and
       status bit 1 the armed state.
     - ``config_sync_tb`` case 4: a start during a core reset and around its release, no replay after
       one-cycle and long core resets, a core reset racing a start
     - fixed. Before the fix, the start was lost in all 8 trials during a reset and in 7
       of 16 around the release. Now case 4 passes, and the worst arming comes 16 ring
       cycles after the start or the release

Review of the respin
--------------------

The plan's review of the respin (revision A1) found three faults. Each is settled in
:doc:`specification`, section Revision A1, and in the ECO's budget. The A1 runs named below are those of the A1 testbench
(:doc:`verification`, section Revision A1).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The edge flag's set input read the decision register as a level. A frame decision
       with dx +5 stays in the register for about 714 cycles, or until the next picture
       when the stream pauses, so a status clear in that time loses to set-wins and the
       next picture reports an edge that none of its vectors touches.
     - serious
     - The detector on the decision register is ANDed with ``left_write``, which is high
       only in the first cycle of each new decision, so the set is one pulse per pair.
     - A1 run ``test=registers``: bit 5 cleared while an edge decision is offered and held
       for 1,000 cycles, and after every decision while it stays in the register; a clear
       swept over the cycle of the set. A copy with the level set fails it
   * - C2
     - The refill's row-start flag describes the next pair when the tie-break runs. Pair
       119 of a 120-pair row with d = -3 and a field left pair is forced to frame, and the
       first pair of the next row with d = +3 copies pair 119 instead of taking frame.
     - serious
     - The tie-break takes the decided pair's own row start (``row_start`` in
       ``mbaff_decision``, loaded at its search start, which is also the predictor's left
       availability).
     - A1 run ``test=extremes``: d = -8, -7, 0, +7 and +8 on the last pair of a row after
       a frame and a field left pair, and on the first pair after a frame and a field
       last pair. A copy with the refill's row start fails it
   * - C3
     - The tie-break was budgeted at about 15 spare gates. The zero and one trees on
       d[18:3] alone are about 30 two-input gates, the d[2:0] term, the OR, the row-start
       gate and the mux add five, and the mode select drives about 26 loads, over the
       library's fanout of 8. A repair by the flow would add cells and move the frozen
       placement.
     - minor
     - About 40 spare gates for the tie-break and 26 for the edge flag, from named groups
       of the east column. The ECO script builds every fanout above 8 from spare
       inverters, and no repair runs.
     - ``signoff/mbaff_a1.toml``: the frozen placement, base layers, pins, outline and
       clock tree of A0, and goals of zero cells added, moved and resized. Not run yet,
       because the A1 layout is not built

Review of the power recovery
----------------------------

The plan's power recovery for release 1.1 was reviewed by reading, with the kit's Liberty
for cell figures, and three faults were found. The fixes are in :doc:`specification`
(section Clock gating) and in the clock tree stage of the flow. The runs named below are
in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The named savings (9 + 4 + 2 mW) left 92.42 mW against the goal of 92 mW, and the
       bank lever counted one read per bank per search cycle as the need, which saves
       nothing. The frame engine idles in 2 of its 20 group slots, so its banks would be
       read 256 times a pair for data never used.
     - serious
     - Each lever is measured by the power breakdown (``make power-breakdown``) before a
       full run. The bank lever was counted on the RTL and removes nothing: the scheduler
       reads no bank in the frame engine's idle slots (``read_frame`` is low in period 9),
       so each reference and current bank takes 288 frame and 320 field reads a pair,
       every one of them used. The clock tree and the new clock gates carry the goal.
     - Bank access counts on the workload (24 pairs). Power breakdown of R16 (run W1)
       and of the new tree (runs T20, T21, W2), and sign-off's ``power_mw`` goal, met at 84.894 mW in run R18
   * - P2
     - A rebuilt flop-side tree can eat the SRAM hold lead. Ungated address and enable
       flops one stage earlier than the gated capture flops leave 0.35 - 0.09 = 0.26 ns at
       the fast corner, under the floor of 0.27 ns, and the line memory's lead falls with
       any cut in the common insertion.
     - serious
     - The lead of every SRAM, the line memory's included, is set against the earliest
       flop of the whole clock at the tree stage, and set again after the roots are
       trimmed on the global route. The clock report measures it against the SRAM's own
       launch and capture flops at both corners.
     - Clock report at the tree stage and on the routed layout, with the bad case of an
       address flop clocked with its bank (``make check-clock-report-bad``). Sign-off hold
       at both corners with 5% OCV, met in run R18 (+0.039 ns), with every lead at least
       1.096 ns slow and 0.412 ns fast
   * - P3
     - One clock gate driving 16 flops is a fanout of 16 against 8, with about 0.20 ns of
       slew at the typical corner, and its flops sit a stage below the ungated flops of
       the zone.
     - serious
     - Every gate drives a tree of its own, eight loads a buffer, with its leaves sized by
       their load, and stands beside the top of that tree. Each branch below a tree's top
       is matched against the zone's other branches by delay cells ahead of it, and those
       cells count in the clock tree's power.
     - Clock report's skew and slew by zone, and sign-off's fanout and clock slew items.
       Not met in run R18: 27 flops below the field engine's gate see up to 238.52 ps of
       clock slew, the east column's tap drives ten loads, and ``clk`` skew is 0.402 ns
