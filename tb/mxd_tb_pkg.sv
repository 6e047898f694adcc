// Thrymr-MXD testbench common
`timescale 1ns/1ps

package mxd_tb_pkg;

  // opcodes
  localparam int OP_UNKNOWN = 0;
  localparam int OP_LOAD    = 1;
  localparam int OP_STORE   = 2;
  localparam int OP_COMPUTE = 3;
  localparam int OP_BARRIER = 4;

  // register map
  localparam bit [11:0] REG_ID                = 12'h000;
  localparam bit [11:0] REG_CTRL              = 12'h004;
  localparam bit [11:0] REG_STATUS            = 12'h008;
  localparam bit [11:0] REG_ERROR             = 12'h00C;
  localparam bit [11:0] REG_INSTR_COUNT       = 12'h010;
  localparam bit [11:0] REG_BEAT_COUNT        = 12'h014;
  localparam bit [11:0] REG_FORWARD_COUNT     = 12'h018;
  localparam bit [11:0] REG_ORDER_STALL_COUNT = 12'h01C;
  localparam bit [11:0] REG_BANK_STALL_COUNT  = 12'h020;

  localparam bit [31:0] ID_VALUE   = 32'h4D58_4400;
  localparam bit [31:0] CTRL_RESET = 32'h3;

  localparam int RESPONSE_BUFFER = 8;
  localparam int QUEUE_DEPTH     = 64;
  localparam int MIN_ORDER_DEPTH = 16;
  localparam int MAX_ORDER_DEPTH = 48;

  // random source
  // A private xorshift generator keeps the traffic of a seed identical in
  // every simulator, whatever it does to $urandom.
  bit [63:0] rand_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void rand_seed(int unsigned seed);
    rand_state = 64'h9E37_79B9_7F4A_7C15 ^ {seed, ~seed};
    if (rand_state == 0) rand_state = 64'h1;
    repeat (8) void'(rand32());
  endfunction

  function automatic int unsigned rand32();
    rand_state ^= rand_state << 13;
    rand_state ^= rand_state >> 7;
    rand_state ^= rand_state << 17;
    return rand_state[63:32] ^ rand_state[31:0];
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic bit [511:0] rand_row();
    bit [511:0] row;
    for (int i = 0; i < 16; i++) row[i*32 +: 32] = rand32();
    return row;
  endfunction

  function automatic bit [37:0] rand_line();
    return {rand32(), rand32()};
  endfunction

  // sequence arithmetic
  function automatic bit seq_older(bit [15:0] a, bit [15:0] b);
    bit [15:0] diff = b - a;
    return diff != 0 && diff < 16'h8000;
  endfunction

  function automatic bit [37:0] row_line(bit [37:0] base, bit [15:0] stride, int row);
    return base + 38'(stride) * 38'(row);
  endfunction

  // initial L2 contents, a pure function of the line
  function automatic bit [511:0] line_fill(bit [37:0] line);
    bit [511:0] row;
    bit [63:0] h = {26'h2A5_5A5A, line} * 64'h9E37_79B9_7F4A_7C15;
    for (int i = 0; i < 8; i++) begin
      h ^= h >> 29;
      h *= 64'hBF58_476D_1CE4_E5B9;
      row[i*64 +: 64] = h;
    end
    return row;
  endfunction

  // array model function
  function automatic bit [511:0] array_result(bit [15:0] op, bit [511:0] a, bit [511:0] b);
    bit [511:0] row;
    for (int i = 0; i < 64; i++)
      row[i*8 +: 8] = a[i*8 +: 8] + (b[i*8 +: 8] ^ op[15:8]) + op[7:0] + 8'(i);
    return row;
  endfunction

  // instruction words
  function automatic bit [127:0] encode(int opcode, int tile, int src_a, int src_b,
                                        bit [15:0] op, bit [37:0] base, bit [15:0] stride,
                                        bit fill_unused);
    bit [127:0] word = '0;
    if (fill_unused) word = {rand32(), rand32(), rand32(), rand32()};
    word[3:0] = 4'(opcode);
    if (opcode inside {OP_LOAD, OP_STORE, OP_COMPUTE} || !fill_unused) word[6:4] = 3'(tile);
    if (opcode == OP_COMPUTE || !fill_unused) begin
      word[10:8]  = 3'(src_a);
      word[14:12] = 3'(src_b);
      word[31:16] = op;
    end
    if (opcode inside {OP_LOAD, OP_STORE} || !fill_unused) begin
      word[101:64]  = base;
      word[127:112] = stride;
    end
    return word;
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      OP_LOAD:    return "LOAD";
      OP_STORE:   return "STORE";
      OP_COMPUTE: return "COMPUTE";
      OP_BARRIER: return "BARRIER";
      default:    return "UNKNOWN";
    endcase
  endfunction

  // one dispatch entry and what the bench saw of it
  class Instr;
    int          pos;
    int          kind;
    bit [15:0]   seq;
    bit [127:0]  word;
    int          tile;
    int          src_a;
    int          src_b;
    bit [15:0]   op;
    bit [37:0]   base;
    bit [15:0]   stride;

    // producers of the tiles read, null when the contents are undefined
    Instr        prod_a;
    Instr        prod_b;
    Instr        prod_t;

    bit          accepted;
    bit          lost;
    bit          finished;
    int          accept_cycle;
    int          finish_cycle;

    // L2 traffic
    int          n_requested;
    int          n_answered;
    int          first_beat_cycle;
    int          last_answer_cycle;
    int          beat_cycle [64];

    // array traffic
    bit          commanded;
    int          cmd_cycle;
    int          n_pairs;
    int          n_results;
    int          first_pair_cycle;
    int          last_pair_cycle;
    int          last_result_cycle;
    int          gaps;
    int          bursts_seen;
    int          waiting_pairs;

    // rows this instruction leaves in its tile
    bit [511:0]  value [64];
    bit          known [64];
    bit          have [64];

    function new(int kind_in);
      kind = kind_in;
      pos = 0;
      seq = 0;
      word = '0;
      tile = 0;
      src_a = 0;
      src_b = 0;
      op = 0;
      base = 0;
      stride = 0;
      prod_a = null;
      prod_b = null;
      prod_t = null;
      accepted = 0;
      lost = 0;
      finished = 0;
      accept_cycle = -1;
      finish_cycle = -1;
      n_requested = 0;
      n_answered = 0;
      first_beat_cycle = -1;
      last_answer_cycle = -1;
      commanded = 0;
      cmd_cycle = -1;
      n_pairs = 0;
      n_results = 0;
      first_pair_cycle = -1;
      last_pair_cycle = -1;
      last_result_cycle = -1;
      gaps = 0;
      bursts_seen = 0;
      waiting_pairs = 0;
      for (int r = 0; r < 64; r++) begin
        beat_cycle[r] = -1;
        value[r] = '0;
        known[r] = 0;
        have[r] = 0;
      end
    endfunction

    function string name();
      return $sformatf("%s#%0d(seq %04h)", kind_name(kind), pos, seq);
    endfunction

    function bit reads_tile(int t);
      if (kind == OP_STORE) return tile == t;
      if (kind == OP_COMPUTE) return src_a == t || src_b == t;
      return 0;
    endfunction

    function bit writes_tile(int t);
      return (kind == OP_LOAD || kind == OP_COMPUTE) && tile == t;
    endfunction
  endclass

  // one core store of the cluster
  class CoreStore;
    int          pos;
    bit [15:0]   seq;
    bit [37:0]   line;
    bit          hold;
    int          delay;
    bit          accepted;
    int          accept_cycle;
    bit          done;
    int          done_cycle;
    bit [511:0]  data;

    function new(bit [37:0] line_in, bit hold_in, int delay_in);
      line = line_in;
      hold = hold_in;
      delay = delay_in;
      pos = 0;
      seq = 0;
      accepted = 0;
      accept_cycle = -1;
      done = 0;
      done_cycle = -1;
      data = '0;
    endfunction
  endclass

endpackage
