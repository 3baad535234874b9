ADRASTEA-MBAFF specification
============================

ADRASTEA-MBAFF decides, for each vertical macroblock pair of a 1080i picture, whether the
pair is coded as two frame macroblocks or as two field macroblocks, and with which integer
motion vectors. It is one flat block (top module ``mbaff``) in IHP SG13G2, clocked at
133 MHz (7.52 ns) at the slow corner, with nine SRAM macros of the kit.

This document fixes the function, the cycle schedule, the arithmetic and the reset
behaviour. What is seen at the ports and registers is in :doc:`interface`. The floorplan,
power grid and clock structure, with their derivations, are in :doc:`floorplan`.

.. contents::
   :local:
   :depth: 1


Search
------

A pair is 16 pixels wide and 32 frame lines tall. Pair column ``x`` (0 to W-1) and pair
row ``y`` (0 to H-1) place it at picture pixels ``16x .. 16x+15`` and lines
``32y .. 32y+31``. Line ``32y + l`` belongs to field parity ``l & 1`` (0 is the top field).

We search four macroblocks per pair:

============= ============================== ====================== =====================
hypothesis    current rows                   reference              positions
============= ============================== ====================== =====================
frame top     frame lines 0 to 15 of the     reference frame        dx by 9 frame dy
              pair
frame bottom  frame lines 16 to 31           reference frame        dx by 9 frame dy
field top     field rows 0 to 15 of parity 0 both reference fields  dx by 5 field dy by 2
field bottom  field rows 0 to 15 of parity 1 both reference fields  dx by 5 field dy by 2
============= ============================== ====================== =====================

The parameter ``CANDIDATES`` (C, 12 to 16) sets the horizontal range
``dx = -C/2 .. C/2-1``. The block is built with C = 12, the value whose synthesised size
comes nearest the planned 31,000 cells (runs/, first synthesis count). Candidate ``k`` (0 to C-1) has ``dx = k - C/2``. The vertical
ranges are fixed: frame ``dy = -4 .. +4`` frame lines, field ``dy = -2 .. +2`` field rows.
A field macroblock's reference is the field of the same parity (``ref = 0``) or of the
opposite parity (``ref = 1``), which is also its H.264 reference index.

Each engine evaluates the C candidates of one (macroblock, dy, ref) *group* in parallel,
eight pixels of one row segment per cycle. A 16 by 16 macroblock is 32 segments, so a group
takes 32 cycles of one engine.

Cost
~~~~

For candidate (dx, dy) of a macroblock with current pixels ``cur(i, j)`` and reference
pixels ``ref(i + dy, j + dx)`` (rows in the macroblock's own frame or field raster)::

    sad  = sum over 16 x 16 of |cur - ref|                  16 bits, at most 65,280
    mv   = (4*dx, 4*dy)                                     quarter samples
    mvd  = mv - mvp                                         mvp from the predictor
    bits = se_bits(mvd.x) + se_bits(mvd.y)                  at most 26
    cost = sad + lambda * bits                              17 bits, at most 71,910

``se_bits(v)`` is the length of the signed Exp-Golomb code of ``v`` (ITU-T H.264, clause
9.1.1): with ``n = 2v - 1`` for ``v > 0`` and ``n = -2v`` otherwise, the length is
``2 * floor(log2(n + 1)) + 1``. ``lambda`` is the 8-bit register value (0 to 255).

Best candidate
~~~~~~~~~~~~~~

Each hypothesis keeps the lowest cost over its groups and the vector and reference that
gave it. Ties are broken by order, so that the model and the RTL agree exactly:

* within a group, the lower candidate index (the more negative dx) wins;
* between groups, the earlier group in the schedule wins (a later group replaces the
  best only when its cost is strictly lower).

The two field hypotheses search both references, so their best carries ``ref``.

Decision
~~~~~~~~

::

    frame = best(frame top) + best(frame bottom)            18 bits
    field = best(field top) + best(field bottom)            18 bits
    d     = frame - (field + bias)                          19 bits, signed
    mode  = field if d > 0, else frame

``bias`` is the signed 16-bit field bias register. A positive bias favours frame coding.
A tie (d = 0) gives frame. The decision word carries d saturated to 16 bits, and the
pair's mode, vectors and reference field parities (:doc:`interface`, decision port).


Reference window and memories
-----------------------------

Window
~~~~~~

The window of pair x is 32 pixels wide (picture pixels ``16x-8 .. 16x+23``) and 40 frame
lines tall (lines ``32y-4 .. 32y+35``). It is kept as word columns of 8 pixels. Column
``c`` of a pair row holds picture pixels ``8c-8 .. 8c-1``, so pair x uses columns
``2x .. 2x+3``. Each field parity p has 20 rows, and window row ``r`` of parity p is picture
line ``32y - 4 + 2r + p``. The fetch unit extends the picture edges, so every window pixel
exists and every position is searched.

For a current segment of eight pixels at column offset ``8h`` within the pair (h = 0 or 1),
the C candidates need window pixels ``8h + 8 + dx .. 8h + 15 + dx``, which lie in window
columns h, h+1 and h+2. With those three words concatenated as 24 pixels ``R[0..23]``,
lane ``p`` (0 to 7) of candidate ``k`` compares the current pixel p with
``R[8 - C/2 + k + p]``.

Frame positions map onto the fields: a frame macroblock's row ``F`` (0 to 31 within the
pair) at dy reads picture line ``32y + F + dy``, which is window row
``(F + dy + 4 - pr) / 2`` of parity ``pr = (F + dy) & 1``. A field macroblock's row ``i``
(0 to 15) of current parity ``pc`` at field dy and ``ref`` reads window row ``i + 2 + dy``
of parity ``pc ^ ref``.

Banks
~~~~~

========================= ======================== ===========================================
memory                    instances                contents and address
========================= ======================== ===========================================
reference banks           ``u_ref_bank_p{p}_b{b}``  column c of parity p lives in bank
(64 x 64, six)            p = 0, 1 and b = 0..2    ``b = c mod 3``, slot ``s = (c mod 6) div 3``;
                                                   row r at address ``32*s + r``
current banks             ``u_cur_bank_p{p}``      field row i, segment h of the pair with
(64 x 64, two)            p = 0, 1                 buffer bit ``u`` at address ``32*u + 2*i + h``
line memory               ``u_line_mem``           one 29-bit entry per pair column x at
(256 x 48, one)                                    address x (:ref:`predictor`)
========================= ======================== ===========================================

A word holds eight pixels, pixel 0 (leftmost) in bits 7:0. Any three adjacent columns lie
in three different banks, so one access per bank per cycle serves a whole segment. The four
columns of a window use four of the six slots, and the two columns that the next pair adds
go into the other two, so a refill never overwrites a live column. The current banks are
double-buffered by pair: pair n uses buffer ``u = n & 1``, counted from the picture start.

Every bank takes one access per cycle, and each cycle of the search reads every bank.
Refills therefore write only between the searches of two pairs. An RTL assertion holds
each bank to one access per cycle.

Refill
~~~~~~

Reference beats carry 16 pixels: two words of one window row, of columns ``c`` (bits 63:0)
and ``c + 1`` (bits 127:64). A column pair is 40 beats: parity 0 rows 0 to 19, then parity 1
rows 0 to 19. Before the search of pair x the fetch unit sends:

* at a row start (x = 0): column pairs (0, 1) and (2, 3), 80 beats;
* otherwise: column pair (2x + 2, 2x + 3), 40 beats.

Current beats carry eight pixels. A pair is 64 beats in line order: beat ``2l + h`` holds
pixels ``8h .. 8h+7`` of pair line l (0 to 31), and is written to bank ``p = l & 1`` at
field row ``i = l >> 1``.

Both inputs are counted by the block, which has no framing signal: the beat counts per
pair and the pair counts per row and picture follow from the active picture width and
height (:ref:`framing`).


Schedule
--------

Periods
~~~~~~~

A pair's search is 640 cycles, ten periods of 64. We number the search cycles t = 0 to 639
at the address stage S0. Within a period, cycle ``t mod 64`` splits into four steps of 16
cycles (``s = (t >> 4) & 3``), each of eight rows (``r = (t >> 1) & 7``) of two segments
(``h = t & 1``).

The frame engine takes two groups a period, A in steps 0 and 1 and B in steps 2 and 3. In
step s it reads current parity ``q = s & 1``, rows ``F = 16*mb + 2r + q`` of its
macroblock. The field engine reads the other current parity ``1 - q``: in steps 0 and 2 the
bottom field macroblock (rows ``i = 8*(s >> 1) + r``), in steps 1 and 3 the top one. It
holds one accumulator set for each field macroblock, so both of its groups of a period run
interleaved and close in steps 2 and 3.

In a *same* period the field engine searches the same-parity reference field at one field
dy, and the frame engine two even frame dy. In an *opposite* period the field engine
searches the opposite-parity field and the frame engine two odd frame dy, or idles. The
frame engine then reads reference parity ``(q + dy) & 1`` and the field engine the other
one, so in every cycle the two engines use disjoint halves of the eight banks.

====== ======== ========================= ========================= ===================
period kind     frame group A (mb, dy)    frame group B (mb, dy)    field groups (dy)
====== ======== ========================= ========================= ===================
0      same     top, -4                   top, -2                   -2
1      same     top, 0                    top, +2                   -1
2      opposite top, -3                   top, -1                   -2
3      opposite top, +1                   top, +3                   -1
4      same     top, +4                   bottom, -4                0
5      same     bottom, -2                bottom, 0                 +1
6      opposite bottom, -3                bottom, -1                0
7      same     bottom, +2                bottom, +4                +2
8      opposite bottom, +1                bottom, +3                +1
9      opposite idle                      idle                      +2
====== ======== ========================= ========================= ===================

Each row of the field column is two groups, one for each field macroblock, with ``ref`` 0
in same periods and 1 in opposite ones. The order of the table is the group order for the
tie rule. The top frame macroblock finishes in period 4, group A, so the bottom frame
predictor can be built before the first bottom group (period 4, group B) closes.

Bank access in one cycle (step s, ``q = s & 1``; frame dy even in same periods, odd in
opposite ones):

================= ================= ======================== =======================
engine            current bank      reference banks          reference row
================= ================= ======================== =======================
frame             ``p = q``         parity ``(q + dy) & 1``  ``(F + dy + 4 - pr) / 2``
field             ``p = 1 - q``     parity ``(1 - q) ^ ref``  ``i + 2 + dy``
================= ================= ======================== =======================

Both engines read window columns ``h, h+1, h+2`` (banks ``(2x + h + j) mod 3``, j = 0..2)
and current segment h. When the frame engine idles (period 9) its banks are not read.

Pipeline
~~~~~~~~

======= ==================================================================================
stage   work
======= ==================================================================================
S0      scheduler registers bank addresses and enables
S1      SRAM read, data captured by flops at the output pins
S2      parity swap (which half of the channel goes to which engine) and column rotation,
        transport register at the channel's east end
S3      broadcast register in the engine
S4      absolute differences, first adder level
S5      rest of the adder tree, accumulation
======= ==================================================================================

A group that starts at search cycle t0 first accumulates at ``t0 + 5`` and, 32 segments
later, closes at ``t0 + 36`` (frame) or as the table above says (field). The last
accumulation of a pair is at search cycle 644.

The motion vector costs of a group are computed while it accumulates and are added when it
closes. After the last accumulation the decision takes at most 8 cycles:

====== ==================================================================
cycle  work (counted from the last accumulation)
====== ==================================================================
+1     cost = sad + motion vector cost, for every candidate
+2     minimum of groups of four candidates
+3     minimum of the four, best of the group
+4     compare with the hypothesis best
+5     hypothesis sums ``frame`` and ``field``
+6     d registered
+7     decision register loaded, ``dec_valid`` rises
====== ==================================================================

An RTL assertion holds every decision to at most 8 cycles after the pair's last
accumulation.

Pair cycle budget
~~~~~~~~~~~~~~~~~

Search cycle 0 of pair n+1 is the third cycle after the one in which pair n's decision is
accepted, or the fourth after the one in which the last beat of pair n+1 is accepted,
whichever is later, and never before the block is armed. With inputs always valid and the output always ready, a pair takes 640 search cycles, the
refill (64 current beats in parallel with 40 reference beats) and the switch between search
and refill, under 720 cycles in all (about 730 at a row start with 80 reference beats). The
limit is 800, and 1080i at 29.97 pictures a second needs one pair in 1,087 cycles.


Motion vector costs
-------------------

The cost unit of each engine forms, for every candidate of a group,
``lambda * (se_bits(4*dx - mvp.x) + se_bits(4*dy - mvp.y))`` with the predictor of the
group's macroblock and reference. Frame groups use the frame top or frame bottom predictor,
field groups the predictor of their macroblock for their ``ref``. ``lambda`` is sampled at
the pair's search start.


.. _predictor:

Predictor
---------

The predictor follows the neighbour derivation for MBAFF frames and the motion vector
prediction of ITU-T H.264 (clause 6.4.12.2, Table 6-4, and clauses 8.4.1.3, 8.4.1.3.1 and
8.4.1.3.2), for one 16 by 16 partition and one reference frame. It produces six predictors
per pair: frame top, frame bottom, and for each field macroblock one per ``ref``.

Neighbour pairs
~~~~~~~~~~~~~~~

A neighbour pair is stored as its mode and, for each of its two macroblocks, the chosen
vector (quarter samples) and reference index (0 for frame macroblocks, ``ref`` for field
ones). The left pair L is kept in registers; the upper-left UL, upper U and upper-right UR
come from the line memory through a three-entry window. A neighbour pair is available
when it lies inside the picture (L: x > 0; U: y > 0; UL: x > 0 and y > 0; UR: y > 0 and
x < W-1). There is one slice per picture.

Which macroblock of a neighbour pair is used (``.t`` top, ``.b`` bottom), from Table 6-4
for the partition's corner samples (A at (-1, 0), B at (0, -1), C at (16, -1), D at
(-1, -1)):

================ ================== ==================== ==================== ======================
current          A                  B                    C                    D
================ ================== ==================== ==================== ======================
frame top        L.t                U.b                  UR.b                 UL.b
frame bottom     L frame: L.b,      frame top of the     not available        L frame: L.t,
                 L field: L.t       same pair                                 L field: L.b
field top        L.t                U frame: U.b,        UR frame: UR.b,      UL frame: UL.b,
                                    U field: U.t         UR field: UR.t       UL field: UL.t
field bottom     L frame: L.t,      U.b                  UR.b                 UL.b
                 L field: L.b
================ ================== ==================== ==================== ======================

Vector prediction
~~~~~~~~~~~~~~~~~

For a current macroblock with reference index ``refIdx`` (0 for frame, ``ref`` for field):

1. When C is not available, D takes its place.
2. An unavailable neighbour has vector (0, 0) and reference index -1.
3. An available neighbour of the other kind is scaled: a field neighbour seen from a frame
   macroblock has its vertical component doubled and its reference index halved (to 0); a
   frame neighbour seen from a field macroblock has its vertical component halved and its
   reference index doubled (stays 0). Frame vertical components are multiples of 4, so the
   halving is exact.
4. When B and C are both unavailable and A is available, B and C take A's vector and
   reference index.
5. When exactly one of the three reference indices equals ``refIdx``, the predictor is that
   neighbour's vector. Otherwise it is the median of the three, component by component.

The frame bottom predictor needs the frame top result, and is formed after the top's last
group (period 4, group A) has been selected. The other five need only neighbour pairs and
are formed before the search starts. An RTL assertion checks that each predictor is valid
before the first group that uses it closes.

Line memory
~~~~~~~~~~~

Entry x holds pair column x of the row above (29 bits; the other 19 bits of the word are
not written):

======= ================================
bits    field
======= ================================
0       mode (1 field)
7:1     top vector x (signed)
13:8    top vector y (signed)
14      top reference index
21:15   bottom vector x
27:22   bottom vector y
28      bottom reference index
======= ================================

The window holds UL, U and UR. For each pair the predictor reads entry x+1 (UR of pair x)
and, once pair x is decided, writes its decision to entry x; U and UL stay in the window
registers, so one read and one write per pair suffice. A row start reads entries 0 and 1.
In the first row of a picture nothing is read and every upper neighbour is unavailable.


Decision word
-------------

The decision register is loaded 7 cycles after the last accumulation and holds its value,
with ``dec_valid`` high, until ``dec_ready`` is seen high. In frame mode the vectors are
those of the frame top and bottom best, with reference bits 0. In field mode they are those
of the field top and field bottom best, in field units, with their reference fields. The
layout of ``dec_data`` is in :doc:`interface`.

The decision of pair n is also the left pair of pair n+1 and goes to the line memory. The
next pair's search starts only once the decision has been accepted, so a stalled
mode-decision stage stalls the search and no decision is lost.

Provision for the respin
~~~~~~~~~~~~~~~~~~~~~~~~

The signed difference d is a register (19 bits) whose saturated value reaches the port.
A later tie-break can therefore test ``|d| < 8`` (d[18:3] all zeros, or all ones except
the value -8) from flops and select a mode with one multiplexer ahead of the mode bit.
The left pair's mode and the row-start flag are registers beside it.


.. _framing:

Picture framing
---------------

The block counts accepted pairs. The refill side keeps the position (x, y) of the next
pair to be refilled and advances it when that pair's last beat of both inputs has been
accepted: x counts to W-1, then y counts to H-1, then the picture ends and the next pair
is (0, 0) of the next picture. A pair with x = 0 is a row start (80 reference beats). The
search and the decision carry the position of their pair with them.

The picture width W (1 to 256 pairs), height H (1 to 64 pair rows) and field order make
up the picture *geometry*, which changes only as a whole. Writes to width, height and the
field order bit change the ring's registers and nothing else. A control write with the
commit bit set copies all three into the ring's committed geometry, taking the field order
from that same write, and transfers carry only the committed geometry. The core copies the
geometry it holds to the active set at the edge at which it raises its readies for pair
(0, 0) of a picture (near the end of the previous pair's search, or on arming), before any
beat of that pair is accepted. A commit therefore applies from the first picture whose
readies for pair (0, 0) rise after the transfer carrying it has landed, and no picture runs
on part of a new geometry. A commit that is to apply to the next picture must land before
the search of the current picture's last pair ends. Lambda and
field bias need no commit and are copied when a pair's search starts. The picture number
(modulo 16) counts pictures since the core reset, from 0.

After a core reset the block does nothing until a picture start has *armed* it
(:ref:`picture-start`). The fetch unit and the input buffer restart at a picture boundary,
so the first beats after the reset are those of pair (0, 0). A picture start that lands
while the block is armed has no effect.


Register ring
-------------

The ring node runs on ``ring_clk``. ``ring_in`` is registered, and ``ring_out`` is the
register's content one cycle later, possibly changed. The idle byte is 0x00. A frame is
four bytes:

====== ======================= ============================================================
byte   content                 node action
====== ======================= ============================================================
0      0xA5, start             recognised only between frames; any other byte there is
                               passed on unchanged
1      hop count               passed on minus one (modulo 256); the node is addressed when
                               it receives 0
2      bit 7: 1 write, 0 read; passed on unchanged
       bits 2:0: register
3      data                    addressed write: applied and passed on unchanged; addressed
                               read: replaced by the register's value
====== ======================= ============================================================

A byte that follows byte 3 is again taken as outside a frame. Bits 6:3 of byte 2 are
ignored. Writes to read-only registers are ignored.

Registers
~~~~~~~~~

=== ============ ====== ======= ===========================================================
idx name         access reset   meaning
=== ============ ====== ======= ===========================================================
0   lambda       RW     0x04    motion vector cost weight
1   bias_low     RW     0x00    field bias bits 7:0, staged: takes effect with the next
                                write of bias_high
2   bias_high    RW     0x00    field bias bits 15:8 (signed 16 bits in all)
3   width        RW     0x77    picture width in pairs, minus one (0x77 is 120 pairs),
                                applied with the next commit
4   height       RW     0x21    picture height in pair rows, minus one, bits 5:0
                                (0x21 is 34 rows), applied with the next commit;
                                bits 7:6 read 0
5   control      RW     0x00    bit 0: field order (0 top field first), applied with
                                the next commit; bit 1: picture start, write 1 to
                                request, reads 1 while a start is pending; bit 2:
                                commit, write 1 to apply width, height and field order
                                together, reads 0; bits 7:3 read 0
6   status       RO     0x00    bit 0: core alive; bit 1: armed; bit 2: picture done;
                                bit 3: output stalled; bit 4: input starved;
                                bits 7:5: reserved
7   status_clear W1C    0x00    writing 1 to a bit clears status bit 2 to 7; reads 0
=== ============ ====== ======= ===========================================================

A read of bias_low returns the staged byte, and width, height and the field order bit
read back as written, committed or not. Picture start and status clear are commands,
which the ring holds pending until the transfer carrying them is closed
(:ref:`picture-start`).

Status bits 2 to 7 are sticky flags kept in the core: picture done is set when the
decision of a picture's last pair is accepted; output stalled in any cycle with
``dec_valid`` high and ``dec_ready`` low; input starved in any cycle in which
``ref_ready`` or ``cur_ready`` is high and its valid is low. Bits 5 to 7 are
complete sticky cells (flop, set, clear) whose set input is a kept tie low, reserved for a
later stepping. Bit 1 (armed) comes from the core's snapshot; bit 0 is the ring's own
synchronised copy of the core's alive level.

Status clear is write-one-to-clear per bit. When a clear and a set of the same bit land in
the same core cycle, the flag stays set.


Clock-domain crossings
----------------------

Configuration
~~~~~~~~~~~~~

The ring keeps the registers, the committed geometry and the pending commands (picture
start and the status clear mask). A write to lambda, bias_high, width, height, control or
status_clear marks a transfer as due. So does a pending command, and so does the core's
*config needed* level for as long as the ring sees it high. A transfer copies lambda,
bias, the committed geometry, the pending commands and a written mark for each of the
three values (49 bits) into a held bundle and toggles a request level. The ring starts no transfer while one is in flight, while it sees
the core's alive level low, or in the first two ring cycles after its own alive flop is
set. Writes in the meantime are merged into the next transfer (commands are ORed, values
are the latest).

The mark of lambda is set when lambda is written, that of bias when bias_high is written,
and that of the geometry at a commit. Only a ring reset clears them. The core loads into
its holding register only the values whose mark is set and keeps the others, so a transfer
never carries into the core a value that the ring holds only because of its reset.

The core synchronises the request in two stages. When it sees the request differ from its
acknowledge, it waits three core cycles, then loads the bundle into its holding register,
applies the commands and toggles its acknowledge. It does so only if it has seen the
ring's alive level high in each of those cycles, and otherwise takes the request as
acknowledged without applying anything. Two synchronisers whose inputs change on one edge
can resolve a core cycle apart in either order, and this wait keeps a request edge made by
a ring reset from being applied (:ref:`ring-reset-alone`). The bundle's flops carry no
reset and hold still from one ring cycle before the request changes until the transfer is
closed, so the core applies a whole bundle or none of it.

The ring closes a transfer once it sees the acknowledge equal to its request and then sees
config needed low in each of the next two ring cycles. The transfer's commands are then
done. If it sees config needed high in that time, the core has been reset since it took
the transfer, and the commands return to pending and travel with the next transfer. A
command is therefore done only when the core has applied it and no core reset has followed
before the ring closed the transfer.

The core's config needed level is set by the core reset, whatever its length, and cleared
when the core applies a transfer. Every transfer carries the whole set with its marks. A
value without a mark has not been written since the ring's reset and still holds its reset
value, which is also the core's, so the first transfer that the core applies after a core
reset restores its copy of the ring's registers.

.. _picture-start:

Picture start and arming
~~~~~~~~~~~~~~~~~~~~~~~~

A picture start is a command held in the ring. Writing 1 to control bit 1 makes it
pending, and it stays pending until the transfer carrying it is closed, so control bit 1
reads 1 from the write until then. A pending start is kept through a core reset. A start
written before a core reset and not yet done, one written during the reset, and one
written while the resend is in flight all arm the core after the resend. Once done, a
start is never sent again: later transfers and resends carry none, and a core reset leaves
the core disarmed until a new start is written. A ring reset drops a pending start.

The ring's start pending level (a start pending or carried by the transfer in flight)
reaches the core through its own synchroniser. The core is armed once it has applied a
start and then sees that level low. It raises its readies only while armed, so it never
accepts a beat under a start that the ring could still send again. A start applied while
the core is armed has no effect. Status bit 1 shows the armed state.

Status
~~~~~~

The core keeps a status snapshot (armed and the six sticky bits), refreshed at every
pair's search start, after every applied transfer, whenever the armed state changes, and
once the core sees the ring alive after a reset of either domain (after a ring reset alone,
within 8 ring cycles of the release). It sends it by a second request-acknowledge pair, core to ring. A refresh that comes
while a status transfer is in flight is sent once it ends. A change of the armed state
reaches status bit 1 within 8 ring cycles, counted from the release when a core reset made
it.

Alive levels
~~~~~~~~~~~~

Each domain has an alive flop, set by the first clock edge after its reset is released
and cleared by its reset. Each alive level reaches the other domain through a two-stage
synchroniser, and so do the core's config needed level and the ring's start pending
level. Every single-bit crossing uses ``mbaff_sync``, and every multi-bit crossing
is a held bundle qualified by a synchronised toggle.

In timing, each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one core
period with ``set_false_path -hold``.


Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted
asynchronously and released through its own synchroniser (``mbaff_reset_sync``), which
test mode bypasses from the pin. While a domain is in reset, no port of it accepts or
offers a transfer: ``ref_ready``, ``cur_ready`` and ``dec_valid`` are low during a core
reset, and ``ring_out`` is 0x00 during a ring reset.

Core reset alone
~~~~~~~~~~~~~~~~

The core drops everything in flight: beats, searches and a decision not yet accepted. Its
holding register returns to the reset values, it is disarmed, and its config needed level
is set. The ring keeps its registers and its pending commands. A transfer that was in
flight when the reset came is taken as acknowledged without being applied, because the
core ignores a request change that it sees before it has seen the ring alive for a cycle,
and its commands return to pending. The core's synchronisers for the ring's alive level
and for the request are of equal length and reset together, so this holds for every
request that was in flight.

The ring sends the whole set again while it sees config needed high. The level stays set
until a transfer has landed, so a reset of any length, down to one clk cycle, leads to a
full resend, whether or not the ring saw the core's alive level fall. The core holds the
ring's registers within 12 ring cycles of the release. It keeps its readies low until it
is armed. A start pending at the release arms it within 20 ring cycles of the release, and
a start written later arms it within 20 ring cycles of its write. A start that the ring
closed before the reset is not sent again, so software writes a new one after every core
reset, at any time from the reset's assertion on.

.. _ring-reset-alone:

Ring reset alone
~~~~~~~~~~~~~~~~

The ring's registers, its committed geometry and its pending commands return to their
reset values, the marks of lambda, bias and the geometry are cleared, and a transfer in
flight is abandoned. The core keeps its holding register
and its armed state and goes on with the picture.

The ring sends nothing because of its own reset. It starts a transfer only on a write or
while it sees config needed high, and its synchroniser for that level reads 0 until it has
sampled the core again. The ring reset clears the request and the ring's alive level
together, and the core may see the request change a core cycle before it sees the ring's
alive level fall. The three-cycle wait before a request is applied covers this. The core
therefore applies a transfer that the ring reset catches either whole, with the values and
commands written before the reset, or not at all, and never loads the ring's reset values
or applies a command twice.

While the ring's alive level is low in the core, the core ignores the request and copies
it into its acknowledge. It compares them again only from the cycle after it has seen the
ring alive. The ring starts no transfer in the first two ring cycles after its alive flop
is set, so the core has seen the ring alive before any new request. Every write after the
reset starts a transfer as usual, but the transfer carries into the core only the values
written since the reset. The core therefore keeps its lambda, bias and geometry until each
is written again, the geometry with a commit, and its holding register differs from the
ring's registers until then. When both domains are reset, as at power-up, the core and the
ring start from the same reset values.


Modes, scan and clock gating
----------------------------

================ ========== ============ ===================================================
mode             scan_en    test_mode    clocks
================ ========== ============ ===================================================
func             0          0            clk 7.52 ns, ring_clk 40 ns
shift            1          1            clk 40 ns, ring_clk 40 ns
================ ========== ============ ===================================================

Every flop is a scan flop (``sg13g2_sdfrbpq_1``) in one of 16 chains: chains 0 to 14 on
``clk`` (balanced, about 380 flops each) and chain 15 on ``ring_clk``. No chain ends on the
first stage of a synchroniser. In test mode both reset synchronisers pass their pin
straight through.

Clock gates (``mbaff_clock_gate``, an ``sg13g2_slgcp_1``) are held open by ``scan_en``.
They gate each engine (open while its groups run), the capture registers of each channel
(open while the channel is read), and the refill path (open while beats are accepted).

Registers that load once per group or once per pair have gates of their own. Each of these
gates takes its enable straight from a flop, which is set one cycle ahead where needed:

====================================== =================================================
registers                              gate open
====================================== =================================================
motion vector costs of each set        while that set's costs are issued (12 cycles a
                                       group)
selection, candidate costs             in the cycle of a group close
selection, later stages and hypothesis the three cycles after a group close
bests
hypothesis sums and d                  the two cycles before the decision register loads
pair fields of the scheduler           the cycle before ``search_start``
position of the next pair to refill    with ``search_start``
====================================== =================================================

The hypothesis bests are not reset at the search start. Two flags mark them empty instead,
and the first group of each hypothesis replaces its best whatever the cost.


Units
-----

=================== ============================================================== =========
module              role                                                           cells
=================== ============================================================== =========
mbaff               top: wiring, wrappers                                          
mbaff_ref_in        reference port register and skid buffer, beat and pair         1,000
mbaff_cur_in        counting, framing, refill write buses (both together)
mbaff_scheduler     period and group order, bank addresses and enables,            400
                    accumulate and close strobes
mbaff_bank_channel  two facing banks, capture at the pins, parity swap and column  2,500
(four)              rotation, transport registers, write data
mbaff_sad_engine    C candidates by 8 absolute differences, adder trees,           20,000
(frame, field)      accumulators
mbaff_mv_cost       lambda times vector bits for each candidate                     3,000
(one per engine)
mbaff_best_select   cost add, minimum of C, best per hypothesis                     1,600
(one per engine)
mbaff_predictor     neighbour registers, line memory window, six predictors        1,500
mbaff_decision      hypothesis sums, d, mode, decision register, left pair          450
mbaff_ring          ring node and registers on ``ring_clk``                         600
mbaff_config_sync   configuration and status transfers, alive levels, holding
                    register, sticky status, arming
wrappers            ``mbaff_sram_64x64``, ``mbaff_sram_256x48``,                    100
                    ``mbaff_clock_gate``, ``mbaff_sync``, ``mbaff_reset_sync``
=================== ============================================================== =========

The signals between the units are listed in :doc:`units`.


SRAM read path
--------------

The read path sets the period. At the slow corner an SRAM's clock to output is 5.15 to
5.30 ns for 5 to 60 fF (5.56 ns with the 5% late derate), so of the 7.32 ns left after the
setup uncertainty about 1.7 ns remain for the wire to the capture flop and its setup. The
capture flops therefore sit within about 30 um of the output pins, and the SRAM clock pin
must not be reached later than those flops' clock pins. The address and enables come from
flops in the channel and have about 5 ns to spare.
