`timescale 1ns/1ps

module select_gate_tb;

  // TIMING
  // Ages are counted from the search_start cycle (0) of the pair.
  localparam int  C = 12;
  localparam real CLK_PERIOD = 7.52;
  localparam real DRIVE_DELAY = 0.3;
  localparam int  FRAME_GROUPS = 18;
  localparam int  FIRST_FRAME_CLOSE = 36;
  localparam int  SEARCH_END = 644;            // last field close
  localparam int  PAIR_CYCLES = 660;
  localparam int  GAP_LIMIT = 40;
  localparam int  SCAN_FIRST = 650;
  localparam int  SCAN_LAST = 655;
  localparam int  PAIRS = 3;
  localparam int  SELECT_STAGES = 4;
  localparam int  RESET_CYCLES = 3;
  localparam int  MAX_CYCLES = 4000;

  // DESIGN
  logic                       clk;
  logic                       core_rst_n;
  logic                       scan_en;
  logic                       search_start;
  logic [1:0]                 group_close;     // index 0 frame, 1 field
  logic [1:0]                 group_close_mb;
  logic [7:0]                 group_close_dy;  // 4 bits an engine
  logic [1:0]                 group_close_ref;
  logic [2*C*16-1:0]          group_sad;       // C candidates an engine
  logic [2*C*13-1:0]          mv_cost;
  logic [3:0][16:0]           best_cost;       // 2 * engine + macroblock
  logic [3:0][3:0]            best_dx;
  logic [3:0][3:0]            best_dy;
  logic [3:0]                 best_ref;

  mbaff_best_select #(.CANDIDATES(C)) u_frame_select (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .search_start    (search_start),
    .group_close     (group_close[0]),
    .group_close_mb  (group_close_mb[0]),
    .group_close_dy  (group_close_dy[3:0]),
    .group_close_ref (group_close_ref[0]),
    .group_sad       (group_sad[0 +: C*16]),
    .mv_cost         (mv_cost[0 +: C*13]),
    .top_cost        (best_cost[0]),
    .top_dx          (best_dx[0]),
    .top_dy          (best_dy[0]),
    .top_ref         (best_ref[0]),
    .bottom_cost     (best_cost[1]),
    .bottom_dx       (best_dx[1]),
    .bottom_dy       (best_dy[1]),
    .bottom_ref      (best_ref[1])
  );

  mbaff_best_select #(.CANDIDATES(C)) u_field_select (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .search_start    (search_start),
    .group_close     (group_close[1]),
    .group_close_mb  (group_close_mb[1]),
    .group_close_dy  (group_close_dy[7:4]),
    .group_close_ref (group_close_ref[1]),
    .group_sad       (group_sad[C*16 +: C*16]),
    .mv_cost         (mv_cost[C*13 +: C*13]),
    .top_cost        (best_cost[2]),
    .top_dx          (best_dx[2]),
    .top_dy          (best_dy[2]),
    .top_ref         (best_ref[2]),
    .bottom_cost     (best_cost[3]),
    .bottom_dx       (best_dx[3]),
    .bottom_dy       (best_dy[3]),
    .bottom_ref      (best_ref[3])
  );

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  // GATE TAPS
  logic [1:0] select_enable;
  logic [1:0] cost_enable;
  int         select_pulses [2];
  int         cost_pulses [2];

  assign select_enable = {u_field_select.u_select_gate.enable, u_frame_select.u_select_gate.enable};
  assign cost_enable   = {u_field_select.u_cost_gate.enable, u_frame_select.u_cost_gate.enable};

  always @(posedge u_frame_select.u_select_gate.gated_clk) select_pulses[0]++;
  always @(posedge u_field_select.u_select_gate.gated_clk) select_pulses[1]++;
  always @(posedge u_frame_select.u_cost_gate.gated_clk) cost_pulses[0]++;
  always @(posedge u_field_select.u_cost_gate.gated_clk) cost_pulses[1]++;

  // HISTORY
  // What the bench drove in each cycle, and the closing group's cheapest candidate.
  int          cycle = -1;
  bit          started_at [MAX_CYCLES];
  bit          scan_at [MAX_CYCLES];
  bit          close_at [2][MAX_CYCLES];
  logic [16:0] close_cost [2][MAX_CYCLES];
  logic [3:0]  close_dx [2][MAX_CYCLES];
  bit          close_mb [2][MAX_CYCLES];
  logic [3:0]  close_dy [2][MAX_CYCLES];
  bit          close_ref [2][MAX_CYCLES];

  always @(posedge clk) cycle++;

  function automatic bit closed(input int engine, input int at);
    return at >= 0 && close_at[engine][at];
  endfunction

  function automatic bit scanned(input int at);
    return at >= 0 && scan_at[at];
  endfunction

  function automatic bit started(input int at);
    return at >= 0 && started_at[at];
  endfunction

  // REFERENCE
  integer      seed;
  integer      first_seed;
  logic [16:0] expected_cost [2][2];
  logic [3:0]  expected_dx [2][2];
  logic [3:0]  expected_dy [2][2];
  bit          expected_ref [2][2];
  bit          expected_empty [2][2];
  bit          expected_known [2][2];    // a group has reached the best since reset

  function automatic int draw(input int low, input int high);
    return low + ({$random(seed)} % (high - low + 1));
  endfunction

  // Half of the groups take random costs. The others give every candidate a cost from 900
  // to 903 or the largest sum, so that ties within a group and between groups are common.
  task automatic drive_costs(input int engine);
    int          style;
    logic [15:0] sad;
    logic [12:0] bits;
    logic [16:0] cost;
    style = draw(0, 5);
    for (int k = 0; k < C; k++) begin
      case (style)
        0: begin
          sad  = 16'hffff;
          bits = 13'h1fff;
        end
        1, 2: begin
          sad  = 16'(900 + draw(0, 1));
          bits = 13'(2 * draw(0, 1));
        end
        default: begin
          sad  = 16'($random(seed));
          bits = 13'($random(seed));
        end
      endcase
      group_sad[(engine * C + k) * 16 +: 16] = sad;
      mv_cost[(engine * C + k) * 13 +: 13]   = bits;
    end

    // Within a group the lower candidate index wins a tie.
    close_cost[engine][cycle] = '1;
    for (int k = 0; k < C; k++) begin
      cost = {1'b0, group_sad[(engine * C + k) * 16 +: 16]} + {4'd0, mv_cost[(engine * C + k) * 13 +: 13]};
      if (cost < close_cost[engine][cycle]) begin
        close_cost[engine][cycle] = cost;
        close_dx[engine][cycle]   = 4'(k - C / 2);
      end
    end
  endtask

  // Between groups the earlier one wins a tie, and the first group of a hypothesis in a
  // pair replaces the held best whatever its cost.
  task automatic take_group(input int engine, input int at);
    int mb;
    mb = close_mb[engine][at];
    if (expected_empty[engine][mb] || close_cost[engine][at] < expected_cost[engine][mb]) begin
      expected_cost[engine][mb]  = close_cost[engine][at];
      expected_dx[engine][mb]    = close_dx[engine][at];
      expected_dy[engine][mb]    = close_dy[engine][at];
      expected_ref[engine][mb]   = close_ref[engine][at];
      expected_empty[engine][mb] = 1'b0;
      expected_known[engine][mb] = 1'b1;
    end
  endtask

  // CHECKS
  localparam int SELECT_ENABLE = 0;
  localparam int SELECT_CLOCK = 1;
  localparam int COST_ENABLE = 2;
  localparam int COST_CLOCK = 3;
  localparam int BEST_VALUE = 4;
  localparam int CHECKS = 5;

  int check_trials [CHECKS];
  int check_misses [CHECKS];

  function automatic string check_name(input int number);
    case (number)
      SELECT_ENABLE: return "select gate enable";
      SELECT_CLOCK:  return "select gate clock";
      COST_ENABLE:   return "cost gate enable";
      COST_CLOCK:    return "cost gate clock";
      default:       return "best value";
    endcase
  endfunction

  function automatic string engine_name(input int engine);
    return engine == 0 ? "frame" : "field";
  endfunction

  task automatic judge(input int number, input bit ok, input string message);
    check_trials[number]++;
    if (!ok) begin
      check_misses[number]++;
      if (check_misses[number] <= 4)
        $display("MISS %s at %0.2f ns, cycle %0d: %s", check_name(number), $realtime, cycle, message);
    end
  endtask

  task automatic check_gates(input int engine);
    bit    wanted;
    string name;
    name = engine_name(engine);

    // The select gate is open in the three cycles after a group close.
    wanted = closed(engine, cycle - 1) || closed(engine, cycle - 2) || closed(engine, cycle - 3);
    judge(SELECT_ENABLE, select_enable[engine] === wanted,
          $sformatf("%s enable %b, expected %b", name, select_enable[engine], wanted));

    // The cost gate is open in the cycle of a group close.
    wanted = closed(engine, cycle);
    judge(COST_ENABLE, cost_enable[engine] === wanted,
          $sformatf("%s enable %b, expected %b", name, cost_enable[engine], wanted));

    // Pulses counted here came at the rising edge that ended the cycle before, and scan
    // shift holds both gates open.
    wanted = closed(engine, cycle - 2) || closed(engine, cycle - 3) || closed(engine, cycle - 4)
             || scanned(cycle - 1);
    judge(SELECT_CLOCK, select_pulses[engine] == int'(wanted),
          $sformatf("%s %0d pulses at the last edge, expected %0d", name, select_pulses[engine], wanted));
    wanted = closed(engine, cycle - 1) || scanned(cycle - 1);
    judge(COST_CLOCK, cost_pulses[engine] == int'(wanted),
          $sformatf("%s %0d pulses at the last edge, expected %0d", name, cost_pulses[engine], wanted));
    select_pulses[engine] = 0;
    cost_pulses[engine]   = 0;
  endtask

  // A best is loaded at the fourth rising edge after its group's close cycle.
  task automatic check_bests(input int engine);
    int    port;
    bit    ok;
    string message;
    if (closed(engine, cycle - SELECT_STAGES))
      take_group(engine, cycle - SELECT_STAGES);
    for (int mb = 0; mb < 2; mb++) begin
      port = 2 * engine + mb;
      if (expected_known[engine][mb]) begin
        ok = best_cost[port] === expected_cost[engine][mb] && best_dx[port] === expected_dx[engine][mb]
             && best_dy[port] === expected_dy[engine][mb] && best_ref[port] === expected_ref[engine][mb];
        if (!ok)
          message = $sformatf("%s %s cost %0d dx %0d dy %0d ref %b, expected %0d %0d %0d %b",
                              engine_name(engine), mb == 0 ? "top" : "bottom", best_cost[port],
                              $signed(best_dx[port]), $signed(best_dy[port]), best_ref[port],
                              expected_cost[engine][mb], $signed(expected_dx[engine][mb]),
                              $signed(expected_dy[engine][mb]), expected_ref[engine][mb]);
        judge(BEST_VALUE, ok, message);
      end
    end
  endtask

  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      for (int engine = 0; engine < 2; engine++) begin
        check_gates(engine);
        check_bests(engine);
        if (started(cycle - 1))
          for (int mb = 0; mb < 2; mb++)
            expected_empty[engine][mb] = 1'b1;
      end
    end
  end

  // GROUPS
  // Frame groups close every 32 cycles from 36 on, groups 0 to 8 top. Field groups close
  // at 52 (bottom) and 68 (top) of every period.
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

  function automatic int field_dy(input int period);
    case (period)
      0, 2:    return -2;
      1, 3:    return -1;
      4, 6:    return 0;
      5, 8:    return 1;
      default: return 2;
    endcase
  endfunction

  function automatic bit opposite(input int period);
    return period == 2 || period == 3 || period == 6 || period == 8 || period == 9;
  endfunction

  task automatic drive_groups(input int age);
    int group;
    int period;
    group  = (age - FIRST_FRAME_CLOSE) / 32;
    period = (age - 52) / 64;

    // Costs and descriptors are valid with the close pulse only.
    for (int engine = 0; engine < 2; engine++) begin
      for (int k = 0; k < C; k++) begin
        group_sad[(engine * C + k) * 16 +: 16] = 16'($random(seed));
        mv_cost[(engine * C + k) * 13 +: 13]   = 13'($random(seed));
      end
      group_close_mb[engine]          = 1'($random(seed));
      group_close_dy[engine * 4 +: 4] = 4'($random(seed));
      group_close_ref[engine]         = 1'($random(seed));
    end

    group_close[0] = age >= FIRST_FRAME_CLOSE && (age - FIRST_FRAME_CLOSE) % 32 == 0 && group < FRAME_GROUPS;
    if (group_close[0]) begin
      group_close_mb[0]   = group >= 9;
      group_close_dy[3:0] = 4'(frame_dy(group));
      group_close_ref[0]  = 1'b0;
    end
    group_close[1] = age >= 52 && age <= SEARCH_END && (age % 64 == 52 || age % 64 == 4);
    if (group_close[1]) begin
      group_close_mb[1]   = age % 64 == 52;
      group_close_dy[7:4] = 4'(field_dy(period));
      group_close_ref[1]  = opposite(period);
    end

    for (int engine = 0; engine < 2; engine++) begin
      close_at[engine][cycle] = group_close[engine];
      if (group_close[engine]) begin
        drive_costs(engine);
        close_mb[engine][cycle]  = group_close_mb[engine];
        close_dy[engine][cycle]  = group_close_dy[engine * 4 +: 4];
        close_ref[engine][cycle] = group_close_ref[engine];
      end
    end
  endtask

  task automatic idle_groups();
    group_close     = 2'b00;
    group_close_mb  = 2'b00;
    group_close_dy  = '0;
    group_close_ref = 2'b00;
    group_sad       = '0;
    mv_cost         = '0;
  endtask

  // PAIR
  // Scan shift is entered once, in the idle cycles after the second pair's last close.
  task automatic run_pair(input bit with_scan);
    int length;
    length = PAIR_CYCLES + draw(0, GAP_LIMIT);
    for (int age = 0; age < length; age++) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      search_start      = age == 0;
      scan_en           = with_scan && age >= SCAN_FIRST && age <= SCAN_LAST;
      started_at[cycle] = search_start;
      scan_at[cycle]    = scan_en;
      drive_groups(age);
    end
  endtask

  // SEQUENCE
  initial begin
    int failed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    first_seed   = seed;
    scan_en      = 1'b0;
    search_start = 1'b0;
    idle_groups();
    for (int engine = 0; engine < 2; engine++)
      for (int mb = 0; mb < 2; mb++) begin
        expected_empty[engine][mb] = 1'b1;
        expected_known[engine][mb] = 1'b0;
      end

    // The reset gets an edge before the first clock edge, and the gates are checked from
    // the first falling edge.
    core_rst_n = 1'b1;
    #1.0;
    core_rst_n = 1'b0;
    checking   = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    repeat (8) @(posedge clk);

    for (int pair = 0; pair < PAIRS; pair++)
      run_pair(pair == 1);
    @(posedge clk);
    #(DRIVE_DELAY);
    search_start = 1'b0;
    idle_groups();
    repeat (8) @(posedge clk);
    @(negedge clk);
    #(DRIVE_DELAY);

    failed = 0;
    $display("NOTE %0d cycles, %0d pairs, seed %0d", cycle, PAIRS, first_seed);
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

endmodule

// Latch-based clock gate of the kit, without its timing checks
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
