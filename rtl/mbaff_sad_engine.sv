// SAD engine: C candidates of eight absolute differences with adder trees and accumulators.
module mbaff_sad_engine #(
  parameter int CANDIDATES = 16,
  parameter bit FIELD = 1'b0            // one accumulator set per field macroblock
) (
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       segment_valid,
  input  logic [1:0]                 segment_rotate,     // channel of window column h
  input  logic                       segment_load,
  input  logic                       segment_park,
  input  logic                       segment_last,
  input  logic                       segment_mb,
  input  logic [3:0]                 segment_dy,
  input  logic                       segment_ref,
  input  logic [63:0]                cur_word,
  input  logic [63:0]                ref_word_0,
  input  logic [63:0]                ref_word_1,
  input  logic [63:0]                ref_word_2,
  output logic                       group_open,
  output logic                       group_open_mb,
  output logic [3:0]                 group_open_dy,
  output logic                       group_open_ref,
  output logic                       group_close,
  output logic                       group_close_mb,
  output logic [3:0]                 group_close_dy,
  output logic                       group_close_ref,
  output logic [16*CANDIDATES-1:0]   group_sad
);

  localparam int FIRST = 8 - CANDIDATES / 2;   // window pixel of candidate 0, lane 0
  localparam int PIXELS = CANDIDATES + 7;

  // CONTROL
  logic       valid_s4;
  logic       load_s4;
  logic       park_s4;
  logic       last_s4;
  logic       mb_s4;
  logic [3:0] dy_s4;
  logic       ref_s4;
  logic       valid_s5;
  logic       load_s5;
  logic       park_s5;
  logic       last_s5;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_s4 <= 1'b0;
      load_s4 <= 1'b0;
      park_s4 <= 1'b0;
      last_s4 <= 1'b0;
      mb_s4 <= 1'b0;
      dy_s4 <= '0;
      ref_s4 <= 1'b0;
      valid_s5 <= 1'b0;
      load_s5 <= 1'b0;
      park_s5 <= 1'b0;
      last_s5 <= 1'b0;
      group_open_mb <= 1'b0;
      group_open_dy <= '0;
      group_open_ref <= 1'b0;
      group_close <= 1'b0;
      group_close_mb <= 1'b0;
      group_close_dy <= '0;
      group_close_ref <= 1'b0;
    end else begin
      valid_s4 <= segment_valid;
      load_s4 <= segment_load;
      park_s4 <= segment_park;
      last_s4 <= segment_last;
      mb_s4 <= segment_mb;
      dy_s4 <= segment_dy;
      ref_s4 <= segment_ref;
      valid_s5 <= valid_s4;
      load_s5 <= load_s4;
      park_s5 <= park_s4;
      last_s5 <= last_s4;
      group_open_mb <= mb_s4;
      group_open_dy <= dy_s4;
      group_open_ref <= ref_s4;
      group_close <= valid_s5 && last_s5;
      group_close_mb <= group_open_mb;
      group_close_dy <= group_open_dy;
      group_close_ref <= group_open_ref;
    end
  end

  assign group_open = valid_s5 && load_s5;

  logic engine_clk;

  mbaff_clock_gate u_engine_gate (
    .clk       (clk),
    .enable    (segment_valid | valid_s4 | valid_s5),
    .scan_en   (scan_en),
    .gated_clk (engine_clk)
  );

  // BROADCAST AT S3
  // Window pixel i lies in column h + i / 8, whose bank is (rotate + i / 8) mod 3.
  logic [2:0][63:0]        channel_word;
  logic [PIXELS-1:0][7:0]  window;
  logic [7:0][7:0]         current;
  logic [PIXELS-1:0][7:0]  reference;

  assign channel_word = {ref_word_2, ref_word_1, ref_word_0};

  always_comb begin
    for (int i = 0; i < PIXELS; i++) begin
      case (3'((FIRST + i) / 8) + {1'b0, segment_rotate})
        3'd0, 3'd3: window[i] = channel_word[0][(FIRST+i)%8*8 +: 8];
        3'd1, 3'd4: window[i] = channel_word[1][(FIRST+i)%8*8 +: 8];
        default:    window[i] = channel_word[2][(FIRST+i)%8*8 +: 8];
      endcase
    end
  end

  always_ff @(posedge engine_clk) begin
    current <= cur_word;
    reference <= window;
  end

  // ABSOLUTE DIFFERENCES AND PAIR SUMS AT S4
  // With s = a + ~b and carry c (a > b), |a - b| is s + 1 when c is set and ~s otherwise. The
  // increment is folded into the pair sum as the carries c, so no lane needs its own incrementer.
  logic [CANDIDATES-1:0][7:0][8:0] lane_sum;
  logic [CANDIDATES-1:0][7:0][7:0] folded;
  logic [CANDIDATES-1:0][7:0]      greater;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int p = 0; p < 8; p++) begin
        lane_sum[k][p] = {1'b0, current[p]} + {1'b0, ~reference[k+p]};
        greater[k][p] = lane_sum[k][p][8];
        folded[k][p] = greater[k][p] ? lane_sum[k][p][7:0] : ~lane_sum[k][p][7:0];
      end
    end
  end

  logic [CANDIDATES-1:0][3:0][8:0] pair_sum;

  always_ff @(posedge engine_clk) begin
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int j = 0; j < 4; j++) begin
        pair_sum[k][j] <= {1'b0, folded[k][2*j]} + {1'b0, folded[k][2*j+1]} + {8'd0, greater[k][2*j]} + {8'd0, greater[k][2*j+1]};
      end
    end
  end

  // ADDER TREE AND ACCUMULATION AT S5
  logic [CANDIDATES-1:0][1:0][9:0] quad_sum;
  logic [CANDIDATES-1:0][10:0]      segment_sad;
  logic [CANDIDATES-1:0][15:0]      accumulator;
  logic [CANDIDATES-1:0][15:0]      base;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      quad_sum[k][0] = {1'b0, pair_sum[k][0]} + {1'b0, pair_sum[k][1]};
      quad_sum[k][1] = {1'b0, pair_sum[k][2]} + {1'b0, pair_sum[k][3]};
      segment_sad[k] = {1'b0, quad_sum[k][0]} + {1'b0, quad_sum[k][1]};
    end
  end

  if (FIELD) begin : g_two_sets
    // The other field macroblock's partial sums wait here while its partner accumulates.
    logic                        park_clk;
    logic [CANDIDATES-1:0][15:0] parked;

    mbaff_clock_gate u_park_gate (
      .clk       (clk),
      .enable    (valid_s5 & park_s5),
      .scan_en   (scan_en),
      .gated_clk (park_clk)
    );

    always_ff @(posedge park_clk) begin
      parked <= accumulator;
    end

    always_comb begin
      for (int k = 0; k < CANDIDATES; k++) begin
        base[k] = load_s5 ? 16'd0 : (park_s5 ? parked[k] : accumulator[k]);
      end
    end
  end else begin : g_one_set
    // Frame groups run one at a time, so nothing is parked.
    logic unused_park;

    assign unused_park = park_s5;

    always_comb begin
      for (int k = 0; k < CANDIDATES; k++) begin
        base[k] = load_s5 ? 16'd0 : accumulator[k];
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    for (int k = 0; k < CANDIDATES; k++) begin
      accumulator[k] <= base[k] + {5'd0, segment_sad[k]};
    end
  end

  assign group_sad = accumulator;

endmodule
