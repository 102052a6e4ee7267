package hde_pkg;

  // sizing
  localparam int REPLAY_DEPTH = 24;
  localparam int RSP_CREDITS = 16;

  // interface widths
  localparam int KEY_BITS = 256;
  localparam int HASH_BITS = 64;
  localparam int TAG_BITS = 16;
  localparam int OPCODE_BITS = 3;
  localparam int PTR_BITS = 23;
  localparam int LDEPTH_BITS = 5;
  localparam int GDEPTH_BITS = 4;
  localparam int MAX_DEPTH = 12;

  // directory geometry
  localparam int INDEX_BITS = 12;
  localparam int WORD_ADDR_BITS = 11;
  localparam int BANKS = 8;
  localparam int BANK_BITS = 3;
  localparam int ROW_BITS = 8;
  localparam int ENTRY_BITS = PTR_BITS + LDEPTH_BITS;
  localparam int DATA_BITS = 2 * ENTRY_BITS;
  localparam int CHECK_BITS = 7;
  localparam int WORD_BITS = 64;

  // log and AXI
  localparam int RECORD_BITS = 128;
  localparam int LOG_RECORDS = 128;
  localparam int SEQ_BITS = 32;
  localparam int AXI_ADDR_BITS = 40;
  localparam int AXI_DATA_BITS = 128;
  localparam int MAX_BURST_BEATS = 4;
  localparam int MAX_OUTSTANDING = 4;

  // APB
  localparam int APB_ADDR_BITS = 12;
  localparam int APB_DATA_BITS = 32;

  // response status
  localparam logic [1:0] RSP_OK = 2'd0;
  localparam logic [1:0] RSP_CORRECTED = 2'd1;
  localparam logic [1:0] RSP_UNCORRECTABLE = 2'd2;

  // split acknowledge status
  localparam logic [1:0] ACK_DONE = 2'd0;
  localparam logic [1:0] ACK_STALE = 2'd1;
  localparam logic [1:0] ACK_FULL = 2'd2;
  localparam logic [1:0] ACK_UNCORRECTABLE = 2'd3;

  // log record kinds
  localparam logic [1:0] KIND_INIT = 2'd0;
  localparam logic [1:0] KIND_DOUBLE = 2'd1;
  localparam logic [1:0] KIND_SPLIT = 2'd2;

  // split window: the largest power of two words not above half the replay queue
  function automatic int window_words_log2(input int depth);
    int log2;
    log2 = 0;
    while ((2 << log2) <= depth / 2) begin
      log2 = log2 + 1;
    end
    return log2;
  endfunction

  localparam int WINDOW_LOG2 = window_words_log2(REPLAY_DEPTH);

  // H3 matrix: column j is xorshift64 applied j+1 times to the seed
  localparam logic [63:0] H3_SEED = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] xorshift64(input logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  // row b: the key bits whose columns have bit b set
  function automatic logic [HASH_BITS-1:0][KEY_BITS-1:0] h3_rows();
    logic [HASH_BITS-1:0][KEY_BITS-1:0] rows;
    logic [63:0] column;
    column = H3_SEED;
    for (int key_bit = 0; key_bit < KEY_BITS; key_bit++) begin
      column = xorshift64(column);
      for (int hash_bit = 0; hash_bit < HASH_BITS; hash_bit++) begin
        rows[hash_bit][key_bit] = column[hash_bit];
      end
    end
    return rows;
  endfunction

  localparam logic [HASH_BITS-1:0][KEY_BITS-1:0] H3_ROWS = h3_rows();

  // SEC-DED: data bit k sits at the k-th Hamming position in 1..62 that is not a power of two
  function automatic int ecc_position(input int data_bit);
    int position;
    int count;
    count = -1;
    position = 0;
    while (count < data_bit) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        count = count + 1;
      end
    end
    return position;
  endfunction

endpackage
