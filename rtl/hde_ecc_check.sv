module hde_ecc_check
  import hde_pkg::*;
(
  input  logic [DATA_BITS-1:0]    data,
  output logic [CHECK_BITS-2:0]   check
);

  localparam int HAMMING_BITS = CHECK_BITS - 1;

  // data bits covered by each check bit
  function automatic logic [HAMMING_BITS-1:0][DATA_BITS-1:0] check_masks();
    logic [HAMMING_BITS-1:0][DATA_BITS-1:0] masks;
    int position;
    masks = '0;
    for (int k = 0; k < DATA_BITS; k++) begin
      position = ecc_position(k);
      for (int j = 0; j < HAMMING_BITS; j++) begin
        masks[j][k] = position[j];
      end
    end
    return masks;
  endfunction

  localparam logic [HAMMING_BITS-1:0][DATA_BITS-1:0] CHECK_MASKS = check_masks();

  for (genvar j = 0; j < HAMMING_BITS; j++) begin : g_check
    assign check[j] = ^(data & CHECK_MASKS[j]);
  end

endmodule
