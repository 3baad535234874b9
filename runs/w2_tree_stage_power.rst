R17 and W2: the new tree and clock gates at the tree stage
==========================================================

R17 was ``make signoff`` on a clean checkout of ed192dc, the first commit with the new
clock tree (runs T20, T21) and the ten new clock gates. It was stopped in the routing
stage, because its tree stage ended the trim on the global route at 0.438 ns of ``clk``
skew and left channel 3's banks a lead of 0.272 ns at the fast corner on placement
estimates, against 0.35 ns. W2 is ``make power-breakdown STAGE=4_cts`` on a copy of R17's
tree-stage database. W1 gives release 1.0's tree stage on the same script.

Power at the tree stage
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - group, typical corner, placement estimates (mW)
     - W1 (R16)
     - W2 (R17)
     - change
   * - ``clk`` tree buffers and delay cells
     - 23.74 (1,820 cells)
     - 8.69 (1,298 cells)
     - -15.05
   * - clock gates
     - 0.05 (9)
     - 0.06 (19)
     - +0.01
   * - flops on ``clk``, gated
     - 21.12 (3,088)
     - 22.29 (4,317)
     - +1.17
   * - flops on ``clk``, ungated
     - 12.82 (2,133)
     - 5.06 (912)
     - -7.76
   * - ``ring_clk`` tree and flops
     - 0.38
     - 0.39
     - 0
   * - banks
     - 25.99
     - 25.99
     - 0
   * - other logic
     - 20.70
     - 19.66
     - -1.04
   * - total
     - 104.81
     - 82.15
     - -22.66

The gated fraction of the flops went from 57.5% to 80.2%. W1 put the final figure 3.16 mW
over the tree stage's, which makes about 85 mW at sign-off.

The gates follow W1's lines for the units that load once a group or once a pair but were
clocked in every cycle:

.. code-block:: text

   W1 flops by unit         cells  gated  internal switching  total (mW)
   u_field_cost               331      0      1.88      0.01     1.90
   u_field_select             355      0      2.21      0.18     2.39
   u_frame_cost               177      0      1.03      0.02     1.05
   u_frame_select             350      0      2.13      0.17     2.30
   u_decision                 138      0      0.69      0.00     0.69
   u_scheduler                 73      0      0.40      0.03     0.42

   W2 flops by unit
   u_field_cost               331    288      0.50      0.01     0.52
   u_field_select             358    352      0.43      0.01     0.44
   u_frame_cost               177    144      0.42      0.02     0.44
   u_frame_select             353    347      0.39      0.01     0.39
   u_decision                 139     55      0.44      0.00     0.44
   u_scheduler                 74     22      0.28      0.03     0.31

Those six units' flops went from 8.75 to 2.54 mW. The clock tree's cells by type:

.. code-block:: text

   W2 clk tree by cell type  cells  internal switching  total (mW)
   sg13g2_buf_2                881      1.35      2.79     4.14
   sg13g2_buf_4                224      0.65      1.51     2.15
   sg13g2_buf_8                 47      0.34      0.61     0.95
   sg13g2_buf_16                30      0.56      0.54     1.09
   delay cells                 116      0.29      0.07     0.36

The banks are unchanged. Counted on the workload, each reference and current bank takes
288 frame reads and 320 field reads a pair and every one is used, since the scheduler
reads no bank in the frame engine's two idle slots; the plan's bank lever had nothing to
remove. The line memory draws almost nothing.

Fix that followed
-----------------

T22 ran the tree stage of 3a46e0d on R17's stitched database: every branch of at most 64
flops is matched as a root, the trim stops at 0.30 ns, and the SRAM branches are set again
to 1.0 ns on the global route.

.. code-block:: text

   T22 global route round 4  clk skew  0.284 ns  roots padded 25  root buffers made smaller 22
   T22 sram branch channel_3    lead  1.277 ns  delay cells 1
   T22 global route final  clk skew  0.284 ns

On placement estimates T22's least SRAM lead was 0.386 ns at the fast corner, and its
clock cells drew 10.30 mW on the flow's own report of the clock cells (R16's tree stage
25.08 mW on the same script).
