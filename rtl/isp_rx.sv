// ----------------------------------------------------------------------------
// isp_rx.sv    Pixel stream receiver and frame sequencer
// ----------------------------------------------------------------------------

module isp_rx
  import gdc_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       core_rst_n,
  input  logic                       scan_en,

  // pixel stream
  input  logic                       s_axis_tvalid,
  output logic                       s_axis_tready,
  input  logic [BEAT_BITS-1:0]       s_axis_tdata,
  input  logic                       s_axis_tuser,
  input  logic                       s_axis_tlast,

  // datapath
  output logic                       beat_valid,
  output logic [BEAT_BITS-1:0]       beat_data,
  output logic [BEAT_INDEX_BITS-1:0] beat_index,
  output logic [ROW_BITS-1:0]        row_index,
  output logic                       row_start,
  output logic                       row_end,
  output logic                       frame_end,
  output logic                       frame_end_next,
  output logic                       frame_start,
  input  logic                       pipe_empty,
  input  logic                       bank_conflict,
  input  logic                       slot_miss,

  // tile controller
  input  logic [11:0]                rows_allowed,
  input  logic                       initial_pass_done,
  input  logic [COLUMN_BITS-1:0]     settled_columns,
  input  logic                       settled_row_two,
  input  logic                       clear_all_done,
  input  logic                       tile_busy,

  // settings
  input  settings_t                  active_settings,
  input  logic                       settings_switch,
  input  logic                       settings_loaded,
  input  logic [9:0]                 pending_width_beats,
  input  logic [11:0]                pending_in_height,

  // root clock gate enables
  output logic                       pipe_enable,
  output logic                       bank_enable,

  // status for the fabric side
  output logic [2:0]                 core_events,
  output logic                       core_busy,
  output logic                       core_ready
);

  // input register
  logic                       capture_valid_q;
  logic [BEAT_BITS-1:0]       capture_data_q;
  logic                       capture_user_q;
  logic                       capture_last_q;

  // beat register
  logic                       out_valid_q;
  logic [BEAT_BITS-1:0]       out_data_q;
  logic [BEAT_INDEX_BITS-1:0] out_index_q;
  logic [ROW_BITS-1:0]        out_row_q;
  logic                       out_row_start_q;
  logic                       out_row_end_q;
  logic                       out_frame_end_q;
  logic                       hold_q;
  logic                       hold_last_q;
  logic                       frame_start_q;

  // frame state
  logic                       tready_q;
  logic                       in_frame_q;
  logic                       overflow_q;
  logic [BEAT_INDEX_BITS-1:0] beat_count_q;
  logic [ROW_BITS-1:0]        row_count_q;
  logic [BEAT_INDEX_BITS-1:0] last_beat_q;
  logic [ROW_BITS-1:0]        last_row_q;

  // status
  logic                       pipe_enable_q;
  logic                       bank_enable_q;
  logic [2:0]                 events_q;
  logic                       core_ready_q;

  // decode
  logic                       start;
  logic                       cut;
  logic                       in_row;
  logic                       keep;
  logic                       row_done;
  logic                       at_last_beat;
  logic                       at_last_row;
  logic                       stream_error;
  logic                       in_frame_next;
  logic [ROW_BITS-1:0]        row_count_next;

  // ready
  logic                       incoming;
  logic                       incoming_start;
  logic                       incoming_row_done;
  logic                       incoming_cut;
  logic                       next_at_last_row;
  logic                       row_allowed;
  logic                       limit_stale;
  logic                       row_one_open;
  logic                       row_two_open;
  logic                       activity;

  // beat clock gate
  logic [1:0]                 settle_q;
  logic                       beat_enable;
  logic                       clk_beat;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // The stream ports reach only these flops and the ready flop, and only the
  // valid bit passes a gate on its way in.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= s_axis_tvalid && tready_q;
    end
  end

  always_ff @(posedge clk_core) begin
    capture_data_q <= s_axis_tdata;
    capture_user_q <= s_axis_tuser;
    capture_last_q <= s_axis_tlast;
  end

  // ---------------------------------------------------------------------------
  // Beat clock gate
  // ---------------------------------------------------------------------------

  // Decode, frame state and the beat register change only in the cycle of a
  // captured beat and the two after it, which clear the held start and the
  // markers. The gate is on in those cycles and through reset.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], capture_valid_q};
    end
  end

  assign beat_enable = !core_rst_n || capture_valid_q || (settle_q != '0);

  clock_gate u_beat_gate (
    .clk         (clk_core),
    .enable      (beat_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_beat)
  );

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------

  assign start        = capture_valid_q && capture_user_q;
  assign cut          = start && in_frame_q;
  assign in_row       = capture_valid_q && !capture_user_q && in_frame_q;
  assign keep         = in_row && !overflow_q;
  assign row_done     = in_row && capture_last_q;
  assign at_last_beat = beat_count_q == last_beat_q;
  assign at_last_row  = row_count_q == last_row_q;

  // Rows are at least 64 beats and frames at least 2 rows, so tlast on the
  // frame's first beat is always early.
  assign stream_error = cut || (start && capture_last_q) || (keep && (capture_last_q != at_last_beat));

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------

  always_comb begin
    in_frame_next  = in_frame_q;
    row_count_next = row_count_q;
    if (start) begin
      in_frame_next  = 1'b1;
      row_count_next = capture_last_q ? ROW_BITS'(1) : '0;
    end else if (row_done) begin
      in_frame_next  = !at_last_row;
      row_count_next = row_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk_beat) begin
    if (!core_rst_n) begin
      in_frame_q <= 1'b0;
      overflow_q <= 1'b0;
    end else begin
      in_frame_q <= in_frame_next;
      if (start || row_done) begin
        overflow_q <= 1'b0;
      end else if (keep) begin
        overflow_q <= at_last_beat;
      end
    end
  end

  always_ff @(posedge clk_beat) begin
    row_count_q <= row_count_next;
    if (start) begin
      beat_count_q <= capture_last_q ? '0 : BEAT_INDEX_BITS'(1);
    end else if (row_done) begin
      beat_count_q <= '0;
    end else if (keep) begin
      beat_count_q <= beat_count_q + 1'b1;
    end
  end

  // The geometry is taken as the frame start is decoded. The settings hold
  // their acknowledge from that cycle on, so the pending set is final.
  always_ff @(posedge clk_beat) begin
    if (!core_rst_n) begin
      last_beat_q <= '1;
      last_row_q  <= '1;
    end else if (start) begin
      last_beat_q <= BEAT_INDEX_BITS'(pending_width_beats - 10'd1);
      last_row_q  <= ROW_BITS'(pending_in_height - 12'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------

  // A frame start that cuts a frame is held one cycle behind the end marker
  // of the frame that it ends.
  always_ff @(posedge clk_beat) begin
    if (!core_rst_n) begin
      out_valid_q     <= 1'b0;
      out_row_start_q <= 1'b0;
      out_row_end_q   <= 1'b0;
      out_frame_end_q <= 1'b0;
      hold_q          <= 1'b0;
      frame_start_q   <= 1'b0;
    end else begin
      out_valid_q     <= (start && !cut) || keep || hold_q;
      out_row_start_q <= (start && !cut) || hold_q || (keep && (beat_count_q == '0));
      out_row_end_q   <= (start && capture_last_q) || cut || row_done || (hold_q && hold_last_q);
      out_frame_end_q <= frame_end_next;
      hold_q          <= cut;
      frame_start_q   <= start;
    end
  end

  assign frame_end_next = cut || (row_done && at_last_row);

  always_ff @(posedge clk_beat) begin
    if (capture_valid_q) begin
      out_data_q <= capture_data_q;
    end
  end

  always_ff @(posedge clk_beat) begin
    out_index_q <= (start || hold_q) ? '0 : beat_count_q;
    out_row_q   <= ((start && !cut) || hold_q) ? '0 : row_count_q;
  end

  always_ff @(posedge clk_beat) begin
    if (cut) begin
      hold_last_q <= capture_last_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Row 1 bound
  // ---------------------------------------------------------------------------

  // bound_q is 4A (j + 4) + C + BOUND_MARGIN with 16 fraction bits, where j
  // counts the decoded beats of row 1. Ready is set two beats ahead of
  // decode, so this bounds u for every window of beats up to j + 2. The
  // margin of 0.25 pixel holds B, the guard band, and the drift and rounding
  // of the accumulators. The start value takes 16A rather than 12A, so that
  // it is a three-input add and the load selects after the step adder.
  localparam int                    BOUND_BITS   = 29;
  localparam int                    BOUND_LOW    = COEF_FRACTION + 5;
  localparam logic [BOUND_BITS-1:0] BOUND_MARGIN = BOUND_BITS'(16384);

  logic [BOUND_BITS-1:0]      bound_start_q;
  logic [BOUND_BITS-1:0]      bound_q;
  logic                       bound_load_q;
  logic                       bound_valid_q;
  logic [BOUND_BITS-1:0]      forward_a;
  logic [BOUND_BITS-1:0]      forward_c;
  logic                       row_one_beat;
  logic                       bound_below;
  logic [BOUND_BITS-1:0]      bound_two_q;
  logic                       row_two_beat;
  logic                       bound_two_below;

  assign forward_a    = {{(BOUND_BITS-18){active_settings.fwd_a[17]}}, active_settings.fwd_a};
  assign forward_c    = {{(BOUND_BITS-28){active_settings.fwd_c[27]}}, active_settings.fwd_c};
  assign row_one_beat = keep && (row_count_q == ROW_BITS'(1));
  assign row_two_beat = keep && (row_count_q == ROW_BITS'(2));

  // Start value and step
  always_ff @(posedge clk_core) begin
    bound_start_q <= forward_c + (forward_a << 4) + BOUND_MARGIN;
    if (bound_load_q) begin
      bound_q <= bound_start_q;
    end else if (row_one_beat) begin
      bound_q <= bound_q + (forward_a << 2);
    end
  end

  // Row 2 has the same bound over its own beats. Its windows reach rows 1 and
  // 2, so B counts twice, which the margin also holds.
  always_ff @(posedge clk_core) begin
    if (bound_load_q) begin
      bound_two_q <= bound_start_q;
    end else if (row_two_beat) begin
      bound_two_q <= bound_two_q + (forward_a << 2);
    end
  end

  // A frame start in the switch cycle waits for its own switch
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bound_load_q  <= 1'b0;
      bound_valid_q <= 1'b0;
    end else begin
      bound_load_q <= settings_switch && !start;
      if (start) begin
        bound_valid_q <= 1'b0;
      end else if (bound_load_q) begin
        bound_valid_q <= 1'b1;
      end
    end
  end

  // Tile column of the bound against the settled prefix, high bits only
  assign bound_below  = bound_q[BOUND_BITS-1]
                     || (bound_q[BOUND_BITS-2:BOUND_LOW] < (BOUND_BITS-1-BOUND_LOW)'(settled_columns));
  assign row_one_open = !limit_stale && bound_valid_q && bound_below;

  assign bound_two_below = bound_two_q[BOUND_BITS-1]
                        || (bound_two_q[BOUND_BITS-2:BOUND_LOW] < (BOUND_BITS-1-BOUND_LOW)'(settled_columns));
  assign row_two_open    = !limit_stale && bound_valid_q && settled_row_two && bound_two_below;

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // The beat taken at this edge is decoded only in the next cycle, so ready
  // is set from the frame state after the beat now in decode and from the
  // flags of the beat now offered. Those flags reach only this flop.
  assign incoming          = s_axis_tvalid && tready_q;
  assign incoming_start    = incoming && s_axis_tuser;
  assign incoming_cut      = incoming_start && in_frame_next;
  assign incoming_row_done = incoming && !s_axis_tuser && in_frame_next && s_axis_tlast;
  assign next_at_last_row  = row_count_next == last_row_q;

  // Row 1 and later wait for the tile controller's pass of two rows before,
  // and row 1 may also go ahead beat by beat behind the row -1 pass. The row
  // limit and pass flag still refer to the previous frame in the cycle that
  // decodes the frame start and the one after, so neither is trusted then.
  assign limit_stale = start || frame_start_q;

  always_comb begin
    if (incoming_start) begin
      row_allowed = !s_axis_tlast;
    end else if (incoming_row_done) begin
      row_allowed = next_at_last_row
                 || (!limit_stale && initial_pass_done && ({1'b0, row_count_next} < rows_allowed))
                 || ((row_count_next == '0) && row_one_open)
                 || ((row_count_next == ROW_BITS'(1)) && row_two_open);
    end else begin
      row_allowed = !in_frame_next
                 || (row_count_next == '0)
                 || (!limit_stale && initial_pass_done && ({1'b0, row_count_next} <= rows_allowed))
                 || ((row_count_next == ROW_BITS'(1)) && row_one_open)
                 || ((row_count_next == ROW_BITS'(2)) && row_two_open);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= settings_loaded && clear_all_done && !incoming_cut && row_allowed;
    end
  end

  // Low from the asynchronous assertion of the core reset
  assign s_axis_tready = tready_q && core_rst_n;

  // ---------------------------------------------------------------------------
  // Root clock gate enables
  // ---------------------------------------------------------------------------

  // The gates stay on through reset, so that the synchronous resets reach
  // every gated flop.
  assign activity = in_frame_q || start || out_valid_q || out_row_end_q || !pipe_empty;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      pipe_enable_q <= 1'b1;
      bank_enable_q <= 1'b1;
    end else begin
      pipe_enable_q <= activity;
      bank_enable_q <= activity || tile_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Events and status
  // ---------------------------------------------------------------------------

  // A new event wins over the clear at a frame start
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      events_q <= '0;
    end else begin
      events_q <= (start ? 3'b000 : events_q) | {slot_miss, stream_error, bank_conflict};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= clear_all_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  // The frame start and frame_end_next come from decode, in the cycle after
  // the edge that takes their beat, so the settings hold their acknowledge
  // from the cycle after a tuser beat. The datapath gets its markers from the
  // beat register one cycle later.
  assign beat_valid  = out_valid_q;
  assign beat_data   = out_data_q;
  assign beat_index  = out_index_q;
  assign row_index   = out_row_q;
  assign row_start   = out_row_start_q;
  assign row_end     = out_row_end_q;
  assign frame_end   = out_frame_end_q;
  assign frame_start = start;
  assign pipe_enable = pipe_enable_q;
  assign bank_enable = bank_enable_q;

  // Levels read by the fabric side, idle from the asynchronous reset. The
  // event flops hold no value until clk_core runs after lock, so they are
  // gated too.
  assign core_events = events_q & {3{core_rst_n}};
  assign core_busy   = bank_enable_q && core_rst_n;
  assign core_ready  = core_ready_q && core_rst_n;

endmodule
