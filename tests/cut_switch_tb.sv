// ----------------------------------------------------------------------------
// cut_switch_tb.sv    Row 1 behind the settings switch after a cut
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cut_switch_tb;

  gdc_tb bench ();

  // --------------------------------------------------------------------------
  // Stream position and switches
  // --------------------------------------------------------------------------

  // Frame, row and beat come from the handshake at the core edge that takes
  // each beat. load_active is high in the cycle of a switch (specification,
  // section 7.2). A frame start is decoded in the cycle after its beat is
  // taken and arms the switch at the next edge, so a switch seen at that edge
  // still belongs to the frame before.
  longint cycle        = 0;
  int     frame_number = 0;
  int     row          = 0;
  int     beat         = 0;
  bit     row_ended    = 0;
  int     switched     = 0;
  longint first_offer  = -1;
  longint first_taken  = -1;
  longint start_at[int];
  longint switch_at[int];

  function automatic bit watched();
    return frame_number != 0 && frame_number == bench.cut_watch_frame;
  endfunction

  always @(posedge bench.dut.clk_core) begin
    cycle++;

    // Switch of the newest frame
    if (bench.dut.u_settings_rx.load_active === 1'b1 && frame_number > switched
        && start_at.exists(frame_number) && start_at[frame_number] <= cycle - 2) begin
      switched                = frame_number;
      switch_at[frame_number] = cycle;
      if (frame_number + 1 == bench.cut_watch_frame) begin
        $display("note: cut frame %0d switches at core edge %0d, %0d edges after its tuser beat", frame_number, cycle,
                 cycle - start_at[frame_number]);
      end
      if (watched()) begin
        $display("note: frame %0d switches at core edge %0d, %0d edges after its tuser beat", frame_number, cycle,
                 cycle - start_at[frame_number]);
        if (first_offer < 0) begin
          bench.fail($sformatf("cut switch: row 1 of frame %0d not offered before its switch", frame_number));
        end
      end
    end

    // First beat of row 1 offered
    if (watched() && first_offer < 0 && bench.s_axis_tvalid === 1'b1 && bench.s_axis_tuser !== 1'b1
        && ((row == 0 && row_ended) || (row == 1 && !row_ended))) begin
      first_offer = cycle;
      $display("note: row 1 of frame %0d first offered at core edge %0d", frame_number, cycle);
    end

    // Beat taken
    if (bench.s_axis_tvalid === 1'b1 && bench.s_axis_tready === 1'b1) begin
      if (bench.s_axis_tuser === 1'b1) begin
        frame_number++;
        start_at[frame_number] = cycle;
        row  = 0;
        beat = 0;
        if (watched() && !switch_at.exists(frame_number - 1)) begin
          bench.fail($sformatf("cut switch: frame %0d cut before its switch", frame_number - 1));
        end else if (watched()) begin
          $display("note: cut frame %0d cut at core edge %0d", frame_number - 1, cycle);
        end
      end else if (row_ended) begin
        row++;
        beat = 0;
      end else begin
        beat++;
      end
      row_ended = bench.s_axis_tlast === 1'b1;

      if (watched() && row == 1) begin
        if (!switch_at.exists(frame_number)) begin
          bench.fail($sformatf("cut switch: beat %0d of row 1 of frame %0d taken at core edge %0d, before its switch",
                               beat, frame_number, cycle));
        end else if (first_taken < 0) begin
          first_taken = cycle;
          $display("note: row 1 of frame %0d first taken at core edge %0d, %0d edges after its switch", frame_number,
                   cycle, cycle - switch_at[frame_number]);
        end
      end
    end
  end

endmodule
