`timescale 1ns/1ps

module config_sync_tb;

  // PROBES
  // The first stages whose resolution is skewed, and the core's sticky flags, which time the
  // stimulus of one check. A renamed crossing is given here or by +define.
`ifndef CORE_SIDE_ALIVE
  `define CORE_SIDE_ALIVE u_config_sync.u_ring_alive_sync
`endif
`ifndef CORE_SIDE_REQUEST
  `define CORE_SIDE_REQUEST u_config_sync.u_config_request_sync
`endif
`ifndef RING_SIDE_LEVEL
  `define RING_SIDE_LEVEL u_config_sync.u_config_needed_sync
`endif
`ifndef RING_SIDE_ACK
  `define RING_SIDE_ACK u_config_sync.u_config_ack_sync
`endif
`ifndef CORE_FLAGS
  `define CORE_FLAGS u_config_sync.flags
`endif

  // TIMING
  localparam real CLK_PERIOD = 7.52;
  localparam real RING_PERIOD = 40.0;
  localparam real JOINT_PERIOD = 1880.0;   // 250 clk and 47 ring_clk periods
  localparam real SWEEP_STEP = 41.17;      // 1.17 ns against ring_clk and 3.57 ns against clk
  localparam int RESEND_LIMIT = 12;        // ring cycles
  localparam int ARM_LIMIT = 20;
  localparam int QUIET_CYCLES = 60;
  localparam real WATCHDOG_NS = 5.0e6;

  // TRIALS
  localparam int SHORT_TRIALS = 48;
  localparam int LONG_TRIALS = 8;
  localparam int RING_TRIALS = 24;
  localparam int SKEW_TRIALS = 36;
  localparam int START_RESET_TRIALS = 8;
  localparam int START_RESEND_TRIALS = 16;
  localparam int REPLAY_TRIALS = 12;
  localparam int RACE_TRIALS = 48;

  localparam logic [38:0] RESET_SET = {8'h04, 16'h0000, 8'h77, 6'h21, 1'b0};

  // CLOCKS, RESETS AND DESIGN
  logic        clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic [7:0]  ring_in;
  logic [7:0]  ring_out;
  logic [7:0]  ring_status;
  logic [7:0]  reg_lambda;
  logic [15:0] reg_bias;
  logic [7:0]  commit_width_m1;
  logic [5:0]  commit_height_m1;
  logic        commit_field_order;
  logic        reg_written;
  logic        cmd_picture_start;
  logic [5:0]  cmd_status_clear;
  logic        start_pending;
  logic        search_start;
  logic        ev_picture_done;
  logic        ev_output_stall;
  logic        ev_input_starved;
  logic [7:0]  cfg_lambda;
  logic [15:0] cfg_bias;
  logic [7:0]  cfg_width_m1;
  logic [5:0]  cfg_height_m1;
  logic        cfg_field_order;
  logic        armed;

  mbaff_ring u_ring (.*);
  mbaff_config_sync u_config_sync (.*);

  wire [38:0] core_set = {cfg_lambda, cfg_bias, cfg_width_m1, cfg_height_m1, cfg_field_order};
  wire [14:0] core_geometry = {cfg_width_m1, cfg_height_m1, cfg_field_order};

  real ring_phase;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("ring_phase_ns=%f", ring_phase))
      ring_phase = 33.7;
    if (ring_phase <= 0.0 || ring_phase > RING_PERIOD)
      $fatal(1, "ring_phase_ns must lie in (0, 40]");
    ring_clk = 1'b0;
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // REPORTING
  localparam int CASES = 5;
  int trials [CASES];
  int misses [CASES];
  int lags [CASES];
  int current_case;

  function automatic string label(input int number);
    case (number)
      0: return "1a";
      1: return "1b";
      2: return "2";
      3: return "3";
      default: return "4";
    endcase
  endfunction

  function automatic real joint_phase();
    return $realtime - JOINT_PERIOD * $floor($realtime / JOINT_PERIOD);
  endfunction

  function automatic string reset_kind(input bit short, input int cycles);
    if (short)
      return "one-cycle";
    return $sformatf("%0d-ring-cycle", cycles);
  endfunction

  function automatic string verdict(input int number);
    if (misses[number] == 0)
      return "PASS";
    return "FAIL";
  endfunction

  task automatic miss(input int number, input string message);
    misses[number]++;
    if (misses[number] <= 4)
      $display("MISS %s at %0.2f ns: %s", label(number), $realtime, message);
  endtask

  // Each check is tallied under its name, and a miss is reported with its circumstances.
  localparam int CHECKS = 32;
  string check_name [CHECKS];
  int    check_case [CHECKS];
  int    check_trials [CHECKS];
  int    check_misses [CHECKS];
  int    check_count;

  task automatic judge(input int number, input string name, input bit ok, input string message);
    int index;
    index = 0;
    while (index < check_count && (check_name[index] != name || check_case[index] != number))
      index++;
    if (index == check_count) begin
      if (check_count == CHECKS)
        $fatal(1, "more than %0d checks", CHECKS);
      check_name[index] = name;
      check_case[index] = number;
      check_trials[index] = 0;
      check_misses[index] = 0;
      check_count++;
    end
    check_trials[index]++;
    if (!ok) begin
      check_misses[index]++;
      miss(number, message);
    end
  endtask

  // RING MODEL
  logic [7:0]  model_lambda;
  logic [7:0]  model_bias_low;
  logic [15:0] model_bias;
  logic [7:0]  model_width;
  logic [5:0]  model_height;
  logic        model_order;
  logic [7:0]  commit_width;
  logic [5:0]  commit_height;
  logic        commit_order;

  task automatic model_reset();
    model_lambda = 8'h04;
    model_bias_low = 8'h00;
    model_bias = 16'h0000;
    model_width = 8'h77;
    model_height = 6'h21;
    model_order = 1'b0;
    commit_width = 8'h77;
    commit_height = 6'h21;
    commit_order = 1'b0;
  endtask

  function automatic logic [38:0] ring_set();
    return {model_lambda, model_bias, commit_width, commit_height, commit_order};
  endfunction

  // RING CONTROLLER
  real write_time;      // ring_clk edge that applied the last write

  task automatic ring_frame(input logic [7:0] command, input logic [7:0] data, output logic [7:0] back);
    @(negedge ring_clk);
    ring_in = 8'hA5;
    @(negedge ring_clk);
    ring_in = 8'h00;
    @(negedge ring_clk);
    ring_in = command;
    @(negedge ring_clk);
    ring_in = data;
    @(posedge ring_clk);
    write_time = $realtime;
    @(negedge ring_clk);
    back = ring_out;
    ring_in = 8'h00;
  endtask

  task automatic write_register(input int index, input logic [7:0] value);
    logic [7:0] back;
    ring_frame(8'h80 | 8'(index), value, back);
    case (index)
      0: model_lambda = value;
      1: model_bias_low = value;
      2: model_bias = {value, model_bias_low};
      3: model_width = value;
      4: model_height = value[5:0];
      5: begin
        model_order = value[0];
        if (value[2]) begin
          commit_width = model_width;
          commit_height = model_height;
          commit_order = model_order;
        end
      end
      default: ;
    endcase
  endtask

  task automatic read_register(input int index, output logic [7:0] value);
    ring_frame(8'(index), 8'h00, value);
  endtask

  // WAITS
  int waited;           // ring cycles of the last wait
  int resend_worst;     // ring cycles from a core reset release to the resend
  int arm_worst;        // ring cycles from a start, or the release after it, to armed

  task automatic note_arming(input real since);
    int cycles;
    cycles = int'($ceil(($realtime - since) / RING_PERIOD));
    if (cycles > arm_worst)
      arm_worst = cycles;
  endtask

  task automatic wait_set(input logic [38:0] wanted, input int cycles, output bit reached);
    reached = core_set === wanted;
    for (waited = 0; waited < cycles && !reached; waited++) begin
      @(posedge ring_clk);
      reached = core_set === wanted;
    end
  endtask

  task automatic wait_armed(input int cycles, output bit reached);
    reached = armed === 1'b1;
    for (waited = 0; waited < cycles && !reached; waited++) begin
      @(posedge ring_clk);
      reached = armed === 1'b1;
    end
  endtask

  task automatic wait_phase(input int trial);
    real offset;
    real target;
    offset = SWEEP_STEP * trial - JOINT_PERIOD * $floor(SWEEP_STEP * trial / JOINT_PERIOD);
    target = JOINT_PERIOD * $ceil($realtime / JOINT_PERIOD) + offset;
    #(target - $realtime);
  endtask

  // Every field differs from its reset value, so a set of defaults in the core is seen.
  task automatic prepare(input int number, input int trial, input bit start, output bit ready);
    logic [15:0] bias;
    bit reached;
    bias = 16'hA500 + 16'(37 * trial);
    write_register(0, 8'h40 + 8'(trial));
    write_register(1, bias[7:0]);
    write_register(2, bias[15:8]);
    write_register(3, 8'h10 + 8'(trial % 64));
    write_register(4, 8'(3 + trial % 29));
    write_register(5, {5'd0, 1'b1, start, 1'(trial)});
    wait_set(ring_set(), RESEND_LIMIT, reached);
    if (reached && start) begin
      wait_armed(ARM_LIMIT, reached);
      if (reached && waited > 0)
        note_arming(write_time);
    end
    ready = reached;
    judge(number, "trial set up", ready, $sformatf("setup of trial %0d: core holds %h armed %b, ring set %h", trial, core_set, armed, ring_set()));
  endtask

  // RESETS
  real reset_phase;

  task automatic core_reset_short();
    reset_phase = joint_phase();
    core_rst_n = 1'b0;
    @(posedge clk);
    #0.3;
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_long(input int cycles);
    reset_phase = joint_phase();
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    @(posedge clk);
    #0.3;
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    reset_phase = joint_phase();
    ring_rst_n = 1'b0;
    model_reset();
    repeat (3) @(posedge ring_clk);
    #0.3;
    ring_rst_n = 1'b1;
  endtask

  // RESOLUTION SKEW
  // A first synchroniser stage that samples its input while it changes can settle either way,
  // so two crossings launched by one edge may arrive a destination cycle apart in either order.
  // While a lag is requested the bench holds that first stage at its old value for one cycle
  // after each change, which is the late outcome of the resolution.
  bit   lag_alive;
  bit   lag_request;
  bit   lag_ring;
  bit   lag_ack;
  logic alive_seen;
  logic request_seen;
  logic ring_seen_level;
  logic ack_seen;
  bit   alive_held;
  bit   request_held;
  bit   ring_held;
  bit   ack_held;

  always @(posedge clk) begin
    #0.01;
    if (alive_held) begin
      alive_held = 1'b0;
    end else if (lag_alive && core_rst_n && `CORE_SIDE_ALIVE.first !== alive_seen) begin
      force `CORE_SIDE_ALIVE.first = alive_seen;
      alive_held = 1'b1;
      lags[current_case]++;
    end
    alive_seen = `CORE_SIDE_ALIVE.first;
  end

  always @(posedge clk) begin
    #0.01;
    if (request_held) begin
      request_held = 1'b0;
    end else if (lag_request && core_rst_n && `CORE_SIDE_REQUEST.first !== request_seen) begin
      force `CORE_SIDE_REQUEST.first = request_seen;
      request_held = 1'b1;
      lags[current_case]++;
    end
    request_seen = `CORE_SIDE_REQUEST.first;
  end

  always @(negedge clk) begin
    if (alive_held)
      release `CORE_SIDE_ALIVE.first;
    if (request_held)
      release `CORE_SIDE_REQUEST.first;
  end

  always @(posedge ring_clk) begin
    #0.01;
    if (ring_held) begin
      ring_held = 1'b0;
    end else if (lag_ring && ring_rst_n && `RING_SIDE_LEVEL.first !== ring_seen_level) begin
      force `RING_SIDE_LEVEL.first = ring_seen_level;
      ring_held = 1'b1;
      lags[current_case]++;
    end
    ring_seen_level = `RING_SIDE_LEVEL.first;
  end

  always @(posedge ring_clk) begin
    #0.01;
    if (ack_held) begin
      ack_held = 1'b0;
    end else if (lag_ack && ring_rst_n && `RING_SIDE_ACK.first !== ack_seen) begin
      force `RING_SIDE_ACK.first = ack_seen;
      ack_held = 1'b1;
      lags[current_case]++;
    end
    ack_seen = `RING_SIDE_ACK.first;
  end

  always @(negedge ring_clk) begin
    if (ring_held)
      release `RING_SIDE_LEVEL.first;
    if (ack_held)
      release `RING_SIDE_ACK.first;
  end

  task automatic set_lags(input int mode);
    lag_alive = mode == 1;
    lag_request = mode == 2;
  endtask

  function automatic string ring_lag_name(input int mode);
    case (mode)
      1: return "core level late at the ring";
      2: return "acknowledge late at the ring";
      default: return "no skew";
    endcase
  endfunction

  function automatic string lag_name(input int mode);
    case (mode)
      1: return "alive late";
      2: return "request late";
      default: return "no skew";
    endcase
  endfunction

  // WATCHES
  // The core's set may only take the listed values, and armed may not change.
  bit          watching;
  logic [38:0] allowed_first;
  logic [38:0] allowed_second;
  logic        armed_value;
  int          watch_faults;
  string       watch_note;

  always @(posedge clk) begin
    #0.05;
    if (watching) begin
      if (core_set !== allowed_first && core_set !== allowed_second) begin
        if (watch_faults == 0)
          watch_note = $sformatf("core set %h, only %h or %h allowed", core_set, allowed_first, allowed_second);
        watch_faults++;
      end
      if (armed !== armed_value) begin
        if (watch_faults == 0)
          watch_note = $sformatf("armed changed to %b", armed);
        watch_faults++;
      end
    end
  end

  task automatic watch_start(input logic [38:0] first, input logic [38:0] second);
    allowed_first = first;
    allowed_second = second;
    armed_value = armed;
    watch_faults = 0;
    watch_note = "";
    watching = 1'b1;
  endtask

  // Width, height and field order may only move together.
  bit          watching_geometry;
  logic [14:0] geometry_old;
  logic [14:0] geometry_new;
  int          geometry_faults;
  string       geometry_note;

  always @(posedge clk) begin
    #0.05;
    if (watching_geometry && core_geometry !== geometry_old && core_geometry !== geometry_new) begin
      if (geometry_faults == 0)
        geometry_note = $sformatf("width %h height %h order %b", cfg_width_m1, cfg_height_m1, cfg_field_order);
      geometry_faults++;
    end
  end

  bit tracking_armed;
  bit armed_seen;

  always @(posedge clk) begin
    if (tracking_armed && armed === 1'b1)
      armed_seen = 1'b1;
  end

  // CASE 1a: CORE RESET OF ONE CLK CYCLE AND OF MANY
  task automatic case_short_reset();
    bit ready;
    bit reached;
    string late;
    current_case = 0;
    for (int trial = 0; trial < SHORT_TRIALS + LONG_TRIALS; trial++) begin
      prepare(0, trial, 1'b1, ready);
      if (!ready)
        continue;
      trials[0]++;
      lag_ring = trial[0];
      late = "";
      if (trial[0])
        late = ", ring side late";
      wait_phase(trial);
      if (trial < SHORT_TRIALS)
        core_reset_short();
      else
        core_reset_long(20);
      wait_set(ring_set(), RESEND_LIMIT, reached);
      lag_ring = 1'b0;
      if (reached && waited > resend_worst)
        resend_worst = waited;
      judge(0, {reset_kind(trial < SHORT_TRIALS, 20), " core reset resends the set"}, reached,
            $sformatf("%s core reset at %0.2f ns of the joint period%s: core holds %h, ring set %h",
                      reset_kind(trial < SHORT_TRIALS, 20), reset_phase, late, core_set, ring_set()));
    end
  endtask

  // CASE 1b: RING RESET ALONE
  task automatic case_ring_reset();
    bit ready;
    logic [7:0] value;
    current_case = 1;
    for (int trial = 0; trial < RING_TRIALS; trial++) begin
      prepare(1, trial, 1'b1, ready);
      if (!ready)
        continue;
      trials[1]++;
      wait_phase(3 * trial + 1);
      watch_start(core_set, core_set);
      ring_reset();
      repeat (QUIET_CYCLES) @(posedge ring_clk);
      watching = 1'b0;
      judge(1, "core set and armed kept through a ring reset", watch_faults == 0,
            $sformatf("ring reset at %0.2f ns of the joint period: %s", reset_phase, watch_note));
      read_register(0, value);
      judge(1, "ring registers back at their reset values", value === 8'h04, $sformatf("lambda reads %02h after the ring reset", value));
    end
  endtask

  // CASE 2: RING RESET AGAINST THE CROSSING, WITH RESOLUTION SKEW
  task automatic case_ring_skew();
    bit ready;
    bit reached;
    logic [38:0] previous;
    logic [7:0] value;
    real delay;
    int mode;
    current_case = 2;

    // request at rest
    for (int trial = 0; trial < SKEW_TRIALS; trial++) begin
      mode = trial % 3;
      prepare(2, trial, 1'b1, ready);
      if (!ready)
        continue;
      if ((trial / 3) % 2)
        write_register(0, model_lambda);
      repeat (20) @(posedge ring_clk);
      trials[2]++;
      set_lags(mode);
      wait_phase(trial);
      watch_start(core_set, core_set);
      ring_reset();
      repeat (QUIET_CYCLES) @(posedge ring_clk);
      watching = 1'b0;
      set_lags(0);
      judge(2, "ring reset with the request at rest", watch_faults == 0,
            $sformatf("ring reset at rest, %0.2f ns of the joint period, %s: %s", reset_phase, lag_name(mode), watch_note));
    end

    // request in flight
    for (int trial = 0; trial < SKEW_TRIALS; trial++) begin
      mode = trial % 3;
      prepare(2, trial, 1'b1, ready);
      if (!ready)
        continue;
      if ((trial / 3) % 2)
        write_register(0, model_lambda);
      repeat (20) @(posedge ring_clk);
      trials[2]++;
      previous = core_set;
      write_register(0, model_lambda ^ 8'h5A);
      delay = 20.0 + (7.3 * trial - 200.0 * $floor(7.3 * trial / 200.0));
      set_lags(mode);
      watch_start(previous, ring_set());
      #(write_time + delay - $realtime);
      ring_reset();
      repeat (QUIET_CYCLES) @(posedge ring_clk);
      watching = 1'b0;
      set_lags(0);
      judge(2, "ring reset with a transfer in flight", watch_faults == 0,
            $sformatf("ring reset %0.1f ns after a lambda write, %s: %s", delay, lag_name(mode), watch_note));
    end

    // a status clear applied once only
    for (int trial = 0; trial < SKEW_TRIALS; trial++) begin
      mode = 1 + trial % 2;
      prepare(2, trial, 1'b1, ready);
      if (!ready)
        continue;
      @(negedge clk);
      ev_picture_done = 1'b1;
      @(negedge clk);
      ev_picture_done = 1'b0;
      if ((trial / 2) % 2)
        write_register(0, model_lambda);
      repeat (20) @(posedge ring_clk);
      judge(2, "trial set up", `CORE_FLAGS[0] === 1'b1, "picture done flag not set by its event");
      if (`CORE_FLAGS[0] !== 1'b1)
        continue;
      write_register(7, 8'h04);
      reached = 1'b0;
      for (int count = 0; count < 8 * RESEND_LIMIT && !reached; count++) begin
        @(posedge clk);
        reached = `CORE_FLAGS[0] === 1'b0;
      end
      judge(2, "status clear applied", reached, "status clear of picture done never applied");
      if (!reached)
        continue;
      trials[2]++;
      @(negedge clk);
      ev_picture_done = 1'b1;
      @(negedge clk);
      ev_picture_done = 1'b0;
      delay = 2.9 * (trial / 4) + 0.7 * (trial % 4);
      set_lags(mode);
      #(delay);
      ring_reset();
      repeat (40) @(posedge ring_clk);
      set_lags(0);
      read_register(6, value);
      judge(2, "status clear applied once only", value[2] === 1'b1,
            $sformatf("ring reset %0.1f ns after a picture done event that followed an applied clear, %s: status reads %02h, the clear was applied again",
                          delay, lag_name(mode), value));
    end
  endtask

  // CASE 3: WIDTH, HEIGHT AND FIELD ORDER AS ONE SET
  task automatic case_commit();
    bit ready;
    bit reached;
    logic [7:0] lambda;
    current_case = 3;

    // written one by one, then committed
    for (int trial = 0; trial < 2; trial++) begin
      prepare(3, trial, 1'b1, ready);
      if (!ready)
        continue;
      trials[3]++;
      geometry_old = core_geometry;
      geometry_new = {8'd44, 6'd17, ~core_geometry[0]};
      geometry_faults = 0;
      watching_geometry = 1'b1;
      write_register(3, 8'd44);
      repeat (30) @(posedge ring_clk);
      judge(3, "width held until the commit", core_geometry === geometry_old,
            $sformatf("width written without a commit reached the core: %s", geometry_note));
      lambda = model_lambda ^ 8'h3C;
      write_register(0, lambda);
      wait_set(ring_set(), RESEND_LIMIT, reached);
      judge(3, "lambda applied without a commit", cfg_lambda === lambda,
            $sformatf("lambda written before the commit did not apply: core lambda %02h", cfg_lambda));
      write_register(4, 8'd17);
      repeat (30) @(posedge ring_clk);
      judge(3, "height held until the commit", core_geometry === geometry_old,
            $sformatf("height written without a commit reached the core: %s", geometry_note));
      write_register(5, {5'd0, 1'b1, 1'b0, geometry_new[0]});
      wait_set(ring_set(), RESEND_LIMIT, reached);
      watching_geometry = 1'b0;
      judge(3, "commit loads the set", reached, $sformatf("commit did not load the set: core holds %h, ring set %h", core_set, ring_set()));
      judge(3, "set never loaded in part", geometry_faults == 0,
            $sformatf("width, height and field order loaded partly: %s seen in %0d cycles", geometry_note, geometry_faults));
    end

    // uncommitted width across a core reset
    for (int trial = 2; trial < 6; trial++) begin
      prepare(3, trial, 1'b1, ready);
      if (!ready)
        continue;
      trials[3]++;
      write_register(3, model_width ^ 8'h0F);
      wait_phase(trial);
      if (trial % 2)
        core_reset_long(20);
      else
        core_reset_short();
      wait_set(ring_set(), RESEND_LIMIT, reached);
      judge(3, "resend carries the committed set", reached,
            $sformatf("%s core reset with an uncommitted width: core holds %h, committed set %h",
                          reset_kind(trial % 2 == 0, 20), core_set, ring_set()));
    end
  endtask

  // CASE 4: PICTURE START AS A PENDING COMMAND
  task automatic case_start();
    bit ready;
    bit reached;
    bit armed_after;
    logic [7:0] value;
    real release_time;
    real offset;
    real delay;
    bit short;
    int mode;
    int kept;
    current_case = 4;

    // written during a core reset
    for (int trial = 0; trial < START_RESET_TRIALS; trial++) begin
      prepare(4, trial, 1'b1, ready);
      if (!ready)
        continue;
      trials[4]++;
      wait_phase(trial);
      core_rst_n = 1'b0;
      repeat (2 + 3 * trial) @(posedge ring_clk);
      write_register(5, {6'd0, 1'b1, model_order});
      read_register(5, value);
      judge(4, "pending start shown in control", value[1] === 1'b1,
            $sformatf("control reads %02h while a start written in core reset is pending", value));
      repeat (30 - 3 * trial) @(posedge ring_clk);
      @(posedge clk);
      #0.3;
      core_rst_n = 1'b1;
      release_time = $realtime;
      wait_armed(ARM_LIMIT, reached);
      if (reached)
        note_arming(release_time);
      judge(4, "start written in core reset arms", reached,
            $sformatf("start written %0d ring cycles into a core reset was lost", 6 + 3 * trial));
      if (!reached)
        continue;
      repeat (8) @(posedge ring_clk);
      read_register(6, value);
      judge(4, "status shows armed", value[1] === 1'b1, $sformatf("status reads %02h while the core is armed", value));
      read_register(5, value);
      judge(4, "start no longer pending once armed", value[1] === 1'b0,
            $sformatf("control reads %02h after the start armed the core", value));
    end

    // written around the release, while the resend is under way
    for (int trial = 0; trial < START_RESEND_TRIALS; trial++) begin
      prepare(4, trial, 1'b1, ready);
      if (!ready)
        continue;
      trials[4]++;
      offset = -80.0 + 23.3 * trial;
      core_rst_n = 1'b0;
      fork
        begin
          #400.0;
          @(posedge clk);
          #0.3;
          core_rst_n = 1'b1;
          release_time = $realtime;
        end
        begin
          #(400.0 - 140.0 + offset);
          write_register(5, {6'd0, 1'b1, model_order});
        end
      join
      wait_armed(ARM_LIMIT, reached);
      if (reached)
        note_arming(write_time > release_time ? write_time : release_time);
      judge(4, "start around the release arms", reached,
            $sformatf("start applied %0.1f ns from the core reset release was lost", write_time - release_time));
    end

    // never replayed once taken
    for (int trial = 0; trial < REPLAY_TRIALS; trial++) begin
      prepare(4, trial, 1'b1, ready);
      if (!ready)
        continue;
      trials[4]++;
      repeat (20) @(posedge ring_clk);
      read_register(5, value);
      judge(4, "start no longer pending once armed", value[1] === 1'b0,
            $sformatf("control reads %02h long after the start armed the core", value));
      wait_phase(5 * trial + 2);
      if (trial % 2)
        core_reset_long(10);
      else
        core_reset_short();
      armed_seen = 1'b0;
      tracking_armed = 1'b1;
      repeat (100) @(posedge ring_clk);
      tracking_armed = 1'b0;
      judge(4, "start not replayed after a core reset", !armed_seen,
            $sformatf("%s core reset at %0.2f ns of the joint period: armed again without a new start",
                          reset_kind(trial % 2 == 0, 10), reset_phase));
      read_register(6, value);
      judge(4, "status shows disarmed after a core reset", value[1] === 1'b0,
            $sformatf("status reads %02h after a core reset, armed expected 0", value));
    end

    // a core reset racing the start
    kept = 0;
    for (int trial = 0; trial < RACE_TRIALS; trial++) begin
      prepare(4, trial, 1'b0, ready);
      if (!ready)
        continue;
      core_reset_long(10);
      wait_set(ring_set(), RESEND_LIMIT, reached);
      if (reached && waited > resend_worst)
        resend_worst = waited;
      judge(4, "trial set up", reached && armed === 1'b0, $sformatf("race trial %0d: no resend or armed after a core reset", trial));
      if (!reached || armed !== 1'b0)
        continue;
      trials[4]++;
      delay = 11.3 * (trial % 24);
      short = trial >= 24;
      mode = trial % 3;
      lag_ring = mode == 1;
      lag_ack = mode == 2;
      armed_seen = 1'b0;
      tracking_armed = 1'b1;
      write_register(5, {6'd0, 1'b1, model_order});
      #(delay);
      tracking_armed = 1'b0;
      if (short)
        core_reset_short();
      else
        core_reset_long(10);
      armed_after = 1'b0;
      repeat (100) begin
        @(posedge ring_clk);
        armed_after = armed_after || armed === 1'b1;
      end
      lag_ring = 1'b0;
      lag_ack = 1'b0;
      judge(4, "start racing a core reset not replayed", !(armed_seen && armed_after),
            $sformatf("%s core reset %0.1f ns after a start, %s: armed before the reset and again after it",
                      reset_kind(short, 10), 20.0 + delay, ring_lag_name(mode)));
      kept += armed_after;
      read_register(5, value);
      judge(4, "start racing a core reset not left pending", value[1] === 1'b0,
            $sformatf("%s core reset %0.1f ns after a start, %s: control reads %02h, start left pending",
                      reset_kind(short, 10), 20.0 + delay, ring_lag_name(mode), value));
    end
    $display("NOTE 4 race of a start and a core reset: start kept through the reset in %0d of %0d trials", kept, RACE_TRIALS);
  endtask

  // MAIN
  initial begin
    bit ready;
    for (int number = 0; number < CASES; number++) begin
      trials[number] = 0;
      misses[number] = 0;
      lags[number] = 0;
    end
    current_case = 0;
    check_count = 0;
    resend_worst = 0;
    arm_worst = 0;
    lag_alive = 1'b0;
    lag_request = 1'b0;
    lag_ring = 1'b0;
    lag_ack = 1'b0;
    ack_held = 1'b0;
    alive_held = 1'b0;
    request_held = 1'b0;
    ring_held = 1'b0;
    watching = 1'b0;
    watching_geometry = 1'b0;
    tracking_armed = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in = 8'h00;
    search_start = 1'b0;
    ev_picture_done = 1'b0;
    ev_output_stall = 1'b0;
    ev_input_starved = 1'b0;
    model_reset();

    #100.0;
    @(posedge ring_clk);
    #0.3;
    ring_rst_n = 1'b1;
    #50.0;
    @(posedge clk);
    #0.3;
    core_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    if (core_set !== RESET_SET || armed !== 1'b0)
      $fatal(1, "core holds %h armed %b after power-up", core_set, armed);

    case_short_reset();
    case_ring_reset();
    case_ring_skew();
    case_commit();
    case_start();

    $display("NOTE worst resend %0d ring cycles after a core reset release, worst arming %0d ring cycles after a start or the release that follows it",
             resend_worst, arm_worst);
    for (int index = 0; index < check_count; index++)
      $display("CHECK %s %s: %0d of %0d trials missed", label(check_case[index]), check_name[index], check_misses[index], check_trials[index]);
    for (int number = 0; number < CASES; number++) begin
      if (trials[number] == 0)
        misses[number]++;
      $display("CASE %s %s: %0d trials, %0d misses, %0d skewed resolutions", label(number),
               verdict(number), trials[number], misses[number], lags[number]);
    end
    for (int number = 0; number < CASES; number++)
      if (misses[number] != 0)
        $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "BENCH FAIL watchdog at %0.0f ns", $realtime);
  end

endmodule
