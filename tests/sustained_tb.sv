// ----------------------------------------------------------------------------
// sustained_tb.sv    Spare cycles of the row limit in sustained runs
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module sustained_tb;

  gdc_tb bench ();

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

  always @(posedge bench.dut.clk_core) begin
    cycle++;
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
  end

  // --------------------------------------------------------------------------
  // Settled prefix of the row -1 pass
  // --------------------------------------------------------------------------

  // Core edge at which the settled prefix first reached each count, read from
  // the edge after the settings switch, since it is cleared there.
  bit     prefix_fresh = 0;
  int     prefix_seen  = 0;
  longint switch_at    = 0;
  longint settled_at[int];

  always @(posedge bench.dut.clk_core) begin
    if (bench.dut.u_tile_ctrl.start_event_q === 1'b1) begin
      prefix_fresh = 0;
    end else if (bench.dut.u_tile_ctrl.switch_event_q === 1'b1) begin
      prefix_fresh = 1;
      prefix_seen  = 0;
      switch_at    = cycle;
      settled_at.delete();
    end else if (prefix_fresh) begin
      while (prefix_seen < int'(bench.dut.u_tile_ctrl.settled_columns_q)) begin
        prefix_seen++;
        settled_at[prefix_seen] = cycle;
      end
    end
  end

  // Greatest tile column that the windows of beat k of row 1 can nominate:
  // the corner A (4k + 3) + max(0, B) + C plus the guard band and the
  // accumulator drift (specification, sections 3.3 and 3.4)
  function automatic int reach_column(input int k);
    real a, b, c, u;
    a = real'(bench.dut.active_settings.fwd_a) / 65536.0;
    b = real'(bench.dut.active_settings.fwd_b) / 65536.0;
    c = real'(bench.dut.active_settings.fwd_c) / 65536.0;
    u = a * (4 * k + 3) + ((b > 0.0) ? b : 0.0) + c + 0.125 + 0.0625;
    return $floor(u / 32.0);
  endfunction

  // Tile column of the receiver's bound for beat k of row 1, which is set
  // from the beats decoded two edges before (specification, section 3.8)
  function automatic int bound_column(input int k);
    real a, c, u;
    a = real'(bench.dut.active_settings.fwd_a) / 65536.0;
    c = real'(bench.dut.active_settings.fwd_c) / 65536.0;
    u = 4.0 * a * (((k > 2) ? k : 2) + 2) + c + 0.25;
    return $floor(u / 32.0);
  endfunction

  // Edge from which beat k of row 1 may be taken, or -1 if not yet
  function automatic longint row_one_allowed(input int k);
    int column;
    column = bound_column(k);
    if (column < 0) return switch_at + 2;
    if (settled_at.exists(column + 1)) begin
      if (allowed_at.exists(1) && allowed_at[1] < settled_at[column + 1]) return allowed_at[1];
      return settled_at[column + 1];
    end
    if (allowed_at.exists(1)) return allowed_at[1];
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Slot misses
  // --------------------------------------------------------------------------

  int slot_misses = 0;

  always @(posedge bench.dut.clk_core) begin
    if (bench.dut.slot_miss === 1'b1) begin
      slot_misses++;
      if (slot_misses == 1) bench.fail("sustained: a lane write found no slot (SLOT_MISS)");
    end
  end

  // --------------------------------------------------------------------------
  // Rows taken by the input
  // --------------------------------------------------------------------------

  // Spare cycles of row y: core edges from the one at which the limit is seen
  // to let row y in to the one at which the row's first beat is offered,
  // which in these runs is the edge after the last beat of row y - 1. A
  // negative count is the stall of the input. Row 1 is counted beat by beat
  // in the same way against its bound.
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
  int     row_one_spare   = 1 << 30;
  int     change_spare[3] = '{1 << 30, 1 << 30, 1 << 30};

  always @(posedge bench.dut.clk_core) begin
    if (bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1) begin
      if (bench.s_axis_tuser === 1'b1) begin
        frame_number++;
        row       = 0;
        beat      = 0;
        row_start = 0;
      end else begin
        if (row_start) begin
          row_start = 0;
          row++;
          beat = 0;
        end else begin
          beat++;
        end

        // Row 1 goes beat by beat behind the settled prefix
        if (row == 1) begin
          longint allowed;
          int     reach;
          allowed = row_one_allowed(beat);
          reach   = reach_column(beat);
          if (reach >= 0 && !(allowed_at.exists(1) && allowed_at[1] < cycle)
              && !(settled_at.exists(reach + 1) && settled_at[reach + 1] < cycle)) begin
            bench.fail($sformatf("sustained: beat %0d of row 1 of frame %0d taken before tile column %0d settled",
                                 beat, frame_number, reach));
          end else if (allowed < 0) begin
            bench.fail($sformatf("sustained: beat %0d of row 1 of frame %0d taken before the bound allowed it",
                                 beat, frame_number));
          end else begin
            int spare;
            spare = int'(offered_at - allowed);
            if (spare < row_one_spare) row_one_spare = spare;
          end
        end else if (row >= 2 && beat == 0) begin
          if (!allowed_at.exists(row)) begin
            bench.fail($sformatf("sustained: row %0d of frame %0d taken before the limit allowed it", row, frame_number));
          end else begin
            int spare;
            spare = int'(offered_at - allowed_at[row]);
            if (frame_number >= 2 && row == 2) begin
              if (spare < change_spare[2]) change_spare[2] = spare;
              if (spare < frame_spare) begin
                frame_spare    = spare;
                frame_spare_at = frame_number;
              end
            end else if (spare < row_spare) begin
              row_spare       = spare;
              row_spare_at    = row;
              row_spare_frame = frame_number;
            end
          end
        end

        // Row 1 counts at its last beat
        if (row == 1 && bench.s_axis_tlast === 1'b1) begin
          if (frame_number >= 2) begin
            if (row_one_spare < change_spare[1]) change_spare[1] = row_one_spare;
            if (row_one_spare < frame_spare) begin
              frame_spare    = row_one_spare;
              frame_spare_at = frame_number;
            end
          end else if (row_one_spare < row_spare) begin
            row_spare       = row_one_spare;
            row_spare_at    = 1;
            row_spare_frame = frame_number;
          end
          row_one_spare = 1 << 30;
        end
      end
      offered_at = cycle + 1;
      if (bench.s_axis_tlast === 1'b1) row_start = 1;
    end
  end

  final begin
    $display("note: fewest spare cycles at a frame change in frame %0d, elsewhere at row %0d of frame %0d",
             frame_spare_at, row_spare_at, row_spare_frame);
    $display("note: fewest spare cycles at a frame change in row 1 %0d, in row 2 %0d", change_spare[1], change_spare[2]);
    $display("FIGURE frame_change_spare_cycles %0d", frame_spare);
    $display("FIGURE row_spare_cycles %0d", row_spare);
  end

endmodule
