ECO 1 of Hallstatt-GDC: every frame's core events, and ID version 2.

The core sends each event kind as a toggle that flips at the first event of
that kind in a frame, and the fabric side sets EVENT on each change of the
synchronized toggle, so an event that a frame's s_axis_tuser beat raises
while the level of the frame before is still high is reported. A fall of a
toggle counts only while the link is up, since a reset clears the toggles.
The ID register's version field moves from 1 to 2.

Applied by make to a copy of rtl/, tb/, tests/ and design.json (patch -p1).

diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv	2026-12-22 19:00:23.119534710 +0000
+++ b/rtl/ahb_regs.sv	2026-12-22 19:02:00.450011665 +0000
@@ -103,7 +103,7 @@
     REGISTERS
   } register_t;
 
-  localparam logic [31:0] BLOCK_ID = {16'h4744, 8'h01, 4'h0, 4'(LANES)};
+  localparam logic [31:0] BLOCK_ID = {16'h4744, 8'h02, 4'h0, 4'(LANES)};
 
   // 2,048 x 1,536 scaled by 0.625 onto 1,280 x 960, stride 2,560 bytes
   localparam settings_t SETTINGS_RESET = '{
@@ -179,6 +179,7 @@
   logic [4:0]  core_status_sync;
   logic [2:0]  core_events_sync;
   logic [2:0]  core_events_seen_q;
+  logic [2:0]  core_events_changed;
   logic        core_busy_sync;
   logic        core_ready_sync;
   logic [5:0]  event_set;
@@ -461,7 +462,13 @@
   // Events and frame count
   // ---------------------------------------------------------------------------
 
-  assign event_set = {core_events_sync & ~core_events_seen_q, commit_fire && !set_valid, axi_error, frame_done};
+  // A core event is a change of its toggle. A toggle falls to zero when a
+  // reset clears the core, which is not an event, and the link is down from
+  // the reset's assertion until well after that fall has been seen.
+  assign core_events_changed = (core_events_sync & ~core_events_seen_q)
+                             | (~core_events_sync & core_events_seen_q & {3{link_up_q}});
+
+  assign event_set = {core_events_changed, commit_fire && !set_valid, axi_error, frame_done};
 
   assign event_clear = (write_fire && select_q[REG_EVENT]) ? ahb_hwdata[5:0] : 6'b000000;
 
diff -ruN a/rtl/isp_rx.sv b/rtl/isp_rx.sv
--- a/rtl/isp_rx.sv	2026-12-22 19:00:23.120798380 +0000
+++ b/rtl/isp_rx.sv	2026-12-22 19:02:00.449793396 +0000
@@ -86,6 +86,8 @@
   logic                       pipe_enable_q;
   logic                       bank_enable_q;
   logic [2:0]                 events_q;
+  logic [2:0]                 events_first;
+  logic [2:0]                 events_toggle_q;
   logic                       core_ready_q;
 
   // decode
@@ -426,6 +428,19 @@
     end
   end
 
+  // The first event of a kind in a frame flips its toggle, which the fabric
+  // side reads by change. A level alone stays high when a frame start raises
+  // the event that the frame before had raised, and that event was lost.
+  assign events_first = {slot_miss, stream_error, bank_conflict} & ~(start ? 3'b000 : events_q);
+
+  always_ff @(posedge clk_core) begin
+    if (!core_rst_n) begin
+      events_toggle_q <= '0;
+    end else begin
+      events_toggle_q <= events_toggle_q ^ events_first;
+    end
+  end
+
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
       core_ready_q <= 1'b0;
@@ -454,9 +469,9 @@
   assign bank_enable = bank_enable_q;
 
   // Levels read by the fabric side, idle from the asynchronous reset. The
-  // event flops hold no value until clk_core runs after lock, so they are
+  // event toggles hold no value until clk_core runs after lock, so they are
   // gated too.
-  assign core_events = events_q & {3{core_rst_n}};
+  assign core_events = events_toggle_q & {3{core_rst_n}};
   assign core_busy   = bank_enable_q && core_rst_n;
   assign core_ready  = core_ready_q && core_rst_n;
 
diff -ruN a/tb/gdc_model_pkg.sv b/tb/gdc_model_pkg.sv
--- a/tb/gdc_model_pkg.sv	2026-12-22 19:00:23.122847252 +0000
+++ b/tb/gdc_model_pkg.sv	2026-12-22 19:02:14.153989555 +0000
@@ -66,7 +66,7 @@
   localparam int STATUS_PLL_LOCK       = 3;
   localparam int STATUS_CORE_READY     = 4;
 
-  localparam logic [31:0] ID_VALUE       = 32'h4744_0104;
+  localparam logic [31:0] ID_VALUE       = 32'h4744_0204;
   localparam logic [31:0] PLL_CFG_RESET  = 32'h0000_0535;
 
   // Set registers in write order
diff -ruN a/tests/event_tb.sv b/tests/event_tb.sv
--- a/tests/event_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/event_tb.sv	2026-12-22 20:21:19.979711784 +0000
@@ -0,0 +1,987 @@
+// ----------------------------------------------------------------------------
+// event_tb.sv    Core event reports per frame and across resets
+// ----------------------------------------------------------------------------
+
+`timescale 1ns / 1ps
+
+module event_tb;
+
+  import gdc_model_pkg::*;
+
+  localparam logic [31:0] ID_VERSION_2 = 32'h4744_0204;
+
+  // BANK_CONFLICT, STREAM_ERROR and SLOT_MISS
+  localparam logic [31:0] CORE_EVENTS = 32'h0000_0038;
+
+  // --------------------------------------------------------------------------
+  // Clocks and resets
+  // --------------------------------------------------------------------------
+
+  real  ref_period    = 10.0;
+  real  fabric_period = 1.876;
+  logic clk_ref       = 1'b0;
+  logic clk_fabric    = 1'b0;
+  logic rst_n         = 1'b1;
+  logic fabric_rst_n  = 1'b1;
+  wire  isp_clk;
+
+  int unsigned seed         = 1;
+  int unsigned random_state = 1;
+  string       test_name    = "tuser_pair";
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    if ($value$plusargs("period_ns=%f", ref_period)) begin
+      if (ref_period <= 0.0) ref_period = 10.0;
+    end
+    random_state = 32'h5BD1_E995 ^ (seed * 32'h9E37_79B9);
+    if (random_state == 0) random_state = 1;
+  end
+
+  initial begin
+    #(1.3);
+    forever begin
+      #(ref_period / 2.0);
+      clk_ref = ~clk_ref;
+    end
+  end
+
+  // Fabric clock, with a start phase drawn from the seed
+  initial begin
+    #(0.1 + (seed % 89) * 0.0191);
+    forever begin
+      #(fabric_period / 2.0);
+      clk_fabric = ~clk_fabric;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Design and bench models
+  // --------------------------------------------------------------------------
+
+  logic         s_axis_tvalid;
+  logic         s_axis_tready;
+  logic [47:0]  s_axis_tdata;
+  logic         s_axis_tuser;
+  logic         s_axis_tlast;
+  logic [31:0]  m_axi_awaddr;
+  logic [7:0]   m_axi_awlen;
+  logic [2:0]   m_axi_awsize;
+  logic [1:0]   m_axi_awburst;
+  logic         m_axi_awvalid;
+  logic         m_axi_awready;
+  logic [127:0] m_axi_wdata;
+  logic [15:0]  m_axi_wstrb;
+  logic         m_axi_wlast;
+  logic         m_axi_wvalid;
+  logic         m_axi_wready;
+  logic [1:0]   m_axi_bresp;
+  logic         m_axi_bvalid;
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
+    .s_axis_tvalid (s_axis_tvalid),
+    .s_axis_tready (s_axis_tready),
+    .s_axis_tdata  (s_axis_tdata),
+    .s_axis_tuser  (s_axis_tuser),
+    .s_axis_tlast  (s_axis_tlast),
+    .m_axi_awaddr  (m_axi_awaddr),
+    .m_axi_awlen   (m_axi_awlen),
+    .m_axi_awsize  (m_axi_awsize),
+    .m_axi_awburst (m_axi_awburst),
+    .m_axi_awvalid (m_axi_awvalid),
+    .m_axi_awready (m_axi_awready),
+    .m_axi_wdata   (m_axi_wdata),
+    .m_axi_wstrb   (m_axi_wstrb),
+    .m_axi_wlast   (m_axi_wlast),
+    .m_axi_wvalid  (m_axi_wvalid),
+    .m_axi_wready  (m_axi_wready),
+    .m_axi_bresp   (m_axi_bresp),
+    .m_axi_bvalid  (m_axi_bvalid),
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
+  gdc_tb_isp u_isp (
+    .clk    (isp_clk),
+    .tvalid (s_axis_tvalid),
+    .tready (s_axis_tready),
+    .tdata  (s_axis_tdata),
+    .tuser  (s_axis_tuser),
+    .tlast  (s_axis_tlast)
+  );
+
+  gdc_tb_axi_memory u_memory (
+    .clk     (clk_fabric),
+    .rst_n   (fabric_rst_n),
+    .awaddr  (m_axi_awaddr),
+    .awlen   (m_axi_awlen),
+    .awsize  (m_axi_awsize),
+    .awburst (m_axi_awburst),
+    .awvalid (m_axi_awvalid),
+    .awready (m_axi_awready),
+    .wdata   (m_axi_wdata),
+    .wstrb   (m_axi_wstrb),
+    .wlast   (m_axi_wlast),
+    .wvalid  (m_axi_wvalid),
+    .wready  (m_axi_wready),
+    .bresp   (m_axi_bresp),
+    .bvalid  (m_axi_bvalid),
+    .bready  (m_axi_bready)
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
+  // Errors and the end of a run
+  // --------------------------------------------------------------------------
+
+  int errors = 0;
+
+  function automatic void fail(input string text);
+    errors++;
+    if (errors <= 20) $display("ERROR %0t ns: %s", $realtime, text);
+  endfunction
+
+  function automatic int unsigned next_random();
+    random_state = random_state ^ (random_state << 13);
+    random_state = random_state ^ (random_state >> 17);
+    random_state = random_state ^ (random_state << 5);
+    return random_state;
+  endfunction
+
+  function automatic int random_range(input int low, input int high);
+    return low + int'(next_random() % (high - low + 1));
+  endfunction
+
+  task automatic finish_bench();
+    int total;
+    total = errors + u_memory.errors + u_ahb.errors;
+    $display("summary: test %s seed %0d, %0d bursts, %0d beats accepted, %0d errors", test_name, seed,
+             u_memory.bursts, u_isp.beats_accepted, total);
+    if (total == 0) $display("BENCH PASS");
+    else            $display("BENCH FAIL");
+    $finish;
+  endtask
+
+  // Watchdog
+  initial begin
+    int watchdog_us;
+    watchdog_us = 400;
+    void'($value$plusargs("watchdog_us=%d", watchdog_us));
+    #(1000.0 * watchdog_us);
+    fail($sformatf("watchdog: test %s still running", test_name));
+    finish_bench();
+  end
+
+  // --------------------------------------------------------------------------
+  // Port checks
+  // --------------------------------------------------------------------------
+
+  bit      reset_done        = 0;
+  realtime fabric_reset_time = 0.0;
+
+  always @(negedge isp_clk) begin
+    if (!rst_n && s_axis_tready !== 1'b0) fail("s_axis_tready high during rst_n");
+    if (!fabric_rst_n && reset_done && $realtime > fabric_reset_time + 1.0 && s_axis_tready !== 1'b0) begin
+      fail("s_axis_tready high during fabric_rst_n");
+    end
+  end
+
+  always @(negedge clk_fabric) begin
+    if (!fabric_rst_n && ahb_hreadyout !== 1'b0) fail("ahb_hreadyout high during fabric_rst_n");
+    if (reset_done && fabric_rst_n && ($isunknown(ahb_hreadyout) || $isunknown(irq))) fail("AHB or irq output unknown");
+  end
+
+  // --------------------------------------------------------------------------
+  // Register access
+  // --------------------------------------------------------------------------
+
+  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
+    u_ahb.read(address, data);
+  endtask
+
+  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
+    u_ahb.write(address, data);
+  endtask
+
+  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    read_register(address, data);
+    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
+  endtask
+
+  task automatic wait_status(input int bit_index, input logic value, input realtime timeout, input string what);
+    logic [31:0] status;
+    realtime     start;
+    start = $realtime;
+    read_register(REG_STATUS, status);
+    while (status[bit_index] !== value) begin
+      if ($realtime - start > timeout) begin
+        fail($sformatf("%s: STATUS bit %0d not %b after %0.0f ns", what, bit_index, value, timeout));
+        return;
+      end
+      repeat (16) @(posedge clk_fabric);
+      read_register(REG_STATUS, status);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Events
+  // --------------------------------------------------------------------------
+
+  function automatic string event_name(input int bit_index);
+    case (bit_index)
+      EVENT_BANK_CONFLICT: return "BANK_CONFLICT";
+      EVENT_STREAM_ERROR:  return "STREAM_ERROR";
+      EVENT_SLOT_MISS:     return "SLOT_MISS";
+      default:             return $sformatf("EVENT bit %0d", bit_index);
+    endcase
+  endfunction
+
+  // Until the bit reads set, or the timeout
+  task automatic wait_event(input int bit_index, input realtime timeout, input string what);
+    logic [31:0] event_bits;
+    realtime     start;
+    start = $realtime;
+    read_register(REG_EVENT, event_bits);
+    while (event_bits[bit_index] !== 1'b1) begin
+      if ($realtime - start > timeout) begin
+        fail($sformatf("%s: %s not reported within %0.0f ns (EVENT %h)", what, event_name(bit_index), timeout,
+                       event_bits));
+        return;
+      end
+      repeat (8) @(posedge clk_fabric);
+      read_register(REG_EVENT, event_bits);
+    end
+  endtask
+
+  task automatic expect_event(input int bit_index, input string what);
+    logic [31:0] event_bits;
+    read_register(REG_EVENT, event_bits);
+    if (event_bits[bit_index] !== 1'b1) begin
+      fail($sformatf("%s: %s not reported (EVENT %h)", what, event_name(bit_index), event_bits));
+    end
+  endtask
+
+  // Core event bits other than the allowed ones stay clear for the given time
+  task automatic watch_core_events(input logic [31:0] allowed, input realtime duration, input string what);
+    logic [31:0] event_bits;
+    realtime     start;
+    start = $realtime;
+    do begin
+      read_register(REG_EVENT, event_bits);
+      if ((event_bits & CORE_EVENTS & ~allowed) != 0) begin
+        fail($sformatf("%s: EVENT %h, a core event that nothing raised", what, event_bits));
+        return;
+      end
+      repeat (8) @(posedge clk_fabric);
+    end while ($realtime - start < duration);
+  endtask
+
+  // Write-one-to-clear of every bit, which must then read clear
+  task automatic clear_events(input string what);
+    logic [31:0] event_bits;
+    write_register(REG_EVENT, 32'h3F);
+    read_register(REG_EVENT, event_bits);
+    if ((event_bits & CORE_EVENTS) != 0) fail($sformatf("%s: EVENT %h right after the clear", what, event_bits));
+    if (irq !== 1'b0) fail($sformatf("%s: irq high after EVENT was cleared", what));
+  endtask
+
+  // IRQ_ERROR_EN is set from power-on
+  task automatic expect_irq(input string what);
+    if (irq !== 1'b1) fail($sformatf("%s: irq low, expected high for an error event with IRQ_ERROR_EN", what));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Settings
+  // --------------------------------------------------------------------------
+
+  logic [31:0] next_destination = 32'h1000_0000;
+
+  // Each frame gets its own destination, so no tile row is written twice
+  function automatic void place(inout gdc_set_t set);
+    set.dst_base     = next_destination;
+    next_destination = next_destination + ((32'(frame_span(set)) + 32'h1FFF) & ~32'hFFF);
+  endfunction
+
+  function automatic gdc_set_t build_set(input int in_w, input int in_h);
+    gdc_set_t set;
+    real      rotation, offset_u, offset_v, span_v;
+    rotation = real'(random_range(-20, 20)) / 10.0;
+    offset_u = 0.3 + real'(random_range(0, 40)) / 10.0;
+    span_v   = 0.7 * $sin(rotation * 3.14159265358979 / 180.0) * real'(in_w - 1);
+    offset_v = ((span_v < 0.0) ? -span_v : 0.0) + 0.4 + real'(random_range(0, 30)) / 10.0;
+    set      = reset_set();
+    set.in_w = 12'(in_w);
+    set.in_h = 12'(in_h);
+    derive_transform(set, 0.7, rotation, offset_u, offset_v);
+    fit_grid(set, 1);
+    set.fill = 12'(random_range(0, 4095));
+    place(set);
+    return set;
+  endfunction
+
+  task automatic apply_set(input gdc_set_t set, input string what);
+    logic [31:0] event_bits;
+    if (!commit_accepted(set)) fail($sformatf("bench: %s set fails the commit checks", what));
+    for (int i = 0; i < SET_REGISTERS; i++) begin
+      write_register(set_register_address(i), set_register_value(set, set_register_address(i)));
+    end
+    write_register(REG_COMMIT, 32'h1);
+    wait_status(STATUS_COMMIT_PENDING, 1'b0, 20_000.0, what);
+    read_register(REG_EVENT, event_bits);
+    if (event_bits[EVENT_COEF_ERROR]) fail($sformatf("%s: commit refused", what));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Frames
+  // --------------------------------------------------------------------------
+
+  // Frames that FRAME_COUNT must show, counted from the last fabric reset
+  int frames_expected = 0;
+
+  // Queues a frame of the given rows and returns its number at the source
+  function automatic int send_frame(input gdc_set_t set, input int rows, input int idle_cycles = 0);
+    gdc_image_t image;
+    image.seed      = next_random();
+    image.pixel_max = 12'd4094;
+    image.rows      = 12'(rows);
+    u_isp.push(image, int'(set.in_w), idle_cycles);
+    return u_isp.frames_queued;
+  endfunction
+
+  // STREAM_ERROR raised by the frame's own tuser beat, which also ends row 0
+  function automatic void tlast_on_tuser(input int number);
+    u_isp.set_row_length(number, 0, 0, 1);
+  endfunction
+
+  // STREAM_ERROR raised in the middle of a frame, by a row two beats too long
+  function automatic void late_tlast(input int number, input int row, input int in_w);
+    u_isp.set_row_length(number, row, row, in_w / LANES + 2);
+  endfunction
+
+  function automatic void early_tlast(input int number, input int row, input int in_w);
+    u_isp.set_row_length(number, row, row, in_w / LANES - 3);
+  endfunction
+
+  task automatic wait_source_row(input int number, input int row);
+    while (u_isp.frames_started < number ||
+           (u_isp.frames_started == number && u_isp.row_in_frame < row && u_isp.busy)) begin
+      @(posedge isp_clk);
+    end
+  endtask
+
+  task automatic wait_source_idle();
+    while (!u_isp.idle()) @(posedge isp_clk);
+  endtask
+
+  task automatic wait_frames_done(input int count, input string what);
+    logic [31:0] frame_count;
+    realtime     start;
+    start = $realtime;
+    read_register(REG_FRAME_COUNT, frame_count);
+    while (int'(frame_count[15:0]) < count) begin
+      if ($realtime - start > 100_000.0) begin
+        fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, frame_count[15:0], count));
+        return;
+      end
+      repeat (32) @(posedge clk_fabric);
+      read_register(REG_FRAME_COUNT, frame_count);
+    end
+    if (int'(frame_count[15:0]) != count) begin
+      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, frame_count[15:0], count));
+    end
+    frames_expected = count;
+  endtask
+
+  // Stream errors of a whole frame
+  localparam int CLEAN       = 0;
+  localparam int TUSER_TLAST = 1;
+  localparam int LATE_TLAST  = 2;
+  localparam int EARLY_TLAST = 3;
+
+  // One frame, sent once the source is idle, and waited for
+  task automatic run_frame(input gdc_set_t set, input int kind, input string what);
+    int number;
+    apply_set(set, what);
+    number = send_frame(set, int'(set.in_h), random_range(0, 40));
+    case (kind)
+      TUSER_TLAST: tlast_on_tuser(number);
+      LATE_TLAST:  late_tlast(number, random_range(1, int'(set.in_h) - 2), int'(set.in_w));
+      EARLY_TLAST: early_tlast(number, random_range(1, int'(set.in_h) - 2), int'(set.in_w));
+      default:     ;
+    endcase
+    wait_frames_done(frames_expected + 1, what);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Resets
+  // --------------------------------------------------------------------------
+
+  task automatic power_on_reset();
+    if ($realtime < 0.5) #(0.5 - $realtime);
+    rst_n        = 1'b0;
+    fabric_rst_n = 1'b0;
+    #(40.0);
+    @(posedge clk_fabric);
+    #(0.1);
+    fabric_rst_n = 1'b1;
+    #(13.0);
+    rst_n = 1'b1;
+    wait_status(STATUS_PLL_LOCK, 1'b1, 20_000.0, "power-on lock");
+    wait_status(STATUS_CORE_READY, 1'b1, 20_000.0, "power-on core ready");
+    reset_done = 1;
+    write_register(REG_CTRL, 32'h2);
+  endtask
+
+  // The input stays low from the release through the slot clear; a held beat is not taken
+  task automatic check_ready_after_release(input string what);
+    int low_edges, accepted;
+    low_edges = 0;
+    accepted  = u_isp.beats_accepted;
+    @(negedge isp_clk);
+    while (s_axis_tready !== 1'b1 && low_edges < 100_000) begin
+      low_edges++;
+      @(negedge isp_clk);
+    end
+    if (low_edges < 128) begin
+      fail($sformatf("%s: s_axis_tready rose %0d core cycles after the reset ended", what, low_edges));
+    end
+    if (u_isp.beats_accepted != accepted) fail($sformatf("%s: a beat was taken before s_axis_tready rose", what));
+    $display("note %0t ns: %s, s_axis_tready rose %0d core cycles after the reset ended", $realtime, what, low_edges);
+  endtask
+
+  // rst_n alone, on a cycle whose edge would take a mid-row beat, or while idle
+  task automatic core_reset(input bit mid_frame, input int min_row, input string what);
+    logic [31:0] data;
+    int          ticket;
+    if (mid_frame) begin
+      while (1) begin
+        @(posedge isp_clk);
+        #(0.2);
+        if (s_axis_tvalid && s_axis_tready && !s_axis_tuser && u_isp.mid_row_offered &&
+            u_isp.row_in_frame >= min_row && (next_random() % 4) == 0) break;
+      end
+    end else begin
+      @(posedge isp_clk);
+      #(0.2);
+    end
+    $display("note %0t ns: %s, rst_n asserted at source row %0d beat %0d", $realtime, what, u_isp.row_in_frame,
+             u_isp.beat_in_row);
+    rst_n = 1'b0;
+    #(0.05);
+    if (s_axis_tready !== 1'b0) fail($sformatf("%s: s_axis_tready not forced low by rst_n", what));
+
+    // Release mid-cycle; EVENT is read in the first fabric cycle after it
+    #(random_range(20, 60) * 1.0 + 0.37);
+    rst_n = 1'b1;
+    fork
+      check_ready_after_release(what);
+      begin
+        ticket = u_ahb.submit(1'b0, REG_EVENT, 32'd0, 3'd2, 0);
+        u_ahb.wait_done(ticket);
+        data = u_ahb.read_data[ticket];
+        if (u_ahb.responded_error[ticket]) fail($sformatf("%s: EVENT read after rst_n answered ERROR", what));
+        if ((data & CORE_EVENTS) !== 32'd0) fail($sformatf("%s: EVENT %h in the first cycle after rst_n", what, data));
+        read_register(REG_STATUS, data);
+        if (data[STATUS_CORE_READY] !== 1'b0) fail($sformatf("%s: CORE_READY high right after rst_n", what));
+      end
+    join
+    wait_status(STATUS_CORE_READY, 1'b1, 20_000.0, what);
+    watch_core_events(32'd0, 2000.0, $sformatf("%s, after the release", what));
+  endtask
+
+  // fabric_rst_n alone, on an AXI data beat where the frame gives one in time, or while idle
+  task automatic fabric_reset(input bit mid_frame, input string what);
+    logic [31:0] data;
+    int          ticket;
+    realtime     start;
+    start = $realtime;
+    while (1) begin
+      @(posedge clk_fabric);
+      #(0.2);
+      if (!mid_frame || (m_axi_wvalid && m_axi_wready) || $realtime - start > 1000.0) break;
+    end
+    $display("note %0t ns: %s, fabric_rst_n asserted at source row %0d, AXI data beat %b", $realtime, what,
+             u_isp.row_in_frame, m_axi_wvalid && m_axi_wready);
+    fabric_reset_time = $realtime;
+    fabric_rst_n      = 1'b0;
+    #(0.05);
+    if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0) begin
+      fail($sformatf("%s: AXI valids or bready not forced low by fabric_rst_n", what));
+    end
+    if (ahb_hreadyout !== 1'b0) fail($sformatf("%s: ahb_hreadyout not forced low by fabric_rst_n", what));
+
+    // Release on the edge at which a read of ID enters its address phase
+    #(random_range(20, 60) * 1.0);
+    @(posedge clk_fabric);
+    #(0.2);
+    fork
+      check_ready_after_release(what);
+      begin
+        ticket = u_ahb.submit(1'b0, REG_ID, 32'd0, 3'd2, 0);
+        u_ahb.wait_done(ticket);
+        data = u_ahb.read_data[ticket];
+        if (u_ahb.responded_error[ticket] || data !== ID_VERSION_2) begin
+          fail($sformatf("%s: ID read in the first cycle after fabric_rst_n gives %h, expected %h", what, data,
+                         ID_VERSION_2));
+        end
+        read_register(REG_EVENT, data);
+        if (data !== 32'd0) fail($sformatf("%s: EVENT %h right after fabric_rst_n", what, data));
+      end
+      begin
+        @(posedge clk_fabric);
+        #(0.1);
+        fabric_rst_n = 1'b1;
+      end
+    join
+    frames_expected = 0;
+    wait_status(STATUS_CORE_READY, 1'b1, 20_000.0, what);
+    watch_core_events(32'd0, 2000.0, $sformatf("%s, after the release", what));
+    expect_register(REG_EVENT, 32'd0, what);
+    expect_register(REG_FRAME_COUNT, 32'd0, what);
+    expect_register(REG_CTRL, 32'd0, what);
+    write_register(REG_CTRL, 32'h2);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: ID of version 2
+  // --------------------------------------------------------------------------
+
+  task automatic test_id();
+    power_on_reset();
+    expect_register(REG_ID, ID_VERSION_2, "ID");
+    write_register(REG_ID, 32'h0);
+    expect_register(REG_ID, ID_VERSION_2, "ID after a write");
+    expect_register(REG_EVENT, 32'd0, "EVENT after power-on");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: two frames in turn whose tuser beats raise STREAM_ERROR
+  // --------------------------------------------------------------------------
+
+  task automatic test_tuser_pair();
+    power_on_reset();
+
+    // First report, cleared
+    run_frame(build_set(256, 8), TUSER_TLAST, "frame 1, tlast on its tuser beat");
+    expect_event(EVENT_STREAM_ERROR, "frame 1, tlast on its tuser beat");
+    expect_irq("frame 1");
+    watch_core_events(32'h1 << EVENT_STREAM_ERROR, 200.0, "frame 1");
+    clear_events("after frame 1");
+
+    // The next frame raises it again on its own tuser beat
+    run_frame(build_set(256, 8), TUSER_TLAST, "frame 2, tlast on its tuser beat");
+    expect_event(EVENT_STREAM_ERROR, "frame 2, tlast on its tuser beat after frame 1 raised the same");
+    expect_irq("frame 2");
+    clear_events("after frame 2");
+
+    // A frame without errors reports nothing
+    run_frame(build_set(256, 8), CLEAN, "frame 3, no error");
+    watch_core_events(32'd0, 1000.0, "frame 3, no error after an error frame");
+
+    // And a tuser error after it is reported again
+    run_frame(build_set(256, 8), TUSER_TLAST, "frame 4, tlast on its tuser beat");
+    expect_event(EVENT_STREAM_ERROR, "frame 4, tlast on its tuser beat after a frame without errors");
+    clear_events("after frame 4");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: frames cut by the next tuser, two in turn
+  // --------------------------------------------------------------------------
+
+  // Each cut frame sends fewer rows than IN_H and stays open until the next frame's tuser beat cuts it
+  task automatic test_cut_pair();
+    gdc_set_t set[5];
+    power_on_reset();
+    for (int i = 0; i < 5; i++) set[i] = build_set(256, 12);
+
+    // A whole frame, then a frame left open after some of its rows
+    apply_set(set[0], "frame 1");
+    void'(send_frame(set[0], 12));
+    wait_frames_done(1, "frame 1");
+    apply_set(set[1], "frame 2");
+    void'(send_frame(set[1], random_range(4, 9)));
+    wait_source_idle();
+    watch_core_events(32'd0, 200.0, "frame 2 open");
+
+    // Frame 3's tuser cuts frame 2
+    apply_set(set[2], "frame 3");
+    void'(send_frame(set[2], random_range(4, 9), random_range(0, 40)));
+    wait_event(EVENT_STREAM_ERROR, 5000.0, "frame 3's tuser beat cutting frame 2");
+    clear_events("after the first cut");
+    wait_source_idle();
+    wait_frames_done(2, "frame 2 cut");
+
+    // Frame 4's tuser cuts frame 3: reported again
+    apply_set(set[3], "frame 4");
+    void'(send_frame(set[3], 12, random_range(0, 40)));
+    wait_frames_done(4, "frame 4");
+    expect_event(EVENT_STREAM_ERROR, "frame 4's tuser beat cutting frame 3, after frame 3's tuser beat raised it");
+    clear_events("after the second cut");
+
+    // Whole frame after the cuts
+    run_frame(set[4], CLEAN, "frame 5, no error");
+    watch_core_events(32'd0, 1000.0, "frame 5, no error after a cut");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: a mid-frame error, then one on the next frame's tuser beat
+  // --------------------------------------------------------------------------
+
+  task automatic test_mid_frame_pair();
+    gdc_set_t set;
+    int       number, second_row, row_at_clear;
+    power_on_reset();
+
+    // Cleared in between
+    run_frame(build_set(256, 10), LATE_TLAST, "frame 1, late tlast");
+    expect_event(EVENT_STREAM_ERROR, "frame 1, late tlast");
+    clear_events("after frame 1");
+
+    // Errors on the tuser beat and again later in the same frame: one report, which the clear removes
+    set = build_set(256, 12);
+    apply_set(set, "frame 2");
+    number     = send_frame(set, 12, random_range(0, 40));
+    second_row = random_range(8, 10);
+    tlast_on_tuser(number);
+    early_tlast(number, second_row, 256);
+    wait_event(EVENT_STREAM_ERROR, 5000.0, "frame 2, tlast on its tuser beat after a mid-frame error in frame 1");
+    clear_events("frame 2 after its first error");
+    row_at_clear = u_isp.row_in_frame;
+    wait_frames_done(frames_expected + 1, "frame 2");
+    if (u_isp.frames_started == number && row_at_clear < second_row) begin
+      watch_core_events(32'd0, 500.0, "frame 2, a second stream error in the same frame");
+    end else begin
+      $display("note: frame 2 reported after its row %0d, so its second error was not told apart", row_at_clear);
+    end
+    clear_events("after frame 2");
+
+    // Not cleared in between: the bit stays set
+    run_frame(build_set(256, 10), EARLY_TLAST, "frame 3, early tlast");
+    expect_event(EVENT_STREAM_ERROR, "frame 3, early tlast");
+    run_frame(build_set(256, 10), TUSER_TLAST, "frame 4, tlast on its tuser beat");
+    expect_event(EVENT_STREAM_ERROR, "frame 4, with EVENT not cleared after frame 3");
+    clear_events("after frame 4");
+
+    // Then a clean frame reports nothing
+    run_frame(build_set(256, 8), CLEAN, "frame 5, no error");
+    watch_core_events(32'd0, 1000.0, "frame 5, no error after an error frame");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: rst_n alone after an error frame
+  // --------------------------------------------------------------------------
+
+  task automatic test_core_reset();
+    gdc_set_t set;
+    int       number;
+    power_on_reset();
+
+    // In the frame whose tuser beat raised the error, after it was reported and cleared
+    set = build_set(256, 12);
+    apply_set(set, "frame cut by rst_n");
+    number = send_frame(set, 12, random_range(0, 40));
+    tlast_on_tuser(number);
+    wait_event(EVENT_STREAM_ERROR, 5000.0, "frame cut by rst_n");
+    clear_events("before rst_n");
+    core_reset(1, random_range(3, 8), "rst_n in an error frame");
+    wait_source_idle();
+    watch_core_events(32'd0, 500.0, "rst_n in an error frame, after the cut frame's last beats");
+    expect_register(REG_FRAME_COUNT, 32'(frames_expected), "frame cut by rst_n");
+
+    // Tuser errors of two frames in turn after the reset
+    run_frame(build_set(256, 8), TUSER_TLAST, "first frame after rst_n");
+    expect_event(EVENT_STREAM_ERROR, "first frame after rst_n");
+    clear_events("after the first frame after rst_n");
+    run_frame(build_set(256, 8), TUSER_TLAST, "second frame after rst_n");
+    expect_event(EVENT_STREAM_ERROR, "second frame after rst_n, after the first raised the same");
+    clear_events("after the second frame after rst_n");
+
+    // While idle after a frame with a mid-frame error, which no tuser beat has followed
+    run_frame(build_set(256, 8), LATE_TLAST, "frame before an idle rst_n");
+    expect_event(EVENT_STREAM_ERROR, "frame before an idle rst_n");
+    clear_events("before an idle rst_n");
+    core_reset(0, 0, "rst_n while idle");
+
+    run_frame(build_set(256, 8), CLEAN, "clean frame after rst_n");
+    watch_core_events(32'd0, 500.0, "clean frame after rst_n");
+    run_frame(build_set(256, 8), TUSER_TLAST, "error frame after rst_n");
+    expect_event(EVENT_STREAM_ERROR, "error frame after rst_n");
+    clear_events("end");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: fabric_rst_n alone after an error frame
+  // --------------------------------------------------------------------------
+
+  task automatic test_fabric_reset();
+    gdc_set_t set;
+    int       number;
+    power_on_reset();
+
+    // In the frame whose tuser beat raised the error, with EVENT left set
+    set = build_set(256, 12);
+    apply_set(set, "frame cut by fabric_rst_n");
+    number = send_frame(set, 12, random_range(0, 40));
+    tlast_on_tuser(number);
+    wait_event(EVENT_STREAM_ERROR, 5000.0, "frame cut by fabric_rst_n");
+    wait_source_row(number, random_range(3, 6));
+    fabric_reset(1, "fabric_rst_n in an error frame");
+    wait_source_idle();
+    watch_core_events(32'd0, 500.0, "fabric_rst_n in an error frame, after the cut frame's last beats");
+
+    // Tuser errors of two frames in turn after the reset
+    run_frame(build_set(256, 8), TUSER_TLAST, "first frame after fabric_rst_n");
+    expect_event(EVENT_STREAM_ERROR, "first frame after fabric_rst_n");
+    clear_events("after the first frame after fabric_rst_n");
+    run_frame(build_set(256, 8), TUSER_TLAST, "second frame after fabric_rst_n");
+    expect_event(EVENT_STREAM_ERROR, "second frame after fabric_rst_n, after the first raised the same");
+    clear_events("after the second frame after fabric_rst_n");
+
+    // While idle after a frame with a mid-frame error, which no tuser beat has followed
+    run_frame(build_set(256, 8), EARLY_TLAST, "frame before an idle fabric_rst_n");
+    expect_event(EVENT_STREAM_ERROR, "frame before an idle fabric_rst_n");
+    fabric_reset(0, "fabric_rst_n while idle");
+
+    run_frame(build_set(256, 8), CLEAN, "clean frame after fabric_rst_n");
+    watch_core_events(32'd0, 500.0, "clean frame after fabric_rst_n");
+    run_frame(build_set(256, 8), TUSER_TLAST, "error frame after fabric_rst_n");
+    expect_event(EVENT_STREAM_ERROR, "error frame after fabric_rst_n");
+    clear_events("end");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Sets that raise BANK_CONFLICT and SLOT_MISS
+  // --------------------------------------------------------------------------
+
+  // Pairs of lanes in one beat of row y whose owned points share a bank, per the model, and the highest band written
+  function automatic int bank_pairs(input gdc_set_t set, input int y, output int highest_band);
+    gdc_image_t image;
+    int         pairs;
+    image.seed      = 1;
+    image.pixel_max = 12'd4094;
+    image.rows      = set.in_h;
+    pairs           = 0;
+    highest_band    = -1;
+    for (int k = 0; k < int'(set.in_w) / LANES; k++) begin
+      int u[LANES], v[LANES], value;
+      bit owned[LANES];
+      for (int l = 0; l < LANES; l++) begin
+        owned[l] = lane_result(set, image, y, k, l, u[l], v[l], value);
+        if (owned[l] && v[l] / TILE_HEIGHT > highest_band) highest_band = v[l] / TILE_HEIGHT;
+      end
+      for (int l = 0; l < LANES; l++) begin
+        for (int m = l + 1; m < LANES; m++) begin
+          if (owned[l] && owned[m] && u[l] % LANES == u[m] % LANES) pairs++;
+        end
+      end
+    end
+    return pairs;
+  endfunction
+
+  // The commit checks leave P to W alone. With S = T = 0 every point maps back to input row W, so only the windows
+  // of row 4 own points. The offsets are searched for a beat in which two lanes nominate (U, V) and (U, V + 1), which
+  // lie in one bank, and Q and R are then chosen so that each lane owns its own point.
+  function automatic gdc_set_t conflict_set();
+    gdc_set_t set;
+    int       pairs, highest_band;
+    bit       found;
+    set            = reset_set();
+    set.in_w       = 12'd256;
+    set.in_h       = 12'd8;
+    set.a          = 18'(to_fixed16(0.12));
+    set.b          = 18'sd0;
+    set.d          = 18'(to_fixed16(0.025));
+    set.e          = 18'(to_fixed16(0.699));
+    set.p          = 20'(to_fixed16(8.0));
+    set.s          = 20'sd0;
+    set.t          = 20'sd0;
+    set.w          = 32'(to_fixed16(3.5));
+    set.out_tcols  = 6'd1;
+    set.out_bands  = 10'd2;
+    set.dst_stride = 16'd64;
+    set.fill       = 12'(random_range(0, 4095));
+    found          = 0;
+    for (int offset_u = 0; offset_u < 20 && !found; offset_u++) begin
+      for (int offset_v = 0; offset_v < 20 && !found; offset_v++) begin
+        set.c = 28'(to_fixed16(0.05 * offset_u));
+        set.f = 28'(to_fixed16(0.05 * offset_v));
+        for (int k = 1; k < int'(set.in_w) / LANES && !found; k++) begin
+          int u[LANES], v[LANES];
+          bit hit[LANES];
+          for (int l = 0; l < LANES; l++) hit[l] = window_nominate(set, 4, k, l, u[l], v[l]);
+          for (int l = 0; l < LANES && !found; l++) begin
+            for (int m = l + 1; m < LANES && !found; m++) begin
+              if (hit[l] && hit[m] && u[l] == u[m] && v[m] == v[l] + 1) begin
+                set.q = 20'(to_fixed16(real'(m - l)));
+                set.r = 32'(longint'(LANES * k + l - 1) * 65536 - longint'(set.p) * u[l] - longint'(set.q) * v[l]
+                            + 32768);
+                found = 1;
+              end
+            end
+          end
+        end
+      end
+    end
+    pairs = bank_pairs(set, 4, highest_band);
+    if (!found || pairs == 0) fail("bench: no set found with two lanes on one bank");
+    if (highest_band > 1) fail("bench: the bank conflict set writes past band 1");
+    place(set);
+    return set;
+  endfunction
+
+  // Magnification 0.13 at 10 degrees passes the checks, which bound B and D rather than the angle. A tile column
+  // then spans more input rows than two bands do, so a row writes a band beyond the two that hold slots.
+  function automatic gdc_set_t slot_miss_set();
+    gdc_set_t set;
+    real      magnification, rotation, sine, offset_u, offset_v;
+    bit       close_bands;
+    magnification = 0.13;
+    rotation      = 10.0;
+    sine          = $sin(rotation * 3.14159265358979 / 180.0);
+    set           = reset_set();
+    set.in_w      = 12'd512;
+    set.in_h      = 12'd12;
+    offset_u      = 0.4 + magnification * sine * 12.0 + real'(random_range(0, 20)) / 10.0;
+    offset_v      = 0.6 + real'(random_range(0, 20)) / 10.0;
+    derive_transform(set, magnification, rotation, offset_u, offset_v);
+    fit_grid(set, 1);
+    set.fill = 12'(random_range(0, 4095));
+    place(set);
+    close_bands = 0;
+    for (int t = 0; t < int'(set.out_tcols); t++) begin
+      for (int r = 0; r + 2 < int'(set.out_bands); r++) begin
+        if (first_row(set, t, r + 2) <= last_row(set, t, r) + 2) close_bands = 1;
+      end
+    end
+    if (!close_bands) fail("bench: the slot miss set has first(t, r + 2) > last(t, r) + 2 everywhere");
+    return set;
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Test: BANK_CONFLICT in two frames in turn
+  // --------------------------------------------------------------------------
+
+  task automatic test_bank_conflict();
+    power_on_reset();
+    run_frame(conflict_set(), CLEAN, "frame 1, two lanes on one bank");
+    expect_event(EVENT_BANK_CONFLICT, "frame 1, two lanes on one bank");
+    expect_irq("frame 1");
+    watch_core_events(32'h1 << EVENT_BANK_CONFLICT, 200.0, "frame 1");
+    clear_events("after frame 1");
+
+    run_frame(conflict_set(), CLEAN, "frame 2, two lanes on one bank");
+    expect_event(EVENT_BANK_CONFLICT, "frame 2, after frame 1 raised the same");
+    clear_events("after frame 2");
+
+    run_frame(build_set(256, 8), CLEAN, "frame 3, no error");
+    watch_core_events(32'd0, 1000.0, "frame 3, no error after a bank conflict frame");
+
+    run_frame(conflict_set(), CLEAN, "frame 4, two lanes on one bank");
+    expect_event(EVENT_BANK_CONFLICT, "frame 4, after a frame without errors");
+    clear_events("after frame 4");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: SLOT_MISS in two frames in turn
+  // --------------------------------------------------------------------------
+
+  task automatic test_slot_miss();
+    gdc_set_t set;
+    power_on_reset();
+
+    // Cleared at its first report; the frame's later misses are not reported again
+    set = slot_miss_set();
+    apply_set(set, "frame 1, magnification 0.13 at 10 degrees");
+    void'(send_frame(set, int'(set.in_h), random_range(0, 40)));
+    wait_event(EVENT_SLOT_MISS, 20_000.0, "frame 1, magnification 0.13 at 10 degrees");
+    expect_irq("frame 1");
+    clear_events("frame 1 after its first miss");
+    wait_frames_done(frames_expected + 1, "frame 1");
+    watch_core_events(32'd0, 500.0, "frame 1, a second report of SLOT_MISS in one frame");
+
+    run_frame(slot_miss_set(), CLEAN, "frame 2, magnification 0.13 at 10 degrees");
+    expect_event(EVENT_SLOT_MISS, "frame 2, after frame 1 raised the same");
+    watch_core_events(32'h1 << EVENT_SLOT_MISS, 200.0, "frame 2");
+    clear_events("after frame 2");
+
+    run_frame(build_set(256, 8), CLEAN, "frame 3, no error");
+    watch_core_events(32'd0, 1000.0, "frame 3, no error after a slot miss frame");
+
+    run_frame(slot_miss_set(), CLEAN, "frame 4, magnification 0.13 at 10 degrees");
+    expect_event(EVENT_SLOT_MISS, "frame 4, after a frame without errors");
+    clear_events("after frame 4");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Run
+  // --------------------------------------------------------------------------
+
+  initial begin
+    $timeformat(-9, 3, "", 0);
+    #0;
+    u_isp.random_state     = 32'h1357_9BDF ^ (seed * 32'h2C1B_3C6D);
+    u_memory.random_state  = 32'h2468_ACE1 ^ (seed * 32'h297A_2D39);
+    u_memory.ready_percent = 60 + seed % 41;
+    $display("test %s, seed %0d, clk_ref period %0.3f ns", test_name, seed, ref_period);
+    if (!(test_name inside {"id", "tuser_pair", "cut_pair", "mid_frame_pair", "core_reset", "fabric_reset",
+                            "bank_conflict", "slot_miss"})) begin
+      fail($sformatf("unknown test %s", test_name));
+      finish_bench();
+    end
+  end
+
+  initial begin #(0.001); if (test_name == "id")             begin test_id();             finish_bench(); end end
+  initial begin #(0.001); if (test_name == "tuser_pair")     begin test_tuser_pair();     finish_bench(); end end
+  initial begin #(0.001); if (test_name == "cut_pair")       begin test_cut_pair();       finish_bench(); end end
+  initial begin #(0.001); if (test_name == "mid_frame_pair") begin test_mid_frame_pair(); finish_bench(); end end
+  initial begin #(0.001); if (test_name == "core_reset")     begin test_core_reset();     finish_bench(); end end
+  initial begin #(0.001); if (test_name == "fabric_reset")   begin test_fabric_reset();   finish_bench(); end end
+  initial begin #(0.001); if (test_name == "bank_conflict")  begin test_bank_conflict();  finish_bench(); end end
+  initial begin #(0.001); if (test_name == "slot_miss")      begin test_slot_miss();      finish_bench(); end end
+
+endmodule
