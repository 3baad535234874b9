P1: unit fences
===============

Each engine was fenced to its band (west of a line 100.8 um past the stack) and each
channel's logic to its channel, with a mouth 60 um into the east column. Synthesis now maps
each unit on its own, so that every cell keeps its unit's name for the fences; the RTL had
also grown (the selection and decision units were finished), so this run compares
floorplans, not logic.

=================== ========== ==========
figure              P0         P1
=================== ========== ==========
worst setup slack   +0.465 ns  -0.067 ns
total negative      0          -0.083 ns
overflow Metal2     947        1,948
overflow Metal3     392        2,638
overflow Metal4     2,402      4,476
overflow Metal5     176        1,023
overflow total      3,917      10,085
=================== ========== ==========

The overflow doubled. Counted by region, 4,499 of it was vertical over the strips. The
nets named in those places were mostly ``frame_word`` and ``field_word`` (2,550 and 2,585
entries), the outputs of the transport registers, and ``cur_write_data``. An odb query
found the transport registers spread from x = 83 um to 875 um along each channel (median
500 um), under the engines' broadcast registers, so their nets climbed straight over the
strips to the bands. The reference port registers (``u_ref_in.data_q``) sat at a median
x of 843 um, drawn east by their loads, not in the west channel.

Fix for the next run: a fence for each channel pair's transport registers at its east end,
so their nets leave the channel once and run up or down the east column (P2).
