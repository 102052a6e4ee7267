module hde_sram
  import hde_pkg::*;
(
  input  logic                clk,
  input  logic                enable,
  input  logic                write,
  input  logic [ROW_BITS-1:0] address,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
