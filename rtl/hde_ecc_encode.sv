module hde_ecc_encode
  import hde_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [WORD_BITS-1:0] word
);

  logic [CHECK_BITS-2:0] check;
  logic                  parity;

  hde_ecc_check u_check (
    .data  (data),
    .check (check)
  );

  assign parity = ^{check, data};
  assign word = {1'b0, parity, check, data};

endmodule
