// ----------------------------------------------------------------------------
// reset_check_tb.sv    Four-state outputs through reset and PLL lock
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_check_tb;

  localparam realtime REF_PERIOD    = 10.0;
  localparam realtime FABRIC_PERIOD = 1.876;

  // Outputs are judged from four reference cycles after the resets are
  // asserted, which is over twenty fabric cycles.
  localparam realtime ASSERT_TIME   = 0.5;
  localparam realtime WATCH_FROM    = ASSERT_TIME + 4 * REF_PERIOD;
  localparam realtime RELEASE_TIME  = 200.0;
  localparam realtime RUN_AFTER     = 1500.0;

  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_EVENT  = 12'h00C;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_ref      = 1'b0;
  logic clk_fabric   = 1'b0;
  logic rst_n;
  logic fabric_rst_n;
  int   lock_ns      = 2000;

  initial begin
    void'($value$plusargs("pll_lock_ns=%d", lock_ns));
  end

  initial begin
    #(1.3);
    forever #(REF_PERIOD / 2.0) clk_ref = ~clk_ref;
  end

  initial begin
    #(0.4);
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         s_axis_tvalid = 1'b0;
  logic [47:0]  s_axis_tdata  = 48'h0123_4567_89AB;
  logic         s_axis_tuser  = 1'b1;
  logic         s_axis_tlast  = 1'b0;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [31:0]  ahb_hwdata    = '0;
  wire          isp_clk_o;
  wire          s_axis_tready;
  wire  [31:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire          m_axi_awvalid;
  wire  [127:0] m_axi_wdata;
  wire  [15:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  wire          m_axi_bready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire          irq;
  wire  [15:0]  scan_out;

  gdc_top dut (
    .clk_ref       (clk_ref),
    .rst_n         (rst_n),
    .clk_fabric    (clk_fabric),
    .fabric_rst_n  (fabric_rst_n),
    .isp_clk_o     (isp_clk_o),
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
    .m_axi_awready (1'b1),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_bresp   (2'b00),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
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

  // --------------------------------------------------------------------------
  // Single-bit outputs
  // --------------------------------------------------------------------------

  localparam int OUTPUTS = 9;

  wire [OUTPUTS-1:0] controls = {isp_clk_o, s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_wlast,
                                 m_axi_bready, ahb_hreadyout, ahb_hresp, irq};

  string names[OUTPUTS] = '{"irq", "ahb_hresp", "ahb_hreadyout", "m_axi_bready", "m_axi_wlast",
                            "m_axi_wvalid", "m_axi_awvalid", "s_axis_tready", "isp_clk_o"};

  bit      unknown_seen[OUTPUTS];
  realtime first_unknown[OUTPUTS];
  realtime last_unknown[OUTPUTS];

  function automatic void judge();
    if ($realtime < WATCH_FROM) return;
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      if ($isunknown(controls[bit_index])) begin
        if (!unknown_seen[bit_index]) first_unknown[bit_index] = $realtime;
        unknown_seen[bit_index] = 1;
        last_unknown[bit_index] = $realtime;
      end
    end
  endfunction

  // Every change, and every fabric edge for outputs that hold X
  always @(controls) judge();
  always @(negedge clk_fabric) judge();

  // --------------------------------------------------------------------------
  // Lock and the core clock
  // --------------------------------------------------------------------------

  int      core_edges_before_lock = 0;
  int      core_edges_after_lock  = 0;
  realtime lock_time              = 0.0;

  // The PLL's bypass pin is unknown until the first reference edge resets
  // its register, and the PLL model passes that edge on to the core as an
  // unknown edge, which would reset the core flops in simulation. The pin is
  // held low over that edge, so the core flops stay unknown until lock.
  initial begin
    force dut.pll_bypass = 1'b0;
    @(posedge clk_ref);
    #(1.0);
    release dut.pll_bypass;
  end

  always @(posedge dut.pll_lock) begin
    if (lock_time == 0.0) lock_time = $realtime;
  end

  always @(posedge isp_clk_o) begin
    if (lock_time != 0.0)              core_edges_after_lock++;
    else if ($realtime >= WATCH_FROM)  core_edges_before_lock++;
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // The address phase is held until hready is seen high, so a transfer
  // started during reset waits for the slave.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    logic ready;
    #(0.1);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    do begin
      @(negedge clk_fabric);
      ready = ahb_hreadyout;
      @(posedge clk_fabric);
    end while (ready !== 1'b1);
    #(0.1);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do begin
      @(negedge clk_fabric);
      ready     = ahb_hreadyout;
      read_data = ahb_hrdata;
      @(posedge clk_fabric);
    end while (ready !== 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int          errors        = 0;
  int          accesses      = 0;
  logic [31:0] status        = '0;
  logic [31:0] read_data     = '0;
  realtime     accepted_time = 0.0;

  initial begin
    int unknown_outputs;
    $timeformat(-9, 3, "", 0);

    // Both resets asserted from an unknown start, then released together.
    // The PLL has not locked, so the core clock stays stopped.
    #(ASSERT_TIME);
    rst_n        = 1'b0;
    fabric_rst_n = 1'b0;
    #(RELEASE_TIME - ASSERT_TIME);
    rst_n        = 1'b1;
    fabric_rst_n = 1'b1;

    // The ISP offers a frame start through the lock time and takes it back
    // once it is accepted.
    s_axis_tvalid = 1'b1;

    // Accesses in the first fabric cycle after the release and during lock
    @(posedge clk_fabric);
    transfer(1'b0, REG_ID, '0, read_data);
    transfer(1'b1, REG_CTRL, 32'h3, read_data);
    transfer(1'b0, REG_STATUS, '0, status);
    transfer(1'b0, REG_EVENT, '0, read_data);
    accesses = 4;
    $display("during lock: STATUS %h, EVENT %b", status, read_data[5:0]);
    if (lock_time != 0.0) begin
      errors++;
      $display("ERROR: the PLL locked at %0t ns, before the accesses of the lock time ended", lock_time);
    end

    // Core release, bank clear and the accepted frame start
    wait (lock_time != 0.0);
    #(RUN_AFTER);
    transfer(1'b0, REG_STATUS, '0, status);
    transfer(1'b1, REG_EVENT, 32'h3F, read_data);
    accesses += 2;

    if (core_edges_before_lock != 0) begin
      errors++;
      $display("ERROR: %0d core clock edges before lock", core_edges_before_lock);
    end
    if (core_edges_after_lock < 1000) begin
      errors++;
      $display("ERROR: only %0d core clock edges after lock", core_edges_after_lock);
    end
    if (status[3] !== 1'b1 || status[4] !== 1'b1) begin
      errors++;
      $display("ERROR: STATUS %h after lock, PLL_LOCK and CORE_READY expected", status);
    end

    unknown_outputs = 0;
    for (int bit_index = 0; bit_index < OUTPUTS; bit_index++) begin
      if (unknown_seen[bit_index]) begin
        unknown_outputs++;
        $display("unknown: %s from %0t ns to %0t ns", names[bit_index], first_unknown[bit_index],
                 last_unknown[bit_index]);
      end
    end
    $display("resets released at %0t ns, PLL locked at %0t ns, frame start taken at %0t ns, %0d register accesses",
             RELEASE_TIME, lock_time, accepted_time, accesses);
    $display("FIGURE reset_unknown_outputs %0d", unknown_outputs);
    if (unknown_outputs == 0 && errors == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL");
      $error("%0d outputs unknown, %0d other errors", unknown_outputs, errors);
    end
    $finish;
  end

  // Ready is sampled at the falling edge, and the beat is withdrawn just
  // after the rising edge that takes it.
  always @(negedge isp_clk_o) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      @(posedge isp_clk_o);
      accepted_time = $realtime;
      #(0.1);
      s_axis_tvalid = 1'b0;
    end
  end

  // Watchdog
  initial begin
    int limit_ns;
    limit_ns = 2000;
    void'($value$plusargs("pll_lock_ns=%d", limit_ns));
    #(RELEASE_TIME + limit_ns + RUN_AFTER + 2000.0);
    $display("CHECK FAIL");
    $fatal(1, "watchdog at %0t ns", $realtime);
  end

endmodule
