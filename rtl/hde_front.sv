module hde_front
  import hde_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // request port
  input  logic                   req_valid,
  input  logic                   req_ready,
  input  logic [KEY_BITS-1:0]    req_key,
  input  logic [OPCODE_BITS-1:0] req_opcode,
  input  logic [TAG_BITS-1:0]    req_tag,

  // reserved cycle
  input  logic                   hold,

  // R2
  output logic                   hash_valid,
  output logic [HASH_BITS-1:0]   hash,
  output logic [TAG_BITS-1:0]    hash_tag,
  output logic [OPCODE_BITS-1:0] hash_opcode
);

  localparam int QUARTERS = 4;
  localparam int QUARTER_BITS = KEY_BITS / QUARTERS;

  logic                                 accept;
  logic                                 r0_valid;
  logic [KEY_BITS-1:0]                  r0_key;
  logic [TAG_BITS-1:0]                  r0_tag;
  logic [OPCODE_BITS-1:0]               r0_opcode;
  logic                                 r1_valid;
  logic [HASH_BITS-1:0][QUARTERS-1:0]   r1_partial;
  logic [TAG_BITS-1:0]                  r1_tag;
  logic [OPCODE_BITS-1:0]               r1_opcode;
  logic [HASH_BITS-1:0][QUARTERS-1:0]   partial;
  logic [HASH_BITS-1:0]                 sum;
  logic                                 r0_clk;
  logic                                 r1_clk;
  logic                                 r2_clk;

  assign accept = req_valid && req_ready;

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r1_valid <= 1'b0;
      hash_valid <= 1'b0;
    end else if (!hold) begin
      r0_valid <= accept;
      r1_valid <= r0_valid;
      hash_valid <= r1_valid;
    end
  end

  // R0 capture
  hde_clock_gate u_r0_gate (
    .clk         (clk),
    .enable      (accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (r0_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_key <= req_key;
    r0_tag <= req_tag;
    r0_opcode <= req_opcode;
  end

  // H3 partial sums, one per key quarter
  for (genvar b = 0; b < HASH_BITS; b++) begin : g_partial
    for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
      assign partial[b][q] = ^(r0_key[q*QUARTER_BITS +: QUARTER_BITS] & H3_ROWS[b][q*QUARTER_BITS +: QUARTER_BITS]);
    end
  end

  hde_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      ((!hold && r0_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_partial <= partial;
    r1_tag <= r0_tag;
    r1_opcode <= r0_opcode;
  end

  // H3 sum
  for (genvar b = 0; b < HASH_BITS; b++) begin : g_sum
    assign sum[b] = ^r1_partial[b];
  end

  hde_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      ((!hold && r1_valid) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    hash <= sum;
    hash_tag <= r1_tag;
    hash_opcode <= r1_opcode;
  end

  // req_ready is computed with the reservation, so nothing is accepted into a held front
  // checks start once the synchronized reset has acted, since a random start state is undefined
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(hold && accept));

endmodule
