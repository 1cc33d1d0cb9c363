// ----------------------------------------------------------------------------
// fakeregfile_128x64.v    Behavioral model of the 128x64 register file
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  integer    word;

  // Clock edges, enable pins, reads and written flags, reported to the
  // testbench package sram_observe_pkg, which is compiled ahead of this model.
  integer    slot;

  initial slot = sram_observe_pkg::index_of($sformatf("%m"));

  always @(posedge rclk) begin
    if (slot >= 0 && slot < 24) begin
      sram_observe_pkg::clock_edges[slot] = sram_observe_pkg::clock_edges[slot] + 1;
      if (ren_in === 1'b1) sram_observe_pkg::read_edges[slot] = sram_observe_pkg::read_edges[slot] + 1;
      if (ren_in === 1'b1 && ^raddr_in !== 1'bx) sram_observe_pkg::note_read(slot, raddr_in);
    end
  end

  always @(posedge wclk) begin
    if (slot >= 0 && slot < 24) begin
      sram_observe_pkg::clock_edges[slot] = sram_observe_pkg::clock_edges[slot] + 1;
      if (wen_in === 1'b1 && ^waddr_in !== 1'bx) sram_observe_pkg::note_write(slot, waddr_in, wdata_in, wmask_in);
      else if (wen_in !== 1'b0) sram_observe_pkg::note_corrupt(slot);
    end
  end

  always @(ren_in or wen_in) begin
    if (slot >= 0 && slot < 24) sram_observe_pkg::enable_high[slot] = (ren_in !== 1'b0) || (wen_in !== 1'b0);
  end

  // read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      rdata_out <= mem[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= {64{1'bx}};
    end
  end

  // Write port. An unknown enable or address corrupts the whole array, as in
  // the kit's single-port model.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (word = 0; word < 128; word = word + 1) begin
        mem[word] <= {64{1'bx}};
      end
    end
  end

endmodule
