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
  logic [7:0] busy_aged;
  logic [7:0] busy_operand;
  logic [7:0] busy_load;
  logic [2:0] ld_lost;
  logic [2:0] st_lost;
  logic       ld_aged;
  logic       st_aged;
  logic       ld_first;
  logic       st_first;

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

  // Rank a load or store that lost four cycles running above the operands
  assign ld_aged = (ld_lost == 3'(AGE_LIMIT));
  assign st_aged = (st_lost == 3'(AGE_LIMIT));

  assign ld_first = ld_aged & ld_valid & ~|(ld_hit & res_hit);
  assign st_first = st_aged & st_valid & ~|(st_hit & (res_hit | (ld_first ? ld_hit : 8'h00)));

  assign busy_aged = res_hit | (ld_first ? ld_hit : 8'h00) | (st_first ? st_hit : 8'h00);

  // Grant the operand reads
  assign opa_grant = opa_valid & ~|(opa_hit & busy_aged);
  assign opb_grant = opb_valid & ~|(opb_hit & (busy_aged | (opa_grant ? opa_hit : 8'h00)));

  assign busy_operand = busy_aged | (opa_grant ? opa_hit : 8'h00) | (opb_grant ? opb_hit : 8'h00);

  // Grant the load write, then the store read
  assign ld_grant = ld_first | (ld_valid & ~ld_aged & ~|(ld_hit & busy_operand));

  assign busy_load = busy_operand | (ld_grant ? ld_hit : 8'h00);

  assign st_grant = st_first | (st_valid & ~st_aged & ~|(st_hit & busy_load));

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
