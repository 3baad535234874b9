// Current pair input: port registers, beat counting and current bank writes.
module mbaff_cur_in (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        cur_valid,
  input  logic [63:0] cur_data,
  output logic        cur_ready,
  input  logic        armed,
  input  logic        refill_open,
  input  logic        search_start,
  input  logic        refill_buffer,
  output logic [1:0]  write_enable,       // one bit per parity
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic        cur_done,
  output logic        cur_starved
);

  // PORT REGISTERS
  logic port_clk;
  logic valid_q;
  logic ready_q;
  logic accept;

  mbaff_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (cur_ready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    write_data <= cur_data;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= cur_valid;
      ready_q <= cur_ready;
    end
  end

  assign accept = valid_q && ready_q;
  assign cur_starved = ready_q && !valid_q;

  // BEAT COUNT
  // Beat 2l + h of pair line l goes to bank l & 1, field row l >> 1, segment h. The beat in
  // this cycle is counted only when the pin's valid is high too, so that a sender that drops
  // its valid at the last beat still sees ready. The valid pin enters at the last gates.
  logic [6:0] beats;
  logic [6:0] beats_seen;        // accepted, and in flight from the cycle before
  logic       room;

  assign beats_seen = beats + {6'd0, accept};
  assign room = beats_seen < 7'd63 || (beats_seen == 7'd63 && !(cur_ready && cur_valid));
  assign cur_done = beats[6];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cur_ready <= 1'b0;
      beats <= '0;
    end else begin
      cur_ready <= armed && refill_open && room;
      if (search_start) begin
        beats <= '0;
      end else if (accept) begin
        beats <= beats + 7'd1;
      end
    end
  end

  assign write_enable[0] = accept && !beats[1];
  assign write_enable[1] = accept && beats[1];
  assign write_address = {refill_buffer, beats[5:2], beats[0]};

endmodule
