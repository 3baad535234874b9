Q7: why the post-route rounds miss their own estimates
======================================================

In R16 the post-route stage's rounds read -0.697, -0.283, -0.706 and +0.005 ns of setup
on their extraction, while each round's estimate after its repair read +0.107, +0.023 and
+0.106 ns. Q7 compared, on copies of R16's round databases and SPEFs, the worst 20 setup
paths after rounds 1 and 2 on two views of the same pins: the extraction, and the view
that the round's repair timed (the previous round's SPEF for unchanged nets, the
placement estimate times the round's calibration for changed ones). The rebuilt view
matches the round's own figure (round 2, path 1: +0.038 against +0.023 reported).

Cause
-----

.. list-table::
   :header-rows: 1
   :widths: 40 25 25

   * - worst 20 paths
     - round 1
     - round 2
   * - worst path, estimate to extraction (ns)
     - +0.290 to -0.283
     - +0.038 to -0.706
   * - nets that the round changed
     - 31 nets, +2.14 ns
     - 20 nets, +0.70 ns
   * - nets that the round made
     - 7 nets, +0.18 ns
     - 2 nets, +0.09 ns
   * - nets left alone
     - 229 nets, +1.05 ns, mostly input slew
     - 49 nets, +0.11 ns

The calibration is the mean over all nets, 1.19 times the placement estimate. The nets
that a round routes again extract at 1.37 (round 1, 777 nets) and 1.47 times (round 2,
136 nets), and single critical nets run 1.6 to 4.6 times their half-perimeter, often
behind weak gates on 200 um or more:

.. code-block:: text

   round net         driver         C est -> ext (pF)  delay est -> ext (ns)  HPWL -> routed (um)
   1     _27692_     xor2_1         0.056 -> 0.089     0.717 -> 1.027         218 -> 409
   1     net19452    buf_8          0.079 -> 0.253     0.208 -> 0.378         238 -> 1104
   2     _42309_     nand3_1        0.069 -> 0.106     0.835 -> 1.230         264 -> 428

The nets that the round's own script adds (mouth and drive buffers, 67 in round 1) enter
the repair with no wire at all, because reading a SPEF, with ``-increment`` too, leaves
zero wire capacitance on every net that it does not hold. The clock was not changed in
either round, and the hold buffers are inside the round's figure.

Attempt
-------

A fix scaled the next round's estimate by the ratio measured on the nets that the last
round rerouted (never under the all-net ratio, round 1 at 1.15 times it) and wrote
placement estimates for the script's new and moved nets into a copy of the extraction.
On R16's databases round 1 then read +0.101 ns estimated and -0.396 ns extracted, worse
than R16's -0.283 ns, because the stronger scaling added 153 buffers instead of 104 and
rerouted more nets. The attempt did not land, and the rounds still rest on the best of
four. Re-timing the changed nets on the round's global route before the detailed route,
or rerouting fewer nets a round, is the next step.
