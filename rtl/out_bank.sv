// ----------------------------------------------------------------------------
// out_bank.sv    One output bank of five two-clock macros
// ----------------------------------------------------------------------------

module out_bank
  import gdc_pkg::*;
#(
  localparam int MACRO_BITS = $clog2(BANK_MACROS),
  localparam int USED_BITS  = FLAG_BASE + WORD_PIXELS
) (
  input  logic                    clk_bank,
  input  logic                    core_rst_n,
  input  logic                    clk_fabric,
  input  logic                    fabric_link_rst_n,
  input  logic                    scan_en,

  // write side, from the bank write register
  input  logic [BANK_MACROS-1:0]  bank_wr_enable,
  input  logic [ADDRESS_BITS-1:0] bank_wr_address,
  input  logic [USED_BITS-1:0]    bank_wr_data,
  input  logic [USED_BITS-1:0]    bank_wr_mask,

  // read side, from the tile drain
  input  logic                    bank_rd_enable,
  input  logic [MACRO_BITS-1:0]   bank_rd_macro,
  input  logic [ADDRESS_BITS-1:0] bank_rd_address,
  output logic [WORD_BITS-1:0]    bank_rd_data
);

  // --------------------------------------------------------------------------
  // Read macro select
  // --------------------------------------------------------------------------

  logic [BANK_MACROS-1:0] read_enable;

  always_comb begin
    for (int k = 0; k < BANK_MACROS; k++) begin
      read_enable[k] = bank_rd_enable && (bank_rd_macro == MACRO_BITS'(k));
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  logic [BANK_MACROS-1:0][USED_BITS-1:0] read_data;

  // four pixels and their flags
  sram_1r1w_128x64 #(
    .DATA_BITS (USED_BITS),
    .MASKED    (1'b1)
  ) u_ram [BANK_MACROS-1:0] (
    .wr_clk      (clk_bank),
    .wr_reset    (!core_rst_n),
    .wr_enable   (bank_wr_enable),
    .wr_address  (bank_wr_address),
    .wr_data     (bank_wr_data),
    .wr_mask     (bank_wr_mask),
    .rd_clk      (clk_fabric),
    .rd_reset    (!fabric_link_rst_n),
    .rd_enable   (read_enable),
    .rd_address  (bank_rd_address),
    .rd_data     (read_data),
    .test_enable (scan_en)
  );

  // --------------------------------------------------------------------------
  // Read data select
  // --------------------------------------------------------------------------

  // The select follows the wrapper's two-cycle read latency and holds between
  // reads, as the wrapper's read data does.
  logic [MACRO_BITS-1:0] read_macro_1;
  logic [MACRO_BITS-1:0] read_macro_2;

  always_ff @(posedge clk_fabric) begin
    if (!fabric_link_rst_n) begin
      read_macro_1 <= '0;
      read_macro_2 <= '0;
    end else begin
      if (bank_rd_enable) begin
        read_macro_1 <= bank_rd_macro;
      end
      read_macro_2 <= read_macro_1;
    end
  end

  // Padded to a power of two, so every select value reads a defined word
  localparam int TABLE_SIZE = 1 << MACRO_BITS;

  logic [TABLE_SIZE-1:0][USED_BITS-1:0] read_table;

  assign read_table   = (TABLE_SIZE*USED_BITS)'(read_data);
  assign bank_rd_data = WORD_BITS'(read_table[read_macro_2]);

endmodule
