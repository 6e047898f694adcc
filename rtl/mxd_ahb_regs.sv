// AHB-Lite configuration slave

module mxd_ahb_regs (
  // AHB side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // engine side
  input  logic        clk,
  input  logic        reset,
  output logic        ctrl_enable,
  output logic        ctrl_forward_enable,
  input  logic        engine_busy,
  input  logic [6:0]  queue_count,
  input  logic [5:0]  window_count,
  input  logic        retire_event,
  input  logic        beat_event,
  input  logic        forward_event,
  input  logic        order_stall_event,
  input  logic        bank_stall_event,
  input  logic        opcode_error,
  input  logic        notice_error,
  input  logic        l2_error_event
);

  localparam logic [31:0] ID_VALUE = 32'h4D58_4400;

  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_CTRL        = 4'd1;
  localparam logic [3:0] REG_STATUS      = 4'd2;
  localparam logic [3:0] REG_ERROR       = 4'd3;
  localparam logic [3:0] REG_INSTR       = 4'd4;
  localparam logic [3:0] REG_BEAT        = 4'd5;
  localparam logic [3:0] REG_FORWARD     = 4'd6;
  localparam logic [3:0] REG_ORDER_STALL = 4'd7;
  localparam logic [3:0] REG_BANK_STALL  = 4'd8;

  typedef struct packed {
    logic [31:0] bank_stall_count;
    logic [31:0] order_stall_count;
    logic [31:0] forward_count;
    logic [31:0] beat_count;
    logic [31:0] instr_count;
    logic [7:0]  l2_error_count;
    logic [7:0]  notice_error_count;
    logic [7:0]  opcode_error_count;
    logic        fresh;
    logic [5:0]  window_count;
    logic [6:0]  queue_count;
    logic        busy;
    logic [1:0]  mode;
  } snapshot_t;

  logic ahb_reset;

  assign ahb_reset = !hresetn;
  assign ahb_hresp = 1'b0;

  // Ignore byte lanes, BUSY and the upper write bits
  logic unused_bus_bits;

  assign unused_bus_bits = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:3]};

  // Engine side
  logic      mode_write_valid;
  logic [1:0] mode_write_data;
  logic      snapshot_taken;
  snapshot_t snapshot_send;

  mxd_mode_regs u_mode_regs (
    .clk                 (clk),
    .reset               (reset),
    .mode_write_valid    (mode_write_valid),
    .mode_write_data     (mode_write_data),
    .ctrl_enable         (ctrl_enable),
    .ctrl_forward_enable (ctrl_forward_enable),
    .retire_event        (retire_event),
    .beat_event          (beat_event),
    .forward_event       (forward_event),
    .order_stall_event   (order_stall_event),
    .bank_stall_event    (bank_stall_event),
    .opcode_error        (opcode_error),
    .notice_error        (notice_error),
    .l2_error_event      (l2_error_event),
    .snapshot_taken      (snapshot_taken),
    .snapshot_fresh      (snapshot_send.fresh),
    .instr_count         (snapshot_send.instr_count),
    .beat_count          (snapshot_send.beat_count),
    .forward_count       (snapshot_send.forward_count),
    .order_stall_count   (snapshot_send.order_stall_count),
    .bank_stall_count    (snapshot_send.bank_stall_count),
    .opcode_error_count  (snapshot_send.opcode_error_count),
    .notice_error_count  (snapshot_send.notice_error_count),
    .l2_error_count      (snapshot_send.l2_error_count)
  );

  assign snapshot_send.mode         = {ctrl_forward_enable, ctrl_enable};
  assign snapshot_send.busy         = engine_busy;
  assign snapshot_send.queue_count  = queue_count;
  assign snapshot_send.window_count = window_count;

  // Crossings
  logic      mode_send_valid;
  logic [1:0] mode_send_data;
  logic      mode_send_ready;
  logic      snapshot_arrived;
  snapshot_t copy;
  logic      in_reset_seen;

  mxd_handshake #(
    .WIDTH         (2),
    .SETTLE_CYCLES (3)
  ) u_mode_handshake (
    .send_clk      (hclk),
    .send_reset    (ahb_reset),
    .send_valid    (mode_send_valid),
    .send_data     (mode_send_data),
    .send_ready    (mode_send_ready),
    .receive_clk   (clk),
    .receive_reset (reset),
    .receive_valid (mode_write_valid),
    .receive_data  (mode_write_data)
  );

  // Send snapshots back to back
  // The sender holds off 16 engine cycles after an engine reset, because a
  // snapshot cut by the reset can still be captured up to three AHB cycles
  // later and its data register must not change before then. This holds
  // for an AHB clock period up to about 10 ns.
  mxd_handshake #(
    .WIDTH         ($bits(snapshot_t)),
    .SETTLE_CYCLES (16)
  ) u_snapshot_handshake (
    .send_clk      (clk),
    .send_reset    (reset),
    .send_valid    (1'b1),
    .send_data     (snapshot_send),
    .send_ready    (snapshot_taken),
    .receive_clk   (hclk),
    .receive_reset (ahb_reset),
    .receive_valid (snapshot_arrived),
    .receive_data  (copy)
  );

  // Keep the engine reset state through hresetn
  // A read right after hresetn then sees whether the engine is in reset.
  mxd_sync u_in_reset_sync (
    .clk   (hclk),
    .reset (1'b0),
    .d     (reset),
    .q     (in_reset_seen)
  );

  // Watch the fresh flag as well
  // It is set throughout an engine reset and some 20 cycles beyond, so a
  // reset too short for the synchronizer above is still seen here.
  logic fresh_seen;

  mxd_sync u_fresh_sync (
    .clk   (hclk),
    .reset (ahb_reset),
    .d     (snapshot_send.fresh),
    .q     (fresh_seen)
  );

  // Decode the address phase
  logic       transfer;
  logic [3:0] index;
  logic       in_map;
  logic       select_ctrl;
  logic       select_error;

  assign transfer     = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
  assign index        = ahb_haddr[5:2];
  assign in_map       = (ahb_haddr[11:6] == '0);
  assign select_ctrl  = in_map && (index == REG_CTRL);
  assign select_error = in_map && (index == REG_ERROR);

  logic dphase_ctrl_write;
  logic dphase_error_write;
  logic dphase_ctrl_read;
  logic mode_commit;
  logic error_commit;

  assign mode_commit  = ahb_hreadyout && dphase_ctrl_write;
  assign error_commit = ahb_hreadyout && dphase_error_write;

  // Send a CTRL write straight on, or hold it as the pending mode
  // A write made while IN_RESET reads 1 is held, so that only the last one
  // reaches the engine after the reset. A write still in the handshake when
  // IN_RESET rises is sent again after the reset, because the reset either
  // cleared it in the engine after it was taken or answered it unread.
  logic       send_direct;
  logic       pending_launch;
  logic       pending_valid;
  logic       delivering;
  logic [1:0] pending_mode;
  logic [1:0] reset_mode;

  assign send_direct     = mode_commit && mode_send_ready && !pending_valid && !in_reset_seen;
  assign pending_launch  = pending_valid && mode_send_ready && !in_reset_seen && !mode_commit;
  assign mode_send_valid = send_direct || pending_launch;
  assign mode_send_data  = send_direct ? ahb_hwdata[1:0] : pending_mode;

  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      pending_valid <= 1'b0;
      delivering    <= 1'b0;
    end else begin
      if (mode_commit && !send_direct) begin
        pending_valid <= 1'b1;
      end else if (pending_launch) begin
        pending_valid <= 1'b0;
      end else if (in_reset_seen && delivering) begin
        pending_valid <= 1'b1;
      end
      if (mode_send_valid) begin
        delivering <= 1'b1;
      end else if (mode_send_ready) begin
        delivering <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      pending_mode <= 2'b11;
    end else if (mode_commit) begin
      pending_mode <= ahb_hwdata[1:0];
    end
  end

  // Read back the mode that the engine will take after its reset
  always_comb begin
    if (mode_commit) begin
      reset_mode = ahb_hwdata[1:0];
    end else if (pending_valid || delivering) begin
      reset_mode = pending_mode;
    end else begin
      reset_mode = 2'b11;
    end
  end

  // Track how current the copy is
  // The copy is current once a trusted snapshot has arrived since the last
  // reset of either side and another since the mode handshake went idle.
  // One snapshot after idle is enough. Idle comes more than four AHB cycles
  // after the engine raised its acknowledge and a snapshot spends less than
  // four in flight, so it left the engine after the write was applied. After
  // hresetn the first snapshot may predate a write that the reset cut, so
  // two are needed there. After an engine reset only a snapshot marked
  // fresh, or a later one, is trusted. The wait for it starts as the fresh
  // flag rises, so a fresh snapshot that overtakes the falling flag is not
  // missed.
  logic        fresh_before;
  logic        fresh_rise;
  logic        await_fresh;
  logic [1:0]  current_count;
  logic        copy_current;
  logic        copy_valid;
  logic        ctrl_read_ok;
  logic [31:0] ctrl_value;

  assign fresh_rise = fresh_seen && !fresh_before;

  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      fresh_before <= 1'b0;
      await_fresh  <= 1'b0;
    end else begin
      fresh_before <= fresh_seen;
      if (fresh_rise) begin
        await_fresh <= 1'b1;
      end else if (snapshot_arrived && copy.fresh) begin
        await_fresh <= 1'b0;
      end
    end
  end

  logic trusted_arrival;
  logic mode_busy;

  assign trusted_arrival = snapshot_arrived && (copy.fresh || !await_fresh);
  assign mode_busy       = !mode_send_ready || mode_commit || pending_valid;

  always_ff @(posedge hclk) begin
    if (ahb_reset || in_reset_seen || fresh_rise) begin
      current_count <= '0;
    end else if (mode_busy) begin
      current_count <= {1'b0, (current_count != '0) || trusted_arrival};
    end else if (trusted_arrival && (current_count != 2'd2)) begin
      current_count <= current_count + 1'b1;
    end
  end

  assign copy_current = (current_count == 2'd2) && !await_fresh && !mode_busy;
  assign copy_valid   = !in_reset_seen && !await_fresh;
  assign ctrl_read_ok = in_reset_seen || copy_current;
  assign ctrl_value   = {30'd0, in_reset_seen ? reset_mode : copy.mode};

  // Collect engine errors
  // A fresh snapshot counts from zero. The first snapshot after hresetn
  // only sets the baseline, because that reset clears the sticky bits.
  logic       baseline_valid;
  logic [7:0] opcode_baseline;
  logic [7:0] notice_baseline;
  logic [7:0] l2_baseline;
  logic [2:0] error;
  logic [2:0] error_set;
  logic [2:0] error_clear;
  logic [2:0] error_next;

  always_comb begin
    if (!snapshot_arrived) begin
      error_set = '0;
    end else if (copy.fresh) begin
      error_set = {copy.l2_error_count != '0,
                   copy.notice_error_count != '0,
                   copy.opcode_error_count != '0};
    end else if (baseline_valid) begin
      error_set = {copy.l2_error_count != l2_baseline,
                   copy.notice_error_count != notice_baseline,
                   copy.opcode_error_count != opcode_baseline};
    end else begin
      error_set = '0;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      baseline_valid  <= 1'b0;
      opcode_baseline <= '0;
      notice_baseline <= '0;
      l2_baseline     <= '0;
    end else if (snapshot_arrived) begin
      baseline_valid  <= 1'b1;
      opcode_baseline <= copy.opcode_error_count;
      notice_baseline <= copy.notice_error_count;
      l2_baseline     <= copy.l2_error_count;
    end
  end

  assign error_clear = error_commit ? ahb_hwdata[2:0] : 3'd0;
  assign error_next  = (error & ~error_clear) | error_set;

  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      error <= '0;
    end else begin
      error <= error_next;
    end
  end

  // Select read data
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {10'd0,
                   copy_valid ? copy.window_count : 6'd0,
                   1'b0,
                   copy_valid ? copy.queue_count : 7'd0,
                   6'd0,
                   in_reset_seen,
                   copy_valid && copy.busy};

  always_comb begin
    read_value = '0;
    if (in_map) begin
      case (index)
        REG_ID:          read_value = ID_VALUE;
        REG_CTRL:        read_value = ctrl_value;
        REG_STATUS:      read_value = status;
        REG_ERROR:       read_value = {29'd0, error_next};
        REG_INSTR:       read_value = copy_valid ? copy.instr_count : '0;
        REG_BEAT:        read_value = copy_valid ? copy.beat_count : '0;
        REG_FORWARD:     read_value = copy_valid ? copy.forward_count : '0;
        REG_ORDER_STALL: read_value = copy_valid ? copy.order_stall_count : '0;
        REG_BANK_STALL:  read_value = copy_valid ? copy.bank_stall_count : '0;
        default:         read_value = '0;
      endcase
    end
  end

  // Run the data phase
  // While IN_RESET reads 1 no CTRL access waits. Otherwise a CTRL read waits
  // until the copy is current and a CTRL write until the handshake is free,
  // and a write still waiting when IN_RESET rises ends into the pending mode.
  logic write_ok;

  assign write_ok = in_reset_seen || (mode_send_ready && !pending_valid && !mode_commit);

  always_ff @(posedge hclk) begin
    if (ahb_reset) begin
      ahb_hreadyout      <= 1'b1;
      ahb_hrdata         <= '0;
      dphase_ctrl_write  <= 1'b0;
      dphase_error_write <= 1'b0;
      dphase_ctrl_read   <= 1'b0;
    end else if (ahb_hreadyout) begin
      dphase_ctrl_write  <= transfer && ahb_hwrite && select_ctrl;
      dphase_error_write <= transfer && ahb_hwrite && select_error;
      dphase_ctrl_read   <= transfer && !ahb_hwrite && select_ctrl && !ctrl_read_ok;
      if (transfer && !ahb_hwrite) begin
        ahb_hrdata <= read_value;
      end
      if (transfer && select_ctrl) begin
        ahb_hreadyout <= ahb_hwrite ? write_ok : ctrl_read_ok;
      end
    end else begin
      if (dphase_ctrl_read && ctrl_read_ok) begin
        ahb_hrdata    <= ctrl_value;
        ahb_hreadyout <= 1'b1;
      end
      if (dphase_ctrl_write && write_ok) begin
        ahb_hreadyout <= 1'b1;
      end
    end
  end

endmodule
