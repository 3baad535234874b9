// Two facing SRAM banks of one channel with read capture, parity swap and transport registers.
module mbaff_bank_channel #(
  parameter int CHANNEL = 0             // 0 to 2: reference banks b0 to b2, 3: current banks
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        read_swap,          // frame engine reads the parity 1 bank
  input  logic        read_frame,
  input  logic        read_field,
  input  logic [5:0]  read_address_frame,
  input  logic [5:0]  read_address_field,
  input  logic [1:0]  write_enable,       // one bit per parity
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] frame_word,
  output logic [63:0] field_word
);

  // READ CONTROL AT S0
  logic [1:0]      bank_read;
  logic [1:0][5:0] bank_read_address;
  logic            swap_s0;
  logic            swap_s1;
  logic            swap_s2;
  logic            read_s1;
  logic            read_s2;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_read <= 2'b00;
      bank_read_address <= '0;
      swap_s0 <= 1'b0;
      swap_s1 <= 1'b0;
      swap_s2 <= 1'b0;
      read_s1 <= 1'b0;
      read_s2 <= 1'b0;
    end else begin
      bank_read[0] <= read_swap ? read_field : read_frame;
      bank_read[1] <= read_swap ? read_frame : read_field;
      bank_read_address[0] <= read_swap ? read_address_field : read_address_frame;
      bank_read_address[1] <= read_swap ? read_address_frame : read_address_field;
      swap_s0 <= read_swap;
      swap_s1 <= swap_s0;
      swap_s2 <= swap_s1;
      read_s1 <= |bank_read;
      read_s2 <= read_s1;

      // One access per bank and cycle
      assert (!(bank_read[0] && write_enable[0]));
      assert (!(bank_read[1] && write_enable[1]));
    end
  end

  // BANKS
  logic [1:0][5:0]  bank_address;
  logic [1:0][63:0] bank_data;

  assign bank_address[0] = write_enable[0] ? write_address : bank_read_address[0];
  assign bank_address[1] = write_enable[1] ? write_address : bank_read_address[1];

  if (CHANNEL == 0) begin : g_banks
    mbaff_sram_64x64 u_ref_bank_p0_b0 (
      .clk          (clk),
      .read_enable  (bank_read[0]),
      .write_enable (write_enable[0]),
      .address      (bank_address[0]),
      .write_data   (write_data),
      .read_data    (bank_data[0])
    );
    mbaff_sram_64x64 u_ref_bank_p1_b0 (
      .clk          (clk),
      .read_enable  (bank_read[1]),
      .write_enable (write_enable[1]),
      .address      (bank_address[1]),
      .write_data   (write_data),
      .read_data    (bank_data[1])
    );
  end else if (CHANNEL == 1) begin : g_banks
    mbaff_sram_64x64 u_ref_bank_p0_b1 (
      .clk          (clk),
      .read_enable  (bank_read[0]),
      .write_enable (write_enable[0]),
      .address      (bank_address[0]),
      .write_data   (write_data),
      .read_data    (bank_data[0])
    );
    mbaff_sram_64x64 u_ref_bank_p1_b1 (
      .clk          (clk),
      .read_enable  (bank_read[1]),
      .write_enable (write_enable[1]),
      .address      (bank_address[1]),
      .write_data   (write_data),
      .read_data    (bank_data[1])
    );
  end else if (CHANNEL == 2) begin : g_banks
    mbaff_sram_64x64 u_ref_bank_p0_b2 (
      .clk          (clk),
      .read_enable  (bank_read[0]),
      .write_enable (write_enable[0]),
      .address      (bank_address[0]),
      .write_data   (write_data),
      .read_data    (bank_data[0])
    );
    mbaff_sram_64x64 u_ref_bank_p1_b2 (
      .clk          (clk),
      .read_enable  (bank_read[1]),
      .write_enable (write_enable[1]),
      .address      (bank_address[1]),
      .write_data   (write_data),
      .read_data    (bank_data[1])
    );
  end else begin : g_banks
    mbaff_sram_64x64 u_cur_bank_p0 (
      .clk          (clk),
      .read_enable  (bank_read[0]),
      .write_enable (write_enable[0]),
      .address      (bank_address[0]),
      .write_data   (write_data),
      .read_data    (bank_data[0])
    );
    mbaff_sram_64x64 u_cur_bank_p1 (
      .clk          (clk),
      .read_enable  (bank_read[1]),
      .write_enable (write_enable[1]),
      .address      (bank_address[1]),
      .write_data   (write_data),
      .read_data    (bank_data[1])
    );
  end

  // CAPTURE AND TRANSPORT
  logic            capture_clk;
  logic [1:0][63:0] capture;

  mbaff_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (read_s1 | read_s2),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  // Read data goes straight into flops: the macro's clock to output leaves no room for logic.
  always_ff @(posedge capture_clk) begin
    capture <= bank_data;
  end

  always_ff @(posedge capture_clk) begin
    frame_word <= swap_s2 ? capture[1] : capture[0];
    field_word <= swap_s2 ? capture[0] : capture[1];
  end

endmodule
