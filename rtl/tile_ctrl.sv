// ----------------------------------------------------------------------------
// tile_ctrl.sv    Tile slot table, band passes and tile hand-off
// ----------------------------------------------------------------------------

module tile_ctrl
  import gdc_pkg::*;
#(
  localparam int MACRO_BITS = $clog2(BANK_MACROS)
) (
  // clocks and reset
  input  logic                                    clk_core,
  input  logic                                    clk_table,
  input  logic                                    core_rst_n,

  // settings and frame sequence
  input  settings_t                               active_settings,
  input  logic                                    settings_switch,
  input  logic                                    frame_start,
  input  logic                                    pipe_row_end,
  input  logic                                    pipe_frame_end,

  // input control and status
  output logic [11:0]                             rows_allowed,
  output logic                                    final_pass_done,
  output logic                                    initial_pass_done,
  output logic [COLUMN_BITS-1:0]                  settled_columns,
  output logic                                    settled_row_two,
  output logic                                    clear_all_done,
  output logic                                    table_enable,
  output logic                                    tile_busy,

  // store columns and slot map
  output logic [COLUMN_BITS-1:0]                  store_offset,
  output logic [COLUMN_BITS:0]                    store_wrap,
  output logic [TILE_COLUMNS*SLOTS-1:0]           slot_map_valid,
  output logic [TILE_COLUMNS*SLOTS-1:0]           slot_map_slot,
  output logic [TILE_COLUMNS*SLOTS*BAND_BITS-1:0] slot_map_band,

  // write reports
  input  logic [BANKS-1:0]                        write_report_valid,
  input  logic [BANKS*COLUMN_BITS-1:0]            write_report_tcol,
  input  logic [BANKS-1:0]                        write_report_slot,

  // flag clears
  output logic [BANKS-1:0]                        clear_valid,
  output logic [BANKS*MACRO_BITS-1:0]             clear_macro,
  output logic [BANKS*ADDRESS_BITS-1:0]           clear_address,
  input  logic [BANKS-1:0]                        clear_ready,

  // tile messages, sending end
  output logic                                    tile_message_valid,
  input  logic                                    tile_message_ready,
  output tile_message_t                           tile_message,

  // slot releases, receiving end
  input  logic                                    release_message_valid,
  output logic                                    release_message_ready,
  input  release_message_t                        release_message
);

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int SLOT_COUNT     = TILE_COLUMNS * SLOTS;
  localparam int RANK_BITS      = BAND_BITS + 1;
  localparam int MARGIN_BITS    = 33;
  localparam int MARGIN_MSB     = MARGIN_BITS - 1;
  localparam int GROUP_COLUMNS  = 8;
  localparam int GROUPS         = TILE_COLUMNS / GROUP_COLUMNS;
  localparam int GROUP_BITS     = $clog2(GROUP_COLUMNS);
  localparam int SCAN_BITS      = 3;
  localparam int CLEAR_BITS     = MACRO_BITS + ADDRESS_BITS;
  localparam int SLOT_WORDS     = 8;
  localparam int SLOT_WORD_BITS = $clog2(SLOT_WORDS);

  // Last word of the reset clear
  localparam logic [CLEAR_BITS-1:0] CLEAR_LAST = CLEAR_BITS'(BANK_MACROS * 128 - 1);

  localparam logic [2:0] SLOT_FREE     = 3'd0;
  localparam logic [2:0] SLOT_FILLING  = 3'd1;
  localparam logic [2:0] SLOT_DONE     = 3'd2;
  localparam logic [2:0] SLOT_DRAINING = 3'd3;
  localparam logic [2:0] SLOT_CLEARING = 3'd4;

  localparam logic [3:0] CURSOR_IDLE       = 4'd0;
  localparam logic [3:0] CURSOR_LOAD       = 4'd1;
  localparam logic [3:0] CURSOR_SUB_T      = 4'd2;
  localparam logic [3:0] CURSOR_ADD_FOUR_T = 4'd3;
  localparam logic [3:0] CURSOR_SUB_ROW    = 4'd4;
  localparam logic [3:0] CURSOR_ADD_SLOPE  = 4'd5;
  localparam logic [3:0] CURSOR_SUB_S      = 4'd6;
  localparam logic [3:0] CURSOR_ROW_STEP   = 4'd7;
  localparam logic [3:0] CURSOR_ROW_TARGET = 4'd8;
  localparam logic [3:0] CURSOR_SEARCH     = 4'd9;
  localparam logic [3:0] CURSOR_SWEEP      = 4'd10;
  localparam logic [3:0] CURSOR_DRAIN      = 4'd11;

  localparam logic [RANK_BITS:0] DELTA_PLUS_ONE  = (RANK_BITS+1)'(1);
  localparam logic [RANK_BITS:0] DELTA_MINUS_ONE = '1;

  localparam logic [SCAN_BITS-1:0] SCAN_DECIDE = 3'd0;
  localparam logic [SCAN_BITS-1:0] SCAN_FIRST  = 3'd1;
  localparam logic [SCAN_BITS-1:0] SCAN_LAST   = 3'd7;

  // --------------------------------------------------------------------------
  // Always-on event capture and table clock enable
  // --------------------------------------------------------------------------

  logic                         row_end_event_q;
  logic                         frame_end_event_q;
  logic                         switch_event_q;
  logic                         start_event_q;
  logic [BANKS-1:0]             report_valid_q;
  logic [BANKS*COLUMN_BITS-1:0] report_tcol_q;
  logic [BANKS-1:0]             report_slot_q;
  logic                         enable_hold_q;
  logic                         table_activity;
  logic                         work_q;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      row_end_event_q   <= 1'b0;
      frame_end_event_q <= 1'b0;
      switch_event_q    <= 1'b0;
      start_event_q     <= 1'b0;
      report_valid_q    <= '0;
      enable_hold_q     <= 1'b1;
    end else begin
      row_end_event_q   <= pipe_row_end;
      frame_end_event_q <= pipe_frame_end;
      switch_event_q    <= settings_switch;
      start_event_q     <= frame_start;
      report_valid_q    <= write_report_valid;
      enable_hold_q     <= table_activity;
    end
  end

  always_ff @(posedge clk_core) begin
    report_tcol_q <= write_report_tcol;
    report_slot_q <= write_report_slot;
  end

  // Each event reaches the table in one core cycle with its clock on. The
  // hold adds a cycle so that the registered work flag sees the last edge.
  assign table_activity = !core_rst_n
                       || row_end_event_q
                       || frame_end_event_q
                       || switch_event_q
                       || start_event_q
                       || (|report_valid_q)
                       || release_message_valid
                       || work_q;

  assign table_enable = table_activity || enable_hold_q;

  // --------------------------------------------------------------------------
  // Slot table views
  // --------------------------------------------------------------------------

  logic [2:0]               slot_state    [SLOT_COUNT];
  logic [BAND_BITS-1:0]     slot_band     [SLOT_COUNT];
  logic [SLOT_COUNT-1:0]    slot_tag;
  logic [SLOT_COUNT-1:0]    slot_free;
  logic [SLOT_COUNT-1:0]    slot_filling;
  logic [SLOT_COUNT-1:0]    slot_done;
  logic [SLOT_COUNT-1:0]    slot_available;
  logic [SLOT_COUNT-1:0]    report_hit;
  logic [RANK_BITS-1:0]     column_rank   [TILE_COLUMNS];
  logic [TILE_COLUMNS-1:0]  column_pointer;
  logic [TILE_COLUMNS-1:0]  column_short_band;
  logic [TILE_COLUMNS-1:0]  column_short_next;
  logic [TILE_COLUMNS-1:0]  column_short;
  logic [TILE_COLUMNS-1:0]  column_due;

  always_comb begin
    for (int i = 0; i < SLOT_COUNT; i++) begin
      slot_free[i]      = slot_state[i] == SLOT_FREE;
      slot_filling[i]   = slot_state[i] == SLOT_FILLING;
      slot_done[i]      = slot_state[i] == SLOT_DONE;
      slot_available[i] = (slot_state[i] == SLOT_FREE)
                       || (slot_state[i] == SLOT_DRAINING)
                       || (slot_state[i] == SLOT_CLEARING);
    end
  end

  always_comb begin
    for (int i = 0; i < SLOT_COUNT; i++) begin
      report_hit[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (report_valid_q[b]
            && (report_tcol_q[b*COLUMN_BITS +: COLUMN_BITS] == COLUMN_BITS'(i / SLOTS))
            && (report_slot_q[b] == 1'((i % SLOTS)))) begin
          report_hit[i] = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame sequence
  // --------------------------------------------------------------------------

  logic        frame_tag_q;
  logic        frame_open_q;
  logic        awaiting_switch_q;
  logic        row_end_pending_q;
  logic        frame_end_pending_q;
  logic        switch_pending_q;
  logic [1:0]  eof_pending_q;
  logic [11:0] rows_allowed_q;
  logic        initial_pass_done_q;
  descriptor_t descriptor_q [2];
  descriptor_t frame_descriptor;

  logic [3:0]  cursor_state_q;
  logic        cursor_search_q;
  logic        request_valid_q;
  logic        pass_finish_q;
  logic        swept_q;
  logic        any_short_q;
  logic        pass_settled;
  logic        cursor_idle;
  logic        frame_end_apply;
  logic        switch_apply;
  logic        row_pass_start;
  logic        row_zero_start;
  logic        row_zero_q;
  logic        send_eof;
  logic        eof_tag;

  assign cursor_idle     = cursor_state_q == CURSOR_IDLE;
  assign frame_end_apply = cursor_idle && frame_end_pending_q && !request_valid_q;
  assign switch_apply    = cursor_idle && !frame_end_pending_q && switch_pending_q;
  assign row_pass_start  = cursor_idle && !frame_end_pending_q && !switch_pending_q
                        && row_end_pending_q && frame_open_q;
  assign row_zero_start  = row_pass_start && cursor_search_q && !row_zero_q;

  // Clears come before the event sets, so an event in the same cycle stays
  always_ff @(posedge clk_table) begin
    if (!core_rst_n) begin
      frame_tag_q         <= 1'b0;
      frame_open_q        <= 1'b0;
      awaiting_switch_q   <= 1'b0;
      row_end_pending_q   <= 1'b0;
      frame_end_pending_q <= 1'b0;
      switch_pending_q    <= 1'b0;
      eof_pending_q       <= '0;
    end else begin
      if (frame_end_apply) begin
        frame_end_pending_q <= 1'b0;
        row_end_pending_q   <= 1'b0;
        frame_open_q        <= 1'b0;
        if (frame_open_q) begin
          eof_pending_q[frame_tag_q] <= 1'b1;
        end
      end

      if (switch_apply) begin
        switch_pending_q <= 1'b0;
        frame_tag_q      <= !frame_tag_q;
        frame_open_q     <= 1'b1;
      end

      if (row_pass_start) begin
        row_end_pending_q <= 1'b0;
      end

      if (send_eof) begin
        eof_pending_q[eof_tag] <= 1'b0;
      end

      if (row_end_event_q && !frame_end_event_q) begin
        row_end_pending_q <= 1'b1;
      end

      if (frame_end_event_q) begin
        frame_end_pending_q <= 1'b1;
      end

      if (switch_event_q) begin
        switch_pending_q  <= 1'b1;
        awaiting_switch_q <= 1'b0;
      end else if (start_event_q) begin
        awaiting_switch_q <= 1'b1;
      end
    end
  end

  // Each frame's store columns start where the previous frame's ended, modulo
  // 40, so a frame shares store columns with the one before only when the two
  // have more than 40 tile columns together, and then only its highest tile
  // columns, which rows 1 and 2 reach last. The switch comes after the
  // previous frame's last write.
  logic [COLUMN_BITS-1:0] store_offset_q;
  logic [COLUMN_BITS-1:0] next_offset_q;

  always_ff @(posedge clk_table) begin
    if (!core_rst_n) begin
      store_offset_q <= '0;
      next_offset_q  <= '0;
    end else if (switch_apply) begin
      store_offset_q <= next_offset_q;
      next_offset_q  <= store_sum(next_offset_q, active_settings.out_tcols);
    end
  end

  assign frame_descriptor.dst_base     = active_settings.dst_base;
  assign frame_descriptor.dst_stride   = active_settings.dst_stride;
  assign frame_descriptor.fill         = active_settings.fill;
  assign frame_descriptor.out_tcols    = active_settings.out_tcols;
  assign frame_descriptor.out_bands    = active_settings.out_bands;
  assign frame_descriptor.store_offset = next_offset_q;

  // Descriptor under the new tag
  always_ff @(posedge clk_table) begin
    if (switch_apply) begin
      descriptor_q[!frame_tag_q] <= frame_descriptor;
    end
  end

  // The pass of row 0 searches from tile column 0 again, like the pass of
  // row -1, so that row 2 can follow its settled prefix.
  always_ff @(posedge clk_table) begin
    if (!core_rst_n || switch_apply) begin
      row_zero_q <= 1'b0;
    end else if (row_zero_start) begin
      row_zero_q <= 1'b1;
    end
  end

  // Row limit and row -1 flag
  always_ff @(posedge clk_table) begin
    if (!core_rst_n) begin
      rows_allowed_q      <= '0;
      initial_pass_done_q <= 1'b0;
    end else if (start_event_q) begin
      rows_allowed_q      <= '0;
      initial_pass_done_q <= 1'b0;
    end else if (pass_finish_q && !awaiting_switch_q) begin
      if (cursor_search_q && !row_zero_q) begin
        rows_allowed_q      <= 12'd1;
        initial_pass_done_q <= 1'b1;
      end else begin
        rows_allowed_q <= rows_allowed_q + 12'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pass cursor
  // --------------------------------------------------------------------------

  // The margins hold, for band r of column t at the pass of row y, with
  // Y = W + 32 t S + 4 r T:
  //   last       Y + 3T + max(0, 31S) - y       negative: band r complete
  //   prior      last - 4T                      negative: band r - 1 complete
  //   first      Y + min(0, 31S) - (y + 2)      negative: band r needs a slot
  //   next first first + 4T                     negative: band r + 1 needs a slot
  // They step by 4T a band, 32S a column and one row a pass, and stay below
  // 2^32 in magnitude for any 20-bit S and T. A step takes two cycles: the
  // action and addend are registered first, so the add runs from registers.
  // Row 0 carries no windows, so the passes of rows -1 and 0 both take
  // y = 0 in last and prior. Both search from a fresh load, the pass of row 0
  // with two rows taken from the first margins.

  localparam int OPERAND_FOUR_T   = 0;
  localparam int OPERAND_SLOPE    = 1;
  localparam int OPERAND_T        = 2;
  localparam int OPERAND_S        = 3;
  localparam int OPERAND_ROW      = 4;
  localparam int OPERAND_TWO_ROWS = 5;

  logic [MARGIN_BITS-1:0] last_margin_q;
  logic [MARGIN_BITS-1:0] prior_margin_q;
  logic [MARGIN_BITS-1:0] first_margin_q;
  logic [MARGIN_BITS-1:0] next_first_margin_q;
  logic [COLUMN_BITS-1:0] cursor_column_q;
  logic [RANK_BITS-1:0]   cursor_band_q;
  logic                   cursor_ascending_q;
  logic                   cursor_at_end_q;
  logic                   cursor_below_end_q;
  logic                   cursor_next_below_q;
  logic                   cursor_above_zero_q;
  logic [RANK_BITS-1:0]   cursor_target_q;
  logic [RANK_BITS:0]     cursor_delta_q;
  logic                   cursor_delta_zero_q;
  logic                   cursor_delta_negative_q;

  logic                   step_load_q;
  logic [3:0]             step_enable_q;
  logic [MARGIN_BITS-1:0] step_addend_q;
  logic                   step_carry_q;
  logic                   step_band_up_q;
  logic                   step_band_down_q;
  logic                   step_column_q;
  logic                   step_seek_q;

  logic [COLUMN_BITS-1:0] column_count;
  logic [RANK_BITS-1:0]   band_count;
  logic [MARGIN_BITS-1:0] slope_t;
  logic [MARGIN_BITS-1:0] slope_s;
  logic [MARGIN_BITS-1:0] offset_w;
  logic                   slope_s_negative;

  logic                   abort;
  logic                   stepping;
  logic                   deciding;
  logic                   emit_room;
  logic                   emit;
  logic                   emit_complete;
  logic                   sweep_done;
  logic                   band_up;
  logic                   band_down;
  logic                   column_step;
  logic                   seek;
  logic [3:0]             cursor_state_next;
  logic                   next_load;
  logic [3:0]             next_enable;
  logic [5:0]             next_operand;
  logic                   next_negate;
  logic [MARGIN_BITS-1:0] operand;
  logic [COLUMN_BITS:0]   target_column;
  logic [COLUMN_BITS:0]   target_index;
  logic [RANK_BITS-1:0]   target_read;
  logic [COLUMN_BITS-1:0] end_column;
  logic [COLUMN_BITS-1:0] next_column;
  logic [COLUMN_BITS-1:0] retry_scan_q;
  logic [COLUMN_BITS-1:0] retry_column_q;
  logic [COLUMN_BITS-1:0] retry_check;
  logic                   retry_step;
  logic                   cleared_valid_q;
  logic [COLUMN_BITS-1:0] cleared_column_q;
  logic                   retry_enable;
  logic                   retry_hit;
  logic                   retry_short_band;
  logic                   retry_short_next;

  assign column_count     = active_settings.out_tcols;
  assign band_count       = active_settings.out_bands;
  assign slope_t          = {{(MARGIN_BITS-20){active_settings.inv_t[19]}}, active_settings.inv_t};
  assign slope_s          = {{(MARGIN_BITS-20){active_settings.inv_s[19]}}, active_settings.inv_s};
  assign offset_w         = {{(MARGIN_BITS-32){active_settings.inv_w[31]}}, active_settings.inv_w};
  assign slope_s_negative = active_settings.inv_s[19];

  assign abort    = frame_end_pending_q && !cursor_idle;
  assign stepping = step_band_up_q || step_band_down_q || step_column_q;
  assign deciding = ((cursor_state_q == CURSOR_SEARCH) || (cursor_state_q == CURSOR_SWEEP)) && !stepping;

  // Action of a deciding cycle
  always_comb begin
    band_up       = 1'b0;
    band_down     = 1'b0;
    column_step   = 1'b0;
    seek          = 1'b0;
    emit          = 1'b0;
    emit_complete = 1'b0;
    sweep_done    = 1'b0;
    if (deciding && !frame_end_pending_q) begin
      if (cursor_state_q == CURSOR_SEARCH) begin
        if (last_margin_q[MARGIN_MSB] && cursor_below_end_q) begin
          band_up = 1'b1;
        end else if (cursor_above_zero_q && !prior_margin_q[MARGIN_MSB]) begin
          band_down = 1'b1;
        end else if (emit_room) begin
          emit        = 1'b1;
          column_step = !cursor_at_end_q;
          sweep_done  = cursor_at_end_q;
        end
      end else begin
        if (!cursor_delta_zero_q) begin
          seek      = 1'b1;
          band_up   = !cursor_delta_negative_q;
          band_down = cursor_delta_negative_q;
        end else if (emit_room) begin
          emit          = 1'b1;
          emit_complete = last_margin_q[MARGIN_MSB] && cursor_below_end_q;
          band_up       = emit_complete;
          column_step   = !emit_complete && !cursor_at_end_q;
          sweep_done    = !emit_complete && cursor_at_end_q;
        end
      end
    end
  end

  // Next state and next add (enables: last, prior, first, next first)
  always_comb begin
    cursor_state_next = cursor_state_q;
    next_load         = 1'b0;
    next_enable       = 4'b0000;
    next_operand      = '0;
    next_negate       = 1'b0;
    case (cursor_state_q)
      CURSOR_IDLE: begin
        if (switch_apply) begin
          cursor_state_next = CURSOR_LOAD;
          next_load         = 1'b1;
        end else if (row_zero_start) begin
          cursor_state_next = CURSOR_LOAD;
          next_load         = 1'b1;
        end else if (row_pass_start) begin
          cursor_state_next         = CURSOR_ROW_STEP;
          next_operand[OPERAND_ROW] = 1'b1;
          next_negate               = 1'b1;
          next_enable               = 4'b1111;
        end
      end

      CURSOR_LOAD: begin
        cursor_state_next       = CURSOR_SUB_T;
        next_operand[OPERAND_T] = 1'b1;
        next_negate             = 1'b1;
        next_enable             = 4'b0011;
      end

      CURSOR_SUB_T: begin
        cursor_state_next            = CURSOR_ADD_FOUR_T;
        next_operand[OPERAND_FOUR_T] = 1'b1;
        next_enable                  = 4'b1001;
      end

      CURSOR_ADD_FOUR_T: begin
        cursor_state_next              = CURSOR_SUB_ROW;
        next_operand[OPERAND_ROW]      = !row_zero_q;
        next_operand[OPERAND_TWO_ROWS] = row_zero_q;
        next_negate                    = 1'b1;
        next_enable                    = 4'b1100;
      end

      CURSOR_SUB_ROW: begin
        cursor_state_next           = CURSOR_ADD_SLOPE;
        next_operand[OPERAND_SLOPE] = 1'b1;
        next_enable                 = slope_s_negative ? 4'b1100 : 4'b0011;
      end

      CURSOR_ADD_SLOPE: begin
        cursor_state_next       = CURSOR_SUB_S;
        next_operand[OPERAND_S] = 1'b1;
        next_negate             = 1'b1;
        next_enable             = slope_s_negative ? 4'b1100 : 4'b0011;
      end

      CURSOR_SUB_S:      cursor_state_next = CURSOR_SEARCH;
      CURSOR_ROW_STEP:   cursor_state_next = CURSOR_ROW_TARGET;
      CURSOR_ROW_TARGET: cursor_state_next = CURSOR_SWEEP;

      CURSOR_SEARCH, CURSOR_SWEEP: begin
        if (band_up || band_down) begin
          next_operand[OPERAND_FOUR_T] = 1'b1;
          next_negate                  = band_down;
          next_enable                  = 4'b1111;
        end else if (column_step) begin
          next_operand[OPERAND_SLOPE] = 1'b1;
          next_negate                 = !cursor_ascending_q;
          next_enable                 = 4'b1111;
        end
        if (sweep_done) begin
          cursor_state_next = CURSOR_DRAIN;
        end
      end

      CURSOR_DRAIN: begin
        if (pass_finish_q) begin
          cursor_state_next = CURSOR_IDLE;
        end
      end

      default: cursor_state_next = CURSOR_IDLE;
    endcase
  end

  always_ff @(posedge clk_table) begin
    if (!core_rst_n || abort) begin
      cursor_state_q   <= CURSOR_IDLE;
      step_load_q      <= 1'b0;
      step_enable_q    <= '0;
      step_band_up_q   <= 1'b0;
      step_band_down_q <= 1'b0;
      step_column_q    <= 1'b0;
      step_seek_q      <= 1'b0;
    end else begin
      cursor_state_q   <= cursor_state_next;
      step_load_q      <= next_load;
      step_enable_q    <= next_load ? 4'b1111 : next_enable;
      step_band_up_q   <= band_up;
      step_band_down_q <= band_down;
      step_column_q    <= column_step;
      step_seek_q      <= seek;
    end
  end

  // Addend
  always_comb begin
    operand = '0;
    if (next_operand[OPERAND_FOUR_T])   operand = operand | (slope_t << 2);
    if (next_operand[OPERAND_SLOPE])    operand = operand | (slope_s << 5);
    if (next_operand[OPERAND_T])        operand = operand | slope_t;
    if (next_operand[OPERAND_S])        operand = operand | slope_s;
    if (next_operand[OPERAND_ROW])      operand = operand | (MARGIN_BITS'(1) << COEF_FRACTION);
    if (next_operand[OPERAND_TWO_ROWS]) operand = operand | (MARGIN_BITS'(2) << COEF_FRACTION);
  end

  // A load adds W to zero and an idle margin adds zero, so no mux follows
  // the adder.
  always_ff @(posedge clk_table) begin
    step_addend_q <= next_load ? offset_w : operand ^ {MARGIN_BITS{next_negate}};
    step_carry_q  <= next_negate;
  end

  always_ff @(posedge clk_table) begin
    last_margin_q       <= (step_load_q ? '0 : last_margin_q)
                         + (step_enable_q[0] ? step_addend_q : '0)
                         + MARGIN_BITS'(step_enable_q[0] && step_carry_q);
    prior_margin_q      <= (step_load_q ? '0 : prior_margin_q)
                         + (step_enable_q[1] ? step_addend_q : '0)
                         + MARGIN_BITS'(step_enable_q[1] && step_carry_q);
    first_margin_q      <= (step_load_q ? '0 : first_margin_q)
                         + (step_enable_q[2] ? step_addend_q : '0)
                         + MARGIN_BITS'(step_enable_q[2] && step_carry_q);
    next_first_margin_q <= (step_load_q ? '0 : next_first_margin_q)
                         + (step_enable_q[3] ? step_addend_q : '0)
                         + MARGIN_BITS'(step_enable_q[3] && step_carry_q);
  end

  // Stored band of the column ahead
  assign end_column  = cursor_ascending_q ? column_count - 1'b1 : '0;
  assign next_column = cursor_ascending_q ? cursor_column_q + 1'b1 : cursor_column_q - 1'b1;

  always_comb begin
    case (cursor_state_q)
      CURSOR_ROW_STEP: begin
        target_column = {1'b0, cursor_column_q};
      end

      CURSOR_ROW_TARGET: begin
        target_column = cursor_ascending_q ? {1'b0, cursor_column_q} + 1'b1
                                           : {1'b0, cursor_column_q} - 1'b1;
      end

      default: begin
        target_column = cursor_ascending_q ? {1'b0, cursor_column_q} + 7'd2
                                           : {1'b0, cursor_column_q} - 7'd2;
      end
    endcase
  end

  // Retries name store columns already. A tile column outside the frame
  // stays unmatched, since its store column can be one of another frame.
  always_comb begin
    if (cursor_state_q == CURSOR_DRAIN) begin
      target_index = {1'b0, retry_column_q};
    end else if (target_column >= {1'b0, column_count}) begin
      target_index = '1;
    end else begin
      target_index = {1'b0, store_sum(target_column[COLUMN_BITS-1:0], store_offset_q)};
    end
  end

  always_comb begin
    target_read = '0;
    for (int c = 0; c < TILE_COLUMNS; c++) begin
      if (target_index == 7'(c)) begin
        target_read = column_rank[c];
      end
    end
  end

  // Position and flags. The row -1 pass searches each column from the band
  // found in the column before, and row passes sweep in alternate directions.
  always_ff @(posedge clk_table) begin
    case (cursor_state_q)
      CURSOR_LOAD: begin
        cursor_search_q     <= 1'b1;
        cursor_column_q     <= '0;
        cursor_band_q       <= '0;
        cursor_ascending_q  <= 1'b1;
        cursor_at_end_q     <= column_count == COLUMN_BITS'(1);
        cursor_below_end_q  <= 1'b1;
        cursor_next_below_q <= band_count > RANK_BITS'(1);
        cursor_above_zero_q <= 1'b0;
      end

      CURSOR_ROW_STEP: begin
        cursor_search_q    <= 1'b0;
        cursor_ascending_q <= !cursor_ascending_q;
        cursor_target_q    <= target_read;
        cursor_at_end_q    <= cursor_column_q == (cursor_ascending_q ? '0 : column_count - 1'b1);
      end

      CURSOR_ROW_TARGET: begin
        cursor_delta_q          <= {1'b0, cursor_target_q} - {1'b0, cursor_band_q};
        cursor_delta_zero_q     <= cursor_target_q == cursor_band_q;
        cursor_delta_negative_q <= cursor_target_q < cursor_band_q;
        cursor_target_q         <= target_read;
      end

      default: begin
        if (step_band_up_q) begin
          cursor_band_q       <= cursor_band_q + 1'b1;
          cursor_below_end_q  <= cursor_next_below_q;
          cursor_next_below_q <= (cursor_band_q + RANK_BITS'(2)) < band_count;
          cursor_above_zero_q <= 1'b1;
        end

        if (step_band_down_q) begin
          cursor_band_q       <= cursor_band_q - 1'b1;
          cursor_below_end_q  <= 1'b1;
          cursor_next_below_q <= cursor_below_end_q;
          cursor_above_zero_q <= cursor_band_q > RANK_BITS'(1);
        end

        if (step_seek_q) begin
          cursor_delta_q          <= step_band_up_q ? cursor_delta_q - 1'b1 : cursor_delta_q + 1'b1;
          cursor_delta_zero_q     <= step_band_up_q ? (cursor_delta_q == DELTA_PLUS_ONE)
                                                    : (cursor_delta_q == DELTA_MINUS_ONE);
          cursor_delta_negative_q <= !step_band_up_q && cursor_delta_q[RANK_BITS]
                                  && (cursor_delta_q != DELTA_MINUS_ONE);
        end

        if (step_column_q) begin
          cursor_column_q         <= next_column;
          cursor_at_end_q         <= next_column == end_column;
          cursor_delta_q          <= {1'b0, cursor_target_q} - {1'b0, cursor_band_q};
          cursor_delta_zero_q     <= cursor_target_q == cursor_band_q;
          cursor_delta_negative_q <= cursor_target_q < cursor_band_q;
          cursor_target_q         <= target_read;
        end
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Emit queue
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [COLUMN_BITS-1:0] column;
    logic [RANK_BITS-1:0]   band;
    logic                   complete;
    logic                   need_first;
    logic                   need_next;
    logic                   set_rank;
    logic                   due_first;
    logic                   due_next;
    logic                   last;
  } emit_t;

  emit_t      emit_entry_q [2];
  emit_t      emit_new;
  emit_t      head;
  logic       emit_write_q;
  logic       emit_read_q;
  logic [1:0] emit_count_q;
  logic       emit_push;
  logic       decision_pop;
  logic       retry_valid_q;
  logic       retry_take;

  assign emit_room = emit_count_q != 2'd2;

  // A retry entry carries the column's stored band and the bands it lacks
  assign emit_push           = emit || retry_take;
  assign emit_new.column     = retry_enable ? retry_column_q : store_sum(cursor_column_q, store_offset_q);
  assign emit_new.band       = retry_enable ? target_read : cursor_band_q;
  assign emit_new.complete   = emit_complete;
  assign emit_new.need_first = retry_enable ? retry_short_band : first_margin_q[MARGIN_MSB] && cursor_below_end_q;
  assign emit_new.need_next  = retry_enable ? retry_short_next : next_first_margin_q[MARGIN_MSB] && cursor_next_below_q;
  assign emit_new.set_rank   = cursor_search_q && !retry_enable;
  assign emit_new.due_first  = !retry_enable && cursor_below_end_q && (first_margin_q[MARGIN_MSB:COEF_FRACTION] == '0);
  assign emit_new.due_next   = !retry_enable && cursor_next_below_q && (next_first_margin_q[MARGIN_MSB:COEF_FRACTION] == '0);
  assign emit_new.last       = sweep_done;

  always_ff @(posedge clk_table) begin
    if (emit_push) begin
      emit_entry_q[emit_write_q] <= emit_new;
    end
  end

  always_ff @(posedge clk_table) begin
    if (!core_rst_n || abort) begin
      emit_write_q <= 1'b0;
      emit_read_q  <= 1'b0;
      emit_count_q <= '0;
    end else begin
      if (emit_push) begin
        emit_write_q <= !emit_write_q;
      end
      if (decision_pop) begin
        emit_read_q <= !emit_read_q;
      end
      emit_count_q <= emit_count_q + {1'b0, emit_push} - {1'b0, decision_pop};
    end
  end

  assign head = emit_entry_q[emit_read_q];

  // --------------------------------------------------------------------------
  // Pass decisions
  // --------------------------------------------------------------------------

  logic                   bubble_q;
  logic                   info_valid_q;
  logic                   info_read;
  logic                   decision_active;
  logic                   read_free0;
  logic                   read_free1;
  logic                   read_filling0;
  logic                   read_filling1;
  logic                   read_parity0;
  logic                   read_parity1;
  logic                   read_pointer;
  logic                   info_free0;
  logic                   info_free1;
  logic                   info_filling0;
  logic                   info_filling1;
  logic                   info_parity0;
  logic                   info_parity1;
  logic                   info_pointer;
  logic                   match0;
  logic                   match1;
  logic                   has_band;
  logic                   has_next;
  logic                   want_band;
  logic                   want_next;
  logic                   free_pointer;
  logic                   free_other;
  logic                   first_slot;
  logic                   decision_write;
  logic [SLOTS-1:0]       decision_allocate;
  logic [SLOTS-1:0]       decision_upper;
  logic                   decision_pointer_write;
  logic                   decision_pointer;
  logic                   short_band_new;
  logic                   short_next_new;
  logic                   due_new;
  logic [1:0]             free_count;
  logic [1:0]             wanted_count;

  logic [COLUMN_BITS-1:0] request_column_q;
  logic                   request_complete_q;
  logic                   request_complete_slot_q;
  logic [SLOTS-1:0]       request_allocate_q;
  logic [SLOTS-1:0]       request_upper_q;
  logic [BAND_BITS-1:0]   request_band_q;
  logic [BAND_BITS-1:0]   request_band_next_q;
  logic                   request_pointer_write_q;
  logic                   request_pointer_q;
  logic                   request_rank_write_q;
  logic [RANK_BITS-1:0]   request_rank_q;

  // Column read, then decision from registers. The bubble after each write
  // lets the next read see it.
  assign info_read       = (emit_count_q != '0) && !bubble_q && !info_valid_q && !cursor_idle && !frame_end_pending_q;
  assign decision_active = info_valid_q && !frame_end_pending_q;

  always_comb begin
    read_free0    = 1'b0;
    read_free1    = 1'b0;
    read_filling0 = 1'b0;
    read_filling1 = 1'b0;
    read_parity0  = 1'b0;
    read_parity1  = 1'b0;
    read_pointer  = 1'b0;
    for (int c = 0; c < TILE_COLUMNS; c++) begin
      if (head.column == COLUMN_BITS'(c)) begin
        read_free0    = slot_free[2*c];
        read_free1    = slot_free[2*c+1];
        read_filling0 = slot_filling[2*c];
        read_filling1 = slot_filling[2*c+1];
        read_parity0  = slot_band[2*c][0];
        read_parity1  = slot_band[2*c+1][0];
        read_pointer  = column_pointer[c];
      end
    end
  end

  always_ff @(posedge clk_table) begin
    if (!core_rst_n || abort) begin
      info_valid_q <= 1'b0;
    end else begin
      info_valid_q <= info_read;
    end
  end

  always_ff @(posedge clk_table) begin
    info_free0    <= read_free0;
    info_free1    <= read_free1;
    info_filling0 <= read_filling0;
    info_filling1 <= read_filling1;
    info_parity0  <= read_parity0;
    info_parity1  <= read_parity1;
    info_pointer  <= read_pointer;
  end

  // Filling slots of a column hold its oldest open band and the one after,
  // so the band parity tells which of the two a slot holds.
  assign match0       = info_filling0 && (info_parity0 == head.band[0]);
  assign match1       = info_filling1 && (info_parity1 == head.band[0]);
  assign has_band     = match0 || match1;
  assign has_next     = (info_filling0 && !match0) || (info_filling1 && !match1);
  assign want_band    = head.need_first && !has_band;
  assign want_next    = head.need_next && !has_next;
  assign free_pointer = info_pointer ? info_free1 : info_free0;
  assign free_other   = info_pointer ? info_free0 : info_free1;
  assign first_slot   = free_pointer ? info_pointer : !info_pointer;

  // The pointer names the slot to take next, which is also the older of two
  // held slots. A column left short of a slot is marked, and the pass goes on.
  always_comb begin
    decision_allocate      = '0;
    decision_upper         = '0;
    decision_pointer_write = 1'b0;
    decision_pointer       = first_slot;
    if (decision_active && !head.complete) begin
      if (want_band && want_next) begin
        if (free_pointer && free_other) begin
          decision_allocate[first_slot]  = 1'b1;
          decision_allocate[!first_slot] = 1'b1;
          decision_upper[!first_slot]    = 1'b1;
          decision_pointer_write         = 1'b1;
          decision_pointer               = first_slot;
        end else if (free_pointer || free_other) begin
          decision_allocate[first_slot] = 1'b1;
          decision_pointer_write        = 1'b1;
          decision_pointer              = !first_slot;
        end
      end else if (want_band || want_next) begin
        if (free_pointer || free_other) begin
          decision_allocate[first_slot] = 1'b1;
          decision_upper[first_slot]    = want_next && !want_band;
          decision_pointer_write        = 1'b1;
          decision_pointer              = !first_slot;
        end
      end
    end
  end

  assign decision_pop   = decision_active;
  assign short_band_new = want_band && !free_pointer && !free_other;
  assign short_next_new = want_next && !(want_band ? free_pointer && free_other : free_pointer || free_other);

  // A column is due when a band of it needs a slot at the next pass and no
  // free slot is left for it, so that the sender can hand over its done slot
  // before the pass finds it short.
  assign free_count     = {1'b0, free_pointer} + {1'b0, free_other};
  assign wanted_count   = {1'b0, want_band} + {1'b0, want_next};
  assign due_new        = ((head.due_first && !has_band && !want_band) || (head.due_next && !has_next && !want_next))
                       && (free_count <= wanted_count);

  assign decision_write = decision_active && (head.complete || head.set_rank || (|decision_allocate));

  always_ff @(posedge clk_table) begin
    if (!core_rst_n) begin
      request_valid_q <= 1'b0;
      bubble_q        <= 1'b0;
    end else begin
      request_valid_q <= decision_write;
      bubble_q        <= decision_write;
    end
  end

  // Pass end: every column visited and none short
  assign pass_settled = swept_q
                     && !pass_finish_q
                     && !any_short_q
                     && (emit_count_q == '0)
                     && !info_valid_q
                     && !retry_valid_q;

  always_ff @(posedge clk_table) begin
    if (!core_rst_n || abort) begin
      swept_q       <= 1'b0;
      pass_finish_q <= 1'b0;
    end else begin
      if (decision_pop && head.last) begin
        swept_q <= 1'b1;
      end else if (pass_finish_q) begin
        swept_q <= 1'b0;
      end
      pass_finish_q <= pass_settled;
    end
  end

  // A column marked in this cycle counts at once
  always_ff @(posedge clk_table) begin
    if (!core_rst_n || abort) begin
      any_short_q <= 1'b0;
    end else begin
      any_short_q <= (|column_short)
                  || (decision_active && !head.complete && (short_band_new || short_next_new));
    end
  end

  // Qualified by request_valid_q
  always_ff @(posedge clk_table) begin
    request_column_q        <= head.column;
    request_complete_q      <= head.complete && has_band;
    request_complete_slot_q <= match1;
    request_allocate_q      <= decision_allocate;
    request_upper_q         <= decision_upper;
    request_band_q          <= head.band[BAND_BITS-1:0];
    request_band_next_q     <= head.band[BAND_BITS-1:0] + 1'b1;
    request_pointer_write_q <= decision_pointer_write;
    request_pointer_q       <= decision_pointer;
    request_rank_write_q    <= head.complete || head.set_rank;
    request_rank_q          <= head.complete ? head.band + 1'b1 : head.band;
  end

  // --------------------------------------------------------------------------
  // Settled prefix of the row -1 pass
  // --------------------------------------------------------------------------

  // Tile columns below settled_columns_q have been decided by the pass of
  // row -1, or of row 0 once that starts, and are not short, so their slots
  // for row 1, or row 2, are in the table. No slot of the frame is freed or
  // taken back before the pass of row 1, so the count only grows. It trails
  // each decision by one cycle, as the table write does. The clear at the
  // switch drops any count of the previous frame's pass.
  logic [COLUMN_BITS-1:0] visited_columns_q;
  logic [COLUMN_BITS-1:0] settled_columns_q;
  logic                   settled_row_two_q;
  logic                   settled_short;
  logic [COLUMN_BITS-1:0] settled_store;
  logic [COLUMN_BITS-1:0] head_column;

  assign settled_store = store_sum(settled_columns_q, store_offset_q);
  assign head_column   = store_difference(head.column, store_offset_q);

  always_comb begin
    settled_short = 1'b0;
    for (int c = 0; c < TILE_COLUMNS; c++) begin
      if (settled_store == COLUMN_BITS'(c)) begin
        settled_short = column_short[c];
      end
    end
  end

  always_ff @(posedge clk_table) begin
    if (!core_rst_n || start_event_q || switch_event_q || row_zero_start) begin
      visited_columns_q <= '0;
      settled_columns_q <= '0;
    end else begin
      if (decision_active && head.set_rank) begin
        visited_columns_q <= head_column + 1'b1;
      end

      if ((settled_columns_q < visited_columns_q) && !settled_short) begin
        settled_columns_q <= settled_columns_q + 1'b1;
      end
    end
  end

  // The prefix counts for row 2 from the start of the pass of row 0
  always_ff @(posedge clk_table) begin
    if (!core_rst_n || start_event_q || switch_event_q) begin
      settled_row_two_q <= 1'b0;
    end else if (row_zero_start) begin
      settled_row_two_q <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Message sender: scan
  // --------------------------------------------------------------------------

  // Done slots go first from the columns that a pass left short, as many as
  // each lacks, and one from a column whose two slots are both done. These go
  // lowest column first, the order in which the row -1 pass marks them. Due
  // columns follow, lowest first, then the done slots in the open frame's
  // store columns and then the rest, both in the order in which bands
  // complete, which the sign of S gives.

  logic [SCAN_BITS-1:0]     scan_count_q;
  logic                     round_valid_q;
  logic [SCAN_BITS-1:0]     group_index_q;
  logic [SCAN_BITS-1:0]     group_load;
  logic [COLUMN_BITS-1:0]   group_base;
  logic [GROUP_COLUMNS-1:0] group_done0_q;
  logic [GROUP_COLUMNS-1:0] group_done1_q;
  logic [GROUP_COLUMNS-1:0] group_urgent_q;
  logic [GROUP_COLUMNS-1:0] group_open_q;
  logic [GROUP_COLUMNS-1:0] group_due_q;
  logic [GROUP_COLUMNS-1:0] group_tag0_q;
  logic [GROUP_COLUMNS-1:0] group_tag1_q;
  logic [GROUP_COLUMNS-1:0] group_pointer_q;
  logic                     candidate_valid_q;
  logic                     candidate_urgent_q;
  logic [COLUMN_BITS-1:0]   candidate_column_q;
  logic                     candidate_slot_q;
  logic [1:0]               found_tag_q;
  logic [1:0]               eof_armed_q;
  logic                     any_done_q;
  logic                     message_valid_q;
  tile_message_t            message_q;

  logic [TILE_COLUMNS-1:0]  column_done0;
  logic [TILE_COLUMNS-1:0]  column_done1;
  logic [TILE_COLUMNS-1:0]  column_urgent;
  logic [TILE_COLUMNS-1:0]  column_tag0;
  logic [TILE_COLUMNS-1:0]  column_tag1;
  logic                     sender_work;
  logic                     scan_load;
  logic                     scan_evaluate;
  logic [GROUP_COLUMNS-1:0] group_has;
  logic [GROUP_COLUMNS-1:0] group_pick;
  logic                     urgent_found;
  logic [GROUP_BITS-1:0]    urgent_index;
  logic                     normal_found;
  logic [GROUP_BITS-1:0]    normal_index;
  logic                     due_found;
  logic [GROUP_BITS-1:0]    due_index;
  logic [GROUP_COLUMNS-1:0] group_open;
  logic                     open_found;
  logic [GROUP_BITS-1:0]    open_index;
  logic                     take_urgent;
  logic                     take_due;
  logic                     take_open;
  logic                     take_normal;
  logic                     candidate_due_q;
  logic                     candidate_open_q;
  logic [COLUMN_BITS-1:0]   open_limit_q;
  logic [GROUP_COLUMNS-1:0] group_open_load;
  logic [GROUP_BITS-1:0]    take_index;
  logic [1:0]               group_tag_found;

  always_comb begin
    for (int c = 0; c < TILE_COLUMNS; c++) begin
      column_done0[c]  = slot_done[2*c];
      column_done1[c]  = slot_done[2*c+1];
      column_urgent[c] = (column_short_band[c] && column_short_next[c])
                      || (column_short[c] && !slot_available[2*c] && !slot_available[2*c+1])
                      || (slot_done[2*c] && slot_done[2*c+1]);
      column_tag0[c]   = slot_tag[2*c];
      column_tag1[c]   = slot_tag[2*c+1];
    end
  end

  assign sender_work   = any_done_q || (|eof_pending_q);
  assign scan_load     = (scan_count_q != SCAN_DECIDE) && (scan_count_q != SCAN_LAST);
  assign scan_evaluate = (scan_count_q != SCAN_DECIDE) && (scan_count_q != SCAN_FIRST);

  always_ff @(posedge clk_table) begin
    if (!core_rst_n) begin
      scan_count_q  <= SCAN_DECIDE;
      round_valid_q <= 1'b0;
    end else begin
      if (scan_count_q == SCAN_LAST) begin
        scan_count_q <= SCAN_DECIDE;
      end else if ((scan_count_q != SCAN_DECIDE) || sender_work) begin
        scan_count_q <= scan_count_q + 1'b1;
      end
      round_valid_q <= scan_count_q == SCAN_LAST;
    end
  end

  // A round starts at the store column of the current frame's tile column 0
  // and wraps, so that the frame's tile columns, and the previous frame's
  // after them, are met in ascending order. Step k reads group start + k,
  // mod 5, in count k + 1 and judges it in k + 2, and step 5 reads the start
  // group again for its columns below the start. Count 0 reads no group, so
  // a slot marked then is seen as draining by the next round.
  logic [COLUMN_BITS-1:0]   scan_offset_q;
  logic [SCAN_BITS-1:0]     scan_step;
  logic [SCAN_BITS:0]       group_sum;
  logic [GROUP_COLUMNS-1:0] group_mask;

  always_ff @(posedge clk_table) begin
    if (scan_count_q == SCAN_DECIDE) begin
      scan_offset_q <= store_offset_q;
    end
  end

  always_comb begin
    for (int j = 0; j < GROUP_COLUMNS; j++) begin
      group_open_load[j] = {scan_step, GROUP_BITS'(j)} < open_limit_q;
    end
  end

  // Column j of step k lies at 8k + j - (offset mod 8) from the current
  // frame's tile column 0, so it is one of the open frame's store columns
  // when 8k + j < OUT_TCOLS + (offset mod 8).
  always_ff @(posedge clk_table) begin
    if (scan_count_q == SCAN_DECIDE) begin
      open_limit_q <= active_settings.out_tcols + COLUMN_BITS'(store_offset_q[GROUP_BITS-1:0]);
    end
  end

  assign scan_step  = scan_count_q - 1'b1;
  assign group_sum  = {1'b0, scan_offset_q[COLUMN_BITS-1:GROUP_BITS]} + ((scan_step == 3'd5) ? 4'd0 : {1'b0, scan_step});
  assign group_load = (group_sum >= 4'(GROUPS)) ? SCAN_BITS'(group_sum - 4'(GROUPS)) : SCAN_BITS'(group_sum);
  assign group_base = {group_load, GROUP_BITS'(0)};

  always_comb begin
    for (int j = 0; j < GROUP_COLUMNS; j++) begin
      if (scan_step == 3'd0) begin
        group_mask[j] = GROUP_BITS'(j) >= scan_offset_q[GROUP_BITS-1:0];
      end else if (scan_step == 3'd5) begin
        group_mask[j] = GROUP_BITS'(j) < scan_offset_q[GROUP_BITS-1:0];
      end else begin
        group_mask[j] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_table) begin
    if (scan_load) begin
      group_index_q   <= group_load;
      group_done0_q   <= column_done0[group_base +: GROUP_COLUMNS] & group_mask;
      group_done1_q   <= column_done1[group_base +: GROUP_COLUMNS] & group_mask;
      group_urgent_q  <= column_urgent[group_base +: GROUP_COLUMNS] & group_mask;
      group_open_q    <= group_open_load;
      group_due_q     <= column_due[group_base +: GROUP_COLUMNS] & group_mask;
      group_tag0_q    <= column_tag0[group_base +: GROUP_COLUMNS];
      group_tag1_q    <= column_tag1[group_base +: GROUP_COLUMNS];
      group_pointer_q <= column_pointer[group_base +: GROUP_COLUMNS];
    end
  end

  always_comb begin
    group_has       = group_done0_q | group_done1_q;
    group_pick      = '0;
    group_tag_found = '0;
    urgent_found    = 1'b0;
    urgent_index    = '0;
    normal_found    = 1'b0;
    normal_index    = '0;
    for (int j = 0; j < GROUP_COLUMNS; j++) begin
      group_pick[j] = (group_pointer_q[j] ? group_done1_q[j] : group_done0_q[j]) ? group_pointer_q[j]
                                                                                  : !group_pointer_q[j];
      group_tag_found[0] = group_tag_found[0]
                        || (group_done0_q[j] && !group_tag0_q[j])
                        || (group_done1_q[j] && !group_tag1_q[j]);
      group_tag_found[1] = group_tag_found[1]
                        || (group_done0_q[j] && group_tag0_q[j])
                        || (group_done1_q[j] && group_tag1_q[j]);
    end
    for (int j = GROUP_COLUMNS - 1; j >= 0; j--) begin
      if (group_has[j] && group_urgent_q[j]) begin
        urgent_found = 1'b1;
        urgent_index = GROUP_BITS'(j);
      end
    end
    for (int j = 0; j < GROUP_COLUMNS; j++) begin
      if (group_has[slope_s_negative ? j : GROUP_COLUMNS - 1 - j]) begin
        normal_found = 1'b1;
        normal_index = slope_s_negative ? GROUP_BITS'(j) : GROUP_BITS'(GROUP_COLUMNS - 1 - j);
      end
    end
    // Due columns, lowest first
    due_found = 1'b0;
    due_index = '0;
    for (int j = GROUP_COLUMNS - 1; j >= 0; j--) begin
      if (group_has[j] && group_due_q[j]) begin
        due_found = 1'b1;
        due_index = GROUP_BITS'(j);
      end
    end
    // Done slots in the open frame's store columns, in the order of completion.
    // While no frame is open, the frame before the ended one goes first, since
    // the next switch waits for its end-of-frame message.
    open_found = 1'b0;
    open_index = '0;
    for (int j = 0; j < GROUP_COLUMNS; j++) begin
      group_open[j] = frame_open_q ? group_has[j] && group_open_q[j]
                                   : (group_done0_q[j] && (group_tag0_q[j] != frame_tag_q))
                                     || (group_done1_q[j] && (group_tag1_q[j] != frame_tag_q));
    end
    for (int j = 0; j < GROUP_COLUMNS; j++) begin
      if (group_open[slope_s_negative ? j : GROUP_COLUMNS - 1 - j]) begin
        open_found = 1'b1;
        open_index = slope_s_negative ? GROUP_BITS'(j) : GROUP_BITS'(GROUP_COLUMNS - 1 - j);
      end
    end
  end

  assign take_urgent = scan_evaluate && urgent_found && !(candidate_valid_q && candidate_urgent_q);
  assign take_due    = scan_evaluate && !take_urgent && due_found
                    && (!candidate_valid_q || (!candidate_urgent_q && !candidate_due_q));
  assign take_open   = scan_evaluate && !take_urgent && !take_due && open_found
                    && (!candidate_valid_q || (!candidate_urgent_q && !candidate_due_q
                                               && (!candidate_open_q || slope_s_negative)));
  assign take_normal = scan_evaluate && !take_urgent && !take_due && !take_open && normal_found
                    && (!candidate_valid_q || (!candidate_urgent_q && !candidate_due_q && !candidate_open_q
                                               && slope_s_negative));
  assign take_index  = take_urgent ? urgent_index : take_due ? due_index : (take_open ? open_index : normal_index);

  always_ff @(posedge clk_table) begin
    if (!core_rst_n) begin
      candidate_valid_q <= 1'b0;
      found_tag_q       <= '0;
      eof_armed_q       <= '0;
    end else if (scan_count_q == SCAN_DECIDE) begin
      candidate_valid_q <= 1'b0;
      found_tag_q       <= '0;
      eof_armed_q       <= eof_pending_q;
    end else begin
      if (take_urgent || take_due || take_open || take_normal) begin
        candidate_valid_q <= 1'b1;
      end
      if (scan_evaluate) begin
        found_tag_q <= found_tag_q | group_tag_found;
      end
    end
  end

  always_ff @(posedge clk_table) begin
    if (take_urgent || take_due || take_open || take_normal) begin
      candidate_urgent_q <= take_urgent;
      candidate_due_q    <= take_due;
      candidate_open_q   <= take_open;
      candidate_column_q <= {group_index_q, take_index};
      candidate_slot_q   <= group_pick[take_index];
    end
  end

  // --------------------------------------------------------------------------
  // Message sender: hand-off
  // --------------------------------------------------------------------------

  logic                 channel_free;
  logic                 send_tile;
  logic [1:0]           eof_eligible;
  logic [BAND_BITS-1:0] candidate_band;
  logic                 candidate_tag;
  logic                 message_tag;
  tile_message_t        message_new;

  assign channel_free = !message_valid_q && tile_message_ready;
  assign eof_eligible = eof_armed_q & ~found_tag_q & eof_pending_q;
  // An end-of-frame message goes as soon as its frame has no done slot left,
  // ahead of the done slots of other frames, because the settings switch
  // after next waits for it.
  assign send_tile    = (scan_count_q == SCAN_DECIDE) && round_valid_q && channel_free && candidate_valid_q
                     && !(|eof_eligible);
  assign send_eof     = (scan_count_q == SCAN_DECIDE) && round_valid_q && channel_free && (|eof_eligible);
  assign eof_tag      = eof_eligible[!frame_tag_q] ? !frame_tag_q : frame_tag_q;

  always_comb begin
    candidate_band = '0;
    candidate_tag  = 1'b0;
    for (int i = 0; i < SLOT_COUNT; i++) begin
      if ({candidate_column_q, candidate_slot_q} == 7'(i)) begin
        candidate_band = slot_band[i];
        candidate_tag  = slot_tag[i];
      end
    end
  end

  assign message_tag            = send_tile ? candidate_tag : eof_tag;
  assign message_new.kind       = send_tile ? MESSAGE_TILE : MESSAGE_END_OF_FRAME;
  assign message_new.frame_tag  = message_tag;
  assign message_new.tcol       = send_tile ? candidate_column_q : '0;
  assign message_new.band       = send_tile ? candidate_band : '0;
  assign message_new.slot       = send_tile && candidate_slot_q;
  assign message_new.descriptor = descriptor_q[message_tag];

  // Held data of the hand-off: loaded only while the channel is idle
  always_ff @(posedge clk_table) begin
    if (!core_rst_n) begin
      message_valid_q <= 1'b0;
    end else if (send_tile || send_eof) begin
      message_valid_q <= 1'b1;
    end else if (tile_message_ready) begin
      message_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_table) begin
    if (send_tile || send_eof) begin
      message_q <= message_new;
    end
  end

  assign tile_message_valid = message_valid_q;
  assign tile_message       = message_q;

  // --------------------------------------------------------------------------
  // Releases and flag clears
  // --------------------------------------------------------------------------

  logic                   clear_active_q;
  logic                   reset_clear_q;
  logic                   clear_all_done_q;
  logic [COLUMN_BITS-1:0] clear_column_q;
  logic                   clear_slot_q;
  logic [CLEAR_BITS-1:0]  clear_count_q [BANKS];
  logic [BANKS-1:0]       clear_finished_q;
  logic                   release_take;
  logic                   clear_finish;
  logic                   clear_last_word [BANKS];

  assign release_message_ready = clear_all_done_q && !clear_active_q;
  assign release_take          = release_message_valid && release_message_ready;
  assign clear_finish          = clear_active_q && (&clear_finished_q);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      clear_valid[b] = (clear_active_q || reset_clear_q) && !clear_finished_q[b];
      clear_macro[b*MACRO_BITS +: MACRO_BITS] = reset_clear_q ? clear_count_q[b][CLEAR_BITS-1 -: MACRO_BITS]
                                                              : clear_column_q[COLUMN_BITS-1 -: MACRO_BITS];
      clear_address[b*ADDRESS_BITS +: ADDRESS_BITS] =
        reset_clear_q ? clear_count_q[b][ADDRESS_BITS-1:0]
                      : {clear_column_q[COLUMN_BITS-MACRO_BITS-1:0], clear_slot_q, clear_count_q[b][SLOT_WORD_BITS-1:0]};
      clear_last_word[b] = reset_clear_q ? (clear_count_q[b] == CLEAR_LAST)
                                         : (clear_count_q[b][SLOT_WORD_BITS-1:0] == SLOT_WORD_BITS'(SLOT_WORDS - 1));
    end
  end

  // Word counter per bank
  always_ff @(posedge clk_table) begin
    if (!core_rst_n) begin
      clear_active_q   <= 1'b0;
      reset_clear_q    <= 1'b1;
      clear_all_done_q <= 1'b0;
      clear_finished_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        clear_count_q[b] <= '0;
      end
    end else if (&clear_finished_q) begin
      clear_active_q   <= 1'b0;
      reset_clear_q    <= 1'b0;
      clear_all_done_q <= 1'b1;
      clear_finished_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        clear_count_q[b] <= '0;
      end
    end else begin
      if (release_take) begin
        clear_active_q <= 1'b1;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (clear_valid[b] && clear_ready[b]) begin
          if (clear_last_word[b]) begin
            clear_finished_q[b] <= 1'b1;
          end else begin
            clear_count_q[b] <= clear_count_q[b] + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_table) begin
    if (release_take) begin
      clear_column_q <= release_message.tcol;
      clear_slot_q   <= release_message.slot;
    end
  end

  // --------------------------------------------------------------------------
  // Retries of short columns
  // --------------------------------------------------------------------------

  // After its sweep a pass stays open while any column is short. A column
  // whose clear has just finished is checked first, and a rotating count
  // checks the others, one a cycle. A short column with a free slot is
  // queued again with the bands that it lacks. A column queued twice is
  // harmless, because every decision reads the column afresh.

  assign retry_enable = (cursor_state_q == CURSOR_DRAIN) && !frame_end_pending_q;
  assign retry_take   = retry_valid_q && retry_enable && emit_room;
  assign retry_step   = !retry_valid_q || retry_take;
  assign retry_check  = cleared_valid_q ? cleared_column_q : retry_scan_q;

  always_comb begin
    retry_hit        = 1'b0;
    retry_short_band = 1'b0;
    retry_short_next = 1'b0;
    for (int c = 0; c < TILE_COLUMNS; c++) begin
      if (retry_check == COLUMN_BITS'(c)) begin
        retry_hit = column_short[c] && (slot_free[2*c] || slot_free[2*c+1]);
      end
      if (retry_column_q == COLUMN_BITS'(c)) begin
        retry_short_band = column_short_band[c];
        retry_short_next = column_short_next[c];
      end
    end
  end

  always_ff @(posedge clk_table) begin
    if (!core_rst_n || !retry_enable) begin
      retry_valid_q   <= 1'b0;
      retry_scan_q    <= '0;
      cleared_valid_q <= 1'b0;
    end else begin
      if (retry_step) begin
        retry_valid_q  <= retry_hit;
        retry_column_q <= retry_check;
      end

      if (retry_step && !cleared_valid_q) begin
        retry_scan_q <= (retry_scan_q == COLUMN_BITS'(TILE_COLUMNS - 1)) ? '0 : retry_scan_q + 1'b1;
      end

      if (clear_finish) begin
        cleared_valid_q <= 1'b1;
      end else if (retry_step) begin
        cleared_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_table) begin
    if (clear_finish) begin
      cleared_column_q <= clear_column_q;
    end
  end

  // --------------------------------------------------------------------------
  // Slot table
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < SLOT_COUNT; i++) begin : g_slot
    localparam int COLUMN = i / SLOTS;
    localparam int SLOT   = i % SLOTS;

    logic [2:0]           state_q;
    logic [BAND_BITS-1:0] band_q;
    logic                 written_q;
    logic                 tag_q;
    logic                 column_request;
    logic                 settle;
    logic                 allocate;
    logic                 mark;
    logic                 release_hit;
    logic                 clear_hit;
    logic                 written_now;

    assign column_request = request_valid_q && (request_column_q == COLUMN_BITS'(COLUMN));
    assign settle         = (state_q == SLOT_FILLING)
                         && (frame_end_apply
                             || (column_request && request_complete_q && (request_complete_slot_q == 1'(SLOT))));
    assign allocate       = column_request && request_allocate_q[SLOT];
    assign mark           = send_tile && (candidate_column_q == COLUMN_BITS'(COLUMN)) && (candidate_slot_q == 1'(SLOT));
    assign release_hit    = release_take && (state_q == SLOT_DRAINING)
                         && (release_message.tcol == COLUMN_BITS'(COLUMN)) && (release_message.slot == 1'(SLOT));
    assign clear_hit      = clear_finish && (clear_column_q == COLUMN_BITS'(COLUMN)) && (clear_slot_q == 1'(SLOT));
    assign written_now    = written_q || report_hit[i];

    // Slot state
    always_ff @(posedge clk_table) begin
      if (!core_rst_n) begin
        state_q   <= SLOT_FREE;
        written_q <= 1'b0;
      end else begin
        if (settle) begin
          state_q <= written_now ? SLOT_DONE : SLOT_FREE;
        end else if (allocate) begin
          state_q <= SLOT_FILLING;
        end else if (mark) begin
          state_q <= SLOT_DRAINING;
        end else if (release_hit) begin
          state_q <= SLOT_CLEARING;
        end else if (clear_hit) begin
          state_q <= SLOT_FREE;
        end

        if (allocate) begin
          written_q <= 1'b0;
        end else if (report_hit[i]) begin
          written_q <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk_table) begin
      if (allocate) begin
        band_q <= request_upper_q[SLOT] ? request_band_next_q : request_band_q;
        tag_q  <= frame_tag_q;
      end
    end

    assign slot_state[i]   = state_q;
    assign slot_band[i]    = band_q;
    assign slot_tag[i]     = tag_q;
  end

  for (genvar c = 0; c < TILE_COLUMNS; c++) begin : g_column
    logic                 pointer_q;
    logic [RANK_BITS-1:0] rank_q;
    logic                 short_band_q;
    logic                 short_next_q;
    logic                 due_q;
    logic                 column_request;

    assign column_request = request_valid_q && (request_column_q == COLUMN_BITS'(c));

    always_ff @(posedge clk_table) begin
      if (!core_rst_n) begin
        pointer_q <= 1'b0;
      end else if (column_request && request_pointer_write_q) begin
        pointer_q <= request_pointer_q;
      end
    end

    always_ff @(posedge clk_table) begin
      if (column_request && request_rank_write_q) begin
        rank_q <= request_rank_q;
      end
    end

    // Bands still without a slot
    always_ff @(posedge clk_table) begin
      if (!core_rst_n || abort) begin
        short_band_q <= 1'b0;
        short_next_q <= 1'b0;
      end else if (decision_active && !head.complete && (head.column == COLUMN_BITS'(c))) begin
        short_band_q <= short_band_new;
        short_next_q <= short_next_new;
      end
    end

    always_ff @(posedge clk_table) begin
      if (!core_rst_n || abort || frame_end_apply || switch_apply) begin
        due_q <= 1'b0;
      end else if (decision_active && !head.complete && (head.column == COLUMN_BITS'(c))) begin
        due_q <= due_new;
      end
    end

    assign column_pointer[c]    = pointer_q;
    assign column_rank[c]       = rank_q;
    assign column_short_band[c] = short_band_q;
    assign column_short_next[c] = short_next_q;
    assign column_short[c]      = short_band_q || short_next_q;
    assign column_due[c]        = due_q;
  end

  // --------------------------------------------------------------------------
  // Slot map
  // --------------------------------------------------------------------------

  logic [SLOT_COUNT-1:0] map_hold0;
  logic [SLOT_COUNT-1:0] map_hold1;

  // Entry 2s + p: filling slot of store column s with band parity p
  always_comb begin
    for (int e = 0; e < SLOT_COUNT; e++) begin
      map_hold0[e] = slot_filling[e - e % 2]     && (slot_band[e - e % 2][0] == 1'(e % 2));
      map_hold1[e] = slot_filling[e - e % 2 + 1] && (slot_band[e - e % 2 + 1][0] == 1'(e % 2));
      slot_map_valid[e]                          = map_hold0[e] || map_hold1[e];
      slot_map_slot[e]                           = map_hold1[e];
      slot_map_band[e*BAND_BITS +: BAND_BITS] = map_hold1[e] ? slot_band[e - e % 2 + 1] : slot_band[e - e % 2];
    end
  end

  assign store_offset = store_offset_q;
  assign store_wrap   = {1'b0, store_offset_q} - (COLUMN_BITS+1)'(TILE_COLUMNS);

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic any_used_q;
  logic tile_busy_q;
  logic work;

  assign work = !cursor_idle
             || request_valid_q
             || pass_finish_q
             || frame_end_pending_q
             || switch_pending_q
             || (row_end_pending_q && frame_open_q)
             || any_done_q
             || (|eof_pending_q)
             || message_valid_q
             || (scan_count_q != SCAN_DECIDE)
             || round_valid_q
             || clear_active_q
             || reset_clear_q;

  always_ff @(posedge clk_table) begin
    if (!core_rst_n) begin
      any_done_q  <= 1'b0;
      any_used_q  <= 1'b0;
      tile_busy_q <= 1'b1;
      work_q      <= 1'b1;
    end else begin
      any_done_q  <= |slot_done;
      any_used_q  <= !(&slot_free);
      tile_busy_q <= any_used_q || message_valid_q || (|eof_pending_q) || clear_active_q || reset_clear_q;
      work_q      <= work;
    end
  end

  assign rows_allowed      = rows_allowed_q;
  assign initial_pass_done = initial_pass_done_q;
  assign settled_columns   = settled_columns_q;
  assign settled_row_two   = settled_row_two_q;
  assign clear_all_done    = clear_all_done_q;
  assign tile_busy         = tile_busy_q;
  // Next frame's tag free
  assign final_pass_done   = !frame_open_q && clear_all_done_q && !eof_pending_q[!frame_tag_q];

endmodule
