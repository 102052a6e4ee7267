module hde_replay_queue
  import hde_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // diverted lookup from R3
  input  logic                   push,
  input  logic [TAG_BITS-1:0]    push_tag,
  input  logic [OPCODE_BITS-1:0] push_opcode,
  input  logic [HASH_BITS-1:0]   push_hash,

  // reissue
  input  logic                   pop,
  output logic                   pending,
  output logic [TAG_BITS-1:0]    head_tag,
  output logic [OPCODE_BITS-1:0] head_opcode,
  output logic [HASH_BITS-1:0]   head_hash
);

  // the oldest entry sits in the head register, so a reissue leaves from a flip-flop
  localparam int STORE_DEPTH = REPLAY_DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE_DEPTH);
  localparam int COUNT_BITS = $clog2(STORE_DEPTH + 1);
  localparam int PAYLOAD_BITS = TAG_BITS + OPCODE_BITS + HASH_BITS;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored_count;
  logic                    stored;
  logic                    store_push;
  logic                    store_pop;
  logic                    head_load;
  logic                    head_clk;
  logic                    full;
  logic [STORE_DEPTH-1:0][PAYLOAD_BITS-1:0] entries;
  logic [PAYLOAD_BITS-1:0]   head;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(STORE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // entries wait behind the head only while the head is pending
  assign stored = stored_count != '0;
  assign full = stored_count == COUNT_BITS'(STORE_DEPTH);

  // a push goes to the head when the queue is empty or its last entry leaves
  assign head_load = pop || (push && !pending);
  assign store_push = push && pending && (!pop || stored);
  assign store_pop = pop && stored;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      pending <= 1'b0;
    end else begin
      if (store_push) begin
        write_pointer <= advance(write_pointer);
      end
      if (store_pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (store_push && !store_pop) begin
        stored_count <= stored_count + 1'b1;
      end else if (store_pop && !store_push) begin
        stored_count <= stored_count - 1'b1;
      end
      if (push) begin
        pending <= 1'b1;
      end else if (pop && !stored) begin
        pending <= 1'b0;
      end
    end
  end

  // entries
  for (genvar i = 0; i < STORE_DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic [PAYLOAD_BITS-1:0] payload;

    hde_clock_gate u_gate (
      .clk         (clk),
      .enable      ((store_push && write_pointer == POINTER_BITS'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= {push_tag, push_opcode, push_hash};
    end

    assign entries[i] = payload;
  end

  // head
  hde_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (stored) begin
      head <= entries[read_pointer];
    end else begin
      head <= {push_tag, push_opcode, push_hash};
    end
  end

  assign head_tag = head[PAYLOAD_BITS-1 -: TAG_BITS];
  assign head_opcode = head[HASH_BITS +: OPCODE_BITS];
  assign head_hash = head[HASH_BITS-1:0];

  // a window diverts at most half the queue plus one
  // checks start once the synchronized reset has acted, since a random start state is undefined
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && full));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && !pending));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !stored || pending);

endmodule
