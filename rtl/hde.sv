module hde
  import hde_pkg::*;
(
  // clocks and resets
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     pclk,
  input  logic                     presetn,

  // request
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [KEY_BITS-1:0]      req_key,
  input  logic [OPCODE_BITS-1:0]   req_opcode,
  input  logic [TAG_BITS-1:0]      req_tag,

  // response
  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [TAG_BITS-1:0]      rsp_tag,
  output logic [OPCODE_BITS-1:0]   rsp_opcode,
  output logic [1:0]               rsp_status,
  output logic [PTR_BITS-1:0]      rsp_ptr,
  output logic [LDEPTH_BITS-1:0]   rsp_depth,
  output logic [HASH_BITS-1:0]     rsp_hash,

  // split command and acknowledge
  input  logic                     split_valid,
  output logic                     split_ready,
  input  logic [INDEX_BITS-1:0]    split_prefix,
  input  logic [LDEPTH_BITS-1:0]   split_depth,
  input  logic [PTR_BITS-1:0]      split_new_ptr,
  output logic                     split_ack_valid,
  input  logic                     split_ack_ready,
  output logic [1:0]               split_ack_status,

  // AXI4 write manager
  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [AXI_ADDR_BITS-1:0] axi_awaddr,
  output logic [7:0]               axi_awlen,
  output logic [3:0]               axi_awcache,
  output logic [2:0]               axi_awprot,
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  output logic [AXI_DATA_BITS-1:0] axi_wdata,
  output logic                     axi_wlast,
  input  logic                     axi_bvalid,
  output logic                     axi_bready,
  input  logic [1:0]               axi_bresp,

  // APB
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0] apb_paddr,
  input  logic [APB_DATA_BITS-1:0] apb_pwdata,
  output logic [APB_DATA_BITS-1:0] apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // scan, stitched after synthesis
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

  // synchronized resets
  logic                      core_reset_n;
  logic                      core_apb_reset_n;
  logic                      pclk_reset_n;
  logic                      pclk_core_reset_n;

  // front to E3
  logic                      front_valid;
  logic [HASH_BITS-1:0]      front_hash;
  logic [TAG_BITS-1:0]       front_tag;
  logic [OPCODE_BITS-1:0]    front_opcode;

  // slot
  logic                      reserved;
  logic                      slot_reissue;
  logic                      slot_read;
  logic [HASH_BITS-1:0]      slot_hash;
  logic [TAG_BITS-1:0]       slot_tag;
  logic [OPCODE_BITS-1:0]    slot_opcode;
  logic                      read_grant;
  logic                      reissue_grant;

  // hazard and pipeline
  logic                      access_valid;
  logic [INDEX_BITS-1:0]     access_index;
  logic                      divert_valid;
  logic [TAG_BITS-1:0]       divert_tag;
  logic [OPCODE_BITS-1:0]    divert_opcode;
  logic [HASH_BITS-1:0]      divert_hash;
  logic                      lookup_valid;
  logic                      lookup_mark;
  logic [TAG_BITS-1:0]       lookup_tag;
  logic [OPCODE_BITS-1:0]    lookup_opcode;
  logic [HASH_BITS-1:0]      lookup_hash;
  logic                      engine_valid;
  logic                      pipeline_marks;
  logic                      queue_marks;
  logic                      marks_remain;

  // replay
  logic                      replay_pending;
  logic                      replay_empty;
  logic [TAG_BITS-1:0]       replay_tag;
  logic [OPCODE_BITS-1:0]    replay_opcode;
  logic [HASH_BITS-1:0]      replay_hash;

  // directory
  logic [DATA_BITS-1:0]      read_data;
  logic [ENTRY_BITS-1:0]     read_entry;
  logic                      read_corrected;
  logic                      read_uncorrectable;
  logic                      response_taken;

  // split engine
  logic                      initialized;
  logic                      init_running;
  logic                      split_busy;
  logic [GDEPTH_BITS-1:0]    global_depth;
  logic                      read_request;
  logic [WORD_ADDR_BITS-1:0] read_address;
  logic                      write_pending;
  logic [BANKS-1:0]          write_bank;
  logic [ROW_BITS-1:0]       write_row;
  logic [WORD_BITS-1:0]      write_data;
  logic                      write_granted;
  logic [INDEX_BITS-1:0]     index_mask;
  logic                      window_open;
  logic [WORD_ADDR_BITS-1:0] window_value;
  logic [WORD_ADDR_BITS-1:0] window_mask;
  logic                      marking;
  logic                      mark_snapshot;
  logic [WORD_ADDR_BITS-1:0] prefix_value;
  logic [WORD_ADDR_BITS-1:0] prefix_mask;

  // log and drain
  logic                      record_valid;
  logic                      record_ready;
  logic [1:0]                record_kind;
  logic [GDEPTH_BITS-1:0]    record_global_depth;
  logic [INDEX_BITS-1:0]     record_prefix;
  logic [LDEPTH_BITS-1:0]    record_local_depth;
  logic [PTR_BITS-1:0]       record_old_ptr;
  logic [PTR_BITS-1:0]       record_new_ptr;
  logic [7:0]                log_count;
  logic [SEQ_BITS-1:0]       log_seq;
  logic                      log_read_request;
  logic [ROW_BITS-1:0]       log_read_row;
  logic                      log_read_grant;
  logic [WORD_BITS-1:0]      log_read_data;
  logic [2:0]                log_free_count;

  // registers and APB
  logic                      access_valid_apb;
  logic                      access_write;
  logic [APB_ADDR_BITS-1:0]  access_addr;
  logic [APB_DATA_BITS-1:0]  access_wdata;
  logic [APB_DATA_BITS-1:0]  access_rdata;
  logic                      access_error;
  logic [GDEPTH_BITS-1:0]    init_depth;
  logic [PTR_BITS-1:0]       init_base;
  logic                      start_pulse;
  logic                      drain_enable;
  logic                      drain_restart;
  logic [AXI_ADDR_BITS-1:12] ring_base;
  logic [4:0]                ring_size_log2;
  logic [SEQ_BITS-1:0]       ring_consumed;
  logic [3:0]                axi_cache;
  logic [2:0]                axi_prot;
  logic [WORD_BITS-1:0]      inject_mask;
  logic                      inject_armed;
  logic                      inject_taken;
  logic                      drain_error;
  logic                      drain_stopped;
  logic [SEQ_BITS-1:0]       drain_seq;
  logic [SEQ_BITS-1:0]       drain_error_seq;
  logic                      ecc_corrected;
  logic                      ecc_uncorrectable;

  // reset synchronizers
  hde_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_n_in  (rst_core_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  hde_reset_sync u_core_apb_reset_sync (
    .clk         (clk_core),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (core_apb_reset_n)
  );

  hde_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .test_mode   (test_mode),
    .reset_n_out (pclk_reset_n)
  );

  hde_reset_sync u_pclk_core_reset_sync (
    .clk         (pclk),
    .reset_n_in  (rst_core_n),
    .test_mode   (test_mode),
    .reset_n_out (pclk_core_reset_n)
  );

  // lookup front
  hde_front u_front (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_key     (req_key),
    .req_opcode  (req_opcode),
    .req_tag     (req_tag),
    .hold        (reserved),
    .hash_valid  (front_valid),
    .hash        (front_hash),
    .hash_tag    (front_tag),
    .hash_opcode (front_opcode)
  );

  hde_slot_control u_slot (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .initialized    (initialized),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .response_taken (response_taken),
    .divert_valid   (divert_valid),
    .write_pending  (write_pending),
    .write_granted  (write_granted),
    .read_request   (read_request),
    .read_address   (read_address),
    .read_grant     (read_grant),
    .replay_pending (replay_pending),
    .window_open    (window_open),
    .replay_tag     (replay_tag),
    .replay_opcode  (replay_opcode),
    .replay_hash    (replay_hash),
    .reissue_grant  (reissue_grant),
    .reserved       (reserved),
    .slot_reissue   (slot_reissue),
    .slot_read      (slot_read),
    .slot_hash      (slot_hash),
    .slot_tag       (slot_tag),
    .slot_opcode    (slot_opcode)
  );

  hde_hazard u_hazard (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .front_valid   (front_valid),
    .front_hash    (front_hash),
    .front_tag     (front_tag),
    .front_opcode  (front_opcode),
    .reserved      (reserved),
    .slot_reissue  (slot_reissue),
    .slot_read     (slot_read),
    .slot_hash     (slot_hash),
    .slot_tag      (slot_tag),
    .slot_opcode   (slot_opcode),
    .index_mask    (index_mask),
    .window_open   (window_open),
    .window_value  (window_value),
    .window_mask   (window_mask),
    .marking       (marking),
    .mark_snapshot (mark_snapshot),
    .prefix_value  (prefix_value),
    .prefix_mask   (prefix_mask),
    .access_valid  (access_valid),
    .access_index  (access_index),
    .divert_valid  (divert_valid),
    .divert_tag    (divert_tag),
    .divert_opcode (divert_opcode),
    .divert_hash   (divert_hash),
    .lookup_valid  (lookup_valid),
    .lookup_mark   (lookup_mark),
    .lookup_tag    (lookup_tag),
    .lookup_opcode (lookup_opcode),
    .lookup_hash   (lookup_hash),
    .engine_valid  (engine_valid),
    .marks_remain  (pipeline_marks)
  );

  hde_replay_queue u_replay (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .push        (divert_valid),
    .push_tag    (divert_tag),
    .push_opcode (divert_opcode),
    .push_hash   (divert_hash),
    .pop         (reissue_grant),
    .pending     (replay_pending),
    .head_tag    (replay_tag),
    .head_opcode (replay_opcode),
    .head_hash   (replay_hash)
  );

  // a lookup diverted at the last edge is still on its way into the queue
  assign replay_empty = !replay_pending && !divert_valid;
  assign marks_remain = pipeline_marks || queue_marks;

  hde_directory u_dir (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .read_valid         (access_valid),
    .read_index         (access_index),
    .write_bank         (write_bank),
    .write_row          (write_row),
    .write_data         (write_data),
    .write_granted      (write_granted),
    .read_data          (read_data),
    .read_entry         (read_entry),
    .read_corrected     (read_corrected),
    .read_uncorrectable (read_uncorrectable)
  );

  hde_response_queue u_response (
    .clk                (clk_core),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .push               (lookup_valid),
    .push_mark          (lookup_mark),
    .push_tag           (lookup_tag),
    .push_opcode        (lookup_opcode),
    .push_hash          (lookup_hash),
    .push_entry         (read_entry),
    .push_corrected     (read_corrected),
    .push_uncorrectable (read_uncorrectable),
    .mark_snapshot      (mark_snapshot),
    .prefix_value       (prefix_value),
    .prefix_mask        (prefix_mask),
    .marks_remain       (queue_marks),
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

  hde_split_engine u_engine (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .start_pulse         (start_pulse),
    .init_depth          (init_depth),
    .init_base           (init_base),
    .inject_mask         (inject_mask),
    .inject_armed        (inject_armed),
    .inject_taken        (inject_taken),
    .initialized         (initialized),
    .init_running        (init_running),
    .split_busy          (split_busy),
    .global_depth        (global_depth),
    .split_valid         (split_valid),
    .split_ready         (split_ready),
    .split_prefix        (split_prefix),
    .split_depth         (split_depth),
    .split_new_ptr       (split_new_ptr),
    .split_ack_valid     (split_ack_valid),
    .split_ack_ready     (split_ack_ready),
    .split_ack_status    (split_ack_status),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_kind         (record_kind),
    .record_global_depth (record_global_depth),
    .record_prefix       (record_prefix),
    .record_local_depth  (record_local_depth),
    .record_old_ptr      (record_old_ptr),
    .record_new_ptr      (record_new_ptr),
    .log_count           (log_count),
    .read_request        (read_request),
    .read_address        (read_address),
    .read_grant          (read_grant),
    .read_done           (engine_valid),
    .read_data           (read_data),
    .read_uncorrectable  (read_uncorrectable),
    .write_pending       (write_pending),
    .write_bank          (write_bank),
    .write_row           (write_row),
    .write_data          (write_data),
    .write_granted       (write_granted),
    .index_mask          (index_mask),
    .window_open         (window_open),
    .window_value        (window_value),
    .window_mask         (window_mask),
    .marking             (marking),
    .mark_snapshot       (mark_snapshot),
    .prefix_value        (prefix_value),
    .prefix_mask         (prefix_mask),
    .replay_empty        (replay_empty),
    .marks_remain        (marks_remain)
  );

  // log and drain
  hde_log u_log (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .record_valid        (record_valid),
    .record_ready        (record_ready),
    .record_kind         (record_kind),
    .record_global_depth (record_global_depth),
    .record_prefix       (record_prefix),
    .record_local_depth  (record_local_depth),
    .record_old_ptr      (record_old_ptr),
    .record_new_ptr      (record_new_ptr),
    .log_count           (log_count),
    .log_seq             (log_seq),
    .read_request        (log_read_request),
    .read_row            (log_read_row),
    .read_grant          (log_read_grant),
    .read_data           (log_read_data),
    .free_count          (log_free_count)
  );

  hde_drain u_drain (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .drain_enable     (drain_enable),
    .drain_restart    (drain_restart),
    .ring_base        (ring_base),
    .ring_size_log2   (ring_size_log2),
    .ring_consumed    (ring_consumed),
    .axi_cache        (axi_cache),
    .axi_prot         (axi_prot),
    .drain_error      (drain_error),
    .drain_stopped    (drain_stopped),
    .drain_seq        (drain_seq),
    .drain_error_seq  (drain_error_seq),
    .log_seq_low      (log_seq[7:0]),
    .log_read_request (log_read_request),
    .log_read_row     (log_read_row),
    .log_read_grant   (log_read_grant),
    .log_read_data    (log_read_data),
    .log_free_count   (log_free_count),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp)
  );

  // configuration and APB
  hde_regs u_regs (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid_apb),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .init_depth        (init_depth),
    .init_base         (init_base),
    .start_pulse       (start_pulse),
    .drain_enable      (drain_enable),
    .drain_restart     (drain_restart),
    .ring_base         (ring_base),
    .ring_size_log2    (ring_size_log2),
    .ring_consumed     (ring_consumed),
    .axi_cache         (axi_cache),
    .axi_prot          (axi_prot),
    .inject_mask       (inject_mask),
    .inject_armed      (inject_armed),
    .inject_taken      (inject_taken),
    .initialized       (initialized),
    .init_running      (init_running),
    .split_busy        (split_busy),
    .global_depth      (global_depth),
    .drain_error       (drain_error),
    .drain_stopped     (drain_stopped),
    .log_count         (log_count),
    .drain_seq         (drain_seq),
    .log_seq           (log_seq),
    .drain_error_seq   (drain_error_seq),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable)
  );

  hde_apb_bridge u_apb (
    .pclk              (pclk),
    .pclk_reset_n      (pclk_reset_n),
    .pclk_core_reset_n (pclk_core_reset_n),
    .clk_core          (clk_core),
    .core_reset_n      (core_reset_n),
    .core_apb_reset_n  (core_apb_reset_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .access_valid      (access_valid_apb),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .access_error      (access_error)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
