// Configuration and status transfers between the ring and core clock domains.
module mbaff_config_sync (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  reg_lambda,
  input  logic [15:0] reg_bias,
  input  logic [7:0]  reg_width_m1,
  input  logic [5:0]  reg_height_m1,
  input  logic        reg_field_order,
  input  logic        reg_written,
  input  logic        cmd_picture_start,
  input  logic [5:0]  cmd_status_clear,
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

  // Ring side
  logic        ring_alive;
  logic        ring_settled;       // ring alive for one more cycle
  logic        core_alive_ring;
  logic        config_ack_ring;
  logic        status_request_ring;
  logic        transfer_due;
  logic        pending_start;
  logic [5:0]  pending_clear;
  logic        config_launch;
  logic        config_request;
  logic        config_busy;
  logic        config_start;
  logic [7:0]  bundle_lambda;
  logic [15:0] bundle_bias;
  logic [7:0]  bundle_width_m1;
  logic [5:0]  bundle_height_m1;
  logic        bundle_field_order;
  logic        bundle_start;
  logic [5:0]  bundle_clear;
  logic        status_ack;
  logic        status_load;
  logic [6:0]  ring_snapshot;

  // Core side
  logic        core_alive;
  logic        ring_alive_core;
  logic        ring_seen;
  logic        config_request_core;
  logic        config_ack;
  logic        config_load;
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
      ring_settled <= 1'b0;
    end else begin
      ring_alive <= 1'b1;
      ring_settled <= ring_alive;
    end
  end

  mbaff_sync u_core_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_alive),
    .q     (core_alive_ring)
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
  // While the core is seen in reset a transfer stays due and the pending
  // commands are dropped, so the whole set goes again once it returns and
  // only a picture start written after that can arm it. The core alive
  // synchroniser reads 0 for two cycles after a ring reset, which holds
  // back the first request, and ring_settled keeps that start-up value
  // from marking a transfer due.
  assign config_busy = config_launch || (config_request != config_ack_ring);
  assign config_start = transfer_due && core_alive_ring && !config_busy;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      transfer_due <= 1'b0;
      pending_start <= 1'b0;
      pending_clear <= 6'd0;
      config_launch <= 1'b0;
      config_request <= 1'b0;
    end else begin
      transfer_due <= (transfer_due && !config_start) || reg_written || (ring_settled && !core_alive_ring);
      pending_start <= ((pending_start && !config_start) || cmd_picture_start) && core_alive_ring;
      pending_clear <= ((pending_clear & {6{!config_start}}) | cmd_status_clear) & {6{core_alive_ring}};
      config_launch <= config_start;
      config_request <= config_request ^ config_launch;
    end
  end

  // HELD BUNDLE
  // Loaded one ring cycle before the request toggles and held until the
  // acknowledge returns. The commands are dropped once the transfer is
  // over, so a request edge caused by a ring reset cannot apply them twice.
  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      bundle_lambda <= reg_lambda;
      bundle_bias <= reg_bias;
      bundle_width_m1 <= reg_width_m1;
      bundle_height_m1 <= reg_height_m1;
      bundle_field_order <= reg_field_order;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      bundle_start <= pending_start;
      bundle_clear <= pending_clear;
    end else if (!config_busy) begin
      bundle_start <= 1'b0;
      bundle_clear <= 6'd0;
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

  mbaff_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  // CONFIGURATION RECEIVE
  // The acknowledge always follows the request. A change is loaded only
  // while the ring has been seen alive for a cycle, so a toggle caused by a
  // reset of either domain is acknowledged without loading.
  assign config_load = ring_seen && ring_alive_core && (config_request_core != config_ack);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_seen <= 1'b0;
      config_ack <= 1'b0;
    end else begin
      ring_seen <= ring_alive_core;
      config_ack <= config_request_core;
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
      cfg_lambda <= bundle_lambda;
      cfg_bias <= bundle_bias;
      cfg_width_m1 <= bundle_width_m1;
      cfg_height_m1 <= bundle_height_m1;
      cfg_field_order <= bundle_field_order;
    end
  end

  // ARMING
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (config_load && bundle_start) begin
      armed <= 1'b1;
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
      status_due <= (status_due && !status_start) || search_start || config_load || !ring_seen;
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
