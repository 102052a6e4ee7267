module hde_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1;
  logic stage2;

  // assertion and release both pass the two stages, so every register sees a synchronous reset
  always_ff @(posedge clk) begin
    stage1 <= reset_n_in;
    stage2 <= stage1;
  end

  // scan drives the reset from the pin
  assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule
