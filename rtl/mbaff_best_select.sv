// Cheapest candidate of each closing group and the best vector of each hypothesis.
module mbaff_best_select #(
  parameter  int CANDIDATES = 16,
  localparam int GROUPS     = (CANDIDATES + 3) / 4
) (
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic                     search_start,
  input  logic                     group_close,
  input  logic                     group_close_mb,
  input  logic [3:0]               group_close_dy,
  input  logic                     group_close_ref,
  input  logic [CANDIDATES*16-1:0] group_sad,
  input  logic [CANDIDATES*13-1:0] mv_cost,
  output logic [16:0]              top_cost,
  output logic [3:0]               top_dx,
  output logic [3:0]               top_dy,
  output logic                     top_ref,
  output logic [16:0]              bottom_cost,
  output logic [3:0]               bottom_dx,
  output logic [3:0]               bottom_dy,
  output logic                     bottom_ref
);

  localparam logic [16:0] COST_MAX = '1;

  // Stage 1: candidate costs
  logic        cost_valid;
  logic        cost_mb;
  logic [3:0]  cost_dy;
  logic        cost_ref;
  logic [16:0] cost [GROUPS*4];

  // Stage 2: group of four
  logic        quad_valid;
  logic        quad_mb;
  logic [3:0]  quad_dy;
  logic        quad_ref;
  logic [16:0] quad_cost [4];
  logic [1:0]  quad_index [4];
  logic [16:0] quad_cost_next [4];
  logic [1:0]  quad_index_next [4];

  // Stage 3: group minimum
  logic        group_valid;
  logic        group_mb;
  logic [3:0]  group_dy;
  logic        group_ref;
  logic [16:0] group_cost;
  logic [3:0]  group_index;
  logic [16:0] group_cost_next;
  logic [3:0]  group_index_next;

  // Stage 4: hypothesis best
  logic [16:0] best_cost [2];
  logic [3:0]  best_dx [2];
  logic [3:0]  best_dy [2];
  logic        best_ref [2];
  logic [1:0]  best_empty;        // no group of the pair has reached the hypothesis yet
  logic        replace;

  // Clocks of the stages, open only while a closed group passes through
  logic        cost_clk;
  logic        select_busy;
  logic        select_clk;

  // COST ADD
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= group_close;
    end
  end

  mbaff_clock_gate u_cost_gate (
    .clk       (clk),
    .enable    (group_close),
    .scan_en   (scan_en),
    .gated_clk (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    cost_mb  <= group_close_mb;
    cost_dy  <= group_close_dy;
    cost_ref <= group_close_ref;
    for (int k = 0; k < CANDIDATES; k++) begin
      cost[k] <= {1'b0, group_sad[k * 16 +: 16]} + {4'd0, mv_cost[k * 13 +: 13]};
    end
  end

  // Missing members of the last group never win.
  for (genvar k = CANDIDATES; k < GROUPS * 4; k++) begin : g_pad
    assign cost[k] = COST_MAX;
  end

  // MINIMUM OF FOUR
  // Ties keep the lower candidate index, so a later member must be strictly lower.
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [16:0] low_cost;
      logic [16:0] high_cost;
      logic        low_index;
      logic        high_index;
      quad_cost_next[g]  = COST_MAX;
      quad_index_next[g] = 2'd0;
      if (g < GROUPS) begin
        low_index  = cost[4 * g + 1] < cost[4 * g];
        low_cost   = low_index ? cost[4 * g + 1] : cost[4 * g];
        high_index = cost[4 * g + 3] < cost[4 * g + 2];
        high_cost  = high_index ? cost[4 * g + 3] : cost[4 * g + 2];
        if (high_cost < low_cost) begin
          quad_cost_next[g]  = high_cost;
          quad_index_next[g] = {1'b1, high_index};
        end else begin
          quad_cost_next[g]  = low_cost;
          quad_index_next[g] = {1'b0, low_index};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= cost_valid;
    end
  end

  // The later stages share one clock, open from the cycle after a close until the
  // hypothesis compare. A stage loaded outside its own valid cycle takes the same value
  // again, because its source stage has not changed.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_busy <= 1'b0;
    end else begin
      select_busy <= group_close || cost_valid || quad_valid;
    end
  end

  mbaff_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (select_busy),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    quad_mb    <= cost_mb;
    quad_dy    <= cost_dy;
    quad_ref   <= cost_ref;
    for (int g = 0; g < 4; g++) begin
      quad_cost[g]  <= quad_cost_next[g];
      quad_index[g] <= quad_index_next[g];
    end
  end

  // MINIMUM OF THE GROUPS
  always_comb begin
    logic [16:0] low_cost;
    logic [16:0] high_cost;
    logic        low_group;
    logic        high_group;
    low_group  = quad_cost[1] < quad_cost[0];
    low_cost   = low_group ? quad_cost[1] : quad_cost[0];
    high_group = quad_cost[3] < quad_cost[2];
    high_cost  = high_group ? quad_cost[3] : quad_cost[2];
    if (high_cost < low_cost) begin
      group_cost_next  = high_cost;
      group_index_next = {1'b1, high_group, quad_index[{1'b1, high_group}]};
    end else begin
      group_cost_next  = low_cost;
      group_index_next = {1'b0, low_group, quad_index[{1'b0, low_group}]};
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= quad_valid;
    end
  end

  always_ff @(posedge select_clk) begin
    group_mb    <= quad_mb;
    group_dy    <= quad_dy;
    group_ref   <= quad_ref;
    group_cost  <= group_cost_next;
    group_index <= group_index_next;
  end

  // HYPOTHESIS BEST
  // An earlier group keeps the best on a tie. The first group of each hypothesis in a pair
  // replaces it whatever its cost, so the search start only marks both bests empty and the
  // best registers stay on the stage clock.
  assign replace = group_valid && (best_empty[group_mb] || group_cost < best_cost[group_mb]);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      best_empty <= 2'b11;
    end else if (search_start) begin
      best_empty <= 2'b11;
    end else if (replace) begin
      best_empty[group_mb] <= 1'b0;
    end
  end

  always_ff @(posedge select_clk) begin
    if (replace) begin
      best_cost[group_mb] <= group_cost;
      best_dx[group_mb]   <= group_index - 4'(CANDIDATES / 2);
      best_dy[group_mb]   <= group_dy;
      best_ref[group_mb]  <= group_ref;
    end
  end

  assign top_cost    = best_cost[0];
  assign top_dx      = best_dx[0];
  assign top_dy      = best_dy[0];
  assign top_ref     = best_ref[0];
  assign bottom_cost = best_cost[1];
  assign bottom_dx   = best_dx[1];
  assign bottom_dy   = best_dy[1];
  assign bottom_ref  = best_ref[1];

  // CHECKS
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(search_start && (group_close || cost_valid || quad_valid || group_valid)));
    end
  end

endmodule
