module hde_drain
  import hde_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // control and status
  input  logic                         drain_enable,
  input  logic                         drain_restart,
  input  logic [AXI_ADDR_BITS-1:12]    ring_base,
  input  logic [4:0]                   ring_size_log2,
  input  logic [SEQ_BITS-1:0]          ring_consumed,
  input  logic [3:0]                   axi_cache,
  input  logic [2:0]                   axi_prot,
  output logic                         drain_error,
  output logic                         drain_stopped,
  output logic [SEQ_BITS-1:0]          drain_seq,
  output logic [SEQ_BITS-1:0]          drain_error_seq,

  // log
  input  logic [7:0]                   log_seq_low,
  output logic                         log_read_request,
  output logic [ROW_BITS-1:0]          log_read_row,
  input  logic                         log_read_grant,
  input  logic [WORD_BITS-1:0]         log_read_data,
  output logic [2:0]                   log_free_count,

  // AXI4 write
  output logic                         axi_awvalid,
  input  logic                         axi_awready,
  output logic [AXI_ADDR_BITS-1:0]     axi_awaddr,
  output logic [7:0]                   axi_awlen,
  output logic [3:0]                   axi_awcache,
  output logic [2:0]                   axi_awprot,
  output logic                         axi_wvalid,
  input  logic                         axi_wready,
  output logic [AXI_DATA_BITS-1:0]     axi_wdata,
  output logic                         axi_wlast,
  input  logic                         axi_bvalid,
  output logic                         axi_bready,
  input  logic [1:0]                   axi_bresp
);

  localparam int SLOT_BITS = $clog2(LOG_RECORDS);
  localparam int BEAT_BITS = $clog2(MAX_BURST_BEATS);
  localparam int BURST_BITS = $clog2(MAX_OUTSTANDING);
  localparam int RECORD_BYTE_BITS = $clog2(RECORD_BITS / 8);
  localparam int PAGE_BITS = 12;
  localparam int PAGE_RECORD_BITS = PAGE_BITS - RECORD_BYTE_BITS;
  localparam int RING_SIZE_MAX = 20;
  localparam int UNREAD_BITS = $clog2(MAX_OUTSTANDING * MAX_BURST_BEATS + 1);

  // issue side
  logic [SEQ_BITS-1:0]                  issue_seq;
  logic [SEQ_BITS-1:0]                  ring_used;
  logic                                 ring_used_stale;
  logic                                 issue;
  logic                                 issue_pending;
  logic                                 restart_take;
  logic [BURST_BITS:0]                  outstanding;
  logic [RING_SIZE_MAX-1:0]             ring_mask;
  logic [7:0]                           available;
  logic                                 ring_over;
  logic                                 ring_near_full;
  logic                                 page_end_near;
  logic [MAX_BURST_BEATS:1]             available_ge;
  logic [MAX_BURST_BEATS:1]             room_ge;
  logic [MAX_BURST_BEATS:1]             boundary_ge;
  logic [MAX_BURST_BEATS:1]             beats_ge;
  logic [BEAT_BITS-1:0]                 burst_last_beat;
  logic [AXI_ADDR_BITS-1:PAGE_BITS]     ring_page;
  logic [PAGE_RECORD_BITS-1:0]          ring_offset;
  logic [AXI_ADDR_BITS-1:RECORD_BYTE_BITS] aw_address;
  logic [BEAT_BITS-1:0]                 aw_last_beat;
  logic                                 aw_clk;

  // burst lengths, in issue order
  logic [BEAT_BITS-1:0]                 burst_last_beats [MAX_OUTSTANDING];
  logic [BURST_BITS-1:0]                issue_ptr;
  logic [BURST_BITS-1:0]                data_ptr;
  logic [BURST_BITS-1:0]                response_ptr;

  // data side
  logic                                 read_high;
  logic                                 read_done;
  logic                                 low_returning;
  logic                                 high_returning;
  logic [SLOT_BITS-1:0]                 read_slot;
  logic [UNREAD_BITS-1:0]               beats_unread;
  logic [BEAT_BITS-1:0]                 beat_index;
  logic                                 beat_last;
  logic [WORD_BITS-1:0]                 wdata_low;
  logic [WORD_BITS-1:0]                 wdata_high;
  logic                                 wdata_low_clk;
  logic                                 wdata_high_clk;

  // response side
  logic                                 response;
  logic [1:0]                           response_status;
  logic                                 error_offered;
  logic                                 response_free;
  logic                                 response_fail;
  logic [BEAT_BITS-1:0]                 response_last_beat;

  // ring geometry; the ring holds at least one full burst
  always_comb begin
    for (int bit_index = 0; bit_index < RING_SIZE_MAX; bit_index++) begin
      if (bit_index < BEAT_BITS) begin
        ring_mask[bit_index] = 1'b1;
      end else begin
        ring_mask[bit_index] = ring_size_log2 > 5'(bit_index);
      end
    end
  end

  // burst length: the least of the four limits, as thermometer codes
  always_comb begin
    available = log_seq_low - issue_seq[7:0];
    ring_over = (|ring_used[SEQ_BITS-1:RING_SIZE_MAX]) || (|(ring_used[RING_SIZE_MAX-1:0] & ~ring_mask));
    ring_near_full = &(ring_used[RING_SIZE_MAX-1:BEAT_BITS] | ~ring_mask[RING_SIZE_MAX-1:BEAT_BITS]);
    page_end_near = &(issue_seq[PAGE_RECORD_BITS-1:BEAT_BITS] | ~ring_mask[PAGE_RECORD_BITS-1:BEAT_BITS]);
    for (int beats = 1; beats <= MAX_BURST_BEATS; beats++) begin
      available_ge[beats] = available >= 8'(beats);
      room_ge[beats] = !ring_over && (!ring_near_full || ring_used[BEAT_BITS-1:0] <= BEAT_BITS'(MAX_BURST_BEATS - beats));
      boundary_ge[beats] = !page_end_near || issue_seq[BEAT_BITS-1:0] <= BEAT_BITS'(MAX_BURST_BEATS - beats);
    end
    beats_ge = available_ge & room_ge & boundary_ge;
    burst_last_beat = '0;
    for (int beats = 2; beats <= MAX_BURST_BEATS; beats++) begin
      if (beats_ge[beats]) begin
        burst_last_beat = BEAT_BITS'(beats - 1);
      end
    end
  end

  // burst address
  assign ring_offset = issue_seq[PAGE_RECORD_BITS-1:0] & ring_mask[PAGE_RECORD_BITS-1:0];
  assign ring_page = ring_base + (AXI_ADDR_BITS-PAGE_BITS)'(issue_seq[RING_SIZE_MAX-1:PAGE_RECORD_BITS] & ring_mask[RING_SIZE_MAX-1:PAGE_RECORD_BITS]);

  // the next burst is computed every cycle, since issue waits for awvalid low. An error
  // response stops the issue while it is on the port and again when it is registered, so no
  // burst follows it; this port term into awvalid is the only unregistered use of the B channel
  assign error_offered = axi_bvalid && axi_bresp != 2'b00;
  assign issue = drain_enable && !drain_error && !error_offered && !response_fail && !axi_awvalid && !ring_used_stale && outstanding != (BURST_BITS+1)'(MAX_OUTSTANDING) && beats_ge[1];
  assign restart_take = drain_restart && drain_stopped;

  // address channel
  hde_clock_gate u_aw_gate (
    .clk         (clk),
    .enable      (!axi_awvalid),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_address <= {ring_page, ring_offset};
    aw_last_beat <= burst_last_beat;
    axi_awcache <= axi_cache;
    axi_awprot <= axi_prot;
  end

  assign axi_awaddr = {aw_address, {RECORD_BYTE_BITS{1'b0}}};
  assign axi_awlen = 8'(aw_last_beat);

  // issue_seq advances one cycle after the issue, and ring_used one cycle after that
  always_ff @(posedge clk) begin
    ring_used <= issue_seq - ring_consumed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      issue_pending <= 1'b0;
      ring_used_stale <= 1'b1;
      issue_seq <= '0;
      issue_ptr <= '0;
      outstanding <= '0;
    end else begin
      axi_awvalid <= issue || (axi_awvalid && !axi_awready);
      issue_pending <= issue;
      ring_used_stale <= issue_pending || restart_take;
      if (restart_take) begin
        issue_seq <= drain_error_seq;
      end else if (issue_pending) begin
        issue_seq <= issue_seq + SEQ_BITS'(aw_last_beat) + 1'b1;
      end
      issue_ptr <= issue_ptr + BURST_BITS'(issue_pending);
      outstanding <= outstanding + (BURST_BITS+1)'(issue) - (BURST_BITS+1)'(response);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_pending) begin
      burst_last_beats[issue_ptr] <= aw_last_beat;
    end
  end

  // record reads: the low word only when the beat register is sure to be free
  assign log_read_request = read_high || (beats_unread != '0 && !axi_wvalid && !high_returning);
  assign log_read_row = {read_slot, read_high};
  assign read_done = log_read_grant && read_high;
  assign beat_last = beat_index == burst_last_beats[data_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_high <= 1'b0;
      low_returning <= 1'b0;
      high_returning <= 1'b0;
      read_slot <= '0;
      beats_unread <= '0;
      beat_index <= '0;
      data_ptr <= '0;
      axi_wvalid <= 1'b0;
    end else begin
      read_high <= read_high ^ log_read_grant;
      low_returning <= log_read_grant && !read_high;
      high_returning <= read_done;
      if (restart_take) begin
        read_slot <= drain_error_seq[SLOT_BITS-1:0];
      end else begin
        read_slot <= read_slot + SLOT_BITS'(read_done);
      end
      if (issue_pending) begin
        beats_unread <= beats_unread + UNREAD_BITS'(aw_last_beat) + 1'b1 - UNREAD_BITS'(read_done);
      end else begin
        beats_unread <= beats_unread - UNREAD_BITS'(read_done);
      end
      if (high_returning) begin
        beat_index <= beat_last ? '0 : beat_index + 1'b1;
        data_ptr <= data_ptr + BURST_BITS'(beat_last);
      end
      axi_wvalid <= high_returning || (axi_wvalid && !axi_wready);
    end
  end

  // beat register, one half per read
  hde_clock_gate u_wdata_low_gate (
    .clk         (clk),
    .enable      (low_returning),
    .test_enable (scan_en),
    .gated_clk   (wdata_low_clk)
  );

  hde_clock_gate u_wdata_high_gate (
    .clk         (clk),
    .enable      (high_returning),
    .test_enable (scan_en),
    .gated_clk   (wdata_high_clk)
  );

  always_ff @(posedge wdata_low_clk) begin
    wdata_low <= log_read_data;
  end

  always_ff @(posedge wdata_high_clk) begin
    wdata_high <= log_read_data;
    axi_wlast <= beat_last;
  end

  assign axi_wdata = {wdata_high, wdata_low};

  // responses in order, acted on a cycle after the port; only OKAY frees, and only before the first error
  assign response_last_beat = burst_last_beats[response_ptr];
  assign response_free = response && !drain_error && response_status == 2'b00;
  assign response_fail = response && !drain_error && response_status != 2'b00;

  always_ff @(posedge clk) begin
    response_status <= axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response <= 1'b0;
      response_ptr <= '0;
      log_free_count <= '0;
      drain_seq <= '0;
      drain_error_seq <= '0;
      drain_error <= 1'b0;
      drain_stopped <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      response <= axi_bvalid && axi_bready;
      response_ptr <= response_ptr + BURST_BITS'(response);
      log_free_count <= response_free ? 3'(response_last_beat) + 1'b1 : 3'd0;
      if (response_free) begin
        drain_seq <= drain_seq + SEQ_BITS'(response_last_beat) + 1'b1;
      end
      if (response_fail) begin
        drain_error_seq <= drain_seq;
      end
      if (restart_take) begin
        drain_error <= 1'b0;
        drain_stopped <= 1'b0;
      end else begin
        if (response_fail) begin
          drain_error <= 1'b1;
        end
        if (drain_error && outstanding == '0) begin
          drain_stopped <= 1'b1;
        end
      end
    end
  end

  // invariants
  // checks start once the synchronized reset has acted, since a random start state is undefined
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) outstanding <= (BURST_BITS+1)'(MAX_OUTSTANDING));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !axi_bvalid || outstanding != '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !axi_awvalid || {1'b0, axi_awaddr[PAGE_BITS-1:RECORD_BYTE_BITS]} + (PAGE_RECORD_BITS+1)'(axi_awlen) < (PAGE_RECORD_BITS+1)'(1 << PAGE_RECORD_BITS));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !high_returning || !axi_wvalid);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !restart_take || (outstanding == '0 && beats_unread == '0));

endmodule
