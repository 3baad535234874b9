`timescale 1ns/1ps

module mbaff_tb;

  // PLAN WORDS
  localparam logic [7:0] OP_PICTURE = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_CORE_RESET = 8'h03;
  localparam logic [7:0] OP_RING_RESET = 8'h04;
  localparam logic [7:0] OP_END = 8'h0F;
  localparam int BEFORE_ARMING = -1;
  localparam int PLAN_SIZE = 512;
  localparam int DECISION_SIZE = 1024;
  localparam int PICTURE_SLOTS = 32;
  localparam logic [63:0] UNWRITTEN = 64'hFFFF_FFFF_FFFF_FFFF;

  // REGISTER RING
  localparam logic [7:0] RING_START = 8'hA5;
  localparam int REG_LAMBDA = 0;
  localparam int REG_BIAS_LOW = 1;
  localparam int REG_BIAS_HIGH = 2;
  localparam int REG_WIDTH = 3;
  localparam int REG_HEIGHT = 4;
  localparam int REG_CONTROL = 5;
  localparam int REG_STATUS = 6;
  localparam int REG_STATUS_CLEAR = 7;
  localparam int WRITE_SPACING = 12;     // ring cycles after a write, so no two transfers merge

  // PIXEL SOURCE TABLES
  localparam int MOTION_X [16] = '{-10, -9, -8, -8, -7, -4, -1, 0, 0, 1, 3, 5, 7, 7, 8, 9};
  localparam int MOTION_Y [16] = '{-6, -5, -4, -4, -3, -2, -1, 0, 0, 1, 2, 3, 4, 4, 5, 6};
  localparam int BACKGROUND_X [8] = '{0, 0, 0, 1, -1, 2, -3, 4};
  localparam int BACKGROUND_Y [8] = '{0, 0, 0, 0, 1, -1, 2, -2};

  // DECISION READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;

  // SENDER PATTERNS OF A PICTURE
  localparam int SENDER_GAPS = 0;        // the run's random gaps
  localparam int SENDER_EVEN = 1;        // both valids high in even cycles only
  localparam int SENDER_ODD = 2;         // both valids high in odd cycles only
  localparam int SENDER_EIGHTH = 3;      // ref_valid high one cycle in eight, cur_valid always
  localparam int SENDER_FOLLOW = 4;      // each valid is its ready of the cycle before, a pair's last beat one cycle late
  localparam int PAIR_BUDGET = 800;      // clk cycles for a pair, with a beat offered in every cycle

  // RUNS
  localparam int REWRITE_DELAY = 550;    // clk cycles from a search start to the first rewrite after a ring reset
  localparam int RANDOM_PLANS = 3;

  // CLOCKS, RESETS AND PORTS
  real period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic ref_valid;
  logic [127:0] ref_data;
  logic ref_ready;
  logic cur_valid;
  logic [63:0] cur_data;
  logic cur_ready;
  logic dec_valid;
  logic [63:0] dec_data;
  logic dec_ready;
  logic [7:0] ring_in;
  logic [7:0] ring_out;
  logic [15:0] scan_out;
  logic test_mode;

  mbaff dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .ref_valid(ref_valid),
    .ref_data(ref_data),
    .ref_ready(ref_ready),
    .cur_valid(cur_valid),
    .cur_data(cur_data),
    .cur_ready(cur_ready),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_ready(dec_ready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name;
  string case_name;
  int seed;
  bit verbose;
  int ref_gap_percent;
  int cur_gap_percent;
  int ready_mode;
  int ready_percent;
  logic [31:0] random_state;
  longint cycle;
  int errors;
  int round;                             // plan of a run that plays several

  // PLAN AND EXPECTED DECISIONS
  logic [63:0] plan [PLAN_SIZE];
  logic [63:0] expected [DECISION_SIZE];
  int plan_length;
  int expected_count;

  // PICTURES
  int picture_total;
  logic [31:0] picture_key [PICTURE_SLOTS];
  int picture_width [PICTURE_SLOTS];
  int picture_height [PICTURE_SLOTS];
  int background_x [PICTURE_SLOTS];
  int background_y [PICTURE_SLOTS];
  int region_left [PICTURE_SLOTS][3];
  int region_top [PICTURE_SLOTS][3];
  int region_width [PICTURE_SLOTS][3];
  int region_height [PICTURE_SLOTS][3];
  int region_x [PICTURE_SLOTS][3][2];
  int region_y [PICTURE_SLOTS][3][2];

  // CURRENT SESSION
  int session_pictures [$];
  int write_pair [$];
  int write_register [$];
  int write_value [$];
  bit write_during [$];
  int ring_reset_pair [$];
  int ring_reset_beats [$];
  int core_reset_pair;
  int core_reset_beats;
  int session_base;
  int session_number;

  // SHARED STATE
  int decisions_seen;
  longint first_decision_cycle;
  longint last_decision_cycle;
  bit start_written;
  bit ring_busy;
  bit dec_hold;
  int transfers;
  int reset_parities;
  int ring_reset_parities;
  int beats_taken;
  int status_pair;
  int burst_pair;
  bit stall_before_reset;
  bit stall_kept;

  // RING RECEIVER
  logic [7:0] rx_hop [$];
  logic [7:0] rx_control [$];
  logic [7:0] rx_data [$];
  logic [7:0] rx_stray [$];
  int rx_state;
  logic [7:0] rx_bytes [3];

  // SENDER PATTERNS
  int picture_sender [PICTURE_SLOTS];
  int sender;
  bit ready_before [2];                  // reference, current
  bit held_back [2];
  int refill_picture;
  int refill_x;
  int refill_y;
  int refill_reference;
  int refill_current;
  int refill_reference_total;

  // TIMED WRITES
  longint refill_cycle [int];            // cycle in which each pair of the session had all its beats
  longint data_cycle;                    // clk cycle by which the last ring frame's data byte was taken
  longint rise_after;
  longint first_rise;
  longint writes_done;

  // REPORTING

  task automatic error(input string message);
    errors++;
    $display("ERROR %0t ns: %s", $realtime, message);
    if (errors >= 10) begin
      $display("BENCH FAIL %0d errors, the first is listed above", errors);
      $finish;
    end
  endtask

  // The calling process runs on until it waits, so the count keeps a later verdict failing.
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // PIXEL SOURCE

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] mixed;
    mixed = value;
    mixed = mixed ^ (mixed >> 16);
    mixed = mixed * 32'h7FEB352D;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h846CA68B;
    mixed = mixed ^ (mixed >> 16);
    return mixed;
  endfunction

  function automatic logic [31:0] hash3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return mix32(a ^ mix32(b ^ mix32(c ^ 32'h9E3779B9)));
  endfunction

  function automatic int texture(input logic [31:0] key, input int u, input int v);
    logic [31:0] tile;
    logic [31:0] noise;
    int amplitude;
    tile = hash3(key, u >>> 4, v >>> 4);
    if (tile[1:0] == 2'd0)
      return int'(tile[15:8]);
    amplitude = (tile[1:0] == 2'd1) ? 7 : (tile[1:0] == 2'd2) ? 31 : 255;
    noise = hash3(key ^ 32'h5BD1E995, u, v);
    return (int'(tile[15:8]) + int'(noise & 32'(amplitude))) & 255;
  endfunction

  task automatic load_picture(input int slot, input logic [15:0] picture_seed, input int width, input int height);
    logic [31:0] key;
    logic [31:0] background;
    logic [31:0] place;
    logic [31:0] size;
    logic [31:0] motion;
    key = mix32({16'h0000, picture_seed} ^ 32'hA511E9B3);
    picture_key[slot] = key;
    picture_width[slot] = width;
    picture_height[slot] = height;
    background = hash3(key, 7, 0);
    background_x[slot] = BACKGROUND_X[background[2:0]];
    background_y[slot] = BACKGROUND_Y[background[5:3]];
    for (int region = 0; region < 3; region++) begin
      place = hash3(key, region, 1);
      size = hash3(key, region, 2);
      motion = hash3(key, region, 3);
      region_left[slot][region] = int'({16'h0000, place[15:0]} % (16 * width));
      region_top[slot][region] = int'({16'h0000, place[31:16]} % (32 * height));
      region_width[slot][region] = 16 + int'(size[5:0]);
      region_height[slot][region] = 16 + int'(size[13:8]);
      region_x[slot][region][0] = MOTION_X[motion[3:0]];
      region_y[slot][region][0] = MOTION_Y[motion[7:4]];
      if (size[16]) begin
        region_x[slot][region][1] = MOTION_X[motion[11:8]];
        region_y[slot][region][1] = MOTION_Y[motion[15:12]];
      end else begin
        region_x[slot][region][1] = region_x[slot][region][0];
        region_y[slot][region][1] = region_y[slot][region][0];
      end
    end
  endtask

  function automatic int current_pixel(input int slot, input int x, input int y);
    int motion_x;
    int motion_y;
    int value;
    motion_x = background_x[slot];
    motion_y = background_y[slot];
    for (int region = 0; region < 3; region++) begin
      if (x >= region_left[slot][region] && x < region_left[slot][region] + region_width[slot][region] &&
          y >= region_top[slot][region] && y < region_top[slot][region] + region_height[slot][region]) begin
        motion_x = region_x[slot][region][y & 1];
        motion_y = region_y[slot][region][y & 1];
      end
    end
    value = texture(picture_key[slot], x + motion_x, y + motion_y);
    value = value + int'(hash3(picture_key[slot] ^ 32'h27D4EB2F, x, y) & 32'd3);
    return (value > 255) ? 255 : value;
  endfunction

  // Each field is extended from its own edge line, as the fetch unit does.
  function automatic int reference_pixel(input int slot, input int x, input int y);
    int last_x;
    int last_y;
    last_x = 16 * picture_width[slot] - 1;
    last_y = 32 * picture_height[slot] - 1;
    if (x < 0)
      x = 0;
    else if (x > last_x)
      x = last_x;
    if (y < 0)
      y = y & 1;
    else if (y > last_y)
      y = last_y - 1 + (y & 1);
    return texture(picture_key[slot], x, y);
  endfunction

  function automatic logic [127:0] reference_beat(input int slot, input int x, input int y, input int beat);
    logic [127:0] word;
    int column;
    int line;
    column = (x == 0) ? 2 * (beat / 40) : 2 * x + 2;
    line = 32 * y - 4 + 2 * (beat % 20) + (beat % 40) / 20;
    for (int pixel = 0; pixel < 16; pixel++)
      word[8 * pixel +: 8] = 8'(reference_pixel(slot, 8 * column - 8 + pixel, line));
    return word;
  endfunction

  function automatic logic [63:0] current_beat(input int slot, input int x, input int y, input int beat);
    logic [63:0] word;
    for (int pixel = 0; pixel < 8; pixel++)
      word[8 * pixel +: 8] = 8'(current_pixel(slot, 16 * x + 8 * (beat % 2) + pixel, 32 * y + beat / 2));
    return word;
  endfunction

  // CLOCKS

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.52;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd phase, so its edges drift against clk.
  localparam real RING_PERIOD = 40.0;
  localparam real RING_FIRST_RISE = 33.7;

  initial begin
    ring_clk = 1'b0;
    #(RING_FIRST_RISE - RING_PERIOD / 2.0);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DECISION PORT

  // The bench drives and samples on falling edges, so every handshake is decided by stable values.
  function automatic logic next_ready();
    case (ready_mode)
      READY_TOGGLE: return !dec_ready && !dec_hold;
      READY_RANDOM: return chance(ready_percent) && !dec_hold;
      default: return !dec_hold;
    endcase
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("picture %0d pair (%0d, %0d) mode %0d parities %0d%0d first %0d top (%0d, %0d) bottom (%0d, %0d) d %0d",
                     word[63:60], word[53:46], word[59:54], word[0], word[1], word[2], word[3],
                     $signed(word[10:4]), $signed(word[16:11]), $signed(word[23:17]), $signed(word[29:24]),
                     $signed(word[45:30]));
  endfunction

  logic held_valid;
  logic [63:0] held_data;

  always @(negedge clk) begin
    if (!rst_n) begin
      held_valid = 1'b0;
    end else begin
      if (held_valid && !(dec_valid && dec_data == held_data))
        error("decision dropped or changed while dec_ready was low");
      dec_ready = next_ready();
      if (dec_valid && dec_ready) begin
        if (decisions_seen >= expected_count) begin
          error($sformatf("extra decision %016h (%s)", dec_data, describe(dec_data)));
        end else if (dec_data !== expected[decisions_seen]) begin
          $display("decision %0d expected %s", decisions_seen, describe(expected[decisions_seen]));
          $display("decision %0d got      %s", decisions_seen, describe(dec_data));
          error($sformatf("decision %0d: expected %016h, got %016h", decisions_seen, expected[decisions_seen], dec_data));
        end
        if (verbose)
          $display("%0t ns cycle %0d: decision %0d %016h %s", $realtime, cycle, decisions_seen, dec_data, describe(dec_data));
        if (decisions_seen == 0)
          first_decision_cycle = cycle;
        last_decision_cycle = cycle;
        decisions_seen++;
      end
      held_valid = dec_valid && !dec_ready;
      held_data = dec_data;
    end
  end

  // RESET CHECKS
  // They start once the resets have had an edge, which a gate-level flop needs to leave
  // its power-up state.

  logic reset_edge_seen = 1'b0;

  always @(negedge rst_n)
    reset_edge_seen <= 1'b1;

  always @(negedge clk) begin
    if (reset_edge_seen && !rst_n && (ref_ready || cur_ready || dec_valid))
      error("ref_ready, cur_ready or dec_valid high in core reset");
    if (reset_edge_seen && !start_written && (ref_ready || cur_ready))
      error("ready high before a picture start was written");
  end

  always @(negedge ring_clk) begin
    if (reset_edge_seen && !ring_rst_n && ring_out != 8'h00)
      error($sformatf("ring_out %02h in ring reset", ring_out));
  end

  // RING RECEIVER

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_state = 0;
    end else if (rx_state == 0) begin
      if (ring_out == RING_START)
        rx_state = 1;
      else if (ring_out != 8'h00)
        rx_stray.push_back(ring_out);
    end else begin
      rx_bytes[rx_state - 1] = ring_out;
      if (rx_state == 3) begin
        rx_hop.push_back(rx_bytes[0]);
        rx_control.push_back(rx_bytes[1]);
        rx_data.push_back(rx_bytes[2]);
        rx_state = 0;
      end else begin
        rx_state++;
      end
    end
  end

  // RING CONTROLLER

  task automatic ring_acquire();
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_release();
    ring_busy = 1'b0;
  endtask

  task automatic ring_send(input logic [7:0] hop, input logic [7:0] control, input logic [7:0] data,
                           output logic [7:0] back_hop, output logic [7:0] back_control, output logic [7:0] back_data);
    int received;
    int waited;
    received = rx_hop.size();
    @(negedge ring_clk);
    ring_in = RING_START;
    @(negedge ring_clk);
    ring_in = hop;
    @(negedge ring_clk);
    ring_in = control;
    @(negedge ring_clk);
    if (hop == 8'h00 && control[7] && control[2:0] == 3'(REG_CONTROL) && data[1])
      start_written = 1'b1;
    ring_in = data;
    @(negedge ring_clk);
    data_cycle = cycle;
    ring_in = 8'h00;
    waited = 0;
    while (rx_hop.size() == received) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 8)
        fail($sformatf("ring frame %02h %02h %02h did not come back", hop, control, data));
    end
    back_hop = rx_hop[received];
    back_control = rx_control[received];
    back_data = rx_data[received];
  endtask

  task automatic ring_write_locked(input int address, input logic [7:0] value);
    logic [7:0] back_hop;
    logic [7:0] back_control;
    logic [7:0] back_data;
    ring_send(8'h00, 8'h80 | 8'(address), value, back_hop, back_control, back_data);
    if (back_hop != 8'hFF || back_control != (8'h80 | 8'(address)) || back_data != value)
      error($sformatf("write of register %0d came back as %02h %02h %02h", address, back_hop, back_control, back_data));
    if (address != REG_BIAS_LOW && address != REG_STATUS)
      transfers++;
  endtask

  task automatic ring_write(input int address, input logic [7:0] value);
    ring_acquire();
    ring_write_locked(address, value);
    ring_release();
    repeat (WRITE_SPACING) @(posedge ring_clk);
  endtask

  task automatic ring_read_locked(input int address, output logic [7:0] value);
    logic [7:0] back_hop;
    logic [7:0] back_control;
    ring_send(8'h00, 8'(address), 8'h00, back_hop, back_control, value);
    if (back_hop != 8'hFF || back_control != 8'(address))
      error($sformatf("read of register %0d came back as %02h %02h", address, back_hop, back_control));
  endtask

  task automatic ring_read(input int address, output logic [7:0] value);
    ring_acquire();
    ring_read_locked(address, value);
    ring_release();
  endtask

  task automatic expect_register(input int address, input logic [7:0] wanted, input string when);
    logic [7:0] value;
    ring_read(address, value);
    if (value != wanted)
      error($sformatf("%s: register %0d reads %02h, expected %02h", when, address, value, wanted));
  endtask

  task automatic wait_core_alive(input bit alive);
    logic [7:0] value;
    for (int poll = 0; poll < 4; poll++) begin
      ring_read(REG_STATUS, value);
      if (value[0] == alive)
        return;
    end
    error($sformatf("status bit 0 did not become %0d", alive));
  endtask

  // PLAN LOADING

  task automatic load_files();
    int slot;
    string plan_file;
    string decision_file;
    bit ended;
    plan_file = {"tests/cases/", case_name, "_plan.hex"};
    decision_file = {"tests/cases/", case_name, "_decisions.hex"};
    for (int index = 0; index < PLAN_SIZE; index++)
      plan[index] = 64'h0;
    for (int index = 0; index < DECISION_SIZE; index++)
      expected[index] = UNWRITTEN;
    $readmemh(plan_file, plan);
    $readmemh(decision_file, expected);
    ended = 1'b0;
    picture_total = 0;
    for (int index = 0; index < PLAN_SIZE && !ended; index++) begin
      case (plan[index][63:56])
        OP_PICTURE: begin
          load_picture(picture_total, plan[index][15:0], int'(plan[index][23:16]) + 1, int'(plan[index][29:24]) + 1);
          picture_total++;
        end
        OP_WRITE, OP_CORE_RESET, OP_RING_RESET: ;
        OP_END: begin
          ended = 1'b1;
          plan_length = index + 1;
          expected_count = int'(plan[index][31:0]);
        end
        default: fail($sformatf("unreadable plan word %0d in %s", index, plan_file));
      endcase
    end
    if (!ended)
      fail($sformatf("plan %s has no end word", plan_file));
    if (expected_count == 0 || expected[expected_count - 1] === UNWRITTEN || expected[expected_count] !== UNWRITTEN)
      fail($sformatf("%s does not hold %0d decisions", decision_file, expected_count));

    // sender pattern of each picture
    slot = 0;
    for (int index = 0; index < plan_length; index++) begin
      if (plan[index][63:56] == OP_PICTURE) begin
        picture_sender[slot] = int'(plan[index][42:40]);
        if (picture_sender[slot] > SENDER_FOLLOW)
          fail($sformatf("picture %0d of %s has sender pattern %0d", slot, plan_file, picture_sender[slot]));
        slot++;
      end
    end
  endtask

  // Gathers the operations of one session (up to a core reset or the end); returns the next index.
  task automatic gather_session(input int start, output int next, output bit last);
    int slot;
    session_pictures.delete();
    write_pair.delete();
    write_register.delete();
    write_value.delete();
    write_during.delete();
    ring_reset_pair.delete();
    ring_reset_beats.delete();
    core_reset_pair = -1;
    core_reset_beats = 0;
    slot = 0;
    for (int index = 0; index < start; index++)
      if (plan[index][63:56] == OP_PICTURE)
        slot++;
    last = 1'b1;
    next = plan_length;
    for (int index = start; index < plan_length; index++) begin
      case (plan[index][63:56])
        OP_PICTURE: begin
          session_pictures.push_back(slot);
          slot++;
        end
        OP_WRITE: begin
          write_pair.push_back(int'(plan[index][55:24]));
          write_register.push_back(int'(plan[index][2:0]));
          write_value.push_back(int'(plan[index][15:8]));
          write_during.push_back(plan[index][16]);
        end
        OP_RING_RESET: begin
          ring_reset_pair.push_back(int'(plan[index][31:0]));
          ring_reset_beats.push_back(int'(plan[index][47:32]));
        end
        OP_CORE_RESET: begin
          core_reset_pair = int'(plan[index][31:0]);
          core_reset_beats = int'(plan[index][47:32]);
          next = index + 1;
          last = 1'b0;
          return;
        end
        default: ;
      endcase
    end
  endtask

  function automatic bit has_writes(input int pair, input bit during = 1'b0);
    foreach (write_pair[index])
      if (write_pair[index] == pair && write_during[index] == during)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit clears_output_stall(input int pair);
    foreach (write_pair[index])
      if (write_pair[index] == pair && write_register[index] == REG_STATUS_CLEAR && write_value[index][3])
        return 1'b1;
    return 1'b0;
  endfunction

  // The writes of the burst pair go out back to back, so the ring merges them into fewer transfers.
  task automatic apply_writes(input int pair);
    foreach (write_pair[index]) begin
      if (write_pair[index] == pair && !write_during[index]) begin
        if (pair == burst_pair) begin
          ring_acquire();
          ring_write_locked(write_register[index], 8'(write_value[index]));
          ring_release();
        end else begin
          ring_write(write_register[index], 8'(write_value[index]));
        end
      end
    end
    if (pair == burst_pair)
      repeat (2 * WRITE_SPACING) @(posedge ring_clk);
    writes_done = cycle;
  endtask

  // The search of a pair starts once its refill is complete and the previous decision has
  // been accepted, so the next pair's beats are held back until these writes have landed.
  // In test=ring_rewrite they are timed from the search start instead, with the inputs running.
  task automatic apply_writes_during(input int pair);
    if (test_name == "ring_rewrite") begin
      fork
        timed_rewrite(pair);
      join_none
      return;
    end
    ref_valid = 1'b0;
    cur_valid = 1'b0;
    while (decisions_seen < session_base + pair)
      @(negedge clk);
    repeat (10) @(negedge clk);
    foreach (write_pair[index])
      if (write_pair[index] == pair && write_during[index])
        ring_write(write_register[index], 8'(write_value[index]));
    if (decisions_seen > session_base + pair)
      error($sformatf("writes meant for the search of pair %0d landed after its decision", pair));
  endtask

  // STATUS SEQUENCE

  task automatic expect_status(input logic [7:0] wanted, input string when, input logic [7:0] mask = 8'hFF);
    logic [7:0] value;
    ring_read(REG_STATUS, value);
    $display("status %02h: %s", value, when);
    if ((value & mask) != (wanted & mask))
      error($sformatf("%s: status reads %02h, expected %02h under mask %02h", when, value, wanted, mask));
  endtask

  task automatic wait_decisions(input int count);
    longint start;
    start = cycle;
    while (decisions_seen < count) begin
      @(posedge clk);
      if (cycle - start > 20000)
        fail($sformatf("decision %0d did not arrive, %0d seen", count - 1, decisions_seen));
    end
  endtask

  // Runs in the pause of the first pair of the second picture, with both inputs idle.
  task automatic status_while_paused();
    wait_decisions(session_base + status_pair);
    repeat (20) @(posedge clk);
    expect_status(8'h13, "snapshot before any clear", 8'hFB);
    ring_write(REG_STATUS_CLEAR, 8'h10);
    expect_status(8'h17, "clear of starved while it is set again");
    ring_write(REG_STATUS_CLEAR, 8'h04);
    expect_status(8'h13, "clear of picture done");
    ring_write(REG_STATUS_CLEAR, 8'hEB);
    expect_status(8'h13, "clear of bits that are not set");
  endtask

  task automatic status_while_running();
    dec_hold = 1'b1;
    while (!dec_valid)
      @(posedge clk);
    repeat (30) @(posedge clk);
    expect_status(8'h13, "poll during an output stall");
    ring_write(REG_STATUS_CLEAR, 8'h08);
    expect_status(8'h1B, "clear of output stalled while it is set again");
    dec_hold = 1'b0;
    wait_decisions(session_base + status_pair + 2);
    ring_write(REG_STATUS_CLEAR, 8'h08);
    expect_status(8'h13, "clear of output stalled");
    dec_hold = 1'b1;
    while (!dec_valid)
      @(posedge clk);
    repeat (30) @(posedge clk);
    dec_hold = 1'b0;
    wait_decisions(session_base + status_pair + 4);
    expect_status(8'h1B, "poll without writes after a new stall");
  endtask

  // RESET SEQUENCES

  task automatic ring_reset_sequence();
    logic [7:0] value;
    ring_acquire();

    // output stalled set again after the clear, and the held decision let go
    if (stall_before_reset) begin
      while (!(dec_valid && dec_hold))
        @(posedge clk);
      repeat (3) @(posedge clk);
      dec_hold = 1'b0;
      stall_before_reset = 1'b0;
      stall_kept = 1'b1;
      repeat (4) @(posedge clk);
    end

    $display("ring reset after %0d decisions and %0d configuration transfers", decisions_seen, transfers);
    ring_reset_parities |= 1 << (transfers % 2);
    @(negedge ring_clk);
    #7.9;
    ring_rst_n = 1'b0;
    #0.5;
    if (ring_out != 8'h00)
      error("ring_out not cleared at once by the ring reset");
    repeat ((test_name == "ring_rewrite") ? 2 : 5) @(posedge ring_clk);
    #3.3;
    ring_rst_n = 1'b1;
    transfers = 0;

    // two edges through the synchroniser, then a frame in the first cycle
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_read_locked(REG_LAMBDA, value);
    if (value != 8'h04)
      error($sformatf("first frame after the ring reset: lambda reads %02h", value));
    ring_release();
    expect_register(REG_BIAS_LOW, 8'h00, "after ring reset");
    expect_register(REG_BIAS_HIGH, 8'h00, "after ring reset");
    expect_register(REG_WIDTH, 8'h77, "after ring reset");
    expect_register(REG_HEIGHT, 8'h21, "after ring reset");
    expect_register(REG_CONTROL, 8'h00, "after ring reset");
    expect_register(REG_STATUS_CLEAR, 8'h00, "after ring reset");
    wait_core_alive(1'b1);
  endtask

  task automatic core_reset_sequence();
    if (decisions_seen != session_base + core_reset_pair)
      error($sformatf("%0d decisions before the core reset, expected %0d", decisions_seen, session_base + core_reset_pair));
    $display("core reset at pair %0d after %0d configuration transfers", core_reset_pair, transfers);
    reset_parities |= 1 << (transfers % 2);
    #(period_ns * 0.21);
    rst_n = 1'b0;
    start_written = 1'b0;
    repeat (4) @(posedge clk);
    wait_core_alive(1'b0);
    #(period_ns * 0.43);
    rst_n = 1'b1;
    transfers++;
  endtask

  // REWRITE AFTER A RING RESET
  // The writes go out one frame after another from REWRITE_DELAY cycles after the pair's search
  // start. The run relies on the first of them reaching the core before the readies rise for
  // the next pair, and on that pair's search starting before lambda and bias are both rewritten,
  // so both are checked here. A transfer lands up to about 4 ring cycles after its data byte.
  task automatic timed_rewrite(input int pair);
    longint search_start;
    longint first_taken;
    longint weights_taken;
    int crossing;
    crossing = int'($ceil(4.0 * RING_PERIOD / period_ns));
    while (decisions_seen < session_base + pair)
      @(negedge clk);
    search_start = last_decision_cycle + 3;
    if (refill_cycle[pair] + 4 > search_start)
      search_start = refill_cycle[pair] + 4;
    first_rise = 0;
    rise_after = search_start;
    while (cycle < search_start + REWRITE_DELAY)
      @(negedge clk);
    first_taken = 0;
    weights_taken = 0;
    foreach (write_pair[index]) begin
      if (write_pair[index] == pair && write_during[index]) begin
        ring_write(write_register[index], 8'(write_value[index]));
        if (first_taken == 0)
          first_taken = data_cycle;
        if (write_register[index] == REG_LAMBDA || write_register[index] == REG_BIAS_HIGH)
          weights_taken = data_cycle;
      end
    end
    while (!refill_cycle.exists(pair + 1))
      @(negedge clk);
    $display("rewrite of pair %0d: first data byte %0d cycles after its search start, readies up at %0d, next search start at %0d, lambda and bias both written at %0d",
             pair, first_taken - search_start, first_rise - search_start, refill_cycle[pair + 1] + 4 - search_start,
             weights_taken - search_start);
    if (first_rise == 0 || first_taken + crossing > first_rise)
      error($sformatf("rewrite of pair %0d: the first write may land after the readies rose for the next pair", pair));
    if (refill_cycle[pair + 1] + 4 > weights_taken)
      error($sformatf("rewrite of pair %0d: no search starts between the first write and the rewrite of lambda and bias", pair));
  endtask

  always @(negedge clk)
    if (first_rise == 0 && cycle > rise_after && (ref_ready || cur_ready))
      first_rise = cycle;

  // SENDER PATTERNS

  function automatic int sender_period(input int pattern);
    case (pattern)
      SENDER_EVEN, SENDER_ODD, SENDER_FOLLOW: return 2;
      SENDER_EIGHTH: return 8;
      default: return 1;
    endcase
  endfunction

  function automatic string sender_name(input int pattern);
    case (pattern)
      SENDER_EVEN: return "both valids high in even cycles";
      SENDER_ODD: return "both valids high in odd cycles";
      SENDER_EIGHTH: return "ref_valid high one cycle in eight";
      SENDER_FOLLOW: return "each valid following its ready of the cycle before, last beats one cycle late";
      default: return "random gaps";
    endcase
  endfunction

  // Whether an input offers its next beat in this cycle. Index 0 is the reference input.
  function automatic bit sender_offers(input int index, input bit last);
    case (sender)
      SENDER_EVEN: return cycle % 2 == 0;
      SENDER_ODD: return cycle % 2 == 1;
      SENDER_EIGHTH: return index == 1 || cycle % 8 == 0;
      SENDER_FOLLOW: begin
        if (!last)
          held_back[index] = 1'b0;
        if (!ready_before[index])
          return 1'b0;
        if (last && !held_back[index]) begin
          held_back[index] = 1'b1;
          return 1'b0;
        end
        return 1'b1;
      end
      default: return !chance((index == 0) ? ref_gap_percent : cur_gap_percent);
    endcase
  endfunction

  function automatic int sender_of_pair(input int pair);
    int first;
    first = 0;
    foreach (session_pictures[index]) begin
      first += picture_width[session_pictures[index]] * picture_height[session_pictures[index]];
      if (pair < first)
        return picture_sender[session_pictures[index]];
    end
    return SENDER_GAPS;
  endfunction

  function automatic string refill_report();
    string report;
    report = $sformatf("pair (%0d, %0d) of picture %0d has %0d of %0d reference beats and %0d of 64 current beats accepted",
                       refill_x, refill_y, refill_picture, refill_reference, refill_reference_total, refill_current);
    if (refill_reference == refill_reference_total - 1)
      report = {report, $sformatf(", its last reference beat (%0d) offered and not accepted", refill_reference)};
    if (refill_current == 63)
      report = {report, ", its last current beat (63) offered and not accepted"};
    return report;
  endfunction

  // Under a sender pattern each decision must come within the pair budget, which holds with a
  // beat offered in every cycle, plus the cycles by which the sender spaces a row start's 80
  // beats. The time counts from the decision before, from the first ready after a reset, or
  // from the end of writes for which the bench held the inputs.
  bit ready_seen;
  int bound_decisions;
  longint bound_start;

  always @(negedge clk) begin
    int pattern;
    int bound;
    if (!rst_n)
      ready_seen = 1'b0;
    if (!ready_seen || decisions_seen != bound_decisions || writes_done > bound_start) begin
      bound_decisions = decisions_seen;
      bound_start = cycle;
    end
    ready_seen = ready_seen || ref_ready || cur_ready;
    pattern = sender_of_pair(decisions_seen - session_base);
    bound = PAIR_BUDGET + 80 * (sender_period(pattern) - 1);
    if (pattern != SENDER_GAPS && cycle - bound_start > bound)
      fail($sformatf("hang under a sender pattern (%s): no decision for pair %0d within %0d cycles; %s",
                     sender_name(pattern), decisions_seen - session_base, bound, refill_report()));
  end

  // STREAMING

  task automatic stream_session(output bit reset_reached);
    int picture_index;
    int slot;
    int x;
    int y;
    int pair;
    int ref_count;
    int cur_count;
    int ref_total;
    int ref_limit;
    int cur_limit;
    bit ref_taken;
    bit cur_taken;
    bit configured;
    bit ring_reset_started [8];

    reset_reached = 1'b0;
    picture_index = 0;
    slot = session_pictures[0];
    x = 0;
    y = 0;
    pair = 0;
    ref_count = 0;
    cur_count = 0;
    configured = 1'b0;
    for (int index = 0; index < 8; index++)
      ring_reset_started[index] = 1'b0;
    refill_cycle.delete();
    writes_done = 0;
    ready_before = '{1'b0, 1'b0};
    held_back = '{1'b0, 1'b0};

    // The first beats are offered at once, while the readies are still low.
    ref_valid = 1'b1;
    ref_data = reference_beat(slot, 0, 0, 0);
    cur_valid = 1'b1;
    cur_data = current_beat(slot, 0, 0, 0);
    ref_taken = ref_valid && ref_ready;
    cur_taken = cur_valid && cur_ready;

    forever begin
      @(negedge clk);
      if (ref_taken)
        ref_count++;
      if (cur_taken)
        cur_count++;
      beats_taken = beats_taken + int'(ref_taken) + int'(cur_taken);
      ref_taken = 1'b0;
      cur_taken = 1'b0;
      ref_total = (x == 0) ? 80 : 40;

      // next pair
      if (ref_count == ref_total && cur_count == 64) begin
        refill_cycle[pair] = cycle;
        if (has_writes(pair, 1'b1))
          apply_writes_during(pair);
        pair++;
        ref_count = 0;
        cur_count = 0;
        configured = 1'b0;
        x++;
        if (x == picture_width[slot]) begin
          x = 0;
          y++;
          if (y == picture_height[slot]) begin
            y = 0;
            picture_index++;
            if (picture_index == session_pictures.size()) begin
              ref_valid = 1'b0;
              cur_valid = 1'b0;
              return;
            end
            slot = session_pictures[picture_index];
          end
        end
        ref_total = (x == 0) ? 80 : 40;
      end

      // core reset in mid-refill, with both valids left high
      if (pair == core_reset_pair && ref_count >= core_reset_beats && cur_count >= core_reset_beats) begin
        ref_valid = 1'b1;
        cur_valid = 1'b1;
        reset_reached = 1'b1;
        return;
      end

      // ring reset in mid-traffic
      foreach (ring_reset_pair[index]) begin
        if (pair == ring_reset_pair[index] && ref_count >= ring_reset_beats[index] && !ring_reset_started[index]) begin
          ring_reset_started[index] = 1'b1;
          fork
            ring_reset_sequence();
          join_none
        end
      end

      // configuration point after the first beats of a pair
      if (!configured && has_writes(pair) && ref_count >= 1 && cur_count >= 1) begin
        ref_valid = 1'b0;
        cur_valid = 1'b0;
        apply_writes(pair);
        if (test_name == "ring_reset" && clears_output_stall(pair)) begin
          stall_before_reset = 1'b1;
          fork
            hold_decision(session_base + pair);
          join_none
        end
        if (test_name == "registers" && pair == status_pair) begin
          status_while_paused();
          fork
            status_while_running();
          join_none
        end
        configured = 1'b1;
        @(negedge clk);
      end

      // offer beats
      ref_limit = ref_total;
      cur_limit = 64;
      if (pair == core_reset_pair) begin
        ref_limit = core_reset_beats;
        cur_limit = core_reset_beats;
      end else if (!configured && has_writes(pair)) begin
        ref_limit = 1;
        cur_limit = 1;
      end
      sender = picture_sender[slot];
      refill_picture = picture_index;
      refill_x = x;
      refill_y = y;
      refill_reference = ref_count;
      refill_current = cur_count;
      refill_reference_total = ref_total;
      ref_valid = ref_count < ref_limit && sender_offers(0, ref_count == ref_total - 1);
      ref_data = ref_valid ? reference_beat(slot, x, y, ref_count) : {next_random(), next_random(), next_random(), next_random()};
      cur_valid = cur_count < cur_limit && sender_offers(1, cur_count == 63);
      cur_data = cur_valid ? current_beat(slot, x, y, cur_count) : {next_random(), next_random()};
      ready_before = '{ref_ready, cur_ready};
      ref_taken = ref_valid && ref_ready;
      cur_taken = cur_valid && cur_ready;
    end
  endtask

  task automatic configure_session();
    wait_core_alive(1'b1);
    apply_writes(BEFORE_ARMING);
  endtask

  task automatic run_plan();
    int index;
    int next;
    bit last;
    bit reset_reached;
    index = 0;
    session_base = 0;
    session_number = 0;
    forever begin
      gather_session(index, next, last);
      status_pair = picture_width[session_pictures[0]] * picture_height[session_pictures[0]];
      fork
        stream_session(reset_reached);
        configure_session();
      join
      if (reset_reached) begin
        core_reset_sequence();
        session_base = session_base + core_reset_pair;
      end
      if (last)
        return;
      index = next;
      session_number++;
    end
  endtask

  // REGISTER ACCESS BEFORE ARMING

  task automatic register_checks();
    logic [7:0] back_hop;
    logic [7:0] back_control;
    logic [7:0] back_data;
    wait_core_alive(1'b1);
    expect_register(REG_LAMBDA, 8'h04, "reset value");
    expect_register(REG_BIAS_LOW, 8'h00, "reset value");
    expect_register(REG_BIAS_HIGH, 8'h00, "reset value");
    expect_register(REG_WIDTH, 8'h77, "reset value");
    expect_register(REG_HEIGHT, 8'h21, "reset value");
    expect_register(REG_CONTROL, 8'h00, "reset value");
    expect_register(REG_STATUS, 8'h01, "reset value");
    expect_register(REG_STATUS_CLEAR, 8'h00, "reset value");

    // every register written and read back
    ring_write(REG_LAMBDA, 8'h5A);
    ring_write(REG_BIAS_LOW, 8'hC3);
    expect_register(REG_BIAS_LOW, 8'hC3, "staged bias_low");
    expect_register(REG_BIAS_HIGH, 8'h00, "bias_high before its write");
    ring_write(REG_BIAS_HIGH, 8'h81);
    ring_write(REG_WIDTH, 8'hFF);
    ring_write(REG_HEIGHT, 8'hFF);
    ring_write(REG_CONTROL, 8'hFD);
    ring_write(REG_STATUS, 8'hFF);
    ring_write(REG_STATUS_CLEAR, 8'hFF);
    expect_register(REG_LAMBDA, 8'h5A, "written");
    expect_register(REG_BIAS_LOW, 8'hC3, "written");
    expect_register(REG_BIAS_HIGH, 8'h81, "written");
    expect_register(REG_WIDTH, 8'hFF, "written");
    expect_register(REG_HEIGHT, 8'h3F, "written");
    expect_register(REG_CONTROL, 8'h01, "written");
    expect_register(REG_STATUS, 8'h01, "written read-only");
    expect_register(REG_STATUS_CLEAR, 8'h00, "written");

    // frames for another node pass unchanged
    ring_acquire();
    ring_send(8'h01, 8'h80 | 8'(REG_LAMBDA), 8'h11, back_hop, back_control, back_data);
    if (back_hop != 8'h00 || back_control != 8'h80 || back_data != 8'h11)
      error($sformatf("write for the next node came back as %02h %02h %02h", back_hop, back_control, back_data));
    ring_send(8'h05, 8'(REG_WIDTH), 8'h6C, back_hop, back_control, back_data);
    if (back_hop != 8'h04 || back_control != 8'h03 || back_data != 8'h6C)
      error($sformatf("read for another node came back as %02h %02h %02h", back_hop, back_control, back_data));
    ring_release();
    expect_register(REG_LAMBDA, 8'h5A, "after a write for the next node");

    // bits 6:3 of the control byte are ignored
    expect_register(32'h78 | REG_HEIGHT, 8'h3F, "read with bits 6:3 set");
    ring_write(32'h78 | REG_LAMBDA, 8'h22);
    expect_register(REG_LAMBDA, 8'h22, "written with bits 6:3 set");

    // a byte outside a frame passes on
    ring_acquire();
    @(negedge ring_clk);
    ring_in = 8'h3C;
    @(negedge ring_clk);
    ring_in = 8'h00;
    repeat (4) @(negedge ring_clk);
    if (rx_stray.size() != 1 || rx_stray[0] != 8'h3C)
      error("a byte outside a frame did not pass unchanged");
    ring_release();
    expect_register(REG_WIDTH, 8'hFF, "after a byte outside a frame");
  endtask

  // MAIN
  // test=random plays its plans one after another, each from a reset of both domains, unless
  // +seed picks one.

  initial begin
    round = 0;
    do begin
      run_case();
      round++;
    end while (errors == 0 && test_name == "random" && !$test$plusargs("seed=") && round < RANDOM_PLANS);
    if (errors != 0)
      $display("BENCH FAIL %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

  task automatic run_case();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    case_name = (test_name == "random") ? $sformatf("random_%0d", seed) : test_name;
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    ref_gap_percent = 0;
    if (round > 0) begin
      seed = seed + round;
      case_name = $sformatf("random_%0d", seed);
      random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    end
    cur_gap_percent = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    burst_pair = (test_name == "registers") ? 2 : -2;
    case (test_name)
      "random": begin
        ref_gap_percent = 10 + int'(next_random() % 40);
        cur_gap_percent = 10 + int'(next_random() % 40);
        ready_mode = READY_RANDOM;
        ready_percent = 60 + int'(next_random() % 40);
      end
      "backpressure": begin
        ref_gap_percent = 30;
        cur_gap_percent = 45;
      end
      "core_reset", "ring_reset", "extremes": begin
        ref_gap_percent = 8;
        cur_gap_percent = 8;
      end
      default: ;
    endcase

    errors = 0;
    cycle = 0;
    decisions_seen = 0;
    start_written = 1'b0;
    ring_busy = 1'b0;
    dec_hold = 1'b0;
    stall_before_reset = 1'b0;
    stall_kept = 1'b0;
    transfers = 0;
    reset_parities = 0;
    ring_reset_parities = 0;
    beats_taken = 0;
    rx_state = 0;
    writes_done = 0;
    first_rise = 0;
    rise_after = 0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ref_valid = 1'b0;
    ref_data = '0;
    cur_valid = 1'b0;
    cur_data = '0;
    dec_ready = 1'b1;
    ring_in = 8'h00;
    test_mode = 1'b0;
    load_files();
    $display("run %s: %0d pictures, %0d decisions expected, cases made for %0d candidates", case_name, picture_total,
             expected_count, plan[plan_length - 1][39:32]);

    // Both resets rise and fall again within the first nanosecond, before any clock
    // edge, so that a gate-level flop sees an edge of its asynchronous reset and leaves
    // its power-up state.
    #0.5;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #102.3;
    ring_rst_n = 1'b1;
    #48.1;
    rst_n = 1'b1;
    transfers = 1;
    repeat (3) @(posedge ring_clk);

    if (test_name == "registers")
      register_checks();
    if (test_name == "backpressure")
      fork
        backpressure_pattern();
      join_none
    if (test_name == "ring_reset")
      fork
        ring_reset_status();
      join_none
    if (test_name == "workload")
      fork
        workload_status();
      join_none
    if (test_name == "reset_timing") begin
      release_timing();
      short_reset_sweep();
    end

    run_plan();
    wait_decisions(expected_count);
    repeat (1500) @(posedge clk);
    while (ring_busy)
      @(posedge clk);
    if (test_name == "config")
      transfer_timing();

    if (test_name == "core_reset" && reset_parities != 3)
      error("core resets did not come after both an even and an odd number of transfers");
    if (test_name == "ring_reset" && ring_reset_parities != 3)
      error("ring resets did not come after both an even and an odd number of transfers");
    if (test_name == "workload")
      $display("FIGURE pair_cycles %0d", (last_decision_cycle - first_decision_cycle + (longint'(expected_count) - 1) / 2) / (longint'(expected_count) - 1));
    $display("%0d decisions checked in %0d cycles", decisions_seen, cycle);
  endtask

  // dec_ready high, then toggling every cycle, then low for 2,000 cycles, then random, then toggling.
  task automatic backpressure_pattern();
    wait_decisions(2);
    ready_mode = READY_TOGGLE;
    wait_decisions(5);
    dec_hold = 1'b1;
    while (!dec_valid)
      @(posedge clk);
    repeat (2000) @(posedge clk);
    dec_hold = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_decisions(9);
    ready_mode = READY_TOGGLE;
  endtask

  // The last transfer ahead of the first ring reset clears output stalled, and the flag is set
  // again before the reset. The ring reset must not make the core apply that clear a second time.
  task automatic ring_reset_status();
    logic [7:0] value;
    wait_decisions(ring_reset_pair[0] + 3);
    ring_read(REG_STATUS, value);
    if (value[1:0] != 2'b11)
      error($sformatf("status after the ring reset and two search starts reads %02h", value));
    if (!stall_kept)
      error("no output stall between the last clear and the first ring reset");
    else if (!value[3])
      error($sformatf("status after the ring reset reads %02h: output stalled, set after the last clear, was cleared again", value));
  endtask

  // Holds the decision that follows the first count ones until the ring reset sequence lets it go.
  task automatic hold_decision(input int count);
    wait_decisions(count);
    dec_hold = 1'b1;
  endtask

  // With both inputs always valid and dec_ready always high, no sticky flag may be set.
  task automatic workload_status();
    for (int count = 1; count < expected_count - 1; count += 6) begin
      wait_decisions(count);
      expect_status(8'h03, $sformatf("after %0d decisions with inputs always valid", count));
    end
  endtask

  // RESET TIMING

  // Both clocks come back to the same phase every 1,880 ns (250 clk and 47 ring_clk periods).
  localparam real JOINT_PERIOD = 1880.0;

  function automatic bit joint_period_fits();
    real clk_periods;
    clk_periods = JOINT_PERIOD / period_ns;
    return clk_periods - $floor(clk_periods + 0.5) < 1.0e-6 && $floor(clk_periods + 0.5) - clk_periods < 1.0e-6;
  endfunction

  task automatic wait_joint_phase();
    do
      @(negedge ring_clk);
    while ($realtime - JOINT_PERIOD * $floor($realtime / JOINT_PERIOD) > RING_PERIOD);
  endtask

  real probe_start;
  real probe_release;

  // Releases rst_n at a time within the joint period and reads status bit 0 in a frame started
  // at the same point of every joint period.
  task automatic release_probe(input real moment, output bit alive, output real released);
    logic [7:0] value;
    rst_n = 1'b0;
    start_written = 1'b0;
    repeat (6) @(posedge ring_clk);
    ring_acquire();
    wait_joint_phase();
    probe_start = JOINT_PERIOD * $floor($realtime / JOINT_PERIOD);
    fork
      begin
        #(probe_start + moment - $realtime);
        rst_n = 1'b1;
        probe_release = $realtime;
      end
    join_none
    ring_read_locked(REG_STATUS, value);
    ring_release();
    alive = value[0];
    wait (rst_n);
    released = probe_release - probe_start;
    if (verbose)
      $display("release probe at %0.3f ns of the joint period: status %02h", released, value);
  endtask

  // The core reset synchroniser is the ring's own design, so the core leaves reset on the second
  // clk edge after rst_n rises and its alive flop is set on the third. The latest release that
  // status bit 0 still shows is found by bisection; it must lie just ahead of a clk edge from which
  // exactly three clk edges come before the ring_clk edge that samples the alive level.
  task automatic release_timing();
    real early;
    real late;
    real middle;
    real released;
    real edge_time;
    real ring_edge;
    real half;
    bit alive;
    int edges;
    half = period_ns / 2.0;
    if (!joint_period_fits())
      fail($sformatf("release timing needs a clk period that divides %0.0f ns, not %0.3f ns", JOINT_PERIOD, period_ns));
    wait_core_alive(1'b1);
    release_probe(80.0, alive, released);
    if (!alive)
      error("status bit 0 not set by a release 40 ns ahead of a status read");
    early = released;
    release_probe(440.0, alive, released);
    if (alive)
      error("status bit 0 set by a release after the status read");
    late = released;
    while (late - early > period_ns / 16.0) begin
      middle = (early + late) / 2.0;
      // no release on a clk edge
      edge_time = half + period_ns * $floor((middle - half) / period_ns + 0.5);
      if (middle - edge_time < 0.05 && edge_time - middle < 0.05)
        middle = middle + 0.1;
      release_probe(middle, alive, released);
      if (alive)
        early = released;
      else
        late = released;
    end
    edge_time = half + period_ns * $ceil((early - half) / period_ns);
    if (edge_time >= late) begin
      error($sformatf("status bit 0 changes between releases %0.3f and %0.3f ns with no clk edge between", early, late));
    end else begin
      ring_edge = RING_FIRST_RISE + RING_PERIOD * $ceil((edge_time - RING_FIRST_RISE) / RING_PERIOD);
      edges = 0;
      while (edge_time + edges * period_ns < ring_edge)
        edges++;
      $display("release timing: last release seen %0.3f ns, first missed %0.3f ns, %0d clk edges before the sampling ring_clk edge",
               early, late, edges);
      if (edges != 3)
        error($sformatf("core alive level set %0d clk edges after the rst_n release, expected 3", edges));
    end
    wait_core_alive(1'b1);
  endtask

  // In test mode rst_n reaches the core directly, so a pulse between two clk edges resets it
  // without a clock edge. The pulse is swept over the cycles around the search start of pair (0, 0).
  task automatic short_reset_sweep();
    int next;
    bit last;
    gather_session(0, next, last);
    for (int delay = 0; delay < 16; delay++) begin
      wait_core_alive(1'b1);
      apply_writes(BEFORE_ARMING);
      refill_first_pair(session_pictures[0]);
      test_mode = 1'b1;
      repeat (delay) @(negedge clk);
      #(period_ns * 0.1);
      rst_n = 1'b0;
      start_written = 1'b0;
      #(period_ns * 0.25);
      rst_n = 1'b1;
      repeat (4) @(negedge clk);
      test_mode = 1'b0;
    end
    repeat (1000) @(negedge clk);
    if (decisions_seen != 0)
      error($sformatf("%0d decisions after searches dropped by core resets", decisions_seen));
  endtask

  task automatic refill_first_pair(input int slot);
    int ref_count;
    int cur_count;
    bit ref_taken;
    bit cur_taken;
    ref_count = 0;
    cur_count = 0;
    ref_taken = 1'b0;
    cur_taken = 1'b0;
    while (ref_count < 80 || cur_count < 64) begin
      @(negedge clk);
      ref_count = ref_count + int'(ref_taken);
      cur_count = cur_count + int'(cur_taken);
      beats_taken = beats_taken + int'(ref_taken) + int'(cur_taken);
      ref_valid = ref_count < 80;
      ref_data = ref_valid ? reference_beat(slot, 0, 0, ref_count) : '0;
      cur_valid = cur_count < 64;
      cur_data = cur_valid ? current_beat(slot, 0, 0, cur_count) : '0;
      ref_taken = ref_valid && ref_ready;
      cur_taken = cur_valid && cur_ready;
    end
  endtask

  // TRANSFER TIMING
  // A picture start written while the block is armed makes a transfer that changes nothing in
  // the core, and control bit 1 reads 1 until the ring has closed it. The core takes the request
  // edge through two synchroniser stages, waits three cycles and loads in the next, so its
  // acknowledge changes on the sixth clk edge after the request edge, five periods after the first.
  // Whether the ring samples it on its next edge or the one after depends on the phase of the two
  // clocks, so over the 47 phases the time to the close takes two values one ring cycle apart.
  localparam int PHASES = 47;

  function automatic int ring_edge_after(input real moment);
    return int'($floor((moment - RING_FIRST_RISE) / RING_PERIOD)) + 1;
  endfunction

  // Ring cycles from a request made on ring_clk edge ring_edge to the edge that first samples the acknowledge
  function automatic int acknowledge_cycles(input int ring_edge);
    real request_time;
    real first_clk;
    request_time = RING_FIRST_RISE + RING_PERIOD * ring_edge;
    first_clk = period_ns / 2.0 + period_ns * ($floor((request_time - period_ns / 2.0) / period_ns) + 1.0);
    return int'($ceil((first_clk + 5.0 * period_ns - request_time) / RING_PERIOD));
  endfunction

  // A start write whose data byte is taken on a ring_clk edge of the given phase, then after gap
  // idle bytes a read of control; returns bit 1 of the read.
  task automatic start_probe(input int phase, input int gap, output bit pending);
    logic [7:0] frames [$];
    int received;
    int waited;
    frames = '{RING_START, 8'h00, 8'h80 | 8'(REG_CONTROL), 8'h02};
    repeat (gap)
      frames.push_back(8'h00);
    frames = {frames, RING_START, 8'h00, 8'(REG_CONTROL), 8'h00};
    ring_acquire();

    // the previous start closed, then the phase
    repeat (12) @(negedge ring_clk);
    do
      @(negedge ring_clk);
    while (ring_edge_after($realtime) % PHASES != (phase + PHASES - 3) % PHASES);
    received = rx_hop.size();
    foreach (frames[index]) begin
      ring_in = frames[index];
      @(negedge ring_clk);
    end
    ring_in = 8'h00;
    waited = 0;
    while (rx_hop.size() < received + 2) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 8)
        fail("start write and control read did not come back");
    end
    ring_release();
    if (rx_hop[received] != 8'hFF || rx_control[received] != (8'h80 | 8'(REG_CONTROL)) || rx_data[received] != 8'h02)
      error($sformatf("start write came back as %02h %02h %02h", rx_hop[received], rx_control[received], rx_data[received]));
    if (rx_hop[received + 1] != 8'hFF || rx_control[received + 1] != 8'(REG_CONTROL) || (rx_data[received + 1] & 8'hFD) != 8'h00)
      error($sformatf("control read came back as %02h %02h %02h", rx_hop[received + 1], rx_control[received + 1], rx_data[received + 1]));
    pending = rx_data[received + 1][1];
  endtask

  // Finds for every phase the shortest gap at which the read sees the start closed. The ring's own
  // stages ahead of the request are not given by the specification, so the measured pattern may
  // match the expected one at any shift.
  task automatic transfer_timing();
    int latency [PHASES];
    int shortest;
    int gap;
    int longer;
    int request_shift;
    bit pending;
    bit matched;
    string listing;
    if (!joint_period_fits())
      fail($sformatf("transfer timing needs a clk period that divides %0.0f ns, not %0.3f ns", JOINT_PERIOD, period_ns));
    shortest = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      gap = shortest;
      start_probe(phase, gap, pending);
      if (pending) begin
        while (pending) begin
          gap++;
          if (gap > 40)
            fail("control bit 1 still reads 1 forty ring cycles after a start write");
          start_probe(phase, gap, pending);
        end
        latency[phase] = gap;
      end else begin
        while (!pending && gap > 0) begin
          gap--;
          start_probe(phase, gap, pending);
        end
        if (!pending)
          fail("control bit 1 reads 0 in a read right behind a start write");
        latency[phase] = gap + 1;
      end
      if (phase == 0 || latency[phase] < shortest)
        shortest = latency[phase];
    end

    longer = 0;
    listing = "";
    foreach (latency[phase]) begin
      longer += int'(latency[phase] > shortest);
      listing = {listing, $sformatf("%0d", latency[phase] - shortest)};
    end
    request_shift = -1;
    for (int shift = 0; shift < PHASES; shift++) begin
      matched = 1'b1;
      foreach (latency[phase])
        if (latency[phase] - acknowledge_cycles(phase + shift) != latency[0] - acknowledge_cycles(shift))
          matched = 1'b0;
      if (matched && request_shift < 0)
        request_shift = shift;
    end
    $display("transfer timing: start closed %0d ring cycles after its write in %0d phases and one later in %0d (%s)",
             shortest + 4, PHASES - longer, longer, listing);
    if (request_shift < 0)
      error("start transfer closes at ring cycles that do not follow a three-cycle wait in the core");
    else
      $display("transfer timing: as expected for a request made %0d ring cycles after the write", request_shift);
  endtask

  // WATCHDOG
  // A stall is declared after 30,000 cycles without an accepted beat, a decision or a ring frame.
  longint progress_cycle;
  int progress_count;

  always @(negedge clk) begin
    if (progress_count != decisions_seen + rx_hop.size() + beats_taken) begin
      progress_count = decisions_seen + rx_hop.size() + beats_taken;
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > 30000) begin
      fail($sformatf("no progress for 30000 cycles: %0d of %0d decisions", decisions_seen, expected_count));
    end
  end

  always @(negedge clk)
    if (expected_count != 0 && cycle > expected_count * 2500 + 60000)
      fail($sformatf("watchdog: %0d of %0d decisions after %0d cycles", decisions_seen, expected_count, cycle));

endmodule
