Grade gdc_1200 of Hallstatt-GDC: core clock at 1.2 GHz, and the grade in ID.

The PLL's reset setting moves from 100 MHz x 53 / 5 to 100 MHz x 60 / 5 in
both places that hold it, the reset value of PLL_CFG and the pin registers
of pll_ctrl, so the PLL locks once at 1.2 GHz after any reset. Bits 7:4 of
ID hold the grade, 0 on the 1.06 GHz block and 1 here, so ID reads
0x4744_0214. The reference model, the workload's expected throughput, now
derived from the PLL setting, and the ID test of ECO 1 follow. The bench
pll_reset_tb checks the PLL pins, the lock and the core period through the
resets.

Applied by make after ECO 1 to a copy of rtl/, tb/, tests/ and design.json
(patch -p1).

diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv	2026-12-23 01:55:19.009346550 +0000
+++ b/rtl/ahb_regs.sv	2026-12-23 01:55:19.014763738 +0000
@@ -103,7 +103,9 @@
     REGISTERS
   } register_t;
 
-  localparam logic [31:0] BLOCK_ID = {16'h4744, 8'h02, 4'h0, 4'(LANES)};
+  // Grade field, 0 for the 1.06 GHz block and 1 for 1.2 GHz
+  localparam logic [3:0]  GRADE    = 4'h1;
+  localparam logic [31:0] BLOCK_ID = {16'h4744, 8'h02, GRADE, 4'(LANES)};
 
   // 2,048 x 1,536 scaled by 0.625 onto 1,280 x 960, stride 2,560 bytes
   localparam settings_t SETTINGS_RESET = '{
@@ -129,7 +131,7 @@
   };
 
   // bypass, refdiv, fbdiv
-  localparam logic [11:0] PLL_RESET = {1'b0, 4'd5, 7'd53};
+  localparam logic [11:0] PLL_RESET = {1'b0, 4'd5, 7'd60};
 
   // bus
   logic        address_valid;
diff -ruN a/rtl/pll_ctrl.sv b/rtl/pll_ctrl.sv
--- a/rtl/pll_ctrl.sv	2026-12-23 01:55:19.008874034 +0000
+++ b/rtl/pll_ctrl.sv	2026-12-23 01:55:19.014249063 +0000
@@ -21,7 +21,7 @@
   // Configuration
   // ---------------------------------------------------------------------------
 
-  localparam logic [6:0] FBDIV_RESET  = 7'd53;
+  localparam logic [6:0] FBDIV_RESET  = 7'd60;
   localparam logic [3:0] REFDIV_RESET = 4'd5;
 
   logic [6:0] fbdiv_q;
diff -ruN a/tb/gdc_model_pkg.sv b/tb/gdc_model_pkg.sv
--- a/tb/gdc_model_pkg.sv	2026-12-23 01:55:19.009449453 +0000
+++ b/tb/gdc_model_pkg.sv	2026-12-23 01:55:19.014872622 +0000
@@ -66,8 +66,8 @@
   localparam int STATUS_PLL_LOCK       = 3;
   localparam int STATUS_CORE_READY     = 4;
 
-  localparam logic [31:0] ID_VALUE       = 32'h4744_0204;
-  localparam logic [31:0] PLL_CFG_RESET  = 32'h0000_0535;
+  localparam logic [31:0] ID_VALUE       = 32'h4744_0214;
+  localparam logic [31:0] PLL_CFG_RESET  = 32'h0000_053C;
 
   // Set registers in write order
   localparam int SET_REGISTERS = 17;
diff -ruN a/tb/gdc_tb.sv b/tb/gdc_tb.sv
--- a/tb/gdc_tb.sv	2026-12-23 01:55:19.009576050 +0000
+++ b/tb/gdc_tb.sv	2026-12-23 01:55:19.014993699 +0000
@@ -1257,6 +1257,7 @@
     gdc_image_t image[3];
     int         index[3];
     real        throughput;
+    int         expected;
     realtime    load_start, load_end;
     for (int i = 0; i < 3; i++) begin
       set[i]   = build_set(2048, 16, 0.625, 0.0, 0.0, 0.0, 100 + 1000 * i, 0);
@@ -1284,7 +1285,11 @@
     cycles_figure = u_isp.cycles - u_isp.first_valid_cycle;
     $display("FIGURE load_start_ns %0d", $rtoi(load_start));
     $display("FIGURE load_end_ns %0d", $rtoi(load_end));
-    if ($rtoi(throughput + 0.5) != 4240) fail($sformatf("throughput %0.1f Mpixel/s, expected 4240", throughput));
+    // One beat of LANES pixels per core cycle at the reset PLL setting
+    expected = $rtoi(real'(LANES) * 1000.0 / pll_period_ns(PLL_CFG_RESET) + 0.5);
+    if ($rtoi(throughput + 0.5) != expected) begin
+      fail($sformatf("throughput %0.1f Mpixel/s, expected %0d", throughput, expected));
+    end
     check_all_frames();
   endtask
 
diff -ruN a/tests/event_tb.sv b/tests/event_tb.sv
--- a/tests/event_tb.sv	2026-12-23 01:55:19.010015134 +0000
+++ b/tests/event_tb.sv	2026-12-23 01:55:19.015388440 +0000
@@ -8,7 +8,7 @@
 
   import gdc_model_pkg::*;
 
-  localparam logic [31:0] ID_VERSION_2 = 32'h4744_0204;
+  localparam logic [31:0] ID_VERSION_2 = 32'h4744_0214;
 
   // BANK_CONFLICT, STREAM_ERROR and SLOT_MISS
   localparam logic [31:0] CORE_EVENTS = 32'h0000_0038;
diff -ruN a/tests/pll_reset_tb.sv b/tests/pll_reset_tb.sv
--- a/tests/pll_reset_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/pll_reset_tb.sv	2026-12-23 01:55:19.015856758 +0000
@@ -0,0 +1,321 @@
+// ----------------------------------------------------------------------------
+// pll_reset_tb.sv    PLL setting and lock of the grade through resets
+// ----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module pll_reset_tb;
+
+  import gdc_model_pkg::*;
+
+  // Setting of the 1.2 GHz grade, and the core period that the PLL model
+  // gives for it from its 10 ns reference
+  localparam int          FBDIV         = 60;
+  localparam int          REFDIV        = 5;
+  localparam real         REF_PERIOD    = 10.0;
+  localparam real         FABRIC_PERIOD = 1.876;
+  localparam real         CORE_PERIOD   = REF_PERIOD * REFDIV / FBDIV;
+  localparam logic [31:0] PLL_CFG_GRADE = {20'd0, 4'(REFDIV), 1'b0, 7'(FBDIV)};
+
+  // FBDIV core periods take exactly REFDIV reference periods
+  localparam int PERIODS = 10 * FBDIV;
+
+  // --------------------------------------------------------------------------
+  // Clocks and resets
+  // --------------------------------------------------------------------------
+
+  logic clk_ref      = 1'b0;
+  logic clk_fabric   = 1'b0;
+  logic rst_n        = 1'b1;
+  logic fabric_rst_n = 1'b1;
+  wire  isp_clk;
+  int   lock_ns      = 2000;
+
+  initial begin
+    #(1.3);
+    forever #(REF_PERIOD / 2.0) clk_ref = ~clk_ref;
+  end
+
+  initial begin
+    #(0.4);
+    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
+  end
+
+  // --------------------------------------------------------------------------
+  // Design and bus master
+  // --------------------------------------------------------------------------
+
+  logic         s_axis_tready;
+  logic [31:0]  m_axi_awaddr;
+  logic [7:0]   m_axi_awlen;
+  logic [2:0]   m_axi_awsize;
+  logic [1:0]   m_axi_awburst;
+  logic         m_axi_awvalid;
+  logic [127:0] m_axi_wdata;
+  logic [15:0]  m_axi_wstrb;
+  logic         m_axi_wlast;
+  logic         m_axi_wvalid;
+  logic         m_axi_bready;
+  logic         ahb_hsel;
+  logic [11:0]  ahb_haddr;
+  logic [1:0]   ahb_htrans;
+  logic         ahb_hwrite;
+  logic [2:0]   ahb_hsize;
+  logic [31:0]  ahb_hwdata;
+  logic         ahb_hreadyout;
+  logic [31:0]  ahb_hrdata;
+  logic         ahb_hresp;
+  logic         irq;
+  logic [15:0]  scan_out;
+
+  gdc_top dut (
+    .clk_ref       (clk_ref),
+    .rst_n         (rst_n),
+    .clk_fabric    (clk_fabric),
+    .fabric_rst_n  (fabric_rst_n),
+    .isp_clk_o     (isp_clk),
+    .s_axis_tvalid (1'b0),
+    .s_axis_tready (s_axis_tready),
+    .s_axis_tdata  (48'd0),
+    .s_axis_tuser  (1'b0),
+    .s_axis_tlast  (1'b0),
+    .m_axi_awaddr  (m_axi_awaddr),
+    .m_axi_awlen   (m_axi_awlen),
+    .m_axi_awsize  (m_axi_awsize),
+    .m_axi_awburst (m_axi_awburst),
+    .m_axi_awvalid (m_axi_awvalid),
+    .m_axi_awready (1'b1),
+    .m_axi_wdata   (m_axi_wdata),
+    .m_axi_wstrb   (m_axi_wstrb),
+    .m_axi_wlast   (m_axi_wlast),
+    .m_axi_wvalid  (m_axi_wvalid),
+    .m_axi_wready  (1'b1),
+    .m_axi_bresp   (2'b00),
+    .m_axi_bvalid  (1'b0),
+    .m_axi_bready  (m_axi_bready),
+    .ahb_hsel      (ahb_hsel),
+    .ahb_haddr     (ahb_haddr),
+    .ahb_htrans    (ahb_htrans),
+    .ahb_hwrite    (ahb_hwrite),
+    .ahb_hsize     (ahb_hsize),
+    .ahb_hwdata    (ahb_hwdata),
+    .ahb_hready    (ahb_hreadyout),
+    .ahb_hreadyout (ahb_hreadyout),
+    .ahb_hrdata    (ahb_hrdata),
+    .ahb_hresp     (ahb_hresp),
+    .irq           (irq),
+    .scan_en       (1'b0),
+    .scan_mode     (1'b0),
+    .scan_in       (16'd0),
+    .scan_out      (scan_out)
+  );
+
+  gdc_tb_ahb_master u_ahb (
+    .clk    (clk_fabric),
+    .hsel   (ahb_hsel),
+    .haddr  (ahb_haddr),
+    .htrans (ahb_htrans),
+    .hwrite (ahb_hwrite),
+    .hsize  (ahb_hsize),
+    .hwdata (ahb_hwdata),
+    .hready (ahb_hreadyout),
+    .hrdata (ahb_hrdata),
+    .hresp  (ahb_hresp)
+  );
+
+  // --------------------------------------------------------------------------
+  // Errors and the end of the run
+  // --------------------------------------------------------------------------
+
+  int errors = 0;
+
+  function automatic void fail(input string text);
+    errors++;
+    if (errors <= 20) $display("ERROR %0t ns: %s", $realtime, text);
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // PLL pins at every reference edge
+  // --------------------------------------------------------------------------
+
+  // The pin registers have a synchronous reset, so their value is judged
+  // from the second reference edge on. The first edge loads the reset value,
+  // and the model samples the pins at that edge before the load.
+  int          ref_edges   = 0;
+  int          wrong_edges = 0;
+  realtime     first_wrong = 0.0;
+  logic [11:0] wrong_pins  = '0;
+
+  always @(posedge clk_ref) begin
+    realtime edge_time;
+    edge_time = $realtime;
+    ref_edges++;
+    #(REF_PERIOD / 4.0);
+    if (ref_edges >= 2 && pll_observe_pkg::pins_now !== pll_observe_pkg::pins_of(PLL_CFG_GRADE)) begin
+      if (wrong_edges == 0) begin
+        first_wrong = edge_time;
+        wrong_pins  = pll_observe_pkg::pins_now;
+      end
+      wrong_edges++;
+    end
+  end
+
+  function automatic string pins_text(input logic [11:0] pins);
+    return $sformatf("bypass %b fbdiv %0d refdiv %0d", pins[11], pins[10:4], pins[3:0]);
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Lock, seen as the core clock
+  // --------------------------------------------------------------------------
+
+  // The PLL output runs only while the PLL is locked, so each start of
+  // isp_clk_o after a stop is a lock, and each stop a loss of lock.
+  localparam real GAP_LIMIT = 4.0 * CORE_PERIOD;
+
+  int      core_starts    = 0;
+  int      core_edges     = 0;
+  realtime first_start    = 0.0;
+  realtime last_core_edge = 0.0;
+
+  always @(posedge isp_clk) begin
+    if (ref_edges >= 2 && isp_clk === 1'b1) begin
+      if (core_starts == 0 || $realtime - last_core_edge > GAP_LIMIT) begin
+        core_starts++;
+        if (core_starts == 1) begin
+          first_start = $realtime;
+        end else begin
+          fail($sformatf("core clock started again after a stop of %0.3f ns, a second lock",
+                         $realtime - last_core_edge));
+        end
+      end
+      core_edges++;
+      last_core_edge = $realtime;
+    end
+  end
+
+  // Average over PERIODS core cycles, from a few cycles after the clock runs
+  task automatic measure_period(input string what);
+    realtime start;
+    real     average;
+    while (core_starts == 0) @(posedge clk_ref);
+    repeat (8) @(posedge isp_clk);
+    start = $realtime;
+    repeat (PERIODS) @(posedge isp_clk);
+    average = ($realtime - start) / PERIODS;
+    $display("note %0t ns: %s, core period %0.3f ps over %0d cycles", $realtime, what, 1000.0 * average, PERIODS);
+    if (average - CORE_PERIOD > 0.0005 || CORE_PERIOD - average > 0.0005) begin
+      fail($sformatf("%s: core period %0.3f ps, expected %0.3f ps", what, 1000.0 * average, 1000.0 * CORE_PERIOD));
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Register checks
+  // --------------------------------------------------------------------------
+
+  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    u_ahb.read(address, data);
+    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
+  endtask
+
+  task automatic wait_core_ready(input string what);
+    logic [31:0] status;
+    realtime     start;
+    start = $realtime;
+    u_ahb.read(REG_STATUS, status);
+    while (status[STATUS_CORE_READY] !== 1'b1) begin
+      if ($realtime - start > 20_000.0) begin
+        fail($sformatf("%s: CORE_READY low after 20000 ns (STATUS %h)", what, status));
+        return;
+      end
+      repeat (16) @(posedge clk_fabric);
+      u_ahb.read(REG_STATUS, status);
+    end
+    if (status[STATUS_PLL_LOCK] !== 1'b1) fail($sformatf("%s: PLL_LOCK low with CORE_READY high", what));
+    expect_register(REG_PLL_CFG, PLL_CFG_GRADE, what);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Run
+  // --------------------------------------------------------------------------
+
+  initial begin
+    $timeformat(-9, 3, "", 0);
+    void'($value$plusargs("pll_lock_ns=%d", lock_ns));
+    $display("test pll_reset, PLL lock time %0d ns, expected setting %0d / %0d", lock_ns, FBDIV, REFDIV);
+
+    // Both resets asserted before the first reference edge, and rst_n held
+    // past the lock time with the fabric side out first
+    #(0.5);
+    rst_n        = 1'b0;
+    fabric_rst_n = 1'b0;
+    #(40.0);
+    @(posedge clk_fabric);
+    #(0.1);
+    fabric_rst_n = 1'b1;
+    expect_register(REG_PLL_CFG, PLL_CFG_GRADE, "PLL_CFG with rst_n low");
+    measure_period("locked with rst_n low");
+    if ($realtime < real'(lock_ns) + 1000.37) #(real'(lock_ns) + 1000.37 - $realtime);
+    if (core_starts == 0) fail($sformatf("no lock within %0d ns with rst_n low", lock_ns));
+    rst_n = 1'b1;
+    $display("note %0t ns: rst_n released, core clock running since %0t ns", $realtime, first_start);
+    wait_core_ready("after the rst_n release");
+    measure_period("after the rst_n release");
+    #(real'(lock_ns) + 100.0);
+
+    // rst_n alone in mid-run
+    rst_n = 1'b0;
+    $display("note %0t ns: rst_n pulse", $realtime);
+    #(100.37);
+    rst_n = 1'b1;
+    wait_core_ready("after the rst_n pulse");
+    measure_period("after the rst_n pulse");
+    #(real'(lock_ns) + 100.0);
+
+    // fabric_rst_n alone
+    @(posedge clk_fabric);
+    #(0.2);
+    fabric_rst_n = 1'b0;
+    $display("note %0t ns: fabric_rst_n pulse", $realtime);
+    #(50.0);
+    @(posedge clk_fabric);
+    #(0.1);
+    fabric_rst_n = 1'b1;
+    wait_core_ready("after the fabric_rst_n pulse");
+    measure_period("after the fabric_rst_n pulse");
+
+    // Quiet time in which a late change of the pins would relock
+    #(real'(lock_ns) + 500.0);
+    finish_bench();
+  end
+
+  task automatic finish_bench();
+    for (int i = 0; i < pll_observe_pkg::history.size(); i++) begin
+      $display("note: PLL pins %s from %0.3f ns", pins_text(pll_observe_pkg::history[i]),
+               pll_observe_pkg::history_time[i]);
+    end
+    if (wrong_edges != 0) begin
+      fail($sformatf("PLL pins show %s at %0.3f ns, off fbdiv %0d refdiv %0d at %0d reference edges",
+                     pins_text(wrong_pins), first_wrong, FBDIV, REFDIV, wrong_edges));
+    end
+    if (core_starts != 1) fail($sformatf("lock reached %0d times, expected once", core_starts));
+    $display("summary: test pll_reset, %0d reference edges, %0d core edges, %0d locks, %0d errors", ref_edges,
+             core_edges, core_starts, errors + u_ahb.errors);
+    if (errors + u_ahb.errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+      $error("%0d errors", errors + u_ahb.errors);
+    end
+    $finish;
+  endtask
+
+  // Watchdog
+  initial begin
+    #(1.0);
+    #(4.0 * real'(lock_ns) + 40_000.0);
+    fail("watchdog: run still going");
+    finish_bench();
+  end
+
+endmodule
