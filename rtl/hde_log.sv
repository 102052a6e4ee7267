module hde_log
  import hde_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // records from the split engine
  input  logic                     record_valid,
  output logic                     record_ready,
  input  logic [1:0]               record_kind,
  input  logic [GDEPTH_BITS-1:0]   record_global_depth,
  input  logic [INDEX_BITS-1:0]    record_prefix,
  input  logic [LDEPTH_BITS-1:0]   record_local_depth,
  input  logic [PTR_BITS-1:0]      record_old_ptr,
  input  logic [PTR_BITS-1:0]      record_new_ptr,
  output logic [7:0]               log_count,
  output logic [SEQ_BITS-1:0]      log_seq,

  // drain reads, data on read_data in the cycle after the grant
  input  logic                     read_request,
  input  logic [ROW_BITS-1:0]      read_row,
  output logic                     read_grant,
  output logic [WORD_BITS-1:0]     read_data,
  input  logic [2:0]               free_count
);

  localparam int SLOT_BITS = $clog2(LOG_RECORDS);
  localparam int OLD_PTR_LOW_BITS = WORD_BITS - SEQ_BITS - 2 - GDEPTH_BITS - INDEX_BITS - LDEPTH_BITS;
  localparam int OLD_PTR_HIGH_BITS = PTR_BITS - OLD_PTR_LOW_BITS;
  localparam int HIGH_PAD_BITS = WORD_BITS - OLD_PTR_HIGH_BITS - PTR_BITS;

  logic                         accept;
  logic                         high_pending;
  logic                         sram_write;
  logic                         sram_enable;
  logic [ROW_BITS-1:0]          sram_address;
  logic [WORD_BITS-1:0]         sram_write_data;
  logic [WORD_BITS-1:0]         low_word;
  logic [WORD_BITS-1:0]         high_word;
  logic [OLD_PTR_HIGH_BITS-1:0] held_old_ptr;
  logic [PTR_BITS-1:0]          held_new_ptr;
  logic                         high_clk;

  // writer: low word in the accept cycle, high word in the next
  assign record_ready = !high_pending;
  assign accept = record_valid && record_ready;
  assign sram_write = accept || high_pending;

  assign low_word = {
    record_old_ptr[OLD_PTR_LOW_BITS-1:0],
    record_local_depth,
    record_prefix,
    record_global_depth,
    record_kind,
    log_seq
  };
  assign high_word = {
    {HIGH_PAD_BITS{1'b0}},
    held_new_ptr,
    held_old_ptr
  };

  hde_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    held_old_ptr <= record_old_ptr[PTR_BITS-1:OLD_PTR_LOW_BITS];
    held_new_ptr <= record_new_ptr;
  end

  // sequence and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_pending <= 1'b0;
      log_seq <= '0;
      log_count <= '0;
    end else begin
      high_pending <= accept;
      log_seq <= log_seq + SEQ_BITS'(high_pending);
      log_count <= log_count + 8'(accept) - 8'(free_count);
    end
  end

  // single port, writer first
  assign read_grant = read_request && !sram_write;
  assign sram_enable = sram_write || read_request;
  assign sram_write_data = high_pending ? high_word : low_word;

  always_comb begin
    if (sram_write) begin
      sram_address = {log_seq[SLOT_BITS-1:0], high_pending};
    end else begin
      sram_address = read_row;
    end
  end

  hde_sram u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

  // the split engine keeps room for its records
  // checks start once the synchronized reset has acted, since a random start state is undefined
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !accept || log_count < 8'(LOG_RECORDS));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) 8'(free_count) <= log_count);

endmodule
