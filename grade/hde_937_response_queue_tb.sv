`timescale 1ns / 1ps

// the response queue alone: every response leaves once and in order, and none appears while the queue rests empty
// with its write pointer on any entry
module hde_937_response_queue_tb;
  import hde_pkg::*;

  localparam int TRIALS = 400;
  localparam int PAYLOAD_BITS = TAG_BITS + OPCODE_BITS + 2 + ENTRY_BITS + HASH_BITS;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      push = 1'b0;
  logic [TAG_BITS-1:0]       push_tag = '0;
  logic [OPCODE_BITS-1:0]    push_opcode = '0;
  logic [HASH_BITS-1:0]      push_hash = '0;
  logic [ENTRY_BITS-1:0]     push_entry = '0;
  logic                      push_corrected = 1'b0;
  logic                      push_uncorrectable = 1'b0;
  logic                      marks_remain;
  logic                      rsp_valid;
  logic                      rsp_ready = 1'b0;
  logic [TAG_BITS-1:0]       rsp_tag;
  logic [OPCODE_BITS-1:0]    rsp_opcode;
  logic [1:0]                rsp_status;
  logic [PTR_BITS-1:0]       rsp_ptr;
  logic [LDEPTH_BITS-1:0]    rsp_depth;
  logic [HASH_BITS-1:0]      rsp_hash;
  logic                      response_taken;
  logic                      ecc_corrected;
  logic                      ecc_uncorrectable;

  always #0.5 clk = !clk;

  hde_response_queue dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .push               (push),
    .push_mark          (1'b0),
    .push_tag           (push_tag),
    .push_opcode        (push_opcode),
    .push_hash          (push_hash),
    .push_entry         (push_entry),
    .push_corrected     (push_corrected),
    .push_uncorrectable (push_uncorrectable),
    .mark_snapshot      (1'b0),
    .prefix_value       ('0),
    .prefix_mask        ('0),
    .marks_remain       (marks_remain),
    .rsp_valid          (rsp_valid),
    .rsp_ready          (rsp_ready),
    .rsp_tag            (rsp_tag),
    .rsp_opcode         (rsp_opcode),
    .rsp_status         (rsp_status),
    .rsp_ptr            (rsp_ptr),
    .rsp_depth          (rsp_depth),
    .rsp_hash           (rsp_hash),
    .response_taken     (response_taken),
    .ecc_corrected      (ecc_corrected),
    .ecc_uncorrectable  (ecc_uncorrectable)
  );

  logic [PAYLOAD_BITS-1:0] expected [$];
  int                      taken = 0;
  bit                      failed = 1'b0;

  task automatic fail(input string message);
    if (!failed) $display("QUEUE FAIL %s (cycle %0t)", message, $time);
    failed = 1'b1;
  endtask

  // scoreboard
  always @(posedge clk) begin
    if (rst_n && rsp_valid && rsp_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("a response with tag %h left the queue, but none was pushed", rsp_tag));
      end else begin
        if ({rsp_tag, rsp_opcode, rsp_status, rsp_ptr, rsp_depth, rsp_hash} !== expected[0])
          fail($sformatf("response with tag %h left in place of tag %h", rsp_tag, expected[0][PAYLOAD_BITS-1 -: TAG_BITS]));
        void'(expected.pop_front());
      end
      taken++;
    end
  end

  task automatic push_one();
    logic [1:0] status;
    push = 1'b1;
    push_tag = push_tag + 1'b1;
    push_opcode = OPCODE_BITS'($urandom);
    push_hash = {$urandom, $urandom};
    push_entry = ENTRY_BITS'({$urandom, $urandom});
    push_corrected = $urandom_range(0, 3) == 0;
    push_uncorrectable = $urandom_range(0, 7) == 0;
    status = push_uncorrectable ? RSP_UNCORRECTABLE : (push_corrected ? RSP_CORRECTED : RSP_OK);
    expected.push_back({push_tag, push_opcode, status, push_entry, push_hash});
  endtask

  // each trial fills the queue by a random count with the port held, drains it at a random rate and then rests
  // idle for a while, so the write pointer rests on every entry over the trials
  initial begin
    int count;
    int pushed;
    int waited;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    for (int trial = 0; trial < TRIALS; trial++) begin
      count = $urandom_range(1, RSP_CREDITS);
      pushed = 0;
      rsp_ready = 1'b0;
      while (pushed < count) begin
        push = 1'b0;
        if (expected.size() < RSP_CREDITS && $urandom_range(0, 3) != 0) begin
          push_one();
          pushed++;
        end
        rsp_ready = $urandom_range(0, 7) == 0;
        @(negedge clk);
      end
      push = 1'b0;
      waited = 0;
      while (expected.size() > 0) begin
        rsp_ready = $urandom_range(0, 1) == 0;
        @(negedge clk);
        waited++;
        if (waited > 400) begin
          fail($sformatf("%0d responses did not leave the queue", expected.size()));
          break;
        end
      end
      repeat ($urandom_range(2, 12)) begin
        rsp_ready = $urandom_range(0, 1) == 0;
        @(negedge clk);
        if (rsp_valid) fail("the response port is valid with the queue empty");
      end
      if (failed) break;
    end
    if (!failed && marks_remain) fail("a mark remains, but none was set");
    $display("response queue: %0d responses in %0d trials", taken, TRIALS);
    if (failed) $display("QUEUE FAIL");
    else $display("QUEUE PASS");
    $finish;
  end

endmodule
