// Bad input: the ring marks a transfer due at its own reset and resends its reset values.
module mbaff_config_sync (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic [7:0]  ring_out,
  input  logic [7:0]  reg_lambda,
  input  logic [15:0] reg_bias,
  input  logic [7:0]  commit_width_m1,
  input  logic [5:0]  commit_height_m1,
  input  logic        commit_field_order,
  input  logic        reg_written,
  input  logic        cmd_picture_start,
  input  logic [5:0]  cmd_status_clear,
  output logic        start_pending,
  output logic [7:0]  ring_status,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        search_start,
  input  logic        ev_picture_done,
  input  logic        ev_output_stall,
  input  logic        ev_input_starved,
  output logic [7:0]  cfg_lambda,
  output logic [15:0] cfg_bias,
  output logic [7:0]  cfg_width_m1,
  output logic [5:0]  cfg_height_m1,
  output logic        cfg_field_order,
  output logic        armed
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LAUNCH = 3'd1;       // bundle loaded, request toggles next
  localparam logic [2:0] FLIGHT = 3'd2;
  localparam logic [2:0] CHECK_FIRST = 3'd3;
  localparam logic [2:0] CHECK_SECOND = 3'd4;

  // Ring side
  logic        ring_alive;
  logic        core_alive_ring;
  logic        config_needed_ring;
  logic        config_ack_ring;
  logic        status_request_ring;
  logic        values_due;         // a register written since the last transfer
  logic [2:0]  written;            // lambda, bias, geometry written since the ring reset
  logic        start_queued;       // pending start not yet in a transfer
  logic [5:0]  pending_clear;
  logic        transfer_due;
  logic [2:0]  config_state;
  logic        config_request;
  logic        config_start;
  logic        config_open;
  logic        config_return;      // config needed seen after the acknowledge
  logic        config_done;
  logic [7:0]  bundle_lambda;
  logic [15:0] bundle_bias;
  logic [7:0]  bundle_width_m1;
  logic [5:0]  bundle_height_m1;
  logic        bundle_field_order;
  logic [2:0]  bundle_written;
  logic        bundle_start;
  logic [5:0]  bundle_clear;
  logic        status_ack;
  logic        status_load;
  logic [6:0]  ring_snapshot;

  // Core side
  logic        core_alive;
  logic        config_needed;
  logic        ring_alive_core;
  logic        ring_seen;
  logic        config_request_core;
  logic        start_pending_core;
  logic        config_ack;
  logic        config_waiting;
  logic [1:0]  config_wait;        // core cycles since the request change was seen
  logic        config_load;
  logic        start_applied;
  logic        arm;
  logic        status_ack_core;
  logic [5:0]  flags;              // status bits 7:2
  logic [5:0]  flag_set;
  logic [2:0]  reserved_set;
  logic        status_due;
  logic        status_launch;
  logic        status_request;
  logic        status_busy;
  logic        status_start;
  logic [6:0]  status_bundle;      // status bits 7:1

  // RING ALIVE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_alive <= 1'b0;
    end else begin
      ring_alive <= 1'b1;
    end
  end

  mbaff_sync u_core_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_alive),
    .q     (core_alive_ring)
  );

  mbaff_sync u_config_needed_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_needed),
    .q     (config_needed_ring)
  );

  mbaff_sync u_config_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_ack),
    .q     (config_ack_ring)
  );

  mbaff_sync u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (status_request_ring)
  );

  // CONFIGURATION REQUEST
  // A ring reset alone makes nothing due. The config needed synchroniser
  // reads 0 until it has sampled the core again, and the core alive
  // synchroniser holds back any transfer for two cycles after the ring's
  // alive flop is set, so the core sees the ring alive before a new request.
  assign transfer_due = values_due || start_queued || (|pending_clear) || config_needed_ring;
  assign config_start = (config_state == IDLE) && transfer_due && core_alive_ring && (config_request == config_ack_ring);

  // A core reset after the core took the transfer shows as config needed in
  // the two cycles after the acknowledge. The commands then go back to pending.
  assign config_open = config_state != IDLE;
  assign config_return = ((config_state == CHECK_FIRST) || (config_state == CHECK_SECOND)) && config_needed_ring;
  assign config_done = (config_state == CHECK_SECOND) && !config_needed_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_state <= IDLE;
    end else begin
      case (config_state)
        IDLE: begin
          if (config_start) begin
            config_state <= LAUNCH;
          end
        end
        LAUNCH: begin
          config_state <= FLIGHT;
        end
        FLIGHT: begin
          if (config_ack_ring == config_request) begin
            config_state <= CHECK_FIRST;
          end
        end
        CHECK_FIRST: begin
          config_state <= config_return ? IDLE : CHECK_SECOND;
        end
        default: begin
          config_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
      values_due <= 1'b1;
      start_queued <= 1'b0;
      pending_clear <= 6'd0;
      start_pending <= 1'b0;
    end else begin
      config_request <= config_request ^ (config_state == LAUNCH);
      values_due <= (values_due && !config_start) || reg_written;
      start_queued <= (start_queued && !config_start) || cmd_picture_start || (config_return && bundle_start);
      pending_clear <= (pending_clear & {6{!config_start}}) | cmd_status_clear | (bundle_clear & {6{config_return}});
      start_pending <= cmd_picture_start || start_queued || (bundle_start && config_open && !config_done);
    end
  end

  // WRITTEN VALUES
  // In the cycle of reg_written the ring node's output holds the command byte of the frame
  // and its input the data byte. A value is marked once software writes it (the geometry by
  // a commit) and unmarked by a ring reset, and the core loads only marked values, so that
  // no transfer after a ring reset carries the ring's reset values into the core.
  logic [2:0] index;

  assign index = ring_out[2:0];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      written <= 3'b111;
    end else if (reg_written) begin
      written[0] <= written[0] || index == 3'd0;
      written[1] <= written[1] || index == 3'd2;
      written[2] <= written[2] || (index == 3'd5 && ring_in[2]);
    end
  end

  // HELD BUNDLE
  // Loaded one ring cycle before the request toggles and held until the
  // transfer closes. No reset, so a ring reset that the core does not see in
  // time still leaves a whole set to load.
  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      bundle_lambda <= reg_lambda;
      bundle_bias <= reg_bias;
      bundle_width_m1 <= commit_width_m1;
      bundle_height_m1 <= commit_height_m1;
      bundle_field_order <= commit_field_order;
      bundle_written <= written;
      bundle_start <= start_queued;
      bundle_clear <= pending_clear;
    end
  end

  // STATUS RECEIVE
  // The copy reads 0 while the core is seen in reset, as the core's own
  // flags and armed bit do.
  assign status_load = status_request_ring != status_ack;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
      ring_snapshot <= 7'd0;
    end else begin
      status_ack <= status_request_ring;
      if (status_load) begin
        ring_snapshot <= status_bundle;
      end else if (!core_alive_ring) begin
        ring_snapshot <= 7'd0;
      end
    end
  end

  assign ring_status = {ring_snapshot, core_alive_ring};

  // CORE ALIVE
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  mbaff_sync u_ring_alive_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_alive),
    .q     (ring_alive_core)
  );

  mbaff_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (config_request),
    .q     (config_request_core)
  );

  mbaff_sync u_start_pending_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (start_pending),
    .q     (start_pending_core)
  );

  mbaff_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  // CONFIGURATION RECEIVE
  // A request change is loaded only after three further cycles with the ring
  // seen alive. A ring reset clears the request and the alive level together,
  // but their synchronisers may resolve a cycle apart, and the wait keeps
  // that edge from loading. Until the ring has been seen alive for a cycle
  // the acknowledge just follows the request.
  assign config_waiting = ring_seen && (config_request_core != config_ack);
  assign config_load = config_waiting && ring_alive_core && (config_wait == 2'd3);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_seen <= 1'b0;
      config_ack <= 1'b0;
      config_wait <= 2'd0;
      config_needed <= 1'b1;
    end else begin
      ring_seen <= ring_alive_core;
      config_ack <= ring_seen ? (config_ack ^ config_load) : config_request_core;
      config_wait <= (config_waiting && ring_alive_core && !config_load) ? config_wait + 2'd1 : 2'd0;
      config_needed <= config_needed && !config_load;
    end
  end

  // HOLDING REGISTER
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_lambda <= 8'h04;
      cfg_bias <= 16'h0000;
      cfg_width_m1 <= 8'h77;
      cfg_height_m1 <= 6'h21;
      cfg_field_order <= 1'b0;
    end else if (config_load) begin
      if (bundle_written[0]) begin
        cfg_lambda <= bundle_lambda;
      end
      if (bundle_written[1]) begin
        cfg_bias <= bundle_bias;
      end
      if (bundle_written[2]) begin
        cfg_width_m1 <= bundle_width_m1;
        cfg_height_m1 <= bundle_height_m1;
        cfg_field_order <= bundle_field_order;
      end
    end
  end

  // ARMING
  // An applied start arms the core only once the ring shows it no longer
  // pending, so a start that the ring may still send again after a core
  // reset never lets a beat in.
  assign arm = start_applied && !start_pending_core && !armed;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_applied <= 1'b0;
      armed <= 1'b0;
    end else begin
      start_applied <= start_applied || (config_load && bundle_start);
      armed <= armed || arm;
    end
  end

  // STICKY FLAGS
  // Status bits 7:5 are set from kept ties, left for a later stepping to
  // rewire in metal.
  (* keep *) sg13g2_tielo u_reserved_tie_5 (.L_LO(reserved_set[0]));
  (* keep *) sg13g2_tielo u_reserved_tie_6 (.L_LO(reserved_set[1]));
  (* keep *) sg13g2_tielo u_reserved_tie_7 (.L_LO(reserved_set[2]));

  assign flag_set = {reserved_set, ev_input_starved, ev_output_stall, ev_picture_done};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flags <= 6'd0;
    end else begin
      flags <= flag_set | (flags & ~(bundle_clear & {6{config_load}}));
    end
  end

  // STATUS REQUEST
  // A ring not seen alive keeps a refresh due, so the ring gets a fresh
  // snapshot after a reset of either domain. No transfer starts before the
  // acknowledge synchroniser has settled after a core reset, because the
  // ring may still be loading the held snapshot.
  assign status_busy = status_launch || (status_request != status_ack_core);
  assign status_start = status_due && ring_seen && !status_busy;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_due <= 1'b0;
      status_launch <= 1'b0;
      status_request <= 1'b0;
    end else begin
      status_due <= (status_due && !status_start) || search_start || config_load || arm || !ring_seen;
      status_launch <= status_start;
      status_request <= status_request ^ status_launch;
    end
  end

  always_ff @(posedge clk) begin
    if (status_start) begin
      status_bundle <= {flags, armed};
    end
  end

endmodule
