module hde_split_engine
  import hde_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // configuration and status
  input  logic                      start_pulse,
  input  logic [GDEPTH_BITS-1:0]    init_depth,
  input  logic [PTR_BITS-1:0]       init_base,
  input  logic [WORD_BITS-1:0]      inject_mask,
  input  logic                      inject_armed,
  output logic                      inject_taken,
  output logic                      initialized,
  output logic                      init_running,
  output logic                      split_busy,
  output logic [GDEPTH_BITS-1:0]    global_depth,

  // split command
  input  logic                      split_valid,
  output logic                      split_ready,
  input  logic [INDEX_BITS-1:0]     split_prefix,
  input  logic [LDEPTH_BITS-1:0]    split_depth,
  input  logic [PTR_BITS-1:0]       split_new_ptr,
  output logic                      split_ack_valid,
  input  logic                      split_ack_ready,
  output logic [1:0]                split_ack_status,

  // log
  output logic                      record_valid,
  input  logic                      record_ready,
  output logic [1:0]                record_kind,
  output logic [GDEPTH_BITS-1:0]    record_global_depth,
  output logic [INDEX_BITS-1:0]     record_prefix,
  output logic [LDEPTH_BITS-1:0]    record_local_depth,
  output logic [PTR_BITS-1:0]       record_old_ptr,
  output logic [PTR_BITS-1:0]       record_new_ptr,
  input  logic [7:0]                log_count,

  // reads through the E3 slot
  output logic                      read_request,
  output logic [WORD_ADDR_BITS-1:0] read_address,
  input  logic                      read_grant,
  input  logic                      read_done,
  input  logic [DATA_BITS-1:0]      read_data,
  input  logic                      read_uncorrectable,

  // writes through bank arbitration
  output logic                      write_pending,
  output logic [BANKS-1:0]          write_bank,
  output logic [ROW_BITS-1:0]       write_row,
  output logic [WORD_BITS-1:0]      write_data,
  input  logic                      write_granted,

  // lookup side
  output logic [INDEX_BITS-1:0]     index_mask,
  output logic                      window_open,
  output logic [WORD_ADDR_BITS-1:0] window_value,
  output logic [WORD_ADDR_BITS-1:0] window_mask,
  output logic                      marking,
  output logic                      mark_snapshot,
  output logic [WORD_ADDR_BITS-1:0] prefix_value,
  output logic [WORD_ADDR_BITS-1:0] prefix_mask,
  input  logic                      replay_empty,
  input  logic                      marks_remain
);

  typedef enum logic [3:0] {
    UNINITIALIZED,
    SWEEP,
    INIT_RECORD,
    IDLE,
    CHECK,
    ENTRY_READ,
    COPY,
    DOUBLE_RECORD,
    WINDOW_SETUP,
    WINDOWS,
    SPLIT_RECORD,
    ACK_WAIT,
    ACK
  } state_t;

  localparam int WORDS = 1 << WORD_ADDR_BITS;
  localparam int WORD_DEPTH = WORD_ADDR_BITS;
  localparam int LOG_ROOM = LOG_RECORDS - 2;

  state_t                    state;
  logic [1:0]                status;
  logic                      split_accept;
  logic                      log_room;
  logic                      prefix_top_unused;

  // command
  logic [LDEPTH_BITS-1:0]    command_depth;
  logic [PTR_BITS-1:0]       command_new_ptr;
  logic [PTR_BITS-1:0]       old_ptr;

  // initialization sweep
  logic [GDEPTH_BITS-1:0]    init_global_depth;
  logic [PTR_BITS-1:0]       init_pointer_base;
  logic                      init_full_depth;
  logic [WORD_ADDR_BITS-1:0] sweep_wrap_mask;
  logic [WORD_ADDR_BITS-1:0] sweep_address;
  logic [PTR_BITS-1:0]       sweep_low_ptr;
  logic [PTR_BITS-1:0]       sweep_high_ptr;
  logic                      sweep_loading;
  logic                      sweep_wrap;
  logic [PTR_BITS-1:0]       sweep_low_next;

  // doubling copy
  logic                      copy_reading;
  logic                      copy_more;
  logic [WORD_ADDR_BITS-1:0] copy_source;
  logic [WORD_ADDR_BITS-1:0] copy_offset;
  logic                      copy_valid;
  logic [WORD_ADDR_BITS-1:0] copy_target;
  logic                      copy_last;
  logic [DATA_BITS-1:0]      copy_data;

  // split windows
  logic [WORD_ADDR_BITS-1:0] split_address;
  logic [WORD_ADDR_BITS-1:0] split_step;
  logic [WORD_ADDR_BITS-1:0] inner_mask;
  logic [WORD_ADDR_BITS-1:0] span_mask;
  logic [LDEPTH_BITS-1:0]    entry_depth;
  logic                      depth_is_last;
  logic                      first_window;
  logic                      window_loading;
  logic                      open_window;
  logic                      split_bit;
  logic [ENTRY_BITS-1:0]     split_low_entry;
  logic [ENTRY_BITS-1:0]     split_high_entry;
  logic [GDEPTH_BITS-1:0]    word_depth;
  logic [GDEPTH_BITS-1:0]    span_depth;
  logic [GDEPTH_BITS-1:0]    window_depth;
  logic [GDEPTH_BITS-1:0]    command_depth_low;

  // next word to write
  logic                      candidate_valid;
  logic [WORD_ADDR_BITS-1:0] candidate_address;
  logic [DATA_BITS-1:0]      candidate_data;
  logic                      candidate_last_window;
  logic                      candidate_last_phase;
  logic [WORD_BITS-1:0]      candidate_word;
  logic                      write_take;
  logic [WORD_BITS-1:0]      write_word;
  logic                      write_last_window;
  logic                      write_last_phase;

  function automatic logic [WORD_ADDR_BITS-1:0] low_mask(input logic [LDEPTH_BITS-1:0] depth);
    logic [WORD_ADDR_BITS-1:0] mask;
    for (int i = 0; i < WORD_ADDR_BITS; i++) begin
      mask[i] = LDEPTH_BITS'(i) < depth;
    end
    return mask;
  endfunction

  function automatic logic [INDEX_BITS-1:0] index_low_mask(input logic [GDEPTH_BITS-1:0] depth);
    logic [INDEX_BITS-1:0] mask;
    for (int i = 0; i < INDEX_BITS; i++) begin
      mask[i] = GDEPTH_BITS'(i) < depth;
    end
    return mask;
  endfunction

  assign init_running = state == SWEEP || state == INIT_RECORD;
  assign split_accept = split_valid && split_ready;
  assign log_room = log_count <= 8'(LOG_ROOM);

  // a split reaches the writes only with d below 12, so prefix bit 11 is never used
  assign prefix_top_unused = split_prefix[INDEX_BITS-1];

  // window geometry for this split
  assign command_depth_low = command_depth[GDEPTH_BITS-1:0];
  assign word_depth = global_depth > GDEPTH_BITS'(WORD_DEPTH) ? GDEPTH_BITS'(WORD_DEPTH) : global_depth;
  assign span_depth = word_depth - command_depth_low;
  assign window_depth = span_depth > GDEPTH_BITS'(WINDOW_LOG2) ? GDEPTH_BITS'(WINDOW_LOG2) : span_depth;

  // sweep words: entry i holds base + (i mod 2^G0)
  assign sweep_wrap = (sweep_address & sweep_wrap_mask) == sweep_wrap_mask;
  assign sweep_low_next = sweep_wrap ? init_pointer_base : sweep_low_ptr + 1'b1;

  // split words: bit d of the entry index picks the new pointer
  assign split_bit = (split_address & split_step) != '0;
  assign split_low_entry = {split_bit ? command_new_ptr : old_ptr, entry_depth};
  assign split_high_entry = {(split_bit || depth_is_last) ? command_new_ptr : old_ptr, entry_depth};
  assign open_window = state == WINDOWS && !window_open && !write_pending && replay_empty;
  assign mark_snapshot = open_window && first_window;

  always_comb begin
    candidate_valid = 1'b0;
    candidate_address = split_address;
    candidate_data = {split_high_entry, split_low_entry};
    candidate_last_window = (split_address & inner_mask) == inner_mask;
    candidate_last_phase = (split_address & span_mask) == span_mask;
    case (state)
      SWEEP: begin
        candidate_valid = sweep_loading;
        candidate_address = sweep_address;
        candidate_data = {sweep_high_ptr, LDEPTH_BITS'(init_global_depth), sweep_low_ptr, LDEPTH_BITS'(init_global_depth)};
        candidate_last_phase = sweep_address == WORD_ADDR_BITS'(WORDS - 1);
      end
      COPY: begin
        candidate_valid = copy_valid;
        candidate_address = copy_target;
        candidate_data = copy_data;
        candidate_last_phase = copy_last;
      end
      WINDOWS: begin
        candidate_valid = window_loading || open_window;
      end
      default: begin
        candidate_valid = 1'b0;
      end
    endcase
  end

  hde_ecc_encode u_encode (
    .data (candidate_data),
    .word (candidate_word)
  );

  // write register, loaded while empty or as its word is granted
  // nothing reads the directory before it is initialized, so every sweep write is granted
  // at once and the sweep advances without waiting for the grant
  assign write_take = candidate_valid && (state == SWEEP || !write_pending || write_granted);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_bank <= '0;
    end else if (write_take) begin
      write_pending <= 1'b1;
      write_bank <= BANKS'(1) << candidate_address[BANK_BITS-1:0];
    end else if (write_granted) begin
      write_pending <= 1'b0;
      write_bank <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      write_row <= candidate_address[WORD_ADDR_BITS-1:BANK_BITS];
      write_word <= candidate_word;
      write_last_window <= candidate_last_window;
      write_last_phase <= candidate_last_phase;
    end
  end

  // error injection at the grant
  // the arm is read and cleared in the cycle in which the bank takes the word, so an APB write at that edge
  // wins over the clear and only an arm set before the edge reaches the word
  assign write_data = inject_armed ? write_word ^ inject_mask : write_word;
  assign inject_taken = write_granted && inject_armed;

  // command and sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= UNINITIALIZED;
      status <= ACK_DONE;
      initialized <= 1'b0;
      split_busy <= 1'b0;
      split_ready <= 1'b0;
      split_ack_valid <= 1'b0;
      split_ack_status <= ACK_DONE;
      record_valid <= 1'b0;
      index_mask <= '0;
      global_depth <= '0;
      read_request <= 1'b0;
      sweep_loading <= 1'b0;
      copy_reading <= 1'b0;
      copy_more <= 1'b0;
      copy_valid <= 1'b0;
      window_open <= 1'b0;
      window_loading <= 1'b0;
      first_window <= 1'b0;
      marking <= 1'b0;
      prefix_mask <= '0;
    end else begin
      split_ready <= log_room && ((state == IDLE && !split_accept) || (state == ACK && split_ack_ready));

      if (record_valid && record_ready) begin
        record_valid <= 1'b0;
      end

      if (read_grant) begin
        read_request <= 1'b0;
      end

      case (state)
        UNINITIALIZED: begin
          if (start_pulse) begin
            sweep_loading <= 1'b1;
            state <= SWEEP;
          end
        end

        SWEEP: begin
          if (write_take && candidate_last_phase) begin
            sweep_loading <= 1'b0;
          end
          if (write_granted && write_last_phase) begin
            index_mask <= index_low_mask(init_global_depth);
            global_depth <= init_global_depth;
            record_valid <= 1'b1;
            state <= INIT_RECORD;
          end
        end

        INIT_RECORD: begin
          if (record_ready) begin
            initialized <= 1'b1;
            split_ready <= log_room;
            state <= IDLE;
          end
        end

        IDLE: begin
          if (split_accept) begin
            prefix_mask <= low_mask(split_depth);
            split_busy <= 1'b1;
            state <= CHECK;
          end
        end

        CHECK: begin
          if (command_depth > LDEPTH_BITS'(global_depth)) begin
            status <= ACK_STALE;
            state <= ACK_WAIT;
          end else if (command_depth == LDEPTH_BITS'(MAX_DEPTH)) begin
            status <= ACK_FULL;
            state <= ACK_WAIT;
          end else begin
            read_request <= 1'b1;
            state <= ENTRY_READ;
          end
        end

        ENTRY_READ: begin
          if (read_done) begin
            if (read_uncorrectable) begin
              status <= ACK_UNCORRECTABLE;
              state <= ACK_WAIT;
            end else if (read_data[LDEPTH_BITS-1:0] != command_depth) begin
              status <= ACK_STALE;
              state <= ACK_WAIT;
            end else if (command_depth != LDEPTH_BITS'(global_depth)) begin
              state <= WINDOW_SETUP;
            end else if (global_depth == GDEPTH_BITS'(WORD_DEPTH)) begin
              // 11 to 12: every high half already equals its low half
              index_mask <= '1;
              global_depth <= GDEPTH_BITS'(MAX_DEPTH);
              record_valid <= 1'b1;
              state <= DOUBLE_RECORD;
            end else begin
              copy_more <= 1'b1;
              state <= COPY;
            end
          end
        end

        COPY: begin
          if (copy_more && !copy_reading && !copy_valid && !read_request) begin
            read_request <= 1'b1;
            copy_reading <= 1'b1;
            copy_more <= copy_source != index_mask[WORD_ADDR_BITS-1:0];
          end
          if (read_done) begin
            copy_reading <= 1'b0;
            if (read_uncorrectable) begin
              copy_more <= 1'b0;
              status <= ACK_UNCORRECTABLE;
              state <= ACK_WAIT;
            end else begin
              copy_valid <= 1'b1;
            end
          end
          if (write_take) begin
            copy_valid <= 1'b0;
          end
          if (write_granted && write_last_phase) begin
            index_mask <= {index_mask[INDEX_BITS-2:0], 1'b1};
            global_depth <= global_depth + 1'b1;
            record_valid <= 1'b1;
            state <= DOUBLE_RECORD;
          end
        end

        DOUBLE_RECORD: begin
          if (record_ready) begin
            state <= WINDOW_SETUP;
          end
        end

        WINDOW_SETUP: begin
          first_window <= 1'b1;
          state <= WINDOWS;
        end

        WINDOWS: begin
          if (open_window) begin
            window_open <= 1'b1;
            window_loading <= 1'b1;
            marking <= 1'b1;
            first_window <= 1'b0;
          end
          if (write_take && candidate_last_window) begin
            window_loading <= 1'b0;
          end
          if (write_granted && write_last_window) begin
            window_open <= 1'b0;
          end
          if (write_granted && write_last_window && write_last_phase) begin
            marking <= 1'b0;
            record_valid <= 1'b1;
            state <= SPLIT_RECORD;
          end
        end

        SPLIT_RECORD: begin
          if (record_ready) begin
            status <= ACK_DONE;
            state <= ACK_WAIT;
          end
        end

        ACK_WAIT: begin
          if (!write_pending && !copy_reading && (status != ACK_DONE || !marks_remain)) begin
            split_ack_valid <= 1'b1;
            split_ack_status <= status;
            state <= ACK;
          end
        end

        ACK: begin
          if (split_ack_ready) begin
            split_ack_valid <= 1'b0;
            split_busy <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= UNINITIALIZED;
        end
      endcase
    end
  end

  // sweep data
  always_ff @(posedge clk) begin
    if (state == UNINITIALIZED && start_pulse) begin
      init_global_depth <= init_depth;
      init_pointer_base <= init_base;
      init_full_depth <= init_depth == GDEPTH_BITS'(MAX_DEPTH);
      sweep_wrap_mask <= low_mask(LDEPTH_BITS'(init_depth));
      sweep_address <= '0;
      sweep_low_ptr <= init_base;
      sweep_high_ptr <= (init_depth == GDEPTH_BITS'(MAX_DEPTH)) ? init_base + PTR_BITS'(WORDS) : init_base;
    end else if (state == SWEEP && sweep_loading) begin
      sweep_address <= sweep_address + 1'b1;
      sweep_low_ptr <= sweep_low_next;
      sweep_high_ptr <= init_full_depth ? sweep_high_ptr + 1'b1 : sweep_low_next;
    end
  end

  // command data
  always_ff @(posedge clk) begin
    if (split_accept) begin
      command_depth <= split_depth;
      command_new_ptr <= split_new_ptr;
      prefix_value <= split_prefix[WORD_ADDR_BITS-1:0] & low_mask(split_depth);
    end
    if (state == CHECK) begin
      read_address <= prefix_value;
    end else if (state == COPY && copy_more && !copy_reading && !copy_valid && !read_request) begin
      read_address <= copy_source;
    end
    if (state == ENTRY_READ && read_done) begin
      old_ptr <= read_data[ENTRY_BITS-1:LDEPTH_BITS];
      copy_source <= '0;
      copy_offset <= index_mask[WORD_ADDR_BITS-1:0] + 1'b1;
    end else if (state == COPY && copy_more && !copy_reading && !copy_valid && !read_request) begin
      copy_source <= copy_source + 1'b1;
    end
    if (read_done && state == COPY) begin
      copy_data <= read_data;
      copy_target <= read_address | copy_offset;
      copy_last <= !copy_more;
    end
  end

  // window data
  always_ff @(posedge clk) begin
    if (state == WINDOW_SETUP) begin
      split_address <= prefix_value;
      split_step <= low_mask(command_depth + 1'b1) & ~low_mask(command_depth);
      inner_mask <= low_mask(command_depth + LDEPTH_BITS'(window_depth)) & ~low_mask(command_depth);
      span_mask <= low_mask(LDEPTH_BITS'(word_depth)) & ~low_mask(command_depth);
      window_mask <= low_mask(command_depth) | (low_mask(LDEPTH_BITS'(word_depth)) & ~low_mask(command_depth + LDEPTH_BITS'(window_depth)));
      entry_depth <= command_depth + 1'b1;
      depth_is_last <= command_depth == LDEPTH_BITS'(WORD_DEPTH);
    end else if (state == WINDOWS && write_take) begin
      split_address <= split_address + split_step;
    end
    if (open_window) begin
      window_value <= split_address;
    end
  end

  // record fields, ready before the record is raised
  always_ff @(posedge clk) begin
    if (state == SWEEP) begin
      record_kind <= KIND_INIT;
      record_global_depth <= init_global_depth;
      record_prefix <= '0;
      record_local_depth <= LDEPTH_BITS'(init_global_depth);
      record_old_ptr <= '0;
      record_new_ptr <= init_pointer_base;
    end else if (state == ENTRY_READ || state == COPY) begin
      record_kind <= KIND_DOUBLE;
      record_global_depth <= global_depth + 1'b1;
      record_prefix <= '0;
      record_local_depth <= LDEPTH_BITS'(global_depth);
      record_old_ptr <= '0;
      record_new_ptr <= '0;
    end else if (state == WINDOWS) begin
      record_kind <= KIND_SPLIT;
      record_global_depth <= global_depth;
      record_prefix <= INDEX_BITS'(prefix_value);
      record_local_depth <= command_depth;
      record_old_ptr <= old_ptr;
      record_new_ptr <= command_new_ptr;
    end
  end

  // checks start once the synchronized reset has acted, since a random start state is undefined
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_take && write_pending && !write_granted));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(state == SWEEP && write_pending && !write_granted));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(window_open && !marking));

endmodule
