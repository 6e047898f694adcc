// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  HCLK_CHAIN = 15;
  localparam int  MAX_CYCLES = 8192;
  localparam real PERIOD     = 10.0;

  logic clk  = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern  [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES];
  int cycles;
  string pattern_file;
  string trace_file;

  // Shift at 100 MHz on both clocks, hclk a quarter period behind
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) hclk = ~hclk;
  end

  thrymr_mxd dut (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (1'b1),
    .hresetn         (1'b1),
    .disp_valid      (1'b0),
    .disp_data       ('0),
    .disp_seq        ('0),
    .disp_ready      (),
    .disp_ack_valid  (),
    .disp_ack_seq    (),
    .snot_valid      (1'b0),
    .snot_seq        ('0),
    .snot_line       ('0),
    .snot_ready      (),
    .snot_done_valid (1'b0),
    .snot_done_seq   ('0),
    .l2_req_valid    (),
    .l2_req_write    (),
    .l2_req_line     (),
    .l2_req_tag      (),
    .l2_req_data     (),
    .l2_req_credit   (1'b0),
    .l2_rsp_valid    (1'b0),
    .l2_rsp_write    (1'b0),
    .l2_rsp_error    (1'b0),
    .l2_rsp_tag      ('0),
    .l2_rsp_data     ('0),
    .l2_rsp_credit   (),
    .arr_cmd_valid   (),
    .arr_cmd_op      (),
    .arr_cmd_dst     (),
    .arr_cmd_ready   (1'b0),
    .arr_op_valid    (),
    .arr_op_row      (),
    .arr_opa_data    (),
    .arr_opb_data    (),
    .arr_res_valid   (1'b0),
    .arr_res_tile    ('0),
    .arr_res_row     ('0),
    .arr_res_data    ('0),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       ('0),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b0),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Read the run's length and pattern
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles >= MAX_CYCLES) begin
      $fatal(1, "scan shift: +cycles=N is missing or out of range");
    end
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)) begin
      $fatal(1, "scan shift: +patterns=FILE and +trace=FILE are required");
    end
    $readmemb(pattern_file, pattern, 0, cycles);
    scan_in = pattern[0];
  end

  // Sample each chain's output at the falling edge, then present its next bit.
  // Entry k holds the output after k shift edges.
  initial begin
    #1;
    observed[0][HCLK_CHAIN-1:0] = scan_out[HCLK_CHAIN-1:0];
    for (int k = 1; k <= cycles; k++) begin
      @(negedge clk);
      observed[k][HCLK_CHAIN-1:0] = scan_out[HCLK_CHAIN-1:0];
      scan_in[HCLK_CHAIN-1:0] = pattern[k][HCLK_CHAIN-1:0];
    end
  end

  initial begin
    #1;
    observed[0][HCLK_CHAIN] = scan_out[HCLK_CHAIN];
    for (int k = 1; k <= cycles; k++) begin
      @(negedge hclk);
      observed[k][HCLK_CHAIN] = scan_out[HCLK_CHAIN];
      scan_in[HCLK_CHAIN] = pattern[k][HCLK_CHAIN];
    end
  end

  // Write the trace once both clocks are done
  initial begin
    int fd;
    #((cycles + 2) * PERIOD);
    fd = $fopen(trace_file, "w");
    if (fd == 0) begin
      $fatal(1, "scan shift: cannot write %s", trace_file);
    end
    for (int k = 0; k <= cycles; k++) begin
      $fdisplay(fd, "%0d %b", k, observed[k]);
    end
    $fclose(fd);
    $display("scan shift: %0d cycles written to %s", cycles, trace_file);
    $finish;
  end

endmodule
