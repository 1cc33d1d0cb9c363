// ----------------------------------------------------------------------------
// reset_sync.sv    Reset synchronizer with asynchronous assertion
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic func_mode;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // The reset pin drives the domain directly in test mode, so scan controls it.
  // The bypass is one library cell, because a mapped multiplexer can carry a
  // consensus term that passes the raw reset in functional mode.
  INVx1_ASAP7_75t_R u_mode_invert (
    .A (test_mode),
    .Y (func_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (func_mode),
    .B2 (stage2_q),
    .Y  (rst_n)
  );

endmodule
