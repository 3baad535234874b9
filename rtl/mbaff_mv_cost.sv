// Lambda-weighted motion vector bits of every candidate of a group, formed while the group accumulates.
module mbaff_mv_cost #(
  parameter  int CANDIDATES = 16,
  parameter  bit FIELD      = 1'b0,
  localparam int SETS       = FIELD ? 2 : 1,
  localparam int PREDICTORS = FIELD ? 4 : 2,
  localparam int INDEX_BITS = FIELD ? 2 : 1
) (
  input  logic                     clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic                     search_start,
  input  logic [7:0]               cfg_lambda,
  input  logic                     group_open,
  input  logic                     group_open_mb,
  input  logic [3:0]               group_open_dy,
  input  logic                     group_open_ref,
  input  logic                     group_close,
  input  logic                     group_close_mb,
  input  logic [PREDICTORS*7-1:0]  predictor_x,
  input  logic [PREDICTORS*6-1:0]  predictor_y,
  input  logic [PREDICTORS-1:0]    predictor_valid,
  output logic [CANDIDATES*13-1:0] mv_cost
);

  logic [7:0]            lambda;
  logic [SETS-1:0]       pending;
  logic [SETS-1:0]       ready;
  logic [INDEX_BITS-1:0] group_predictor [SETS];
  logic [3:0]            group_dy [SETS];
  logic                  open_set;
  logic                  close_set;
  logic [INDEX_BITS-1:0] open_predictor;

  logic                  busy;
  logic                  active_set;
  logic [3:0]            count;
  logic [3:0]            base;          // half the vertical bits, plus one
  logic [4:0]            offset;        // dx less the predictor's x, in whole samples, signed
  logic                  start;
  logic                  start_set;
  logic [INDEX_BITS-1:0] start_predictor;
  logic [4:0]            start_x;       // predictor x in whole samples
  logic [5:0]            start_y;
  logic [6:0]            vertical;
  logic [5:0]            vertical_magnitude;
  logic [3:0]            start_base;
  logic [4:0]            start_offset;
  logic [3:0]            offset_magnitude;
  logic [3:0]            horizontal_half;

  logic                  issue_valid;
  logic [SETS-1:0]       issue_load;    // one bit per set, the enable of its result clock
  logic                  issue_last;
  logic                  issue_set;
  logic [3:0]            issue_half_bits;
  logic [11:0]           product;
  logic [SETS-1:0][CANDIDATES-1:0][11:0] result;

  // Length of a magnitude in bits, 0 for 0
  function automatic logic [2:0] bit_length(input logic [5:0] value);
    bit_length = 3'd0;
    for (int i = 0; i < 6; i++) begin
      if (value[i]) begin
        bit_length = 3'(i + 1);
      end
    end
  endfunction

  // LAMBDA
  always_ff @(posedge clk) begin
    if (search_start) begin
      lambda <= cfg_lambda;
    end
  end

  // GROUP DESCRIPTORS
  assign open_set  = FIELD ? group_open_mb : 1'b0;
  assign close_set = FIELD ? group_close_mb : 1'b0;

  if (FIELD) begin : g_field_index
    assign open_predictor = {group_open_ref, group_open_mb};
  end else begin : g_frame_index
    assign open_predictor = group_open_mb;
  end

  always_ff @(posedge clk) begin
    if (group_open) begin
      group_predictor[open_set] <= open_predictor;
      group_dy[open_set]        <= group_open_dy;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (group_open && open_set == s[0]) begin
          pending[s] <= 1'b1;
        end else if (start && start_set == s[0]) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

  // START
  // A group waits here until its predictor is valid, which for the bottom frame
  // macroblock comes only after the top macroblock's last group is selected.
  always_comb begin
    start     = 1'b0;
    start_set = 1'b0;
    for (int s = SETS - 1; s >= 0; s--) begin
      if (pending[s] && predictor_valid[group_predictor[s]]) begin
        start     = !busy;
        start_set = s[0];
      end
    end
  end

  assign start_predictor    = group_predictor[start_set];
  assign start_x            = predictor_x[start_predictor * 7 + 2 +: 5];
  assign start_y            = predictor_y[start_predictor * 6 +: 6];
  assign vertical           = {group_dy[start_set][3], group_dy[start_set], 2'b00} - {start_y[5], start_y};
  assign vertical_magnitude = vertical[6] ? 6'(7'd0 - vertical) : vertical[5:0];
  assign start_base         = 4'd1 + {1'b0, bit_length(vertical_magnitude)};
  assign start_offset       = 5'(-(CANDIDATES / 2)) - start_x;

  // CANDIDATE SEQUENCE
  assign offset_magnitude = offset[4] ? 4'(5'd0 - offset) : offset[3:0];
  assign horizontal_half  = offset == 5'd0 ? 4'd0 : 4'd2 + {1'b0, bit_length({2'b00, offset_magnitude})};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (count == 4'(CANDIDATES - 1)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_set <= start_set;
      count      <= 4'd0;
      base       <= start_base;
      offset     <= start_offset;
    end else if (busy) begin
      count  <= count + 4'd1;
      offset <= offset + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_load  <= '0;
    end else begin
      issue_valid <= busy;
      for (int s = 0; s < SETS; s++) begin
        issue_load[s] <= busy && active_set == s[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_last      <= count == 4'(CANDIDATES - 1);
    issue_set       <= active_set;
    issue_half_bits <= base + horizontal_half;
  end

  // PRODUCT AND STORE
  // Each set's results shift in on a clock of their own, open only while that set is issued.
  assign product = lambda * issue_half_bits;

  for (genvar s = 0; s < SETS; s++) begin : g_result
    logic                        result_clk;
    logic [CANDIDATES-1:0][11:0] set_result;

    mbaff_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (issue_load[s]),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      for (int k = 0; k < CANDIDATES - 1; k++) begin
        set_result[k] <= set_result[k + 1];
      end
      set_result[CANDIDATES - 1] <= product;
    end

    assign result[s] = set_result;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (group_open && open_set == s[0]) begin
          ready[s] <= 1'b0;
        end else if (issue_valid && issue_last && issue_set == s[0]) begin
          ready[s] <= 1'b1;
        end
      end
    end
  end

  // OUTPUT
  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      mv_cost[k * 13 +: 13] = {result[close_set][k], 1'b0};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      if (group_close) begin
        assert (ready[close_set]);
        assert (group_predictor[close_set][0] == group_close_mb);
      end
      if (group_open) begin
        assert (!pending[open_set]);
        assert (!(busy && active_set == open_set));
        assert (FIELD || !group_open_ref);
      end
    end
  end

endmodule
