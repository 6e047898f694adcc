// Tile bank

module mxd_tile_bank (
  input  logic         clk,
  input  logic         reset,

  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic         write_result,
  input  logic         read_a,
  input  logic         read_b,
  input  logic         read_s,

  input  logic [511:0] result_data,
  input  logic [511:0] load_data,

  output logic [511:0] rd_a,
  output logic [511:0] rd_b,
  output logic [511:0] rd_s
);

  logic [511:0] write_data;
  logic [511:0] read_data;
  logic         gate_a;
  logic         gate_b;
  logic         gate_s;

  // Select the write source
  assign write_data = write_result ? result_data : load_data;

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

  // Delay the read gates to the cycle the macro output is valid
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_a <= 1'b0;
      gate_b <= 1'b0;
      gate_s <= 1'b0;
    end else begin
      gate_a <= ce & ~we & read_a;
      gate_b <= ce & ~we & read_b;
      gate_s <= ce & ~we & read_s;
    end
  end

  // Gate the read data onto each port
  assign rd_a = read_data & {512{gate_a}};
  assign rd_b = read_data & {512{gate_b}};
  assign rd_s = read_data & {512{gate_s}};

endmodule
