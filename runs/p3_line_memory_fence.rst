P3: frame engine fence stepped round the line memory
====================================================

The frame engine's fence now stops short of the line memory and its pin side, and
placement repair works with a 10% slew and capacitance margin. The flow is that of commit
21ea1c1; ``make flow-ci`` on it took 3 min 48 s from a clean build, and a second run gave
the same figures.

=================== ========== ========== ==========
figure              P2         P3         target
=================== ========== ========== ==========
worst setup slack   -0.357 ns  -0.174 ns  >= -0.38 ns
total negative      -0.524 ns  -0.387 ns
failing endpoints   4          4
overflow Metal2     1,656      750
overflow Metal3     1,721      569
overflow Metal4     1,837      1,228
overflow Metal5     606        156
overflow total      5,820      2,703      0
=================== ========== ========== ==========

::

    Metal2          263975        151926           57.55%             0 /  3 / 750
    Metal3          308992        210928           68.26%             4 /  1 / 569
    Metal4          268867         67509           25.11%             0 /  3 / 1228
    Metal5          303195         95456           31.48%             5 /  0 / 156
    Total          1145029        525819           45.92%             9 /  7 / 2703

Overflowed global-route cells per region:

=============== ============ ============
region          horizontal   vertical
=============== ============ ============
west channel    18           34
east column     0            0
north band      0            0
south band      1            123
channel 0       19           0
channel 1       51           50
channel 2       74           17
channel 3       48           0
bank strips     512          1,756
=============== ============ ============

The north band is clean. What is left lies over the strips and in channels 1 to 3. The
nets named there are, in this order, the outputs of the channels' swap multiplexers into
the transport registers, resizer buffer nets on the reference write bus and the read
addresses, the capture registers' inputs, ``u_ref_in.data_q``, ``ref_write_data`` and
``cur_write_data``. A channel carries about 214 wires along its length at its east end
(128 read bits to the transport registers, 64 write bits, 12 read-address bits and the
controls), which at 60% of its Metal3 and Metal5 tracks needs 75 um, against the 60.48 um
(16 rows) the floorplan gives it. Nets that serve several channels (the reference write
bus and its buffer trees) also cross the strips.

Placement meets the stage's timing target. The worst paths are the frame engine's S4
stage (absolute difference and first adder level, about 24 logic levels). Setup on the
global route's parasitics reads -4.82 ns on the engines' ``current`` registers, whose nets
to the candidates' lanes route far longer than placement estimates; that is not diagnosed
yet.

Other figures of this run: 46,354 logic cells, 5,112 flops, spares 5.96% of the cell area
with every row position within 68.3 um of a group, utilization 0.560 at the floorplan and
58.8% after repair, SRAM read into the capture flop +1.54 ns, power 261 mW (vectorless
estimate at the typical corner).

Next: channels sized from that wire count (P4).
