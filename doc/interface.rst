ADRASTEA-MBAFF interface
========================

The block has three streaming ports on ``clk`` (two inputs on the west edge, one output on
the east edge), a daisy-chained register ring on ``ring_clk`` at the north edge, and the
clock, reset and scan pins. This note gives what is seen at the pins, fully enough to
verify from. The function behind it is in :doc:`specification`.

Ports
-----

=============== ===== ===== ========== ============================================================
port            dir   width clock      description
=============== ===== ===== ========== ============================================================
clk             in    1                core clock, 7.52 ns
ring_clk        in    1                ring clock, 40 ns, asynchronous to clk
rst_n           in    1                core reset, active low, asynchronous assertion
ring_rst_n      in    1                ring reset, active low, asynchronous assertion
ref_valid       in    1     clk        reference beat offered
ref_data        in    128   clk        reference beat: two window words (:ref:`refill-format`)
ref_ready       out   1     clk        reference beat accepted when high with ref_valid
cur_valid       in    1     clk        current beat offered
cur_data        in    64    clk        current beat: eight pixels, pixel 0 in bits 7:0
cur_ready       out   1     clk        current beat accepted when high with cur_valid
dec_valid       out   1     clk        decision offered
dec_data        out   64    clk        decision word (:ref:`decision-word`)
dec_ready       in    1     clk        decision accepted when high with dec_valid
ring_in         in    8     ring_clk   ring bytes from the previous node
ring_out        out   8     ring_clk   ring bytes to the next node
scan_en         in    1                scan shift enable; holds the clock gates open
test_mode       in    1                test mode; bypasses the reset synchronisers
scan_in         in    16    (see text) scan chain inputs, chains 0 to 14 on clk, 15 on ring_clk
scan_out        out   16    (see text) scan chain outputs
=============== ===== ===== ========== ============================================================

In ``func`` mode ``clk`` may run at 7.52 ns or slower and ``ring_clk`` at 40 ns or slower,
in any phase, as long as the period of ``ring_clk`` is at least four times that of ``clk``.

Each streaming port is valid/ready: a beat or a decision moves in a cycle in which both
are high. ``ref_ready``, ``cur_ready``, ``dec_valid``, ``dec_data`` and ``ring_out`` come
straight from flops. Every input is registered at once, and three inputs also steer logic
directly. ``dec_ready`` steers the decision register's hold and the next ``dec_valid``, and
``cur_valid`` and ``ref_valid`` steer their input's next ready, which counts a beat in the
cycle only when its valid is high.

A sender may raise and drop its valid at any time, and may change the data while the
beat is not accepted. The block may raise and drop its readies at any time; it never
accepts more beats than the pair being refilled needs.

.. _refill-format:

Reference and current beats
---------------------------

Before the search of pair (x, y) the fetch unit sends the reference beats and the input
buffer the current beats of that pair, in this order:

=================== ================================ ==========================================
input               beats                            beat content
=================== ================================ ==========================================
reference, x = 0    80: column pairs (0, 1), (2, 3)  bits 63:0 column c, bits 127:64 column c+1,
                                                     of window row r and parity p; within a
                                                     column pair parity 0 rows 0..19, then
                                                     parity 1 rows 0..19
reference, x > 0    40: column pair (2x+2, 2x+3)     as above
current             64                               beat 2l+h: pixels 8h..8h+7 of pair line l
=================== ================================ ==========================================

Column c holds picture pixels ``8c-8 .. 8c-1`` of pair row y, window row r of parity p is
picture line ``32y - 4 + 2r + p``, and a word holds pixel 0 (leftmost) in bits 7:0.
Pixels outside the picture are supplied extended from its edge. The two inputs are
independent: either may run ahead of the other within a pair, and neither is accepted
beyond the pair that is next to be searched.

.. _decision-word:

Decision word
-------------

====== ============== ==============================================================================
bits   field          meaning
====== ============== ==============================================================================
0      mode           1 field pair, 0 frame pair
1      top_parity     field pair: reference field of the top macroblock (0 the reference frame's
                      first field in field order, 1 its second); frame pair: 0
2      bottom_parity  likewise for the bottom macroblock
3      first          first pair of a picture
10:4   top_mv_x       top macroblock vector, horizontal, quarter samples, signed
16:11  top_mv_y       top macroblock vector, vertical, quarter samples (frame lines in a frame pair,
                      field rows in a field pair), signed
23:17  bottom_mv_x    bottom macroblock vector, horizontal
29:24  bottom_mv_y    bottom macroblock vector, vertical
45:30  difference     d = frame - (field + bias), saturated to -32768..32767
53:46  pair_x         pair column
59:54  pair_y         pair row
63:60  picture        picture number modulo 16, counted from 0 after the core reset
====== ============== ==============================================================================

The reference field of a field macroblock of current parity pc with reference index ref is
the field of parity ``pc ^ ref``; the reported bit is that parity exclusive-ORed with the
field order (0 top field first). Decisions leave in pair order, one per pair, each exactly
once.

Register ring
-------------

The ring frame, the register map and the status bits are in :doc:`specification`, section
Register ring. A node passes every byte on one ``ring_clk`` cycle later. A controller that
sends a frame with hop count h to this block gets it back with hop count h minus the number
of nodes on the ring, and for a read, with byte 3 holding the register value.

Reset
-----

=============================== ==================================================================
event                           seen at the pins
=============================== ==================================================================
rst_n low                       ref_ready, cur_ready and dec_valid low from the next clk edge
                                (asynchronous clear of their flops), until the block is armed
                                again. A decision held at that moment is lost. The ring keeps
                                its registers and a pending picture start (control bit 1 reads 1)
ring_rst_n low                  ring_out 0x00 until the reset is released; registers and the
                                committed geometry return to their reset values and pending
                                commands are dropped; the core goes on with its configuration and
                                stays armed, and keeps each value until software writes it again
rst_n released                  status bit 0 reads 1 within about 6 ring cycles. The ring sends
                                its registers to the core again after a reset of any length, one
                                clk cycle included, and they have landed within 12 ring cycles.
                                The block accepts beats only once armed: a picture start pending
                                at the release arms it within 20 ring cycles, one written later
                                within 20 ring cycles of its write, and status bit 1 reads 1
                                within 8 ring cycles after that
ring_rst_n released             the node passes and answers frames from the first ring cycle after
                                its synchroniser has released it (two ring_clk edges)
=============================== ==================================================================

Where requests meet
-------------------

============================================= ==============================================================
case                                          outcome
============================================= ==============================================================
refill write against a bank read              cannot happen: readies are high only while no search reads
                                              the banks, and the search starts only after the refill
ref and cur beats of one pair in any order    both are accepted; the search starts when both are complete
a ring write and a pair boundary              the write lands in the core's holding register in some cycle
                                              t; lambda and bias apply to every pair whose search starts
                                              after t. Which pair is first is free within the crossing's
                                              latency (up to about 4 ring cycles)
a commit and a picture boundary               the commit lands in some cycle t; width, height and field
                                              order apply together to every picture for whose pair (0, 0)
                                              the readies rise after t. Which picture is first is free
                                              within the same latency
width or height written, no commit yet        the core keeps its geometry; the registers read back the
                                              written values
width written before a picture boundary,      neither applies to any picture until a commit; the first
height after it                               picture after the commit takes both
a core reset with width written, not          the resend carries the committed geometry, not the written
committed                                     width
status clear and a set of the same bit in     the bit stays set (set wins)
the same core cycle
status clear of one bit while another is set  only the written bits clear
two writes before the first has crossed       merged: the core sees the latest values, and both commands
                                              (picture start, clear masks ORed)
bias_low written, bias_high not yet           the core keeps the old bias until bias_high is written
picture start while armed                     no effect; the start is done once its transfer closes
picture start written during a core reset     kept pending (control bit 1 reads 1) and sent with the
                                              resend; the block arms
picture start written while the resend is in  sent in that transfer or the next; the block arms
flight
core reset while a picture start is in flight the start stays pending unless the ring had closed its
                                              transfer before the reset, and then arms the block after the
                                              resend. A block that was armed by it before the reset is not
                                              armed by it again
core reset after a picture start has armed    the start is not sent again; the block stays disarmed until a
the block                                     new start is written
ring reset with a transfer in flight          the core applies the transfer whole or not at all; it never
                                              loads the ring's reset values and never applies a command
                                              twice
ring reset with a picture start or status     the commands are dropped
clear pending
a write after a ring reset alone              the transfer carries into the core only the values written
                                              since the reset. The core keeps its lambda, bias and
                                              geometry until each is written again, the geometry with a
                                              commit
decision offered, dec_ready low               dec_valid and dec_data hold; the next search waits
dec_ready high in the cycle dec_valid rises   the decision is accepted in that cycle
beat in the first cycle after rst_n release   not accepted: ref_ready and cur_ready stay low until armed
frame in the first cycle after ring release   handled as usual (the node is idle and listening)
============================================= ==============================================================
