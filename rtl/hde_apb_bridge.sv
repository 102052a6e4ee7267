module hde_apb_bridge
  import hde_pkg::*;
(
  // clocks and synchronized resets
  input  logic                       pclk,
  input  logic                       pclk_reset_n,
  input  logic                       pclk_core_reset_n,
  input  logic                       clk_core,
  input  logic                       core_reset_n,
  input  logic                       core_apb_reset_n,

  // APB
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [APB_ADDR_BITS-1:0]   apb_paddr,
  input  logic [APB_DATA_BITS-1:0]   apb_pwdata,
  output logic [APB_DATA_BITS-1:0]   apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // register access on clk_core
  output logic                       access_valid,
  output logic                       access_write,
  output logic [APB_ADDR_BITS-1:0]   access_addr,
  output logic [APB_DATA_BITS-1:0]   access_wdata,
  input  logic [APB_DATA_BITS-1:0]   access_rdata,
  input  logic                       access_error
);

  // pclk side
  logic                           request;
  logic                           busy;
  logic                           idle_select;
  logic                           launch;
  logic                           reject;
  logic                           complete;
  logic                           acknowledge_sync;
  logic [APB_ADDR_BITS-1:2]       held_address;
  logic                           held_write;
  logic [APB_DATA_BITS-1:0]       held_wdata;

  // clk_core side
  logic                           core_up;
  logic                           request_sync;
  logic                           acknowledge;
  logic                           pending;
  logic [APB_DATA_BITS-1:0]       held_rdata;
  logic                           held_error;

  // a transfer starts in its access phase, so one held through an APB reset still completes
  assign idle_select = apb_psel && apb_penable && !busy && !apb_pready;
  assign launch = idle_select && pclk_core_reset_n;
  assign reject = idle_select && !pclk_core_reset_n;
  assign complete = busy && pclk_core_reset_n && acknowledge_sync == request;

  always_ff @(posedge pclk) begin
    if (!pclk_reset_n || !pclk_core_reset_n) begin
      request <= 1'b0;
      busy <= 1'b0;
    end else if (launch) begin
      request <= !request;
      busy <= 1'b1;
    end else if (complete) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      held_address <= apb_paddr[APB_ADDR_BITS-1:2];
      held_write <= apb_pwrite;
      held_wdata <= apb_pwdata;
    end
  end

  // response
  always_ff @(posedge pclk) begin
    if (!pclk_reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= reject || complete;
      apb_pslverr <= reject || (complete && held_error);
    end
  end

  always_ff @(posedge pclk) begin
    apb_prdata <= (complete && !held_error) ? held_rdata : '0;
  end

  hde_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // clk_core side
  hde_sync u_request_sync (
    .clk      (clk_core),
    .async_in (request),
    .sync_out (request_sync)
  );

  // the acknowledge follows the request through any reset, so the crossing returns
  // to idle without a reset value and never sees a stale toggle as a new request
  always_ff @(posedge clk_core) begin
    acknowledge <= request_sync;
  end

  assign core_up = core_reset_n && core_apb_reset_n;
  assign pending = request_sync != acknowledge;

  // a request that arrives while the core end is in reset is answered with an error
  always_ff @(posedge clk_core) begin
    if (pending) begin
      held_rdata <= access_rdata;
      held_error <= access_error || !core_up;
    end
  end

  assign access_valid = pending && core_up;
  assign access_write = held_write;
  assign access_addr = {held_address, 2'b00};
  assign access_wdata = held_wdata;

endmodule
