// ----------------------------------------------------------------------------
// warp_lane.sv    One lane of the affine warp datapath
// ----------------------------------------------------------------------------

module warp_lane
  import gdc_pkg::*;
#(
  parameter  int LANE   = 0,
  localparam int U_BITS = COLUMN_BITS + $clog2(TILE_WIDTH),
  localparam int V_BITS = BAND_BITS + $clog2(TILE_HEIGHT)
) (
  input  logic                       clk_lane,
  input  logic                       core_rst_n,

  // settings
  input  settings_t                  active_settings,

  // beat register
  input  logic                       beat_valid,
  input  logic [BEAT_INDEX_BITS-1:0] beat_index,
  input  logic [ROW_BITS-1:0]        row_index,
  input  logic                       row_start,
  input  logic                       row_end,
  input  logic                       frame_end,

  // window from the line buffer
  input  logic [4*PIXEL_BITS-1:0]    window,

  // owned point to the crossbar
  output logic                       lane_valid,
  output logic [U_BITS-1:0]          lane_u,
  output logic [V_BITS-1:0]          lane_v,
  output logic [PIXEL_BITS-1:0]      lane_pixel,

  // markers and occupancy, lane 0 only
  output logic                       lane_row_end,
  output logic                       lane_frame_end,
  output logic                       lane_busy
);

  // --------------------------------------------------------------------------
  // Sizes and constants
  // --------------------------------------------------------------------------

  // Forward map, rounding and guard folded into the row bases
  localparam int ROUND_SHIFT    = COEF_FRACTION - ACC_FRACTION;
  localparam int BASE_BITS      = ACC_BITS + ROUND_SHIFT;
  localparam int OFFSET_BITS    = 22;
  localparam int STEP_BITS      = 18;
  localparam int HALF_LSB       = 1 << (ROUND_SHIFT - 1);
  localparam int GUARD_WIDE     = GUARD_LSB << ROUND_SHIFT;
  localparam int ROUND_HIGH     = GUARD_WIDE + HALF_LSB;
  localparam int ROUND_LOW      = HALF_LSB - GUARD_WIDE;

  // Inverse map, operands split at bit 6
  localparam int SPLIT          = 6;
  localparam int INVERSE_COEF   = 20;
  localparam int LOW_BITS       = INVERSE_COEF + SPLIT;
  localparam int HIGH_BITS      = INVERSE_COEF + U_BITS - SPLIT;
  localparam int INVERSE_BITS   = 34;
  localparam int INTEGER_BITS   = INVERSE_BITS - COEF_FRACTION;
  localparam int KEPT_LSB       = COEF_FRACTION - WEIGHT_BITS;
  localparam int KEPT_BITS      = INVERSE_BITS - KEPT_LSB;

  // Interpolation
  localparam int BLEND_BITS     = 25;
  localparam int TOP_BITS       = PIXEL_BITS + WEIGHT_BITS;
  localparam int VERTICAL_BITS  = TOP_BITS + 1;
  localparam int HALF_WEIGHT    = WEIGHT_BITS / 2;
  localparam int SUM_BITS       = 2 * WEIGHT_BITS + PIXEL_BITS;
  localparam int PARTIAL_BITS   = SUM_BITS - HALF_WEIGHT;
  localparam int SLICE_BITS     = VERTICAL_BITS + HALF_WEIGHT;
  localparam int ROUND_OUTPUT   = 1 << (2 * WEIGHT_BITS - 1);

  localparam int STAGES         = 11;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  // The slopes are copied into the lane, so each settings bit drives one load
  // a lane, and the offsets, steps and partial products below start from
  // local registers. The settings change only at the switch, during row 0,
  // which carries no windows. Row 1 waits at the input for the tile
  // controller's pass that follows the switch, which takes far longer than
  // this copy and the offset sums.
  logic signed [17:0] coef_a;
  logic signed [17:0] coef_b;
  logic signed [27:0] coef_c;
  logic signed [17:0] coef_d;
  logic signed [17:0] coef_e;
  logic signed [27:0] coef_f;
  logic signed [19:0] coef_p;
  logic signed [19:0] coef_q;
  logic signed [31:0] coef_r;
  logic signed [19:0] coef_s;
  logic signed [19:0] coef_t;
  logic signed [31:0] coef_w;

  always_ff @(posedge clk_lane) begin
    coef_a <= active_settings.fwd_a;
    coef_b <= active_settings.fwd_b;
    coef_d <= active_settings.fwd_d;
    coef_e <= active_settings.fwd_e;
    coef_p <= active_settings.inv_p;
    coef_q <= active_settings.inv_q;
    coef_s <= active_settings.inv_s;
    coef_t <= active_settings.inv_t;
  end

  assign coef_c = active_settings.fwd_c;
  assign coef_f = active_settings.fwd_f;
  assign coef_r = active_settings.inv_r;
  assign coef_w = active_settings.inv_w;

  // --------------------------------------------------------------------------
  // Stage 1: beat position
  // --------------------------------------------------------------------------

  logic                       valid_1;
  logic                       start_1;
  logic                       exists_1;
  logic                       first_row_1;
  logic [BEAT_INDEX_BITS-1:0] column_1;
  logic [ROW_BITS-1:0]        row_1;

  always_ff @(posedge clk_lane) begin
    if (!core_rst_n) begin
      valid_1  <= 1'b0;
      start_1  <= 1'b0;
      exists_1 <= 1'b0;
    end else begin
      valid_1  <= beat_valid;
      start_1  <= row_start;
      exists_1 <= beat_valid && (row_index != '0) && ((LANE != 0) || (beat_index != '0));
    end
  end

  always_ff @(posedge clk_lane) begin
    first_row_1 <= (row_index == ROW_BITS'(1));
    column_1    <= beat_index;
    row_1       <= row_index;
  end

  // --------------------------------------------------------------------------
  // Corner offsets and column steps
  // --------------------------------------------------------------------------

  // Each axis keeps only the two corners that bound the window. A > 0 and
  // E > 0 are checked at commit, so the sign of B (D) picks those corners.
  logic signed [17:0]            b_positive;
  logic signed [17:0]            b_negative;
  logic signed [17:0]            d_positive;
  logic signed [17:0]            d_negative;
  logic signed [OFFSET_BITS-1:0] offset_u_high;
  logic signed [OFFSET_BITS-1:0] offset_u_low;
  logic signed [OFFSET_BITS-1:0] offset_v_high;
  logic signed [OFFSET_BITS-1:0] offset_v_low;
  logic signed [STEP_BITS-1:0]   step_u;
  logic signed [STEP_BITS-1:0]   step_v;

  assign b_positive = coef_b[17] ? '0 : coef_b;
  assign b_negative = coef_b[17] ? coef_b : '0;
  assign d_positive = coef_d[17] ? '0 : coef_d;
  assign d_negative = coef_d[17] ? coef_d : '0;

  always_ff @(posedge clk_lane) begin
    offset_u_high <= OFFSET_BITS'(coef_a * LANE) + OFFSET_BITS'(b_positive) + OFFSET_BITS'(ROUND_HIGH);
    offset_u_low  <= OFFSET_BITS'(coef_a * (LANE - 1)) + OFFSET_BITS'(b_negative) + OFFSET_BITS'(ROUND_LOW);
    offset_v_high <= OFFSET_BITS'(coef_d * (LANE - 1)) + OFFSET_BITS'(d_positive) + OFFSET_BITS'(coef_e)
                   + OFFSET_BITS'(ROUND_HIGH);
    offset_v_low  <= OFFSET_BITS'(coef_d * (LANE - 1)) + OFFSET_BITS'(d_negative) + OFFSET_BITS'(ROUND_LOW);
    step_u        <= STEP_BITS'((coef_a * LANES + HALF_LSB) >>> ROUND_SHIFT);
    step_v        <= STEP_BITS'((coef_d * LANES + HALF_LSB) >>> ROUND_SHIFT);
  end

  // --------------------------------------------------------------------------
  // Stage 2: exact row bases
  // --------------------------------------------------------------------------

  // Row 1 loads the offset and the constant term, and every later row adds
  // B (E) once, so the base stays exact at 16 fraction bits.
  logic [BASE_BITS-1:0] base_u_high;
  logic [BASE_BITS-1:0] base_u_low;
  logic [BASE_BITS-1:0] base_v_high;
  logic [BASE_BITS-1:0] base_v_low;
  logic [BASE_BITS-1:0] start_u_high;
  logic [BASE_BITS-1:0] start_u_low;
  logic [BASE_BITS-1:0] start_v_high;
  logic [BASE_BITS-1:0] start_v_low;
  logic [BASE_BITS-1:0] row_step_u;
  logic [BASE_BITS-1:0] row_step_v;

  assign start_u_high = first_row_1 ? coef_c : base_u_high;
  assign start_u_low  = first_row_1 ? coef_c : base_u_low;
  assign start_v_high = first_row_1 ? coef_f : base_v_high;
  assign start_v_low  = first_row_1 ? coef_f : base_v_low;

  assign row_step_u   = BASE_BITS'(coef_b);
  assign row_step_v   = BASE_BITS'(coef_e);

  always_ff @(posedge clk_lane) begin
    if (start_1) begin
      base_u_high <= start_u_high + (first_row_1 ? BASE_BITS'(offset_u_high) : row_step_u);
      base_u_low  <= start_u_low + (first_row_1 ? BASE_BITS'(offset_u_low) : row_step_u);
      base_v_high <= start_v_high + (first_row_1 ? BASE_BITS'(offset_v_high) : row_step_v);
      base_v_low  <= start_v_low + (first_row_1 ? BASE_BITS'(offset_v_low) : row_step_v);
    end
  end

  logic                       valid_2;
  logic                       start_2;
  logic                       exists_2;
  logic [BEAT_INDEX_BITS-1:0] column_2;
  logic [ROW_BITS-1:0]        row_2;

  always_ff @(posedge clk_lane) begin
    if (!core_rst_n) begin
      valid_2  <= 1'b0;
      start_2  <= 1'b0;
      exists_2 <= 1'b0;
    end else begin
      valid_2  <= valid_1;
      start_2  <= start_1;
      exists_2 <= exists_1;
    end
  end

  always_ff @(posedge clk_lane) begin
    column_2 <= column_1;
    row_2    <= row_1;
  end

  // --------------------------------------------------------------------------
  // Stage 3: corner accumulators
  // --------------------------------------------------------------------------

  // The accumulators hold umax + G, umin - G, vmax + G and vmin - G in units
  // of 2^-12. This add and its restart select are the critical path.
  logic [ACC_BITS-1:0] u_high;
  logic [ACC_BITS-1:0] u_low;
  logic [ACC_BITS-1:0] v_high;
  logic [ACC_BITS-1:0] v_low;

  always_ff @(posedge clk_lane) begin
    if (valid_2) begin
      if (start_2) begin
        u_high <= base_u_high[BASE_BITS-1:ROUND_SHIFT];
        u_low  <= base_u_low[BASE_BITS-1:ROUND_SHIFT];
        v_high <= base_v_high[BASE_BITS-1:ROUND_SHIFT];
        v_low  <= base_v_low[BASE_BITS-1:ROUND_SHIFT];
      end else begin
        u_high <= u_high + ACC_BITS'(step_u);
        u_low  <= u_low + ACC_BITS'(step_u);
        v_high <= v_high + ACC_BITS'(step_v);
        v_low  <= v_low + ACC_BITS'(step_v);
      end
    end
  end

  logic                       exists_3;
  logic [BEAT_INDEX_BITS-1:0] column_3;
  logic [ROW_BITS-1:0]        row_3;

  always_ff @(posedge clk_lane) begin
    if (!core_rst_n) begin
      exists_3 <= 1'b0;
    end else begin
      exists_3 <= exists_2;
    end
  end

  always_ff @(posedge clk_lane) begin
    column_3 <= column_2;
    row_3    <= row_2;
  end

  // --------------------------------------------------------------------------
  // Stage 4: nomination and output range
  // --------------------------------------------------------------------------

  logic u_reaches;
  logic v_reaches;
  logic u_in_range;
  logic v_in_range;

  assign u_reaches  = $signed({u_high[ACC_BITS-1:ACC_FRACTION], {ACC_FRACTION{1'b0}}}) >= $signed(u_low);
  assign v_reaches  = $signed({v_high[ACC_BITS-1:ACC_FRACTION], {ACC_FRACTION{1'b0}}}) >= $signed(v_low);
  assign u_in_range = !u_high[ACC_BITS-1]
                   && (u_high[ACC_FRACTION +: U_BITS] < {active_settings.out_tcols, {$clog2(TILE_WIDTH){1'b0}}});
  assign v_in_range = !v_high[ACC_BITS-1]
                   && ({1'b0, v_high[ACC_FRACTION +: V_BITS]} < {active_settings.out_bands, {$clog2(TILE_HEIGHT){1'b0}}});

  logic                       candidate_4;
  logic [U_BITS-1:0]          u_4;
  logic [V_BITS-1:0]          v_4;
  logic [BEAT_INDEX_BITS-1:0] column_4;
  logic [ROW_BITS-1:0]        row_4;

  always_ff @(posedge clk_lane) begin
    if (!core_rst_n) begin
      candidate_4 <= 1'b0;
    end else begin
      candidate_4 <= exists_3 && u_reaches && v_reaches && u_in_range && v_in_range;
    end
  end

  always_ff @(posedge clk_lane) begin
    u_4      <= u_high[ACC_FRACTION +: U_BITS];
    v_4      <= v_high[ACC_FRACTION +: V_BITS];
    column_4 <= column_3;
    row_4    <= row_3;
  end

  // --------------------------------------------------------------------------
  // Stage 5: inverse map partial products
  // --------------------------------------------------------------------------

  // The window corner (x, y0) is subtracted from the integer parts of R and W,
  // so the ownership check becomes a test for a zero integer part.
  logic [ROW_BITS-1:0]              window_x;
  logic [ROW_BITS-1:0]              window_y;
  logic signed [U_BITS-SPLIT:0]     u_part_high;
  logic signed [SPLIT:0]            u_part_low;
  logic signed [V_BITS-SPLIT:0]     v_part_high;
  logic signed [SPLIT:0]            v_part_low;

  assign window_x    = ROW_BITS'(LANES * column_4 + LANE - 1);
  assign window_y    = row_4 - 1'b1;
  assign u_part_low  = $signed({1'b0, u_4[SPLIT-1:0]});
  assign u_part_high = $signed({1'b0, u_4[U_BITS-1:SPLIT]});
  assign v_part_low  = $signed({1'b0, v_4[SPLIT-1:0]});
  assign v_part_high = $signed({1'b0, v_4[V_BITS-1:SPLIT]});

  logic                             candidate_5;
  logic [U_BITS-1:0]                u_5;
  logic [V_BITS-1:0]                v_5;
  logic signed [LOW_BITS-1:0]       pu_low_5;
  logic signed [HIGH_BITS-1:0]      pu_high_5;
  logic signed [LOW_BITS-1:0]       qv_low_5;
  logic signed [HIGH_BITS-1:0]      qv_high_5;
  logic signed [LOW_BITS-1:0]       su_low_5;
  logic signed [HIGH_BITS-1:0]      su_high_5;
  logic signed [LOW_BITS-1:0]       tv_low_5;
  logic signed [HIGH_BITS-1:0]      tv_high_5;
  logic signed [INTEGER_BITS-1:0]   x_offset_5;
  logic signed [INTEGER_BITS-1:0]   y_offset_5;

  always_ff @(posedge clk_lane) begin
    if (!core_rst_n) begin
      candidate_5 <= 1'b0;
    end else begin
      candidate_5 <= candidate_4;
    end
  end

  always_ff @(posedge clk_lane) begin
    u_5        <= u_4;
    v_5        <= v_4;
    pu_low_5   <= coef_p * u_part_low;
    pu_high_5  <= coef_p * u_part_high;
    qv_low_5   <= coef_q * v_part_low;
    qv_high_5  <= coef_q * v_part_high;
    su_low_5   <= coef_s * u_part_low;
    su_high_5  <= coef_s * u_part_high;
    tv_low_5   <= coef_t * v_part_low;
    tv_high_5  <= coef_t * v_part_high;
    x_offset_5 <= INTEGER_BITS'($signed(coef_r[31:COEF_FRACTION])) - INTEGER_BITS'(window_x);
    y_offset_5 <= INTEGER_BITS'($signed(coef_w[31:COEF_FRACTION])) - INTEGER_BITS'(window_y);
  end

  // --------------------------------------------------------------------------
  // Stage 6: inverse map partial sums
  // --------------------------------------------------------------------------

  logic                           candidate_6;
  logic [U_BITS-1:0]              u_6;
  logic [V_BITS-1:0]              v_6;
  logic signed [INVERSE_BITS-1:0] x_pu_6;
  logic signed [INVERSE_BITS-1:0] x_qv_6;
  logic signed [INVERSE_BITS-1:0] y_su_6;
  logic signed [INVERSE_BITS-1:0] y_tv_6;

  always_ff @(posedge clk_lane) begin
    if (!core_rst_n) begin
      candidate_6 <= 1'b0;
    end else begin
      candidate_6 <= candidate_5;
    end
  end

  always_ff @(posedge clk_lane) begin
    u_6    <= u_5;
    v_6    <= v_5;
    x_pu_6 <= INVERSE_BITS'(pu_low_5) + (INVERSE_BITS'(pu_high_5) <<< SPLIT)
            + $signed({x_offset_5, coef_r[COEF_FRACTION-1:0]});
    x_qv_6 <= INVERSE_BITS'(qv_low_5) + (INVERSE_BITS'(qv_high_5) <<< SPLIT);
    y_su_6 <= INVERSE_BITS'(su_low_5) + (INVERSE_BITS'(su_high_5) <<< SPLIT)
            + $signed({y_offset_5, coef_w[COEF_FRACTION-1:0]});
    y_tv_6 <= INVERSE_BITS'(tv_low_5) + (INVERSE_BITS'(tv_high_5) <<< SPLIT);
  end

  // --------------------------------------------------------------------------
  // Stage 7: inverse map relative to the window
  // --------------------------------------------------------------------------

  logic [INVERSE_BITS-1:0] x_relative;
  logic [INVERSE_BITS-1:0] y_relative;

  assign x_relative = x_pu_6 + x_qv_6;
  assign y_relative = y_su_6 + y_tv_6;

  logic                 candidate_7;
  logic [U_BITS-1:0]    u_7;
  logic [V_BITS-1:0]    v_7;
  logic [KEPT_BITS-1:0] x_relative_7;
  logic [KEPT_BITS-1:0] y_relative_7;

  always_ff @(posedge clk_lane) begin
    if (!core_rst_n) begin
      candidate_7 <= 1'b0;
    end else begin
      candidate_7 <= candidate_6;
    end
  end

  always_ff @(posedge clk_lane) begin
    u_7          <= u_6;
    v_7          <= v_6;
    x_relative_7 <= x_relative[INVERSE_BITS-1:KEPT_LSB];
    y_relative_7 <= y_relative[INVERSE_BITS-1:KEPT_LSB];
  end

  // --------------------------------------------------------------------------
  // Stage 8: ownership, weights and pixel differences
  // --------------------------------------------------------------------------

  logic [PIXEL_BITS-1:0] pixel_00;
  logic [PIXEL_BITS-1:0] pixel_10;
  logic [PIXEL_BITS-1:0] pixel_01;
  logic [PIXEL_BITS-1:0] pixel_11;
  logic                  owned;

  assign pixel_00 = window[0*PIXEL_BITS +: PIXEL_BITS];
  assign pixel_10 = window[1*PIXEL_BITS +: PIXEL_BITS];
  assign pixel_01 = window[2*PIXEL_BITS +: PIXEL_BITS];
  assign pixel_11 = window[3*PIXEL_BITS +: PIXEL_BITS];

  assign owned    = candidate_7
                 && (x_relative_7[KEPT_BITS-1:WEIGHT_BITS] == '0)
                 && (y_relative_7[KEPT_BITS-1:WEIGHT_BITS] == '0);

  logic                         owned_8;
  logic [U_BITS-1:0]            u_8;
  logic [V_BITS-1:0]            v_8;
  logic [WEIGHT_BITS-1:0]       weight_x_8;
  logic [WEIGHT_BITS-1:0]       weight_y_8;
  logic [PIXEL_BITS-1:0]        top_left_8;
  logic signed [PIXEL_BITS:0]   top_delta_8;
  logic signed [PIXEL_BITS:0]   left_delta_8;
  logic signed [PIXEL_BITS+1:0] cross_delta_8;

  always_ff @(posedge clk_lane) begin
    if (!core_rst_n) begin
      owned_8 <= 1'b0;
    end else begin
      owned_8 <= owned;
    end
  end

  always_ff @(posedge clk_lane) begin
    u_8           <= u_7;
    v_8           <= v_7;
    weight_x_8    <= x_relative_7[WEIGHT_BITS-1:0];
    weight_y_8    <= y_relative_7[WEIGHT_BITS-1:0];
    top_left_8    <= pixel_00;
    top_delta_8   <= $signed({1'b0, pixel_10}) - $signed({1'b0, pixel_00});
    left_delta_8  <= $signed({1'b0, pixel_01}) - $signed({1'b0, pixel_00});
    cross_delta_8 <= $signed({2'b0, pixel_11}) - $signed({2'b0, pixel_10})
                   - $signed({2'b0, pixel_01}) + $signed({2'b0, pixel_00});
  end

  // --------------------------------------------------------------------------
  // Stage 9: horizontal interpolation
  // --------------------------------------------------------------------------

  // The vertical difference (bottom - top) is interpolated directly from the
  // pixel differences, so the second lerp needs no subtraction.
  logic signed [WEIGHT_BITS:0]  weight_x;
  logic signed [BLEND_BITS-1:0] top_row;
  logic signed [BLEND_BITS-1:0] vertical;

  assign weight_x = $signed({1'b0, weight_x_8});
  assign top_row  = $signed({{(BLEND_BITS-TOP_BITS){1'b0}}, top_left_8, {WEIGHT_BITS{1'b0}}})
                  + top_delta_8 * weight_x;
  assign vertical = BLEND_BITS'($signed({left_delta_8, {WEIGHT_BITS{1'b0}}})) + cross_delta_8 * weight_x;

  logic                            owned_9;
  logic [U_BITS-1:0]               u_9;
  logic [V_BITS-1:0]               v_9;
  logic [WEIGHT_BITS-1:0]          weight_y_9;
  logic [TOP_BITS-1:0]             top_9;
  logic signed [VERTICAL_BITS-1:0] vertical_9;

  always_ff @(posedge clk_lane) begin
    if (!core_rst_n) begin
      owned_9 <= 1'b0;
    end else begin
      owned_9 <= owned_8;
    end
  end

  always_ff @(posedge clk_lane) begin
    u_9        <= u_8;
    v_9        <= v_8;
    weight_y_9 <= weight_y_8;
    top_9      <= top_row[TOP_BITS-1:0];
    vertical_9 <= vertical[VERTICAL_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Stage 10: vertical interpolation, low and high weight bits
  // --------------------------------------------------------------------------

  logic signed [HALF_WEIGHT:0]  weight_y_low;
  logic signed [HALF_WEIGHT:0]  weight_y_high;
  logic signed [SUM_BITS:0]     partial;

  assign weight_y_low  = $signed({1'b0, weight_y_9[HALF_WEIGHT-1:0]});
  assign weight_y_high = $signed({1'b0, weight_y_9[WEIGHT_BITS-1:HALF_WEIGHT]});
  assign partial       = $signed({1'b0, top_9, {WEIGHT_BITS{1'b0}}}) + vertical_9 * weight_y_low + ROUND_OUTPUT;

  logic                         owned_10;
  logic [U_BITS-1:0]            u_10;
  logic [V_BITS-1:0]            v_10;
  logic [PARTIAL_BITS-1:0]      partial_10;
  logic signed [SLICE_BITS-1:0] slice_10;

  always_ff @(posedge clk_lane) begin
    if (!core_rst_n) begin
      owned_10 <= 1'b0;
    end else begin
      owned_10 <= owned_9;
    end
  end

  always_ff @(posedge clk_lane) begin
    u_10       <= u_9;
    v_10       <= v_9;
    partial_10 <= partial[SUM_BITS-1:HALF_WEIGHT];
    slice_10   <= vertical_9 * weight_y_high;
  end

  // --------------------------------------------------------------------------
  // Stage 11: rounding and output register
  // --------------------------------------------------------------------------

  // Stage 10 drops the five low bits of the partial sum. The high slice adds
  // above them, so they carry nothing into the result.
  logic signed [PARTIAL_BITS:0] total;

  assign total = $signed({1'b0, partial_10}) + slice_10;

  always_ff @(posedge clk_lane) begin
    if (!core_rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= owned_10;
    end
  end

  always_ff @(posedge clk_lane) begin
    lane_u     <= u_10;
    lane_v     <= v_10;
    lane_pixel <= total[PARTIAL_BITS-1 -: PIXEL_BITS];
  end

  // --------------------------------------------------------------------------
  // Markers and occupancy
  // --------------------------------------------------------------------------

  if (LANE == 0) begin : g_markers

    logic [STAGES:3] occupied;
    logic [STAGES:1] row_end_stage;
    logic [STAGES:1] frame_end_stage;

    always_ff @(posedge clk_lane) begin
      if (!core_rst_n) begin
        occupied        <= '0;
        row_end_stage   <= '0;
        frame_end_stage <= '0;
      end else begin
        occupied        <= {occupied[STAGES-1:3], valid_2};
        row_end_stage   <= {row_end_stage[STAGES-1:1], row_end};
        frame_end_stage <= {frame_end_stage[STAGES-1:1], frame_end};
      end
    end

    assign lane_row_end   = row_end_stage[STAGES];
    assign lane_frame_end = frame_end_stage[STAGES];
    assign lane_busy      = valid_1 || valid_2 || (|occupied) || (|row_end_stage) || (|frame_end_stage);

  end else begin : g_markers

    assign lane_row_end   = 1'b0;
    assign lane_frame_end = 1'b0;
    assign lane_busy      = 1'b0;

  end

endmodule
