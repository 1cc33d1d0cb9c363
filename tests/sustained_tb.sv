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
  // Rows taken by the input
  // --------------------------------------------------------------------------

  // Spare cycles of row y: core edges from the one at which the limit is seen
  // to let row y in to the one at which the row's first beat is offered,
  // which in these runs is the edge after the last beat of row y - 1. A
  // negative count is the stall of the input.
  int     frame_number    = 0;
  int     row             = 0;
  bit     row_start       = 0;
  longint offered_at      = 0;
  int     frame_spare     = 1 << 30;
  int     row_spare       = 1 << 30;
  int     frame_spare_at  = 0;
  int     row_spare_at    = 0;
  int     row_spare_frame = 0;

  always @(posedge bench.dut.clk_core) begin
    if (bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1) begin
      if (bench.s_axis_tuser === 1'b1) begin
        frame_number++;
        row       = 0;
        row_start = 0;
      end else if (row_start) begin
        row_start = 0;
        row++;
        if (!allowed_at.exists(row)) begin
          bench.fail($sformatf("sustained: row %0d of frame %0d taken before the limit allowed it", row, frame_number));
        end else begin
          int spare;
          spare = int'(offered_at - allowed_at[row]);
          if (frame_number >= 2 && row <= 2) begin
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
      if (bench.s_axis_tlast === 1'b1) begin
        row_start  = 1;
        offered_at = cycle + 1;
      end
    end
  end

  final begin
    $display("note: fewest spare cycles at a frame change in frame %0d, elsewhere at row %0d of frame %0d",
             frame_spare_at, row_spare_at, row_spare_frame);
    $display("FIGURE frame_change_spare_cycles %0d", frame_spare);
    $display("FIGURE row_spare_cycles %0d", row_spare);
  end

endmodule
