// Search cycle schedule: bank reads, segment descriptors and pair boundaries.
module mbaff_scheduler (
  input  logic            clk,
  input  logic            core_rst_n,
  input  logic            scan_en,
  input  logic            armed,
  input  logic            dec_idle,
  input  logic            ref_done,
  input  logic            cur_done,
  input  logic [7:0]      refill_x,
  input  logic [1:0]      refill_x_mod3,
  input  logic [5:0]      refill_y,
  input  logic            refill_first,
  input  logic            refill_row_end,
  input  logic            refill_last,
  input  logic            refill_field_order,
  input  logic [3:0]      refill_picture,
  input  logic            refill_buffer,
  output logic            search_start,
  output logic [7:0]      pair_x,
  output logic [5:0]      pair_y,
  output logic            pair_first,
  output logic            pair_row_end,
  output logic            pair_last,
  output logic            pair_field_order,
  output logic [3:0]      pair_picture,
  output logic            search_end,
  output logic            refill_open,          // a beat accepted next cycle finds the banks free
  output logic [3:0]      read_swap,            // one bit per channel
  output logic [3:0]      read_frame,
  output logic [3:0]      read_field,
  output logic [3:0][5:0] read_address_frame,
  output logic [3:0][5:0] read_address_field,
  output logic [1:0]      segment_rotate,
  output logic            frame_segment_valid,
  output logic            frame_segment_load,
  output logic            frame_segment_last,
  output logic            frame_segment_mb,
  output logic [3:0]      frame_segment_dy,
  output logic            field_segment_valid,
  output logic            field_segment_load,
  output logic            field_segment_park,
  output logic            field_segment_last,
  output logic            field_segment_mb,
  output logic [3:0]      field_segment_dy,
  output logic            field_segment_ref
);

  localparam logic [9:0] LAST_CYCLE = 10'd639;

  // PERIOD TABLE
  // Frame group of a period half as {idle, mb, dy}.
  function automatic logic [5:0] frame_group(input logic [3:0] period, input logic second);
    case ({period, second})
      5'd0:    frame_group = {2'b00, 4'b1100};
      5'd1:    frame_group = {2'b00, 4'b1110};
      5'd2:    frame_group = {2'b00, 4'b0000};
      5'd3:    frame_group = {2'b00, 4'b0010};
      5'd4:    frame_group = {2'b00, 4'b1101};
      5'd5:    frame_group = {2'b00, 4'b1111};
      5'd6:    frame_group = {2'b00, 4'b0001};
      5'd7:    frame_group = {2'b00, 4'b0011};
      5'd8:    frame_group = {2'b00, 4'b0100};
      5'd9:    frame_group = {2'b01, 4'b1100};
      5'd10:   frame_group = {2'b01, 4'b1110};
      5'd11:   frame_group = {2'b01, 4'b0000};
      5'd12:   frame_group = {2'b01, 4'b1101};
      5'd13:   frame_group = {2'b01, 4'b1111};
      5'd14:   frame_group = {2'b01, 4'b0010};
      5'd15:   frame_group = {2'b01, 4'b0100};
      5'd16:   frame_group = {2'b01, 4'b0001};
      5'd17:   frame_group = {2'b01, 4'b0011};
      default: frame_group = {2'b10, 4'b0000};
    endcase
  endfunction

  // Field groups of a period as {opposite, dy}.
  function automatic logic [4:0] field_group(input logic [3:0] period);
    case (period)
      4'd0:    field_group = {1'b0, 4'b1110};
      4'd1:    field_group = {1'b0, 4'b1111};
      4'd2:    field_group = {1'b1, 4'b1110};
      4'd3:    field_group = {1'b1, 4'b1111};
      4'd4:    field_group = {1'b0, 4'b0000};
      4'd5:    field_group = {1'b0, 4'b0001};
      4'd6:    field_group = {1'b1, 4'b0000};
      4'd7:    field_group = {1'b0, 4'b0010};
      4'd8:    field_group = {1'b1, 4'b0001};
      default: field_group = {1'b1, 4'b0010};
    endcase
  endfunction

  // SEARCH START
  logic       issuing;
  logic [9:0] issue_cycle;
  logic       start_now;
  logic [1:0] search_x_mod3;
  logic       search_buffer;

  assign start_now = !issuing && armed && dec_idle && ref_done && cur_done;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issuing <= 1'b0;
      issue_cycle <= '0;
      search_x_mod3 <= '0;
      search_buffer <= 1'b0;
      refill_open <= 1'b1;
    end else begin
      if (start_now) begin
        issuing <= 1'b1;
        issue_cycle <= '0;
        search_x_mod3 <= refill_x_mod3;
        search_buffer <= refill_buffer;
      end else if (issuing) begin
        issuing <= issue_cycle != LAST_CYCLE;
        issue_cycle <= issue_cycle + 10'd1;
      end

      // The last read is issued at cycle 639, so a beat accepted one cycle later is written after it.
      if (start_now) begin
        refill_open <= 1'b0;
      end else if (issuing && issue_cycle == LAST_CYCLE - 10'd1) begin
        refill_open <= 1'b1;
      end
    end
  end

  // PAIR FIELDS
  // The pair fields load once per pair, in the first issue cycle, on a clock of their own.
  logic pair_load;
  logic pair_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_load <= 1'b0;
      search_start <= 1'b0;
    end else begin
      pair_load <= start_now;
      search_start <= pair_load;
    end
  end

  mbaff_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pair_load),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_x <= '0;
      pair_y <= '0;
      pair_first <= 1'b0;
      pair_row_end <= 1'b0;
      pair_last <= 1'b0;
      pair_field_order <= 1'b0;
      pair_picture <= '0;
    end else begin
      pair_x <= refill_x;
      pair_y <= refill_y;
      pair_first <= refill_first;
      pair_row_end <= refill_row_end;
      pair_last <= refill_last;
      pair_field_order <= refill_field_order;
      pair_picture <= refill_picture;
    end
  end

  // BANK READS
  logic [3:0] issue_period;
  logic [1:0] issue_step;
  logic [2:0] issue_row;
  logic       issue_half;
  logic       issue_parity;
  logic [5:0] issue_frame;
  logic [4:0] issue_field;
  logic [3:0] frame_offset;
  logic [4:0] frame_row;
  logic [3:0] field_offset;
  logic [4:0] field_row;
  logic [2:0] column_base;
  logic [2:0] slot;

  assign issue_period = issue_cycle[9:6];
  assign issue_step = issue_cycle[5:4];
  assign issue_row = issue_cycle[3:1];
  assign issue_half = issue_cycle[0];
  assign issue_parity = issue_step[0];
  assign issue_frame = frame_group(issue_period, issue_step[1]);
  assign issue_field = field_group(issue_period);

  // Frame row F = 16*mb + 2*row + q at dy lies in window row (F + dy + 4 - parity) / 2.
  assign frame_offset = issue_frame[3:0] + 4'd4 + {3'b000, issue_parity};
  assign frame_row = {1'b0, issue_frame[4], issue_row} + 5'(frame_offset >> 1);
  assign field_offset = issue_field[3:0] + 4'd2;
  assign field_row = {1'b0, issue_step[1], issue_row} + {1'b0, field_offset};

  // Slot of the column that each reference bank serves for window columns h to h+2.
  assign column_base = {search_x_mod3, 1'b0} + {2'b00, issue_half};

  always_comb begin
    case (column_base)
      3'd0:    slot = 3'b000;
      3'd1:    slot = 3'b001;
      3'd2:    slot = 3'b011;
      3'd3:    slot = 3'b111;
      3'd4:    slot = 3'b110;
      default: slot = 3'b100;
    endcase
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      read_swap[b] = issue_parity ^ issue_field[4];
      read_frame[b] = issuing && !issue_frame[5];
      read_field[b] = issuing;
      read_address_frame[b] = {slot[b], frame_row};
      read_address_field[b] = {slot[b], field_row};
    end
    read_swap[3] = issue_parity;
    read_frame[3] = issuing && !issue_frame[5];
    read_field[3] = issuing;
    read_address_frame[3] = {search_buffer, issue_frame[4], issue_row, issue_half};
    read_address_field[3] = {search_buffer, issue_step[1], issue_row, issue_half};
  end

  // SEGMENT DESCRIPTORS
  // A second counter follows the search at S2, so the descriptors reach the engines from flops at S3.
  logic       started_s1;
  logic       active_s2;
  logic [9:0] cycle_s2;
  logic [5:0] group_s2;
  logic [4:0] field_s2;
  logic [2:0] base_s2;
  logic [2:0] end_delay;

  assign group_s2 = frame_group(cycle_s2[9:6], cycle_s2[5]);
  assign field_s2 = field_group(cycle_s2[9:6]);
  assign base_s2 = {search_x_mod3, 1'b0} + {2'b00, cycle_s2[0]};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      started_s1 <= 1'b0;
      active_s2 <= 1'b0;
      cycle_s2 <= '0;
      end_delay <= '0;
      search_end <= 1'b0;
    end else begin
      started_s1 <= search_start;
      if (started_s1) begin
        active_s2 <= 1'b1;
        cycle_s2 <= '0;
      end else if (active_s2) begin
        active_s2 <= cycle_s2 != LAST_CYCLE;
        cycle_s2 <= cycle_s2 + 10'd1;
      end
      end_delay <= {end_delay[1:0], active_s2 && cycle_s2 == LAST_CYCLE};
      search_end <= end_delay[2];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      segment_rotate <= '0;
      frame_segment_valid <= 1'b0;
      frame_segment_load <= 1'b0;
      frame_segment_last <= 1'b0;
      frame_segment_mb <= 1'b0;
      frame_segment_dy <= '0;
      field_segment_valid <= 1'b0;
      field_segment_load <= 1'b0;
      field_segment_park <= 1'b0;
      field_segment_last <= 1'b0;
      field_segment_mb <= 1'b0;
      field_segment_dy <= '0;
      field_segment_ref <= 1'b0;
    end else begin
      segment_rotate <= (base_s2 >= 3'd3) ? 2'(base_s2 - 3'd3) : base_s2[1:0];
      frame_segment_valid <= active_s2 && !group_s2[5];
      frame_segment_load <= cycle_s2[4:0] == 5'd0;
      frame_segment_last <= cycle_s2[4:0] == 5'd31;
      frame_segment_mb <= group_s2[4];
      frame_segment_dy <= group_s2[3:0];
      field_segment_valid <= active_s2;
      field_segment_load <= !cycle_s2[5] && cycle_s2[3:0] == 4'd0;
      field_segment_park <= cycle_s2[3:0] == 4'd0;
      field_segment_last <= cycle_s2[5] && cycle_s2[3:0] == 4'd15;
      field_segment_mb <= !cycle_s2[4];
      field_segment_dy <= field_s2[3:0];
      field_segment_ref <= field_s2[4];
    end
  end

endmodule
