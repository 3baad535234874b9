// Reference window input: port registers, beat and pair counting, picture framing and bank writes.
module mbaff_ref_in (
  input  logic             clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             ref_valid,
  input  logic [127:0]     ref_data,
  output logic             ref_ready,
  input  logic             armed,
  input  logic             refill_open,
  input  logic             search_start,
  input  logic [7:0]       cfg_width_m1,
  input  logic [5:0]       cfg_height_m1,
  input  logic             cfg_field_order,
  input  logic             cur_starved,
  output logic [2:0][1:0]  write_enable,        // per reference channel, one bit per parity
  output logic [2:0][5:0]  write_address,
  output logic [2:0][63:0] write_data,
  output logic             ref_done,
  output logic [7:0]       refill_x,
  output logic [1:0]       refill_x_mod3,
  output logic [5:0]       refill_y,
  output logic             refill_first,
  output logic             refill_row_end,
  output logic             refill_last,
  output logic             refill_field_order,
  output logic [3:0]       refill_picture,
  output logic             refill_buffer,
  output logic             ev_input_starved
);

  // PORT REGISTERS
  logic         port_clk;
  logic         valid_q;
  logic         ready_q;
  logic [127:0] data_q;
  logic         accept;

  mbaff_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (ref_ready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    data_q <= ref_data;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= ref_valid;
      ready_q <= ref_ready;
    end
  end

  assign accept = valid_q && ready_q;
  assign ev_input_starved = (ready_q && !valid_q) || cur_starved;

  // BEAT COUNT
  // Every accepted beat is written in the next cycle, so no skid storage is needed. The beat
  // in this cycle is counted only when the pin's valid is high too, so that a sender that
  // drops its valid at the last beat still sees ready. The valid pin enters at the last gates.
  logic [6:0] beats;
  logic [6:0] beats_needed;
  logic [6:0] beats_seen;        // accepted, and in flight from the cycle before
  logic       room;
  logic [4:0] row;
  logic       parity;
  logic       second;                    // second column pair of a row start

  assign beats_needed = refill_x == '0 ? 7'd80 : 7'd40;
  assign beats_seen = beats + {6'd0, accept};
  assign room = beats_seen < beats_needed - 7'd1
                || (beats_seen == beats_needed - 7'd1 && !(ref_ready && ref_valid));
  assign ref_done = beats == beats_needed;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ref_ready <= 1'b0;
      beats <= '0;
      row <= '0;
      parity <= 1'b0;
      second <= 1'b0;
    end else begin
      ref_ready <= armed && refill_open && room;
      if (search_start) begin
        beats <= '0;
        row <= '0;
        parity <= 1'b0;
        second <= 1'b0;
      end else if (accept) begin
        beats <= beats + 7'd1;
        if (row == 5'd19) begin
          row <= '0;
          parity <= !parity;
          second <= second ^ parity;
        end else begin
          row <= row + 5'd1;
        end
      end
    end
  end

  // BANK WRITES
  // Columns c and c+1 of a beat sit in column slots 2m and 2m+1 of six, m = (c / 2) mod 3.
  logic [1:0] column_pair;
  logic [1:0] pair_step;
  logic [2:0] channel_used;
  logic [2:0] channel_high;
  logic [2:0] channel_slot;

  assign pair_step = {1'b0, refill_x != '0 || second};
  assign column_pair = (refill_x_mod3 + pair_step >= 2'd3) ? 2'(refill_x_mod3 + pair_step - 2'd3) : 2'(refill_x_mod3 + pair_step);

  always_comb begin
    case (column_pair)
      2'd0: begin
        channel_used = 3'b011;
        channel_high = 3'b010;
        channel_slot = 3'b000;
      end
      2'd1: begin
        channel_used = 3'b101;
        channel_high = 3'b001;
        channel_slot = 3'b001;
      end
      default: begin
        channel_used = 3'b110;
        channel_high = 3'b100;
        channel_slot = 3'b110;
      end
    endcase
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      write_enable[b][0] = accept && channel_used[b] && !parity;
      write_enable[b][1] = accept && channel_used[b] && parity;
      write_address[b] = {channel_slot[b], row};
      write_data[b] = channel_high[b] ? data_q[127:64] : data_q[63:0];
    end
  end

  // PICTURE FRAMING
  logic [7:0] active_width_m1;
  logic [5:0] active_height_m1;
  logic       begun;

  assign refill_first = refill_x == '0 && refill_y == '0;
  assign refill_row_end = refill_x == active_width_m1;
  assign refill_last = refill_row_end && refill_y == active_height_m1;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      begun <= 1'b0;
      active_width_m1 <= '0;
      active_height_m1 <= '0;
      refill_field_order <= 1'b0;
    end else begin
      if (armed && refill_open && !begun) begin
        begun <= 1'b1;
        if (refill_first) begin
          active_width_m1 <= cfg_width_m1;
          active_height_m1 <= cfg_height_m1;
          refill_field_order <= cfg_field_order;
        end
      end

      if (search_start) begin
        begun <= 1'b0;
      end
    end
  end

  // NEXT PAIR POSITION
  // The position moves on once per pair, at the search start, on a clock of its own.
  logic position_clk;

  mbaff_clock_gate u_position_gate (
    .clk       (clk),
    .enable    (search_start),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      refill_x <= '0;
      refill_x_mod3 <= '0;
      refill_y <= '0;
      refill_picture <= '0;
      refill_buffer <= 1'b0;
    end else begin
      refill_buffer <= !refill_buffer;
      if (refill_row_end) begin
        refill_x <= '0;
        refill_x_mod3 <= '0;
        if (refill_last) begin
          refill_y <= '0;
          refill_picture <= refill_picture + 4'd1;
          refill_buffer <= 1'b0;
        end else begin
          refill_y <= refill_y + 6'd1;
        end
      end else begin
        refill_x <= refill_x + 8'd1;
        refill_x_mod3 <= refill_x_mod3 == 2'd2 ? 2'd0 : refill_x_mod3 + 2'd1;
      end
    end
  end

endmodule
