module hde_slot_control
  import hde_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      initialized,

  // request port
  input  logic                      req_valid,
  output logic                      req_ready,

  // credit returns
  input  logic                      response_taken,
  input  logic                      divert_valid,

  // engine write
  input  logic                      write_pending,
  input  logic                      write_granted,

  // engine read
  input  logic                      read_request,
  input  logic [WORD_ADDR_BITS-1:0] read_address,
  output logic                      read_grant,

  // reissue
  input  logic                      replay_pending,
  input  logic                      window_open,
  input  logic [TAG_BITS-1:0]       replay_tag,
  input  logic [OPCODE_BITS-1:0]    replay_opcode,
  input  logic [HASH_BITS-1:0]      replay_hash,
  output logic                      reissue_grant,

  // reserved slot
  output logic                      reserved,
  output logic                      slot_reissue,
  output logic                      slot_read,
  output logic [HASH_BITS-1:0]      slot_hash,
  output logic [TAG_BITS-1:0]       slot_tag,
  output logic [OPCODE_BITS-1:0]    slot_opcode
);

  localparam int CREDIT_BITS = $clog2(RSP_CREDITS + 1) + 1;
  localparam int STEAL_REFUSALS = 3;

  logic [CREDIT_BITS-1:0] credits_used;
  logic [CREDIT_BITS-1:0] credits_assumed;
  logic                   accept;
  logic [1:0]             refusals;
  logic                   steal_request;
  logic                   reissue_request;
  logic                   reissue_waiting;
  logic                   reserved_1;
  logic                   reserved_2;
  logic                   reserve_allowed;
  logic                   write_grant;
  logic                   reserve_next;

  assign accept = req_valid && req_ready;

  // requests for the next cycle
  // one credit is kept back while reissues wait, or a full request port takes every freed credit and the queue never drains
  assign reissue_waiting = replay_pending && !window_open;
  assign steal_request = write_pending && refusals == 2'(STEAL_REFUSALS);
  assign reissue_request = reissue_waiting && credits_used + CREDIT_BITS'(req_ready) < CREDIT_BITS'(RSP_CREDITS);

  // one reservation in any four cycles, write before read before reissue
  assign reserve_allowed = !reserved && !reserved_1 && !reserved_2;
  assign write_grant = reserve_allowed && steal_request;
  assign read_grant = reserve_allowed && !steal_request && read_request;
  assign reissue_grant = reserve_allowed && !steal_request && !read_request && reissue_request;
  assign reserve_next = write_grant || read_grant || reissue_grant;

  // the request offered in this cycle counts as accepted
  assign credits_assumed = credits_used + CREDIT_BITS'(req_ready) + CREDIT_BITS'(reissue_grant) - CREDIT_BITS'(response_taken) - CREDIT_BITS'(divert_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refusals <= '0;
    end else if (!write_pending || write_granted) begin
      refusals <= '0;
    end else if (refusals != 2'(STEAL_REFUSALS)) begin
      refusals <= refusals + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 1'b0;
      reserved_1 <= 1'b0;
      reserved_2 <= 1'b0;
      slot_reissue <= 1'b0;
      slot_read <= 1'b0;
      credits_used <= '0;
      req_ready <= 1'b0;
    end else begin
      reserved <= reserve_next;
      reserved_1 <= reserved;
      reserved_2 <= reserved_1;
      slot_reissue <= reissue_grant;
      slot_read <= read_grant;
      credits_used <= credits_used + CREDIT_BITS'(accept) + CREDIT_BITS'(reissue_grant) - CREDIT_BITS'(response_taken) - CREDIT_BITS'(divert_valid);
      req_ready <= initialized && !reserve_next && credits_assumed < CREDIT_BITS'(RSP_CREDITS) - CREDIT_BITS'(reissue_waiting);
    end
  end

  // slot contents
  always_ff @(posedge clk) begin
    if (reissue_grant) begin
      slot_hash <= replay_hash;
      slot_tag <= replay_tag;
      slot_opcode <= replay_opcode;
    end else if (read_grant) begin
      slot_hash <= HASH_BITS'(read_address);
    end
  end

  // checks start once the synchronized reset has acted, since a random start state is undefined
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(reserved && (reserved_1 || reserved_2)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credits_used <= CREDIT_BITS'(RSP_CREDITS));

endmodule
