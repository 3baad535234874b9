T20 and T21: an eight-way tree built from the sinks
===================================================

Both ran the tree stage (``flow/cts.tcl``) on R16's stitched database, with release 1.0's
RTL. T20 replaces the tool's trees below 150-flop roots with a tree of our own for each
zone and each clock gate. T21 adds the gate's move to the top of its tree and matches each
branch below a tree's top on its own. Clock power here is the flow's power report on the
clock cells of the tree stage's database, with placement estimates and the clock's own
activity. R16's tree stage read 25.08 mW on the same script.

Cause
-----

W1 showed 1,601 ``buf_8`` in the clock tree drawing 22.35 mW. Below each root the tool's
leaves hold four flops (diameter 60 um), each driven by a ``buf_8``, and up to three more
``buf_8`` stages join them. A walk of R16's tree on one root:

.. code-block:: text

   == clk_root_south_band_2_net
   1 sg13g2_buf_8 loads=4 flops=0 x1
   2 sg13g2_buf_8 loads=8 flops=0 x4
   3 sg13g2_buf_8 loads=4 flops=4 x31

Fix
---

Each zone's flops, and each gate's, are split by place into groups of eight of equal
count, level by level from the sinks up, so that every flop lies the same number of
stages below the top. Each buffer stands at its loads' centroid and takes the smallest
size whose pin load and wire estimate stay under a share of about 100 ps of slew at the
typical corner, so that most leaves are ``buf_2``. The taps, the trunk, the zone
matching and the SRAM branches stay as they were.

Result
------

In T20 the north band's ungated tree spread 0.33 ns inside its own top net, where one
``buf_16`` drives branches across the band, and the south band's engine gate, left at its
logic, reached its 840 flops 0.7 ns late through one long wire. T21 moves each gate to
the top of its own tree and matches every branch below a tree's top as a root.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - figure, tree stage
     - R16
     - T20
     - T21
   * - clock cells
     - 2,168
     - 960
     - 1,219
   * - clock cell power (mW)
     - 25.08
     - 10.21
     - 10.85
   * - clk mid-range after matching, slow (ns)
     - 3.44
     - 3.72
     - 3.17
   * - clk skew on the global route, slow (ns)
     - 0.378 (estimate)
     - 0.417
     - 0.199
   * - SRAM lead, slow, least (ns)
     - 0.974
     - 0.883
     - 1.410
   * - setup, slow (ns)
     - n/a
     - -0.040
     - -0.056
   * - hold, fast (ns)
     - n/a
     - -0.079
     - -0.061

T21's trim on the global route padded 223 roots over its six rounds and made the SRAM
leads 0.5 ns longer than needed, which every path into an SRAM loses from its setup
budget. The SRAM branches are therefore delayed again after the trim. That step and the
new RTL's clock gates were first run together in R17.
