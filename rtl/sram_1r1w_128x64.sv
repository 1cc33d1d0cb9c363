// ----------------------------------------------------------------------------
// sram_1r1w_128x64.sv    Two-clock 128x64 register file wrapper
// ----------------------------------------------------------------------------

module sram_1r1w_128x64 #(
  parameter  int DATA_BITS  = 64,
  parameter  bit MASKED     = 1'b1,
  localparam int WORD_WIDTH = 64
) (
  // write port
  input  logic                 wr_clk,
  input  logic                 wr_reset,
  input  logic                 wr_enable,
  input  logic [6:0]           wr_address,
  input  logic [DATA_BITS-1:0] wr_data,
  input  logic [DATA_BITS-1:0] wr_mask,

  // read port
  input  logic                 rd_clk,
  input  logic                 rd_reset,
  input  logic                 rd_enable,
  input  logic [6:0]           rd_address,
  output logic [DATA_BITS-1:0] rd_data,

  // test
  input  logic                 test_enable
);

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------

  logic                  write_enable_q;
  logic [6:0]            write_address_q;
  logic [DATA_BITS-1:0]  write_data_q;
  logic [WORD_WIDTH-1:0] macro_write_data;
  logic [WORD_WIDTH-1:0] macro_write_mask;
  logic                  write_clock;

  // The requests are captured on the falling edge, so the macro inputs
  // change half a period away from its clock edge at every corner.
  always_ff @(negedge wr_clk) begin
    if (wr_reset) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= wr_enable;
    end
  end

  always_ff @(negedge wr_clk) begin
    write_address_q <= wr_address;
    write_data_q    <= wr_data;
  end

  // Unused macro bits get a zero mask, so they are never written
  if (MASKED) begin : g_mask

    logic [DATA_BITS-1:0] write_mask_q;

    always_ff @(negedge wr_clk) begin
      write_mask_q <= wr_mask;
    end

    assign macro_write_mask = WORD_WIDTH'(write_mask_q);

  end else begin : g_mask

    assign macro_write_mask = WORD_WIDTH'({DATA_BITS{1'b1}});

  end

  assign macro_write_data = WORD_WIDTH'(write_data_q);

  clock_gate u_write_gate (
    .clk         (wr_clk),
    .enable      (write_enable_q),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  logic                  read_enable_q;
  logic [6:0]            read_address_q;
  logic                  read_clock;
  logic                  read_valid_q;
  logic                  capture_clock;
  logic [WORD_WIDTH-1:0] macro_read_data;
  logic [DATA_BITS-1:0]  read_data_q;

  always_ff @(negedge rd_clk) begin
    if (rd_reset) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= rd_enable;
    end
  end

  always_ff @(negedge rd_clk) begin
    read_address_q <= rd_address;
  end

  clock_gate u_read_gate (
    .clk         (rd_clk),
    .enable      (read_enable_q),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  // macro read done at this edge
  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_enable_q;
    end
  end

  // Read data register, clocked only in the cycle after a macro read
  clock_gate u_capture_gate (
    .clk         (rd_clk),
    .enable      (read_valid_q),
    .test_enable (test_enable),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data_q <= macro_read_data[DATA_BITS-1:0];
  end

  assign rd_data = read_data_q;

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
    .rdata_out (macro_read_data),
    .wclk      (write_clock),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

endmodule
