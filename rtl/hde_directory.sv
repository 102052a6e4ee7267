module hde_directory
  import hde_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // E3 access
  input  logic                      read_valid,
  input  logic [INDEX_BITS-1:0]     read_index,
  input  logic [BANKS-1:0]          write_bank,
  input  logic [ROW_BITS-1:0]       write_row,
  input  logic [WORD_BITS-1:0]      write_data,
  output logic                      write_granted,

  // corrected read from R5
  output logic [DATA_BITS-1:0]      read_data,
  output logic [ENTRY_BITS-1:0]     read_entry,
  output logic                      read_corrected,
  output logic                      read_uncorrectable
);

  logic [BANKS-1:0]                  bank_read;
  logic [BANKS-1:0]                  bank_write;
  logic [BANKS-1:0]                  bank_access;
  logic [BANKS-1:0]                  data_select;
  logic [BANKS-1:0][WORD_BITS-2:0]   bank_data_out;
  logic [WORD_BITS-2:0]              selected_word;
  logic [WORD_BITS-2:0]              read_word;
  logic                              half_e4;
  logic                              half_e5;
  logic                              read_half;
  logic [BANKS-1:0]                  spare_bits_unused;

  // the E3 operation keeps its bank, and the engine write takes any other
  for (genvar b = 0; b < BANKS; b++) begin : g_arbitration
    assign bank_read[b] = read_valid && read_index[BANK_BITS-1:0] == BANK_BITS'(b);
    assign bank_write[b] = write_bank[b] && !bank_read[b];
  end

  assign write_granted = |bank_write;

  // banks and the registers beside them
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                 enable;
    logic                 write;
    logic [ROW_BITS-1:0]  row;
    logic [WORD_BITS-1:0] data_in;
    logic [WORD_BITS-1:0] data_out;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= bank_read[b] || bank_write[b];
        write <= bank_write[b];
      end
    end

    always_ff @(posedge clk) begin
      row <= bank_write[b] ? write_row : read_index[WORD_ADDR_BITS-1:BANK_BITS];
    end

    always_ff @(posedge clk) begin
      if (write_bank[b]) begin
        data_in <= write_data;
      end
    end

    hde_sram u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (row),
      .write_data (data_in),
      .read_data  (data_out)
    );

    assign bank_access[b] = enable && !write;
    assign bank_data_out[b] = data_select[b] ? data_out[WORD_BITS-2:0] : '0;
    assign spare_bits_unused[b] = data_out[WORD_BITS-1];
  end

  // read select and half follow the access to R5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_select <= '0;
    end else begin
      data_select <= bank_access;
    end
  end

  always_ff @(posedge clk) begin
    read_half <= read_index[WORD_ADDR_BITS];
    half_e4 <= read_half;
    half_e5 <= half_e4;
  end

  // 8:1 mux into R5
  always_comb begin
    selected_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected_word = selected_word | bank_data_out[b];
    end
  end

  always_ff @(posedge clk) begin
    read_word <= selected_word;
  end

  // correction and half select
  hde_ecc_decode u_decode (
    .word          (read_word),
    .data          (read_data),
    .corrected     (read_corrected),
    .uncorrectable (read_uncorrectable)
  );

  assign read_entry = half_e5 ? read_data[DATA_BITS-1:ENTRY_BITS] : read_data[ENTRY_BITS-1:0];

endmodule
