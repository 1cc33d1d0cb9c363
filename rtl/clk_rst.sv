// ----------------------------------------------------------------------------
// clk_rst.sv    Root clock gates, reset and lock synchronizers
// ----------------------------------------------------------------------------

module clk_rst
  import gdc_pkg::*;
(
  // clocks and reset ports
  input  logic             clk_core,
  input  logic             clk_fabric,
  input  logic             clk_ref,
  input  logic             rst_n,
  input  logic             fabric_rst_n,
  input  logic             pll_lock,

  // test
  input  logic             scan_mode,
  input  logic             scan_en,

  // gate enables
  input  logic             pipe_enable,
  input  logic             bank_enable,
  input  logic             table_enable,
  input  logic             drain_enable,

  // gated clocks
  output logic [LANES-1:0] clk_lane,
  output logic             clk_lbuf,
  output logic             clk_bank,
  output logic             clk_table,
  output logic             clk_drain,
  output logic             isp_clk_o,

  // resets
  output logic             core_rst_n,
  output logic             fabric_rst_n_sync,
  output logic             fabric_link_rst_n,
  output logic             ref_rst_n,
  output logic             ref_link_rst_n,

  // synchronized lock
  output logic             fabric_pll_lock
);

  logic link_arst_n;
  logic core_sync_rst_n;
  logic core_lock;
  logic core_released_q;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  // Either reset port resets both ends of every core and fabric hand-off
  assign link_arst_n = rst_n && fabric_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .arst_n    (link_arst_n),
    .test_mode (scan_mode),
    .rst_n     (core_sync_rst_n)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_core_lock_sync (
    .clk   (clk_core),
    .reset (!core_sync_rst_n),
    .d     (pll_lock),
    .q     (core_lock)
  );

  // Lock is waited for only at the release. A later loss of lock must not
  // reset the core alone, since the fabric ends of the hand-offs would stay
  // out of reset.
  always_ff @(posedge clk_core) begin
    if (!core_sync_rst_n) begin
      core_released_q <= 1'b0;
    end else if (core_lock) begin
      core_released_q <= 1'b1;
    end
  end

  assign core_rst_n = core_sync_rst_n && (core_released_q || scan_mode);

  // ---------------------------------------------------------------------------
  // Fabric resets
  // ---------------------------------------------------------------------------

  reset_sync u_fabric_reset (
    .clk       (clk_fabric),
    .arst_n    (fabric_rst_n),
    .test_mode (scan_mode),
    .rst_n     (fabric_rst_n_sync)
  );

  reset_sync u_fabric_link_reset (
    .clk       (clk_fabric),
    .arst_n    (link_arst_n),
    .test_mode (scan_mode),
    .rst_n     (fabric_link_rst_n)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_fabric_lock_sync (
    .clk   (clk_fabric),
    .reset (!fabric_rst_n_sync),
    .d     (pll_lock),
    .q     (fabric_pll_lock)
  );

  // ---------------------------------------------------------------------------
  // Reference resets
  // ---------------------------------------------------------------------------

  reset_sync u_ref_reset (
    .clk       (clk_ref),
    .arst_n    (rst_n),
    .test_mode (scan_mode),
    .rst_n     (ref_rst_n)
  );

  reset_sync u_ref_link_reset (
    .clk       (clk_ref),
    .arst_n    (link_arst_n),
    .test_mode (scan_mode),
    .rst_n     (ref_link_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Root clock gates
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    clock_gate u_lane_gate (
      .clk         (clk_core),
      .enable      (pipe_enable),
      .test_enable (scan_en),
      .gated_clk   (clk_lane[lane])
    );
  end

  clock_gate u_lbuf_gate (
    .clk         (clk_core),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lbuf)
  );

  clock_gate u_bank_gate (
    .clk         (clk_core),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_bank)
  );

  clock_gate u_table_gate (
    .clk         (clk_core),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_table)
  );

  // Fabric root gate, placed by the clk_fabric pin
  clock_gate u_drain_gate (
    .clk         (clk_fabric),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_drain)
  );

  // Forwarded clock, balanced by the layout
  assign isp_clk_o = clk_core;

endmodule
