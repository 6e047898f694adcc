// Tile file crossbar

module mxd_crossbar (
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

  // read gates in the macro access cycle
  input  logic [7:0]        bank_read_a,
  input  logic [7:0]        bank_read_b,
  input  logic [7:0]        bank_read_s,

  // bank read rows and their port tags, in the macro output cycle
  input  logic [7:0][511:0] bank_read_data,
  input  logic [7:0]        bank_tag_a,
  input  logic [7:0]        bank_tag_b,
  input  logic [7:0]        bank_tag_s,

  // write rows, one for each pair of banks, in the macro access cycle
  input  logic [7:0]        bank_write_result,
  output logic [3:0][511:0] pair_write_data,

  // result write source
  input  logic              res_valid,
  input  logic [511:0]      res_data,

  // load write source
  input  logic              ld_grant,
  input  logic [511:0]      ld_data,

  // operand rows to the east edge
  output logic [511:0]      opa_data,
  output logic [511:0]      opb_data,

  // store row to the L2 request register
  output logic [511:0]      store_data
);

  logic [7:0][511:0] rd_a;
  logic [7:0][511:0] rd_b;
  logic [7:0][511:0] rd_s;

  logic         ch1_a_read;
  logic         ch2_a_read;
  logic         ch1_b_read;
  logic         ch2_b_read;
  logic         ch1_s_read;
  logic         ch2_s_read;
  logic         ch1_a_valid;
  logic         ch2_a_valid;
  logic         ch1_b_valid;
  logic         ch2_b_valid;
  logic         ch1_s_valid;
  logic         ch2_s_valid;
  logic [511:0] result_data_n;
  logic [511:0] load_data_n;
  logic [511:0] ch1_a;
  logic [511:0] ch2_a;
  logic [511:0] ch1_b;
  logic [511:0] ch2_b;
  logic [511:0] ch1_s;
  logic [511:0] ch2_s;
  logic         ch1_a_clock;
  logic         ch2_a_clock;
  logic         ch1_b_clock;
  logic         ch2_b_clock;
  logic         ch1_s_clock;
  logic         ch2_s_clock;
  logic         opa_clock;
  logic         opb_clock;
  logic         store_clock;
  logic         result_clock;
  logic         load_clock;

  // Track which channel each port reads in the macro output cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      ch1_a_read  <= 1'b0;
      ch2_a_read <= 1'b0;
      ch1_b_read  <= 1'b0;
      ch2_b_read <= 1'b0;
      ch1_s_read  <= 1'b0;
      ch2_s_read <= 1'b0;
    end else begin
      ch1_a_read  <= |bank_read_a[3:0];
      ch2_a_read <= |bank_read_a[7:4];
      ch1_b_read  <= |bank_read_b[3:0];
      ch2_b_read <= |bank_read_b[7:4];
      ch1_s_read  <= |bank_read_s[3:0];
      ch2_s_read <= |bank_read_s[7:4];
    end
  end

  // Gate each bank row onto the port its tag names
  for (genvar k = 0; k < 8; k++) begin : g_gate
    assign rd_a[k] = bank_read_data[k] & {512{bank_tag_a[k]}};
    assign rd_b[k] = bank_read_data[k] & {512{bank_tag_b[k]}};
    assign rd_s[k] = bank_read_data[k] & {512{bank_tag_s[k]}};
  end

  // Merge each channel into its register
  mxd_clock_gate u_gate_ch1_a (
    .clk         (clk),
    .enable      (ch1_a_read),
    .test_enable (test_enable),
    .gated_clock (ch1_a_clock)
  );

  mxd_clock_gate u_gate_ch2_a (
    .clk         (clk),
    .enable      (ch2_a_read),
    .test_enable (test_enable),
    .gated_clock (ch2_a_clock)
  );

  mxd_clock_gate u_gate_ch1_b (
    .clk         (clk),
    .enable      (ch1_b_read),
    .test_enable (test_enable),
    .gated_clock (ch1_b_clock)
  );

  mxd_clock_gate u_gate_ch2_b (
    .clk         (clk),
    .enable      (ch2_b_read),
    .test_enable (test_enable),
    .gated_clock (ch2_b_clock)
  );

  mxd_clock_gate u_gate_ch1_s (
    .clk         (clk),
    .enable      (ch1_s_read),
    .test_enable (test_enable),
    .gated_clock (ch1_s_clock)
  );

  mxd_clock_gate u_gate_ch2_s (
    .clk         (clk),
    .enable      (ch2_s_read),
    .test_enable (test_enable),
    .gated_clock (ch2_s_clock)
  );

  always_ff @(posedge ch1_a_clock) begin
    ch1_a <= rd_a[0] | rd_a[1] | rd_a[2] | rd_a[3];
  end

  always_ff @(posedge ch2_a_clock) begin
    ch2_a <= rd_a[4] | rd_a[5] | rd_a[6] | rd_a[7];
  end

  always_ff @(posedge ch1_b_clock) begin
    ch1_b <= rd_b[0] | rd_b[1] | rd_b[2] | rd_b[3];
  end

  always_ff @(posedge ch2_b_clock) begin
    ch2_b <= rd_b[4] | rd_b[5] | rd_b[6] | rd_b[7];
  end

  always_ff @(posedge ch1_s_clock) begin
    ch1_s <= rd_s[0] | rd_s[1] | rd_s[2] | rd_s[3];
  end

  always_ff @(posedge ch2_s_clock) begin
    ch2_s <= rd_s[4] | rd_s[5] | rd_s[6] | rd_s[7];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ch1_a_valid  <= 1'b0;
      ch2_a_valid <= 1'b0;
      ch1_b_valid  <= 1'b0;
      ch2_b_valid <= 1'b0;
      ch1_s_valid  <= 1'b0;
      ch2_s_valid <= 1'b0;
    end else begin
      ch1_a_valid  <= ch1_a_read;
      ch2_a_valid <= ch2_a_read;
      ch1_b_valid  <= ch1_b_read;
      ch2_b_valid <= ch2_b_read;
      ch1_s_valid  <= ch1_s_read;
      ch2_s_valid <= ch2_s_read;
    end
  end

  // Carry the operand rows along the spine
  mxd_clock_gate u_gate_opa (
    .clk         (clk),
    .enable      (ch1_a_valid | ch2_a_valid),
    .test_enable (test_enable),
    .gated_clock (opa_clock)
  );

  mxd_clock_gate u_gate_opb (
    .clk         (clk),
    .enable      (ch1_b_valid | ch2_b_valid),
    .test_enable (test_enable),
    .gated_clock (opb_clock)
  );

  always_ff @(posedge opa_clock) begin
    opa_data <= ch2_a_valid ? ch2_a : ch1_a;
  end

  always_ff @(posedge opb_clock) begin
    opb_data <= ch2_b_valid ? ch2_b : ch1_b;
  end

  // Carry the store row to the L2 request register
  mxd_clock_gate u_gate_store (
    .clk         (clk),
    .enable      (ch1_s_valid | ch2_s_valid),
    .test_enable (test_enable),
    .gated_clock (store_clock)
  );

  always_ff @(posedge store_clock) begin
    store_data <= ch2_s_valid ? ch2_s : ch1_s;
  end

  // Carry the result row to the banks
  // Both write rows are held inverted. The library's flops have only an
  // inverted output, so the rows then need no inverter in front of their
  // flops, and the write multiplexers take the true rows and map to
  // non-inverting cells that drive the long nets to the bank pairs better
  // than the weak inverting multiplexer they replace.
  mxd_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (test_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_data_n <= ~res_data;
  end

  // Carry the load row to the banks
  mxd_clock_gate u_gate_load (
    .clk         (clk),
    .enable      (ld_grant),
    .test_enable (test_enable),
    .gated_clock (load_clock)
  );

  always_ff @(posedge load_clock) begin
    load_data_n <= ~ld_data;
  end

  // Select the write row of each bank pair
  // The arbiter grants at most one write to a pair in a cycle, so the pair
  // shares one row, and the row takes the result when either bank writes one.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_write_data[p] = (bank_write_result[2 * p] | bank_write_result[2 * p + 1]) ?
                                ~result_data_n : ~load_data_n;
  end

endmodule
