// Frame or field decision of a pair from the hypothesis bests, and the decision port.
module mbaff_decision (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [15:0] cfg_bias,
  input  logic        scan_en,
  input  logic        search_start,
  input  logic [7:0]  pair_x,
  input  logic [5:0]  pair_y,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic        pair_field_order,
  input  logic [3:0]  pair_picture,
  input  logic        search_end,
  input  logic [16:0] frame_top_cost,
  input  logic [3:0]  frame_top_dx,
  input  logic [3:0]  frame_top_dy,
  input  logic [16:0] frame_bottom_cost,
  input  logic [3:0]  frame_bottom_dx,
  input  logic [3:0]  frame_bottom_dy,
  input  logic [16:0] field_top_cost,
  input  logic [3:0]  field_top_dx,
  input  logic [3:0]  field_top_dy,
  input  logic        field_top_ref,
  input  logic [16:0] field_bottom_cost,
  input  logic [3:0]  field_bottom_dx,
  input  logic [3:0]  field_bottom_dy,
  input  logic        field_bottom_ref,
  output logic        dec_valid,
  output logic [63:0] dec_data,
  input  logic        dec_ready,
  output logic        dec_idle,
  output logic        ev_output_stall,
  output logic        ev_picture_done,
  output logic        row_start,
  output logic        left_mode,
  output logic [6:0]  left_top_x,
  output logic [5:0]  left_top_y,
  output logic        left_top_ref,
  output logic [6:0]  left_bottom_x,
  output logic [5:0]  left_bottom_y,
  output logic        left_bottom_ref,
  output logic        left_write
);

  logic [16:0] bias_negated;     // minus the field bias, sampled at the search start
  logic [5:0]  end_delay;        // search_end, one bit per cycle after it
  logic [17:0] frame_sum;
  logic [17:0] field_sum;
  logic [18:0] term_frame;
  logic [18:0] term_field;
  logic [18:0] term_bias;
  logic [18:0] partial_sum;
  logic [17:0] partial_carry;
  logic [18:0] difference;       // d = frame - (field + bias), signed
  logic        load;
  logic        mode;
  logic [15:0] difference_saturated;
  logic [3:0]  top_dx;
  logic [3:0]  top_dy;
  logic [3:0]  bottom_dx;
  logic [3:0]  bottom_dy;
  logic        top_parity;
  logic        bottom_parity;

  // Decision register fields
  logic        dec_mode;
  logic        dec_top_parity;
  logic        dec_bottom_parity;
  logic        dec_first;
  logic [6:0]  dec_top_x;
  logic [5:0]  dec_top_y;
  logic [6:0]  dec_bottom_x;
  logic [5:0]  dec_bottom_y;
  logic [15:0] dec_difference;
  logic [7:0]  dec_pair_x;
  logic [5:0]  dec_pair_y;
  logic [3:0]  dec_picture;

  logic [3:0]  end_age;          // cycles since search_end until the load, for the latency check

  // PAIR START
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bias_negated <= '0;
      row_start    <= 1'b0;
    end else if (search_start) begin
      bias_negated <= 17'd0 - {cfg_bias[15], cfg_bias};
      row_start    <= pair_x == 8'd0;
    end
  end

  // LATENCY CHAIN
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      end_delay <= '0;
      left_write <= 1'b0;
    end else begin
      end_delay  <= {end_delay[4:0], search_end};
      left_write <= load;
    end
  end

  assign load = end_delay[5];

  // HYPOTHESIS SUMS
  // The sums and d load in the two cycles before the decision register, the sums from the
  // final bests in the first and d from those sums in the second.
  logic sum_load;
  logic sum_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_load <= 1'b0;
    end else begin
      sum_load <= end_delay[2] || end_delay[3];
    end
  end

  mbaff_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_load),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    frame_sum <= {1'b0, frame_top_cost} + {1'b0, frame_bottom_cost};
    field_sum <= {1'b0, field_top_cost} + {1'b0, field_bottom_cost};
  end

  // DIFFERENCE
  // frame + not(field) + (-bias) + 1, with one carry-save level ahead of the adder.
  assign term_frame    = {1'b0, frame_sum};
  assign term_field    = ~{1'b0, field_sum};
  assign term_bias     = {{2{bias_negated[16]}}, bias_negated};
  assign partial_sum   = term_frame ^ term_field ^ term_bias;
  assign partial_carry = (term_frame[17:0] & term_field[17:0]) | (term_frame[17:0] & term_bias[17:0])
                       | (term_field[17:0] & term_bias[17:0]);

  always_ff @(posedge sum_clk) begin
    difference <= partial_sum + {partial_carry, 1'b1};
  end

  // DECISION WORD
  assign mode = !difference[18] && difference != 19'd0;

  always_comb begin
    if (difference[18:15] == 4'b0000 || difference[18:15] == 4'b1111) begin
      difference_saturated = difference[15:0];
    end else if (difference[18]) begin
      difference_saturated = 16'h8000;
    end else begin
      difference_saturated = 16'h7fff;
    end
  end

  assign top_dx        = mode ? field_top_dx : frame_top_dx;
  assign top_dy        = mode ? field_top_dy : frame_top_dy;
  assign bottom_dx     = mode ? field_bottom_dx : frame_bottom_dx;
  assign bottom_dy     = mode ? field_bottom_dy : frame_bottom_dy;
  assign top_parity    = mode && (field_top_ref ^ pair_field_order);
  assign bottom_parity = mode && !(field_bottom_ref ^ pair_field_order);

  // DECISION REGISTER
  // The register is loaded only after the previous decision has left, because the
  // next search waits for dec_idle, so dec_ready steers dec_valid alone.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dec_mode          <= 1'b0;
      dec_top_parity    <= 1'b0;
      dec_bottom_parity <= 1'b0;
      dec_first         <= 1'b0;
      dec_top_x         <= '0;
      dec_top_y         <= '0;
      dec_bottom_x      <= '0;
      dec_bottom_y      <= '0;
      dec_difference    <= '0;
      dec_pair_x        <= '0;
      dec_pair_y        <= '0;
      dec_picture       <= '0;
    end else if (load) begin
      dec_mode          <= mode;
      dec_top_parity    <= top_parity;
      dec_bottom_parity <= bottom_parity;
      dec_first         <= pair_first;
      dec_top_x         <= {top_dx[3], top_dx, 2'b00};
      dec_top_y         <= {top_dy, 2'b00};
      dec_bottom_x      <= {bottom_dx[3], bottom_dx, 2'b00};
      dec_bottom_y      <= {bottom_dy, 2'b00};
      dec_difference    <= difference_saturated;
      dec_pair_x        <= pair_x;
      dec_pair_y        <= pair_y;
      dec_picture       <= pair_picture;
    end
  end

  assign dec_data = {dec_picture, dec_pair_y, dec_pair_x, dec_difference, dec_bottom_y, dec_bottom_x,
                     dec_top_y, dec_top_x, dec_first, dec_bottom_parity, dec_top_parity, dec_mode};

  // HANDSHAKE
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dec_valid       <= 1'b0;
      dec_idle        <= 1'b1;
      ev_output_stall <= 1'b0;
      ev_picture_done <= 1'b0;
    end else begin
      dec_valid       <= load || (dec_valid && !dec_ready);
      ev_output_stall <= dec_valid && !dec_ready;
      ev_picture_done <= dec_valid && dec_ready && pair_last;
      if (search_start) begin
        dec_idle <= 1'b0;
      end else if (dec_valid && dec_ready) begin
        dec_idle <= 1'b1;
      end
    end
  end

  // LEFT PAIR
  // The decision register holds this pair's decision until the next pair's load, so it
  // serves as the next pair's left neighbour and as the line memory's write data.
  assign left_mode       = dec_mode;
  assign left_top_x      = dec_top_x;
  assign left_top_y      = dec_top_y;
  assign left_top_ref    = dec_mode && (dec_top_parity ^ pair_field_order);
  assign left_bottom_x   = dec_bottom_x;
  assign left_bottom_y   = dec_bottom_y;
  assign left_bottom_ref = dec_mode && !(dec_bottom_parity ^ pair_field_order);

  // CHECKS
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      end_age <= '0;
    end else if (search_end) begin
      end_age <= 4'd1;
    end else if (load) begin
      end_age <= 4'd0;
    end else if (end_age != 4'd0) begin
      end_age <= end_age + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(load && dec_valid));
      assert (end_age < 4'd8);
      assert (!(search_start && !dec_idle));
    end
  end

endmodule
