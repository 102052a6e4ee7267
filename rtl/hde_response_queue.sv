module hde_response_queue
  import hde_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // lookup leaving R5
  input  logic                      push,
  input  logic                      push_mark,
  input  logic [TAG_BITS-1:0]       push_tag,
  input  logic [OPCODE_BITS-1:0]    push_opcode,
  input  logic [HASH_BITS-1:0]      push_hash,
  input  logic [ENTRY_BITS-1:0]     push_entry,
  input  logic                      push_corrected,
  input  logic                      push_uncorrectable,

  // marks
  input  logic                      mark_snapshot,
  input  logic [WORD_ADDR_BITS-1:0] prefix_value,
  input  logic [WORD_ADDR_BITS-1:0] prefix_mask,
  output logic                      marks_remain,

  // response port
  output logic                      rsp_valid,
  input  logic                      rsp_ready,
  output logic [TAG_BITS-1:0]       rsp_tag,
  output logic [OPCODE_BITS-1:0]    rsp_opcode,
  output logic [1:0]                rsp_status,
  output logic [PTR_BITS-1:0]       rsp_ptr,
  output logic [LDEPTH_BITS-1:0]    rsp_depth,
  output logic [HASH_BITS-1:0]      rsp_hash,
  output logic                      response_taken,

  // error counts
  output logic                      ecc_corrected,
  output logic                      ecc_uncorrectable
);

  // the head is the response register and holds one of the credits
  localparam int BUFFER_DEPTH = RSP_CREDITS - 1;
  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam int PAYLOAD_BITS = TAG_BITS + OPCODE_BITS + 2 + ENTRY_BITS + HASH_BITS;

  logic [1:0]                                 push_status;
  logic [PAYLOAD_BITS-1:0]                    incoming;
  logic [BUFFER_DEPTH-1:0][PAYLOAD_BITS-1:0]  entries;
  logic [BUFFER_DEPTH-1:0]                    entry_valid;
  logic [BUFFER_DEPTH-1:0]                    entry_mark;
  logic [BUFFER_DEPTH-1:0]                    entry_hit;
  logic [POINTER_BITS-1:0]                    write_pointer;
  logic [POINTER_BITS-1:0]                    read_pointer;
  logic                                       buffer_empty;
  logic                                       head_free;
  logic                                       head_load;
  logic                                       head_from_buffer;
  logic                                       buffer_push;
  logic                                       head_mark;
  logic                                       head_hit;
  logic                                       buffer_head_mark;
  logic [PAYLOAD_BITS-1:0]                    head_next;
  logic                                       head_clk;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(BUFFER_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic prefix_match(input logic [WORD_ADDR_BITS-1:0] address);
    return ((address ^ prefix_value) & prefix_mask) == '0;
  endfunction

  assign push_status = push_uncorrectable ? RSP_UNCORRECTABLE : (push_corrected ? RSP_CORRECTED : RSP_OK);
  assign incoming = {push_tag, push_opcode, push_status, push_entry, push_hash};

  // flow
  assign response_taken = rsp_valid && rsp_ready;
  assign buffer_empty = entry_valid == '0;
  assign head_free = !rsp_valid || rsp_ready;
  assign head_from_buffer = head_free && !buffer_empty;
  assign head_load = head_from_buffer || (head_free && push);
  assign buffer_push = push && !(head_free && buffer_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (buffer_push) begin
        write_pointer <= advance(write_pointer);
      end
      if (head_from_buffer) begin
        read_pointer <= advance(read_pointer);
      end
    end
  end

  // buffer entries
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic                    entry_clk;
    logic                    entry_write;
    logic                    entry_read;
    logic [PAYLOAD_BITS-1:0] payload;

    assign entry_write = buffer_push && write_pointer == POINTER_BITS'(i);
    assign entry_read = head_from_buffer && read_pointer == POINTER_BITS'(i);
    assign entry_hit[i] = prefix_match(payload[WORD_ADDR_BITS-1:0]);

    hde_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= incoming;
    end

    assign entries[i] = payload;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_mark[i] <= 1'b0;
      end else if (entry_write) begin
        entry_valid[i] <= 1'b1;
        entry_mark[i] <= push_mark;
      end else if (entry_read) begin
        entry_valid[i] <= 1'b0;
        entry_mark[i] <= 1'b0;
      end else if (mark_snapshot && entry_valid[i] && entry_hit[i]) begin
        entry_mark[i] <= 1'b1;
      end
    end
  end

  // head, the response register
  assign head_next = head_from_buffer ? entries[read_pointer] : incoming;
  assign buffer_head_mark = entry_mark[read_pointer] || (mark_snapshot && entry_hit[read_pointer]);
  assign head_hit = prefix_match(rsp_hash[WORD_ADDR_BITS-1:0]);

  hde_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    {rsp_tag, rsp_opcode, rsp_status, rsp_ptr, rsp_depth, rsp_hash} <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      head_mark <= 1'b0;
    end else if (head_from_buffer) begin
      rsp_valid <= 1'b1;
      head_mark <= buffer_head_mark;
    end else if (head_load) begin
      rsp_valid <= 1'b1;
      head_mark <= push_mark;
    end else if (head_free) begin
      rsp_valid <= 1'b0;
      head_mark <= 1'b0;
    end else if (mark_snapshot && head_hit) begin
      head_mark <= 1'b1;
    end
  end

  assign marks_remain = head_mark || (entry_mark != '0);

  // counts for the status register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= push && push_corrected;
      ecc_uncorrectable <= push && push_uncorrectable;
    end
  end

  // credits keep the queue from overflowing, because R5 cannot wait
  // checks start once the synchronized reset has acted, since a random start state is undefined
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(buffer_push && entry_valid[write_pointer]));

endmodule
