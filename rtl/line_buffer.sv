// ----------------------------------------------------------------------------
// line_buffer.sv    Previous input row and 2x2 windows for the lanes
// ----------------------------------------------------------------------------

module line_buffer
  import gdc_pkg::*;
(
  input  logic                                clk_lbuf,
  input  logic                                core_rst_n,
  input  logic                                scan_en,

  // beat register
  input  logic                                beat_valid,
  input  logic [BEAT_BITS-1:0]                beat_data,
  input  logic [BEAT_INDEX_BITS-1:0]          beat_index,

  // windows, pixels 00, 10, 01, 11 from bit 0 up
  output logic [LANES-1:0][4*PIXEL_BITS-1:0]  window
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int MACRO_BITS   = BEAT_INDEX_BITS - ADDRESS_BITS;
  localparam int ROW_SET_BITS = (LANES + 1) * PIXEL_BITS;
  localparam int SET_BITS     = 2 * ROW_SET_BITS;

  // Window sets wait here until the lanes have their weights
  localparam int SET_DELAY    = 5;

  // --------------------------------------------------------------------------
  // Read of the previous row
  // --------------------------------------------------------------------------

  // The request comes straight from the beat register, so the macro reads
  // beat k of row y - 1 in the cycle that beat k of row y is registered.
  logic [LINE_MACROS-1:0]                read_enable;
  logic [LINE_MACROS-1:0][BEAT_BITS-1:0] read_data;

  always_comb begin
    for (int m = 0; m < LINE_MACROS; m++) begin
      read_enable[m] = beat_valid && (beat_index[BEAT_INDEX_BITS-1:ADDRESS_BITS] == MACRO_BITS'(m));
    end
  end

  // --------------------------------------------------------------------------
  // Write of the current row, one cycle later
  // --------------------------------------------------------------------------

  logic                       valid_1;
  logic [BEAT_BITS-1:0]       data_1;
  logic [BEAT_INDEX_BITS-1:0] index_1;

  always_ff @(posedge clk_lbuf) begin
    if (!core_rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= beat_valid;
    end
  end

  always_ff @(posedge clk_lbuf) begin
    data_1  <= beat_data;
    index_1 <= beat_index;
  end

  logic [LINE_MACROS-1:0] write_enable;

  always_comb begin
    for (int m = 0; m < LINE_MACROS; m++) begin
      write_enable[m] = valid_1 && (index_1[BEAT_INDEX_BITS-1:ADDRESS_BITS] == MACRO_BITS'(m));
    end
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Whole beats are written, so the wrapper drops its mask
  sram_1r1w_128x64 #(
    .DATA_BITS (BEAT_BITS),
    .MASKED    (1'b0)
  ) u_ram [LINE_MACROS-1:0] (
    .wr_clk      (clk_lbuf),
    .wr_reset    (!core_rst_n),
    .wr_enable   (write_enable),
    .wr_address  (index_1[ADDRESS_BITS-1:0]),
    .wr_data     (data_1),
    .wr_mask     ({BEAT_BITS{1'b1}}),
    .rd_clk      (clk_lbuf),
    .rd_reset    (!core_rst_n),
    .rd_enable   (read_enable),
    .rd_address  (beat_index[ADDRESS_BITS-1:0]),
    .rd_data     (read_data),
    .test_enable (scan_en)
  );

  // --------------------------------------------------------------------------
  // Read data select and carried column
  // --------------------------------------------------------------------------

  logic                       valid_2;
  logic [BEAT_BITS-1:0]       data_2;
  logic [MACRO_BITS-1:0]      macro_2;
  logic [BEAT_BITS-1:0]       upper_row;
  logic [PIXEL_BITS-1:0]      carry_upper;
  logic [PIXEL_BITS-1:0]      carry_lower;

  always_ff @(posedge clk_lbuf) begin
    if (!core_rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk_lbuf) begin
    data_2  <= data_1;
    macro_2 <= index_1[BEAT_INDEX_BITS-1:ADDRESS_BITS];
  end

  assign upper_row = read_data[macro_2];

  // Last pixel of the previous beat, the left column of lane 0
  always_ff @(posedge clk_lbuf) begin
    if (valid_2) begin
      carry_upper <= upper_row[BEAT_BITS-1 -: PIXEL_BITS];
      carry_lower <= data_2[BEAT_BITS-1 -: PIXEL_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Window sets
  // --------------------------------------------------------------------------

  logic [SET_DELAY-1:0][SET_BITS-1:0] window_set;

  always_ff @(posedge clk_lbuf) begin
    window_set[0] <= {data_2, carry_lower, upper_row, carry_upper};
    for (int s = 1; s < SET_DELAY; s++) begin
      window_set[s] <= window_set[s-1];
    end
  end

  logic [ROW_SET_BITS-1:0] upper_set;
  logic [ROW_SET_BITS-1:0] lower_set;

  assign upper_set = window_set[SET_DELAY-1][0 +: ROW_SET_BITS];
  assign lower_set = window_set[SET_DELAY-1][ROW_SET_BITS +: ROW_SET_BITS];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      window[l] = {lower_set[(l+1)*PIXEL_BITS +: PIXEL_BITS],
                   lower_set[l*PIXEL_BITS +: PIXEL_BITS],
                   upper_set[(l+1)*PIXEL_BITS +: PIXEL_BITS],
                   upper_set[l*PIXEL_BITS +: PIXEL_BITS]};
    end
  end

endmodule
