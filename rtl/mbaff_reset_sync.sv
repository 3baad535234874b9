// Reset synchroniser with asynchronous assertion and a test mode bypass.
module mbaff_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Scan shift drives the reset straight from the pin.
  assign rst_n = test_mode ? rst_pin_n : second;

endmodule
