`timescale 1ns/10ps

module scan_flush_tb;

  localparam CHAINS = 16;
  localparam HISTORY = 4096;
  localparam PERIOD = 40.0;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;
  wire ref_ready, cur_ready, dec_valid;
  wire [63:0] dec_data;
  wire [7:0] ring_out;

  mbaff dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(1'b1), .ring_rst_n(1'b1),
    .ref_valid(1'b0), .ref_data(128'd0), .ref_ready(ref_ready),
    .cur_valid(1'b0), .cur_data(64'd0), .cur_ready(cur_ready),
    .dec_valid(dec_valid), .dec_data(dec_data), .dec_ready(1'b1),
    .ring_in(8'd0), .ring_out(ring_out),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  integer length [0:CHAINS-1];
  reg [31:0] lfsr [0:CHAINS-1];
  reg stream [0:CHAINS-1][0:HISTORY-1];
  integer chain, cycle, cycles, longest, errors, checked, value;

  // Each chain gets its own pseudo-random stream, and its scan output must repeat that
  // stream exactly LENGTH clocks later.
  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] < 1 || length[chain] > HISTORY / 2) begin
        $display("FAIL chain %0d length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'hACE1_0000 ^ (chain * 32'h9E37_79B9) | 32'h1;
    end
    cycles = longest + 64;
    errors = 0;
    checked = 0;

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        stream[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 4);
      // After clock n the last stage of a chain of length L holds input n - L + 1.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain] - 1) begin
          checked = checked + 1;
          if (scan_out[chain] !== stream[chain][cycle - length[chain] + 1]) begin
            errors = errors + 1;
            if (errors <= 20)
              $display("MISMATCH chain %0d clock %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], stream[chain][cycle - length[chain] + 1]);
          end
        end
      end
      #(PERIOD / 4);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    if (errors == 0 && checked > 0)
      $display("PASS scan flush: %0d chains, %0d bits compared", CHAINS, checked);
    else
      $display("FAIL scan flush: %0d of %0d bits wrong", errors, checked);
    $finish;
  end

endmodule
