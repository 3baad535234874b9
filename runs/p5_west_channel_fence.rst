P5: port logic fenced into a wider west channel (failed)
========================================================

In P3 the reference input logic (``u_ref_in``, 18,800 um2, and ``u_cur_in``, 5,600 um2)
lay spread over the whole stack and the east column (``u_ref_in`` cells from x = 19 um to
1,119 um, median 487 um), so the write buses reached the channels from their middles. This
run fenced both units into the west channel, widened from 50.4 um to 76.32 um (159 sites)
to hold them at about 50%, and let the port buffers on the die edge join that fence before
legalization. The rest is as in P3.

=================== ========== ==========
figure              P3         P5
=================== ========== ==========
worst setup slack   -0.174 ns  +0.023 ns
total negative      -0.387 ns  0
west channel        52.5%      48.9%
overflow Metal2     750        1,655
overflow Metal3     569        1,401
overflow Metal4     1,228      2,965
overflow Metal5     156        603
overflow total      2,703      6,624
=================== ========== ==========

::

    Total          1147441        662690           57.75%            11 / 15 / 6624

Placement timing improved, but the overflow more than doubled, 4,093 of it vertical over
the strips. The nets named most often were ``ref_write_data`` (1,301 entries, against 122
in P3), ``field_word``, ``field_sad`` and ``u_ref_in.data_q``. With all of the input logic
at the west edge, every reference write net runs from the west channel along the whole
length of its channel to pins spread over 784 um, on top of the 128 read bits that run the
other way. The channels' horizontal tracks, not the place of the logic, are the limit.

The flow stays as in P3. What remains is to take wires out of the channels: the read
data's return to the east end can use the Metal5 tracks over the strips, which the plan
keeps for wires that run from one end of a strip to the other, and the write data can be
registered once per channel near the pins it serves. Neither is done yet.
