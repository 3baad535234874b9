// Motion vector predictors of a pair from its left and upper neighbour pairs.
module mbaff_predictor (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        search_start,
  input  logic [7:0]  pair_x,
  input  logic [5:0]  pair_y,
  input  logic        pair_row_end,
  input  logic        row_start,
  input  logic        left_mode,
  input  logic [6:0]  left_top_x,
  input  logic [5:0]  left_top_y,
  input  logic        left_top_ref,
  input  logic [6:0]  left_bottom_x,
  input  logic [5:0]  left_bottom_y,
  input  logic        left_bottom_ref,
  input  logic        left_write,
  input  logic [3:0]  frame_top_dx,
  input  logic [3:0]  frame_top_dy,
  input  logic        frame_close,
  input  logic        frame_close_mb,
  input  logic [3:0]  frame_close_dy,
  input  logic        field_close,
  input  logic        field_close_mb,
  output logic [13:0] frame_predictor_x,
  output logic [11:0] frame_predictor_y,
  output logic [1:0]  frame_predictor_valid,
  output logic [27:0] field_predictor_x,
  output logic [23:0] field_predictor_y,
  output logic [3:0]  field_predictor_valid
);

  // A pair entry is {bottom ref, bottom y, bottom x, top ref, top y, top x, mode}, the
  // line memory's format, and a macroblock's motion is {ref, y, x}.

  logic [28:0] left_entry;
  logic [28:0] upper_left;
  logic [28:0] upper;
  logic [28:0] upper_right;      // line memory read data, captured at the macro
  logic [47:0] line_read_data;
  logic        line_read;
  logic [7:0]  line_address;

  logic [2:0]  step;
  logic [3:0]  top_final_delay;  // last top frame group through the selection stages
  logic        left_available;
  logic        upper_available;
  logic        upper_left_available;
  logic        upper_right_available;

  logic        pass;
  logic        slot_field;
  logic        slot_bottom;
  logic        frame_bottom;

  logic        c_field;
  logic [28:0] d_entry;
  logic        c_available;
  logic        d_available;
  logic        a_bottom;
  logic        b_bottom;
  logic        c_bottom;
  logic        d_bottom;
  logic [13:0] a_motion;
  logic [13:0] b_motion;
  logic [13:0] c_motion;
  logic [13:0] d_motion;
  logic [13:0] own_top_motion;
  logic        a_valid;
  logic        b_valid;
  logic        c_valid;
  logic [13:0] a_scaled;
  logic [13:0] b_scaled;
  logic [13:0] c_scaled;
  logic [13:0] b_final;
  logic [13:0] c_final;
  logic        b_final_valid;
  logic        c_final_valid;
  logic        order_valid;      // neighbours registered for the median stage
  logic        order_field;
  logic        order_bottom;
  logic [13:0] order_a;
  logic [13:0] order_b;
  logic [13:0] order_c;
  logic        order_a_valid;
  logic        order_b_valid;
  logic        order_c_valid;
  logic [6:0]  median_x;
  logic [5:0]  median_y;
  logic [12:0] predictor_ref0;
  logic [12:0] predictor_ref1;

  logic [12:0] frame_predictor [2];
  logic [12:0] field_predictor [4];
  logic [1:0]  frame_valid;
  logic [1:0]  field_valid;

  // One macroblock of a pair entry
  function automatic logic [13:0] motion_of(input logic [28:1] motions, input logic bottom);
    motion_of = bottom ? motions[28:15] : motions[14:1];
  endfunction

  // Neighbour seen from the current macroblock: vertical scaling, reference index, zero when absent
  function automatic logic [13:0] scaled(input logic [13:0] motion, input logic available,
                                         input logic neighbour_field, input logic current_field);
    logic [5:0] y;
    y = motion[12:7];
    if (!current_field && neighbour_field) begin
      y = {y[4:0], 1'b0};
    end else if (current_field && !neighbour_field) begin
      y = {y[5], y[5:1]};
    end
    if (available) begin
      scaled = {current_field && neighbour_field && motion[13], y, motion[6:0]};
    end else begin
      scaled = 14'd0;
    end
  endfunction

  function automatic logic [6:0] median(input logic [6:0] a, input logic [6:0] b, input logic [6:0] c);
    logic a_below_b;
    logic b_below_c;
    logic a_below_c;
    a_below_b = $signed(a) < $signed(b);
    b_below_c = $signed(b) < $signed(c);
    a_below_c = $signed(a) < $signed(c);
    if (a_below_b) begin
      median = b_below_c ? b : (a_below_c ? c : a);
    end else begin
      median = a_below_c ? a : (b_below_c ? c : b);
    end
  endfunction

  // Predictor of one reference index: the only neighbour with that index, else the median
  function automatic logic [12:0] chosen(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c,
                                         input logic a_on, input logic b_on, input logic c_on,
                                         input logic reference, input logic [12:0] median_motion);
    logic a_match;
    logic b_match;
    logic c_match;
    a_match = a_on && a[13] == reference;
    b_match = b_on && b[13] == reference;
    c_match = c_on && c[13] == reference;
    if (a_match && !b_match && !c_match) begin
      chosen = a[12:0];
    end else if (!a_match && b_match && !c_match) begin
      chosen = b[12:0];
    end else if (!a_match && !b_match && c_match) begin
      chosen = c[12:0];
    end else begin
      chosen = median_motion;
    end
  endfunction

  // LINE MEMORY
  // One read of entry x+1 per pair and entries 0 and 1 at a row start, none in the first
  // row. The write of the decided pair comes after the search, when no read is due.
  assign left_entry = {left_bottom_ref, left_bottom_y, left_bottom_x, left_top_ref, left_top_y, left_top_x, left_mode};

  assign line_read    = (step == 3'd1 && row_start && upper_available) || (step == 3'd2 && upper_right_available);
  assign line_address = pair_x + {7'd0, step == 3'd2};

  mbaff_sram_256x48 u_line_mem (
    .clk          (clk),
    .read_enable  (line_read),
    .write_enable (left_write),
    .address      (line_address),
    .write_data   ({19'd0, left_entry}),
    .read_data    (line_read_data)
  );

  // The capture register follows the macro's output, which holds between reads.
  always_ff @(posedge clk) begin
    upper_right <= line_read_data[28:0];
  end

  // WINDOW
  always_ff @(posedge clk) begin
    if (step == 3'd3) begin
      upper_left <= upper;
      upper      <= upper_right;
    end
  end

  assign left_available        = !row_start;
  assign upper_available       = pair_y != 6'd0;
  assign upper_left_available  = left_available && upper_available;
  assign upper_right_available = upper_available && !pair_row_end;

  // SEQUENCE
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step            <= 3'd0;
      top_final_delay <= '0;
    end else begin
      if (search_start) begin
        step <= 3'd1;
      end else if (step == 3'd6) begin
        step <= 3'd0;
      end else if (step != 3'd0) begin
        step <= step + 3'd1;
      end
      top_final_delay <= {top_final_delay[2:0], frame_close && !frame_close_mb && frame_close_dy == 4'sd4};
    end
  end

  // Steps 4, 5 and 6 form frame top, field top and field bottom; frame bottom follows
  // the selection of the top macroblock's last group.
  assign pass        = (step[2] && step != 3'd7) || top_final_delay[3];
  assign slot_field  = step == 3'd5 || step == 3'd6;
  assign slot_bottom = step == 3'd6 || top_final_delay[3];

  // NEIGHBOURS
  assign frame_bottom   = !slot_field && slot_bottom;
  assign own_top_motion = {1'b0, frame_top_dy, 2'b00, frame_top_dx[3], frame_top_dx, 2'b00};

  assign a_bottom = slot_bottom && (slot_field ? left_mode : !left_mode);
  assign b_bottom = !(slot_field && !slot_bottom && upper[0]);
  assign c_bottom = !(slot_field && !slot_bottom && upper_right[0]);
  assign d_bottom = frame_bottom ? left_mode : !(slot_field && !slot_bottom && upper_left[0]);

  assign a_motion = motion_of(left_entry[28:1], a_bottom);
  assign b_motion = frame_bottom ? own_top_motion : motion_of(upper[28:1], b_bottom);
  assign d_entry  = frame_bottom ? left_entry : upper_left;
  assign d_motion = motion_of(d_entry[28:1], d_bottom);
  assign c_motion = motion_of(upper_right[28:1], c_bottom);

  // C is replaced by D when it is not available.
  assign c_available = upper_right_available && !frame_bottom;
  assign d_available = frame_bottom ? left_available : upper_left_available;
  assign c_field     = c_available ? upper_right[0] : d_entry[0];

  assign a_valid  = left_available;
  assign b_valid  = frame_bottom || upper_available;
  assign c_valid  = c_available || d_available;

  assign a_scaled = scaled(a_motion, a_valid, left_mode, slot_field);
  assign b_scaled = scaled(b_motion, b_valid, !frame_bottom && upper[0], slot_field);
  assign c_scaled = scaled(c_available ? c_motion : d_motion, c_valid, c_field, slot_field);

  // B and C take A when only A is available.
  always_comb begin
    if (!b_valid && !c_valid && a_valid) begin
      b_final       = a_scaled;
      c_final       = a_scaled;
      b_final_valid = 1'b1;
      c_final_valid = 1'b1;
    end else begin
      b_final       = b_scaled;
      c_final       = c_scaled;
      b_final_valid = b_valid;
      c_final_valid = c_valid;
    end
  end

  // NEIGHBOUR REGISTER
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= pass;
    end
  end

  always_ff @(posedge clk) begin
    order_field   <= slot_field;
    order_bottom  <= slot_bottom;
    order_a       <= a_scaled;
    order_b       <= b_final;
    order_c       <= c_final;
    order_a_valid <= a_valid;
    order_b_valid <= b_final_valid;
    order_c_valid <= c_final_valid;
  end

  // MEDIAN AND REFERENCE RULE
  assign median_x = median(order_a[6:0], order_b[6:0], order_c[6:0]);
  assign median_y = 6'(median({order_a[12], order_a[12:7]}, {order_b[12], order_b[12:7]}, {order_c[12], order_c[12:7]}));

  assign predictor_ref0 = chosen(order_a, order_b, order_c, order_a_valid, order_b_valid, order_c_valid, 1'b0,
                                 {median_y, median_x});
  assign predictor_ref1 = chosen(order_a, order_b, order_c, order_a_valid, order_b_valid, order_c_valid, 1'b1,
                                 {median_y, median_x});

  // PREDICTORS
  always_ff @(posedge clk) begin
    if (order_valid) begin
      if (!order_field) begin
        frame_predictor[order_bottom] <= predictor_ref0;
      end else begin
        field_predictor[{1'b0, order_bottom}] <= predictor_ref0;
        field_predictor[{1'b1, order_bottom}] <= predictor_ref1;
      end
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_valid <= '0;
      field_valid <= '0;
    end else if (search_start) begin
      frame_valid <= '0;
      field_valid <= '0;
    end else if (order_valid) begin
      if (!order_field) begin
        frame_valid[order_bottom] <= 1'b1;
      end else begin
        field_valid[order_bottom] <= 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_frame_out
    assign frame_predictor_x[i * 7 +: 7] = frame_predictor[i][6:0];
    assign frame_predictor_y[i * 6 +: 6] = frame_predictor[i][12:7];
  end

  for (genvar i = 0; i < 4; i++) begin : g_field_out
    assign field_predictor_x[i * 7 +: 7] = field_predictor[i][6:0];
    assign field_predictor_y[i * 6 +: 6] = field_predictor[i][12:7];
  end

  assign frame_predictor_valid = frame_valid;
  assign field_predictor_valid = {field_valid, field_valid};

  // CHECKS
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(line_read && left_write));
      if (frame_close) begin
        assert (frame_valid[frame_close_mb]);
      end
      if (field_close) begin
        assert (field_valid[field_close_mb]);
      end
    end
  end

endmodule
