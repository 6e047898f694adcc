// Bank arbiter

module mxd_bank_arbiter (
  input  logic            clk,
  input  logic            reset,

  // result write
  input  logic            res_valid,
  input  logic [2:0]      res_tile,
  input  logic [5:0]      res_row,

  // operand reads
  input  logic            opa_valid,
  input  logic [2:0]      opa_tile,
  input  logic [5:0]      opa_row,
  input  logic            opa_both,
  output logic            opa_grant,
  input  logic            opb_valid,
  input  logic [2:0]      opb_tile,
  input  logic [5:0]      opb_row,
  output logic            opb_grant,

  // load write
  input  logic            ld_valid,
  input  logic [2:0]      ld_tile,
  input  logic [5:0]      ld_row,
  output logic            ld_grant,

  // store read
  input  logic            st_valid,
  input  logic [2:0]      st_tile,
  input  logic [5:0]      st_row,
  output logic            st_grant,

  // bank controls, one register set per bank
  output logic [7:0]      bank_ce,
  output logic [7:0]      bank_we,
  output logic [7:0][5:0] bank_addr,
  output logic [7:0]      bank_write_result,
  output logic [7:0]      bank_read_a,
  output logic [7:0]      bank_read_b,
  output logic [7:0]      bank_read_s
);

  localparam int AGE_LIMIT = 4;

  logic [7:0] res_hit;
  logic [7:0] opa_hit;
  logic [7:0] opb_hit;
  logic [7:0] ld_hit;
  logic [7:0] st_hit;
  logic [7:0] busy_load;
  logic [2:0] ld_lost;
  logic [2:0] st_lost;
  logic       ld_aged;
  logic       st_aged;
  logic       ld_on_res;
  logic       st_on_res;
  logic       st_on_ld;
  logic       opa_on_res;
  logic       opa_on_ld;
  logic       opa_on_st;
  logic       opb_on_res;
  logic       opb_on_ld;
  logic       opb_on_st;
  logic       opb_on_opa;

  // Decode each request to its bank
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      res_hit[k] = res_valid & (res_row[2:0] == k[2:0]);
      opa_hit[k] = opa_valid & (opa_row[2:0] == k[2:0]);
      opb_hit[k] = opb_valid & (opb_row[2:0] == k[2:0]);
      ld_hit[k]  = ld_valid  & (ld_row[2:0]  == k[2:0]);
      st_hit[k]  = st_valid  & (st_row[2:0]  == k[2:0]);
    end
  end

  // Compare the banks of every pair of requests
  // A load write yields to a result write anywhere in its bank pair, because
  // the two banks of a pair share one write row.
  assign ld_on_res  = res_valid & ld_valid  & (ld_row[2:1]  == res_row[2:1]);
  assign st_on_res  = res_valid & st_valid  & (st_row[2:0]  == res_row[2:0]);
  assign st_on_ld   = ld_valid  & st_valid  & (st_row[2:0]  == ld_row[2:0]);
  assign opa_on_res = res_valid & opa_valid & (opa_row[2:0] == res_row[2:0]);
  assign opa_on_ld  = ld_valid  & opa_valid & (opa_row[2:0] == ld_row[2:0]);
  assign opa_on_st  = st_valid  & opa_valid & (opa_row[2:0] == st_row[2:0]);
  assign opb_on_res = res_valid & opb_valid & (opb_row[2:0] == res_row[2:0]);
  assign opb_on_ld  = ld_valid  & opb_valid & (opb_row[2:0] == ld_row[2:0]);
  assign opb_on_st  = st_valid  & opb_valid & (opb_row[2:0] == st_row[2:0]);
  assign opb_on_opa = opa_valid & opb_valid & (opb_row[2:0] == opa_row[2:0]);

  // Rank a load or store that lost four cycles running above the operands
  assign ld_aged = (ld_lost == 3'(AGE_LIMIT));
  assign st_aged = (st_lost == 3'(AGE_LIMIT));

  // Grant the highest request on each bank
  // The order is result, aged load, aged store, operand A, operand B, load,
  // store. A request that loses to a higher one on its bank takes nothing
  // from the ones below it, so each grant needs only the bank comparisons.
  assign opa_grant = opa_valid & ~opa_on_res & ~(ld_aged & opa_on_ld) & ~(st_aged & opa_on_st);
  assign opb_grant = opb_valid & ~opb_on_res & ~(ld_aged & opb_on_ld) & ~(st_aged & opb_on_st) &
                     ~opb_on_opa;
  assign ld_grant  = ld_valid & ~ld_on_res &
                     (ld_aged | (~(st_aged & st_on_ld) & ~opa_on_ld & ~opb_on_ld));
  assign st_grant  = st_valid & ~st_on_res & ~(ld_aged & st_on_ld) &
                     (st_aged | (~st_on_ld & ~opa_on_st & ~opb_on_st));

  assign busy_load = res_hit | (opa_grant ? opa_hit : 8'h00) | (opb_grant ? opb_hit : 8'h00) |
                     (ld_grant ? ld_hit : 8'h00);

  // Count consecutive losses
  always_ff @(posedge clk) begin
    if (reset) begin
      ld_lost <= '0;
      st_lost <= '0;
    end else begin
      if (!ld_valid || ld_grant) begin
        ld_lost <= '0;
      end else if (!ld_aged) begin
        ld_lost <= ld_lost + 3'd1;
      end
      if (!st_valid || st_grant) begin
        st_lost <= '0;
      end else if (!st_aged) begin
        st_lost <= st_lost + 3'd1;
      end
    end
  end

  // Register the controls of every bank
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_ce           <= '0;
      bank_we           <= '0;
      bank_write_result <= '0;
      bank_read_a       <= '0;
      bank_read_b       <= '0;
      bank_read_s       <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        bank_ce[k]           <= busy_load[k] | (st_grant & st_hit[k]);
        bank_we[k]           <= res_hit[k] | (ld_grant & ld_hit[k]);
        bank_write_result[k] <= res_hit[k];
        bank_read_a[k]       <= opa_grant & opa_hit[k];
        bank_read_b[k]       <= (opb_grant & opb_hit[k]) | (opa_grant & opa_both & opa_hit[k]);
        bank_read_s[k]       <= st_grant & st_hit[k];
      end
    end
  end

  // Register the address of every bank
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (res_hit[k]) begin
        bank_addr[k] <= {res_tile, res_row[5:3]};
      end else if (opa_grant & opa_hit[k]) begin
        bank_addr[k] <= {opa_tile, opa_row[5:3]};
      end else if (opb_grant & opb_hit[k]) begin
        bank_addr[k] <= {opb_tile, opb_row[5:3]};
      end else if (ld_grant & ld_hit[k]) begin
        bank_addr[k] <= {ld_tile, ld_row[5:3]};
      end else if (st_grant & st_hit[k]) begin
        bank_addr[k] <= {st_tile, st_row[5:3]};
      end
    end
  end

endmodule
