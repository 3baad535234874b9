W1: power breakdown of release 1.0
==================================

``make power-breakdown`` (``scripts/power_breakdown.sh``) times a stage's own netlist on
the sustained workload. The netlist is simulated in Verilator with cell models made from
the typical Liberty, the bench must print ``BENCH PASS``, 24 decisions and
``FIGURE pair_cycles 708``, and the SAIF of that run annotates OpenSTA's power report at
the typical corner. W1 ran it on copies of R16's databases: the final one with its
typical SPEF, the tree stage's on placement estimates and the global route's on its own
estimates. 8 pins were left unannotated on every stage, all of them tie cell outputs.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - group (mW)
     - sign-off, R16
     - W1 final
     - W1 global route
     - W1 tree stage
   * - clock buffers and delay cells, both trees (1,889)
     - 24.3
     - 24.61
     - 25.27
     - 23.96
   * - flops (5,372)
     - 34.8
     - 34.34
     - 33.99
     - 34.10
   * - banks (8)
     - 26.2
     - 25.99
     - 25.99
     - 25.99
   * - other logic, clock gates and line memory
     - 22.2
     - 23.01
     - 22.35
     - 20.75
   * - total
     - 107.42
     - 107.97
     - 107.61
     - 104.81

The final figure lies 0.55 mW (0.5%) over sign-off's, almost all of it switching in the
logic and the clock tree. The cause was not found. The tree stage reads 3.16 mW under the
final figure, 1.49 mW of it in the top-level buffers that routing's repair adds later, so
92 mW at sign-off is about 89 mW at the tree stage.

Of the clock tree's 24.38 mW on ``clk``, 22.35 mW is in 1,601 ``buf_8``. The tool's trees
below the roots put four flops on most leaves, which doubles the leaf count, and every
stage below a root was a ``buf_8``. Of the 5,372 flops, 3,088 were behind a clock gate,
nearly all of them in the engines and the bank channels, which load in most cycles. The
2,133 ungated flops on ``clk`` drew 12.82 mW, of which 0.43 mW was switching.

.. code-block:: text

   flops on clk, gated                              3088     16.24      5.12     21.36
   flops on clk, ungated                            2133     12.39      0.43     12.82
   sg13g2_buf_8                                     1601     13.14      9.22     22.35

Unchecked
---------

The activity is zero-delay, so glitches are not counted. It covers the whole bench run,
reset and ring set-up included. The bad input (``make power-breakdown-bad``, two output
buffers swapped) was run on the tree stage's database only, where the script stopped with
``FAIL the workload bench did not pass on the netlist of 4_cts``.
