// ----------------------------------------------------------------------------
// sustained_tb.sv    Spare cycles of the row limit in sustained runs
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sustained_tb;

  import gdc_model_pkg::*;

  gdc_tb bench ();

  // --------------------------------------------------------------------------
  // Phase of the fabric ready patterns
  // --------------------------------------------------------------------------

  // +axi_phase=N advances the memory's awready and wready patterns together
  // by N fabric edges against the frames. Both patterns and the response
  // times read the memory's edge count, which runs from time 0 and is never
  // reset, so N is added to it before the first fabric edge. The responses
  // keep their latency, and a run without the plusarg is unchanged.
  int axi_phase = 0;

  initial begin
    if ($value$plusargs("axi_phase=%d", axi_phase)) begin
      bench.u_memory.edge_count += axi_phase;
      $display("note: ready patterns advanced by %0d fabric edges", axi_phase);
    end
  end

  // --------------------------------------------------------------------------
  // Image at given offsets
  // --------------------------------------------------------------------------

  // +offset_u and +offset_v (pixels) place the image of every frame at those
  // offsets in its output grid, which the bench's own run cannot do. The
  // frames are then sent from here in the steps of that run, all with one
  // transform and each with its own destination. The bench's runner must not
  // start as well, so its test is renamed by a nonblocking write at time 0,
  // which lands after the bench has checked the name and before its runners
  // read it at 1 ps. A run without these plusargs is unchanged.
  real   offset_u    = 0.0;
  real   offset_v    = 0.0;
  bit    placed      = 0;
  string placed_test = "workload";

  task automatic test_placed(input real magnification, input real rotation, input int default_rows);
    gdc_set_t   set[$];
    gdc_image_t image[$];
    int         index[$];
    int         frames, rows, width;
    bit         expect_stall;
    real        throughput;
    string      order;
    frames       = 3;
    rows         = default_rows;
    width        = 2048;
    expect_stall = 0;
    order        = "";
    void'($value$plusargs("sequence=%s", order));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("in_w=%d", width));
    void'($value$plusargs("expect_stall=%d", expect_stall));
    void'($value$plusargs("magnification=%f", magnification));
    void'($value$plusargs("rotation=%f", rotation));
    if (order != "") bench.fail($sformatf("sustained: sequence %s takes no image offsets", order));
    if (frames < 3) frames = 3;

    for (int i = 0; i < frames; i++) begin
      set.push_back(bench.build_set(width, rows, magnification, rotation, offset_u, offset_v, 4095, 0));
      image.push_back(bench.build_image(rows, 4094));
      index.push_back(0);
    end
    $display("note: %0d frames of %0dx%0d at magnification %0.4f and %0.1f degrees, %0dx%0d tile grid",
             frames, width, rows, magnification, rotation, set[0].out_tcols, set[0].out_bands);
    $display("note: set 0 %s %s %s",
             $sformatf("A %0d B %0d C %0d D %0d E %0d F %0d", set[0].a, set[0].b, set[0].c, set[0].d, set[0].e, set[0].f),
             $sformatf("P %0d Q %0d R %0d S %0d T %0d W %0d", set[0].p, set[0].q, set[0].r, set[0].s, set[0].t, set[0].w),
             $sformatf("OUT_TCOLS %0d OUT_BANDS %0d DST_STRIDE %0d DST_BASE %h", set[0].out_tcols, set[0].out_bands,
                       set[0].dst_stride, set[0].dst_base));
    $display("note: fabric response latency %0d, awready %0d of %0d, wready %0d of %0d, bursts in flight %0d (0: no limit)",
             bench.u_memory.b_latency, bench.u_memory.aw_high, bench.u_memory.aw_period, bench.u_memory.w_high,
             bench.u_memory.w_period, bench.u_memory.in_flight_most);

    // Frames back to back, each set committed in the frame before
    bench.power_on_reset();
    bench.apply_set(set[0], "sustained set 0");
    bench.wait_input_ready();
    bench.u_isp.watch_ready = 1;
    for (int i = 0; i < frames; i++) bench.send_frame(set[i], image[i], index[i]);
    for (int i = 1; i < frames; i++) begin
      bench.commit_for_next(set[i], bench.frame_ordinal[index[i - 1]], $sformatf("sustained set %0d", i));
    end
    bench.wait_source_idle();

    // Verdict on the input
    throughput = real'(bench.u_isp.beats_accepted) * LANES * 1000.0 / bench.u_isp.valid_time;
    if (bench.u_isp.ready_drops != 0) begin
      $display("note: s_axis_tready dropped on %0d cycles in %0d runs, first at %0.3f ns in frame %0d row %0d",
               bench.u_isp.ready_drops, bench.u_isp.drop_runs, bench.u_isp.first_drop, bench.u_isp.first_drop_frame,
               bench.u_isp.first_drop_row);
    end
    if (expect_stall && bench.u_isp.ready_drops == 0) bench.fail("input never stalled beyond the stated fabric conditions");
    if (!expect_stall && bench.u_isp.ready_drops != 0) bench.fail("input stalled within the stated fabric conditions");

    // Output
    bench.wait_frames_done(frames, 400_000.0 * frames, "sustained");
    $display("note: at most %0d bursts outstanding", bench.u_memory.most_pending);
    $display("FIGURE throughput_mpix_s %0d", $rtoi(throughput + 0.5));
    $display("FIGURE ready_drops %0d", bench.u_isp.ready_drops);
    bench.check_all_frames();
  endtask

  initial begin
    if ($value$plusargs("offset_u=%f", offset_u)) placed = 1;
    if ($value$plusargs("offset_v=%f", offset_v)) placed = 1;
    if (placed) begin
      void'($value$plusargs("test=%s", placed_test));
      bench.test_name <= {placed_test, "_placed"};
      #(0.001);
      if (placed_test == "sustained_plus2")       test_placed(0.70, 2.0, 80);
      else if (placed_test == "sustained_minus2") test_placed(0.70, -2.0, 80);
      else if (placed_test == "sustained_small")  test_placed(0.1251, 0.0, 256);
      else bench.fail($sformatf("sustained: test %s takes no image offsets", placed_test));
      bench.end_run();
    end
  end

  // --------------------------------------------------------------------------
  // Row limit
  // --------------------------------------------------------------------------

  // Core edge at which the tile controller's row limit first let each row of
  // the current frame in. The limit and its pass flag still show the previous
  // frame until the edge at which the frame start clears them, so they are
  // read only after it.
  longint cycle       = 0;
  bit     limit_fresh = 0;
  int     limit_seen  = 0;
  longint allowed_at[int];

  function automatic void track_limit();
    if (bench.dut.u_tile_ctrl.start_event_q === 1'b1) begin
      limit_fresh = 1;
      limit_seen  = 0;
      allowed_at.delete();
    end else if (limit_fresh && bench.dut.u_tile_ctrl.initial_pass_done_q === 1'b1) begin
      while (limit_seen < int'(bench.dut.u_tile_ctrl.rows_allowed_q)) begin
        limit_seen++;
        allowed_at[limit_seen] = cycle;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Settled prefixes of the passes of rows -1 and 0
  // --------------------------------------------------------------------------

  // Core edge at which the settled prefix first reached each count, once for
  // the pass of row -1 (row 1 follows it) and once for the pass of row 0
  // (row 2 follows it, flag set). Both are read from the edge after the
  // settings switch, since the switch clears them. Count 0 of row 2 is the
  // edge at which the flag is first seen.
  bit     prefix_fresh = 0;
  int     one_seen     = 0;
  int     two_seen     = -1;
  longint switch_at    = 0;
  longint settled_one_at[int];
  longint settled_two_at[int];

  function automatic void track_prefixes();
    if (bench.dut.u_tile_ctrl.start_event_q === 1'b1) begin
      prefix_fresh = 0;
    end else if (bench.dut.u_tile_ctrl.switch_event_q === 1'b1) begin
      prefix_fresh = 1;
      one_seen     = -1;
      two_seen     = -1;
      switch_at    = cycle;
      settled_one_at.delete();
      settled_two_at.delete();
    end else if (prefix_fresh && bench.dut.u_tile_ctrl.settled_row_two_q === 1'b1) begin
      while (two_seen < int'(bench.dut.u_tile_ctrl.settled_columns_q)) begin
        two_seen++;
        settled_two_at[two_seen] = cycle;
      end
    end else if (prefix_fresh && two_seen < 0) begin
      while (one_seen < int'(bench.dut.u_tile_ctrl.settled_columns_q)) begin
        one_seen++;
        settled_one_at[one_seen] = cycle;
      end
    end
  endfunction

  // Edge at which the prefix that row 1 or 2 follows first reached the
  // count, or -1 if not yet
  function automatic longint settled_edge(input int row, input int count);
    if (row == 1) return settled_one_at.exists(count) ? settled_one_at[count] : -1;
    return settled_two_at.exists(count) ? settled_two_at[count] : -1;
  endfunction

  // Greatest tile column that the windows of beat k of row 1 or 2 can
  // nominate. Their corners lie on input rows 0 and 1 for row 1 and on rows
  // 1 and 2 for row 2, so B counts once or twice: A (4k + 3) + row max(0, B)
  // + C plus the guard band and the accumulator drift (specification,
  // sections 3.3 and 3.4).
  function automatic int reach_column(input int row, input int k);
    real a, b, c, u;
    a = real'(bench.dut.active_settings.fwd_a) / 65536.0;
    b = real'(bench.dut.active_settings.fwd_b) / 65536.0;
    c = real'(bench.dut.active_settings.fwd_c) / 65536.0;
    u = a * (4 * k + 3) + row * ((b > 0.0) ? b : 0.0) + c + 0.125 + 0.0625;
    return $floor(u / 32.0);
  endfunction

  // Tile column of the receiver's bound for beat k of its row, which is set
  // from the beats of that row decoded two edges before (specification,
  // section 3.8)
  function automatic int bound_column(input int k);
    real a, c, u;
    a = real'(bench.dut.active_settings.fwd_a) / 65536.0;
    c = real'(bench.dut.active_settings.fwd_c) / 65536.0;
    u = 4.0 * a * (((k > 2) ? k : 2) + 2) + c + 0.25;
    return $floor(u / 32.0);
  endfunction

  // Edge from which beat k of row 1 or 2 may be taken, or -1 if not yet. A
  // negative bound opens row 1 once the bound is loaded, two edges after the
  // switch, and row 2 once the flag is set.
  function automatic longint bound_allowed(input int row, input int k);
    int     column;
    longint prefix, pass_end;
    column   = bound_column(k);
    pass_end = allowed_at.exists(row) ? allowed_at[row] : -1;
    if (column < 0) prefix = (row == 1) ? switch_at + 2 : settled_edge(2, 0);
    else            prefix = settled_edge(row, column + 1);
    if (prefix < 0) return pass_end;
    if (pass_end >= 0 && pass_end < prefix) return pass_end;
    return prefix;
  endfunction

  // --------------------------------------------------------------------------
  // Slot misses
  // --------------------------------------------------------------------------

  int slot_misses = 0;

  function automatic void track_slot_miss();
    if (bench.dut.slot_miss === 1'b1) begin
      slot_misses++;
      if (slot_misses == 1) bench.fail("sustained: a lane write found no slot (SLOT_MISS)");
    end
  endfunction

  // --------------------------------------------------------------------------
  // Rows taken by the input
  // --------------------------------------------------------------------------

  // Spare cycles of row y: core edges from the one at which the limit is seen
  // to let row y in to the one at which the row's first beat is offered,
  // which in these runs is the edge after the last beat of row y - 1. A
  // negative count is the stall of the input. Rows 1 and 2 are counted beat
  // by beat in the same way against their bounds.
  int     frame_number    = 0;
  int     row             = 0;
  bit     row_start       = 0;
  longint offered_at      = 0;
  int     frame_spare     = 1 << 30;
  int     row_spare       = 1 << 30;
  int     frame_spare_at  = 0;
  int     row_spare_at    = 0;
  int     row_spare_frame = 0;
  int     beat            = 0;
  int     beat_spare      = 1 << 30;
  int     change_spare[3] = '{1 << 30, 1 << 30, 1 << 30};

  function automatic void count_spare(input int spare);
    if (frame_number >= 2 && row <= 2) begin
      if (spare < change_spare[row]) change_spare[row] = spare;
      if (spare < frame_spare) begin
        frame_spare    = spare;
        frame_spare_at = frame_number;
      end
    end else if (spare < row_spare) begin
      row_spare       = spare;
      row_spare_at    = row;
      row_spare_frame = frame_number;
    end
  endfunction

  // Rows 1 and 2 go beat by beat behind the settled prefix of their pass
  function automatic void check_bound_beat();
    longint allowed, pass_end, settled;
    int     reach;
    allowed  = bound_allowed(row, beat);
    reach    = reach_column(row, beat);
    pass_end = allowed_at.exists(row) ? allowed_at[row] : -1;
    settled  = settled_edge(row, (reach < 0) ? 0 : reach + 1);
    if ((row == 2 || reach >= 0) && !(pass_end >= 0 && pass_end < cycle) && !(settled >= 0 && settled < cycle)) begin
      bench.fail($sformatf("sustained: beat %0d of row %0d of frame %0d taken before tile column %0d settled%s",
                           beat, row, frame_number, reach, (row == 2) ? " for the pass of row 0" : ""));
    end else if (allowed < 0 || allowed >= cycle) begin
      bench.fail($sformatf("sustained: beat %0d of row %0d of frame %0d taken before the bound allowed it",
                           beat, row, frame_number));
    end else begin
      int spare;
      spare = int'(offered_at - allowed);
      if (spare < beat_spare) beat_spare = spare;
    end
  endfunction

  function automatic void track_beat();
    if (bench.s_axis_tvalid !== 1'b1 || bench.s_axis_tready !== 1'b1) return;
    if (bench.s_axis_tuser === 1'b1) begin
      frame_number++;
      row        = 0;
      beat       = 0;
      row_start  = 0;
      beat_spare = 1 << 30;
    end else begin
      if (row_start) begin
        row_start = 0;
        row++;
        beat = 0;
      end else begin
        beat++;
      end

      if (row == 1 || row == 2) begin
        check_bound_beat();
      end else if (row >= 3 && beat == 0) begin
        if (!allowed_at.exists(row)) begin
          bench.fail($sformatf("sustained: row %0d of frame %0d taken before the limit allowed it", row, frame_number));
        end else begin
          count_spare(int'(offered_at - allowed_at[row]));
        end
      end

      // Rows 1 and 2 count at their last beat
      if ((row == 1 || row == 2) && bench.s_axis_tlast === 1'b1) begin
        count_spare(beat_spare);
        beat_spare = 1 << 30;
      end
    end
    offered_at = cycle + 1;
    if (bench.s_axis_tlast === 1'b1) row_start = 1;
  endfunction

  // --------------------------------------------------------------------------
  // Ready drops
  // --------------------------------------------------------------------------

  // Longest run of edges at which an offered beat found s_axis_tready low,
  // sampled at the falling edge as the stream source samples it
  int drop_length  = 0;
  int longest_drop = 0;

  always @(negedge bench.isp_clk) begin
    if (bench.u_isp.watch_ready && bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready !== 1'b1) begin
      drop_length++;
      if (drop_length > longest_drop) longest_drop = drop_length;
    end else begin
      drop_length = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Core edges
  // --------------------------------------------------------------------------

  // One process, so that every step reads the same edge count
  always @(posedge bench.dut.clk_core) begin
    cycle++;
    track_limit();
    track_prefixes();
    track_slot_miss();
    track_beat();
  end

  final begin
    $display("note: fewest spare cycles at a frame change in frame %0d, elsewhere at row %0d of frame %0d",
             frame_spare_at, row_spare_at, row_spare_frame);
    $display("note: fewest spare cycles at a frame change in row 1 %0d, in row 2 %0d", change_spare[1], change_spare[2]);
    if (longest_drop != 0) $display("note: longest s_axis_tready drop %0d core cycles", longest_drop);
    $display("FIGURE frame_change_spare_cycles %0d", frame_spare);
    $display("FIGURE row_spare_cycles %0d", row_spare);
  end

endmodule
