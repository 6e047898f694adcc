// Tile bank

module mxd_tile_bank (
  input  logic         clk,
  input  logic         reset,

  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic         read_a,
  input  logic         read_b,
  input  logic         read_s,

  input  logic [511:0] write_data,

  output logic [511:0] read_data,
  output logic         read_tag_a,
  output logic         read_tag_b,
  output logic         read_tag_s
);

  // Store the low and high halves
  mxd_sram_64x256 u_low (
    .clk        (clk),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .write_data (write_data[255:0]),
    .read_data  (read_data[255:0])
  );

  mxd_sram_64x256 u_high (
    .clk        (clk),
    .ce         (ce),
    .we         (we),
    .addr       (addr),
    .write_data (write_data[511:256]),
    .read_data  (read_data[511:256])
  );

  // Tag the read row with its port in the cycle the macro output is valid
  always_ff @(posedge clk) begin
    if (reset) begin
      read_tag_a <= 1'b0;
      read_tag_b <= 1'b0;
      read_tag_s <= 1'b0;
    end else begin
      read_tag_a <= ce & ~we & read_a;
      read_tag_b <= ce & ~we & read_b;
      read_tag_s <= ce & ~we & read_s;
    end
  end

endmodule
