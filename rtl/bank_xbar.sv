// ----------------------------------------------------------------------------
// bank_xbar.sv    Lane to output-bank crossbar and bank write register
// ----------------------------------------------------------------------------

module bank_xbar
  import gdc_pkg::*;
#(
  localparam int U_BITS     = COLUMN_BITS + $clog2(TILE_WIDTH),
  localparam int V_BITS     = BAND_BITS + $clog2(TILE_HEIGHT),
  localparam int MACRO_BITS = $clog2(BANK_MACROS),
  localparam int ENTRIES    = TILE_COLUMNS * SLOTS,
  localparam int USED_BITS  = FLAG_BASE + WORD_PIXELS
) (
  input  logic                                  clk_bank,
  input  logic                                  core_rst_n,

  // owned points from the lanes
  input  logic [LANES-1:0]                      lane_valid,
  input  logic [LANES-1:0][U_BITS-1:0]          lane_u,
  input  logic [LANES-1:0][V_BITS-1:0]          lane_v,
  input  logic [LANES-1:0][PIXEL_BITS-1:0]      lane_pixel,
  input  logic                                  lane_row_end,
  input  logic                                  lane_frame_end,
  input  logic                                  lane_busy,

  // store columns and slot map
  input  logic [COLUMN_BITS-1:0]                store_offset,
  input  logic [COLUMN_BITS:0]                  store_wrap,
  input  logic [ENTRIES-1:0]                    slot_map_valid,
  input  logic [ENTRIES-1:0]                    slot_map_slot,
  input  logic [ENTRIES*BAND_BITS-1:0]          slot_map_band,

  // write reports
  output logic [BANKS-1:0]                      write_report_valid,
  output logic [BANKS*COLUMN_BITS-1:0]          write_report_tcol,
  output logic [BANKS-1:0]                      write_report_slot,

  // slot clears
  input  logic [BANKS-1:0]                      clear_valid,
  input  logic [BANKS*MACRO_BITS-1:0]           clear_macro,
  input  logic [BANKS*ADDRESS_BITS-1:0]         clear_address,
  output logic [BANKS-1:0]                      clear_ready,

  // bank write register
  output logic [BANKS-1:0][BANK_MACROS-1:0]     bank_wr_enable,
  output logic [BANKS-1:0][ADDRESS_BITS-1:0]    bank_wr_address,
  output logic [BANKS-1:0][USED_BITS-1:0]       bank_wr_data,
  output logic [BANKS-1:0][USED_BITS-1:0]       bank_wr_mask,

  // markers and events
  output logic                                  pipe_row_end,
  output logic                                  pipe_frame_end,
  output logic                                  pipe_empty,
  output logic                                  bank_conflict,
  output logic                                  slot_miss
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int TILE_SHIFT    = $clog2(TILE_WIDTH);
  localparam int BANK_BITS     = $clog2(BANKS);
  localparam int PIXEL_SELECT  = $clog2(WORD_PIXELS);
  localparam int ROW_SELECT    = $clog2(TILE_HEIGHT);
  localparam int COLUMN_SELECT = $clog2(TILE_COLUMNS / BANK_MACROS);
  localparam int ENTRY_BITS    = $clog2(ENTRIES);
  localparam int LANE_BITS     = $clog2(LANES);

  // --------------------------------------------------------------------------
  // Lane side: slot lookup
  // --------------------------------------------------------------------------

  // The map is padded to a power of two with empty entries, so an index past
  // the last tile column reads a defined miss.
  localparam int TABLE_SIZE = 1 << ENTRY_BITS;

  logic [TABLE_SIZE-1:0]                 table_valid;
  logic [TABLE_SIZE-1:0]                 table_slot;
  logic [TABLE_SIZE-1:0][BAND_BITS-1:0]  table_band;

  assign table_valid = TABLE_SIZE'(slot_map_valid);
  assign table_slot  = TABLE_SIZE'(slot_map_slot);
  assign table_band  = (TABLE_SIZE*BAND_BITS)'(slot_map_band);

  logic [LANES-1:0]                  lookup_hit;
  logic [LANES-1:0]                  lookup_slot;
  logic [LANES-1:0][ENTRY_BITS-1:0]  lookup_entry;
  logic [LANES-1:0][COLUMN_BITS:0]   column_sum;
  logic [LANES-1:0][COLUMN_BITS:0]   column_wrap;
  logic [LANES-1:0][U_BITS-1:0]      store_u;
  logic [LANES-1:0][BAND_BITS-1:0]   lookup_band;

  // Store column modulo 40, taken from the sum or from the sum less 40
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      column_sum[l]   = {1'b0, lane_u[l][U_BITS-1:TILE_SHIFT]} + {1'b0, store_offset};
      column_wrap[l]  = {1'b0, lane_u[l][U_BITS-1:TILE_SHIFT]} + store_wrap;
      store_u[l]      = {column_wrap[l][COLUMN_BITS] ? column_sum[l][COLUMN_BITS-1:0] : column_wrap[l][COLUMN_BITS-1:0],
                         lane_u[l][TILE_SHIFT-1:0]};
      lookup_entry[l] = {store_u[l][U_BITS-1:TILE_SHIFT], lane_v[l][ROW_SELECT]};
      lookup_band[l]  = table_band[lookup_entry[l]];
      lookup_slot[l]  = table_slot[lookup_entry[l]];
      lookup_hit[l]   = table_valid[lookup_entry[l]] && (lookup_band[l] == lane_v[l][V_BITS-1:ROW_SELECT]);
    end
  end

  logic [LANES-1:0]                  side_valid;
  logic [LANES-1:0][U_BITS-1:0]      side_u;
  logic [LANES-1:0][ROW_SELECT-1:0]  side_row;
  logic [LANES-1:0]                  side_slot;
  logic [LANES-1:0][PIXEL_BITS-1:0]  side_pixel;
  logic                              side_row_end;
  logic                              side_frame_end;

  always_ff @(posedge clk_bank) begin
    if (!core_rst_n) begin
      side_valid     <= '0;
      side_row_end   <= 1'b0;
      side_frame_end <= 1'b0;
      slot_miss      <= 1'b0;
    end else begin
      side_valid     <= lane_valid & lookup_hit;
      side_row_end   <= lane_row_end;
      side_frame_end <= lane_frame_end;
      slot_miss      <= |(lane_valid & ~lookup_hit);
    end
  end

  always_ff @(posedge clk_bank) begin
    for (int l = 0; l < LANES; l++) begin
      side_u[l]     <= store_u[l];
      side_row[l]   <= lane_v[l][ROW_SELECT-1:0];
      side_slot[l]  <= lookup_slot[l];
      side_pixel[l] <= lane_pixel[l];
    end
  end

  // --------------------------------------------------------------------------
  // Bank side: lowest requesting lane wins each bank
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][LANES-1:0]     request;
  logic [BANKS-1:0][LANE_BITS-1:0] winner;
  logic [BANKS-1:0]                contested;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      winner[b] = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        request[b][l] = side_valid[l] && (side_u[l][BANK_BITS-1:0] == BANK_BITS'(b));
        if (request[b][l]) begin
          winner[b] = LANE_BITS'(l);
        end
      end
      contested[b] = (request[b] & (request[b] - 1'b1)) != '0;
    end
  end

  logic [BANKS-1:0]                              bank_valid;
  logic [BANKS-1:0][U_BITS-1:BANK_BITS]          bank_u;
  logic [BANKS-1:0][ROW_SELECT-1:0]              bank_row;
  logic [BANKS-1:0]                              bank_slot;
  logic [BANKS-1:0][PIXEL_BITS-1:0]              bank_pixel;
  logic                                          bank_row_end;
  logic                                          bank_frame_end;

  always_ff @(posedge clk_bank) begin
    if (!core_rst_n) begin
      bank_valid     <= '0;
      bank_row_end   <= 1'b0;
      bank_frame_end <= 1'b0;
      bank_conflict  <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_valid[b] <= |request[b];
      end
      bank_row_end   <= side_row_end;
      bank_frame_end <= side_frame_end;
      bank_conflict  <= |contested;
    end
  end

  always_ff @(posedge clk_bank) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_u[b]     <= side_u[winner[b]][U_BITS-1:BANK_BITS];
      bank_row[b]   <= side_row[winner[b]];
      bank_slot[b]  <= side_slot[winner[b]];
      bank_pixel[b] <= side_pixel[winner[b]];
    end
  end

  // --------------------------------------------------------------------------
  // Bank write register: lane writes first, clears in the free cycles
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][MACRO_BITS-1:0]  next_macro;
  logic [BANKS-1:0][WORD_PIXELS-1:0] next_lane;
  logic [BANKS-1:0][USED_BITS-1:0]   next_mask;
  logic [BANKS-1:0]                  write_from_lane;
  logic [BANKS-1:0][PIXEL_BITS-1:0]  write_pixel;
  logic                              write_row_end;
  logic                              write_frame_end;

  assign clear_ready = ~bank_valid;

  // A lane write sets its pixel and flag, a clear zeroes all four flags
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      next_macro[b] = bank_valid[b] ? bank_u[b][U_BITS-1 -: MACRO_BITS] : clear_macro[b*MACRO_BITS +: MACRO_BITS];
      next_lane[b]  = bank_valid[b] ? WORD_PIXELS'(1) << bank_u[b][BANK_BITS +: PIXEL_SELECT] : '0;
      next_mask[b]  = '0;
      for (int p = 0; p < WORD_PIXELS; p++) begin
        next_mask[b][p*PIXEL_BITS +: PIXEL_BITS] = {PIXEL_BITS{next_lane[b][p]}};
        next_mask[b][FLAG_BASE + p]              = next_lane[b][p] || !bank_valid[b];
      end
    end
  end

  // The macro select is decoded in this stage, and the mask is held bit for
  // bit, so the wrappers' falling-edge flops see plain register outputs
  // within their half cycle.
  always_ff @(posedge clk_bank) begin
    if (!core_rst_n) begin
      bank_wr_enable  <= '0;
      write_from_lane <= '0;
      write_row_end   <= 1'b0;
      write_frame_end <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < BANK_MACROS; k++) begin
          bank_wr_enable[b][k] <= (bank_valid[b] || clear_valid[b]) && (next_macro[b] == MACRO_BITS'(k));
        end
      end
      write_from_lane <= bank_valid;
      write_row_end   <= bank_row_end;
      write_frame_end <= bank_frame_end;
    end
  end

  // Word address: tile column mod 8, slot, row in the band, half of the tile
  always_ff @(posedge clk_bank) begin
    for (int b = 0; b < BANKS; b++) begin
      write_pixel[b]  <= bank_pixel[b];
      bank_wr_mask[b] <= next_mask[b];
      if (bank_valid[b]) begin
        bank_wr_address[b] <= {bank_u[b][TILE_SHIFT +: COLUMN_SELECT], bank_slot[b], bank_row[b], bank_u[b][TILE_SHIFT-1]};
      end else begin
        bank_wr_address[b] <= clear_address[b*ADDRESS_BITS +: ADDRESS_BITS];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < WORD_PIXELS; p++) begin
        bank_wr_data[b][p*PIXEL_BITS +: PIXEL_BITS] = write_pixel[b];
        bank_wr_data[b][FLAG_BASE + p]              = write_from_lane[b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reports, markers and occupancy
  // --------------------------------------------------------------------------

  logic [BANKS-1:0][MACRO_BITS-1:0] write_macro;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_macro[b] = '0;
      for (int k = 0; k < BANK_MACROS; k++) begin
        write_macro[b] = write_macro[b] | (MACRO_BITS'(k) & {MACRO_BITS{bank_wr_enable[b][k]}});
      end
      write_report_valid[b]                           = write_from_lane[b];
      write_report_tcol[b*COLUMN_BITS +: COLUMN_BITS] = {write_macro[b], bank_wr_address[b][ADDRESS_BITS-1 -: COLUMN_SELECT]};
      write_report_slot[b]                            = bank_wr_address[b][ADDRESS_BITS-1-COLUMN_SELECT];
    end
  end

  assign pipe_row_end   = write_row_end;
  assign pipe_frame_end = write_frame_end;

  assign pipe_empty = !lane_busy
                   && !(|side_valid) && !side_row_end && !side_frame_end
                   && !(|bank_valid) && !bank_row_end && !bank_frame_end
                   && !(|write_report_valid) && !write_row_end && !write_frame_end;

endmodule
