// Engine reset synchronizer

module mxd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic [1:0] release_n;

  // Assert at once, release after two clk edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_n <= 2'b00;
    end else begin
      release_n <= {release_n[0], 1'b1};
    end
  end

  // Bypass the flops in test mode so the tester owns the reset
  assign reset = test_mode ? !rst_n : !release_n[1];

endmodule
