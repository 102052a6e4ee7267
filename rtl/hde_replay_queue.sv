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

  localparam int POINTER_BITS = $clog2(REPLAY_DEPTH);
  localparam int COUNT_BITS = $clog2(REPLAY_DEPTH + 1);
  localparam int PAYLOAD_BITS = TAG_BITS + OPCODE_BITS + HASH_BITS;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    full;
  logic [REPLAY_DEPTH-1:0][PAYLOAD_BITS-1:0] entries;
  logic [PAYLOAD_BITS-1:0]   head;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(REPLAY_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign full = count == COUNT_BITS'(REPLAY_DEPTH);
  assign pending = count != '0;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // entries
  for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic [PAYLOAD_BITS-1:0] payload;

    hde_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == POINTER_BITS'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= {push_tag, push_opcode, push_hash};
    end

    assign entries[i] = payload;
  end

  assign head = entries[read_pointer];
  assign head_tag = head[PAYLOAD_BITS-1 -: TAG_BITS];
  assign head_opcode = head[HASH_BITS +: OPCODE_BITS];
  assign head_hash = head[HASH_BITS-1:0];

  // a window diverts at most half the queue plus one
  assert property (@(posedge clk) disable iff (!rst_n) !(push && full));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !pending));

endmodule
