module hde_ecc_decode
  import hde_pkg::*;
(
  input  logic [WORD_BITS-2:0] word,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  logic [HAMMING_BITS-1:0] check;
  logic [HAMMING_BITS-1:0] syndrome;
  logic                    parity_error;
  logic                    syndrome_zero;
  logic                    syndrome_invalid;
  logic [DATA_BITS-1:0]    flip;

  hde_ecc_check u_check (
    .data  (word[DATA_BITS-1:0]),
    .check (check)
  );

  assign syndrome = word[DATA_BITS +: HAMMING_BITS] ^ check;
  assign parity_error = ^word;
  assign syndrome_zero = syndrome == '0;
  assign syndrome_invalid = syndrome == '1;

  // a syndrome that names a check bit or the parity bit flips no data
  for (genvar k = 0; k < DATA_BITS; k++) begin : g_flip
    assign flip[k] = parity_error && syndrome == HAMMING_BITS'(ecc_position(k));
  end

  assign data = word[DATA_BITS-1:0] ^ flip;
  assign corrected = parity_error && !syndrome_invalid;
  assign uncorrectable = parity_error ? syndrome_invalid : !syndrome_zero;

endmodule
