module hde_regs
  import hde_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // accesses from the crossing, answered in the same cycle
  input  logic                       access_valid,
  input  logic                       access_write,
  input  logic [APB_ADDR_BITS-1:0]   access_addr,
  input  logic [APB_DATA_BITS-1:0]   access_wdata,
  output logic [APB_DATA_BITS-1:0]   access_rdata,
  output logic                       access_error,

  // configuration
  output logic [GDEPTH_BITS-1:0]     init_depth,
  output logic [PTR_BITS-1:0]        init_base,
  output logic                       start_pulse,
  output logic                       drain_enable,
  output logic                       drain_restart,
  output logic [AXI_ADDR_BITS-1:12]  ring_base,
  output logic [4:0]                 ring_size_log2,
  output logic [SEQ_BITS-1:0]        ring_consumed,
  output logic [3:0]                 axi_cache,
  output logic [2:0]                 axi_prot,
  output logic [WORD_BITS-1:0]       inject_mask,
  output logic                       inject_armed,
  input  logic                       inject_taken,

  // status
  input  logic                       initialized,
  input  logic                       init_running,
  input  logic                       split_busy,
  input  logic [GDEPTH_BITS-1:0]     global_depth,
  input  logic                       drain_error,
  input  logic                       drain_stopped,
  input  logic [7:0]                 log_count,
  input  logic [SEQ_BITS-1:0]        drain_seq,
  input  logic [SEQ_BITS-1:0]        log_seq,
  input  logic [SEQ_BITS-1:0]        drain_error_seq,
  input  logic                       ecc_corrected,
  input  logic                       ecc_uncorrectable
);

  localparam int WORD_ADDRESS_BITS = APB_ADDR_BITS - 2;
  localparam int ECC_COUNT_BITS = APB_DATA_BITS / 2;
  localparam int RING_SIZE_MIN = 2;
  localparam int RING_SIZE_MAX = 20;
  localparam int RING_BASE_HIGH_BITS = AXI_ADDR_BITS - 32;

  // word offsets
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_ID = 'h00;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_CTRL = 'h01;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_STATUS = 'h02;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_INIT_DEPTH = 'h03;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_INIT_BASE = 'h04;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_RING_BASE_LO = 'h05;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_RING_BASE_HI = 'h06;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_RING_SIZE = 'h07;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_RING_CONSUMED = 'h08;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_DRAIN_SEQ = 'h09;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_LOG_SEQ = 'h0A;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_DRAIN_ERROR_SEQ = 'h0B;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_AXI_ATTR = 'h0C;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_INJECT_LO = 'h0D;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_INJECT_HI = 'h0E;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_INJECT_CTRL = 'h0F;
  localparam logic [WORD_ADDRESS_BITS-1:0] REG_ECC_COUNT = 'h10;

  localparam logic [APB_DATA_BITS-1:0] BLOCK_ID = 32'h4844_4501;

  logic [WORD_ADDRESS_BITS-1:0] word;
  logic                         write;
  logic                         write_ctrl;
  logic                         write_init_depth;
  logic                         write_init_base;
  logic                         write_ring_base_low;
  logic                         write_ring_base_high;
  logic                         write_ring_size;
  logic                         write_ring_consumed;
  logic                         write_axi_attr;
  logic                         write_inject_low;
  logic                         write_inject_high;
  logic                         write_inject_ctrl;
  logic                         write_ecc_count;
  logic [GDEPTH_BITS-1:0]       depth_value;
  logic [4:0]                   size_value;
  logic [ECC_COUNT_BITS-1:0]    corrected_count;
  logic [ECC_COUNT_BITS-1:0]    uncorrectable_count;
  logic                         init_base_clk;
  logic                         ring_base_low_clk;
  logic                         ring_base_high_clk;
  logic                         ring_consumed_clk;
  logic                         inject_low_clk;
  logic                         inject_high_clk;
  logic [31:12]                 ring_base_low;
  logic [AXI_ADDR_BITS-1:32]    ring_base_high;
  logic [31:0]                  inject_low;
  logic [WORD_BITS-1:32]        inject_high;

  // write decode; address bits 1:0 are ignored
  assign word = access_addr[APB_ADDR_BITS-1:2];
  assign write = access_valid && access_write;
  assign write_ctrl = write && word == REG_CTRL;
  assign write_init_depth = write && word == REG_INIT_DEPTH;
  assign write_init_base = write && word == REG_INIT_BASE;
  assign write_ring_base_low = write && word == REG_RING_BASE_LO;
  assign write_ring_base_high = write && word == REG_RING_BASE_HI;
  assign write_ring_size = write && word == REG_RING_SIZE;
  assign write_ring_consumed = write && word == REG_RING_CONSUMED;
  assign write_axi_attr = write && word == REG_AXI_ATTR;
  assign write_inject_low = write && word == REG_INJECT_LO;
  assign write_inject_high = write && word == REG_INJECT_HI;
  assign write_inject_ctrl = write && word == REG_INJECT_CTRL;
  assign write_ecc_count = write && word == REG_ECC_COUNT;

  // saturation
  always_comb begin
    depth_value = access_wdata[GDEPTH_BITS-1:0];
    if (depth_value > GDEPTH_BITS'(MAX_DEPTH)) begin
      depth_value = GDEPTH_BITS'(MAX_DEPTH);
    end
    size_value = access_wdata[4:0];
    if (size_value < 5'(RING_SIZE_MIN)) begin
      size_value = 5'(RING_SIZE_MIN);
    end else if (size_value > 5'(RING_SIZE_MAX)) begin
      size_value = 5'(RING_SIZE_MAX);
    end
  end

  // narrow registers and pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      drain_restart <= 1'b0;
      drain_enable <= 1'b0;
      init_depth <= '0;
      ring_size_log2 <= 5'd8;
      axi_cache <= 4'h3;
      axi_prot <= 3'h0;
      inject_armed <= 1'b0;
    end else begin
      start_pulse <= write_ctrl && access_wdata[0];
      drain_restart <= write_ctrl && access_wdata[2];
      if (write_ctrl) begin
        drain_enable <= access_wdata[1];
      end
      if (write_init_depth) begin
        init_depth <= depth_value;
      end
      if (write_ring_size) begin
        ring_size_log2 <= size_value;
      end
      if (write_axi_attr) begin
        axi_cache <= access_wdata[3:0];
        axi_prot <= access_wdata[6:4];
      end
      if (write_inject_ctrl) begin
        inject_armed <= access_wdata[0];
      end else if (inject_taken) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // wide registers
  hde_clock_gate u_init_base_gate (
    .clk         (clk),
    .enable      (write_init_base || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (init_base_clk)
  );

  always_ff @(posedge init_base_clk) begin
    if (!rst_n) begin
      init_base <= '0;
    end else begin
      init_base <= access_wdata[PTR_BITS-1:0];
    end
  end

  hde_clock_gate u_ring_base_low_gate (
    .clk         (clk),
    .enable      (write_ring_base_low || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_base_low_clk)
  );

  always_ff @(posedge ring_base_low_clk) begin
    if (!rst_n) begin
      ring_base_low <= '0;
    end else begin
      ring_base_low <= access_wdata[31:12];
    end
  end

  hde_clock_gate u_ring_base_high_gate (
    .clk         (clk),
    .enable      (write_ring_base_high || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_base_high_clk)
  );

  always_ff @(posedge ring_base_high_clk) begin
    if (!rst_n) begin
      ring_base_high <= '0;
    end else begin
      ring_base_high <= access_wdata[RING_BASE_HIGH_BITS-1:0];
    end
  end

  hde_clock_gate u_ring_consumed_gate (
    .clk         (clk),
    .enable      (write_ring_consumed || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ring_consumed_clk)
  );

  always_ff @(posedge ring_consumed_clk) begin
    if (!rst_n) begin
      ring_consumed <= '0;
    end else begin
      ring_consumed <= access_wdata;
    end
  end

  hde_clock_gate u_inject_low_gate (
    .clk         (clk),
    .enable      (write_inject_low || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (inject_low_clk)
  );

  always_ff @(posedge inject_low_clk) begin
    if (!rst_n) begin
      inject_low <= '0;
    end else begin
      inject_low <= access_wdata;
    end
  end

  hde_clock_gate u_inject_high_gate (
    .clk         (clk),
    .enable      (write_inject_high || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (inject_high_clk)
  );

  always_ff @(posedge inject_high_clk) begin
    if (!rst_n) begin
      inject_high <= '0;
    end else begin
      inject_high <= access_wdata;
    end
  end

  assign ring_base = {ring_base_high, ring_base_low};
  assign inject_mask = {inject_high, inject_low};

  // ecc event counters; a write clears both and wins over an event
  always_ff @(posedge clk) begin
    if (!rst_n || write_ecc_count) begin
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      if (ecc_corrected && corrected_count != '1) begin
        corrected_count <= corrected_count + 1'b1;
      end
      if (ecc_uncorrectable && uncorrectable_count != '1) begin
        uncorrectable_count <= uncorrectable_count + 1'b1;
      end
    end
  end

  // read mux
  always_comb begin
    access_rdata = '0;
    access_error = 1'b0;
    case (word)
      REG_ID: begin
        access_rdata = BLOCK_ID;
      end
      REG_CTRL: begin
        access_rdata[1] = drain_enable;
      end
      REG_STATUS: begin
        access_rdata[0] = initialized;
        access_rdata[1] = init_running;
        access_rdata[2] = split_busy;
        access_rdata[3] = drain_error;
        access_rdata[4] = drain_stopped;
        access_rdata[8 +: GDEPTH_BITS] = global_depth;
        access_rdata[23:16] = log_count;
      end
      REG_INIT_DEPTH: begin
        access_rdata[GDEPTH_BITS-1:0] = init_depth;
      end
      REG_INIT_BASE: begin
        access_rdata[PTR_BITS-1:0] = init_base;
      end
      REG_RING_BASE_LO: begin
        access_rdata[31:12] = ring_base[31:12];
      end
      REG_RING_BASE_HI: begin
        access_rdata[RING_BASE_HIGH_BITS-1:0] = ring_base[AXI_ADDR_BITS-1:32];
      end
      REG_RING_SIZE: begin
        access_rdata[4:0] = ring_size_log2;
      end
      REG_RING_CONSUMED: begin
        access_rdata = ring_consumed;
      end
      REG_DRAIN_SEQ: begin
        access_rdata = drain_seq;
      end
      REG_LOG_SEQ: begin
        access_rdata = log_seq;
      end
      REG_DRAIN_ERROR_SEQ: begin
        access_rdata = drain_error_seq;
      end
      REG_AXI_ATTR: begin
        access_rdata[6:0] = {axi_prot, axi_cache};
      end
      REG_INJECT_LO: begin
        access_rdata = inject_mask[31:0];
      end
      REG_INJECT_HI: begin
        access_rdata = inject_mask[WORD_BITS-1:32];
      end
      REG_INJECT_CTRL: begin
        access_rdata[0] = inject_armed;
      end
      REG_ECC_COUNT: begin
        access_rdata = {uncorrectable_count, corrected_count};
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

endmodule
