diff -ruN -x __pycache__ a0/doc/specification.rst c2/doc/specification.rst
--- a0/doc/specification.rst
+++ c2/doc/specification.rst
@@ -449,7 +449,7 @@
                                 together, reads 0; bits 7:3 read 0
 6   status       RO     0x00    bit 0: core alive; bit 1: armed; bit 2: picture done;
                                 bit 3: output stalled; bit 4: input starved;
-                                bits 7:5: reserved
+                                bit 5: search range edge; bits 7:6: reserved
 7   status_clear W1C    0x00    writing 1 to a bit clears status bit 2 to 7; reads 0
 === ============ ====== ======= ===========================================================
 
@@ -461,7 +461,8 @@
 Status bits 2 to 7 are sticky flags kept in the core: picture done is set when the
 decision of a picture's last pair is accepted; output stalled in any cycle with
 ``dec_valid`` high and ``dec_ready`` low; input starved in any cycle in which
-``ref_ready`` or ``cur_ready`` is high and its valid is low. Bits 5 to 7 are
+``ref_ready`` or ``cur_ready`` is high and its valid is low; search range edge once for
+each decision with a vector on an end of its range (:ref:`range-edge`). Bits 6 and 7 are
 complete sticky cells (flop, set, clear) whose set input is a kept tie low, reserved for a
 later stepping. Bit 1 (armed) comes from the core's snapshot; bit 0 is the ring's own
 synchronised copy of the core's alive level.
@@ -666,3 +667,44 @@
 capture flops therefore sit within about 30 um of the output pins, and the SRAM clock pin
 must not be reached later than those flops' clock pins. The address and enables come from
 flops in the channel and have about 5 ns to spare.
+
+
+Revision A1
+-----------
+
+A1 is a metal-only respin of A0. Its changes are built from the spare groups, and every
+layer below Metal1 stays as in A0. Each change stands alone, so A1 can be built without the
+tie-break. This section gives what A1 does differently, and the sections above stay true of
+A1 except where it says so.
+
+.. _range-edge:
+
+Search range edge flag
+~~~~~~~~~~~~~~~~~~~~~~
+
+Status bit 5, reserved in A0, is a sticky flag for the rate-control firmware. It is set
+when a decision enters the decision register with a vector of the chosen mode on an end of
+its search range. Only the two vectors in the decision word count, and a vector is on an end
+when either of its components is:
+
+============= ========== ============================ ================================
+component     mode       end (sets the flag)          one step inside (does not)
+============= ========== ============================ ================================
+dx            both       -C/2 and C/2-1 (-6 and +5)   -C/2+1 and C/2-2 (-5 and +4)
+dy            frame      -4 and +4 frame lines        -3 and +3
+dy            field      -2 and +2 field rows         -1 and +1
+============= ========== ============================ ================================
+
+The values in parentheses are those of the block's 12 candidates. The set comes once per
+decision, in the core cycle in which ``dec_valid`` rises with it, whether the decision is
+accepted at once or held. A decision that stays in the register, offered or already
+accepted, does not set the flag again, so a status clear in that time clears it and it
+stays clear until the next decision with a vector on an end. As for every sticky flag, a
+set in core cycle t shows from cycle t+1, and a clear that lands in the same cycle as a set
+leaves the flag set. For the same decision accepted in the cycle it is first offered,
+picture done (where the pair ends its picture) is set one cycle after the edge flag.
+
+Writing 1 to bit 5 of status_clear clears the flag. It reaches status through the
+snapshot, so it is seen after the next search start or the next applied transfer. A
+status_clear write with no bit set makes such a transfer.
+
diff -ruN -x __pycache__ a0/doc/units.rst c2/doc/units.rst
--- a0/doc/units.rst
+++ c2/doc/units.rst
@@ -119,6 +119,10 @@
 ev_output_stall     1      u_decision        dec_valid high and dec_ready low
 ev_picture_done     1      u_decision        the decision of a picture's last pair was
                                              accepted
+ev_vector_edge      1      u_decision        not registered: first cycle of a new decision
+                                             (``left_write``), with a vector of the
+                                             decision register's mode on an end of its
+                                             range
 =================== ====== ================= =============================================
 
 ``u_config_sync`` also takes ``search_start`` to refresh the status snapshot.
diff -ruN -x __pycache__ a0/doc/verification.rst c2/doc/verification.rst
--- a0/doc/verification.rst
+++ c2/doc/verification.rst
@@ -92,6 +92,9 @@
 0x03  core reset   pair index (31:0), reference beats of that pair accepted first (47:32);
                    the writes and pictures after it form the next session
 0x04  ring reset   pair index (31:0), reference beats of that pair accepted first (47:32)
+0x05  status       pair index (55:24), sequence (7:0): 1 check of the edge flag after the
+                   pair, 2 clear while the pair's decision is held, 3 a trial of the
+                   clear's sweep (:ref:`edge-flag-tests`); the model ignores it
 0x0F  end          number of expected decisions (31:0), ``CANDIDATES`` of the model (39:32)
 ===== ============ ===========================================================================
 
@@ -113,7 +116,8 @@
 The testbench drives and samples every port on the falling edge of its clock, so each
 handshake is decided by values that are stable at the rising edge. ``clk`` takes its
 period from ``+period_ns``, and ``ring_clk`` runs at 40 ns from an odd phase. The bench
-reads the two case files of its run and nothing else, and writes no file.
+reads the two case files of its run from ``tests/cases``, or from the folder that
+``+cases`` names, and nothing else, and writes no file.
 
 It checks in every run:
 
@@ -266,6 +270,59 @@
 marks a transfer due after its own reset.
 
 
+Revision A1
+-----------
+
+A1 is verified with the A0 testbench and model, patched by each change of A1 as the RTL
+is. ``make a1-cases`` applies the patches in ``build/a1`` and writes the case files of the
+patched model to ``build/a1/tests/cases``, and the A1 design file passes that folder to
+every run with ``+cases``. The sign-off bench takes at most twelve runs, so A1 keeps the
+twelve runs of A0 and puts the cases of each change in the run whose subject they share.
+In the sign-off bench check of ``signoff/mbaff_a1.toml`` the twelve runs take 8.0 s with
+the edge flag alone and 8.6 s with both changes.
+
+.. _edge-flag-tests:
+
+Search range edge flag
+~~~~~~~~~~~~~~~~~~~~~~
+
+``test=registers`` goes on after its A0 plan with 58 one-pair pictures at lambda 0, so
+that each vector is the one with the lowest SAD, and with a bias of 32767 or -32768 to
+force the mode. The model finds each picture by trying seeds from 1 upwards and checks the
+decision it gives. The testbench works out bit 5 from the decision words it is offered and
+the clears it writes.
+
+* Ends and one step inside, 32 pictures. In each mode, each of the four vector components
+  (top and bottom, x and y) at each end of its range with the other three off the ends
+  (dx -6 and +5, frame dy -4 and +4, field dy -2 and +2), and at one step inside each end
+  with none at an end (dx -5 and +4, frame dy -3 and +3, field dy -1 and +1). After each
+  decision has been accepted and before the next pair starts, a status_clear with no bit
+  set refreshes the snapshot and bit 5 is read. Then bit 5 is cleared on its own and read
+  as 0 while the decision is still in the decision register.
+* Clear while offered. A frame decision with dx -6 is held with ``dec_ready`` low, bit 5 is
+  cleared and read as 0, read as 0 again 1,000 cycles later, and still 0 after the
+  decision has been accepted. The next decision, with dx +5, sets it again.
+* Set and clear in the same cycle, 12 trials. In each, a spacer pair's decision is held and
+  let go one clk cycle later than in the trial before, while a clear of bits 5 and 2 is
+  written at one fixed phase of both clocks. The pair after the spacer is a frame decision
+  with dx -6 that ends its picture and is accepted at once, so picture done is set one
+  cycle after the edge flag. Read as (edge flag, picture done), the trials must give (0, 0)
+  while the clear lands after both sets, (0, 1) exactly once, and (1, 1) from the trial in
+  which the clear lands in the cycle of the edge flag's set. The run printed
+  ``00 00 00 00 00 01 11 11 11 11 11 11``.
+
+``test=workload`` reads bit 5 with the other status bits. It must be set once an edge
+decision has been accepted before the last accepted one, and may not be set before an
+edge decision has been offered. The A0 status sequences of ``test=registers`` leave bit 5
+out, because their pictures set it at times that they do not follow.
+
+The testbench was seen to fail on three changed copies of the patched RTL: the detector
+without ``left_write``, so that the set is a level while the decision stays in the register
+(from the first clear after a pair on), a clear that wins over a set of
+bit 5 alone (the sweep gave ``00 00 00 00 00 01 01 11 11 11 11 11``), and field dy ends at
+-4 and +4 (four checks after field pictures).
+
+
 Open points
 -----------
 
diff -ruN -x __pycache__ a0/model/make_cases.py c2/model/make_cases.py
--- a0/model/make_cases.py
+++ c2/model/make_cases.py
@@ -160,7 +160,7 @@
     return plan
 
 
-def registers():
+def registers(candidates):
     plan = setup(4, 0x0100, 3, 2, 0)
     plan.append(model.op_picture(0x7E61, 3, 2, 0))
     plan.append(model.op_write(REG_BIAS_LOW, 0x9C, 1))
@@ -170,7 +170,95 @@
     plan.append(model.op_write(REG_BIAS_HIGH, 0xFF, 6))
     plan += geometry(1, 1, 0, 10, start=True)
     plan.append(model.op_picture(0x7E63, 1, 1, 0))
-    return plan
+    return plan + range_edges(plan, 13, candidates)
+
+
+# SEARCH RANGE EDGES
+# One-pair pictures with lambda 0, so each vector is the lowest SAD's, and the bias forces
+# the mode. Each case puts one vector component of one mode at an end of its range with none
+# of the others there, or one step inside with none at an end.
+
+EDGE_SWEEP_TRIALS = 12
+COMPONENTS = ("top_x", "top_y", "bottom_x", "bottom_y")
+
+
+def edge_targets(candidates):
+    half = candidates // 2
+    targets = {}
+    for mode, y_end in (("frame", 4), ("field", 2)):
+        for component in COMPONENTS:
+            if component.endswith("x"):
+                ends, insides = (-half, half - 1), (1 - half, half - 2)
+            else:
+                ends, insides = (-y_end, y_end), (1 - y_end, y_end - 1)
+            for value in ends:
+                targets[(mode, component, value)] = "edge"
+            for value in insides:
+                targets[(mode, component, value)] = "inside"
+    return targets
+
+
+def edge_seeds(candidates):
+    """The first seed, counting from 1, that gives each case."""
+    targets = edge_targets(candidates)
+    found = {}
+    seed = 0
+    while len(found) < len(targets):
+        seed += 1
+        if seed > 0xFFFF:
+            raise ValueError("no seed for the range edge cases %s" % sorted(set(targets) - set(found)))
+        trace = []
+        model.decide_pair(model.Picture(seed, 1, 1), 0, 0, 0, 0, 0, 0, None, [None], candidates, trace)
+        best = trace[0]["best"]
+        for mode in ("frame", "field"):
+            top = best[mode + "_top"]
+            bottom = best[mode + "_bottom"]
+            values = dict(zip(COMPONENTS, (top[1], top[2], bottom[1], bottom[2])))
+            at_end = [name for name in COMPONENTS if targets.get((mode, name, values[name])) == "edge"]
+            for name in COMPONENTS:
+                kind = targets.get((mode, name, values[name]))
+                if (kind == "edge" and at_end == [name]) or (kind == "inside" and not at_end):
+                    found.setdefault((mode, name, values[name]), seed)
+    return found
+
+
+def range_edges(plan, first_pair, candidates):
+    seeds = edge_seeds(candidates)
+    targets = edge_targets(candidates)
+    cases = []
+    section = []
+    pair = first_pair
+    for mode, bias in (("frame", 0x7FFF), ("field", -0x8000)):
+        section += weights(0, bias, pair)
+        for key in sorted(key for key in seeds if key[0] == mode):
+            section += [model.op_picture(seeds[key], 1, 1, 0), model.op_status(pair, model.STATUS_CHECK)]
+            cases.append((pair, mode, targets[key] == "edge"))
+            pair += 1
+
+    # a frame edge decision cleared while held, then a new edge decision
+    held = seeds[("frame", "top_x", -(candidates // 2))]
+    following = seeds[("frame", "bottom_x", candidates // 2 - 1)]
+    section += weights(0, 0x7FFF, pair)
+    section += [model.op_picture(held, 1, 1, 0), model.op_status(pair, model.STATUS_HOLD)]
+    section += [model.op_picture(following, 1, 1, 0), model.op_status(pair + 1, model.STATUS_CHECK)]
+    cases += [(pair, "frame", True), (pair + 1, "frame", True)]
+    pair += 2
+
+    # a spacer and an edge decision for each trial of the clear's sweep
+    spacer = seeds[("frame", "top_y", 3)]
+    for _ in range(EDGE_SWEEP_TRIALS):
+        section += [model.op_picture(spacer, 1, 1, 0), model.op_picture(held, 1, 1, 0),
+                    model.op_status(pair + 1, model.STATUS_SWEEP)]
+        cases += [(pair, "frame", False), (pair + 1, "frame", True)]
+        pair += 2
+
+    # every case decided as intended
+    words = model.run_plan(plan + section + [model.op_end()], candidates)
+    for pair, mode, edge in cases:
+        word = words[pair]
+        if (word & 1) != (mode == "field") or model.on_range_edge(word, candidates) != edge:
+            raise ValueError("range edge case at pair %d: decision %016x" % (pair, word))
+    return section
 
 
 def widths():
@@ -215,6 +303,8 @@
     return plan
 
 
+CANDIDATES = 12
+
 RUNS = {
     "workload": workload,
     "random_1": lambda: random_run(1),
@@ -223,7 +313,7 @@
     "backpressure": backpressure,
     "core_reset": core_reset,
     "ring_reset": ring_reset,
-    "registers": registers,
+    "registers": lambda: registers(CANDIDATES),
     "widths": widths,
     "extremes": extremes,
     "reset_timing": reset_timing,
@@ -243,6 +333,8 @@
     parser.add_argument("directory", nargs="?", default="tests/cases")
     parser.add_argument("--candidates", type=int, default=12, choices=(12, 14, 16))
     options = parser.parse_args(arguments[1:])
+    global CANDIDATES
+    CANDIDATES = options.candidates
     directory = options.directory
     os.makedirs(directory, exist_ok=True)
     for name, build in RUNS.items():
diff -ruN -x __pycache__ a0/model/mbaff_model.py c2/model/mbaff_model.py
--- a0/model/mbaff_model.py
+++ c2/model/mbaff_model.py
@@ -244,6 +244,22 @@
         return best
 
 
+def on_range_edge(word, candidates=12):
+    """Status bit 5: a vector of the chosen mode lies at an end of its search range."""
+    field = word & 1
+    dy_end = 2 if field else 4
+    for shift_x, shift_y in ((4, 11), (17, 24)):
+        dx = signed_value((word >> shift_x) & 0x7F, 7) // 4
+        dy = signed_value((word >> shift_y) & 0x3F, 6) // 4
+        if dx in (-(candidates // 2), candidates // 2 - 1) or abs(dy) == dy_end:
+            return True
+    return False
+
+
+def signed_value(value, width):
+    return value - (1 << width) if value >> (width - 1) else value
+
+
 def saturate16(value):
     return max(-32768, min(32767, value))
 
@@ -330,6 +346,7 @@
 OP_WRITE = 0x02
 OP_CORE_RESET = 0x03
 OP_RING_RESET = 0x04
+OP_STATUS = 0x05
 OP_END = 0x0F
 BEFORE_ARMING = 0xFFFFFFFF
 
@@ -342,6 +359,10 @@
 REG_STATUS = 6
 REG_STATUS_CLEAR = 7
 
+STATUS_CHECK = 1
+STATUS_HOLD = 2
+STATUS_SWEEP = 3
+
 RESET_VALUES = {"lambda": 0x04, "bias_low": 0x00, "bias": 0x0000, "width": 0x77,
                 "height": 0x21, "field_order": 0}
 
@@ -362,6 +383,10 @@
     return (OP_RING_RESET << 56) | (beats << 32) | pair
 
 
+def op_status(pair, kind):
+    return (OP_STATUS << 56) | (pair << 24) | kind
+
+
 def op_end():
     return OP_END << 56
 
@@ -377,6 +402,8 @@
         return ("core_reset", word & 0xFFFFFFFF, (word >> 32) & 0xFFFF)
     if opcode == OP_RING_RESET:
         return ("ring_reset", word & 0xFFFFFFFF, (word >> 32) & 0xFFFF)
+    if opcode == OP_STATUS:
+        return ("status", (word >> 24) & 0xFFFFFFFF, word & 0xFF)
     if opcode == OP_END:
         return ("end",)
     raise ValueError("unknown plan word %016x" % word)
@@ -592,6 +619,15 @@
     word = decision_word(1, (-8, -2, 1), (7, 2, 0), 1, 1, -40000, 255, 63, 17)
     expect("word", "%016x" % word, "1fffe0000839c609")
 
+    # search range edges at 12 candidates
+    def edge(field, top, bottom):
+        return on_range_edge(decision_word(field, top + (0,), bottom + (0,), 0, 0, 0, 1, 1, 0))
+    expect("edges", [edge(0, (-6, 0), (0, 0)), edge(0, (0, 0), (5, 0)), edge(0, (0, -4), (0, 0)),
+                     edge(0, (0, 0), (0, 4)), edge(1, (0, 2), (0, 0)), edge(1, (0, 0), (0, -2))],
+           [True] * 6)
+    expect("inside", [edge(0, (-5, 3), (4, -3)), edge(1, (-5, 1), (4, -1)), edge(0, (0, 2), (0, -2))],
+           [False] * 3)
+
     # geometry only through a commit, lambda at once
     config = Configuration()
     config.write(REG_WIDTH, 44)
diff -ruN -x __pycache__ a0/rtl/mbaff.sv c2/rtl/mbaff.sv
--- a0/rtl/mbaff.sv
+++ c2/rtl/mbaff.sv
@@ -96,6 +96,7 @@
   logic        ev_input_starved;
   logic        ev_output_stall;
   logic        ev_picture_done;
+  logic        ev_vector_edge;
 
   mbaff_ring u_ring (
     .ring_clk           (ring_clk),
@@ -133,6 +134,7 @@
     .ev_picture_done    (ev_picture_done),
     .ev_output_stall    (ev_output_stall),
     .ev_input_starved   (ev_input_starved),
+    .ev_vector_edge     (ev_vector_edge),
     .cfg_lambda         (cfg_lambda),
     .cfg_bias           (cfg_bias),
     .cfg_width_m1       (cfg_width_m1),
@@ -539,7 +541,7 @@
   );
 
   // DECISION
-  mbaff_decision u_decision (
+  mbaff_decision #(.CANDIDATES(C)) u_decision (
     .clk               (clk),
     .core_rst_n        (core_rst_n),
     .cfg_bias          (cfg_bias),
@@ -571,6 +573,7 @@
     .dec_idle          (dec_idle),
     .ev_output_stall   (ev_output_stall),
     .ev_picture_done   (ev_picture_done),
+    .ev_vector_edge    (ev_vector_edge),
     .row_start         (row_start),
     .left_mode         (left_mode),
     .left_top_x        (left_top_x),
diff -ruN -x __pycache__ a0/rtl/mbaff_config_sync.sv c2/rtl/mbaff_config_sync.sv
--- a0/rtl/mbaff_config_sync.sv
+++ c2/rtl/mbaff_config_sync.sv
@@ -18,6 +18,7 @@
   input  logic        ev_picture_done,
   input  logic        ev_output_stall,
   input  logic        ev_input_starved,
+  input  logic        ev_vector_edge,
   output logic [7:0]  cfg_lambda,
   output logic [15:0] cfg_bias,
   output logic [7:0]  cfg_width_m1,
@@ -75,7 +76,7 @@
   logic        status_ack_core;
   logic [5:0]  flags;              // status bits 7:2
   logic [5:0]  flag_set;
-  logic [2:0]  reserved_set;
+  logic [1:0]  reserved_set;
   logic        status_due;
   logic        status_launch;
   logic        status_request;
@@ -309,13 +310,12 @@
   end
 
   // STICKY FLAGS
-  // Status bits 7:5 are set from kept ties, left for a later stepping to
+  // Status bits 7:6 are set from kept ties, left for a later stepping to
   // rewire in metal.
-  (* keep *) sg13g2_tielo u_reserved_tie_5 (.L_LO(reserved_set[0]));
-  (* keep *) sg13g2_tielo u_reserved_tie_6 (.L_LO(reserved_set[1]));
-  (* keep *) sg13g2_tielo u_reserved_tie_7 (.L_LO(reserved_set[2]));
+  (* keep *) sg13g2_tielo u_reserved_tie_6 (.L_LO(reserved_set[0]));
+  (* keep *) sg13g2_tielo u_reserved_tie_7 (.L_LO(reserved_set[1]));
 
-  assign flag_set = {reserved_set, ev_input_starved, ev_output_stall, ev_picture_done};
+  assign flag_set = {reserved_set, ev_vector_edge, ev_input_starved, ev_output_stall, ev_picture_done};
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
diff -ruN -x __pycache__ a0/rtl/mbaff_decision.sv c2/rtl/mbaff_decision.sv
--- a0/rtl/mbaff_decision.sv
+++ c2/rtl/mbaff_decision.sv
@@ -1,5 +1,7 @@
 // Frame or field decision of a pair from the hypothesis bests, and the decision port.
-module mbaff_decision (
+module mbaff_decision #(
+  parameter int CANDIDATES = 16
+) (
   input  logic        clk,
   input  logic        core_rst_n,
   input  logic [15:0] cfg_bias,
@@ -31,6 +33,7 @@
   output logic        dec_idle,
   output logic        ev_output_stall,
   output logic        ev_picture_done,
+  output logic        ev_vector_edge,
   output logic        row_start,
   output logic        left_mode,
   output logic [6:0]  left_top_x,
@@ -78,6 +81,22 @@
 
   logic [3:0]  end_age;          // cycles since search_end until the load, for the latency check
 
+  localparam logic [3:0] DX_FIRST = 4'(-(CANDIDATES / 2));
+  localparam logic [3:0] DX_LAST  = 4'(CANDIDATES / 2 - 1);
+
+  // A vector of the chosen mode at an end of its search range
+  function automatic logic range_edge(input logic [3:0] dx, input logic [3:0] dy, input logic field);
+    logic x_edge;
+    logic y_edge;
+    x_edge = dx == DX_FIRST || dx == DX_LAST;
+    if (field) begin
+      y_edge = dy == 4'b0010 || dy == 4'b1110;
+    end else begin
+      y_edge = dy == 4'b0100 || dy == 4'b1100;
+    end
+    range_edge = x_edge || y_edge;
+  endfunction
+
   // PAIR START
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
@@ -207,6 +226,13 @@
   assign left_bottom_y   = dec_bottom_y;
   assign left_bottom_ref = dec_mode && !(dec_bottom_parity ^ pair_field_order);
 
+  // SEARCH RANGE EDGE
+  // The detector reads the decision register and is gated by left_write, which is high only
+  // in the first cycle of each new decision. A decision that stays in the register therefore
+  // sets the flag once, and a later status clear is not overridden by it.
+  assign ev_vector_edge = left_write && (range_edge(dec_top_x[5:2], dec_top_y[5:2], dec_mode)
+                                      || range_edge(dec_bottom_x[5:2], dec_bottom_y[5:2], dec_mode));
+
   // CHECKS
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
diff -ruN -x __pycache__ a0/tb/mbaff_tb.sv c2/tb/mbaff_tb.sv
--- a0/tb/mbaff_tb.sv
+++ c2/tb/mbaff_tb.sv
@@ -7,11 +7,12 @@
   localparam logic [7:0] OP_WRITE = 8'h02;
   localparam logic [7:0] OP_CORE_RESET = 8'h03;
   localparam logic [7:0] OP_RING_RESET = 8'h04;
+  localparam logic [7:0] OP_STATUS = 8'h05;
   localparam logic [7:0] OP_END = 8'h0F;
   localparam int BEFORE_ARMING = -1;
   localparam int PLAN_SIZE = 512;
   localparam int DECISION_SIZE = 1024;
-  localparam int PICTURE_SLOTS = 32;
+  localparam int PICTURE_SLOTS = 96;
   localparam logic [63:0] UNWRITTEN = 64'hFFFF_FFFF_FFFF_FFFF;
 
   // REGISTER RING
@@ -26,6 +27,11 @@
   localparam int REG_STATUS_CLEAR = 7;
   localparam int WRITE_SPACING = 12;     // ring cycles after a write, so no two transfers merge
 
+  // STATUS SEQUENCES OF THE PLAN
+  localparam int STATUS_CHECK = 1;       // edge flag read and cleared after the pair's decision
+  localparam int STATUS_HOLD = 2;        // edge flag cleared while the pair's decision is held
+  localparam int STATUS_SWEEP = 3;       // a clear swept over the cycle of the pair's edge flag set
+
   // PIXEL SOURCE TABLES
   localparam int MOTION_X [16] = '{-10, -9, -8, -8, -7, -4, -1, 0, 0, 1, 3, 5, 7, 7, 8, 9};
   localparam int MOTION_Y [16] = '{-6, -5, -4, -4, -3, -2, -1, 0, 0, 1, 2, 3, 4, 4, 5, 6};
@@ -82,6 +88,7 @@
   // RUN SETTINGS
   string test_name;
   string case_name;
+  string case_directory;
   int seed;
   bit verbose;
   int ref_gap_percent;
@@ -118,6 +125,8 @@
   int write_register [$];
   int write_value [$];
   bit write_during [$];
+  int status_pair_of [$];
+  int status_kind [$];
   int ring_reset_pair [$];
   int ring_reset_beats [$];
   int core_reset_pair;
@@ -140,6 +149,14 @@
   int burst_pair;
   bit stall_before_reset;
   bit stall_kept;
+  int refills_done;
+  int candidates;
+
+  // SEARCH RANGE EDGE FLAG
+  logic dec_valid_before;
+  bit edge_flag;                         // status bit 5 as the decisions offered and the clears written make it
+  bit edge_offered;
+  int first_edge_decision;
 
   // RING RECEIVER
   logic [7:0] rx_hop [$];
@@ -331,15 +348,38 @@
                      $signed(word[45:30]));
   endfunction
 
+  // A vector of the decision's mode at an end of its search range
+  function automatic bit range_edge(input logic [63:0] word);
+    int dy_end;
+    int dx [2];
+    int dy [2];
+    dy_end = word[0] ? 2 : 4;
+    dx[0] = int'($signed(word[10:4])) / 4;
+    dy[0] = int'($signed(word[16:11])) / 4;
+    dx[1] = int'($signed(word[23:17])) / 4;
+    dy[1] = int'($signed(word[29:24])) / 4;
+    for (int mb = 0; mb < 2; mb++)
+      if (dx[mb] == -candidates / 2 || dx[mb] == candidates / 2 - 1 || dy[mb] == dy_end || dy[mb] == -dy_end)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
   logic held_valid;
   logic [63:0] held_data;
 
   always @(negedge clk) begin
     if (!rst_n) begin
       held_valid = 1'b0;
+      dec_valid_before = 1'b0;
+      edge_flag = 1'b0;
     end else begin
       if (held_valid && !(dec_valid && dec_data == held_data))
         error("decision dropped or changed while dec_ready was low");
+      if (dec_valid && !dec_valid_before && range_edge(dec_data)) begin
+        edge_flag = 1'b1;
+        edge_offered = 1'b1;
+      end
+      dec_valid_before = dec_valid;
       dec_ready = next_ready();
       if (dec_valid && dec_ready) begin
         if (decisions_seen >= expected_count) begin
@@ -351,6 +391,8 @@
         end
         if (verbose)
           $display("%0t ns cycle %0d: decision %0d %016h %s", $realtime, cycle, decisions_seen, dec_data, describe(dec_data));
+        if (first_edge_decision < 0 && range_edge(dec_data))
+          first_edge_decision = decisions_seen;
         if (decisions_seen == 0)
           first_decision_cycle = cycle;
         last_decision_cycle = cycle;
@@ -501,8 +543,8 @@
     string plan_file;
     string decision_file;
     bit ended;
-    plan_file = {"tests/cases/", case_name, "_plan.hex"};
-    decision_file = {"tests/cases/", case_name, "_decisions.hex"};
+    plan_file = {case_directory, "/", case_name, "_plan.hex"};
+    decision_file = {case_directory, "/", case_name, "_decisions.hex"};
     for (int index = 0; index < PLAN_SIZE; index++)
       plan[index] = 64'h0;
     for (int index = 0; index < DECISION_SIZE; index++)
@@ -517,11 +559,12 @@
           load_picture(picture_total, plan[index][15:0], int'(plan[index][23:16]) + 1, int'(plan[index][29:24]) + 1);
           picture_total++;
         end
-        OP_WRITE, OP_CORE_RESET, OP_RING_RESET: ;
+        OP_WRITE, OP_CORE_RESET, OP_RING_RESET, OP_STATUS: ;
         OP_END: begin
           ended = 1'b1;
           plan_length = index + 1;
           expected_count = int'(plan[index][31:0]);
+          candidates = int'(plan[index][39:32]);
         end
         default: fail($sformatf("unreadable plan word %0d in %s", index, plan_file));
       endcase
@@ -540,6 +583,8 @@
     write_register.delete();
     write_value.delete();
     write_during.delete();
+    status_pair_of.delete();
+    status_kind.delete();
     ring_reset_pair.delete();
     ring_reset_beats.delete();
     core_reset_pair = -1;
@@ -562,6 +607,10 @@
           write_value.push_back(int'(plan[index][15:8]));
           write_during.push_back(plan[index][16]);
         end
+        OP_STATUS: begin
+          status_pair_of.push_back(int'(plan[index][55:24]));
+          status_kind.push_back(int'(plan[index][7:0]));
+        end
         OP_RING_RESET: begin
           ring_reset_pair.push_back(int'(plan[index][31:0]));
           ring_reset_beats.push_back(int'(plan[index][47:32]));
@@ -585,6 +634,20 @@
     return 1'b0;
   endfunction
 
+  function automatic int status_at(input int pair);
+    foreach (status_pair_of[index])
+      if (status_pair_of[index] == pair)
+        return status_kind[index];
+    return 0;
+  endfunction
+
+  // The stream pauses after a pair's first beats for its writes, and for the status sequence
+  // of the pair before, whose decision must be made before the pair can start.
+  function automatic bit pauses_at(input int pair);
+    return has_writes(pair) || status_at(pair) == STATUS_HOLD || status_at(pair - 1) == STATUS_CHECK
+           || status_at(pair - 1) == STATUS_HOLD;
+  endfunction
+
   function automatic bit clears_output_stall(input int pair);
     foreach (write_pair[index])
       if (write_pair[index] == pair && write_register[index] == REG_STATUS_CLEAR && write_value[index][3])
@@ -648,13 +711,13 @@
   task automatic status_while_paused();
     wait_decisions(session_base + status_pair);
     repeat (20) @(posedge clk);
-    expect_status(8'h13, "snapshot before any clear", 8'hFB);
+    expect_status(8'h13, "snapshot before any clear", 8'hDB);
     ring_write(REG_STATUS_CLEAR, 8'h10);
-    expect_status(8'h17, "clear of starved while it is set again");
+    expect_status(8'h17, "clear of starved while it is set again", 8'hDF);
     ring_write(REG_STATUS_CLEAR, 8'h04);
-    expect_status(8'h13, "clear of picture done");
+    expect_status(8'h13, "clear of picture done", 8'hDF);
     ring_write(REG_STATUS_CLEAR, 8'hEB);
-    expect_status(8'h13, "clear of bits that are not set");
+    expect_status(8'h13, "clear of bits that are not set", 8'hDF);
   endtask
 
   task automatic status_while_running();
@@ -662,20 +725,51 @@
     while (!dec_valid)
       @(posedge clk);
     repeat (30) @(posedge clk);
-    expect_status(8'h13, "poll during an output stall");
+    expect_status(8'h13, "poll during an output stall", 8'hDF);
     ring_write(REG_STATUS_CLEAR, 8'h08);
-    expect_status(8'h1B, "clear of output stalled while it is set again");
+    expect_status(8'h1B, "clear of output stalled while it is set again", 8'hDF);
     dec_hold = 1'b0;
     wait_decisions(session_base + status_pair + 2);
     ring_write(REG_STATUS_CLEAR, 8'h08);
-    expect_status(8'h13, "clear of output stalled");
+    expect_status(8'h13, "clear of output stalled", 8'hDF);
     dec_hold = 1'b1;
     while (!dec_valid)
       @(posedge clk);
     repeat (30) @(posedge clk);
     dec_hold = 1'b0;
     wait_decisions(session_base + status_pair + 4);
-    expect_status(8'h1B, "poll without writes after a new stall");
+    expect_status(8'h1B, "poll without writes after a new stall", 8'hDF);
+  endtask
+
+  // SEARCH RANGE EDGE SEQUENCES
+  // A status_clear write with no bit set makes a transfer, which refreshes the snapshot.
+
+  task automatic edge_check(input int pair);
+    wait_decisions(session_base + pair + 1);
+    repeat (4) @(posedge clk);
+    ring_write(REG_STATUS_CLEAR, 8'h00);
+    expect_status({2'b00, edge_flag, 5'b00000}, $sformatf("edge flag after pair %0d", pair), 8'h20);
+    ring_write(REG_STATUS_CLEAR, 8'h20);
+    edge_flag = 1'b0;
+    expect_status(8'h00, $sformatf("edge flag cleared on its own after pair %0d", pair), 8'h20);
+  endtask
+
+  task automatic edge_hold(input int pair);
+    wait_decisions(session_base + pair);
+    dec_hold = 1'b1;
+    do
+      @(negedge clk);
+    while (!dec_valid);
+    repeat (20) @(negedge clk);
+    if (!edge_flag)
+      error($sformatf("decision of pair %0d, held for the edge flag clear, has no vector on a range edge", pair));
+    ring_write(REG_STATUS_CLEAR, 8'h20);
+    edge_flag = 1'b0;
+    expect_status(8'h00, "edge flag cleared while its decision is held", 8'h20);
+    repeat (1000) @(negedge clk);
+    ring_write(REG_STATUS_CLEAR, 8'h00);
+    expect_status(8'h00, "edge flag 1,000 cycles after the clear, its decision still held", 8'h20);
+    dec_hold = 1'b0;
   endtask
 
   // RESET SEQUENCES
@@ -793,6 +887,7 @@
         if (has_writes(pair, 1'b1))
           apply_writes_during(pair);
         pair++;
+        refills_done = session_base + pair;
         ref_count = 0;
         cur_count = 0;
         configured = 1'b0;
@@ -806,6 +901,8 @@
             if (picture_index == session_pictures.size()) begin
               ref_valid = 1'b0;
               cur_valid = 1'b0;
+              if (status_at(pair - 1) == STATUS_CHECK || status_at(pair - 1) == STATUS_HOLD)
+                edge_check(pair - 1);
               return;
             end
             slot = session_pictures[picture_index];
@@ -833,10 +930,16 @@
       end
 
       // configuration point after the first beats of a pair
-      if (!configured && has_writes(pair) && ref_count >= 1 && cur_count >= 1) begin
+      if (!configured && pauses_at(pair) && ref_count >= 1 && cur_count >= 1) begin
         ref_valid = 1'b0;
         cur_valid = 1'b0;
+        if (status_at(pair - 1) == STATUS_CHECK || status_at(pair - 1) == STATUS_HOLD)
+          edge_check(pair - 1);
         apply_writes(pair);
+        if (status_at(pair) == STATUS_HOLD)
+          fork
+            edge_hold(pair);
+          join_none
         if (test_name == "ring_reset" && clears_output_stall(pair)) begin
           stall_before_reset = 1'b1;
           fork
@@ -859,7 +962,7 @@
       if (pair == core_reset_pair) begin
         ref_limit = core_reset_beats;
         cur_limit = core_reset_beats;
-      end else if (!configured && has_writes(pair)) begin
+      end else if (!configured && pauses_at(pair)) begin
         ref_limit = 1;
         cur_limit = 1;
       end
@@ -976,6 +1079,8 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     verbose = $test$plusargs("verbose");
+    if (!$value$plusargs("cases=%s", case_directory))
+      case_directory = "tests/cases";
     case_name = (test_name == "random") ? $sformatf("random_%0d", seed) : test_name;
     random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
     ref_gap_percent = 0;
@@ -1009,6 +1114,11 @@
     dec_hold = 1'b0;
     stall_before_reset = 1'b0;
     stall_kept = 1'b0;
+    refills_done = 0;
+    dec_valid_before = 1'b0;
+    edge_flag = 1'b0;
+    edge_offered = 1'b0;
+    first_edge_decision = -1;
     transfers = 0;
     reset_parities = 0;
     ring_reset_parities = 0;
@@ -1057,6 +1167,10 @@
       fork
         workload_status();
       join_none
+    if (test_name == "registers")
+      fork
+        edge_sweep();
+      join_none
     if (test_name == "reset_timing") begin
       release_timing();
       short_reset_sweep();
@@ -1120,11 +1234,22 @@
     dec_hold = 1'b1;
   endtask
 
-  // With both inputs always valid and dec_ready always high, no sticky flag may be set.
+  // With both inputs always valid and dec_ready always high, no sticky flag but the edge flag
+  // may be set. That one must show every edge decision accepted before the last one, and none
+  // that was not offered before the read ended.
   task automatic workload_status();
+    logic [7:0] value;
+    bit settled;
     for (int count = 1; count < expected_count - 1; count += 6) begin
       wait_decisions(count);
-      expect_status(8'h03, $sformatf("after %0d decisions with inputs always valid", count));
+      settled = first_edge_decision >= 0 && first_edge_decision <= decisions_seen - 2;
+      ring_read(REG_STATUS, value);
+      $display("status %02h: after %0d decisions with inputs always valid", value, count);
+      if ((value & 8'hDF) != 8'h03)
+        error($sformatf("after %0d decisions with inputs always valid: status reads %02h", count, value));
+      if ((settled && !value[5]) || (value[5] && !edge_offered))
+        error($sformatf("after %0d decisions: edge flag %0d, edge decisions accepted before the last %0d, offered %0d",
+                        count, value[5], settled, edge_offered));
     end
   endtask
 
@@ -1398,6 +1523,94 @@
       $display("transfer timing: as expected for a request made %0d ring cycles after the write", request_shift);
   endtask
 
+  // EDGE SWEEP
+  // Each trial holds a spacer pair's decision and lets it go one clk cycle later than in the
+  // trial before, while a clear of the edge flag and picture done is written at one phase of
+  // both clocks. The trial pair after the spacer is an edge decision of a one-pair picture,
+  // accepted at once, so picture done is set one cycle after the edge flag, and the clear meets
+  // the two sets one cycle earlier in every trial. Read as (edge flag, picture done), the
+  // trials must give (0, 0) while the clear comes after both sets, then (0, 1) once, with the
+  // clear on picture done's set, then (1, 1) from the clear on the edge flag's set on, where
+  // set wins. The first trial's distance between the two is not given by the specification,
+  // so any shift of this pattern is accepted.
+  localparam int SWEEP_PHASE = 5;        // ring_clk edge of the clear's start byte, of PHASES
+  localparam int SWEEP_LEAD = 626;       // clk cycles from the first trial's release to that edge
+
+  task automatic sweep_trial(input int pair, input int trial, output logic [1:0] outcome);
+    logic [7:0] value;
+    real now;
+    real frame_start;
+    real release_edge;
+    int ring_index;
+    while (decisions_seen < session_base + pair - 1)
+      @(posedge clk);
+    dec_hold = 1'b1;
+    repeat (2) @(negedge clk);
+    while (!dec_valid)
+      @(negedge clk);
+    while (refills_done < session_base + pair + 1)
+      @(negedge clk);
+    ring_acquire();
+
+    // the clear's start byte at a fixed ring_clk edge, the release counted back from it
+    now = $realtime;
+    ring_index = int'($ceil((now + (SWEEP_LEAD + 40) * period_ns - RING_FIRST_RISE - RING_PERIOD / 2.0) / RING_PERIOD));
+    while ((ring_index + 1) % PHASES != SWEEP_PHASE)
+      ring_index++;
+    frame_start = RING_FIRST_RISE + RING_PERIOD / 2.0 + RING_PERIOD * ring_index;
+    release_edge = period_ns / 2.0 + period_ns * ($ceil((frame_start - SWEEP_LEAD * period_ns - period_ns / 2.0) / period_ns) + trial);
+    #(release_edge - period_ns * 0.75 - $realtime);
+    dec_hold = 1'b0;
+    #(frame_start - 1.0 - $realtime);
+    ring_write_locked(REG_STATUS_CLEAR, 8'h24);
+    wait_decisions(session_base + pair + 1);
+    repeat (20) @(posedge clk);
+    ring_write_locked(REG_STATUS_CLEAR, 8'h00);
+    repeat (WRITE_SPACING) @(posedge ring_clk);
+    ring_read_locked(REG_STATUS, value);
+    ring_release();
+    outcome = {value[5], value[2]};
+    if (verbose)
+      $display("edge sweep trial %0d: pair %0d released at %0.2f ns, clear started at %0.2f ns, status %02h",
+               trial, pair, release_edge, frame_start, value);
+  endtask
+
+  task automatic edge_sweep();
+    logic [1:0] outcome [$];
+    logic [1:0] result;
+    int trial;
+    int first_set;
+    int between;
+    string listing;
+    trial = 0;
+    for (int index = 0; index < plan_length; index++) begin
+      if (plan[index][63:56] == OP_STATUS && plan[index][7:0] == 8'(STATUS_SWEEP)) begin
+        if (!joint_period_fits())
+          fail($sformatf("the edge sweep needs a clk period that divides %0.0f ns, not %0.3f ns", JOINT_PERIOD, period_ns));
+        sweep_trial(int'(plan[index][55:24]), trial, result);
+        outcome.push_back(result);
+        trial++;
+      end
+    end
+    if (trial == 0)
+      return;
+    listing = "";
+    first_set = -1;
+    between = 0;
+    foreach (outcome[index]) begin
+      listing = {listing, $sformatf(" %0d%0d", outcome[index][1], outcome[index][0])};
+      between += int'(outcome[index] == 2'b01);
+      if (first_set < 0 && outcome[index] == 2'b11)
+        first_set = index;
+    end
+    $display("edge sweep (edge flag, picture done):%s", listing);
+    if (between != 1 || first_set < 2 || outcome[first_set - 1] != 2'b01 || outcome[0] != 2'b00)
+      error("edge sweep: a clear in the cycle of the edge flag's set did not leave the flag set, or a set was lost");
+    foreach (outcome[index])
+      if ((index < first_set - 1 && outcome[index] != 2'b00) || (index >= first_set && outcome[index] != 2'b11))
+        error($sformatf("edge sweep trial %0d reads %0d%0d out of order", index, outcome[index][1], outcome[index][0]));
+  endtask
+
   // WATCHDOG
   // A stall is declared after 30,000 cycles without an accepted beat, a decision or a ring frame.
   longint progress_cycle;
