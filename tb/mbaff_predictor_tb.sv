`timescale 1ns/1ps

module mbaff_predictor_tb;

  // TIMING
  // Cycles are counted from the search_start cycle (0) of the pair.
  localparam real CLK_PERIOD = 7.52;
  localparam int FRAME_TOP_READY = 6;
  localparam int FIRST_FIELD_CLOSE = 52;
  localparam int TOP_LAST_CLOSE = 292;         // period 4, group A
  localparam int SELECT_STAGES = 4;
  localparam int FIRST_BOTTOM_CLOSE = 324;     // period 4, group B
  localparam int SEARCH_END = 644;             // last field close
  localparam int DECISION_LOAD = 651;
  localparam int GAP_LIMIT = 90;
  localparam int RESET_CYCLES = 3;
  localparam int IDLE_AFTER_RESET = 20;
  localparam real WATCHDOG_NS = 2.0e6;

  // DESIGN
  logic        clk;
  logic        core_rst_n;
  logic        search_start;
  logic [7:0]  pair_x;
  logic [5:0]  pair_y;
  logic        pair_row_end;
  logic        row_start;
  logic        left_mode;
  logic [6:0]  left_top_x;
  logic [5:0]  left_top_y;
  logic        left_top_ref;
  logic [6:0]  left_bottom_x;
  logic [5:0]  left_bottom_y;
  logic        left_bottom_ref;
  logic        left_write;
  logic [3:0]  frame_top_dx;
  logic [3:0]  frame_top_dy;
  logic        frame_close;
  logic        frame_close_mb;
  logic [3:0]  frame_close_dy;
  logic        field_close;
  logic        field_close_mb;
  logic [13:0] frame_predictor_x;
  logic [11:0] frame_predictor_y;
  logic [1:0]  frame_predictor_valid;
  logic [27:0] field_predictor_x;
  logic [23:0] field_predictor_y;
  logic [3:0]  field_predictor_valid;

  mbaff_predictor dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // PAIR ENTRIES
  // An entry has the line memory's layout and a motion is {ref, y, x}.
  logic [28:0] decisions [64][256];
  logic [28:0] left_entry;
  integer      seed;
  int          searches;
  int          row_starts;
  int          cut_searches;

  assign left_mode       = left_entry[0];
  assign left_top_x      = left_entry[7:1];
  assign left_top_y      = left_entry[13:8];
  assign left_top_ref    = left_entry[14];
  assign left_bottom_x   = left_entry[21:15];
  assign left_bottom_y   = left_entry[27:22];
  assign left_bottom_ref = left_entry[28];

  function automatic int draw(input int low, input int high);
    return low + ($unsigned($random(seed)) % (high - low + 1));
  endfunction

  // Vertical range in quarter samples follows the period table: frame dy -4 to +4 lines,
  // field dy -2 to +2 field lines.
  function automatic logic [13:0] random_motion(input bit field);
    logic [6:0] x;
    logic [5:0] y;
    x = 7'(4 * draw(-8, 7));
    y = field ? 6'(4 * draw(-2, 2)) : 6'(4 * draw(-4, 4));
    return {field && draw(0, 1) == 1, y, x};
  endfunction

  function automatic logic [28:0] random_entry();
    logic mode;
    mode = draw(0, 1);
    return {random_motion(mode), random_motion(mode), mode};
  endfunction

  // REFERENCE
  function automatic logic [13:0] motion_of(input logic [28:0] entry, input bit bottom);
    return bottom ? entry[28:15] : entry[14:1];
  endfunction

  function automatic logic signed [7:0] median3(input logic signed [7:0] a, input logic signed [7:0] b,
                                                input logic signed [7:0] c);
    if ((a <= b && b <= c) || (c <= b && b <= a))
      return b;
    if ((b <= a && a <= c) || (c <= a && a <= b))
      return a;
    return c;
  endfunction

  // A neighbour is {available, field, motion}.
  function automatic logic [15:0] neighbour(input bit available, input logic [28:0] entry, input bit bottom);
    return {available, entry[0], motion_of(entry, bottom)};
  endfunction

  // Scaling to the current macroblock, with bit 14 for a reference index of -1.
  function automatic logic [14:0] seen(input logic [15:0] n, input bit current_field);
    logic signed [5:0] y;
    if (!n[15])
      return {1'b1, 14'd0};
    y = n[12:7];
    if (n[14] && !current_field)
      y = y * 2;
    else if (!n[14] && current_field)
      y = y >>> 1;
    return {1'b0, current_field && n[14] && n[13], y, n[6:0]};
  endfunction

  function automatic logic [12:0] predict(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c,
                                          input logic [15:0] d, input bit current_field, input bit reference);
    logic [14:0] sa;
    logic [14:0] sb;
    logic [14:0] sc;
    bit          match_a;
    bit          match_b;
    bit          match_c;
    logic signed [7:0] x;
    logic signed [7:0] y;

    if (!c[15])
      c = d;
    sa = seen(a, current_field);
    sb = seen(b, current_field);
    sc = seen(c, current_field);
    if (!b[15] && !c[15] && a[15]) begin
      sb = sa;
      sc = sa;
    end

    match_a = !sa[14] && sa[13] == reference;
    match_b = !sb[14] && sb[13] == reference;
    match_c = !sc[14] && sc[13] == reference;
    if (match_a && !match_b && !match_c)
      return sa[12:0];
    if (!match_a && match_b && !match_c)
      return sb[12:0];
    if (!match_a && !match_b && match_c)
      return sc[12:0];
    x = median3({sa[6], sa[6:0]}, {sb[6], sb[6:0]}, {sc[6], sc[6:0]});
    y = median3({{2{sa[12]}}, sa[12:7]}, {{2{sb[12]}}, sb[12:7]}, {{2{sc[12]}}, sc[12:7]});
    return {y[5:0], x[6:0]};
  endfunction

  // EXPECTED PREDICTORS
  // Frame top and bottom, then field {ref, mb}.
  logic [12:0] expected_frame [2];
  logic [12:0] expected_field [4];

  task automatic expect_neighbour_predictors(input int x, input int y, input int width);
    logic [28:0] upper;
    logic [28:0] upper_left;
    logic [28:0] upper_right;
    bit          left_on;
    bit          upper_on;
    bit          upper_left_on;
    bit          upper_right_on;
    bit          left_field;

    left_on        = x > 0;
    upper_on       = y > 0;
    upper_left_on  = left_on && upper_on;
    upper_right_on = upper_on && x < width - 1;
    upper          = upper_on ? decisions[y - 1][x] : 29'd0;
    upper_left     = upper_left_on ? decisions[y - 1][x - 1] : 29'd0;
    upper_right    = upper_right_on ? decisions[y - 1][x + 1] : 29'd0;
    left_field     = left_entry[0];

    expected_frame[0] = predict(neighbour(left_on, left_entry, 0), neighbour(upper_on, upper, 1),
                                neighbour(upper_right_on, upper_right, 1), neighbour(upper_left_on, upper_left, 1),
                                0, 0);
    for (int reference = 0; reference < 2; reference++) begin
      expected_field[2 * reference] = predict(neighbour(left_on, left_entry, 0),
                                              neighbour(upper_on, upper, !upper[0]),
                                              neighbour(upper_right_on, upper_right, !upper_right[0]),
                                              neighbour(upper_left_on, upper_left, !upper_left[0]),
                                              1, reference);
      expected_field[2 * reference + 1] = predict(neighbour(left_on, left_entry, left_field),
                                                  neighbour(upper_on, upper, 1),
                                                  neighbour(upper_right_on, upper_right, 1),
                                                  neighbour(upper_left_on, upper_left, 1),
                                                  1, reference);
    end
  endtask

  // B is the frame top best of the same pair, and C is never available.
  task automatic expect_frame_bottom(input int x);
    logic [28:0] own_top;
    bit          left_on;
    bit          left_field;
    left_on    = x > 0;
    left_field = left_entry[0];
    own_top    = {15'd0, 1'b0, {frame_top_dy, 2'b00}, {frame_top_dx[3], frame_top_dx, 2'b00}, 1'b0};
    expected_frame[1] = predict(neighbour(left_on, left_entry, !left_field), neighbour(1, own_top, 0),
                                neighbour(0, 29'd0, 0), neighbour(left_on, left_entry, left_field), 0, 0);
  endtask

  // CHECKS
  localparam int FRAME_TOP_VALID = 0;
  localparam int FIELD_VALID_EARLY = 1;
  localparam int FIELD_VALID_LATE = 2;
  localparam int FRAME_BOTTOM_VALID_EARLY = 3;
  localparam int FRAME_BOTTOM_VALID_LATE = 4;
  localparam int FRAME_TOP_VALUE = 5;
  localparam int FRAME_BOTTOM_VALUE = 6;
  localparam int FIELD_VALUE = 7;
  localparam int IDLE_VALID = 8;
  localparam int CHECKS = 9;

  int    check_trials [CHECKS];
  int    check_misses [CHECKS];
  string where;

  function automatic string check_name(input int number);
    case (number)
      FRAME_TOP_VALID:          return "frame top valid";
      FIELD_VALID_EARLY:        return "field valid early";
      FIELD_VALID_LATE:         return "field valid late";
      FRAME_BOTTOM_VALID_EARLY: return "frame bottom valid early";
      FRAME_BOTTOM_VALID_LATE:  return "frame bottom valid late";
      FRAME_TOP_VALUE:          return "frame top value";
      FRAME_BOTTOM_VALUE:       return "frame bottom value";
      FIELD_VALUE:              return "field value";
      default:                  return "valid in reset or idle";
    endcase
  endfunction

  // The message is formatted only on a miss, which keeps the run short.
  task automatic judge(input int number, input bit ok, input string message);
    check_trials[number]++;
    if (!ok) begin
      check_misses[number]++;
      if (check_misses[number] <= 4)
        $display("MISS %s at %0.2f ns, %s: %s", check_name(number), $realtime, where, message);
    end
  endtask

  function automatic logic [12:0] frame_output(input int mb);
    return {frame_predictor_y[mb * 6 +: 6], frame_predictor_x[mb * 7 +: 7]};
  endfunction

  function automatic logic [12:0] field_output(input int index);
    return {field_predictor_y[index * 6 +: 6], field_predictor_x[index * 7 +: 7]};
  endfunction

  // Every predictor whose valid bit is high must equal the reference.
  task automatic check_values();
    bit    ok;
    string message;
    for (int mb = 0; mb < 2; mb++) begin
      if (frame_predictor_valid[mb] === 1'b1) begin
        ok = frame_output(mb) === expected_frame[mb];
        if (!ok)
          message = $sformatf("%h, expected %h", frame_output(mb), expected_frame[mb]);
        judge(mb == 0 ? FRAME_TOP_VALUE : FRAME_BOTTOM_VALUE, ok, message);
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (field_predictor_valid[index] === 1'b1) begin
        ok = field_output(index) === expected_field[index];
        if (!ok)
          message = $sformatf("ref %0d mb %0d %h, expected %h", index >> 1, index & 1, field_output(index),
                              expected_field[index]);
        judge(FIELD_VALUE, ok, message);
      end
    end
  endtask

  // Valid bits in cycle `age` of a search, seen at the falling edge.
  task automatic check_valid(input int number, input logic [3:0] value, input logic [3:0] wanted, input int width,
                             input int age);
    bit    ok;
    string message;
    ok = value === wanted;
    if (!ok) begin
      message = $sformatf("%b", value);
      message = $sformatf("%s %0d cycles after search_start", message.substr(4 - width, 3), age);
    end
    judge(number, ok, message);
  endtask

  task automatic check_valids(input int age);
    check_valid(FRAME_TOP_VALID, frame_predictor_valid[0], age >= FRAME_TOP_READY, 1, age);
    if (age < FRAME_TOP_READY)
      check_valid(FIELD_VALID_EARLY, field_predictor_valid, 4'b0000, 4, age);
    if (age >= FIRST_FIELD_CLOSE)
      check_valid(FIELD_VALID_LATE, field_predictor_valid, 4'b1111, 4, age);
    if (age < TOP_LAST_CLOSE + SELECT_STAGES)
      check_valid(FRAME_BOTTOM_VALID_EARLY, frame_predictor_valid[1], 1'b0, 1, age);
    if (age >= FIRST_BOTTOM_CLOSE)
      check_valid(FRAME_BOTTOM_VALID_LATE, frame_predictor_valid[1], 1'b1, 1, age);
    check_values();
  endtask

  task automatic check_idle(input string state);
    bit    ok;
    string message;
    ok = frame_predictor_valid === 2'b00 && field_predictor_valid === 4'b0000;
    if (!ok)
      message = $sformatf("frame %b field %b %s", frame_predictor_valid, field_predictor_valid, state);
    judge(IDLE_VALID, ok, message);
  endtask

  // GROUPS
  // Frame groups of periods 0 to 8 in table order, group A then B. Groups 0 to 8 are top.
  function automatic int frame_dy(input int group);
    case (group)
      0, 9:    return -4;
      1, 10:   return -2;
      4, 12:   return -3;
      5, 13:   return -1;
      2, 11:   return 0;
      6, 16:   return 1;
      3, 14:   return 2;
      7, 17:   return 3;
      default: return 4;
    endcase
  endfunction

  // Frame groups close every 32 cycles from 36 on, field groups at 52 (bottom) and 68 (top)
  // of every period.
  function automatic int frame_close_age(input int group);
    return 36 + 32 * group;
  endfunction

  task automatic drive_groups(input int age);
    int group;
    group          = (age - 36) / 32;
    frame_close    = age >= 36 && (age - 36) % 32 == 0 && group < 18;
    frame_close_mb = frame_close && group >= 9;
    frame_close_dy = frame_close ? 4'(frame_dy(group)) : 4'd0;
    field_close    = age >= FIRST_FIELD_CLOSE && age <= SEARCH_END && (age % 64 == 52 || age % 64 == 4);
    field_close_mb = field_close && age % 64 == 52;
  endtask

  // The top macroblock's best may change when a top group has been selected, and the
  // first group always replaces the empty best.
  task automatic drive_top_best(input int age);
    int group;
    group = (age - 36 - SELECT_STAGES) / 32;
    if (age >= 36 + SELECT_STAGES && (age - 36 - SELECT_STAGES) % 32 == 0 && group < 9) begin
      if (group == 0 || draw(0, 1) == 1) begin
        frame_top_dx = 4'(draw(-8, 7));
        frame_top_dy = 4'(frame_dy(group));
      end
    end
  endtask

  // CORE RESET
  // The decision register and the row start flag are cleared with the predictor.
  task automatic core_reset(input bit restart_at_once);
    core_rst_n   = 1'b0;
    search_start = 1'b0;
    row_start    = 1'b0;
    left_write   = 1'b0;
    left_entry   = 29'd0;
    drive_groups(-1);
    repeat (RESET_CYCLES) begin
      @(negedge clk);
      check_idle("in reset");
    end

    // The synchroniser releases just after a rising edge.
    @(posedge clk);
    #0.3;
    core_rst_n = 1'b1;
    if (!restart_at_once) begin
      repeat (IDLE_AFTER_RESET) begin
        @(negedge clk);
        check_idle("after reset");
      end
    end
  endtask

  // PAIR
  // A pair runs from its search_start to the decision load and a random gap. The state of
  // the search_start cycle still belongs to the pair before.
  task automatic run_pair(input int x, input int y, input int width, input int reset_age,
                          input bit restart_at_once, output bit was_reset);
    int gap;
    gap = draw(0, GAP_LIMIT);
    was_reset = 1'b0;
    for (int age = 0; age <= DECISION_LOAD + gap; age++) begin
      @(negedge clk);
      if (age == 0) begin
        check_values();
        where = $sformatf("pair (%0d, %0d) of width %0d", x, y, width);
      end else begin
        check_valids(age);
      end

      if (age == reset_age) begin
        cut_searches++;
        core_reset(restart_at_once);
        was_reset = 1'b1;
        return;
      end

      search_start = age == 0;
      left_write   = age == DECISION_LOAD;
      if (age == 0) begin
        searches++;
        row_starts += x == 0;
        pair_x       = 8'(x);
        pair_y       = 6'(y);
        pair_row_end = x == width - 1;
        expect_neighbour_predictors(x, y, width);
      end
      if (age == 1)
        row_start = x == 0;
      drive_groups(age);
      drive_top_best(age);
      if (age == TOP_LAST_CLOSE + SELECT_STAGES)
        expect_frame_bottom(x);
      if (age == DECISION_LOAD) begin
        decisions[y][x] = random_entry();
        left_entry      = decisions[y][x];
      end
    end
  endtask

  task automatic run_picture(input int width, input int height, input int reset_pair, input int reset_age,
                             input bit restart_at_once);
    bit was_reset;
    for (int pair = 0; pair < width * height; pair++) begin
      run_pair(pair % width, pair / width, width, pair == reset_pair ? reset_age : -1, restart_at_once,
               was_reset);
      if (was_reset)
        return;
    end
  endtask

  // SEQUENCE
  initial begin
    int failed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    where        = "power-up";
    search_start = 1'b0;
    pair_x       = 8'd0;
    pair_y       = 6'd0;
    pair_row_end = 1'b0;
    row_start    = 1'b0;
    left_entry   = 29'd0;
    left_write   = 1'b0;
    frame_top_dx = 4'd0;
    frame_top_dy = 4'd0;
    drive_groups(-1);

    // The reset gets an edge before the first clock edge.
    core_rst_n = 1'b1;
    #1.0;
    core_reset(1'b0);

    run_picture(3, 3, -1, -1, 1'b0);
    run_picture(1, 2, -1, -1, 1'b0);
    run_picture(4, 2, 6, 3, 1'b1);
    run_picture(2, 2, 3, 310, 1'b0);
    run_picture(5, 2, -1, -1, 1'b0);
    @(negedge clk);
    check_values();

    $display("NOTE %0d searches, %0d of them at a row start, %0d cut by a core reset", searches, row_starts,
             cut_searches);
    failed = 0;
    for (int number = 0; number < CHECKS; number++) begin
      $display("CHECK %s: %0d of %0d missed", check_name(number), check_misses[number], check_trials[number]);
      if (check_misses[number] != 0 || check_trials[number] == 0)
        failed = 1;
    end
    if (failed)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "BENCH FAIL watchdog at %0.0f ns", $realtime);
  end

endmodule
