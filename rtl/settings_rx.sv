// ----------------------------------------------------------------------------
// settings_rx.sv    Pending and active transform sets of the core
// ----------------------------------------------------------------------------

module settings_rx
  import gdc_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // commit hand-off, receiving end
  input  logic        commit_valid,
  output logic        commit_ready,
  input  settings_t   commit_data,

  // frame sequence
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        pipe_frame_end,
  input  logic        final_pass_done,

  // sets
  output settings_t   active_settings,
  output logic        settings_switch,
  output logic        settings_loaded,
  output logic [9:0]  pending_width_beats,
  output logic [11:0] pending_in_height
);

  settings_t   pending_q;
  settings_t   active_q;
  logic        loaded_q;
  logic        first_copy_q;
  logic        armed_q;
  logic        switch_q;
  logic [3:0]  markers_q;
  logic        take;
  logic        switch_now;
  logic        load_active;
  logic        clk_pending;
  logic        clk_active;

  // ---------------------------------------------------------------------------
  // Pending set
  // ---------------------------------------------------------------------------

  // The acknowledge is held from the frame start until the switch, so the
  // set that the input receiver takes its geometry from is the one applied.
  assign commit_ready = !(armed_q || frame_start);
  assign take         = commit_valid && commit_ready;

  // The hand-off's receiving end stays on the free clock
  clock_gate u_pending_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_pending)
  );

  // Loaded by its gate alone
  always_ff @(posedge clk_pending) begin
    pending_q <= commit_data;
  end

  // ---------------------------------------------------------------------------
  // Frame end markers in the pipeline
  // ---------------------------------------------------------------------------

  // A frame end can be issued every second cycle at most (a cut frame),
  // so the 18-cycle latency limit leaves at most ten in flight.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      markers_q <= '0;
    end else if (frame_end != pipe_frame_end) begin
      markers_q <= frame_end ? markers_q + 4'd1 : markers_q - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Switch
  // ---------------------------------------------------------------------------

  // The previous frame is finished once its last frame end has left the
  // pipeline and the final pass is done. final_pass_done must therefore be
  // low from the cycle after pipe_frame_end until that pass completes.
  assign switch_now = armed_q && (markers_q == 4'd0) && final_pass_done;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      armed_q  <= 1'b0;
      switch_q <= 1'b0;
    end else begin
      armed_q  <= frame_start || (armed_q && !switch_now);
      switch_q <= switch_now;
    end
  end

  // After reset the first set received becomes active without a switch,
  // one cycle after it is stored as pending.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      loaded_q     <= 1'b0;
      first_copy_q <= 1'b0;
    end else begin
      loaded_q     <= loaded_q || first_copy_q;
      first_copy_q <= take && !loaded_q;
    end
  end

  assign load_active = switch_now || first_copy_q;

  clock_gate u_active_gate (
    .clk         (clk_core),
    .enable      (load_active),
    .test_enable (scan_en),
    .gated_clk   (clk_active)
  );

  always_ff @(posedge clk_active) begin
    active_q <= pending_q;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign active_settings     = active_q;
  assign settings_switch     = switch_q;
  assign settings_loaded     = loaded_q;
  assign pending_width_beats = pending_q.in_width[11:2];
  assign pending_in_height   = pending_q.in_height;

endmodule
