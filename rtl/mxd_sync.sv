// Two-flop synchronizer

module mxd_sync #(
  parameter int       WIDTH       = 1,
  parameter bit [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  // Pass each bit through two flops
  always_ff @(posedge clk) begin
    if (reset) begin
      stage <= RESET_VALUE;
      q     <= RESET_VALUE;
    end else begin
      stage <= d;
      q     <= stage;
    end
  end

endmodule
