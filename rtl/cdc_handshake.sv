// ----------------------------------------------------------------------------
// cdc_handshake.sv    Four-phase request and acknowledge hand-off
// ----------------------------------------------------------------------------

module cdc_handshake #(
  parameter int WIDTH = 1
) (
  // sending end
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  // receiving end
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_valid,
  input  logic             dst_ready,
  output logic [WIDTH-1:0] dst_data
);

  logic request_q;
  logic request_level;
  logic request_sync;
  logic acknowledge_q;
  logic acknowledge_level;
  logic acknowledge_sync;

  // ---------------------------------------------------------------------------
  // Sending end
  // ---------------------------------------------------------------------------

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request_q <= 1'b0;
    end else if (src_valid && src_ready) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  assign src_ready = !request_q && !acknowledge_sync;

  // The levels that cross are cleared by the asynchronous assertion of the
  // link reset, because the other end may leave reset while this clock is
  // still stopped and must not see a request from before the reset. Each is
  // one library cell, because synthesis can share other logic into a mapped
  // gate ahead of the synchronizer.
  AND2x2_ASAP7_75t_R u_request_gate (
    .A (request_q),
    .B (src_rst_n),
    .Y (request_level)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (dst_clk),
    .reset (!dst_rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  // ---------------------------------------------------------------------------
  // Receiving end
  // ---------------------------------------------------------------------------

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge_q <= 1'b0;
    end else if (dst_valid && dst_ready) begin
      acknowledge_q <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_q <= 1'b0;
    end
  end

  assign dst_valid         = request_sync && !acknowledge_q;

  AND2x2_ASAP7_75t_R u_acknowledge_gate (
    .A (acknowledge_q),
    .B (dst_rst_n),
    .Y (acknowledge_level)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (src_clk),
    .reset (!src_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_sync)
  );

  // Held by the sender from the request until src_ready returns
  assign dst_data = src_data;

endmodule
