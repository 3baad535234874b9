`timescale 1ns/10ps

module reset_x_tb;

  localparam CORE_PERIOD = 7.52;
  localparam RING_PERIOD = 40.0;
  localparam RESET_RING_CYCLES = 4;
  localparam CHECK_CORE_CYCLES = 400;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n = 1'b0;
  reg ring_rst_n = 1'b0;
  wire ref_ready, cur_ready, dec_valid;
  wire [63:0] dec_data;
  wire [7:0] ring_out;
  wire [15:0] scan_out;

  mbaff dut (
    .clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .ref_valid(1'b0), .ref_data(128'd0), .ref_ready(ref_ready),
    .cur_valid(1'b0), .cur_data(64'd0), .cur_ready(cur_ready),
    .dec_valid(dec_valid), .dec_data(dec_data), .dec_ready(1'b1),
    .ring_in(8'd0), .ring_out(ring_out),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // CONTROL OUTPUTS
  // Sampled at every falling edge of their clock from the first cycle of reset on.
  integer errors = 0;
  integer samples = 0;
  reg checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      samples = samples + 1;
      if ((^{ref_ready, cur_ready, dec_valid}) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("UNKNOWN at %0t ns: ref_ready %b cur_ready %b dec_valid %b", $time, ref_ready, cur_ready, dec_valid);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      samples = samples + 1;
      if ((^ring_out) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("UNKNOWN at %0t ns: ring_out %b", $time, ring_out);
      end
    end
  end

  initial begin
    // Both resets are asserted at time zero and released apart, core first.
    @(posedge ring_clk);
    @(negedge ring_clk);
    checking = 1'b1;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    repeat (CHECK_CORE_CYCLES) @(posedge clk);
    if (errors == 0 && samples > 0)
      $display("PASS reset: no control output unknown in %0d samples", samples);
    else
      $display("FAIL reset: %0d of %0d samples unknown", errors, samples);
    $finish;
  end

endmodule
