ECO 2: the drain idle bit STATUS[5], with the testbench and reference model that check it.
make eco2-source applies it with patch -p1 to a copy of rtl/, tb/ and model/ in build/eco2/src, after ECO 1 and the grade's patch.

diff -ruN a/rtl/hde.sv b/rtl/hde.sv
--- a/rtl/hde.sv
+++ b/rtl/hde.sv
@@ -180,6 +180,7 @@
   logic                      inject_taken;
   logic                      drain_error;
   logic                      drain_stopped;
+  logic                      drain_idle;
   logic [SEQ_BITS-1:0]       drain_seq;
   logic [SEQ_BITS-1:0]       drain_error_seq;
   logic                      ecc_corrected;
@@ -448,6 +449,7 @@
     .drain_stopped    (drain_stopped),
     .drain_seq        (drain_seq),
     .drain_error_seq  (drain_error_seq),
+    .drain_idle       (drain_idle),
     .log_seq_low      (log_seq[7:0]),
     .log_read_request (log_read_request),
     .log_read_row     (log_read_row),
@@ -499,6 +501,7 @@
     .global_depth       (global_depth),
     .drain_error        (drain_error),
     .drain_stopped      (drain_stopped),
+    .drain_idle         (drain_idle),
     .log_count          (log_count),
     .drain_seq          (drain_seq),
     .log_seq            (log_seq),
diff -ruN a/rtl/hde_drain.sv b/rtl/hde_drain.sv
--- a/rtl/hde_drain.sv
+++ b/rtl/hde_drain.sv
@@ -17,6 +17,7 @@
   output logic                         drain_stopped,
   output logic [SEQ_BITS-1:0]          drain_seq,
   output logic [SEQ_BITS-1:0]          drain_error_seq,
+  output logic                         drain_idle,
 
   // log
   input  logic [7:0]                   log_seq_low,
@@ -143,6 +144,9 @@
   assign issue = drain_enable && !drain_error && !response_fail && !axi_awvalid && !ring_used_stale && outstanding != (BURST_BITS+1)'(MAX_OUTSTANDING) && beats_ge[1];
   assign restart_take = drain_restart && drain_stopped;
 
+  // a burst counts until its response has left the port register
+  assign drain_idle = outstanding == '0;
+
   // address channel
   hde_clock_gate u_aw_gate (
     .clk         (clk),
diff -ruN a/rtl/hde_regs.sv b/rtl/hde_regs.sv
--- a/rtl/hde_regs.sv
+++ b/rtl/hde_regs.sv
@@ -35,6 +35,7 @@
   input  logic [GDEPTH_BITS-1:0]     global_depth,
   input  logic                       drain_error,
   input  logic                       drain_stopped,
+  input  logic                       drain_idle,
   input  logic [7:0]                 log_count,
   input  logic [SEQ_BITS-1:0]        drain_seq,
   input  logic [SEQ_BITS-1:0]        log_seq,
@@ -330,6 +331,7 @@
         access_rdata[2] = split_busy;
         access_rdata[3] = drain_error;
         access_rdata[4] = drain_stopped;
+        access_rdata[5] = drain_idle;
         access_rdata[8 +: GDEPTH_BITS] = global_depth;
         access_rdata[23:16] = log_count;
       end
diff -ruN a/model/hde_model.py b/model/hde_model.py
--- a/model/hde_model.py
+++ b/model/hde_model.py
@@ -27,6 +27,7 @@
 KIND_INIT, KIND_DOUBLE, KIND_SPLIT = 0, 1, 2
 SOURCE_LOOKUP, SOURCE_ENGINE = 0, 1
 COUNT_MAX = 0xFFFF
+MAX_OUTSTANDING = 4
 
 
 def window_log2(replay_depth):
@@ -211,6 +212,36 @@
     return min(MAX_BURST_BEATS, available, room, boundary)
 
 
+# drain idle, STATUS[5]
+
+class DrainIdle:
+    # A burst counts from the clk_core edge at which axi_awvalid rises for it until the edge at which the drain
+    # takes its response, one edge after the B handshake, since the response waits a cycle in the port register.
+    def __init__(self):
+        self.outstanding = 0
+        self.waiting = 0
+
+    # one edge: a core reset clears the count, and the NoC is reset with the core, so no response is waiting
+    def edge(self, issue=False, handshake=False, reset=False):
+        if reset:
+            self.outstanding = self.waiting = 0
+            return self.idle()
+        self.outstanding += int(issue) - self.waiting
+        assert 0 <= self.outstanding <= MAX_OUTSTANDING
+        self.waiting = int(handshake)
+        assert self.waiting <= self.outstanding
+        return self.idle()
+
+    def idle(self):
+        return int(self.outstanding == 0)
+
+
+def status_word(initialized=0, init_running=0, split_busy=0, drain_error=0, drain_stopped=0, drain_idle=1,
+                global_depth=0, log_records=0):
+    return (initialized | init_running << 1 | split_busy << 2 | drain_error << 3 | drain_stopped << 4
+            | drain_idle << 5 | global_depth << 8 | (log_records & 0xFF) << 16)
+
+
 # directory and split engine
 
 class Directory:
@@ -509,6 +540,45 @@
     assert full.ecc_error == 1 << 31 | 0x923
 
 
+def drain_trace(events, edges, reset_edges=()):
+    drain = DrainIdle()
+    return [drain.edge(issue=("issue", edge) in events, handshake=("handshake", edge) in events,
+                       reset=edge in reset_edges) for edge in range(edges)]
+
+
+def selftest_drain_idle():
+    assert status_word() == 0x20
+
+    # one burst: 0 from its issue until the edge after its handshake, the response held in the port register
+    trace = drain_trace({("issue", 2), ("handshake", 9)}, 14)
+    assert trace == [1, 1, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1]
+
+    # back-to-back responses of two bursts
+    trace = drain_trace({("issue", 1), ("issue", 3), ("handshake", 8), ("handshake", 9)}, 13)
+    assert trace[1:11] == [0] * 9 + [1]
+
+    # the last response taken at the edge of the next issue keeps the bit low
+    trace = drain_trace({("issue", 1), ("handshake", 5), ("issue", 6), ("handshake", 9)}, 12)
+    assert trace[1:10] == [0] * 9 and trace[10] == 1
+
+    # the one burst that can follow an error, issued at the edge of the error handshake
+    trace = drain_trace({("issue", 1), ("handshake", 6), ("issue", 6), ("handshake", 12)}, 15)
+    assert trace[7:13] == [0] * 6 and trace[13] == 1
+
+    # a core reset in mid-burst, and a handshake at the reset edge, which the drain ignores
+    trace = drain_trace({("issue", 1), ("issue", 4), ("handshake", 7)}, 10, reset_edges={7})
+    assert trace == [1, 0, 0, 0, 0, 0, 0, 1, 1, 1]
+
+    # four bursts outstanding, the most the drain issues
+    drain = DrainIdle()
+    for edge in range(4):
+        drain.edge(issue=True)
+    assert drain.outstanding == MAX_OUTSTANDING and drain.idle() == 0
+    for edge in range(4):
+        drain.edge(handshake=True)
+    assert drain.idle() == 0 and drain.edge() == 1
+
+
 def selftest_log_and_ring(rng):
     for _ in range(100):
         fields = {"prefix": rng.getrandbits(12), "local_depth": rng.getrandbits(5),
@@ -704,6 +774,7 @@
         selftest_ecc(rng)
         selftest_directory(rng)
         selftest_ecc_registers()
+        selftest_drain_idle()
         selftest_log_and_ring(rng)
         rate, cycles, queued = popular_key_rate()
         assert rate >= 0.75 and queued <= (1 << WINDOW_LOG2) + 1
diff -ruN a/tb/hde_tb.sv b/tb/hde_tb.sv
--- a/tb/hde_tb.sv
+++ b/tb/hde_tb.sv
@@ -308,6 +308,23 @@
   longint       burst_ordinal = 0;
   longint       fail_ordinal [$];
   logic [1:0]   fail_response [$];
+  longint       landed [longint];
+
+  // STATUS as the core samples it at each clk_core edge: a burst counts from the edge at which axi_awvalid rises for
+  // it, one edge before the monitor sees it high, until the edge after its B handshake
+  localparam int HISTORY = 256;
+  int unsigned  drain_issued = 0;
+  int unsigned  drain_answered = 0;
+  longint       error_answer_edge = NEVER;
+  int unsigned  answered_at [HISTORY];
+  int unsigned  freed_at [HISTORY];
+  bit           busy_at [HISTORY];
+  logic [31:0]  status_at [HISTORY];
+  longint       core_edge_at [HISTORY];
+  longint       answer_edge = -100;
+  int           back_to_back = 0;
+  real          core_rise_time = 0.0;
+  real          core_period_seen = 1.0;
 
   // registers as the model holds them
   bit          initialized = 1'b0;
@@ -602,6 +619,13 @@
     split_idle_since = core_edge;
     ring_config_seq = 0;
     for (int i = 0; i < 4; i++) free_history[i] = 0;
+    drain_issued = 0;
+    drain_answered = 0;
+    error_answer_edge = NEVER;
+    for (int i = 0; i < HISTORY; i++) begin
+      answered_at[i] = 0;
+      freed_at[i] = 0;
+    end
     core_reset_count++;
   endtask
 
@@ -904,6 +928,7 @@
       if (data != record_value[sequence_number % RECORDS])
         fail($sformatf("record %0d: beat %h, expected %h", sequence_number, data, record_value[sequence_number % RECORDS]));
       dram[longint'(bursts[beat_burst].address + 40'(16 * bursts[beat_burst].beats))] = data;
+      landed[longint'(sequence_number)] = longint'(bursts[beat_burst].address + 40'(16 * bursts[beat_burst].beats));
       bursts[beat_burst].beats++;
       if (last != (bursts[beat_burst].beats == bursts[beat_burst].length))
         fail($sformatf("wlast %0d on beat %0d of a burst of %0d", last, bursts[beat_burst].beats, bursts[beat_burst].length));
@@ -933,6 +958,7 @@
       end else begin
         drain_error = 1'b1;
         error_seq = item.first;
+        error_answer_edge = core_edge;
       end
     end
     if (drain_error && bursts.size() == 0) drain_stopped = 1'b1;
@@ -942,7 +968,11 @@
   always @(posedge clk_core) begin
     bit live;
     bit stalled;
+    real now;
     core_edge++;
+    now = $realtime;
+    core_period_seen = now - core_rise_time;
+    core_rise_time = now;
     if (!rst_core_n) begin
       core_low_edges++;
       core_high_edges = 0;
@@ -1031,7 +1061,10 @@
       // AXI write manager
       if (aw_stalled && (!axi_awvalid || {axi_awaddr, axi_awlen, axi_awcache, axi_awprot} != aw_fields_held))
         fail("the write address changed while it waited for axi_awready");
-      if (axi_awvalid && !aw_stalled) check_new_burst();
+      if (axi_awvalid && !aw_stalled) begin
+        check_new_burst();
+        drain_issued++;
+      end
       if (axi_awvalid && axi_awready) begin
         burst_t item;
         item.first = issue_seq;
@@ -1057,6 +1090,9 @@
       if (axi_bvalid && axi_bready) begin
         take_response();
         b_taken = 1'b1;
+        drain_answered++;
+        if (answer_edge == core_edge - 1) back_to_back++;
+        answer_edge = core_edge;
       end
       if (core_high_edges >= 4 && axi_bready !== 1'b1) fail("axi_bready is low out of reset");
       if (drain_enable_certain && !drain_error && bursts.size() < 4 && !axi_awvalid && room_for(consumed_certain) > 0
@@ -1079,11 +1115,13 @@
     w_stalled = live && axi_wvalid && !axi_wready;
     w_fields_held = {axi_wdata, axi_wlast};
     if (core_low_edges == 3 || !core_started) reset_core_model();
+    record_status();
   end
 
   // pclk domain monitor
   always @(posedge pclk) begin
     pclk_edge++;
+    core_edge_at[pclk_edge % HISTORY] = core_edge;
     if (!presetn) begin
       preset_low_edges++;
       preset_high_edges = 0;
@@ -1262,6 +1300,7 @@
         if (data[2] && drain_stopped) begin
           drain_error = 1'b0;
           drain_stopped = 1'b0;
+          error_answer_edge = NEVER;
           issue_seq = error_seq;
         end
       end
@@ -1324,11 +1363,31 @@
     value[2] = split_busy;
     value[3] = drain_error;
     value[4] = drain_stopped;
+    value[5] = drain_issued == drain_answered;
     value[11:8] = 4'(global_depth());
     value[23:16] = 8'(log_seq - free_seq - (init_running ? 1 : 0));
     return value;
   endfunction
 
+  // the word that a read sampled at this edge takes: the response of a handshake is taken at the next edge, and the
+  // effects of both edges show one edge later
+  task automatic record_status();
+    logic [31:0] value;
+    int slot_number;
+    int earlier;
+    slot_number = int'(core_edge % HISTORY);
+    earlier = int'((core_edge + HISTORY - 2) % HISTORY);
+    answered_at[slot_number] = drain_answered;
+    freed_at[slot_number] = free_seq;
+    busy_at[slot_number] = split_busy || init_running;
+    value = status_value();
+    value[5] = drain_issued == answered_at[earlier];
+    value[3] = core_edge >= error_answer_edge + 2;
+    value[4] = value[3] && value[5];
+    value[23:16] = 8'(log_seq - freed_at[earlier] - (init_running ? 1 : 0));
+    status_at[slot_number] = value;
+  endtask
+
   // the register value the model knows, for a quiet block
   function automatic logic [31:0] register_value(input logic [11:0] address);
     case (address & 12'hFFC)
@@ -1368,11 +1427,22 @@
   logic [31:0]  apb_result_data [16];
   bit           apb_result_error [16];
   int           apb_result_outcome [16];
+  longint       apb_result_start [16];
+  longint       apb_result_done [16];
   event         apb_kick;
   event         apb_served;
 
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit immediate,
                             output logic [31:0] read_data, output bit error, output int outcome);
+    longint start;
+    longint done;
+    apb_access_timed(write, address, data, immediate, read_data, error, outcome, start, done);
+  endtask
+
+  // the same, with the pclk edges of its setup phase and of its transfer
+  task automatic apb_access_timed(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                  input bit immediate, output logic [31:0] read_data, output bit error,
+                                  output int outcome, output longint start, output longint done);
     apb_request_t request;
     int ticket;
     request.write = write;
@@ -1387,6 +1457,8 @@
     read_data = apb_result_data[ticket % 16];
     error = apb_result_error[ticket % 16];
     outcome = apb_result_outcome[ticket % 16];
+    start = apb_result_start[ticket % 16];
+    done = apb_result_done[ticket % 16];
   endtask
 
   initial begin : apb_server
@@ -1451,6 +1523,8 @@
       apb_result_data[apb_finished % 16] = read_data;
       apb_result_error[apb_finished % 16] = error;
       apb_result_outcome[apb_finished % 16] = outcome;
+      apb_result_start[apb_finished % 16] = start;
+      apb_result_done[apb_finished % 16] = apb_done_pedge;
       apb_finished++;
       ->apb_served;
     end
@@ -2053,6 +2127,392 @@
     $display("drain: %0d records in %0d bursts", log_seq, burst_count);
   endtask
 
+  // STATUS[5] in traffic
+  // A read in traffic is sampled at a clk_core edge that the synchronizers decide and the bench can't see. The request
+  // passes two clk_core flip-flops after the pclk setup edge, and the acknowledge passes two pclk flip-flops before
+  // apb_pready is registered, so the sample edge lies from the second clk_core edge after the setup edge to the last
+  // one before the pclk edge three ahead of the transfer. The value read must be the model's at one edge of that
+  // window, with drain idle and drain error exact. The specification fixes no edge for the drain stopped bit and the
+  // record count, so each may also hold its value of the edge before, and the fields that a split or the
+  // initialization changes are left out within three edges of one.
+  int status_reads = 0;
+  int status_low_reads = 0;
+
+  function automatic bit status_fits(input logic [31:0] value, input longint edge_number);
+    logic [31:0] expected;
+    logic [31:0] previous;
+    bit busy;
+    expected = status_at[edge_number % HISTORY];
+    previous = status_at[(edge_number - 1) % HISTORY];
+    busy = 1'b0;
+    for (longint e = edge_number - 3; e <= edge_number + 3; e++) busy |= busy_at[e % HISTORY];
+    if (((value ^ expected) & ~(busy ? 32'h00FF_0F17 : 32'h00FF_0010)) != 0) return 1'b0;
+    if (value[4] != expected[4] && value[4] != previous[4]) return 1'b0;
+    if (!busy && value[23:16] != expected[23:16] && value[23:16] != previous[23:16]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic status_read(input bit immediate, output logic [31:0] value, output bit error);
+    int outcome;
+    longint start;
+    longint done;
+    longint first;
+    longint last;
+    string held;
+    apb_access_timed(1'b0, REG_STATUS, 32'h0, immediate, value, error, outcome, start, done);
+    if (outcome == OUTCOME_ABORTED) fail("bench: a STATUS read was aborted");
+    if (error) begin
+      if (value != 0) fail($sformatf("STATUS read with PSLVERR returned %h", value));
+      return;
+    end
+    first = core_edge_at[start % HISTORY] + 2;
+    last = core_edge_at[(done - 3) % HISTORY];
+    if (pclk_edge - start >= HISTORY || core_edge - first >= HISTORY - 8 || last < first)
+      fail($sformatf("bench: no window of clk_core edges for the STATUS read from pclk edge %0d to %0d", start, done));
+    for (longint e = first; e <= last; e++) begin
+      if (status_fits(value, e)) begin
+        status_reads++;
+        if (!value[5]) status_low_reads++;
+        return;
+      end
+    end
+    held = "";
+    for (longint e = first; e <= last; e++) held = {held, $sformatf(" %h", status_at[e % HISTORY])};
+    fail($sformatf("STATUS reads %h, the model holds%s at clk_core edges %0d to %0d", value, held, first, last));
+  endtask
+
+  // software's move of the ring: disable, poll STATUS[5] until it reads 1, move, enable
+  task automatic disable_and_poll(output int low_polls);
+    logic [31:0] value;
+    bit error;
+    apb_write(REG_CTRL, 32'h0);
+    low_polls = 0;
+    forever begin
+      status_read(1'b0, value, error);
+      if (error) fail("STATUS read completed with PSLVERR out of reset");
+      if (value[5]) break;
+      low_polls++;
+      if (low_polls > 400) fail("STATUS[5] stayed 0 after the drain was disabled");
+    end
+    if (drain_issued != drain_answered || axi_awvalid || bursts.size() != 0)
+      fail("STATUS[5] read 1 while a burst awaited its response");
+  endtask
+
+  task automatic move_and_enable(input logic [39:0] base, input int size_log2, input int unsigned consumed,
+                                 output int unsigned first);
+    configure_ring(base, size_log2);
+    apb_write(REG_RING_CONSUMED, consumed);
+    first = issue_seq;
+    landed.delete();
+    apb_write(REG_CTRL, 32'h2);
+  endtask
+
+  // every record issued since the move landed in the new ring
+  task automatic check_landed(input int unsigned first, input logic [39:0] base, input int size_log2);
+    longint address;
+    for (int unsigned s = first; s != free_seq; s++) begin
+      address = longint'(base + 40'(16 * (s % (32'd1 << size_log2))));
+      if (!landed.exists(longint'(s))) fail($sformatf("record %0d was not written after the ring moved", s));
+      else if (landed[longint'(s)] != address)
+        fail($sformatf("record %0d landed at %h after the ring moved to %h, expected %h", s, landed[longint'(s)], base,
+                       address));
+    end
+  endtask
+
+  task automatic fill_log(input int target);
+    int tries;
+    tries = 0;
+    while (log_seq - free_seq < target) begin
+      split_random(10);
+      tries++;
+      if (tries > 300) fail("bench: splits did not fill the log");
+    end
+  endtask
+
+  // STATUS read again and again until the log has drained and every burst has its response
+  bit splitting = 1'b0;
+  bit holding = 1'b0;
+  bit holder_running = 1'b0;
+
+  task automatic read_until_drained();
+    logic [31:0] value;
+    bit error;
+    int reads;
+    reads = 0;
+    while (splitting || free_seq != log_seq || drain_issued != drain_answered || axi_awvalid) begin
+      status_read(1'b0, value, error);
+      if (error) fail("STATUS read completed with PSLVERR out of reset");
+      reads++;
+      if (reads > 3000) fail("bench: the log did not drain under STATUS reads");
+    end
+  endtask
+
+  // STATUS read in traffic until some records have drained or few are left, and then with the responses held until
+  // a burst awaits a response that is not yet on the port; they are let go a while later
+  task automatic read_in_traffic(input int records);
+    logic [31:0] value;
+    bit error;
+    int unsigned start;
+    int reads;
+    start = free_seq;
+    reads = 0;
+    while (free_seq - start < records && log_seq - issue_seq >= 24) begin
+      status_read(1'b0, value, error);
+      if (error) fail("STATUS read completed with PSLVERR out of reset");
+      reads++;
+      if (reads > 3000) fail("bench: the drain stopped under STATUS reads");
+    end
+    holding = 1'b0;
+    while (holder_running) @(negedge clk_core);
+    b_pct = 0;
+    while (drain_issued - drain_answered <= (axi_bvalid ? 1 : 0)) begin
+      status_read(1'b0, value, error);
+      reads++;
+      if (reads > 3000) fail("bench: no burst was issued under STATUS reads");
+    end
+    fork
+      begin
+        cycles(100 + pick(200));
+        b_pct = 100;
+      end
+    join_none
+  endtask
+
+  // responses held back for a while and then released together, so they come back to back
+  task automatic hold_responses();
+    holder_running = 1'b1;
+    while (holding) begin
+      b_pct = 0;
+      cycles(30 + pick(60));
+      b_pct = 100;
+      cycles(10 + pick(10));
+    end
+    holder_running = 1'b0;
+  endtask
+
+  // A read started on a falling pclk edge has its setup edge half a pclk period later. The edge is taken only where
+  // it lies at least 50 ps from every clk_core edge, so that the first clk_core edge after it is known without doubt.
+  task automatic setup_far_from_core(output longint edge_number);
+    real now;
+    real gap;
+    real phase;
+    forever begin
+      @(negedge pclk);
+      now = $realtime;
+      gap = now + pclk_ns / 2.0 - core_rise_time;
+      phase = gap - core_period_seen * $floor(gap / core_period_seen);
+      if (phase > 0.05 && phase < core_period_seen - 0.05) begin
+        edge_number = core_edge + longint'($floor(gap / core_period_seen)) + 1;
+        return;
+      end
+    end
+  endtask
+
+  task automatic wait_mid_burst();
+    int waited;
+    waited = 0;
+    while (bursts.size() == 0 || bursts[bursts.size() - 1].complete) begin
+      @(negedge clk_core);
+      waited++;
+      if (waited > 5000) fail("bench: no burst in flight");
+    end
+    cycles(pick(4));
+  endtask
+
+  task automatic test_drain_idle();
+    logic [31:0] value;
+    bit error;
+    int low_polls;
+    int polled;
+    int step;
+    int unsigned first;
+    int size_log2;
+    logic [39:0] base;
+    longint setup_edge;
+    bit results [$];
+
+    // disabled and idle after bring-up
+    bring_up(3, 23'h00_0A00, 1'b0, 8);
+    status_read(1'b0, value, error);
+    if (!value[5]) fail("STATUS[5] reads 0 with the drain disabled and idle");
+    req_enable = 1'b1;
+    req_pct = 30;
+
+    // one ring for each mix: random stalls with held responses against a small ring, responses released back to
+    // back, long address stalls, and long data stalls with splits running; each ring is left by the software's
+    // sequence with bursts in flight
+    polled = 0;
+    for (int segment = 0; segment < 5; segment++) begin
+      disable_and_poll(low_polls);
+      if (low_polls > 0) polled++;
+      holding = 1'b0;
+      while (holder_running) @(negedge clk_core);
+      b_pct = 100;
+      stop_consuming();
+      while (splitting) @(negedge clk_core);
+      if (segment > 0) check_landed(first, base, size_log2);
+      if (segment == 4) break;
+      fill_log((segment == 1) ? 90 : (segment == 3) ? 20 : 40);
+      size_log2 = (segment == 0) ? 3 : (segment == 2) ? 4 : 12;
+      base = 40'h00_9000_0000 + (40'(segment) << 24) + (40'(pick(4096)) << 12);
+      case (segment)
+        0: begin aw_pct = 40; w_pct = 50; b_pct = 20; b_delay = 150; end
+        1: begin aw_pct = 100; w_pct = 100; b_pct = 100; b_delay = 0; end
+        2: begin aw_pct = 4; w_pct = 100; b_pct = 70; b_delay = 6; end
+        default: begin aw_pct = 80; w_pct = 25; b_pct = 100; b_delay = 80; end
+      endcase
+      move_and_enable(base, size_log2, issue_seq, first);
+      if (size_log2 < 12) keep_consuming();
+      if (segment == 1) begin
+        holding = 1'b1;
+        fork hold_responses(); join_none
+      end
+      if (segment == 3) begin
+        splitting = 1'b1;
+        fork
+          begin
+            for (int n = 0; n < 12; n++) split_random(10);
+            splitting = 1'b0;
+          end
+        join_none
+      end
+      read_in_traffic(16);
+    end
+    if (polled < 3) fail($sformatf("bench: only %0d polls found a burst awaiting its response", polled));
+
+    // an error response against a read at every offset, in a ring of four records that holds one burst up to its
+    // end; drain idle and drain error rise at the edge that takes the failed response, the stopped bit then follows
+    fill_log(8);
+    aw_pct = 100;
+    w_pct = 100;
+    b_pct = 0;
+    step = -1;
+    fail_ordinal.push_back(burst_ordinal + 1);
+    fail_response.push_back(2'b10);
+    move_and_enable(40'h00_A000_0000 + (40'(pick(4096)) << 12), 2, issue_seq & ~32'h3, first);
+    for (int k = 0; k < 16; k++) begin
+      while (bursts.size() != 1 || !bursts[0].complete || axi_awvalid) @(negedge clk_core);
+      bursts[0].response_edge = NEVER;
+      b_pct = 100;
+      setup_far_from_core(setup_edge);
+      bursts[0].response_edge = setup_edge + k - 3;
+      status_read(1'b1, value, error);
+      if (value[5] != value[3])
+        fail($sformatf("STATUS reads drain idle %0d and drain error %0d as the failed response is taken", value[5],
+                       value[3]));
+      results.push_back(value[5]);
+      if (k > 0 && value[5] && !results[k - 1])
+        fail($sformatf("STATUS[5] read 1 with the response %0d edges after the read and 0 with it one edge earlier", k));
+      if (k > 0 && !value[5] && results[k - 1]) step = k;
+      while (!drain_stopped || bursts.size() != 0) @(negedge clk_core);
+      b_pct = 0;
+      status_read(1'b0, value, error);
+      if (!value[5] || !value[4]) fail($sformatf("STATUS reads %h in the stopped state", value));
+      if (k < 15) begin
+        fail_ordinal.push_back(burst_ordinal + 1);
+        fail_response.push_back((k % 3 == 0) ? 2'b11 : (k % 3 == 1) ? 2'b01 : 2'b10);
+      end
+      apb_write(REG_CTRL, 32'h6);
+    end
+    if (step < 0) fail("bench: no failed response met the read's sample edge");
+    b_pct = 100;
+    keep_consuming();
+    read_until_drained();
+    stop_consuming();
+
+    // an error response with three more bursts awaiting theirs: drain error rises and drain idle stays 0
+    disable_and_poll(low_polls);
+    fill_log(24);
+    b_pct = 0;
+    fail_ordinal.push_back(burst_ordinal + 1);
+    fail_response.push_back(2'b11);
+    move_and_enable(40'h00_A800_0000 + (40'(pick(4096)) << 12), 12, issue_seq, first);
+    while (bursts.size() != 4 || !bursts[3].complete) @(negedge clk_core);
+    for (int i = 1; i < 4; i++) bursts[i].response_edge = NEVER;
+    bursts[0].response_edge = core_edge;
+    b_pct = 100;
+    for (int n = 0; n < 4; n++) begin
+      status_read(1'b0, value, error);
+      if (value[5] || value[4]) fail($sformatf("STATUS reads %h with bursts awaiting their responses after an error", value));
+    end
+    if (!value[3]) fail("bench: the failed response was not taken");
+    foreach (bursts[i]) bursts[i].response_edge = core_edge;
+    while (!drain_stopped || bursts.size() != 0) @(negedge clk_core);
+    apb_write(REG_CTRL, 32'h6);
+    read_until_drained();
+
+    // APB reset alone in mid-burst, with a read started in the reset or in the first pclk cycle after it
+    disable_and_poll(low_polls);
+    fill_log(90);
+    aw_pct = 30;
+    w_pct = 10;
+    b_delay = 100;
+    base = 40'h00_B000_0000 + (40'(pick(4096)) << 12);
+    move_and_enable(base, 12, issue_seq, first);
+    for (int k = 0; k < 4; k++) begin
+      wait_mid_burst();
+      apb_abort_on_reset = 1'b0;
+      fork
+        begin
+          presetn = 1'b0;
+          #(50.0 + pick(20));
+          @(negedge pclk);
+          #(0.1);
+          presetn = 1'b1;
+          if (k[0]) status_read(1'b1, value, error);
+        end
+        begin
+          if (!k[0]) begin
+            pclk_cycles(1 + pick(3));
+            status_read(1'b0, value, error);
+          end
+        end
+      join
+      apb_abort_on_reset = 1'b1;
+      if (error) fail("STATUS read around an APB reset completed with PSLVERR");
+    end
+    read_until_drained();
+    check_landed(first, base, 12);
+
+    // core reset alone in mid-burst, with reads from the first pclk cycle after it
+    for (int k = 0; k < 2; k++) begin
+      if (k == 1) reinitialize(3);
+      disable_and_poll(low_polls);
+      fill_log(24);
+      apb_write(REG_CTRL, 32'h2);
+      wait_mid_burst();
+      b_pct = 0;
+      axi_bvalid = 1'b0;
+      rst_core_n = 1'b0;
+      #(50.0 + pick(20));
+      @(negedge pclk);
+      #(0.1);
+      rst_core_n = 1'b1;
+      for (int n = 0; n < 12; n++) begin
+        status_read(n == 0, value, error);
+        if (!error) break;
+      end
+      if (error) fail("STATUS reads completed with PSLVERR long after the core reset");
+      if (value != 32'h0000_0020) fail($sformatf("STATUS reads %h after a core reset, expected 00000020", value));
+      b_pct = 100;
+    end
+    reinitialize(4);
+    disable_and_poll(low_polls);
+    fill_log(24);
+    apb_write(REG_CTRL, 32'h2);
+    read_until_drained();
+    disable_and_poll(low_polls);
+    stop_requests();
+    check_ring();
+    check_registers();
+
+    if (status_reads < 100 || status_low_reads < 30 || status_reads - status_low_reads < 30 || back_to_back < 4)
+      fail($sformatf("bench: %0d STATUS reads in traffic, %0d with bit 5 low, %0d back-to-back responses", status_reads,
+                     status_low_reads, back_to_back));
+    $display("drain_idle: %0d STATUS reads in traffic, %0d with bit 5 low, %0d back-to-back responses; the failed response met the read's sample edge at step %0d",
+             status_reads, status_low_reads, back_to_back, step);
+  endtask
+
   // the register map
   task automatic test_apb();
     logic [31:0] value;
@@ -3056,6 +3516,7 @@
       record_certain[r] = 0;
     end
     dram.delete();
+    landed.delete();
     burst_ordinal = 0;
     fail_ordinal.delete();
     fail_response.delete();
@@ -3154,6 +3615,7 @@
       "ecc_error": test_ecc_error();
       "ecc_error_engine": test_ecc_error_engine();
       "ecc_error_reset": test_ecc_error_reset();
+      "drain_idle": test_drain_idle();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
