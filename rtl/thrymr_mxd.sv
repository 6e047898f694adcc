// Thrymr-MXD top

module thrymr_mxd #(
  parameter int ORDER_DEPTH = 32
) (
  // clocks and resets
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // dispatch
  input  logic         disp_valid,
  input  logic [127:0] disp_data,
  input  logic [15:0]  disp_seq,
  output logic         disp_ready,
  output logic         disp_ack_valid,
  output logic [15:0]  disp_ack_seq,

  // store notices
  input  logic         snot_valid,
  input  logic [15:0]  snot_seq,
  input  logic [37:0]  snot_line,
  output logic         snot_ready,
  input  logic         snot_done_valid,
  input  logic [15:0]  snot_done_seq,

  // L2 request
  output logic         l2_req_valid,
  output logic         l2_req_write,
  output logic [37:0]  l2_req_line,
  output logic [9:0]   l2_req_tag,
  output logic [511:0] l2_req_data,
  input  logic         l2_req_credit,

  // L2 response
  input  logic         l2_rsp_valid,
  input  logic         l2_rsp_write,
  input  logic         l2_rsp_error,
  input  logic [9:0]   l2_rsp_tag,
  input  logic [511:0] l2_rsp_data,
  output logic         l2_rsp_credit,

  // array
  output logic         arr_cmd_valid,
  output logic [15:0]  arr_cmd_op,
  output logic [2:0]   arr_cmd_dst,
  input  logic         arr_cmd_ready,
  output logic         arr_op_valid,
  output logic [5:0]   arr_op_row,
  output logic [511:0] arr_opa_data,
  output logic [511:0] arr_opb_data,
  input  logic         arr_res_valid,
  input  logic [2:0]   arr_res_tile,
  input  logic [5:0]   arr_res_row,
  input  logic [511:0] arr_res_data,

  // AHB-Lite configuration slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

endmodule
