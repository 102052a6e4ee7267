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

endmodule
