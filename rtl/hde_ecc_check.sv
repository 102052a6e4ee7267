module hde_ecc_check
  import hde_pkg::*;
(
  input  logic [DATA_BITS-1:0]    data,
  output logic [CHECK_BITS-2:0]   check
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // data bits covered by check bit j
  function automatic logic [DATA_BITS-1:0] check_mask(input int j);
    logic [DATA_BITS-1:0] mask;
    int position;
    for (int k = 0; k < DATA_BITS; k++) begin
      position = ecc_position(k);
      mask[k] = ((position >> j) & 1) != 0;
    end
    return mask;
  endfunction

  for (genvar j = 0; j < HAMMING_BITS; j++) begin : g_check
    localparam logic [DATA_BITS-1:0] MASK = check_mask(j);

    assign check[j] = ^(data & MASK);
  end

endmodule
