// ----------------------------------------------------------------------------
// gdc_pkg.sv    Sizes, settings and message types of the warp engine
// ----------------------------------------------------------------------------

package gdc_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LANES           = 4;
  localparam int PIXEL_BITS      = 12;
  localparam int BEAT_BITS       = LANES * PIXEL_BITS;
  localparam int BANKS           = 4;
  localparam int BANK_MACROS     = 5;
  localparam int LINE_MACROS     = 4;
  localparam int TILE_COLUMNS    = 40;
  localparam int TILE_WIDTH      = 32;
  localparam int TILE_HEIGHT     = 4;
  localparam int MAX_BANDS       = 512;
  localparam int SLOTS           = 2;
  localparam int WORD_BITS       = 64;
  localparam int WORD_PIXELS     = 4;
  localparam int FLAG_BASE       = 48;
  localparam int ADDRESS_BITS    = 7;
  localparam int BEAT_INDEX_BITS = 9;
  localparam int ROW_BITS        = 11;
  localparam int COLUMN_BITS     = 6;
  localparam int BAND_BITS       = 9;

  // --------------------------------------------------------------------------
  // Fixed-point formats
  // --------------------------------------------------------------------------

  localparam int COEF_FRACTION   = 16;
  localparam int ACC_BITS        = 24;
  localparam int ACC_FRACTION    = 12;
  localparam int GUARD_LSB       = 512;
  localparam int WEIGHT_BITS     = 10;

  // Transform envelope checked at commit: 0.7240 and 0.0250 in 16 fraction bits
  localparam int EXTENT_LIMIT    = 47448;
  localparam int SKEW_LIMIT      = 1638;

  // --------------------------------------------------------------------------
  // Register set carried from the fabric side to the core
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [11:0]        in_width;
    logic [11:0]        in_height;
    logic [5:0]         out_tcols;
    logic [9:0]         out_bands;
    logic signed [17:0] fwd_a;
    logic signed [17:0] fwd_b;
    logic signed [27:0] fwd_c;
    logic signed [17:0] fwd_d;
    logic signed [17:0] fwd_e;
    logic signed [27:0] fwd_f;
    logic signed [19:0] inv_p;
    logic signed [19:0] inv_q;
    logic signed [31:0] inv_r;
    logic signed [19:0] inv_s;
    logic signed [19:0] inv_t;
    logic signed [31:0] inv_w;
    logic [25:0]        dst_base;
    logic [9:0]         dst_stride;
    logic [11:0]        fill;
  } settings_t;

  // --------------------------------------------------------------------------
  // Frame descriptor and tile hand-off
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [25:0] dst_base;
    logic [9:0]  dst_stride;
    logic [11:0] fill;
    logic [5:0]  out_tcols;
    logic [9:0]  out_bands;
    logic [5:0]  store_offset;
  } descriptor_t;

  typedef enum logic {
    MESSAGE_TILE         = 1'b0,
    MESSAGE_END_OF_FRAME = 1'b1
  } message_kind_t;

  typedef struct packed {
    message_kind_t          kind;
    logic                   frame_tag;
    logic [COLUMN_BITS-1:0] tcol;
    logic [BAND_BITS-1:0]   band;
    logic                   slot;
    descriptor_t            descriptor;
  } tile_message_t;

  typedef struct packed {
    logic [COLUMN_BITS-1:0] tcol;
    logic                   slot;
  } release_message_t;

  // --------------------------------------------------------------------------
  // Store columns, modulo the 40 of the output banks
  // --------------------------------------------------------------------------

  function automatic logic [COLUMN_BITS-1:0] store_sum(input logic [COLUMN_BITS-1:0] column,
                                                      input logic [COLUMN_BITS-1:0] offset);
    logic [COLUMN_BITS:0] sum;
    sum = {1'b0, column} + {1'b0, offset};
    return (sum >= (COLUMN_BITS+1)'(TILE_COLUMNS)) ? COLUMN_BITS'(sum - (COLUMN_BITS+1)'(TILE_COLUMNS))
                                                     : COLUMN_BITS'(sum);
  endfunction

  function automatic logic [COLUMN_BITS-1:0] store_difference(input logic [COLUMN_BITS-1:0] store,
                                                             input logic [COLUMN_BITS-1:0] offset);
    return (store >= offset) ? store - offset : store + COLUMN_BITS'(TILE_COLUMNS) - offset;
  endfunction

endpackage
