Unit interfaces
===============

These are the signals between the datapath (input, scheduler, channels, engines), the
selection and decision logic (cost, selection, predictor, decision) and the configuration
logic (ring node and crossings). All are on ``clk`` and active high unless stated. C is
``CANDIDATES``; a SAD bus holds candidate k in bits ``16k+15 : 16k``.

Core reset is ``core_rst_n`` (the output of the core reset synchroniser) and ring reset
``ring_rst_sync_n``.

Configuration to the datapath
-----------------------------

=================== ====== ================= =====================================================
signal              width  from              meaning
=================== ====== ================= =====================================================
cfg_lambda          8      u_config_sync     holding register: lambda
cfg_bias            16     u_config_sync     holding register: field bias, signed
cfg_width_m1        8      u_config_sync     holding register: width in pairs minus one
cfg_height_m1       6      u_config_sync     holding register: height in pair rows minus one
cfg_field_order     1      u_config_sync     holding register: field order
armed               1      u_config_sync     a picture start applied since the core reset is no
                                             longer pending in the ring
=================== ====== ================= =====================================================

Ring node to the crossings
--------------------------

These run between ``u_ring`` and ``u_config_sync`` on ``ring_clk`` and are cleared by the
ring reset. The registers are levels, and the commands are one-cycle pulses in the cycle of
the write's data byte. The geometry that the ring passes on is the committed one, while
reads of width, height and control return the written values.

=================== ====== ================= =====================================================
signal              width  from              meaning
=================== ====== ================= =====================================================
reg_lambda          8      u_ring            lambda register
reg_bias            16     u_ring            field bias, updated by the write of bias_high
commit_width_m1     8      u_ring            committed width in pairs minus one
commit_height_m1    6      u_ring            committed height in pair rows minus one
commit_field_order  1      u_ring            committed field order
reg_written         1      u_ring            write of lambda, bias_high, width, height, control
                                             or status_clear, which makes a transfer due
cmd_picture_start   1      u_ring            control written with bit 1 set
cmd_status_clear    6      u_ring            status_clear written, its bits 7:2
start_pending       1      u_config_sync     a start is pending or in the transfer in flight,
                                             read back as control bit 1
ring_status         8      u_config_sync     status register as read
=================== ====== ================= =====================================================

Pair start
----------

``search_start`` is a one-cycle pulse from ``u_scheduler`` in the cycle that issues search
cycle 0 at S0. The pair fields below are valid in that cycle and held until the next
pulse.

=================== ====== ===========================================================
signal              width  meaning
=================== ====== ===========================================================
search_start        1      first S0 cycle of a pair's search
pair_x              8      pair column
pair_y              6      pair row
pair_first          1      x = 0 and y = 0
pair_row_end        1      x = W-1 (the upper-right pair is outside the picture)
pair_last           1      x = W-1 and y = H-1
pair_field_order    1      active field order of the pair's picture
pair_picture        4      picture number modulo 16
=================== ====== ===========================================================

Groups
------

For each engine (prefix ``frame_`` or ``field_``), from the engine:

=================== ====== ===========================================================
signal              width  meaning
=================== ====== ===========================================================
\*_open             1      pulse at a group's first accumulation (S5)
\*_open_mb          1      0 top, 1 bottom macroblock of the opening group
\*_open_dy          4      dy of the opening group, signed
\*_open_ref         1      field engine: 0 same, 1 opposite parity; frame engine: 0
\*_close            1      pulse in the one cycle in which the accumulators' outputs hold
                           the group's final SADs
\*_close_mb         1      descriptors of the closing group, valid with the pulse
\*_close_dy         4
\*_close_ref        1
\*_sad              16*C   the closing group's SADs, valid with the pulse only
=================== ====== ===========================================================

``search_end`` pulses with the last close of a pair (the field engine's close in period 9,
step 3). The descriptors of every group follow the period table of the specification.

Decision to the scheduler
-------------------------

=================== ====== ===========================================================
signal              width  meaning
=================== ====== ===========================================================
dec_idle            1      from ``u_decision``, registered: no decision held and none in
                           progress. It falls in the cycle after ``search_start`` and
                           rises in the cycle after the decision is accepted
                           (``dec_valid`` and ``dec_ready``). High after a core reset.
=================== ====== ===========================================================

The scheduler starts a search only when ``armed``, ``dec_idle`` and both refills of the
next pair are complete.

Status events
-------------

=================== ====== ================= =============================================
signal              width  from              set
=================== ====== ================= =============================================
ev_input_starved    1      u_ref_in,         registered: in the cycle before, ref_ready was
                           u_cur_in (ORed)   high with ref_valid low, or cur_ready with
                                             cur_valid low
ev_output_stall     1      u_decision        dec_valid high and dec_ready low
ev_picture_done     1      u_decision        the decision of a picture's last pair was
                                             accepted
=================== ====== ================= =============================================

``u_config_sync`` also takes ``search_start`` to refresh the status snapshot.
