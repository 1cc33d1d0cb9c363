// ----------------------------------------------------------------------------
// latency_tb.sv    Input register to output-bank write latency
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module latency_tb;

  import gdc_model_pkg::*;

  localparam int IN_W = 256;
  localparam int IN_H = 12;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_ref      = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_n        = 1'b0;
  logic fabric_rst_n = 1'b0;
  wire  isp_clk;
  int   limit        = 18;

  initial begin
    #(1.3);
    forever #(5.0) clk_ref = ~clk_ref;
  end

  initial begin
    #(0.4);
    forever #(0.938) clk_fabric = ~clk_fabric;
  end

  // --------------------------------------------------------------------------
  // Design and bench models
  // --------------------------------------------------------------------------

  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [47:0]  s_axis_tdata;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic [31:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [15:0]  scan_out;

  gdc_top dut (
    .clk_ref       (clk_ref),
    .rst_n         (rst_n),
    .clk_fabric    (clk_fabric),
    .fabric_rst_n  (fabric_rst_n),
    .isp_clk_o     (isp_clk),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  gdc_tb_isp u_isp (
    .clk    (isp_clk),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tdata  (s_axis_tdata),
    .tuser  (s_axis_tuser),
    .tlast  (s_axis_tlast)
  );

  gdc_tb_axi_memory u_memory (
    .clk     (clk_fabric),
    .rst_n   (fabric_rst_n),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  gdc_tb_ahb_master u_ahb (
    .clk    (clk_fabric),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hready (ahb_hreadyout),
    .hrdata (ahb_hrdata),
    .hresp  (ahb_hresp)
  );

  // --------------------------------------------------------------------------
  // Frame
  // --------------------------------------------------------------------------

  gdc_set_t   set;
  gdc_image_t image;

  initial begin
    set  = reset_set();
    set.in_w = 12'(IN_W);
    set.in_h = 12'(IN_H);
    derive_transform(set, 0.625, 2.0, 3.0, 2.0);
    fit_grid(set, 0);
    set.dst_base     = 32'h1000_0000;
    set.fill         = 12'd0;
    image.seed       = 32'h5EED_0001;
    image.pixel_max  = 12'd4094;
    image.rows       = 12'(IN_H);
  end

  // --------------------------------------------------------------------------
  // Beats in the input register and bank writes
  // --------------------------------------------------------------------------

  // Every point that a beat owns, with the cycle in which the beat was in
  // the input register
  typedef struct {
    int     u;
    int     v;
    int     value;
    longint cycle;
  } point_t;

  point_t pending[$];
  longint cycle       = 0;
  int     beats       = 0;
  int     matched     = 0;
  int     unmatched   = 0;
  int     latency_min = 1 << 30;
  int     latency_max = 0;
  int     histogram[int];

  // Store column of tile column 0 in the frame in flight and in the next,
  // starting at 0 after the reset
  int     frame_offset = 0;
  int     next_offset  = 0;

  always @(posedge dut.clk_core) cycle++;

  // Registers are read mid-cycle, so each value belongs to the cycle counted
  // at the edge before.
  always @(negedge dut.clk_core) begin
    if (dut.u_isp_rx.capture_valid_q === 1'b1) begin
      int row;
      int beat;
      bit taken;
      taken = 0;
      if (dut.u_isp_rx.start === 1'b1 && dut.u_isp_rx.cut !== 1'b1) begin
        row       = 0;
        beat      = 0;
        taken        = 1;
        frame_offset = next_offset;
        next_offset  = (next_offset + int'(set.out_tcols)) % MAX_TCOLS;
      end else if (dut.u_isp_rx.keep === 1'b1) begin
        row   = int'(dut.u_isp_rx.row_count_q);
        beat  = int'(dut.u_isp_rx.beat_count_q);
        taken = 1;
      end
      if (taken) begin
        beats++;
        for (int lane = 0; lane < LANES; lane++) begin
          point_t point;
          if (lane_result(set, image, row, beat, lane, point.u, point.v, point.value)) begin
            point.cycle = cycle;
            pending.push_back(point);
          end
        end
      end
    end

    // The macro and address bits 6:4 give the store column, which lies the
    // frame's offset above the tile column, modulo 40. The rest of the
    // address holds the slot, the row in the band and the half of the tile,
    // and the mask selects the pixel.
    for (int bank = 0; bank < 4; bank++) begin
      if (dut.u_bank_xbar.write_from_lane[bank] === 1'b1) begin
        logic [6:0]  address;
        logic [63:0] mask;
        int          macro;
        int          pixel;
        int          store_column;
        int          column;
        int          u;
        int          row;
        int          value;
        int          found;
        address = dut.u_bank_xbar.bank_wr_address[bank];
        mask    = 64'(dut.u_bank_xbar.bank_wr_mask[bank]);
        macro   = -1;
        pixel   = -1;
        for (int k = 0; k < 5; k++) begin
          if (dut.u_bank_xbar.bank_wr_enable[bank][k] === 1'b1) macro = k;
        end
        for (int p = 0; p < 4; p++) begin
          if (mask[12 * p] === 1'b1) pixel = p;
        end
        value        = (pixel < 0) ? -1 : int'(64'(dut.u_bank_xbar.bank_wr_data[bank]) >> (12 * pixel)) & 12'hFFF;
        store_column = 8 * macro + int'(address[6:4]);
        column       = (store_column - frame_offset + MAX_TCOLS) % MAX_TCOLS;
        u            = TILE_WIDTH * column + 16 * int'(address[0]) + 4 * pixel + bank;
        row          = int'(address[2:1]);
        found        = -1;
        foreach (pending[i]) begin
          if (found < 0 && pending[i].u == u && pending[i].v % 4 == row && pending[i].value == value) found = i;
        end
        if (macro < 0 || pixel < 0 || found < 0) begin
          unmatched++;
          if (unmatched <= 5) begin
            $display("ERROR %0t ns: bank %0d write of pixel %0d at u %0d, row %0d of its band, owned by no beat seen",
                     $realtime, bank, value, u, row);
          end
        end else begin
          int latency;
          latency = int'(cycle - pending[found].cycle) + 1;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (histogram.exists(latency)) histogram[latency]++;
          else                           histogram[latency] = 1;
          pending.delete(found);
          matched++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic wait_status(input int bit_index, input logic value);
    logic [31:0] status;
    status = '0;
    for (int poll = 0; poll < 10_000; poll++) begin
      u_ahb.read(REG_STATUS, status);
      if (status[bit_index] === value) return;
    end
    $fatal(1, "STATUS bit %0d never became %b", bit_index, value);
  endtask

  initial begin
    $timeformat(-9, 3, "", 0);
    void'($value$plusargs("limit=%d", limit));

    #(40.0);
    @(posedge clk_fabric);
    #(0.1);
    fabric_rst_n = 1'b1;
    #(13.0);
    rst_n = 1'b1;
    wait_status(STATUS_PLL_LOCK, 1'b1);
    wait_status(STATUS_CORE_READY, 1'b1);

    for (int i = 0; i < SET_REGISTERS; i++) begin
      u_ahb.write(set_register_address(i), set_register_value(set, set_register_address(i)));
    end
    u_ahb.write(REG_COMMIT, 32'h1);
    wait_status(STATUS_COMMIT_PENDING, 1'b0);

    u_isp.push(image, IN_W);
    wait (u_isp.frames_sent == 1 && u_isp.idle());
    repeat (200) @(posedge dut.clk_core);

    // The one-cycle count of the input register and the write register
    // edge make this the count of core edges from the one that loads the
    // input register to the one at which the macro writes.
    $display("%0d beats, %0d bank writes matched, %0d unmatched, %0d owned points never written",
             beats, matched, unmatched, pending.size());
    foreach (histogram[latency]) $display("latency %0d cycles: %0d writes", latency, histogram[latency]);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (u_ahb.errors != 0 || u_memory.errors != 0) begin
      $display("ERROR: %0d bus and %0d memory errors", u_ahb.errors, u_memory.errors);
    end
    if (matched > 0 && unmatched == 0 && pending.size() == 0 && latency_max <= limit
        && u_ahb.errors == 0 && u_memory.errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL");
      $error("latency %0d cycles against %0d, %0d writes, %0d unmatched, %0d missing", latency_max, limit,
             matched, unmatched, pending.size());
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000.0);
    $display("CHECK FAIL");
    $fatal(1, "watchdog at %0t ns", $realtime);
  end

endmodule
