P6 to P10: write path in the channels, repair buffers by their neighbours (failed)
==================================================================================

These runs took P3's congestion apart and tried to take wires out of the channels. All
were run from the synthesized netlist of commit 2340a4e with copies of the flow whose
settings are given below, and all were judged at the global-route estimate. None beat
P3, and the flow stays as in P3.

Diagnosis of P3
---------------

Of P3's overflow, 1,899 tracks lie in global-route cells of zero capacity over the strips.
The strips block Metal1 to Metal4 (Metal2 and Metal4 by obstructions and the SRAM's own
supply stripes), so a cell there has no vertical track at all. The nets that crossed the
bottom strip (about 90 of them) and the back-to-back strips of pairs 1 and 0 (about 45)
were of three kinds:

* Placement repair buffers on the field engine's ``current`` nets, legalized into the west
  channel because their fence's rows were the far side of a strip. These nets carry
  0.57 pF and hold the -4.82 ns of P3's global-route timing.
* The current-pair data register (``u_cur_in.write_data``) and part of the reference port
  register (``u_ref_in.data_q``), placed in the east column, so that the port's nets cross
  the stack and the write data runs back west along the channels.
* Swap-multiplexer outputs in channel 3 that the router sent over the strip on Metal5 to
  relieve the channel, paying one zero-capacity vertical step at each end.

The global placer pushes every cell without a fence out of the channel fences, so a write
driver whose sinks lie in a channel lands at the nearer end of the stack, often the east
one.

Changes tried
-------------

P6
  The west channel widened to 76.32 um and fenced for ``u_ref_in`` and ``u_cur_in``; the
  reference word selects and the current data register, whose outputs reach one channel's
  banks only, fenced into that channel; a flow buffer whose neighbours lie in one fence
  joins it; Metal4 and Metal5 kept 0.15 of their tracks in reserve instead of 0.3, Metal2
  0.5. The timing-driven global placer stopped on the word selects' net (RSZ-2008), so
  nets of over 100 sinks were held during global placement instead of over 400.
P7
  P6, with the timing repair run again after legalization.
P8
  P7, with only the cells that the repair changed legalized after it.
P9
  Write selects fenced in a 34.56 um box at each reference channel's west end, west
  channel as in P6, Metal2 reserve back to 0.3.
P10
  P3's floorplan with P8's placement stage, the buffer rule and the Metal4 and Metal5
  reserve of 0.15.

Figures
-------

=================== ========== ========== ========== ========== ========== ==========
figure              P3         P6         P7         P8         P9         P10
=================== ========== ========== ========== ========== ========== ==========
worst setup slack   -0.174 ns  -0.640 ns  -0.447 ns  -0.278 ns  n/a        -0.001 ns
total negative      -0.387 ns  -1.711 ns  -0.472 ns  -0.359 ns  n/a        -0.001 ns
placed HPWL         3.06 m     3.81 m     3.87 m     3.83 m     n/a        3.35 m
routed wirelength   4.95 m     7.34 m     not run    not run    not run    6.27 m
overflow total      2,703      32,050     not run    not run    not run    13,357
=================== ========== ========== ========== ========== ========== ==========

P9 stopped in detailed placement::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [ERROR DPL-0036] Detailed placement failed.

P6's and P10's global routes::

    P6  Metal2  186529  152359  81.68%   1 /  8 /  6190
        Metal3  309772  272424  87.94%  12 /  2 / 12037
        Metal4  325275  157520  48.43%   2 / 13 /  8741
        Metal5  383104  177743  46.40%  12 /  1 /  5082
    P10 Metal2  263975  180040  68.20%   1 /  6 /  3317
        Metal3  308992  237719  76.93%   9 /  1 /  3275
        Metal4  324998  101059  31.10%   1 / 10 /  5340
        Metal5  381827  138145  36.18%   9 /  1 /  1425

The repair after legalization was needed because legalization moved cells that the global
placer had left outside their fence (frame engine cells beside the line memory) by up to
1,754 um. Locking the unchanged cells around the second legalization brought P8 inside the
placement target.

Both full changes raised the wirelength. Per driving unit, P8 against P3, the placed
wirelength grew by 279 mm on repair buffers, 167 mm on ``u_ref_in`` (each port register
bit now spans three channels to its word selects), 128 mm in the field engine and 92 mm in
the frame engine. P10, with P3's floorplan, still grew by 133 mm on repair buffers, 108 mm
in the field engine and 56 mm in the frame engine. What makes the engines' own nets
longer is not settled; the changes common to P6 and P10 are the buffer rule, the held
nets of 100 to 400 sinks in global placement and the placement stage.

The first full pass therefore runs on P3's flow. Taking the overflow to zero remains open.
