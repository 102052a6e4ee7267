`timescale 1ns / 1ps

// the grade's drain after an error response: a burst may start only from an issue in the cycle of the error
// handshake, and none later until a restart
module hde_937_error_window_tb;
  import hde_pkg::*;

  localparam int TRIAL_CYCLES = 400;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic [SEQ_BITS-1:0]       ring_consumed;
  logic                      drain_error;
  logic                      drain_stopped;
  logic [SEQ_BITS-1:0]       drain_seq;
  logic [SEQ_BITS-1:0]       drain_error_seq;
  logic [7:0]                log_seq_low;
  logic                      log_read_request;
  logic [ROW_BITS-1:0]       log_read_row;
  logic                      log_read_grant;
  logic [WORD_BITS-1:0]      log_read_data = '0;
  logic [2:0]                log_free_count;
  logic                      axi_awvalid;
  logic [AXI_ADDR_BITS-1:0]  axi_awaddr;
  logic [7:0]                axi_awlen;
  logic [3:0]                axi_awcache;
  logic [2:0]                axi_awprot;
  logic                      axi_wvalid;
  logic [AXI_DATA_BITS-1:0]  axi_wdata;
  logic                      axi_wlast;
  logic                      axi_bvalid = 1'b0;
  logic                      axi_bready;
  logic [1:0]                axi_bresp = 2'b00;
  logic                      grant_open = 1'b1;
  logic                      awready = 1'b1;
  logic                      wready = 1'b1;
  logic                      enable = 1'b1;
  logic                      restart = 1'b0;
`ifdef DRAIN_IDLE
  logic                      drain_idle;
  string                     trial_name = "";
`endif

  always #0.5 clk = !clk;

  hde_drain dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .drain_enable     (enable),
    .drain_restart    (restart),
    .ring_base        (28'h0080000),
    .ring_size_log2   (5'd12),
    .ring_consumed    (ring_consumed),
    .axi_cache        (4'h3),
    .axi_prot         (3'h0),
    .drain_error      (drain_error),
    .drain_stopped    (drain_stopped),
    .drain_seq        (drain_seq),
    .drain_error_seq  (drain_error_seq),
`ifdef DRAIN_IDLE
    .drain_idle       (drain_idle),
`endif
    .log_seq_low      (log_seq_low),
    .log_read_request (log_read_request),
    .log_read_row     (log_read_row),
    .log_read_grant   (log_read_grant),
    .log_read_data    (log_read_data),
    .log_free_count   (log_free_count),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (wready),
    .axi_wdata        (axi_wdata),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp)
  );

  // log filled at a random rate up to 100 records ahead of the drain, software consuming at once
  logic [SEQ_BITS-1:0]       log_seq = '0;

  assign log_seq_low = log_seq[7:0];
  assign log_read_grant = log_read_request && grant_open;
  assign ring_consumed = drain_seq;

  always_ff @(posedge clk) begin
    log_read_data <= {$urandom, $urandom};
  end

  int failures = 0;
  int windows = 0;

  task automatic fail(input string text);
    $display("WINDOW FAIL %s", text);
    failures++;
  endtask

  // release < 0: the log fills at fill_percent a cycle; release >= 0: one record a burst until the error burst is
  // issued, then nothing until 1 to 4 records arrive release cycles after the error handshake
  task automatic trial(input int delay, input int error_burst, input int release_offset, input int fill_percent,
                       input int grant_percent, input int seed);
    string name = $sformatf("delay %0d, burst %0d, release %0d, fill %0d%%", delay, error_burst, release_offset,
                            fill_percent);
    int cycle = 0;
    int issued = 0;
    int issued_records = 0;
    int answered = 0;
    int written = 0;
    int error_cycle = -1;
    int error_first_seq = 0;
    int freed_records = 0;
    int following = 0;
    int due [$];
    int lengths [$];
    bit awvalid_before = 1'b0;
    bit answered_before = 1'b0;
    void'($urandom(seed));
`ifdef DRAIN_IDLE
    trial_name = name;
`endif

    // reset
    rst_n = 1'b0;
    axi_bvalid = 1'b0;
    log_seq = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (cycle < TRIAL_CYCLES) begin
      @(negedge clk);
      cycle++;
      grant_open = $urandom_range(99) < grant_percent;

      // responses: bvalid is set for this cycle, and a handshake ends it
      if (answered_before) begin
        axi_bvalid = 1'b0;
      end
      if (!axi_bvalid && due.size() != 0 && cycle >= due[0]) begin
        void'(due.pop_front());
        axi_bvalid = 1'b1;
        axi_bresp = answered + 1 == error_burst ? 2'b10 : 2'b00;
      end
      answered_before = axi_bvalid && axi_bready;
      if (answered_before) begin
        answered++;
        if (answered == error_burst) begin
          error_cycle = cycle;
          error_first_seq = freed_records;
          if (release_offset == 1) begin
            windows++;
          end
        end else if (answered < error_burst) begin
          freed_records += lengths[answered - 1];
        end
      end

      // log
      if (release_offset < 0) begin
        if ($urandom_range(99) < fill_percent && log_seq - drain_seq < 100) begin
          log_seq++;
        end
      end else if (issued < error_burst && int'(log_seq) == issued_records && !axi_awvalid) begin
        log_seq++;
      end else if (error_cycle >= 0 && cycle == error_cycle + release_offset) begin
        log_seq += 1 + $urandom_range(3);
      end

      // a burst starts in the cycle where awvalid rises
      if (axi_awvalid && !awvalid_before) begin
        issued++;
        issued_records += int'(axi_awlen) + 1;
        lengths.push_back(int'(axi_awlen) + 1);
        if (error_cycle >= 0 && cycle > error_cycle) begin
          following++;
          if (cycle > error_cycle + 1) begin
            fail($sformatf("a burst started %0d cycles after the error handshake (%s)", cycle - error_cycle, name));
          end
        end
      end
      awvalid_before = axi_awvalid;

      // write data, answered in order from the cycle after its last beat
      if (axi_wvalid && wready && axi_wlast) begin
        written++;
        due.push_back(cycle + 1 + delay);
      end

      if (error_cycle >= 0 && cycle == error_cycle + 2 && !drain_error) begin
        fail($sformatf("no drain error in the second cycle after the error handshake (%s)", name));
      end
    end

    // outcome
    if (error_cycle < 0) begin
      fail($sformatf("the error burst was never answered, %0d bursts issued (%s)", issued, name));
    end else begin
      if (release_offset == 0 && following != 1) begin
        fail($sformatf("%0d bursts followed an error handshake that met a ready record, one must (%s)", following,
                       name));
      end
      if (!drain_stopped) begin
        fail($sformatf("the drain did not stop after the error (%s)", name));
      end
      if (drain_error_seq != SEQ_BITS'(error_first_seq) || drain_seq != SEQ_BITS'(error_first_seq)) begin
        fail($sformatf("DRAIN_ERROR_SEQ %0d and DRAIN_SEQ %0d, both must be %0d (%s)", drain_error_seq, drain_seq,
                       error_first_seq, name));
      end
    end
    if (issued != answered || written != answered) begin
      fail($sformatf("%0d bursts issued, %0d written and %0d answered (%s)", issued, written, answered, name));
    end
  endtask

`ifdef DRAIN_IDLE
  // drain idle at every edge, from the ports: a burst counts from the edge at which axi_awvalid rises for it until the
  // edge after its B handshake, when the drain takes the response from the port register. Values seen at an edge were
  // set at the edge before, and a reset edge clears the count.
  int idle_outstanding = 0;
  bit idle_checked = 1'b0;
  bit idle_reset_edge = 1'b0;
  bit idle_awvalid = 1'b0;
  bit idle_answer [2] = '{1'b0, 1'b0};
  bit idle_answer_error = 1'b0;
  int idle_failures = 0;
  int held_edges = 0;
  int back_to_back_edges = 0;
  int after_error_issues = 0;
  int idle_rises = 0;
  bit idle_expected_before = 1'b1;

  always @(posedge clk) begin
    bit expected;
    bit rise;
    if (idle_reset_edge) begin
      idle_outstanding = 0;
      idle_answer = '{1'b0, 1'b0};
    end else begin
      rise = axi_awvalid && !idle_awvalid;
      if (rise && idle_answer[0] && idle_answer_error) after_error_issues++;
      idle_outstanding += int'(rise) - int'(idle_answer[1]);
      if (idle_outstanding == 1 && idle_answer[0]) held_edges++;
      if (idle_answer[0] && idle_answer[1]) back_to_back_edges++;
    end
    expected = idle_outstanding == 0;
    if (idle_checked) begin
      if (idle_outstanding < 0 || idle_outstanding > 4) begin
        fail($sformatf("drain_idle model holds %0d bursts (%s)", idle_outstanding, trial_name));
      end else if (drain_idle !== expected) begin
        idle_failures++;
        if (idle_failures <= 5) begin
          fail($sformatf("drain_idle %b, expected %b with %0d bursts outstanding (%s)", drain_idle, expected,
                         idle_outstanding, trial_name));
        end else begin
          failures++;
        end
      end
      if (expected && !idle_expected_before) idle_rises++;
    end
    idle_expected_before = expected;
    idle_answer[1] = idle_answer[0];
    idle_answer[0] = rst_n && axi_bvalid && axi_bready;
    idle_answer_error = axi_bresp != 2'b00;
    idle_awvalid = axi_awvalid;
    idle_reset_edge = !rst_n;
    if (!rst_n) idle_checked = 1'b1;
  end

  // stalls on the address and data channels, responses held or back to back, an error and a restart, the enable
  // cleared for a while and a reset in mid-burst
  task automatic idle_trial(input int aw_percent, input int w_percent, input int delay, input bit back_to_back,
                            input int error_burst, input int seed);
    int cycle = 0;
    int answered = 0;
    int stopped_cycles = 0;
    int disable_at;
    int reset_at;
    int due [$];
    bit answered_before = 1'b0;
    void'($urandom(seed));
    trial_name = $sformatf("idle trial: aw %0d%%, w %0d%%, delay %0d, back to back %0d, error burst %0d, seed %0d",
                           aw_percent, w_percent, delay, back_to_back, error_burst, seed);
    disable_at = 100 + $urandom_range(150);
    reset_at = (seed % 2 == 0) ? 350 + $urandom_range(100) : -1;

    rst_n = 1'b0;
    axi_bvalid = 1'b0;
    enable = 1'b1;
    restart = 1'b0;
    log_seq = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (cycle < TRIAL_CYCLES + 200) begin
      @(negedge clk);
      cycle++;
      grant_open = $urandom_range(99) < 80;
      awready = $urandom_range(99) < aw_percent;
      wready = $urandom_range(99) < w_percent;
      rst_n = !(cycle >= reset_at && cycle < reset_at + 2);
      enable = !(cycle >= disable_at && cycle < disable_at + 60);

      // a reset in mid-burst drops the bursts, and the NoC is reset with the core
      if (!rst_n) begin
        restart = 1'b0;
        axi_bvalid = 1'b0;
        due.delete();
        log_seq = '0;
        answered_before = 1'b0;
        continue;
      end

      // responses in order, each held for a random time after its last beat; back to back keeps bvalid high
      if (answered_before) begin
        axi_bvalid = 1'b0;
      end
      if ((!axi_bvalid || back_to_back) && due.size() != 0 && cycle >= due[0]) begin
        void'(due.pop_front());
        axi_bvalid = 1'b1;
        axi_bresp = answered + 1 == error_burst ? 2'(1 + $urandom_range(2)) : 2'b00;
      end
      answered_before = axi_bvalid && axi_bready;
      if (answered_before) begin
        answered++;
      end

      // the stopped state for a while, then a restart for one cycle
      restart = 1'b0;
      stopped_cycles = drain_stopped ? stopped_cycles + 1 : 0;
      if (stopped_cycles == 20) begin
        restart = 1'b1;
      end

      if ($urandom_range(99) < 30 && log_seq - drain_seq < 100) begin
        log_seq++;
      end
      if (axi_wvalid && wready && axi_wlast) begin
        due.push_back(cycle + 1 + $urandom_range(delay));
      end
    end
    awready = 1'b1;
    wready = 1'b1;
    enable = 1'b1;
  endtask
`endif

  initial begin
    int trials = 0;
    int fill_percents [3] = '{100, 25, 12};

    // a record ready in the cycle of the error handshake, one cycle later and two cycles later
    for (int delay = 0; delay <= 3; delay++) begin
      for (int error_burst = 1; error_burst <= 3; error_burst++) begin
        for (int release_offset = 0; release_offset <= 2; release_offset++) begin
          trial(delay, error_burst, release_offset, 0, trials % 2 ? 70 : 100, 1 + trials);
          trials++;
        end
      end
    end

    // records arriving at random
    for (int delay = 0; delay <= 8; delay++) begin
      for (int error_burst = 1; error_burst <= 6; error_burst++) begin
        foreach (fill_percents[fill]) begin
          trial(delay, error_burst, -1, fill_percents[fill], trials % 2 ? 70 : 100, 1 + trials);
          trials++;
        end
      end
    end

    $display("window: %0d trials, %0d with a record arriving in the cycle after the error handshake", trials, windows);
    if (windows == 0) begin
      fail("no trial had a record arriving in the cycle after the error handshake");
    end
`ifdef DRAIN_IDLE
    for (int n = 0; n < 48; n++) begin
      idle_trial((n % 4 == 0) ? 100 : 20 + 20 * (n % 4), (n % 3 == 0) ? 100 : 30, 8 * (n % 5), n % 2 == 1,
                 (n % 3 == 2) ? 0 : 1 + n % 5, 1000 + n);
    end
    $display("drain idle: %0d edges with the only outstanding response in the port register, %0d after back-to-back handshakes, %0d bursts issued at an error handshake, %0d rises",
             held_edges, back_to_back_edges, after_error_issues, idle_rises);
    if (held_edges == 0 || back_to_back_edges == 0 || after_error_issues == 0 || idle_rises == 0) begin
      fail("drain idle: a case was never reached");
    end
`endif
    if (failures == 0) begin
      $display("WINDOW PASS");
    end
    $finish;
  end

endmodule
