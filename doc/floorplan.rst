Floorplan, power grid and clocking
==================================

The block is one flat partition of IHP SG13G2 standard cells around nine SRAMs. Eight
64x64 banks (784.48 um by 64.36 um strips that block Metal1 to Metal4) form a stack of four
facing pairs, and the 256x48 line memory sits in the north-east corner. The floorplan is
built by ``flow/floorplan.tcl`` from queries on the netlist, so every size below follows
from the synthesized cell area and the settings in ``flow/settings.tcl``.

Figures marked *run P3* come from ``make groute power image`` on the RTL of this revision:
synthesis, floorplan, scan replacement, power grid, global placement, scan stitching,
placement repair and a global-route estimate, all at the slow corner with ideal clocks.
Synthesis gave 48,929 cells (2,570 of them ABC buffers and 5 ties, so 46,354 logic
cells), 5,112 flops, 9 clock gates and 9 macros. Figures marked *estimate* rest on hand
calculation or on vectorless power.


Outline
-------

The die follows from the cell area at a utilization of 56%, counted as standard-cell area
(spare groups and ties included) over the core less the macro footprints. The cell area is
measured at the floorplan, after the synthesis buffers are removed, the ties are split to
one per load and the flops are priced as scan flops, so the spares are counted before any
cell is placed. Spares depend on the core size and the core on the spares, so the script
settles both in a few passes.

=================== ===================== ============================================
quantity            run P3                derivation
=================== ===================== ============================================
cells and ties      685,569 um2           after buffer removal and the split into
                                          6,504 ties
scan flops          74,202 um2            5,112 flops at 14.5 um2 more each
spare groups        48,181 um2            235 groups (below)
macros              474,763 um2           8 x 50,489 + 70,849
core                1214.40 x 1580.04 um  (cells / 0.56 + macros), height 1.3 x width
die                 1224.00 x 1587.60 um  core plus 4.8 um and 3.78 um margins
utilization         0.560                 measured on the floorplan database
=================== ===================== ============================================

The core width is snapped to the 0.48 um site and the height to the 3.78 um row. Pins sit on
the die edge; the block has no ring, because its supply pins are the TopMetal1 straps.

The outline (``core_size`` in ``flow/settings.tcl``) is set from the cell area of the RTL
that A0 is laid out from: a core of 1,216.80 by 1,572.48 um and a die of 1,226.40 by
1,580.04 um. Its cells, spares and ties take 803,054 um2 at the floorplan (run R27), a
utilization of 0.558. The width is that of the first freeze, so the east column and the
channels keep their tracks, and the height is the least whole number of rows whose aspect
(1.292) lies within 0.01 of 1.3. The floorplan check holds the utilization to 56% within
half a point.


Bank stack
----------

Channel 0 is the top pair and channel 3, which holds the current-pair banks, the bottom
one. In each pair the lower strip is mirrored (MX) and the upper one upright (R0), so both
rows of pins face the channel between them; no bank is rotated. Reference bank ``b`` of
both parities sits in channel ``b``, so the parity swap stays inside the channel.

We size a channel from the wires that run along it. Read data leaves at the east end,
where 128 read bits and about 24 bank controls (two read addresses, read strobes, the swap
and the write enables) pass. The write bus enters at the west end and thins out along the
strip, so the east mouth is the widest cross-section. At 60% of the Metal3 and Metal5
tracks (0.42 um pitch, two horizontal layers):

.. math::

   h \ge \frac{152 \cdot 0.42\ \mu m}{2 \cdot 0.6} = 53.2\ \mu m

We take 16 rows (60.48 um). The SRAM keep-out (1.92 um) removes the first and the last
row, which leaves 14 rows for the capture flops, swap muxes, write data and bank
controls. At an SRAM's ends rows stop 2.88 um short: at 1.92 um the cells' NWell came
within 1.68 um of the SRAM's own, and the kit's rule NW.b1 asks for 1.8 um of PWell between
them (96 markers in run R2). Back-to-back strips are 7.36 um apart, which makes the pair pitch exactly 52
rows (196.56 um) so that every channel starts on a row boundary. The gap holds no row, so
no cell can be placed there. The stack is 778.88 um tall.

The stack starts 75.36 um from the west core edge. This west channel holds both input
units and carries the reference port register's bits north and south to the reference
channels' west ends on Metal2 and Metal4. Each bit feeds all three channels, so about 130
wires cross every level of the stack there. At the plan's 50.4 um the channel had 105
tracks a layer, about 160 after the layer reserves, and in run R2 135 of them were taken;
the nets that found no track crossed the strips, where no vertical track is free. At
75.36 um it has about 240 (runs P23 and P24). East of the stack lies the east column,
which takes the rest of the core width (355 um).

The stack is placed below the centre so that the north band, less the line memory and its
keep-out, has the same free area as the south band:

.. math::

   y_{stack} = \frac{H - h_{stack} - A_{line} / W}{2}

rounded so that a channel starts on a row.


Unit placement
--------------

No vertical routing layer crosses the stack: the strips block Metal1 to Metal4, Metal5 is
horizontal and TopMetal1 carries supply only. A unit whose cells lie on both sides of the
stack therefore routes around it. In a first placement without fences the placer split
the engines across the stack, and the global route overflowed over the strips (see
Placement runs below). The floorplan therefore fences units by their instance names:

=============================== ==========================================================
fence                           cells
=============================== ==========================================================
north band, west of the east    ``u_frame_engine``
column's middle (100.8 um past
the stack), less 8 rows under
the north pins
south band, same extent         ``u_field_engine``
channel 0 to 3                  ``u_channel_0`` to ``u_channel_3``, except the transport
                                registers; channel 3 also the current pair's data register
                                (``u_cur_in.write_data``), which serves only its banks
east of each pair, 100.8 um     the pair's transport registers (``frame_word``,
wide, the pair's full height    ``field_word``)
channel 0 to 3, as above        the input units' cells that serve that channel's banks
                                alone: each reference channel's write select, enables and
                                address
west channel, the stack's       the rest of ``u_ref_in`` and ``u_cur_in``: the port
height                          registers, the selects that several channels share, the
                                beat and pair counts
=============================== ==========================================================

The global placer spreads a fenced unit evenly over its fence's bounding box. The north
fence steps around the line memory, so its box takes the memory in, and after global
placement about 940 frame engine cells lay over it; legalization packed them below it, at
over 100% of the cell area in 50 um bins (run R2). After global placement, every column
of a fence that a macro covers is therefore compressed to the part below the macro, and
each row of that part is evened out across the fence. The densest bin below the memory
then holds 73% (run P21).

Synthesis maps every unit on its own and names its cells before flattening, so each cell
carries its unit's instance name. The global placer keeps cells without a fence out of the
fences, so the cost and selection units, the port registers, scheduler, predictor,
decision and configuration crossings share the west channel, the east column and the east
ends of the bands. The transport registers feed both engines; held at the pair's east end,
their nets leave the channel once and climb or descend the east column. The ring node and
the north pins' buffers sit in the rows under the north edge.

Buffers that the flow inserts (port, repair and hold buffers) join no fence by
themselves. One whose neighbours all lie in one fence joins it, and chains of buffers join
in turn; a bank counts as part of its channel. Any other cell inside a fence joins it, and
one over the stack joins the nearest channel. A cell outside its fence is then moved to
the nearest point of the fence, so legalization moves it only a short way. Without the
first rule, repair buffers of the field engine's nets were legalized into the west
channel, the nearest free rows, and their nets crossed the bottom strip (runs P3 and P12).
After the placement timing repair only the cells that it adds, resizes or moves into a
fence are legalized; the rest stay where they are.

The table gives the density of each region after placement repair (run P3): cell area at
the cells' centres over the row area.

=============== =========== ============ ========
region          rows (um2)  cells (um2)  density
=============== =========== ============ ========
west channel    38,157      20,029       52.5%
east column     294,255     183,224      62.3%
north band      447,926     269,348      60.1%
south band      446,881     287,263      64.3%
channel 0       41,515      20,321       48.9%
channel 1       41,515      20,089       48.4%
channel 2       41,515      19,666       47.4%
channel 3       41,515      19,840       47.8%
=============== =========== ============ ========


Pins
----

=============== ======== ======== =========================================================
interface       edge     layer    order
=============== ======== ======== =========================================================
reference       west     Metal3   ``ref_valid``, ``ref_ready``, ``ref_data[0]`` to
                                  ``[127]`` from the top, 44 pins facing channel 0, 44
                                  facing channel 1 and 42 facing channel 2
current pair    west     Metal3   ``cur_valid``, ``cur_ready``, ``cur_data[0]`` to ``[63]``
                                  from the top, facing channel 3
decision        east     Metal3   ``dec_valid``, ``dec_ready``, ``dec_data[0]`` to ``[63]``
                                  from the top, 2.52 um apart, centred on the stack
north group     north    Metal2   from the west: ``scan_in[0]`` to ``[15]``, ``scan_en``,
                                  ``test_mode``, ``rst_n``, ``clk``, ``ring_clk``,
                                  ``ring_rst_n``, ``ring_in[0]`` to ``[7]``, ``ring_out[0]``
                                  to ``[7]``, ``scan_out[0]`` to ``[15]``
=============== ======== ======== =========================================================

The north group spans the north edge from the west channel to 40 um short of the line
memory, so no pin lies over the macro. Every pin is on a routing track.

The west pins face the channels' mouths only. A pin beside a strip can only be reached
along the west channel, and in run C1, where the current-pair pins spread over the whole
lowest pair, the global route took two thirds of their nets across the strip instead.


Spare groups
------------

A spare group is one ``sg13g2_sdfrbpq_1`` on ``clk`` with its data tied low and its reset
tied high, and twelve gates (two each of ``nand2``, ``nor2`` and ``inv_2``, and one each of
``and2``, ``or2``, ``xor2``, ``mux2``, ``a21oi`` and ``o21ai``) with tied inputs. Four ties
(one high, three low) keep every tie net within the library's fanout limit of eight. The
groups are placed as fixed instances at the floorplan, in two rows, on a grid of at most
96 um pitch over the bands, the west channel and every bank channel, and of 68 um (twice
the density) over the east column, where the decision, status and predictor logic sits.
The flop joins the clock tree and a scan chain like any other.

=========================== ========== ===============================
figure                      run P3     target
=========================== ========== ===============================
groups                      235
spare area over cell area   5.96%      at least 4%
farthest row position       68.3 um    within 75 um of a group
=========================== ========== ===============================

The reach is measured on the rows, every eight sites, so it holds for every cell that can
be placed. ``scripts/check_floorplan.tcl`` measures both figures.


Power grid
----------

The grid has Metal1 rails (0.44 um) on every row, TopMetal1 straps running north and south,
and Metal5 straps in macro grids across every SRAM. The supply pins are the TopMetal1 straps.
TopMetal2 is left to the chip. No Metal5 strap runs over the standard cells: Metal5 is
parallel to the rails, so it would not feed them, and the channels need its tracks.

Each SRAM has its supplies as upright Metal4 stripes every 11.24 um: ``VDD!`` over the
lower 38.8 um of the strip, ``VDDARRAY!`` over the upper 18.9 um and ``VSS!`` throughout
(mirrored in MX). Horizontal Metal5 pairs 2.2 um wide at a 23 um pitch, offset 7 um, place
three VDD straps at 7, 30 and 53 um and two VSS straps at 18.5 and 41.5 um. These land on
``VDD!`` and ``VDDARRAY!`` in either orientation and leave about 80% of the Metal5 tracks
over a strip to signals. Every Metal5 strap meets every TopMetal1 strap above it.

The strap pitch is set by the static drop. The limit is 3% of 1.20 V (36 mV) on each rail.
Between two TopMetal1 straps of one net a Metal1 rail carries a uniform load, so its drop
at the midpoint is

.. math::

   V = \frac{J \cdot p_{rail} \cdot r \cdot L^2}{8}

with the current density ``J``, the rail pitch of one net (7.56 um), the rail resistance
``r`` = 0.135 ohm/sq / 0.44 um = 0.307 ohm/um and the strap pitch ``L`` of one net.
Run P3's vectorless estimate (``make power``: typical corner, every input toggling in a
fifth of the cycles, placement parasitics) gives 232 mW in the standard cells and 29 mW in
the SRAMs, 261 mW in all. Over 1.39 mm2 of rows that is 1.4e-7 A/um2 on average; we allow
twice that in the engines, so a rail carries 2.1e-6 A/um. Giving the rails a third of the
budget (12 mV):

.. math::

   L \le \sqrt{\frac{8 \cdot 12\ mV}{2.1 \cdot 10^{-6}\ A/\mu m \cdot 0.307\ \Omega/\mu m}} = 386\ \mu m

We place a VDD and a VSS strap (2.2 um, 4.36 um apart) every 100.8 um, where the rail
drop is 0.8 mV (estimate). The closer pitch keeps the current of each Metal1-to-TopMetal1
via stack near 0.2 mA and gives every Metal5 strap over an SRAM a feed every 100.8 um.

An SRAM's current reaches its Metal4 pins through the Metal5 straps, which cross a
TopMetal1 strap every 100.8 um. At 39 pJ a read (the kit's Liberty, typical corner) and a
read every cycle, a bank draws 4.4 mA. Taken on one Metal5 strap (0.047 ohm/um) and spread
along 784 um, the drop between feeds is 5.6e-6 A/um x 0.047 ohm/um x 100.8^2 / 8 = 0.3 mV
(estimate).

The drop is measured against the block's own pins, which signoff takes as ideal sources.
The chip's TopMetal2 grid feeds those straps only where it crosses them, and its own drop
comes on top; its share of the 3% is the chip's to budget.


Clocking
--------

============ ================ ==========================================================
clock        period           sinks
============ ================ ==========================================================
``clk``      7.52 ns (func),  every core register, the nine SRAMs and nine clock gates
             40 ns (shift)    (two engines, four channels' capture registers, refill)
``ring_clk`` 40 ns            ring node and the ring side of the crossings
============ ================ ==========================================================

Both clocks enter on the north edge. The constraints are ``constraints/func.sdc`` and
``constraints/shift.sdc``; they share ``constraints/boundary.sdc`` (drivers, loads, 5%
early and late derates on cells and nets, and the mean clock arrival for port budgets) and
``constraints/crossings.sdc`` (the two crossing bounds and the asynchronous resets).

The read path sets the period. At the slow corner the SRAM's clock to output is 5.15 to
5.30 ns over its load range, 5.41 to 5.56 ns with the late derate. Run P3 gives:

=============================== ============
item                            run P3 (ns)
=============================== ============
period                          7.52
setup uncertainty               0.20
SRAM clock to ``A_DOUT``        5.44
wire to the capture flop        0.00
capture flop setup              0.34
slack                           1.54
=============================== ============

Every capture flop sits against its output pin, so the wire costs nothing before the
clock tree. The 1.54 ns is the most by which the tree may clock an SRAM later than its
capture flops.

The capture flops are clocked through each channel's clock gate, the SRAM directly from
``clk``. The clock tree must therefore reach an SRAM's clock pin no later than the capture
flops on its outputs, or the lateness comes off the margin above.

No routing layer crosses the bank stack, so the tree is built by zone rather than by the
tool alone (``flow/cts.tcl``, procedures in ``flow/clock_trunk.tcl``). A stock tree joins
buffers on both sides of the strips, and routed round them it gave 2.28 ns of skew
(run R3). The zones are the north band, the south band, the east column, the west
channel, each bank channel and the line memory.

* A trunk of placed ``sg13g2_buf_16`` runs from the ``clk`` pin down into the north band,
  along the band's south edge to the east column, and down the west channel, with a node
  at each bank channel's mouth and one past the stack's south end. Repeaters stand every
  400 um.
* Each zone has a tap at the centroid of its flops. The tap drives the zone's tree and
  each of the zone's clock gates, and each gate drives a tree of its own flops and stands
  beside that tree's top. A tree is built level by level from its sinks: they are split
  by place into groups of eight of equal count, each group gets a buffer at its centroid,
  and the buffers are grouped again until one remains, so that every flop lies the same
  number of stages below the top. Each buffer takes the smallest size whose pin load and
  wire estimate stay under a share of about 100 ps of slew at the typical corner, which
  makes most leaves ``sg13g2_buf_2``. Clock buffers join a placement fence only where
  they stand, never by their neighbours, so no net below a tap leaves its zone.
  ``scripts/clock_report.tcl`` fails on any clock net that joins a driver and a load on
  opposite sides of a strip by more than 50 um of detour.
* Every branch of at most 64 flops is a root, named ``clk_root_<zone>_<n>``. Delay cells
  match the roots, first a zone's common delay ahead of its tap, then each root's
  remainder, in rounds that are legalized before they are measured. The roots are then
  matched again on a global route of the built tree, where a root short of the latest by
  less than the smallest delay cell (0.149 ns) gets a smaller root buffer, until the skew
  is within 0.30 ns.
* On the routed layout each post-route round times every root's flops on the extraction
  (``flow/post_route_round.tcl``). A root whose latest flop comes more than 0.30 ns after
  the earliest ``clk`` flop loses matching cells in front of it, nearest first, but never
  so many that its earliest flop would lead the earliest of ``clk``; a root whose earliest
  flop comes more than 0.30 ns before the latest gets ``sg13g2_buf_2`` stages in front of
  it, never so many that its latest flop would come after the latest of ``clk``. A leaf
  driver of ``ring_clk`` more than 300 um from its sinks' centroid is moved to it in the
  tree stage.
* Each channel's banks have a branch of their own from the trunk node at the channel's
  mouth, and the line memory one from the trunk's root. Each is delayed so that every
  SRAM leads the earliest ``clk`` flop by 0.80 ns at the slow corner on placement
  estimates, and again by 1.0 ns on the global route once the roots are trimmed, since
  the trim delays every flop (the leads had grown to 1.25 to 1.28 ns in run T22). That
  lead is set by the SRAM inputs' hold (about 1.06 ns at the slow corner against a flop's
  clock to output of 0.39 ns), not by the read path, which gains from it; every path into
  an SRAM loses it.

The insertion delay is about 3.45 ns at the slow corner, because the south band's trunk
runs about 2 mm and every other zone is delayed to match it. Port budgets count from the
mean arrival, so the insertion costs no budget. Run T5 (records in ``runs/``) measured
0.33 ns of skew between any two ``clk`` flops on the global route's parasitics, against
the 0.35 ns budget, and a lead of at least 1.05 ns (slow) and 0.51 ns (fast) at every SRAM.
``ring_clk`` (151 flops in the north band and the east column) keeps the tool's own tree.

The core reset is distributed the same way. The release from ``u_core_reset_sync``
reaches its 434 loads through a second trunk on the same path and a tree of buffers in
each zone, eight loads a buffer. The fanout buffers that placement had put on
``core_rst_n``, with ``sg13g2_buf_1`` drivers on nets round the stack, are removed first.


Scan
----

Synthesis maps every flop to ``sg13g2_dfrbpq_1``. Before the power grid is built (OpenROAD's
``scan_replace`` crashes on a database with a grid), ``flow/scan.tcl`` swaps them for
``sg13g2_sdfrbpq_1`` and ties every scan enable to ``scan_en``. The chains are stitched by
location twice, after global placement (``flow/global_place.tcl``) and again on the legal
placement before the clock tree (``flow/stitch.tcl``), by the same rule:

* the ``clk`` flops are sorted by height and cut into chains 0 to 14 of equal length, and
  chain 15 takes the ``ring_clk`` flops;
* each chain walks its flops in 10 um bands, eastward and westward in turn, over an even
  number of bands (its fullest band is split in two where needed), so that it starts and
  ends at its westmost flops;
* a chain never ends on a synchroniser's first stage; such a flop moves to the head of
  its chain;
* the scan ports' buffers of a chain below the top of the stack move to the west edge at
  the height of its first and last flop.

The scan pins are on the north edge. A 10 um band never reaches across a strip, so no link
inside a chain crosses the stack, and the long link from a chain's end to its pin climbs
the west channel. Before this order (runs P13 and earlier), ``buffer_ports`` left each
``scan_out`` buffer beside its chain's end in the middle of the die, and those nets crossed
the strips. The RTL ties ``scan_out`` low, and the stitch replaces those ties.

=========================== ===========================
figure                      run P17
=========================== ===========================
chains 0 to 14 (clk)        348 or 349 flops each
chain 15 (ring_clk)         151 flops
=========================== ===========================


Placement runs
--------------

All runs are at the slow corner with ideal clocks; the overflow is the global-route
estimate's total. The RTL grew between the first two runs, so their figures compare the
floorplan, not the logic.

===== ========================================================= ========= ========= ==========
run   change                                                    WNS (ns)  TNS (ns)  overflow
===== ========================================================= ========= ========= ==========
P0    flat synthesis, no fences, layer reserves 0.65/0.5/0.15   +0.465    0         3,917
P1    units mapped one by one, engines and channels fenced      -0.067    -0.083    10,085
P2    transport registers beside the pairs, a flat 0.3 reserve  -0.357    -0.524    5,820
P3    north fence around the line memory, repair with a 10%     -0.174    -0.387    2,703
      slew and capacitance margin
===== ========================================================= ========= ========= ==========

In P0 the placer put engine logic on both sides of the stack, and 3,022 of the 3,917
overflowed tracks were vertical wires over the strips. With the engines fenced (P1) the
channels' ``frame_word`` and ``field_word`` nets still crossed the strips to reach the
engines above and below. P2 moved the transport registers to the pairs' east ends, which
removed those crossings; its north band still overflowed where the frame engine's fence
covered the line memory. P3 stepped the fence around the memory, and the north band is
now free of overflow.

The overflow left in P3 lies over the strips (1,756 vertical and 512 horizontal) and in
the channels (about 300). It comes from nets that reach several channels: the reference
write data and write address, which one bus carries to all three reference channels, and
the read addresses from the scheduler to all four. Their buffer trees still cross the
strips. Splitting such nets by channel at the channel's west or east mouth is the next
step; it is not done yet.

Setup at the global route's parasitics is much worse than at placement (P3: -4.82 ns) on
the engines' ``current`` registers, whose nets to the sixteen candidates' lanes route far
longer than placement estimates. Placement met the stage's target of -0.38 ns; the
routed figure is open.


Checks
------

``make flow-ci`` runs the flow through global placement and ``scripts/check_floorplan.tcl``
on the floorplan and the globally placed database. The stages themselves stop on an
unconstrained endpoint (``check_setup``), a constraint that matches nothing (any warning
while the SDC is read), a macro that is not fixed, not R0 or MX, off the grid, outside the
core or overlapping another, and a supply pin that is not on its net or a grid that
``check_power_grid`` rejects. The floorplan check holds the settings (utilization, aspect,
routing layers) and the databases to the targets: utilization with spares, outline, macro
orientation and facing, rows and cells clear of the SRAM keep-outs, pin edges and layers,
supply pins on TopMetal1 and nothing on TopMetal2, spare share and reach, and the 16
chains with their clocks and lengths. ``make check-floorplan-bad`` shows it rejecting the
settings in ``tests/cases/floorplan_settings_bad.tcl``.
