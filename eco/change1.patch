diff -ruN -x __pycache__ c2/doc/specification.rst c12/doc/specification.rst
--- c2/doc/specification.rst
+++ c12/doc/specification.rst
@@ -677,6 +677,32 @@
 tie-break. This section gives what A1 does differently, and the sections above stay true of
 A1 except where it says so.
 
+Decision tie-break
+~~~~~~~~~~~~~~~~~~
+
+When a pair's frame and field costs, bias included, differ by less than 8, the pair takes
+the mode of its left pair, and frame at a row start. This replaces the rule ``mode = field
+if d > 0`` of section Decision for those pairs:
+
+=================== ==================================================================
+d                   mode
+=================== ==================================================================
+-8 or less          frame
+-7 to +7            the left pair's mode; frame when the pair is the first of its row
++8 or more          field
+=================== ==================================================================
+
+In the 19-bit d, the near tie is d[18:3] all zeros, or all ones with d[2:0] not zero. The
+left pair is the pair decided before it in the same row, whose decision is still in the
+decision register. The row start is the pair's own (x = 0, taken when its search starts),
+so the first pair of a row never follows the last pair of the row above, and the last pair
+of a row follows its left pair even though the next refill is already a row start.
+
+Everything that follows the mode follows the mode taken: the vectors and reference field
+parities in the decision word, the left pair of the next pair and the line memory entry
+written for the row below. The decision word carries d itself, so a tie-break shows as a
+mode that disagrees with the sign of d.
+
 .. _range-edge:
 
 Search range edge flag
diff -ruN -x __pycache__ c2/doc/verification.rst c12/doc/verification.rst
--- c2/doc/verification.rst
+++ c12/doc/verification.rst
@@ -281,6 +281,36 @@
 In the sign-off bench check of ``signoff/mbaff_a1.toml`` the twelve runs take 8.0 s with
 the edge flag alone and 8.6 s with both changes.
 
+Decision tie-break
+~~~~~~~~~~~~~~~~~~
+
+``test=extremes`` goes on after its A0 plan with a 3 by 11 picture at lambda 4 whose bias
+is written at every pair, so that d takes a chosen value. Each pair's costs depend on the
+modes decided before it through the predictors, so the model finds the biases pair by pair
+and checks that every pair has its d. The bench checks the decision words, which carry
+the mode taken, its vectors and parities, and d.
+
+* The last pair of each row after a frame left pair and after a field left pair, at d = -8,
+  -7, 0, +7 and +8 each. The middle pair of the row sets the left mode with d = -300 or
+  +300.
+* The first pair of each row after a last pair of the row above that was frame, and after
+  one that was field, at the same five values. The rows are ordered so that the last pair
+  of one row gives the next row's first pair the mode it needs.
+* The next pair's predictors and the line memory take the mode taken, so a wrong mode in
+  a tie shows again in the costs of later pairs. With the refill's row start (below), the
+  wrong mode of the last pair of the first row also changed d of the middle pair of the
+  second row, which has it as its upper-right neighbour.
+
+The A0 runs meet near ties of their own: one pair in ``test=workload`` (d = 0), eight in
+``test=random`` seed 2 (d = 3) and one in ``test=widths`` (d = 0) take a mode in A1 that
+differs from A0's.
+
+The testbench was seen to fail on three changed copies of the patched RTL: the row start
+of the refill in place of the pair's own (``test=extremes``, the last pair of the first
+row, d = -7 after a field pair), a near tie that takes in d = -8 (the last pair of a row
+after a field pair), and top vectors selected by the sign of d instead of the mode taken
+(the first tie).
+
 .. _edge-flag-tests:
 
 Search range edge flag
diff -ruN -x __pycache__ c2/model/make_cases.py c12/model/make_cases.py
--- c2/model/make_cases.py
+++ c12/model/make_cases.py
@@ -281,7 +281,68 @@
     plan += geometry(2, 2, 1, 9)
     plan.append(model.op_picture(0xE004, 3, 1, 0))
     plan.append(model.op_picture(0xE005, 2, 2, 1))
-    return plan
+    plan += geometry(3, 11, 0, 12)
+    return plan + near_ties(plan, 16, 5, CANDIDATES)
+
+
+# NEAR TIES
+# A 3 by 11 picture whose bias is written at every pair, so that d takes a chosen value.
+# The first and last pair of each row test a near tie, and the middle pair sets the mode
+# that the last pair sees on its left. The last pair of a row is the pair decided before
+# the next row's first, so the rows are ordered to give that pair a frame or field mode.
+
+TIE_SEED = 0x7109
+TIE_LAMBDA = 4
+TIE_VALUES = (-8, -7, 0, 7, 8)
+TIE_SETTER = 300
+LAST_PAIRS = [("field", d) for d in (-7, 0, 7, 8, -8)] + [("frame", d) for d in (-8, -7, 0, 7, 8)] + [("frame", 3)]
+FIRST_PAIRS = [3, -8, -7, 0, 7, -8, -7, 0, 7, 8, 8]
+
+
+def near_ties(plan, first_pair, picture_number, candidates):
+    width, height = 3, len(LAST_PAIRS)
+    picture = model.Picture(TIE_SEED, width, height)
+    targets = []
+    for y in range(height):
+        setter = TIE_SETTER if LAST_PAIRS[y][0] == "field" else -TIE_SETTER
+        targets += [FIRST_PAIRS[y], setter, LAST_PAIRS[y][1]]
+
+    # Each pair's costs depend on the modes decided before it, so the bias is found pair by pair.
+    section = [model.op_picture(TIE_SEED, width, height, 0), model.op_write(REG_LAMBDA, TIE_LAMBDA, first_pair)]
+    upper_row = [None] * width
+    pair = first_pair
+    for y in range(height):
+        left = None
+        row = [None] * width
+        for x in range(width):
+            target = targets[y * width + x]
+            trace = []
+            model.decide_pair(picture, x, y, TIE_LAMBDA, 0, 0, picture_number, left, upper_row, candidates, trace)
+            bias = trace[0]["d"] - target
+            if not -0x8000 <= bias < 0x8000:
+                raise ValueError("near tie at pair (%d, %d) needs bias %d" % (x, y, bias))
+            section += [model.op_write(REG_BIAS_LOW, bias & 0xFF, pair),
+                        model.op_write(REG_BIAS_HIGH, (bias >> 8) & 0xFF, pair)]
+            _, left = model.decide_pair(picture, x, y, TIE_LAMBDA, bias, 0, picture_number, left, upper_row,
+                                        candidates)
+            row[x] = left
+            pair += 1
+        upper_row = row
+
+    # every pair at its d, and the first and last pairs after both modes at each tie value
+    trace = []
+    words = model.run_plan(plan + section + [model.op_end()], candidates, trace)
+    cases = set()
+    for index in range(first_pair, pair):
+        x = (index - first_pair) % width
+        if trace[index]["d"] != targets[index - first_pair]:
+            raise ValueError("near tie at pair %d: d is %d" % (index, trace[index]["d"]))
+        if x != 1:
+            cases.add(("first" if x == 0 else "last", words[index - 1] & 1, trace[index]["d"]))
+    wanted = {(place, mode, d) for place in ("first", "last") for mode in (0, 1) for d in TIE_VALUES}
+    if not wanted <= cases:
+        raise ValueError("near tie cases missing: %s" % sorted(wanted - cases))
+    return section
 
 
 def config():
diff -ruN -x __pycache__ c2/model/mbaff_model.py c12/model/mbaff_model.py
--- c2/model/mbaff_model.py
+++ c12/model/mbaff_model.py
@@ -319,6 +319,9 @@
     field_cost = field_top[0] + field_bottom[0]
     difference = frame_cost - (field_cost + bias)
     field = 1 if difference > 0 else 0
+    # A near tie takes the left pair's mode; left is None at a row start, which gives frame.
+    if -8 < difference < 8:
+        field = 1 if left is not None and left.field else 0
     if field:
         top = field_top[1:]
         bottom = field_bottom[1:]
@@ -619,6 +622,21 @@
     word = decision_word(1, (-8, -2, 1), (7, 2, 0), 1, 1, -40000, 255, 63, 17)
     expect("word", "%016x" % word, "1fffe0000839c609")
 
+    # near ties take the left pair's mode, frame at a row start
+    picture = ShiftedPicture(5, 4, 3)
+    picture.regions = []
+    trace = []
+    decide_pair(picture, 1, 1, 0, 0, 0, 0, None, [None] * 4, trace=trace)
+    costs = trace[0]["frame"] - trace[0]["field"]
+    field_left = Neighbour(True, (0, 0, 0), (0, 0, 1))
+    frame_left = Neighbour(False, (0, 0, 0), (0, 0, 0))
+    modes = []
+    for left, x, d in ((field_left, 1, -8), (field_left, 1, -7), (field_left, 1, 0), (field_left, 1, 7),
+                       (field_left, 1, 8), (frame_left, 1, 7), (frame_left, 1, 8), (field_left, 0, 7)):
+        word, _ = decide_pair(picture, x, 1, 0, costs - d, 0, 0, left, [None] * 4)
+        modes.append(word & 1)
+    expect("near ties", modes, [0, 1, 1, 1, 1, 0, 1, 0])
+
     # search range edges at 12 candidates
     def edge(field, top, bottom):
         return on_range_edge(decision_word(field, top + (0,), bottom + (0,), 0, 0, 0, 1, 1, 0))
diff -ruN -x __pycache__ c2/rtl/mbaff_decision.sv c12/rtl/mbaff_decision.sv
--- c2/rtl/mbaff_decision.sv
+++ c12/rtl/mbaff_decision.sv
@@ -56,6 +56,8 @@
   logic [17:0] partial_carry;
   logic [18:0] difference;       // d = frame - (field + bias), signed
   logic        load;
+  logic        cost_mode;
+  logic        near_tie;
   logic        mode;
   logic [15:0] difference_saturated;
   logic [3:0]  top_dx;
@@ -141,7 +143,13 @@
   end
 
   // DECISION WORD
-  assign mode = !difference[18] && difference != 19'd0;
+  assign cost_mode = !difference[18] && difference != 19'd0;
+
+  // A pair whose costs differ by less than 8 takes the left pair's mode, which the decision
+  // register still holds, or frame at a row start. The row start must be the pair's own,
+  // loaded at its search start, because the refill's already describes the next pair.
+  assign near_tie = difference[18:3] == 16'h0000 || (difference[18:3] == 16'hffff && difference[2:0] != 3'd0);
+  assign mode     = near_tie ? dec_mode && !row_start : cost_mode;
 
   always_comb begin
     if (difference[18:15] == 4'b0000 || difference[18:15] == 4'b1111) begin
