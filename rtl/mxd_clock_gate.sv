// Stage clock gate

module mxd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  ICGx2_ASAP7_75t_L u_icg (
    .GCLK (gated_clock),
    .ENA  (enable),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
