ADRASTEA-MBAFF integration notes
================================

``mbaff`` is delivered as one flat hard block of IHP SG13G2, 1,226.40 um wide and
1,580.04 um tall, with nine SRAMs of the kit inside. It runs on two asynchronous clocks
(``clk`` at 7.52 ns, ``ring_clk`` at 40 ns) from one supply of 1.2 V nominal, and its supply
pins are TopMetal1 straps. ``make views`` writes what the chip needs beside the GDS: the
abstract LEF, the netlist with and without supply connections, a SPEF for each corner, the
SDC of both modes (``func`` and ``shift``) and a Liberty model for each corner. The kit's
extraction rules hold one nominal corner; as in sign-off, the slow corner's SPEF carries
the nominal capacitance times 1.12 and the fast corner's times 0.88 (resistance
unchanged), and each corner's Liberty model is timed on its own SPEF.

Release 1.0 holds two revisions of the block, A0 and its metal-only respin A1, with the
same outline, pins, supply straps and clock tree. The figures below are from run R15
(``make signoff`` on a clean checkout of 76255fd), which gave SIGNOFF PASS for both, and
from R16, the same command on a clean checkout of 595d99b, which repeated R15. A figure
that only R16's files hold names R16, and older figures name their run. What is seen at
the pins, cycle by cycle, is specified in :doc:`interface`.


Pins
----

Every signal pin is a 0.2 um by 1.0 um rectangle on the die edge, on a routing track.
Positions are pin centres from the die's lower-left corner, read from R15's final
database. Every pin has stood in the same place since R3, and A1 keeps them. The south edge has no pin.

======= ======== ========================================================== ========================
edge    layer    pins, in order                                             span (um)
======= ======== ========================================================== ========================
west    Metal3   ``ref_valid``, ``ref_ready``, ``ref_data[0]`` to ``[41]``,   y 1,087.80 to 1,029.00
                 from the top, facing bank channel 0
west    Metal3   ``ref_data[42]`` to ``[85]``, facing channel 1                y 891.24 to 832.44
west    Metal3   ``ref_data[86]`` to ``[127]``, facing channel 2               y 694.68 to 635.88
west    Metal3   ``cur_valid``, ``cur_ready``, ``cur_data[0]`` to ``[63]``,    y 498.54 to 438.90
                 from the top, facing channel 3
east    Metal3   ``dec_valid``, ``dec_ready``, ``dec_data[0]`` to ``[63]``,   y 845.46 to 681.66
                 from the top, 2.52 um apart
north   Metal2   ``scan_in[0]`` to ``[15]``                                 x 84.96 to 225.12
north   Metal2   ``scan_en``, ``test_mode``, ``rst_n``, ``clk``,            x 234.24 to 281.28
                 ``ring_clk``, ``ring_rst_n``
north   Metal2   ``ring_in[0]`` to ``[7]``                                  x 290.40 to 356.16
north   Metal2   ``ring_out[0]`` to ``[7]``                                 x 365.28 to 430.56
north   Metal2   ``scan_out[0]`` to ``[15]``                                x 440.16 to 580.32
======= ======== ========================================================== ========================

The reference pins are split into three groups because each group feeds the mouth of
one bank channel, so the fetch unit's bus should arrive at those heights and not be
spread along the edge.


Clocks
------

``clk`` and ``ring_clk`` are asynchronous to each other, and the chip needs no phase
relation between them. In ``func`` the function holds with ``clk`` at 7.52 ns or slower and
``ring_clk`` at 40 ns or slower, as long as the period of ``ring_clk`` is at least four times
that of ``clk``. In ``shift`` both run at 40 ns. Each has its own tree inside the
block, so the chip delivers each to its pin only.

The port budgets below count from the mean clock arrival at the block's registers, not
from the pin. The chip should therefore clock its registers on the block's ports about
one insertion delay later than the ``clk`` pin of the block, or take the difference out
of the budget.

.. list-table:: Insertion delay, ns (runs R15 and R16)
   :header-rows: 1

   * - clock
     - corner
     - mean at the registers
     - earliest register
     - latest register
   * - ``clk``
     - slow, 1.08 V, 125 C
     - 3.426
     - 3.302
     - 3.583
   * - ``clk``
     - typical, 1.20 V, 25 C
     - 2.036 (port registers)
     - not measured
     - not measured
   * - ``clk``
     - fast, 1.32 V, -40 C
     - 1.456
     - 1.398
     - 1.535
   * - ``ring_clk``
     - slow
     - 1.351
     - 1.319
     - 1.506
   * - ``ring_clk``
     - typical
     - 0.788 (port registers)
     - not measured
     - not measured
   * - ``ring_clk``
     - fast
     - 0.547
     - 0.534
     - 0.611

The slow and fast rows are late arrivals at every register from the clock report
(``make clock-report``, on the extracted parasitics), which covers those two corners
only. The typical means are sign-off's mean arrival at the port registers (``clocks``
check), the arrival that the port budgets count from. R15 and R16 give the same figures.
The ``clk`` spread at the slow corner is 0.281 ns, within the 0.35 ns that the clock
report allows. Sign-off's port register skew at the slow corner is 0.117 ns on ``clk``
and 0.148 ns on ``ring_clk``. A1's clock tree is A0's, and A1's sign-off reads the same
mean arrivals to within 1 ps.

Release 1.1 (A0 and A1 signed off in run R26; R22 and R25 gave the same clock figures) has a new tree
below the taps and arrives earlier. Its clock report gives ``clk`` a mean of 2.948 ns (2.810 to 3.068 ns) at
the slow corner and 1.245 ns (1.197 to 1.309 ns) at the fast corner, and ``ring_clk``
1.276 ns and 0.520 ns (0.134 ns of skew at the slow corner). Sign-off's mean at the port
registers at the typical corner is 1.751 ns on ``clk`` and 0.748 ns on ``ring_clk``, and
its port register skew 0.096 ns. A1's clock report reads the same means to within 1 ps
(2.948 ns slow, 1.246 ns fast) and A1's sign-off 0.096 ns of port register skew.

Release 1.2 (A0 and A1 signed off in run R30), the current release, keeps release 1.1's
tree on the new outline. Its clock report gives ``clk`` a mean of 2.994 ns (2.803 to
3.092 ns) at the slow corner and 1.265 ns (1.175 to 1.311 ns) at the fast corner, and
``ring_clk`` 1.430 ns and 0.578 ns (0.172 ns of skew at the slow corner). Sign-off's mean
at the port registers at the typical corner is 1.778 ns on ``clk`` and 0.838 ns on
``ring_clk``, and its port register skew at the slow corner 0.147 ns on ``clk`` and
0.076 ns on ``ring_clk``. A1's clock report reads the same means to within 3 ps (2.995 ns
slow, 1.266 ns fast on ``clk``) and A1's sign-off 0.149 ns of port register skew. A chip
that integrates release 1.2 must take these insertion delays instead of the table's.


Port budgets
------------

Each budget is the time that the chip may take outside the block, counted from a clock
edge at the block's mean register arrival: for an input, from the launching edge to the
pin, and for an output, from the pin to the capturing edge. Hold is checked with zero
delay outside the block each way. Every input is modelled as driven by
``sg13g2_buf_4`` and every output as loaded with 10 fF.

=================== ============================================== ============ ======== ========
interface           ports                                          clock        func     shift
=================== ============================================== ============ ======== ========
reference window    ``ref_valid``, ``ref_data`` in, ``ref_ready``  ``clk``      4.1 ns   18 ns
                    out
current pair        ``cur_valid``, ``cur_data`` in, ``cur_ready``  ``clk``      2.7 ns   18 ns
                    out
decision            ``dec_ready`` in, ``dec_valid``, ``dec_data``  ``clk``      3.0 ns   18 ns
                    out
register ring       ``ring_in``, ``ring_out``                      ``ring_clk`` 18 ns    18 ns
scan, chains 0-14   ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``clk``      3.4 ns   18 ns
                    ``[14]``
scan, chain 15      ``scan_in[15]``, ``scan_out[15]``              ``ring_clk`` 18 ns    18 ns
=================== ============================================== ============ ======== ========

In ``func`` the chains are idle, but their ports stay timed at the shift budget's share
of the period (18 of 40 ns). Every input is registered at once. ``dec_ready`` also steers
the decision register's hold and the next ``dec_valid``, and ``cur_valid`` and
``ref_valid`` their input's next ready, so their paths inside the block are logic as well
as a flop.

``rst_n`` and ``ring_rst_n`` have no budget against a clock. The block bounds only its own
wire from each pin to the reset synchroniser, at one core period.

In the sign-offs of R15 and R16 every input and every output meets its budget in both modes
at every corner, in A0 and in A1. The ``clk`` port registers lie within 0.117 ns of the
mean, against 0.5 ns allowed.


Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low,
may be asserted at any time and for any length, and are released inside the block
through its own two-stage synchroniser on the domain's clock, so the chip needs no
synchroniser of its own. The domain's clock must run for the release to take effect.
While a domain is in reset, no port of it accepts or offers a transfer (``ref_ready``,
``cur_ready`` and ``dec_valid`` low in a core reset, ``ring_out`` at 0x00 in a ring
reset).

When both are reset together, as at power-up, the core and the ring start from the same
reset values.

A core reset alone:

* drops the beats, searches and decision in flight, so a decision not yet accepted is
  lost;
* leaves the ring's registers and pending commands as they are;
* makes the ring send all its registers to the core again after the release, and they
  have landed within 12 ring cycles;
* leaves the block disarmed until a picture start. A start still pending at the release
  arms it within 20 ring cycles, but a start that had already been taken before the reset
  is not sent again, so software writes a new picture start after every core reset;
* restarts the picture number at 0. The fetch unit and the input buffer must restart at
  a picture boundary, because the block counts pairs from (0, 0).

A ring reset alone:

* returns the ring's registers, its committed geometry and its pending commands (picture
  start, status clear) to their reset values;
* leaves the core running the current picture with its own copy of the configuration and
  its armed state;
* never makes the core load the ring's reset values. A transfer that the reset catches is
  applied whole or not at all, and a transfer after the reset carries into the core only
  the values written since (lambda, bias, and the geometry with a commit). The core keeps
  each of the others, so software must write the registers again before the core and the
  ring agree.

The cases with their exact timing are in :doc:`specification`, section Resets, and
:doc:`interface`, section Reset.


Scan and test mode
------------------

================ ========== ============ ============================================
mode             scan_en    test_mode    clocks
================ ========== ============ ============================================
func             0          0            ``clk`` 7.52 ns, ``ring_clk`` 40 ns
shift            1          1            ``clk`` 40 ns, ``ring_clk`` 40 ns
================ ========== ============ ============================================

Every flop is an ``sg13g2_sdfrbpq_1`` in one of 16 chains, ``scan_in[i]`` to
``scan_out[i]``. The chains do not invert. Every chain stays on one clock, so none needs
a lockup latch. In shift, ``scan_en`` holds every clock gate open, and
``test_mode`` takes both resets straight from their pins past the synchronisers, so the
tester holds ``rst_n`` and ``ring_rst_n`` high while it shifts.

====== ============ ============================
chain  clock        flops (run R16)
====== ============ ============================
0-13   ``clk``      348 each
14     ``clk``      349
15     ``ring_clk`` 151
====== ============ ============================

The chains are stitched by location, so their order changes with every placement and is
read from the stitch report of the delivered build. R16's final netlist was flushed
through all 5,372 flops with both resets high and both clocks pulsed together (``make
project-checks``, 1,252 bits compared at the scan outputs). The block defines no capture mode and ships no test patterns.


Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDD!``, ``VDDARRAY!`` and
``VSS!`` are joined to them inside. The supply pins are 24 TopMetal1 straps, 2.2 um wide,
running north and south over the whole core height, as a VSS and VDD pair every
100.8 um:

======= ========================================== =============================
net     strap centres (um)                         extent (um)
======= ========================================== =============================
``VSS`` x = 55.20 + 100.8 k, k = 0 to 11           y 3.15 to 1,584.04 or 1,584.45
``VDD`` x = 61.76 + 100.8 k, k = 0 to 11           y 3.56 to 1,584.04
======= ========================================== =============================

TopMetal2 is left to the chip, and the block draws nothing on it. The chip feeds the block
by TopVia2 wherever its own TopMetal2 straps cross the block's straps of the same net.

Feed points
~~~~~~~~~~~

Sign-off measures the static drop from the feed points listed under ``[power]`` in
``signoff/mbaff.toml``. We place them where a usual chip grid would cross the block:

* horizontal TopMetal2 pairs, VDD below VSS, each strap 10 um wide with 5 um between them
  (the kit's spacing for TopMetal2 wider than 5 um);
* one pair every 200 um.

A chip's TopMetal2 grid carries the whole die's current to its pads, so it is wide and
coarse. Straps of about 10 um at a pitch between 100 and 200 um give a tenth of TopMetal2
or more to the supply and leave the rest for the chip's long wires over the blocks and for
fill. We take the coarse end of that range. A longer pitch makes each TopMetal1 strap
carry its current further to the nearest feed, so the figure also covers a finer chip
grid. The chip's grid is not aligned to the block, so the pairs are centred on the block
(pair centres at y = 793.80 + 200 k um). Each net then has one strap end about 183 um from
its nearest feed. The pair just beyond the north edge still overlaps the ends of the VDD
straps, and the pair just beyond the south edge those of the VSS straps, each by more
than one TopVia2 with its enclosures, so those overlaps are fed too.

Each crossing is one feed point, 96 for each net: VDD at y = 186.30 + 200 k (k = 0 to 6)
and 1,582.67 um, VSS at y = 4.73 and 201.30 + 200 k (k = 0 to 6) um, on every strap of
the net. ``scripts/feed_points.tcl`` computes them from the straps in the database and
prints the ``[power]`` table. Its pitch and widths are set at the top of the script, so a
chip team with another grid can regenerate the table and run the ``power`` and ``ir``
checks again.

Measured drop
~~~~~~~~~~~~~

The sign-offs of R6 and R16 (``signoff run signoff/mbaff.toml``) measure the drop from the
96 feed points, at the workload's 110.6 mW and 107.4 mW (typical corner, ``clk`` at
7.52 ns). The power is sign-off's estimate from the workload's activity, so the drop is
an estimate too. The whole-strap row is R3's own sign-off, at its 104.4 mW, since later
runs feed the block at the feed points only:

=========================================== ===================== =====================
sources                                     VDD                   VSS
=========================================== ===================== =====================
whole TopMetal1 straps (run R3)             0.270% (3.23 mV)      0.263% (3.15 mV)
96 feed points, 200 um TopMetal2 (run R6)   0.248% (2.97 mV)      0.265% (3.18 mV)
96 feed points, 200 um TopMetal2 (R16)      0.165% (1.98 mV)      0.226% (2.72 mV)
=========================================== ===================== =====================

Release 1.1 draws 84.68 mW on the same workload (run R26; A1 84.69 mW), and its drop is
0.141% on the worse rail (VSS; VDD 0.126%), on both revisions.
Release 1.2 draws 84.55 mW (run R30, A0 and A1), and its drop is 0.152% on the worse rail
(VSS, 1.82 mV; VDD 0.146%, 1.75 mV), on both revisions.

The limit is 3% on each rail. R15 and A1's sign-off read the same drop as R16. In R16
the worst instances are ``fanout23028`` at (433.4, 476.1) um for VDD, between two VDD
straps, and ``hold23308`` at (878.6, 517.7) um for VSS. On R3's
layout the feed points added only 0.14 mV on VDD and 0.21 mV on VSS to the whole-strap
drop, so the drop is set by the Metal1 rails.

The chip's own drop, from its pads to the feed points, adds to the block's. The block's
share is 0.3% of the 3% (0.23% measured in R16), which leaves 2.7% to the chip for its
grid and package.

Sign-off does not judge current density, so the largest currents were read from R16's
current files and compared with the technology LEF's DC limits:

================================ ============ ==============================
element                          current      limit
================================ ============ ==============================
Metal1 rail, 0.44 um             0.101 mA     0.44 mA (1 mA per um)
TopMetal1 strap at a feed        0.856 mA     33 mA (15 mA per um, 2.2 um)
Metal1 to Metal4 via stack       0.105 mA     0.4 mA for one cut of each via
Metal5 to TopMetal1 via stack    0.224 mA     1.4 mA for one TopVia1 cut
================================ ============ ==============================

Each via figure is the current of a whole stack, so every via is under the limit of a
single cut.


Keep-outs and routing over the block
-------------------------------------

* Metal1 to Metal5 are the block's own routing layers and TopMetal1 its supply layer. The
  chip should route nothing on them over the outline. The abstract's obstructions follow
  the drawn metal, merged over ten pitches, so a router finds gaps in them. A full
  routing blockage on Metal1 to Metal5 over the outline closes them.
* The abstract obstructs TopMetal1 only at the strap pairs.
* TopMetal2 over the block is the chip's, with the supply crossings assumed above.
* Rows start 4.8 um inside the east and west edges and 3.78 um inside the north and south
  edges. The block has no supply ring.
* The block holds filler cells but no metal fill, and the kit's density rules were not
  run on it. The chip's fill and density check must cover the outline.


Respin A1
---------

A1 is a metal-only respin of A0. Every layer below Metal1, contacts included, and every
cell's placement and size stay as in A0, and the changes use spare cells already placed
(28 gates for change 2 and 35 for change 1). The outline, the pins, the supply straps and
the clock tree do not change, so the chip's floorplan, power connection and port budgets
stay valid, and A1's views replace A0's one for one. The XOR of A1's GDS against A0's
(R15 and R16) finds no difference below Metal1, and the changed masks are:

========== ===================================================
mask       reason
========== ===================================================
Metal1     Via1 pads that reach past a pin's metal; no wire
Via1       every pin that joins or leaves a net is on Metal1
Metal2     vertical repair layer, and branches taken out
Via2       between the two repair layers
Metal3     horizontal repair layer, and branches taken out
========== ===================================================

A1 gives SIGNOFF PASS to the same limits as A0 (runs R15 and R16): setup +0.131 ns, hold
+0.071 ns, no electrical miss, drop 0.165% and 0.226%, DRC and LVS clean, its netlist
proved equal to the patched RTL, and no cell added, moved or resized. Change 1 is
pending the customer's picture-quality approval. A1 with change 2 alone is built by ``make
signoff-a1 A1_CHANGES=change2``; its layout was built and signed off from R16's A0 in run
R16c2.
