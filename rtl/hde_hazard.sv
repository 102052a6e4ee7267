module hde_hazard
  import hde_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // lookup in R2
  input  logic                      front_valid,
  input  logic [HASH_BITS-1:0]      front_hash,
  input  logic [TAG_BITS-1:0]       front_tag,
  input  logic [OPCODE_BITS-1:0]    front_opcode,

  // reserved slot
  input  logic                      reserved,
  input  logic                      slot_reissue,
  input  logic                      slot_read,
  input  logic [HASH_BITS-1:0]      slot_hash,
  input  logic [TAG_BITS-1:0]       slot_tag,
  input  logic [OPCODE_BITS-1:0]    slot_opcode,

  // split state
  input  logic [INDEX_BITS-1:0]     index_mask,
  input  logic                      window_open,
  input  logic [WORD_ADDR_BITS-1:0] window_value,
  input  logic [WORD_ADDR_BITS-1:0] window_mask,
  input  logic                      marking,
  input  logic                      mark_snapshot,
  input  logic [WORD_ADDR_BITS-1:0] prefix_value,
  input  logic [WORD_ADDR_BITS-1:0] prefix_mask,

  // directory access at E3
  output logic                      access_valid,
  output logic [INDEX_BITS-1:0]     access_index,

  // diverted lookup in R3
  output logic                      divert_valid,
  output logic [TAG_BITS-1:0]       divert_tag,
  output logic [OPCODE_BITS-1:0]    divert_opcode,
  output logic [HASH_BITS-1:0]      divert_hash,

  // R5
  output logic                      lookup_valid,
  output logic                      lookup_mark,
  output logic [TAG_BITS-1:0]       lookup_tag,
  output logic [OPCODE_BITS-1:0]    lookup_opcode,
  output logic [HASH_BITS-1:0]      lookup_hash,
  output logic                      engine_valid,

  output logic                      marks_remain
);

  // E3 operation
  logic                   e3_lookup;
  logic                   e3_read;
  logic [HASH_BITS-1:0]   e3_hash;
  logic [TAG_BITS-1:0]    e3_tag;
  logic [OPCODE_BITS-1:0] e3_opcode;
  logic                   window_hit;
  logic                   prefix_hit;
  logic                   divert;

  // R3 to R5
  logic                   r3_valid;
  logic                   r3_engine;
  logic                   r3_diverted;
  logic                   r3_mark;
  logic [TAG_BITS-1:0]    r3_tag;
  logic [OPCODE_BITS-1:0] r3_opcode;
  logic [HASH_BITS-1:0]   r3_hash;
  logic                   r4_valid;
  logic                   r4_engine;
  logic                   r4_mark;
  logic [TAG_BITS-1:0]    r4_tag;
  logic [OPCODE_BITS-1:0] r4_opcode;
  logic [HASH_BITS-1:0]   r4_hash;
  logic                   r5_valid;
  logic                   r5_engine;
  logic                   r5_mark;
  logic [TAG_BITS-1:0]    r5_tag;
  logic [OPCODE_BITS-1:0] r5_opcode;
  logic [HASH_BITS-1:0]   r5_hash;
  logic                   r3_snapshot_mark;
  logic                   r4_snapshot_mark;
  logic                   r5_snapshot_mark;

  function automatic logic prefix_match(input logic [WORD_ADDR_BITS-1:0] address,
                                        input logic [WORD_ADDR_BITS-1:0] value,
                                        input logic [WORD_ADDR_BITS-1:0] mask);
    return ((address ^ value) & mask) == '0;
  endfunction

  // slot select
  assign e3_lookup = reserved ? slot_reissue : front_valid;
  assign e3_read = reserved && slot_read;
  assign e3_hash = reserved ? slot_hash : front_hash;
  assign e3_tag = reserved ? slot_tag : front_tag;
  assign e3_opcode = reserved ? slot_opcode : front_opcode;

  // window compare
  // the window never covers bits above G, so the raw hash bits stand in for the masked index
  assign window_hit = prefix_match(e3_hash[WORD_ADDR_BITS-1:0], window_value, window_mask);
  assign divert = window_open && e3_lookup && window_hit;
  assign prefix_hit = prefix_match(e3_hash[WORD_ADDR_BITS-1:0], prefix_value, prefix_mask);

  assign access_valid = e3_read || (e3_lookup && !divert);
  assign access_index = e3_hash[INDEX_BITS-1:0] & index_mask;

  // mark at the first opening
  assign r3_snapshot_mark = mark_snapshot && r3_valid && !r3_engine && prefix_match(r3_hash[WORD_ADDR_BITS-1:0], prefix_value, prefix_mask);
  assign r4_snapshot_mark = mark_snapshot && r4_valid && !r4_engine && prefix_match(r4_hash[WORD_ADDR_BITS-1:0], prefix_value, prefix_mask);
  assign r5_snapshot_mark = mark_snapshot && r5_valid && !r5_engine && prefix_match(r5_hash[WORD_ADDR_BITS-1:0], prefix_value, prefix_mask);

  // pipeline control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
      r3_engine <= 1'b0;
      r3_diverted <= 1'b0;
      r3_mark <= 1'b0;
      r4_valid <= 1'b0;
      r4_engine <= 1'b0;
      r4_mark <= 1'b0;
      r5_valid <= 1'b0;
      r5_engine <= 1'b0;
      r5_mark <= 1'b0;
    end else begin
      r3_valid <= access_valid;
      r3_engine <= e3_read;
      r3_diverted <= divert;
      r3_mark <= e3_lookup && !divert && prefix_hit && (marking || mark_snapshot);
      r4_valid <= r3_valid;
      r4_engine <= r3_engine;
      r4_mark <= r3_mark || r3_snapshot_mark;
      r5_valid <= r4_valid;
      r5_engine <= r4_engine;
      r5_mark <= r4_mark || r4_snapshot_mark;
    end
  end

  // pipeline data
  always_ff @(posedge clk) begin
    r3_tag <= e3_tag;
    r3_opcode <= e3_opcode;
    r3_hash <= e3_hash;
    r4_tag <= r3_tag;
    r4_opcode <= r3_opcode;
    r4_hash <= r3_hash;
    r5_tag <= r4_tag;
    r5_opcode <= r4_opcode;
    r5_hash <= r4_hash;
  end

  assign divert_valid = r3_diverted;
  assign divert_tag = r3_tag;
  assign divert_opcode = r3_opcode;
  assign divert_hash = r3_hash;

  assign lookup_valid = r5_valid && !r5_engine;
  assign lookup_mark = r5_mark || r5_snapshot_mark;
  assign lookup_tag = r5_tag;
  assign lookup_opcode = r5_opcode;
  assign lookup_hash = r5_hash;
  assign engine_valid = r5_valid && r5_engine;

  assign marks_remain = r3_mark || r4_mark || r5_mark;

  // a window diverts only lookups, never an engine read
  // checks start once the synchronized reset has acted, since a random start state is undefined
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(r3_diverted && r3_engine));

endmodule
