// Command queue

module mxd_cmd_queue (
  input  logic         clk,
  input  logic         reset,

  // entries from ingress
  input  logic         write_valid,
  input  logic [127:0] write_entry,
  input  logic [15:0]  write_seq,

  // head to the scoreboard
  output logic         head_valid,
  output logic [127:0] head_entry,
  output logic [15:0]  head_seq,
  input  logic         head_take
);

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [6:0]   stored;
  logic         read_fire;
  logic         buffer_full;
  logic         read_pending;
  logic [127:0] read_entry;
  logic [15:0]  read_seq;
  logic [15:0]  seq_file [64];

  logic [1:0]   buffer_count;
  logic [1:0]   buffer_head;
  logic [1:0]   decode_head;
  logic [1:0]   buffer_tail;
  logic [127:0] buffer_entry [3];
  logic [15:0]  buffer_seq [3];

  // Store the entry halves in two register files
  mxd_sram_64x64 u_low (
    .clk           (clk),
    .read_enable   (read_fire),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_entry[63:0]),
    .write_enable  (write_valid),
    .write_address (write_pointer[5:0]),
    .write_data    (write_entry[63:0])
  );

  mxd_sram_64x64 u_high (
    .clk           (clk),
    .read_enable   (read_fire),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_entry[127:64]),
    .write_enable  (write_valid),
    .write_address (write_pointer[5:0]),
    .write_data    (write_entry[127:64])
  );

  // Keep the sequence numbers in flops beside them
  always_ff @(posedge clk) begin
    if (write_valid) begin
      seq_file[write_pointer[5:0]] <= write_seq;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_fire) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Count the stored words
  always_ff @(posedge clk) begin
    if (reset) begin
      stored <= '0;
    end else if (write_valid && !read_fire) begin
      stored <= stored + 1'b1;
    end else if (!write_valid && read_fire) begin
      stored <= stored - 1'b1;
    end
  end

  // Read ahead while the output buffer has room
  // A word in flight from the register file counts as buffered. With three
  // words the head can be taken every cycle while the read decision sees
  // registers only.
  assign buffer_full = ({1'b0, buffer_count} + 3'(read_pending)) == 3'd3;
  assign read_fire   = (stored != '0) && !buffer_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_fire;
    end
  end

  // Read the sequence number beside every read address
  always_ff @(posedge clk) begin
    read_seq <= seq_file[read_pointer[5:0]];
  end

  // Keep three words ready for the scoreboard
  // The buffer is a ring, so a take moves only the head index and the
  // wide registers load from the register file alone.
  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= '0;
      buffer_head  <= '0;
      decode_head  <= '0;
      buffer_tail  <= '0;
    end else begin
      buffer_count <= buffer_count + 2'(read_pending) - 2'(head_take);
      if (head_take) begin
        buffer_head <= next_slot(buffer_head);
        decode_head <= next_slot(decode_head);
      end
      if (read_pending) begin
        buffer_tail <= next_slot(buffer_tail);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      buffer_entry[buffer_tail] <= read_entry;
      buffer_seq[buffer_tail]   <= read_seq;
    end
  end

  // Select the head
  // A copy of the head index selects the decoded fields (bits 14:0), so
  // that the wide select does not load the issue decision.
  // The ring indices never reach 3, so 3 reads slot 0 rather than past the end.
  assign head_valid = (buffer_count != '0);

  always_comb begin
    case (decode_head)
      2'd1:    head_entry[14:0] = buffer_entry[1][14:0];
      2'd2:    head_entry[14:0] = buffer_entry[2][14:0];
      default: head_entry[14:0] = buffer_entry[0][14:0];
    endcase
  end

  always_comb begin
    case (buffer_head)
      2'd1: begin
        head_entry[127:15] = buffer_entry[1][127:15];
        head_seq           = buffer_seq[1];
      end
      2'd2: begin
        head_entry[127:15] = buffer_entry[2][127:15];
        head_seq           = buffer_seq[2];
      end
      default: begin
        head_entry[127:15] = buffer_entry[0][127:15];
        head_seq           = buffer_seq[0];
      end
    endcase
  end

endmodule
