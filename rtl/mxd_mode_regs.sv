// Engine mode registers and counters

module mxd_mode_regs (
  input  logic        clk,
  input  logic        reset,

  // mode writes from the AHB slave
  input  logic        mode_write_valid,
  input  logic [1:0]  mode_write_data,
  output logic        ctrl_enable,
  output logic        ctrl_forward_enable,

  // events
  input  logic        retire_event,
  input  logic        beat_event,
  input  logic        forward_event,
  input  logic        order_stall_event,
  input  logic        bank_stall_event,
  input  logic        opcode_error,
  input  logic        notice_error,
  input  logic        l2_error_event,

  // snapshot fields
  input  logic        snapshot_taken,
  output logic        snapshot_fresh,
  output logic [31:0] instr_count,
  output logic [31:0] beat_count,
  output logic [31:0] forward_count,
  output logic [31:0] order_stall_count,
  output logic [31:0] bank_stall_count,
  output logic [7:0]  opcode_error_count,
  output logic [7:0]  notice_error_count,
  output logic [7:0]  l2_error_count
);

  // Apply mode writes
  always_ff @(posedge clk) begin
    if (reset) begin
      ctrl_enable         <= 1'b1;
      ctrl_forward_enable <= 1'b1;
    end else if (mode_write_valid) begin
      ctrl_enable         <= mode_write_data[0];
      ctrl_forward_enable <= mode_write_data[1];
    end
  end

  // Register the events, some of which leave the tile path late in the cycle
  logic [4:0] count_event;
  logic [2:0] error_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_event <= '0;
      error_event <= '0;
    end else begin
      count_event <= {bank_stall_event, order_stall_event, forward_event, beat_event, retire_event};
      error_event <= {l2_error_event, notice_error, opcode_error};
    end
  end

  // Count events
  // Each counter keeps a flag that its low half is all ones, so that the
  // high half never waits for a carry through the low half.
  logic [31:0] count [5];
  logic [4:0]  low_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < 5; i++) begin
        count[i]    <= '0;
        low_full[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 5; i++) begin
        if (count_event[i]) begin
          count[i][15:0] <= count[i][15:0] + 1'b1;
          low_full[i]    <= (count[i][15:0] == 16'hFFFE);
          if (low_full[i]) begin
            count[i][31:16] <= count[i][31:16] + 1'b1;
          end
        end
      end
    end
  end

  assign instr_count       = count[0];
  assign beat_count        = count[1];
  assign forward_count     = count[2];
  assign order_stall_count = count[3];
  assign bank_stall_count  = count[4];

  // Count errors for the slave to compare
  // An 8-bit count cannot wrap between two snapshots, which are a few
  // tens of engine cycles apart.
  always_ff @(posedge clk) begin
    if (reset) begin
      opcode_error_count <= '0;
      notice_error_count <= '0;
      l2_error_count     <= '0;
    end else begin
      if (error_event[0]) begin
        opcode_error_count <= opcode_error_count + 1'b1;
      end
      if (error_event[1]) begin
        notice_error_count <= notice_error_count + 1'b1;
      end
      if (error_event[2]) begin
        l2_error_count <= l2_error_count + 1'b1;
      end
    end
  end

  // Mark the first snapshot after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_fresh <= 1'b1;
    end else if (snapshot_taken) begin
      snapshot_fresh <= 1'b0;
    end
  end

endmodule
