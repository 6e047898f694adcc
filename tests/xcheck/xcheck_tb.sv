// Reset X check testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD   = 1.071;
  localparam real HCLK_PERIOD  = 4.0;
  localparam int  RESET_HCLKS  = 5;
  localparam int  RESET_CLKS   = 20;
  localparam int  RUN_CLKS     = 200;

  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b0;

  logic        disp_ready;
  logic        disp_ack_valid;
  logic        snot_ready;
  logic        l2_req_valid;
  logic        l2_req_write;
  logic        l2_rsp_credit;
  logic        arr_cmd_valid;
  logic        arr_op_valid;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [15:0] scan_out;

  int errors;
  int clk_samples;
  int hclk_samples;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  thrymr_mxd dut (
    .clk             (clk),
    .hclk            (hclk),
    .rst_n           (rst_n),
    .hresetn         (hresetn),
    .disp_valid      (1'b0),
    .disp_data       ('0),
    .disp_seq        ('0),
    .disp_ready      (disp_ready),
    .disp_ack_valid  (disp_ack_valid),
    .disp_ack_seq    (),
    .snot_valid      (1'b0),
    .snot_seq        ('0),
    .snot_line       ('0),
    .snot_ready      (snot_ready),
    .snot_done_valid (1'b0),
    .snot_done_seq   ('0),
    .l2_req_valid    (l2_req_valid),
    .l2_req_write    (l2_req_write),
    .l2_req_line     (),
    .l2_req_tag      (),
    .l2_req_data     (),
    .l2_req_credit   (1'b0),
    .l2_rsp_valid    (1'b0),
    .l2_rsp_write    (1'b0),
    .l2_rsp_error    (1'b0),
    .l2_rsp_tag      ('0),
    .l2_rsp_data     ('0),
    .l2_rsp_credit   (l2_rsp_credit),
    .arr_cmd_valid   (arr_cmd_valid),
    .arr_cmd_op      (),
    .arr_cmd_dst     (),
    .arr_cmd_ready   (1'b0),
    .arr_op_valid    (arr_op_valid),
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
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // Count edges that sample each reset released
  int clk_edges;
  int clk_released;
  int hclk_edges;
  int hclk_released;

  always @(posedge clk) begin
    clk_edges++;
    clk_released = rst_n ? clk_released + 1 : 0;
  end

  always @(posedge hclk) begin
    hclk_edges++;
    hclk_released = hresetn ? hclk_released + 1 : 0;
  end

  // Report an output that is unknown or off its reset value. Only the first
  // twenty are printed, because a stuck output fails on every sample.
  task automatic expect_known(string name, logic value, string domain);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $error("xcheck: %s is %b at %t on %s", name, value, $realtime, domain);
    end
  endtask

  task automatic expect_reset(string name, logic value, logic reset_value);
    if (value !== reset_value) begin
      errors++;
      if (errors <= 20) $error("xcheck: %s is %b in reset at %t, %b expected", name, value, $realtime, reset_value);
    end
  endtask

  // Check the engine outputs in the middle of each clk cycle. The engine
  // leaves reset after the second edge that samples rst_n high, so outputs
  // hold their reset values through the sample that follows that edge.
  always @(negedge clk) begin
    if (clk_edges >= 1) begin
      clk_samples++;
      expect_known("disp_ready", disp_ready, "clk");
      expect_known("disp_ack_valid", disp_ack_valid, "clk");
      expect_known("snot_ready", snot_ready, "clk");
      expect_known("l2_req_valid", l2_req_valid, "clk");
      expect_known("l2_req_write", l2_req_write, "clk");
      expect_known("l2_rsp_credit", l2_rsp_credit, "clk");
      expect_known("arr_cmd_valid", arr_cmd_valid, "clk");
      expect_known("arr_op_valid", arr_op_valid, "clk");
      for (int chain = 0; chain < 15; chain++) begin
        expect_known($sformatf("scan_out[%0d]", chain), scan_out[chain], "clk");
      end
      if (clk_released <= 2) begin
        expect_reset("disp_ready", disp_ready, 1'b0);
        expect_reset("disp_ack_valid", disp_ack_valid, 1'b0);
        expect_reset("snot_ready", snot_ready, 1'b0);
        expect_reset("l2_req_valid", l2_req_valid, 1'b0);
        expect_reset("l2_req_write", l2_req_write, 1'b0);
        expect_reset("l2_rsp_credit", l2_rsp_credit, 1'b0);
        expect_reset("arr_cmd_valid", arr_cmd_valid, 1'b0);
        expect_reset("arr_op_valid", arr_op_valid, 1'b0);
      end
    end
  end

  // Check the AHB outputs in the middle of each hclk cycle
  always @(negedge hclk) begin
    if (hclk_edges >= 1) begin
      hclk_samples++;
      expect_known("ahb_hreadyout", ahb_hreadyout, "hclk");
      expect_known("ahb_hresp", ahb_hresp, "hclk");
      expect_known("scan_out[15]", scan_out[15], "hclk");
      if (hclk_released == 0) begin
        expect_reset("ahb_hreadyout", ahb_hreadyout, 1'b1);
        expect_reset("ahb_hresp", ahb_hresp, 1'b0);
      end
    end
  end

  // Assert rst_n with a falling edge before the first clk edge. Starting it
  // low leaves the synchronizer unknown until that edge, and a flop behind
  // it then takes X once.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
  end

  // Hold both resets, release each in step with its clock, then run
  initial begin
    $display("xcheck: resets held for %0d hclk and %0d clk cycles", RESET_HCLKS, RESET_CLKS);
    repeat (RESET_HCLKS) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    wait (clk_edges >= RESET_CLKS);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: resets released at %t", $realtime);

    repeat (RUN_CLKS) @(posedge clk);
    @(negedge clk);
    #(CLK_PERIOD / 4);
    $display("xcheck: %0d clk and %0d hclk samples, %0d errors", clk_samples, hclk_samples, errors);
    if (errors == 0) begin
      $display("xcheck: pass");
    end else begin
      $error("xcheck: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
