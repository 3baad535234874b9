// Register ring node and configuration registers on the ring clock.
module mbaff_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic [7:0]  ring_status,
  input  logic        start_pending,
  output logic [7:0]  reg_lambda,
  output logic [15:0] reg_bias,
  output logic [7:0]  commit_width_m1,
  output logic [5:0]  commit_height_m1,
  output logic        commit_field_order,
  output logic        reg_written,
  output logic        cmd_picture_start,
  output logic [5:0]  cmd_status_clear
);

  localparam logic [7:0] START_BYTE = 8'hA5;

  localparam logic [2:0] LAMBDA = 3'd0;
  localparam logic [2:0] BIAS_LOW = 3'd1;
  localparam logic [2:0] BIAS_HIGH = 3'd2;
  localparam logic [2:0] WIDTH = 3'd3;
  localparam logic [2:0] HEIGHT = 3'd4;
  localparam logic [2:0] CONTROL = 3'd5;
  localparam logic [2:0] STATUS = 3'd6;
  localparam logic [2:0] STATUS_CLEAR = 3'd7;

  // FRAME POSITION
  logic [1:0] position;     // byte index of ring_in, 0 between frames
  logic       addressed;
  logic [7:0] bias_low;     // staged until bias_high is written
  logic [7:0] width_m1;     // written geometry, sent only once committed
  logic [5:0] height_m1;
  logic       field_order;
  logic [7:0] read_value;
  logic [7:0] out_next;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position <= 2'd0;
    end else if (position == 2'd0) begin
      position <= {1'b0, ring_in == START_BYTE};
    end else begin
      position <= position + 2'd1;
    end
  end

  // While byte 2 arrives, ring_out holds the hop count minus one, which is
  // all ones exactly when the node was addressed. While byte 3 arrives it
  // holds the command byte, so the command needs no register of its own.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addressed <= 1'b0;
    end else begin
      addressed <= &ring_out;
    end
  end

  logic       data_hit;
  logic       write_hit;
  logic       read_hit;
  logic [2:0] index;
  logic       commit;

  assign index = ring_out[2:0];
  assign data_hit = (position == 2'd3) && addressed;
  assign write_hit = data_hit && ring_out[7];
  assign read_hit = data_hit && !ring_out[7];
  assign commit = write_hit && (index == CONTROL) && ring_in[2];

  // READ
  always_comb begin
    case (index)
      LAMBDA:    read_value = reg_lambda;
      BIAS_LOW:  read_value = bias_low;
      BIAS_HIGH: read_value = reg_bias[15:8];
      WIDTH:     read_value = width_m1;
      HEIGHT:    read_value = {2'b00, height_m1};
      CONTROL:   read_value = {6'd0, start_pending, field_order};
      STATUS:    read_value = ring_status;
      default:   read_value = 8'h00;
    endcase
  end

  // OUTPUT BYTE
  always_comb begin
    out_next = ring_in;
    if (position == 2'd1) begin
      out_next = ring_in - 8'd1;
    end
    if (read_hit) begin
      out_next = read_value;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 8'h00;
    end else begin
      ring_out <= out_next;
    end
  end

  // REGISTERS
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      reg_lambda <= 8'h04;
      bias_low <= 8'h00;
      reg_bias <= 16'h0000;
      width_m1 <= 8'h77;
      height_m1 <= 6'h21;
      field_order <= 1'b0;
    end else if (write_hit) begin
      case (index)
        LAMBDA:    reg_lambda <= ring_in;
        BIAS_LOW:  bias_low <= ring_in;
        BIAS_HIGH: reg_bias <= {ring_in, bias_low};
        WIDTH:     width_m1 <= ring_in;
        HEIGHT:    height_m1 <= ring_in[5:0];
        CONTROL:   field_order <= ring_in[0];
        default:   ;
      endcase
    end
  end

  // COMMITTED GEOMETRY
  // The field order comes from the commit's own byte, as the register takes it in the
  // same edge.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_width_m1 <= 8'h77;
      commit_height_m1 <= 6'h21;
      commit_field_order <= 1'b0;
    end else if (commit) begin
      commit_width_m1 <= width_m1;
      commit_height_m1 <= height_m1;
      commit_field_order <= ring_in[0];
    end
  end

  // COMMANDS
  assign reg_written = write_hit && (index != BIAS_LOW) && (index != STATUS);
  assign cmd_picture_start = write_hit && (index == CONTROL) && ring_in[1];
  assign cmd_status_clear = (write_hit && (index == STATUS_CLEAR)) ? ring_in[7:2] : 6'd0;

endmodule
