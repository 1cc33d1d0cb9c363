// ----------------------------------------------------------------------------
// gdc_tb.sv    Self-checking top-level testbench of gdc_top
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gdc_tb;

  import gdc_model_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real  ref_period    = 10.0;
  real  fabric_period = 1.876;
  logic clk_ref       = 1'b0;
  logic clk_fabric    = 1'b0;
  logic rst_n         = 1'b1;
  logic fabric_rst_n  = 1'b1;
  wire  isp_clk;

  int unsigned seed         = 1;
  int unsigned random_state = 1;
  string       test_name    = "workload";
  int          pll_lock_ns  = 2000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pll_lock_ns=%d", pll_lock_ns));
    if ($value$plusargs("period_ns=%f", ref_period)) begin
      if (ref_period <= 0.0) ref_period = 10.0;
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
  end

  // Reference clock, period from +period_ns
  initial begin
    #(1.3);
    forever begin
      #(ref_period / 2.0);
      clk_ref = ~clk_ref;
    end
  end

  // Fabric clock, with a start phase drawn from the seed
  initial begin
    #(0.1 + (seed % 97) * 0.0173);
    forever begin
      #(fabric_period / 2.0);
      clk_fabric = ~clk_fabric;
    end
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
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_out;

  // One slave on the bus
  assign ahb_hready = ahb_hreadyout;

  gdc_top dut (
    .clk_ref        (clk_ref),
    .rst_n          (rst_n),
    .clk_fabric     (clk_fabric),
    .fabric_rst_n   (fabric_rst_n),
    .isp_clk_o      (isp_clk),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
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
    .hready (ahb_hready),
    .hrdata (ahb_hrdata),
    .hresp  (ahb_hresp)
  );

  // --------------------------------------------------------------------------
  // Errors and the end of a run
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t ns: %s", $realtime, text);
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Reads counted before the power-on reset ends
  int unsigned read_base [sram_observe_pkg::MACROS];

  // The drain reads every tile row from the same macro of all four banks at once. Reads are counted from the end of
  // the power-on reset, because a netlist started from random or unknown values can show an edge on an enabled
  // read clock before the reset takes hold.
  function automatic void check_bank_reads();
    int unsigned reads [sram_observe_pkg::MACROS];
    foreach (reads[m]) reads[m] = sram_observe_pkg::read_edges[m] - read_base[m];
    for (int k = 0; k < 5; k++) begin
      for (int b = 1; b < 4; b++) begin
        if (reads[4 + 5 * b + k] != reads[4 + k]) begin
          fail($sformatf("macro %0d of bank %0d read %0d times, of bank 0 %0d times", k, b,
                         reads[4 + 5 * b + k], reads[4 + k]));
        end
      end
    end
  endfunction

  // Only done slots are drained, and a filling slot with no written pixel is freed at once, so every slot read holds
  // a written flag. A spurious slot would be drained as a tile of fill, which the output alone cannot tell from a
  // fill tile.
  function automatic void check_slot_reads();
    int macro;

    // A netlist whose macro names the model cannot place reports no read
    if (u_memory.bursts > 0 && sram_observe_pkg::slot_reads == 0) fail("bench: bursts written but no slot read seen");

    if (sram_observe_pkg::empty_slot_reads == 0) return;
    macro = (sram_observe_pkg::empty_macro - 4) % 5;
    fail($sformatf("%0d of %0d slot reads found no written pixel, the first at %0.1f ns in store column %0d slot %0d",
                   sram_observe_pkg::empty_slot_reads, sram_observe_pkg::slot_reads, sram_observe_pkg::empty_time,
                   8 * macro + sram_observe_pkg::empty_address / 16, (sram_observe_pkg::empty_address / 8) % 2));
  endfunction

  task automatic finish_bench();
    int total;
    check_bank_reads();
    check_slot_reads();
    total = errors + u_memory.errors + u_ahb.errors;
    $display("summary: test %s seed %0d, %0d bursts, %0d responses, %0d slot reads, %0d beats accepted, %0d errors",
             test_name, seed, u_memory.bursts, u_memory.responses, sram_observe_pkg::slot_reads, u_isp.beats_accepted,
             total);
    if (total == 0) $display("BENCH PASS");
    else            $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  realtime watchdog_ns   = 2_000_000.0;
  longint  cycles_figure = -1;

  initial begin
    int watchdog_us;
    if ($value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_ns = 1000.0 * watchdog_us;
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0t ns", test_name, $realtime));
    finish_bench();
  end

  // --------------------------------------------------------------------------
  // Port checks
  // --------------------------------------------------------------------------

  bit      reset_done        = 0;
  realtime fabric_reset_time = 0.0;

  // No beat is taken while either domain is in reset; outputs are sampled at falling edges
  always @(negedge isp_clk) begin
    if (!rst_n && s_axis_tready !== 1'b0) fail("s_axis_tready high during rst_n");
    if (!fabric_rst_n && reset_done && $realtime > fabric_reset_time + 1.0 && s_axis_tready !== 1'b0) begin
      fail("s_axis_tready high during fabric_rst_n");
    end
    if (reset_done && rst_n && $isunknown(s_axis_tready)) fail("s_axis_tready unknown");
  end

  always @(negedge clk_fabric) begin
    if (!fabric_rst_n && ahb_hreadyout !== 1'b0) fail("ahb_hreadyout high during fabric_rst_n");
    if (reset_done && fabric_rst_n && ($isunknown(ahb_hreadyout) || $isunknown(irq) || $isunknown(ahb_hresp))) begin
      fail("AHB or irq output unknown");
    end
  end

  // --------------------------------------------------------------------------
  // Operation server
  // --------------------------------------------------------------------------

  // Register and frame operations run in this one process and the tests queue them, so each body is
  // built once. Verilator otherwise copies every nested task into each place that calls it.
  typedef enum logic [7:0] {
    OP_WRITE,
    OP_READ,
    OP_EXPECT,
    OP_WAIT_STATUS,
    OP_CHECK_IRQ,
    OP_PROGRAM,
    OP_APPLY,
    OP_PLL_SETTLED,
    OP_POLL_FRAMES,
    OP_WAIT_FRAMES,
    OP_RESET_VALUES,
    OP_COMMIT_NEXT,
    OP_CHECK_FRAMES
  } operation_code_t;

  typedef struct packed {
    operation_code_t code;
    logic [31:0]     a;
    logic [31:0]     b;
    logic [31:0]     c;
    gdc_set_t        set;
  } operation_t;

  operation_t  operations[$];
  string       operation_text[$];
  int          operations_queued = 0;
  int          operations_done   = 0;
  logic [31:0] operation_result[int];

  task automatic run(input operation_t request, input string what, output logic [31:0] result);
    int ticket;
    operations.push_back(request);
    operation_text.push_back(what);
    ticket = operations_queued;
    operations_queued++;
    while (operations_done <= ticket) @(posedge clk_fabric);
    result = operation_result[ticket];
  endtask

  initial begin
    forever begin
      @(posedge clk_fabric);
      while (operations.size() != 0) begin
        operation_t  request;
        string       what;
        logic [31:0] result;
        request = operations.pop_front();
        what    = operation_text.pop_front();
        result  = '0;
        case (request.code)
          OP_WRITE:        do_write_register(request.a[11:0], request.b);
          OP_READ:         do_read_register(request.a[11:0], result);
          OP_EXPECT:       do_expect_register(request.a[11:0], request.b, what);
          OP_WAIT_STATUS:  do_wait_status(int'(request.a), request.b[0], real'(request.c), what);
          OP_CHECK_IRQ:    do_check_irq(what);
          OP_PROGRAM:      do_program_set(request.set);
          OP_APPLY:        do_apply_set(request.set, what);
          OP_PLL_SETTLED:  do_wait_pll_settled(request.b, what);
          OP_POLL_FRAMES:  do_poll_frame_count();
          OP_WAIT_FRAMES:  do_wait_frames_done(int'(request.a), real'(request.c), what);
          OP_RESET_VALUES: do_check_reset_values(what);
          OP_COMMIT_NEXT:  do_commit_for_next(request.set, int'(request.a), request.b[0], what);
          OP_CHECK_FRAMES: do_check_all_frames();
          default:         fail("bench: unknown operation");
        endcase
        operation_result[operations_done] = result;
        operations_done++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    operation_t  request;
    logic [31:0] result;
    request      = '0;
    request.code = OP_WRITE;
    request.a    = address;
    request.b    = data;
    run(request, "", result);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    operation_t request;
    request      = '0;
    request.code = OP_READ;
    request.a    = address;
    run(request, "", data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    operation_t  request;
    logic [31:0] result;
    request      = '0;
    request.code = OP_EXPECT;
    request.a    = address;
    request.b    = expected;
    run(request, what, result);
  endtask

  // Any transfer; the address phase is driven at the first edge after the call
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error,
                              output int error_cycles);
    int ticket;
    ticket = u_ahb.submit(write, address, data, size, 0);
    u_ahb.wait_done(ticket);
    read_data    = u_ahb.read_data[ticket];
    error        = u_ahb.responded_error[ticket];
    error_cycles = u_ahb.error_cycles[ticket];
  endtask

  // Back-to-back writes whose address phases are gap cycles apart
  task automatic write_pipelined(input logic [11:0] address[$], input logic [31:0] data[$], input int gap);
    int ticket;
    for (int i = 0; i < address.size(); i++) begin
      ticket = u_ahb.submit(1'b1, address[i], data[i], 3'd2, (i == address.size() - 1) ? 0 : gap);
    end
    u_ahb.wait_done(ticket);
    for (int i = ticket - address.size() + 1; i <= ticket; i++) begin
      if (u_ahb.responded_error[i]) fail("pipelined write answered ERROR");
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input realtime timeout, input string what);
    operation_t  request;
    logic [31:0] result;
    request      = '0;
    request.code = OP_WAIT_STATUS;
    request.a    = bit_index;
    request.b    = value;
    request.c    = $rtoi(timeout);
    run(request, what, result);
  endtask

  task automatic clear_events(input logic [31:0] mask);
    write_register(REG_EVENT, mask);
  endtask

  // irq against EVENT and CTRL, when no event is on its way
  task automatic check_irq(input string what);
    operation_t  request;
    logic [31:0] result;
    request      = '0;
    request.code = OP_CHECK_IRQ;
    run(request, what, result);
  endtask

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  logic [31:0] next_destination = 32'h1000_0000;
  int          commits          = 0;

  task automatic program_set(input gdc_set_t set);
    operation_t  request;
    logic [31:0] result;
    request      = '0;
    request.code = OP_PROGRAM;
    request.set  = set;
    run(request, "", result);
  endtask

  task automatic commit();
    write_register(REG_COMMIT, 32'h1);
    commits++;
  endtask

  task automatic wait_commit_acknowledged(input string what);
    wait_status(STATUS_COMMIT_PENDING, 1'b0, 20_000.0, what);
  endtask

  task automatic apply_set(input gdc_set_t set, input string what);
    operation_t  request;
    logic [31:0] result;
    request      = '0;
    request.code = OP_APPLY;
    request.set  = set;
    run(request, what, result);
  endtask

  // Each frame gets its own destination, so a tile row address belongs to one frame only
  function automatic void place(inout gdc_set_t set);
    set.dst_base     = next_destination;
    next_destination = next_destination + ((32'(frame_span(set)) + 32'h1FFF) & ~32'hFFF);
  endfunction

  function automatic gdc_set_t build_set(input int in_w, input int in_h, input real magnification,
                                         input real rotation, input real offset_u, input real offset_v,
                                         input int fill, input int spare_bands);
      gdc_set_t set;
    set      = reset_set();
    set.in_w = 12'(in_w);
    set.in_h = 12'(in_h);
    derive_transform(set, magnification, rotation, offset_u, offset_v);
    fit_grid(set, spare_bands);
    set.fill = 12'(fill);
    place(set);
    return set;
  endfunction

  function automatic gdc_image_t build_image(input int rows, input int pixel_max);
    gdc_image_t image;
    image.seed      = next_random();
    image.pixel_max = 12'(pixel_max);
    image.rows      = 12'(rows);
    return image;
  endfunction

  // --------------------------------------------------------------------------
  // PLL
  // --------------------------------------------------------------------------

  logic [31:0] pll_value = PLL_CFG_RESET;
  int          pll_writes = 0;

  // In bypass the core period is the reference period
  task automatic check_core_period(input logic [31:0] config_value, input string what);
    realtime start, measured, expected;
    int      cycles;
    cycles   = config_value[16] ? 8 : int'(config_value[6:0]);
    expected = config_value[16] ? 8.0 * ref_period : 10.0 * real'(config_value[11:8]);
    @(posedge isp_clk);
    start = $realtime;
    repeat (cycles) @(posedge isp_clk);
    measured = $realtime - start;
    if (measured - expected > 0.002 || expected - measured > 0.002) begin
      fail($sformatf("%s: %0d core periods take %0.3f ns, expected %0.3f ns", what, cycles, measured, expected));
    end
  endtask

  // The pins show only whole values from the allowed list and end at the last one
  task automatic check_pll_pins(input int first, input logic [31:0] allowed[$], input string what);
    pll_observe_pkg::pll_pins_t final_pins;
    final_pins = pll_observe_pkg::pins_of(allowed[allowed.size() - 1]);
    for (int i = first; i < pll_observe_pkg::history.size(); i++) begin
      bit known;
      known = 0;
      foreach (allowed[k]) if (pll_observe_pkg::history[i] === pll_observe_pkg::pins_of(allowed[k])) known = 1;
      if (!known) begin
        fail($sformatf("%s: PLL pins show %h at %0.3f ns, a value never written", what,
                       pll_observe_pkg::history[i], pll_observe_pkg::history_time[i]));
      end
    end
    if (pll_observe_pkg::pins_now !== final_pins) begin
      fail($sformatf("%s: PLL pins end at %h, expected %h", what, pll_observe_pkg::pins_now, final_pins));
    end
  endtask

  task automatic wait_pll_settled(input logic [31:0] value, input string what);
    operation_t  request;
    logic [31:0] result;
    request      = '0;
    request.code = OP_PLL_SETTLED;
    request.b    = value;
    run(request, what, result);
  endtask

  function automatic logic [31:0] pll_config(input int fbdiv, input int refdiv);
    return {15'd0, 1'b0, 4'd0, 4'(refdiv), 1'b0, 7'(fbdiv)};
  endfunction

  // Odd or even count of writes, ending on a value other than the present one
  task automatic pll_write_series(input int count, input string what);
    logic [31:0] values[$];
    int          first;
    first = pll_observe_pkg::history.size();
    values.push_back(pll_value);
    for (int i = 0; i < count; i++) begin
      logic [31:0] value;
      value = pll_config(50 + ((pll_writes + i) % 5), 5);
      if (value == values[values.size() - 1]) value = pll_config(56, 6);
      values.push_back(value);
      write_register(REG_PLL_CFG, value);
      wait_status(STATUS_PLL_PENDING, 1'b0, 5_000.0, what);
    end
    pll_writes += count;
    pll_value   = values[values.size() - 1];
    wait_pll_settled(pll_value, what);
    check_pll_pins(first, values, what);
  endtask

  // --------------------------------------------------------------------------
  // Frames and scoreboard
  // --------------------------------------------------------------------------

  gdc_set_t    frame_set[$];
  gdc_image_t  frame_image[$];
  bit          frame_abandoned[$];
  bit          frame_counted[$];
  bit          frame_checked[$];
  bit          frame_odd_rows[$];
  realtime     frame_abandon_time[$];
  int          frame_ordinal[$];
  int          received_beats[int];
  int          row_owner[int unsigned];
  int          frames_done  = 0;
  int          count_offset = 0;

  // The set in effect at the frame's tuser beat, and the image the source sends; called after the push
  function automatic int register_frame(input gdc_set_t set, input gdc_image_t image);
    int index;
    index = frame_set.size();
    frame_set.push_back(set);
    frame_image.push_back(image);
    frame_abandoned.push_back(0);
    frame_counted.push_back(0);
    frame_checked.push_back(0);
    frame_odd_rows.push_back(0);
    frame_abandon_time.push_back(0.0);
    frame_ordinal.push_back(u_isp.frames_queued);
    for (int r = 0; r < int'(set.out_bands); r++) begin
      for (int t = 0; t < int'(set.out_tcols); t++) begin
        for (int q = 0; q < TILE_HEIGHT; q++) begin
          int unsigned row;
          row = tile_row_address(set, t, r, q) >> 6;
          if (row_owner.exists(row)) fail($sformatf("bench: frames %0d and %0d overlap", row_owner[row], index));
          row_owner[row] = index;
        end
      end
    end
    return index;
  endfunction

  // The idle cycles go between the frame before and this frame's tuser beat
  task automatic send_frame(input gdc_set_t set, input gdc_image_t image, output int index, input int idle_cycles = 0);
    u_isp.push(image, int'(set.in_w), idle_cycles);
    index = register_frame(set, image);
  endtask

  // Rows first to last of a queued frame end with tlast on the given beat count; beats past IN_W / 4 are dropped
  function automatic void set_row_length(input int index, input int first, input int last, input int beats);
    u_isp.set_row_length(frame_ordinal[index], first, last, beats);
    frame_odd_rows[index] = 1;
    for (int y = first; y <= last; y++) begin
      received_beats[(index << 12) | y] = (beats < int'(frame_set[index].in_w) / LANES) ? beats
                                                                                     : int'(frame_set[index].in_w) / LANES;
    end
  endfunction

  function automatic int row_beats(input int index, input int y);
    int key;
    key = (index << 12) | y;
    return received_beats.exists(key) ? received_beats[key] : int'(frame_set[index].in_w) / LANES;
  endfunction

  // A row that ends early carries windows only for the beats it sent. A window is defined only when the row
  // above it sent both its pixels, and not at all below a row of one beat, whose line-buffer write meets the
  // next row's first read.
  function automatic bit odd_row_pixel(input int index, input int u, input int v, output int expected);
    gdc_set_t set;
    int       x, y0, above;
    set      = frame_set[index];
    expected = int'(set.fill);
    if (!pixel_inside(set, frame_image[index], u, v)) return 1;
    x     = int'(inverse_x(set, u, v) >>> 16);
    y0    = int'(inverse_y(set, u, v) >>> 16);
    above = row_beats(index, y0);
    if ((x + 1) / LANES >= row_beats(index, y0 + 1)) return 1;
    if (above == 1 || x + 1 >= LANES * above) return 0;
    expected = expected_pixel(set, frame_image[index], u, v);
    return 1;
  endfunction

  // Frames started and not yet done are dropped by a reset
  function automatic void abandon_open_frames(input realtime now);
    for (int i = 0; i < frame_set.size(); i++) begin
      if (!frame_counted[i] && !frame_abandoned[i] && u_isp.frames_started >= frame_ordinal[i]) begin
        frame_abandoned[i]    = 1;
        frame_abandon_time[i] = now;
        $display("note %0t ns: frame %0d abandoned by the reset", now, i);
      end
    end
  endfunction

  // A frame that the model drops is written nowhere, so any burst to its grid fails
  function automatic void drop_frame(input int index);
    frame_abandoned[index]    = 1;
    frame_abandon_time[index] = 0.0;
  endfunction

  function automatic int tile_rows(input gdc_set_t set);
    return int'(set.out_tcols) * int'(set.out_bands) * TILE_HEIGHT;
  endfunction

  // Every tile row of a frame written and answered
  function automatic int rows_complete(input int index);
    int count;
    gdc_set_t set;
    set   = frame_set[index];
    count = 0;
    for (int r = 0; r < int'(set.out_bands); r++) begin
      for (int t = 0; t < int'(set.out_tcols); t++) begin
        for (int q = 0; q < TILE_HEIGHT; q++) begin
          int unsigned row;
          row = tile_row_address(set, t, r, q) >> 6;
          if (u_memory.row_writes.exists(row) && u_memory.row_response.exists(row)) count++;
        end
      end
    end
    return count;
  endfunction

  function automatic void report_open_rows(input int index);
    gdc_set_t set;
    int       shown;
    set   = frame_set[index];
    shown = 0;
    for (int r = 0; r < int'(set.out_bands) && shown < 4; r++) begin
      for (int t = 0; t < int'(set.out_tcols) && shown < 4; t++) begin
        for (int q = 0; q < TILE_HEIGHT && shown < 4; q++) begin
          int unsigned row;
          row = tile_row_address(set, t, r, q) >> 6;
          if (!u_memory.row_writes.exists(row)) begin
            $display("  tile (%0d,%0d) row %0d at %h not written yet", t, r, q, row << 6);
            shown++;
          end else if (!u_memory.row_response.exists(row)) begin
            $display("  tile (%0d,%0d) row %0d at %h written at %0.3f ns, response not yet given", t, r, q, row << 6,
                     u_memory.row_time[row]);
            shown++;
          end
        end
      end
    end
  endfunction

  // Frame done as FRAME_COUNT shows it: some open frame must be complete, taken in order where several are
  function automatic void frame_reported_done();
    int open_frame;
    open_frame = -1;
    for (int i = 0; i < frame_set.size(); i++) begin
      if (!frame_counted[i] && !frame_abandoned[i] && u_isp.frames_started >= frame_ordinal[i]) begin
        if (open_frame < 0) open_frame = i;
        if (rows_complete(i) == tile_rows(frame_set[i])) begin
          if (i != open_frame) $display("note %0t ns: frame %0d done ahead of frame %0d", $realtime, i, open_frame);
          frame_counted[i] = 1;
          frames_done++;
          return;
        end
      end
    end
    if (open_frame < 0) begin
      fail("FRAME_COUNT counts a frame that was not sent");
      frames_done++;
      return;
    end
    fail($sformatf("frame %0d reported done with %0d of %0d tile rows written and answered",
                   open_frame, rows_complete(open_frame), tile_rows(frame_set[open_frame])));
    report_open_rows(open_frame);
    frame_counted[open_frame] = 1;
    frames_done++;
  endfunction

  task automatic poll_frame_count();
    operation_t  request;
    logic [31:0] result;
    request      = '0;
    request.code = OP_POLL_FRAMES;
    run(request, "", result);
  endtask

  task automatic wait_frames_done(input int target, input realtime timeout, input string what);
    operation_t  request;
    logic [31:0] result;
    request      = '0;
    request.code = OP_WAIT_FRAMES;
    request.a    = target;
    request.c    = $rtoi(timeout);
    run(request, what, result);
  endtask

  // Pixel-by-pixel comparison of one written frame with the model
  function automatic void check_frame(input int index);
    gdc_set_t   set;
    gdc_image_t image;
    int         missing, mismatches, inside_pixels, outside, undefined;
    set        = frame_set[index];
    image      = frame_image[index];
    missing    = 0;
    mismatches = 0;
    inside_pixels = 0;
    outside    = 0;
    undefined  = 0;
    frame_checked[index] = 1;
    for (int r = 0; r < int'(set.out_bands); r++) begin
      for (int t = 0; t < int'(set.out_tcols); t++) begin
        for (int q = 0; q < TILE_HEIGHT; q++) begin
          logic [31:0] address;
          int unsigned row;
          address = tile_row_address(set, t, r, q);
          row     = address >> 6;
          if (!u_memory.row_writes.exists(row)) begin
            missing++;
            if (missing <= 3) fail($sformatf("frame %0d: tile (%0d,%0d) row %0d at %h never written", index, t, r, q, address));
            continue;
          end
          for (int j = 0; j < 4; j++) begin
            logic [127:0] beat, expected;
            beat     = u_memory.beats[(address >> 4) + j];
            expected = expected_beat(set, image, t, r, q, j);
            for (int i = 0; i < 8; i++) begin
              int u, v, value;
              u = TILE_WIDTH * t + 8 * j + i;
              v = TILE_HEIGHT * r + q;
              if (pixel_inside(set, image, u, v)) inside_pixels++;
              else                                outside++;
              if (frame_odd_rows[index]) begin
                if (!odd_row_pixel(index, u, v, value)) begin
                  undefined++;
                  continue;
                end
                expected[16*i +: 16] = 16'(value);
              end
              if (beat[16*i +: 16] !== expected[16*i +: 16]) begin
                mismatches++;
                if (mismatches <= 5) begin
                  fail($sformatf("frame %0d pixel (%0d,%0d): expected %0d, got %0d (burst %h written at %0.3f ns)",
                                 index, u, v, expected[16*i +: 16], beat[16*i +: 16], address, u_memory.row_time[row]));
                end
              end
            end
          end
        end
      end
    end
    $display("frame %0d: %0dx%0d input, %0dx%0d grid at %h, fill %0d, %0d pixels inside, %0d fill, %0d tile rows missing, %0d pixels wrong",
             index, set.in_w, frame_rows(set, image), grid_width(set), grid_height(set), set.dst_base, set.fill,
             inside_pixels, outside, missing, mismatches);
    if (frame_odd_rows[index]) $display("frame %0d: %0d pixels below rows that ended early not compared", index, undefined);
  endfunction

  // Every burst lands in a frame; an abandoned frame gets no burst started after its reset
  function automatic void check_bursts();
    int abandoned_bursts;
    abandoned_bursts = 0;
    foreach (u_memory.burst_log[i]) begin
      int unsigned row;
      row = u_memory.burst_log[i] >> 6;
      if (!row_owner.exists(row)) begin
        fail($sformatf("burst to %h belongs to no frame", u_memory.burst_log[i]));
      end else if (frame_abandoned[row_owner[row]]) begin
        abandoned_bursts++;
        if (u_memory.row_start[row] > frame_abandon_time[row_owner[row]] + fabric_period) begin
          fail($sformatf("burst to %h of abandoned frame %0d started at %0.3f ns, after the reset at %0.3f ns",
                         u_memory.burst_log[i], row_owner[row], u_memory.row_start[row],
                         frame_abandon_time[row_owner[row]]));
        end
      end
    end
    if (abandoned_bursts != 0) $display("note: %0d bursts of abandoned frames", abandoned_bursts);
  endfunction

  task automatic check_all_frames();
    operation_t  request;
    logic [31:0] result;
    request      = '0;
    request.code = OP_CHECK_FRAMES;
    run(request, "", result);
  endtask

  // Lane model over the whole frame: nomination by the accumulators must reach every point with an inside inverse
  function automatic void check_model_nomination(input int index);
    gdc_set_t   set;
    gdc_image_t image;
    int         owned, inside_pixels;
    set   = frame_set[index];
    image = frame_image[index];
    owned = 0;
    for (int y = 1; y < frame_rows(set, image); y++) begin
      for (int k = 0; k < int'(set.in_w) / LANES; k++) begin
        for (int l = 0; l < LANES; l++) begin
          int u, v, value;
          if (lane_result(set, image, y, k, l, u, v, value)) owned++;
        end
      end
    end
    inside_pixels = 0;
    for (int v = 0; v < grid_height(set); v++) begin
      for (int u = 0; u < grid_width(set); u++) begin
        if (pixel_inside(set, image, u, v)) inside_pixels++;
      end
    end
    if (owned != inside_pixels) fail($sformatf("model: frame %0d lanes own %0d points, %0d inverses inside", index, owned, inside_pixels));
  endfunction

  // --------------------------------------------------------------------------
  // Source helpers
  // --------------------------------------------------------------------------

  // Until frame number (1 = first tuser beat) has sent the given rows
  task automatic wait_source_row(input int frame_number, input int row);
    while (u_isp.frames_started < frame_number ||
           (u_isp.frames_started == frame_number && u_isp.row_in_frame < row && u_isp.busy)) begin
      @(posedge isp_clk);
    end
  endtask

  task automatic wait_source_idle();
    while (!u_isp.idle()) @(posedge isp_clk);
  endtask

  task automatic wait_input_ready();
    @(negedge isp_clk);
    while (s_axis_tready !== 1'b1) @(negedge isp_clk);
  endtask

  // Commit the next frame's set in the current frame, acknowledged before the next tuser
  task automatic commit_for_next(input gdc_set_t set, input int frame_number, input string what);
    operation_t  request;
    logic [31:0] result;
    request      = '0;
    request.code = OP_COMMIT_NEXT;
    request.a    = frame_number;
    request.set  = set;
    run(request, what, result);
  endtask

  // Commit a set written ahead, from the first row of the current frame. A frame of two rows is too short for
  // the whole set to be written and committed within it.
  task automatic commit_written_for_next(input int frame_number, input string what);
    operation_t  request;
    logic [31:0] result;
    request      = '0;
    request.code = OP_COMMIT_NEXT;
    request.a    = frame_number;
    request.b    = 32'd1;
    run(request, what, result);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The resets start high and fall at 0.5 ns, so that every register with an
  // asynchronous reset sees the falling edge from whatever state it starts in
  task automatic power_on_reset();
    if ($realtime < 0.5) #(0.5 - $realtime);
    rst_n        = 1'b0;
    fabric_rst_n = 1'b0;
    #(40.0);
    @(posedge clk_fabric);
    #(0.1);
    fabric_rst_n = 1'b1;
    #(13.0);
    rst_n = 1'b1;
    wait_status(STATUS_PLL_LOCK, 1'b1, 20_000.0, "power-on lock");
    wait_status(STATUS_CORE_READY, 1'b1, 20_000.0, "power-on core ready");
    read_base  = sram_observe_pkg::read_edges;

    // Slot reads counted from the first release
    if (!reset_done) begin
      sram_observe_pkg::slot_reads       = 0;
      sram_observe_pkg::empty_slot_reads = 0;
    end
    reset_done = 1;
  endtask

  // Input held low from the release for at least the 128-cycle bank clear
  task automatic check_ready_after_release(input string what);
    int low_edges;
    low_edges = 0;
    @(negedge isp_clk);
    while (s_axis_tready !== 1'b1 && low_edges < 100_000) begin
      low_edges++;
      @(negedge isp_clk);
    end
    if (low_edges < 128) fail($sformatf("%s: s_axis_tready rose %0d core cycles after the reset ended", what, low_edges));
    $display("note %0t ns: %s, s_axis_tready rose %0d core cycles after the reset ended", $realtime, what, low_edges);
  endtask

  // rst_n alone, asserted on a cycle whose edge would take a mid-row beat
  task automatic core_reset_mid_frame(input int min_row, input string what);
    realtime     start;
    logic [31:0] status;
    bit          error;
    int          error_cycles;
    int          hold;
    while (1) begin
      @(posedge isp_clk);
      #(0.2);
      if (s_axis_tvalid && s_axis_tready && !s_axis_tuser && u_isp.mid_row_offered &&
          u_isp.row_in_frame >= min_row && (next_random() % 8) == 0) break;
    end
    start = $realtime;
    $display("note %0t ns: %s, rst_n asserted at row %0d beat %0d after %0d bursts, %0d commits, %0d PLL writes",
             start, what, u_isp.row_in_frame, u_isp.beat_in_row, u_memory.bursts, commits, pll_writes);
    rst_n = 1'b0;
    abandon_open_frames(start);
    #(0.05);
    if (s_axis_tready !== 1'b0) fail($sformatf("%s: s_axis_tready not forced low by rst_n", what));

    // Release mid-cycle, then access both ports in the first cycle after
    hold = random_range(20, 60);
    #(hold * 1.0 + 0.37);
    rst_n = 1'b1;
    fork
      check_ready_after_release(what);
      begin
        bus_transfer(1'b0, REG_STATUS, 32'd0, 3'd2, status, error, error_cycles);
        if (error) fail($sformatf("%s: STATUS read after rst_n answered ERROR", what));
        if (status[STATUS_CORE_READY] !== 1'b0) fail($sformatf("%s: CORE_READY high right after rst_n", what));
      end
    join
    if (!u_isp.tvalid || u_isp.beats_accepted == 0) fail($sformatf("%s: source not holding a beat", what));
    wait_status(STATUS_CORE_READY, 1'b1, 20_000.0, what);
    wait_pll_settled(pll_value, what);
  endtask

  // rst_n alone with the AXI address channel held off, asserted once the data channel has run the given beats ahead
  task automatic core_reset_data_ahead(input int beats, input string what);
    realtime     start;
    logic [31:0] status;
    bit          error;
    int          error_cycles;
    int          first_beat;
    first_beat = u_memory.data_beats;
    start      = $realtime;
    while (1) begin
      @(posedge clk_fabric);
      #(0.2);
      if (u_memory.data_beats - first_beat >= beats) break;
      if ($realtime - start > 200_000.0) begin
        fail($sformatf("%s: no AXI data beats to reset on", what));
        break;
      end
    end
    start = $realtime;
    $display("note %0t ns: %s, rst_n asserted at row %0d with %0d data beats ahead of the held address channel",
             start, what, u_isp.row_in_frame, u_memory.data_beats - first_beat);
    if (m_axi_awvalid !== 1'b1) fail($sformatf("%s: no address waiting", what));
    rst_n = 1'b0;
    abandon_open_frames(start);
    #(random_range(20, 60) * 1.0 + 0.37);
    rst_n = 1'b1;
    fork
      check_ready_after_release(what);
      begin
        bus_transfer(1'b0, REG_STATUS, 32'd0, 3'd2, status, error, error_cycles);
        if (error) fail($sformatf("%s: STATUS read after rst_n answered ERROR", what));
      end
      begin
        repeat (40) @(posedge clk_fabric);
        u_memory.address_hold = 0;
      end
    join
    wait_status(STATUS_CORE_READY, 1'b1, 20_000.0, what);
    wait_pll_settled(pll_value, what);
  endtask

  // fabric_rst_n alone, asserted on a cycle whose edge would take an AXI data beat
  task automatic fabric_reset_mid_frame(input int min_row, input string what);
    realtime     start;
    logic [31:0] data;
    bit          error;
    int          error_cycles;
    int          hold;
    start = $realtime;
    while (1) begin
      @(posedge clk_fabric);
      #(0.2);
      if (m_axi_wvalid && m_axi_wready && ((u_isp.busy && u_isp.row_in_frame >= min_row) || !u_isp.busy)) break;
      if ($realtime - start > 200_000.0) begin
        fail($sformatf("%s: no AXI data beat to reset on", what));
        break;
      end
    end
    if (!u_isp.busy) $display("note: %s, the source had finished the frame", what);
    start = $realtime;
    $display("note %0t ns: %s, fabric_rst_n asserted at row %0d after %0d bursts, %0d commits, %0d PLL writes",
             start, what, u_isp.row_in_frame, u_memory.bursts, commits, pll_writes);
    fabric_reset_time = start;
    fabric_rst_n      = 1'b0;
    abandon_open_frames(start);
    #(0.05);
    if (m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0) begin
      fail($sformatf("%s: AXI valids or bready not forced low by fabric_rst_n", what));
    end
    if (ahb_hreadyout !== 1'b0) fail($sformatf("%s: ahb_hreadyout not forced low by fabric_rst_n", what));

    // Release on the edge at which a read enters its address phase
    hold = random_range(20, 60);
    #(hold * 1.0);
    @(posedge clk_fabric);
    #(0.2);
    fork
      check_ready_after_release(what);
      begin
        bus_transfer(1'b0, REG_ID, 32'd0, 3'd2, data, error, error_cycles);
        if (error || data !== ID_VALUE) fail($sformatf("%s: first ID read after fabric_rst_n gives %h", what, data));
      end
      begin
        @(posedge clk_fabric);
        #(0.1);
        fabric_rst_n = 1'b1;
      end
    join

    // Registers back at reset values; the PLL follows PLL_CFG
    count_offset = frames_done;
    check_reset_values(what);
    pll_value = PLL_CFG_RESET;
    wait_pll_settled(pll_value, what);
    wait_status(STATUS_CORE_READY, 1'b1, 20_000.0, what);
  endtask

  task automatic check_reset_values(input string what);
    operation_t  request;
    logic [31:0] result;
    request      = '0;
    request.code = OP_RESET_VALUES;
    run(request, what, result);
  endtask

  // --------------------------------------------------------------------------
  // Operation bodies
  // --------------------------------------------------------------------------

  task automatic do_check_all_frames();
    for (int i = 0; i < frame_set.size(); i++) begin
      if (!frame_abandoned[i] && !frame_checked[i]) begin
        if (!frame_counted[i]) fail($sformatf("frame %0d never reported done", i));
        check_frame(i);
      end
    end
    check_bursts();
  endtask

  task automatic do_write_register(input logic [11:0] address, input logic [31:0] data);
    u_ahb.write(address, data);
  endtask

  task automatic do_read_register(input logic [11:0] address, output logic [31:0] data);
    u_ahb.read(address, data);
  endtask

  task automatic do_expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    do_read_register(address, data);
    if (data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic do_read_status(output logic [31:0] status);
    do_read_register(REG_STATUS, status);
  endtask

  task automatic do_wait_status(input int bit_index, input logic value, input realtime timeout, input string what);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    do_read_status(status);
    while (status[bit_index] !== value) begin
      if ($realtime - start > timeout) begin
        fail($sformatf("%s: STATUS bit %0d not %b after %0.0f ns", what, bit_index, value, timeout));
        return;
      end
      repeat (16) @(posedge clk_fabric);
      do_read_status(status);
    end
  endtask

  task automatic do_clear_events(input logic [31:0] mask);
    do_write_register(REG_EVENT, mask);
  endtask

  task automatic do_check_irq(input string what);
    logic [31:0] event_bits, control;
    logic        expected;
    do_read_register(REG_EVENT, event_bits);
    do_read_register(REG_CTRL, control);
    expected = (event_bits[EVENT_FRAME_DONE] & control[0]) | ((|event_bits[5:1]) & control[1]);
    if (irq !== expected) fail($sformatf("%s: irq %b with EVENT %h and CTRL %h", what, irq, event_bits, control));
  endtask

  task automatic do_program_set(input gdc_set_t set);
    for (int i = 0; i < SET_REGISTERS; i++) begin
      do_write_register(set_register_address(i), set_register_value(set, set_register_address(i)));
    end
  endtask

  task automatic do_commit();
    do_write_register(REG_COMMIT, 32'h1);
    commits++;
  endtask

  task automatic do_wait_commit_acknowledged(input string what);
    do_wait_status(STATUS_COMMIT_PENDING, 1'b0, 20_000.0, what);
  endtask

  task automatic do_apply_set(input gdc_set_t set, input string what);
    logic [31:0] event_bits;
    do_program_set(set);
    do_commit();
    do_wait_commit_acknowledged(what);
    do_read_register(REG_EVENT, event_bits);
    if (event_bits[EVENT_COEF_ERROR]) fail($sformatf("%s: commit refused", what));
  endtask

  task automatic do_wait_pll_settled(input logic [31:0] value, input string what);
    do_wait_status(STATUS_PLL_PENDING, 1'b0, 5_000.0, what);
    repeat (3) @(posedge clk_ref);
    do_wait_status(STATUS_PLL_LOCK, 1'b1, 20_000.0, what);
    do_expect_register(REG_PLL_CFG, register_readback(REG_PLL_CFG, value), what);
    if (pll_observe_pkg::pins_now !== pll_observe_pkg::pins_of(value)) begin
      fail($sformatf("%s: PLL pins %h, PLL_CFG %h", what, pll_observe_pkg::pins_now, value));
    end
    check_core_period(value, what);
  endtask

  task automatic do_poll_frame_count();
    logic [31:0] count;
    do_read_register(REG_FRAME_COUNT, count);
    if (count[31:16] != 0) fail($sformatf("FRAME_COUNT reads %h", count));
    while (int'(count[15:0]) > frames_done - count_offset) frame_reported_done();
  endtask

  task automatic do_wait_frames_done(input int target, input realtime timeout, input string what);
    realtime start;
    start = $realtime;
    do_poll_frame_count();
    while (frames_done < target) begin
      if ($realtime - start > timeout) begin
        fail($sformatf("%s: %0d of %0d frames done after %0.0f ns", what, frames_done, target, timeout));
        return;
      end
      repeat (48) @(posedge clk_fabric);
      do_poll_frame_count();
    end
  endtask

  task automatic do_check_reset_values(input string what);
    do_expect_register(REG_ID, ID_VALUE, what);
    do_expect_register(REG_CTRL, 32'd0, what);
    do_expect_register(REG_EVENT, 32'd0, what);
    do_expect_register(REG_FRAME_COUNT, 32'd0, what);
    for (int i = 0; i < SET_REGISTERS; i++) begin
      do_expect_register(set_register_address(i), register_reset(set_register_address(i)), what);
    end
    do_expect_register(REG_PLL_CFG, PLL_CFG_RESET, what);
  endtask

  task automatic do_commit_for_next(input gdc_set_t set, input int frame_number, input bit written,
                                   input string what);
    wait_source_row(frame_number, written ? 0 : 1);
    if (u_isp.frames_started != frame_number) fail($sformatf("%s: frame %0d over before the commit", what, frame_number));
    if (!written) do_program_set(set);
    do_commit();
    do_wait_commit_acknowledged(what);
    if (u_isp.frames_started != frame_number) fail($sformatf("%s: commit acknowledged after the next frame began", what));
  endtask

  // --------------------------------------------------------------------------
  // Test: sustained workload
  // --------------------------------------------------------------------------

  task automatic test_workload();
    gdc_set_t   set[3];
    gdc_image_t image[3];
    int         index[3];
    real        throughput;
    realtime    load_start, load_end;
    for (int i = 0; i < 3; i++) begin
      set[i]   = build_set(2048, 16, 0.625, 0.0, 0.0, 0.0, 100 + 1000 * i, 0);
      image[i] = build_image(16, 4095);
    end
    power_on_reset();
    apply_set(set[0], "workload set 0");
    wait_input_ready();

    // Three frames back to back, no blanking
    u_isp.watch_ready = 1;
    for (int i = 0; i < 3; i++) send_frame(set[i], image[i], index[i]);
    for (int i = 1; i < 3; i++) commit_for_next(set[i], frame_ordinal[index[i - 1]], $sformatf("workload set %0d", i));
    wait_source_idle();
    load_start  = u_isp.first_valid;
    load_end    = u_isp.last_valid;
    throughput  = real'(u_isp.beats_accepted) * LANES * 1000.0 / u_isp.valid_time;
    if (u_isp.ready_drops != 0) begin
      fail($sformatf("s_axis_tready dropped on %0d cycles in %0d runs, first at %0.3f ns in frame %0d row %0d",
                     u_isp.ready_drops, u_isp.drop_runs, u_isp.first_drop, u_isp.first_drop_frame, u_isp.first_drop_row));
    end

    wait_frames_done(3, 100_000.0, "workload");
    $display("FIGURE throughput_mpix_s %0d", $rtoi(throughput + 0.5));
    cycles_figure = u_isp.cycles - u_isp.first_valid_cycle;
    $display("FIGURE load_start_ns %0d", $rtoi(load_start));
    $display("FIGURE load_end_ns %0d", $rtoi(load_end));
    if ($rtoi(throughput + 0.5) != 4240) fail($sformatf("throughput %0.1f Mpixel/s, expected 4240", throughput));
    check_all_frames();
  endtask

  // --------------------------------------------------------------------------
  // Test: every inside pixel written once with its value (design review R1)
  // --------------------------------------------------------------------------

  task automatic test_r1(input real magnification, input real rotation);
    gdc_set_t   set[2];
    gdc_image_t image[2];
    int         index[2];
    for (int i = 0; i < 2; i++) begin
      real offset_u, offset_v, span_u, span_v;
      span_u   = magnification * $cos(rotation * 3.14159265358979 / 180.0) * 2047.0;
      span_v   = magnification * $sin(rotation * 3.14159265358979 / 180.0) * 2047.0;
      offset_u = (span_u > 1279.0) ? 1279.0 - span_u - 0.37 - 0.29 * i : 0.41 + 0.23 * i;
      offset_v = ((span_v < 0.0) ? -span_v : 0.0) + 2.3 + 0.45 * i;
      set[i]   = build_set(2048, 12, magnification, rotation, offset_u, offset_v, 4095, 1);
      image[i] = build_image(12, 4094);
    end
    power_on_reset();
    apply_set(set[0], "R1 set 0");
    for (int i = 0; i < 2; i++) send_frame(set[i], image[i], index[i]);
    commit_for_next(set[1], frame_ordinal[index[0]], "R1 set 1");
    wait_frames_done(2, 200_000.0, "R1");
    for (int i = 0; i < 2; i++) begin
      check_model_nomination(index[i]);
    end
    check_all_frames();
    $display("R1 case magnification %0.3f rotation %0.1f: checked against the exact inverse", magnification, rotation);
  endtask

  // --------------------------------------------------------------------------
  // Test: source stalls and long AXI backpressure
  // --------------------------------------------------------------------------

  task automatic test_stalls();
    gdc_set_t    set[3];
    gdc_image_t  image[3];
    int          index[3];
    logic [31:0] event_bits;
    for (int i = 0; i < 3; i++) begin
      set[i]   = build_set(512, 24, 0.7, -1.3 + 1.1 * i, 3.2 + 0.3 * i, 8.6, 4095 - 7 * i, 1);
      image[i] = build_image(24, 4095);
    end
    power_on_reset();
    write_register(REG_CTRL, 32'h3);
    apply_set(set[0], "stalls set 0");
    u_isp.stall_percent     = 25;
    u_memory.ready_percent  = 60;
    u_memory.b_delay_max    = 12;
    u_memory.stall_period   = 5000;
    u_memory.stall_length   = 2600;
    u_memory.slverr_every   = 13;
    u_isp.watch_ready       = 1;
    for (int i = 0; i < 3; i++) send_frame(set[i], image[i], index[i]);
    for (int i = 1; i < 3; i++) commit_for_next(set[i], frame_ordinal[index[i - 1]], $sformatf("stalls set %0d", i));
    wait_frames_done(3, 300_000.0, "stalls");
    $display("note: s_axis_tready low on %0d offered cycles, %0d SLVERR responses, at most %0d bursts outstanding",
             u_isp.ready_drops, u_memory.slverr_sent, u_memory.most_pending);
    if (u_isp.ready_drops == 0) fail("long AXI backpressure never stalled the input");
    read_register(REG_EVENT, event_bits);
    if (event_bits[EVENT_AXI_ERROR] !== (u_memory.slverr_sent != 0)) fail($sformatf("EVENT %h after %0d SLVERR responses", event_bits, u_memory.slverr_sent));
    if (!irq) fail("irq low with AXI_ERROR and IRQ_ERROR_EN");
    check_irq("stalls");
    clear_events(32'h3F);
    repeat (4) @(posedge clk_fabric);
    check_irq("stalls after clear");
    if (irq) fail("irq high after EVENT cleared");
    check_all_frames();
  endtask

  // --------------------------------------------------------------------------
  // Test: rst_n alone in mid-traffic (R2, R3)
  // --------------------------------------------------------------------------

  task automatic test_reset_core();
    gdc_set_t   wide, cut, narrow, narrower;
    int         index, cut_index, narrow_index;
    power_on_reset();
    write_register(REG_CTRL, 32'h1);
    for (int round = 0; round < 4; round++) begin
      int parity;
      parity = (seed + round) % 2;
      pll_write_series(parity ? 3 : 2, $sformatf("round %0d PLL writes", round));

      // A frame that completes
      wide = build_set(256, 16, 0.7, 1.0, 0.6, 2.2, 4095, 1);
      apply_set(wide, "reset round wide");
      if (parity) apply_set(wide, "reset round wide again");
      send_frame(wide, build_image(16, 4094), index);
      wait_frames_done(frames_done + 1, 100_000.0, "frame before reset");

      // The frame that the reset cuts, then two that each cover fewer pixels than the one before
      cut = build_set(256, 16, 0.7, 1.0, 0.6, 2.2, 4095, 1);
      narrow   = narrow_set(cut, 0.5, -1.0, 0.6, 4.2, 0);
      narrower = narrow_set(cut, 0.35, 0.5, 0.2, 1.2, 4095);
      narrower.in_h = 12'd10;
      apply_set(cut, "reset round cut frame");
      wait_input_ready();
      send_frame(cut, build_image(16, 4094), cut_index);
      send_frame(narrow, build_image(16, 4094), narrow_index);
      send_frame(narrower, build_image(10, 4094), index);
      commit_for_next(narrow, frame_ordinal[cut_index], "reset round narrow");
      if (!parity) begin
        program_set(narrow);
        commit();
        wait_commit_acknowledged("reset round narrow again");
      end
      core_reset_mid_frame(3 + int'(next_random() % 8), $sformatf("rst_n round %0d", round));
      commit_for_next(narrower, frame_ordinal[narrow_index], "reset round narrower");
      wait_frames_done(frames_done + 2, 100_000.0, "frames after rst_n");
    end

    // The address channel held off while the data channel finishes one burst and half the next. The drain has
    // then read the first half row of a third burst, which rst_n drops, so that half row is discarded unsent.
    cut      = build_set(256, 16, 0.7, 1.0, 0.6, 2.2, 4095, 1);
    narrow   = narrow_set(cut, 0.5, -1.0, 0.6, 4.2, 0);
    narrower = narrow_set(cut, 0.35, 0.5, 0.2, 1.2, 4095);
    narrower.in_h = 12'd10;
    apply_set(cut, "data ahead cut frame");
    wait_input_ready();
    u_memory.address_hold = 1;
    send_frame(cut, build_image(16, 4094), cut_index);
    send_frame(narrow, build_image(16, 4094), narrow_index);
    send_frame(narrower, build_image(10, 4094), index);
    fork
      core_reset_data_ahead(6, "rst_n with data ahead");
      commit_for_next(narrow, frame_ordinal[cut_index], "data ahead narrow");
    join
    commit_for_next(narrower, frame_ordinal[narrow_index], "data ahead narrower");
    wait_frames_done(frames_done + 2, 100_000.0, "frames after data ahead");
    check_all_frames();
  endtask

  // --------------------------------------------------------------------------
  // Test: fabric_rst_n alone in mid-traffic (R2, R3)
  // --------------------------------------------------------------------------

  task automatic test_reset_fabric();
    gdc_set_t   wide, cut, narrow, narrower;
    int         index, narrow_index;
    power_on_reset();
    for (int round = 0; round < 2; round++) begin
      int parity;
      parity = (seed + round) % 2;
      pll_write_series(parity ? 1 : 2, $sformatf("round %0d PLL writes", round));
      write_register(REG_CTRL, 32'h1);

      // A frame that completes
      wide = build_set(512, 16, 0.7, -1.5, 0.6, 14.2, 4095, 1);
      apply_set(wide, "fabric round wide");
      send_frame(wide, build_image(16, 4094), index);
      wait_frames_done(frames_done + 1, 100_000.0, "frame before fabric reset");

      // The frame that the reset cuts
      cut = build_set(512, 24, 0.7, -1.5, 0.6, 14.2, 4095, 1);
      apply_set(cut, "fabric round cut frame");
      if (parity) apply_set(cut, "fabric round cut frame again");
      wait_input_ready();
      send_frame(cut, build_image(24, 4094), index);
      fabric_reset_mid_frame(4 + int'(next_random() % 10), $sformatf("fabric_rst_n round %0d", round));

      // Software sets the block up again; the source finishes the cut frame and waits for the commit
      narrow   = narrow_set(cut, 0.5, 1.0, 1.6, 2.2, 0);
      narrower = narrow_set(cut, 0.4, -0.5, 0.2, 3.2, 4095);
      narrower.in_h = 12'd12;
      write_register(REG_CTRL, 32'h1);
      apply_set(narrow, "after fabric reset");
      wait_source_idle();
      send_frame(narrow, build_image(16, 4094), narrow_index);
      send_frame(narrower, build_image(12, 4094), index);
      commit_for_next(narrower, frame_ordinal[narrow_index], "fabric round narrower");
      wait_frames_done(frames_done + 2, 100_000.0, "frames after fabric_rst_n");
    end
    check_all_frames();
  endtask

  // Same grid as a wider frame, a smaller image, its own destination
  function automatic gdc_set_t narrow_set(input gdc_set_t wide, input real magnification, input real rotation,
                                          input real offset_u, input real offset_v, input int fill);
      gdc_set_t set;
    set = wide;
    derive_transform(set, magnification, rotation, offset_u, offset_v);
    set.fill = 12'(fill);
    place(set);
    return set;
  endfunction

  // --------------------------------------------------------------------------
  // Test: register map, refused commits, settings crossings (R4)
  // --------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;
    bit          error;
    int          error_cycles;
    logic [11:0] unused[$] = '{12'h014, 12'h018, 12'h01C, 12'h028, 12'h048, 12'h068, 12'h084, 12'h100, 12'hFFC};

    // Reset values and status
    check_reset_values("reset values");
    read_status(data);
    if (data[4:0] !== 5'b11000) fail($sformatf("STATUS %h after reset, expected ready, locked, idle", data));
    if (irq !== 1'b0) fail("irq high after reset");

    // Read-back with reserved bits and sign extension
    for (int i = 0; i < SET_REGISTERS; i++) begin
      logic [11:0] address;
      address = set_register_address(i);
      for (int n = 0; n < 3; n++) begin
        data = next_random();
        if (n == 1) data = data | 32'h8008_0000;
        write_register(address, data);
        expect_register(address, register_readback(address, data), "read-back");
      end
    end
    data = next_random();
    write_register(REG_CTRL, data);
    expect_register(REG_CTRL, register_readback(REG_CTRL, data), "CTRL read-back");
    write_register(REG_CTRL, 32'h0);

    // Unused addresses and read-only registers
    foreach (unused[i]) begin
      write_register(unused[i], 32'hFFFF_FFFF);
      expect_register(unused[i], 32'd0, "unused address");
    end
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after write");
    write_register(REG_FRAME_COUNT, 32'hFFFF);
    expect_register(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT after write");

    // Other transfer sizes: two-cycle ERROR, nothing changes
    write_register(REG_CTRL, 32'h2);
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      bus_transfer(1'b1, REG_CTRL, 32'h1, 3'(size), data, error, error_cycles);
      if (!error || error_cycles != 2) fail($sformatf("write of size %0d: %0d ERROR cycles", size, error_cycles));
      bus_transfer(1'b0, REG_ID, 32'h0, 3'(size), data, error, error_cycles);
      if (!error || error_cycles != 2) fail($sformatf("read of size %0d: %0d ERROR cycles", size, error_cycles));
    end
    expect_register(REG_CTRL, 32'h2, "CTRL after ERROR writes");
    write_register(REG_CTRL, 32'h0);
  endtask

  task automatic test_refused_commits();
    gdc_set_t    good, bad;
    gdc_set_t    refused[$];
    gdc_set_t    accepted[$];
    logic [31:0] event_bits;
    int          index;
    good = build_set(256, 8, 0.7, 2.0, 0.3, 6.4, 2047, 1);

    // Refused: one check broken at a time, just past its limit
    bad = good; bad.a = 18'sd0;                                   refused.push_back(bad);
    bad = good; bad.a = -good.a;                                  refused.push_back(bad);
    bad = good; bad.e = 18'sd0;                                   refused.push_back(bad);
    bad = good; bad.e = -18'sd5;                                  refused.push_back(bad);
    bad = good; bad.a = 18'(EXTENT_LIMIT + 1 - 1601); bad.b = 18'sd1601;  refused.push_back(bad);
    bad = good; bad.e = 18'(EXTENT_LIMIT + 1 - 1601); bad.d = -18'sd1601; refused.push_back(bad);
    bad = good; bad.b = -18'(SKEW_LIMIT + 1); bad.a = 18'sd30000; refused.push_back(bad);
    bad = good; bad.d = 18'(SKEW_LIMIT + 1);  bad.e = 18'sd30000; refused.push_back(bad);
    bad = good; bad.in_w = 12'd254;                               refused.push_back(bad);
    bad = good; bad.in_w = 12'd252;                               refused.push_back(bad);
    bad = good; bad.in_w = 12'd2052;                              refused.push_back(bad);
    bad = good; bad.in_h = 12'd1;                                 refused.push_back(bad);
    bad = good; bad.in_h = 12'd2049;                              refused.push_back(bad);
    bad = good; bad.out_tcols = 6'd0;                             refused.push_back(bad);
    bad = good; bad.out_tcols = 6'd41; bad.dst_stride = 16'(64 * 41); refused.push_back(bad);
    bad = good; bad.out_bands = 10'd0;                            refused.push_back(bad);
    bad = good; bad.out_bands = 10'd513;                          refused.push_back(bad);
    bad = good; bad.dst_stride = 16'(64 * int'(good.out_tcols) - 64); refused.push_back(bad);

    // Accepted: each limit met exactly
    bad = good; bad.a = 18'(EXTENT_LIMIT - SKEW_LIMIT); bad.b = -18'(SKEW_LIMIT); accepted.push_back(bad);
    bad = good; bad.e = 18'(EXTENT_LIMIT - SKEW_LIMIT); bad.d = 18'(SKEW_LIMIT);  accepted.push_back(bad);
    bad = good; bad.in_w = 12'd256; bad.in_h = 12'd2;              accepted.push_back(bad);
    bad = good; bad.in_w = 12'd2048; bad.in_h = 12'd2048;          accepted.push_back(bad);
    bad = good; bad.out_tcols = 6'd1; bad.out_bands = 10'd1; bad.dst_stride = 16'd64; accepted.push_back(bad);
    bad = good; bad.out_tcols = 6'd40; bad.out_bands = 10'd512; bad.dst_stride = 16'(64 * 40); accepted.push_back(bad);

    foreach (refused[i]) begin
      if (commit_accepted(refused[i])) fail($sformatf("bench: refused case %0d passes the model", i));
    end
    foreach (accepted[i]) begin
      if (!commit_accepted(accepted[i])) fail($sformatf("bench: accepted case %0d fails the model", i));
    end

    clear_events(32'h3F);
    write_register(REG_CTRL, 32'h2);
    foreach (accepted[i]) begin
      program_set(accepted[i]);
      commit();
      wait_commit_acknowledged("boundary commit");
      read_register(REG_EVENT, event_bits);
      if (event_bits[EVENT_COEF_ERROR]) fail($sformatf("boundary set %0d refused", i));
    end
    apply_set(good, "good set");

    // Refused sets leave the committed copy alone, and the set registers keep what was written
    foreach (refused[i]) begin
      program_set(refused[i]);
      commit();
      wait_commit_acknowledged("refused commit");
      read_register(REG_EVENT, event_bits);
      if (!event_bits[EVENT_COEF_ERROR]) fail($sformatf("refused set %0d accepted", i));
      if (irq !== 1'b1) fail("irq low with COEF_ERROR and IRQ_ERROR_EN");
      expect_register(REG_IN_SIZE, set_register_value(refused[i], REG_IN_SIZE), "set register after refusal");
      expect_register(REG_FWD_A, register_readback(REG_FWD_A, set_register_value(refused[i], REG_FWD_A)),
                      "FWD_A after refusal");
      clear_events(32'h1 << EVENT_COEF_ERROR);
      check_irq("after COEF_ERROR cleared");
    end
    write_register(REG_CTRL, 32'h0);
    wait_input_ready();
    send_frame(good, build_image(8, 4095), index);
    wait_frames_done(frames_done + 1, 100_000.0, "frame after refused commits");
  endtask

  task automatic test_crossings();
    gdc_set_t    first, second, third;
    logic [11:0] address[$];
    logic [31:0] data[$];
    int          index;
    int          waits;
    int          history_start;

    // PLL_CFG written twice 1 or 2 fabric cycles apart, at drifting reference phases
    for (int pair = 0; pair < 6; pair++) begin
      logic [31:0] old_value, first_value, second_value;
      logic [31:0] allowed[$];
      old_value     = pll_value;
      first_value   = pll_config(50 + pair % 3, 4);
      second_value  = (pair == 5) ? PLL_CFG_RESET : pll_config(54 + pair % 2, 6);
      history_start = pll_observe_pkg::history.size();
      repeat (random_range(0, 7)) @(posedge clk_fabric);
      address = '{REG_PLL_CFG, REG_PLL_CFG};
      data    = '{first_value, second_value};
      waits   = u_ahb.wait_cycles;
      write_pipelined(address, data, 1 + pair % 2);
      if (u_ahb.wait_cycles == waits) fail($sformatf("PLL pair %0d: second write did not wait for the acknowledge", pair));
      pll_writes += 2;
      pll_value = second_value;
      wait_pll_settled(second_value, $sformatf("PLL pair %0d", pair));
      allowed = '{old_value, first_value, second_value};
      check_pll_pins(history_start, allowed, $sformatf("PLL pair %0d", pair));
    end
    test_pll_bypass();

    // Two commits one cycle apart, same set
    first = build_set(256, 8, 0.7, 1.2, 0.3, 5.3, 77, 1);
    program_set(first);
    address = '{REG_COMMIT, REG_COMMIT};
    data    = '{32'h1, 32'h1};
    write_pipelined(address, data, 1);
    commits += 2;
    wait_commit_acknowledged("commits one cycle apart");
    wait_input_ready();
    send_frame(first, build_image(8, 4095), index);
    wait_frames_done(frames_done + 1, 100_000.0, "commits one cycle apart");

    // Two commits two cycles apart with a destination write between: the second takes the new destination
    second = build_set(256, 8, 0.6, -1.7, 2.3, 9.3, 1234, 1);
    program_set(second);
    second.dst_base = next_destination;
    place(second);
    address = '{REG_COMMIT, REG_DST_BASE, REG_COMMIT};
    data    = '{32'h1, second.dst_base, 32'h1};
    waits   = u_ahb.wait_cycles;
    write_pipelined(address, data, 1);
    commits += 2;
    if (u_ahb.wait_cycles == waits) $display("note: second commit did not wait");
    wait_commit_acknowledged("commits two cycles apart");
    send_frame(second, build_image(8, 4095), index);
    wait_frames_done(frames_done + 1, 100_000.0, "commits two cycles apart");

    // A set register written behind a commit does not change the committed copy
    third = build_set(256, 8, 0.55, 0.4, 1.1, 3.3, 999, 1);
    program_set(third);
    address = '{REG_COMMIT, REG_DST_BASE, REG_FILL};
    data    = '{32'h1, 32'h7000_0000, 32'h0};
    write_pipelined(address, data, 1);
    commits++;
    wait_commit_acknowledged("write behind commit");
    send_frame(third, build_image(8, 4095), index);
    wait_frames_done(frames_done + 1, 100_000.0, "write behind commit");
  endtask

  // Commit during a frame applies to the next; a commit in the first row waits for the row to end
  task automatic test_frame_commits();
    gdc_set_t    set[3];
    gdc_image_t  image[3];
    logic [31:0] status;
    int          index[3];
    set[0] = build_set(1024, 10, 0.7, 1.0, 0.4, 12.2, 100, 1);
    set[1] = build_set(1024, 10, 0.6, -1.5, 2.4, 16.6, 3000, 1);
    set[2] = build_set(1024, 12, 0.45, 0.3, 0.9, 1.7, 4095, 0);
    for (int i = 0; i < 3; i++) image[i] = build_image(int'(set[i].in_h), 4095);
    apply_set(set[0], "frame commit set 0");
    write_register(REG_CTRL, 32'h1);
    clear_events(32'h3F);
    wait_input_ready();
    for (int i = 0; i < 3; i++) send_frame(set[i], image[i], index[i]);
    commit_for_next(set[1], frame_ordinal[index[0]], "mid-frame commit");

    // Registers first, then COMMIT right after the next tuser beat: held until that row ends
    program_set(set[2]);
    wait_source_row(frame_ordinal[index[1]], 0);
    commit();
    read_status(status);
    if (!status[STATUS_BUSY]) fail("BUSY low during a frame");
    if (!status[STATUS_COMMIT_PENDING]) fail("commit in the first row acknowledged before the row ended");
    wait_commit_acknowledged("first-row commit");
    if (u_isp.frames_started != frame_ordinal[index[1]]) fail("first-row commit acknowledged after the next frame began");

    wait_frames_done(frames_done + 3, 100_000.0, "frame commits");
    if (irq !== 1'b1) fail("irq low with FRAME_DONE and IRQ_DONE_EN");
    clear_events(32'h1);
    repeat (4) @(posedge clk_fabric);
    if (irq !== 1'b0) fail("irq high after FRAME_DONE cleared");
    read_status(status);
    if (status[STATUS_BUSY]) fail("BUSY high after the last frame was done");
    write_register(REG_CTRL, 32'h0);
  endtask

  // Most empty bands between bands with pixels in one tile column of a frame
  function automatic int most_skips(input int index);
    gdc_set_t set;
    int       most;
    set  = frame_set[index];
    most = 0;
    for (int t = 0; t < int'(set.out_tcols); t++) begin
      int skips, last_written;
      skips        = 0;
      last_written = -1;
      for (int r = 0; r < int'(set.out_bands); r++) begin
        bit written;
        written = 0;
        for (int v = TILE_HEIGHT * r; v < TILE_HEIGHT * (r + 1) && !written; v++) begin
          for (int u = TILE_WIDTH * t; u < TILE_WIDTH * (t + 1) && !written; u++) begin
            if (pixel_inside(set, frame_image[index], u, v)) begin
              int x, y0;
              x  = int'(inverse_x(set, u, v) >>> 16);
              y0 = int'(inverse_y(set, u, v) >>> 16);
              written = (x + 1) / LANES < row_beats(index, y0 + 1);
            end
          end
        end
        if (written) begin
          if (last_written >= 0 && r > last_written + 1) skips++;
          last_written = r;
        end
      end
      if (skips > most) most = skips;
    end
    return most;
  endfunction

  task automatic test_stream_errors();
    gdc_set_t    cut, next, late, first, holes, outside, prior, early, dropped, late_cut, after;
    logic [31:0] event_bits;
    int          cut_index, index, next_index;
    cut  = build_set(256, 12, 0.7, 0.5, 0.4, 1.2, 4095, 1);
    next = build_set(256, 6, 0.7, -0.5, 0.4, 3.2, 4095, 1);
    late = build_set(256, 8, 0.6, 0.8, 1.4, 1.2, 4095, 1);
    apply_set(cut, "cut frame");
    clear_events(32'h3F);
    wait_input_ready();

    // Cut after 7 of 12 rows by the next tuser; the next frame sends 3 rows past its IN_H
    send_frame(cut, build_image(7, 4094), cut_index);
    send_frame(next, build_image(9, 4094), index);
    commit_for_next(next, frame_ordinal[cut_index], "frame after the cut");
    wait_frames_done(frames_done + 2, 100_000.0, "cut frame");
    read_register(REG_EVENT, event_bits);
    if (!event_bits[EVENT_STREAM_ERROR]) fail("STREAM_ERROR not set by a tuser inside a frame");
    clear_events(32'h3F);

    // Cut after two beats of its first row, right behind the frame before, so ahead of its settings switch.
    // The set committed for it goes to the next frame, and the cut frame's own grid gets no burst.
    prior = build_set(256, 8, 0.7, 0.5, 0.4, 1.2, 4095, 1);
    early = build_set(256, 8, 0.7, -0.5, 0.9, 2.2, 1000, 1);
    dropped = early;
    place(dropped);
    apply_set(prior, "frame before the early cut");
    send_frame(prior, build_image(8, 4094), index);
    send_frame(dropped, build_image(1, 4094), cut_index);
    u_isp.cut_first_row(frame_ordinal[cut_index], 2);
    if (cut_frame_dropped(1, 1)) drop_frame(cut_index);
    send_frame(early, build_image(8, 4094), next_index);
    commit_for_next(early, frame_ordinal[index], "early cut");
    wait_frames_done(frames_done + 2, 100_000.0, "early cut");
    repeat (400) @(posedge clk_fabric);
    poll_frame_count();
    read_register(REG_EVENT, event_bits);
    if (!event_bits[EVENT_STREAM_ERROR]) fail("STREAM_ERROR not set by a cut in the first row");
    clear_events(32'h3F);

    // Cut after 200 of 256 beats of the first row of a frame that starts idle, so after its switch: written as
    // fill and counted. The next frame's set is committed in that row, once the switch has acknowledged it.
    late_cut = build_set(1024, 8, 0.6, 0.8, 1.4, 1.2, 2000, 1);
    after    = build_set(256, 6, 0.7, -0.5, 0.4, 3.2, 4095, 1);
    apply_set(late_cut, "late cut");
    program_set(after);
    send_frame(late_cut, build_image(1, 4094), cut_index);
    u_isp.cut_first_row(frame_ordinal[cut_index], 200);
    if (cut_frame_dropped(1, 0)) drop_frame(cut_index);
    send_frame(after, build_image(6, 4094), next_index);
    wait_source_row(frame_ordinal[cut_index], 0);
    commit();
    wait_commit_acknowledged("late cut");
    if (u_isp.frames_started != frame_ordinal[cut_index]) fail("late cut: commit acknowledged after the next frame began");
    wait_frames_done(frames_done + 2, 100_000.0, "late cut");
    read_register(REG_EVENT, event_bits);
    if (!event_bits[EVENT_STREAM_ERROR]) fail("STREAM_ERROR not set by a cut in the first row after the switch");
    clear_events(32'h3F);

    // Two extra beats on row 3
    apply_set(late, "late tlast");
    send_frame(late, build_image(8, 4094), index);
    set_row_length(index, 3, 3, 256 / LANES + 2);
    wait_frames_done(frames_done + 1, 100_000.0, "late tlast");
    read_register(REG_EVENT, event_bits);
    if (!event_bits[EVENT_STREAM_ERROR]) fail("STREAM_ERROR not set by a late tlast");
    if (event_bits[EVENT_BANK_CONFLICT] || event_bits[EVENT_SLOT_MISS]) fail($sformatf("EVENT %h", event_bits));
    clear_events(32'h3F);

    // Image left of the grid: every tile is fill and the frame's first message is its end
    outside = build_set(256, 8, 0.7, 0.5, -300.0, 1.2, 1234, 1);
    apply_set(outside, "image outside the grid");
    send_frame(outside, build_image(8, 4094), index);
    wait_frames_done(frames_done + 1, 100_000.0, "image outside the grid");
    read_register(REG_EVENT, event_bits);
    if (event_bits[EVENT_STREAM_ERROR]) fail("STREAM_ERROR set by a frame without stream errors");
    clear_events(32'h3F);

    // tlast on the first beat, so row 0 is one beat long; rows 0 and 1 map above the grid. The frame before had
    // no stream error, since an error on a tuser beat right after a frame with one leaves the core's level high.
    first = build_set(256, 12, 0.7, -1.0, 0.4, -3.5, 4095, 1);
    apply_set(first, "tlast on the tuser beat");
    send_frame(first, build_image(12, 4094), index);
    set_row_length(index, 0, 0, 1);
    wait_frames_done(frames_done + 1, 100_000.0, "tlast on the tuser beat");
    read_register(REG_EVENT, event_bits);
    if (!event_bits[EVENT_STREAM_ERROR]) fail("STREAM_ERROR not set by tlast on the tuser beat");
    clear_events(32'h3F);

    // Rows 8 to 17 and 24 to 33 end after two beats, so their windows past x = 6 are missing. Two bands of some
    // tile columns get no pixel between bands that do, and the drain must fill each ahead of the next image tile.
    holes = build_set(256, 40, 0.7, 0.8, 0.4, 1.2, 4095, 1);
    apply_set(holes, "rows ending early");
    send_frame(holes, build_image(40, 4094), index);
    set_row_length(index, 8, 17, 2);
    set_row_length(index, 24, 33, 2);
    if (most_skips(index) < 2) fail("bench: no tile column skips two bands");
    wait_frames_done(frames_done + 1, 100_000.0, "rows ending early");
    read_register(REG_EVENT, event_bits);
    if (!event_bits[EVENT_STREAM_ERROR]) fail("STREAM_ERROR not set by rows ending early");
    if (event_bits[EVENT_BANK_CONFLICT] || event_bits[EVENT_SLOT_MISS]) fail($sformatf("EVENT %h", event_bits));
    clear_events(32'h3F);
    check_irq("stream errors");
  endtask

  // --------------------------------------------------------------------------
  // Test: frame cut in its first row after its switch (F1)
  // --------------------------------------------------------------------------

  // Ordinal of the frame behind the cut, for the bench that watches its switch
  int cut_watch_frame = 0;

  // The first frame leaves tile columns with two done slots, so the cut frame's pass of row -1 waits on the drain
  // while the next frame streams its first row. The cut frame maps from u = -40, so its row 1 bound starts negative.
  // The next frame's set is committed once the cut frame has started and is taken at the cut frame's switch. At
  // -2 degrees and v = 5.0 the next frame's row 1 writes bands 0 and 1 of tile column 1, so its pass of row -1
  // needs both slots there, and a row 1 beat let in on the cut frame's settled columns finds no slot.
  task automatic test_cut_after_switch();
    gdc_set_t    full, cut, next;
    logic [31:0] event_bits;
    int          full_index, cut_index, next_index;
    full = build_set(1024, 8, 0.70, 2.0, 0.4, 1.4, 4095, 0);
    cut  = build_set(1024, 2, 0.70, 2.0, -40.0, 1.4, 1500, 0);
    next = build_set(256, 8, 0.70, -2.0, 3.3, 5.0, 4095, 1);
    apply_set(full, "frame before the cut");
    clear_events(32'h3F);
    wait_input_ready();

    send_frame(full, build_image(8, 4094), full_index);
    send_frame(cut, build_image(1, 4094), cut_index);
    u_isp.cut_first_row(frame_ordinal[cut_index], 160);
    if (cut_frame_dropped(1, 0)) drop_frame(cut_index);
    send_frame(next, build_image(8, 4094), next_index);
    cut_watch_frame = frame_ordinal[next_index];
    commit_for_next(cut, frame_ordinal[full_index], "cut frame set");
    program_set(next);
    wait_source_row(frame_ordinal[cut_index], 0);
    commit();
    wait_commit_acknowledged("set behind the cut");
    if (u_isp.frames_started != frame_ordinal[cut_index]) fail("cut after switch: commit acknowledged after the next frame began");

    wait_frames_done(frames_done + 3, 100_000.0, "cut after switch");
    read_register(REG_EVENT, event_bits);
    if (!event_bits[EVENT_STREAM_ERROR]) fail("cut after switch: STREAM_ERROR not set");
    if (event_bits[EVENT_SLOT_MISS]) fail("cut after switch: a lane write found no slot (SLOT_MISS)");
    if (event_bits[EVENT_BANK_CONFLICT]) fail("cut after switch: BANK_CONFLICT set");
    clear_events(32'h3F);
  endtask

  // Bypass, a relock in bypass, and rst_n alone while the PLL is unlocked
  task automatic test_pll_bypass();
    logic [31:0] restore, bypass_same, bypass_relock;
    logic [31:0] allowed[$];
    int          history_start;
    realtime     release_time, lock_time, ready_time;
    restore       = pll_value;
    bypass_same   = restore | 32'h0001_0000;
    bypass_relock = pll_config((restore[6:0] == 7'd50) ? 51 : 50, 5) | 32'h0001_0000;
    history_start = pll_observe_pkg::history.size();
    write_register(REG_PLL_CFG, bypass_same);
    pll_writes++;
    pll_value = bypass_same;
    wait_pll_settled(bypass_same, "PLL bypass");
    allowed = '{restore, bypass_same};
    check_pll_pins(history_start, allowed, "PLL bypass");

    history_start = pll_observe_pkg::history.size();
    write_register(REG_PLL_CFG, bypass_relock);
    pll_writes++;
    pll_value = bypass_relock;
    wait_pll_settled(bypass_relock, "PLL relock in bypass");
    allowed = '{bypass_same, bypass_relock};
    check_pll_pins(history_start, allowed, "PLL relock in bypass");

    // The pins return to their defaults and then to PLL_CFG, each a divider change, so the PLL stays unlocked
    // until pll_lock_ns after the second while the core clock runs from clk_ref again
    @(posedge isp_clk);
    #(0.2);
    rst_n = 1'b0;
    #(50.0);
    rst_n        = 1'b1;
    release_time = $realtime;
    @(negedge isp_clk);
    while (s_axis_tready !== 1'b1 && $realtime - release_time < 50_000.0) @(negedge isp_clk);
    ready_time = $realtime;
    lock_time  = 0.0;
    for (int i = history_start + 1; i < pll_observe_pkg::history.size(); i++) begin
      if (pll_observe_pkg::history[i][10:0] !== pll_observe_pkg::history[i - 1][10:0]) begin
        lock_time = pll_observe_pkg::history_time[i] - ref_period + real'(pll_lock_ns);
      end
    end
    $display("note %0t ns: rst_n in bypass, PLL locked after %0.1f ns, s_axis_tready rose after %0.1f ns", $realtime,
             lock_time - release_time, ready_time - release_time);
    if (lock_time <= release_time) fail("rst_n in bypass: no divider change after the release");
    if (ready_time < lock_time + 640.0 * ref_period) begin
      fail($sformatf("rst_n in bypass: s_axis_tready rose %0.1f ns after the PLL locked, before the 640-cycle clear",
                     ready_time - lock_time));
    end
    wait_status(STATUS_CORE_READY, 1'b1, 20_000.0, "rst_n in bypass");
    wait_pll_settled(pll_value, "rst_n in bypass");

    history_start = pll_observe_pkg::history.size();
    write_register(REG_PLL_CFG, restore);
    pll_writes++;
    pll_value = restore;
    wait_pll_settled(restore, "PLL bypass off");
    allowed = '{bypass_relock, restore};
    check_pll_pins(history_start, allowed, "PLL bypass off");
  endtask

  // Capture in scan mode, with scan_en low
  task automatic test_scan_capture();
    gdc_set_t    set;
    int          index, edges;
    realtime     start, measured;
    set = build_set(256, 8, 0.7, -1.2, 0.6, 3.4, 4095, 1);
    rst_n             = 1'b0;
    fabric_rst_n      = 1'b0;
    fabric_reset_time = $realtime;
    #(40.0);
    scan_mode = 1'b1;
    #(40.0);
    @(posedge clk_fabric);
    #(0.1);
    fabric_rst_n = 1'b1;
    count_offset = frames_done;
    pll_value    = PLL_CFG_RESET;

    // Core clock from clk_ref whatever the PLL does
    @(posedge isp_clk);
    start = $realtime;
    repeat (8) @(posedge isp_clk);
    measured = $realtime - start;
    if (measured - 8.0 * ref_period > 0.002 || 8.0 * ref_period - measured > 0.002) begin
      fail($sformatf("scan_mode: 8 core periods take %0.3f ns", measured));
    end
    if (pll_observe_pkg::pins_now[11] !== 1'b1) fail("scan_mode: PLL bypass pin low");

    // Released just after a core edge, the core leaves reset at the next edge, clears for 640 cycles and
    // registers its ready, with no synchronizer stages in between
    @(posedge isp_clk);
    #(0.2);
    rst_n = 1'b1;
    edges = 0;
    while (edges < 100_000) begin
      @(posedge isp_clk);
      edges++;
      @(negedge isp_clk);
      if (s_axis_tready === 1'b1) break;
    end
    $display("note %0t ns: scan_mode, s_axis_tready rose at core edge %0d after the release", $realtime, edges);
    if (edges > 642) fail($sformatf("scan_mode: s_axis_tready rose at core edge %0d after the release, not by 642", edges));

    check_reset_values("scan_mode");
    apply_set(set, "scan_mode frame");
    wait_input_ready();
    send_frame(set, build_image(8, 4094), index);
    wait_frames_done(frames_done + 1, 100_000.0, "scan_mode frame");
    check_all_frames();
  endtask

  task automatic test_settings();
    power_on_reset();
    test_registers();
    test_refused_commits();
    test_crossings();
    test_frame_commits();
    test_stream_errors();
    test_cut_after_switch();
    check_all_frames();
    test_scan_capture();
  endtask

  // --------------------------------------------------------------------------
  // Test: rotated frames back to back
  // --------------------------------------------------------------------------

  task automatic test_rotated();
    gdc_set_t   set[3];
    gdc_image_t image[3];
    int         index[3];
    for (int i = 0; i < 3; i++) begin
      set[i]   = build_set(2048, 80, 0.625, 2.0, 0.3 * i, 1.4 + 0.2 * i, 4095, 0);
      image[i] = build_image(80, 4094);
    end
    power_on_reset();
    apply_set(set[0], "rotated set 0");
    wait_input_ready();
    u_isp.watch_ready = 1;
    for (int i = 0; i < 3; i++) send_frame(set[i], image[i], index[i]);
    for (int i = 1; i < 3; i++) commit_for_next(set[i], frame_ordinal[index[i - 1]], $sformatf("rotated set %0d", i));
    wait_source_idle();
    if (u_isp.ready_drops != 0) begin
      fail($sformatf("s_axis_tready dropped on %0d cycles in %0d runs, first at %0.3f ns in frame %0d row %0d",
                     u_isp.ready_drops, u_isp.drop_runs, u_isp.first_drop, u_isp.first_drop_frame, u_isp.first_drop_row));
    end
    wait_frames_done(3, 200_000.0, "rotated");
    check_all_frames();

    // The frames of changing width follow. Three frames of 40 tile columns
    // leave the store column offset at 0, as a reset does.
    test_store_columns(0, 0);
  endtask

  // --------------------------------------------------------------------------
  // Test: store columns of back-to-back frames of changing width
  // --------------------------------------------------------------------------

  // Each frame keeps tile column t in store column (t + offset) mod 40, and the next frame's offset is this one's
  // plus its OUT_TCOLS. These widths give consecutive frames no store column in common, some, or every column of the
  // narrower frame, while the frame before still holds the slots of its last bands, and several frames pass from
  // store column 39 to 0.
  task automatic test_store_columns(input bit fresh, input int first_offset);
    int          columns[9]  = '{15, 15, 40, 12, 26, 30, 40, 20, 21};
    real         rotation[3] = '{0.0, 2.0, -2.0};
    gdc_set_t    set[9];
    gdc_image_t  image[9];
    int          index[9];
    int          shares[3]   = '{0, 0, 0};
    logic [31:0] event_bits;
    bit          missed;
    int          done_before;
    int          offset;
    bit          used_before[MAX_TCOLS];
    for (int i = 0; i < 9; i++) begin
      int  width;
      real span_v;
      width    = 4 * $rtoi((32.0 * columns[i] - 16.0) / (0.70 * 4.0)) + 4;
      span_v   = 0.70 * $sin(rotation[i % 3] * 3.14159265358979 / 180.0) * real'(width - 1);
      set[i]   = build_set(width, 6, 0.70, rotation[i % 3], 0.3, ((span_v < 0.0) ? -span_v : 0.0) + 1.4,
                           4095 - 300 * i, 0);
      image[i] = build_image(6, 4094);
      if (int'(set[i].out_tcols) != columns[i]) begin
        fail($sformatf("bench: store column frame %0d has %0d tile columns, not %0d", i, set[i].out_tcols, columns[i]));
      end
    end

    // Store columns of each frame, from its offset mod 40, and those it shares
    // with the frame before
    offset = first_offset;
    for (int i = 0; i < 9; i++) begin
      int shared;
      bit used[MAX_TCOLS];
      for (int k = 0; k < columns[i]; k++) used[(offset + k) % MAX_TCOLS] = 1;
      $display("note: frame %0d, %0d tile columns of %0d pixels from store column %0d", i, columns[i], set[i].in_w,
               offset);
      if (i > 0) begin
        shared = 0;
        for (int c = 0; c < MAX_TCOLS; c++) if (used[c] && used_before[c]) shared++;
        if (shared == 0)                                         shares[0]++;
        else if (shared < columns[i] && shared < columns[i - 1]) shares[1]++;
        else                                                     shares[2]++;
        $display("note: frame %0d shares %0d store columns with frame %0d", i, shared, i - 1);
      end
      used_before = used;
      offset      = (offset + columns[i]) % MAX_TCOLS;
    end
    if (shares[0] == 0 || shares[1] == 0 || shares[2] == 0) fail("bench: store column frames lack a kind of share");

    if (fresh) power_on_reset();
    apply_set(set[0], "store columns set 0");
    wait_input_ready();
    done_before = frames_done;

    // Nine frames back to back, no blanking
    for (int i = 0; i < 9; i++) send_frame(set[i], image[i], index[i]);
    missed = 0;
    for (int i = 1; i < 9; i++) begin
      commit_for_next(set[i], frame_ordinal[index[i - 1]], $sformatf("store columns set %0d", i));
      read_register(REG_EVENT, event_bits);
      if (event_bits[EVENT_SLOT_MISS] && !missed) begin
        fail($sformatf("store columns: SLOT_MISS already set at the commit in frame %0d", i - 1));
        missed = 1;
      end
    end
    wait_frames_done(done_before + 9, 200_000.0, "store columns");

    // Sticky events over the whole run
    read_register(REG_EVENT, event_bits);
    if (event_bits[EVENT_SLOT_MISS]) fail("store columns: a lane write found no slot (SLOT_MISS)");
    if (event_bits[EVENT_BANK_CONFLICT]) fail("store columns: BANK_CONFLICT set");
    if (event_bits[EVENT_STREAM_ERROR]) fail("store columns: STREAM_ERROR set");
    check_all_frames();
  endtask

  // --------------------------------------------------------------------------
  // Test: sustained frames at a limit of the transform range
  // --------------------------------------------------------------------------

  // Three or more frames, of 2,048-pixel rows unless +in_w is given, back to back under the fabric conditions
  // given on the command line. With +expect_stall=1 the run passes only if the input stalls, which marks the edge
  // of those conditions. +sequence=wide_after_narrow gives every odd frame +narrow_w pixels, so that a wider
  // frame follows each of them, and +sequence=short_between_narrow makes every frame +narrow_w pixels wide and
  // every odd frame 2 rows high. +size_change_gap puts that many idle core cycles ahead of every frame whose width
  // or row count differs from the frame before. +size_change_wait=1 holds each such frame until FRAME_COUNT shows
  // every frame before it, and any gap follows the wait.
  task automatic test_sustained(input real magnification, input real rotation, input int default_rows);
    gdc_set_t   set[$];
    gdc_image_t image[$];
    int         index[$];
    bit         resized[$];
    bit         held[$];
    int         frames, rows, width, narrow_width, gap, pushed;
    bit         expect_stall, size_change_wait;
    longint     wait_cycles;
    real        throughput;
    string      order;
    frames           = 3;
    rows             = default_rows;
    width            = 2048;
    expect_stall     = 0;
    order            = "";
    gap              = 0;
    size_change_wait = 0;
    void'($value$plusargs("sequence=%s", order));
    if (order == "wide_after_narrow") begin
      frames       = 5;
      narrow_width = 1280;
    end else if (order == "short_between_narrow") begin
      frames       = 5;
      narrow_width = 892;
    end else if (order != "") begin
      fail($sformatf("unknown sustained sequence %s", order));
    end
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("in_w=%d", width));
    void'($value$plusargs("narrow_w=%d", narrow_width));
    void'($value$plusargs("expect_stall=%d", expect_stall));
    void'($value$plusargs("magnification=%f", magnification));
    void'($value$plusargs("rotation=%f", rotation));
    void'($value$plusargs("size_change_gap=%d", gap));
    void'($value$plusargs("size_change_wait=%d", size_change_wait));
    if (frames < 3) frames = 3;
    if (gap < 0) gap = 0;

    // Offsets keep the whole image below the grid's top edge
    for (int i = 0; i < frames; i++) begin
      int  frame_width, frame_rows;
      real span_v;
      frame_width = width;
      frame_rows  = rows;
      if (order == "wide_after_narrow" && i % 2 == 1) frame_width = narrow_width;
      if (order == "short_between_narrow") begin
        frame_width = narrow_width;
        if (i % 2 == 1) frame_rows = 2;
      end
      span_v = magnification * $sin(rotation * 3.14159265358979 / 180.0) * real'(frame_width - 1);
      set.push_back(build_set(frame_width, frame_rows, magnification, rotation, 0.3 * (i % 3),
                              ((span_v < 0.0) ? -span_v : 0.0) + 1.4 + 0.2 * (i % 3), 4095, 0));
      image.push_back(build_image(frame_rows, 4094));
      index.push_back(0);
      if (order != "") begin
        $display("note: frame %0d of %0dx%0d, %0dx%0d tile grid", i, frame_width, frame_rows, set[i].out_tcols,
                 set[i].out_bands);
      end
    end
    $display("note: %0d frames of %0dx%0d at magnification %0.4f and %0.1f degrees, %0dx%0d tile grid",
             frames, width, rows, magnification, rotation, set[0].out_tcols, set[0].out_bands);
    $display("note: fabric response latency %0d, awready %0d of %0d, wready %0d of %0d, bursts in flight %0d (0: no limit)",
             u_memory.b_latency, u_memory.aw_high, u_memory.aw_period, u_memory.w_high, u_memory.w_period,
             u_memory.in_flight_most);
    if (gap != 0) $display("note: %0d idle cycles ahead of every frame whose size differs from the frame before", gap);
    if (size_change_wait) $display("note: every frame whose size differs from the frame before waits for FRAME_COUNT");

    // Frames of changing size
    for (int i = 0; i < frames; i++) begin
      resized.push_back(i > 0 && (set[i].in_w != set[i - 1].in_w || set[i].in_h != set[i - 1].in_h));
      held.push_back(size_change_wait && resized[i]);
    end

    power_on_reset();
    apply_set(set[0], "sustained set 0");
    wait_input_ready();
    u_isp.watch_ready = 1;
    pushed = 0;
    while (pushed < frames && (pushed == 0 || !held[pushed])) begin
      send_frame(set[pushed], image[pushed], index[pushed], resized[pushed] ? gap : 0);
      pushed++;
    end
    for (int i = 1; i < frames; i++) begin
      if (order == "short_between_narrow") begin
        program_set(set[i]);
        commit_written_for_next(frame_ordinal[index[i - 1]], $sformatf("sustained set %0d", i));
      end else begin
        commit_for_next(set[i], frame_ordinal[index[i - 1]], $sformatf("sustained set %0d", i));
      end

      // A held frame is pushed once FRAME_COUNT shows every frame before it, with the frames of its size behind it
      if (!held[i]) continue;
      wait_frames_done(i, 400_000.0 * i, $sformatf("sustained frame %0d held", i));
      while (pushed < frames && (pushed == i || !held[pushed])) begin
        send_frame(set[pushed], image[pushed], index[pushed], resized[pushed] ? gap : 0);
        pushed++;
      end
    end
    wait_source_idle();

    // Idle edges from the last beat of the frame before to the first beat of a held frame
    wait_cycles = 0;
    for (int i = 1; i < frames; i++) begin
      longint idle_edges;
      if (!held[i]) continue;
      idle_edges = u_isp.first_offer_edge[frame_ordinal[index[i]]]
                 - u_isp.last_beat_edge[frame_ordinal[index[i - 1]]];
      $display("note: frame %0d held for %0d core cycles after the last beat of frame %0d", i, idle_edges, i - 1);
      if (idle_edges > wait_cycles) wait_cycles = idle_edges;
    end
    throughput = real'(u_isp.beats_accepted) * LANES * 1000.0 / u_isp.valid_time;
    if (u_isp.ready_drops != 0) begin
      $display("note: s_axis_tready dropped on %0d cycles in %0d runs, first at %0.3f ns in frame %0d row %0d",
               u_isp.ready_drops, u_isp.drop_runs, u_isp.first_drop, u_isp.first_drop_frame, u_isp.first_drop_row);
    end
    if (expect_stall && u_isp.ready_drops == 0) fail("input never stalled beyond the stated fabric conditions");
    if (!expect_stall && u_isp.ready_drops != 0) fail("input stalled within the stated fabric conditions");

    wait_frames_done(frames, 400_000.0 * frames, "sustained");
    $display("note: at most %0d bursts outstanding", u_memory.most_pending);
    $display("FIGURE throughput_mpix_s %0d", $rtoi(throughput + 0.5));
    $display("FIGURE ready_drops %0d", u_isp.ready_drops);
    $display("FIGURE size_change_gap %0d", gap);
    $display("FIGURE size_change_wait_cycles %0d", wait_cycles);
    check_all_frames();
  endtask

  // --------------------------------------------------------------------------
  // Test: tall frames, where an error in the row bases grows past the guard band
  // --------------------------------------------------------------------------

  // Inside pixels of one band of one tile column, all in the given bank
  function automatic bit single_bank_band(input gdc_set_t set, input gdc_image_t image, input int bank);
    for (int t = 0; t < int'(set.out_tcols); t++) begin
      for (int r = 0; r < int'(set.out_bands); r++) begin
        int inside_pixels, other_banks;
        inside_pixels = 0;
        other_banks   = 0;
        for (int v = TILE_HEIGHT * r; v < TILE_HEIGHT * (r + 1); v++) begin
          for (int u = TILE_WIDTH * t; u < TILE_WIDTH * (t + 1); u++) begin
            if (pixel_inside(set, image, u, v)) begin
              inside_pixels++;
              if (u % 4 != bank) other_banks++;
            end
          end
        end
        if (inside_pixels != 0 && other_banks == 0) begin
          $display("note: band %0d of tile column %0d holds %0d inside pixels, all in bank %0d", r, t, inside_pixels, bank);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  task automatic test_tall();
    gdc_set_t   set[5];
    gdc_image_t image[5];
    int         index[5];

    // The top corner of the image alone in its band, in bank 1, written in the last beat of input row 1
    set[0] = build_set(256, 8, 0.7, -2.0, 3.1, 17.2046, 4095, 1);
    set[1] = build_set(256, 8, 0.4, -2.0, 3.9, 14.5277, 4095, 1);
    for (int i = 0; i < 2; i++) begin
      image[i] = build_image(8, 4094);
      if (!single_bank_band(set[i], image[i], 1)) fail($sformatf("bench: corner frame %0d has no band in bank 1 only", i));
    end

    set[2] = build_set(256, 1024, 0.7, 0.0, 0.41, 2.3, 4095, 1);
    set[3] = build_set(256, 1024, 0.625, 0.0, 0.73, 1.6, 4095, 1);
    set[4] = build_set(256, 1024, 0.7, 2.0, 0.37, 1.9, 4095, 1);
    for (int i = 2; i < 5; i++) image[i] = build_image(1024, 4094);
    power_on_reset();
    apply_set(set[0], "corner set");
    wait_input_ready();
    for (int i = 0; i < 5; i++) send_frame(set[i], image[i], index[i]);
    for (int i = 1; i < 5; i++) commit_for_next(set[i], frame_ordinal[index[i - 1]], $sformatf("tall set %0d", i));
    wait_frames_done(5, 400_000.0, "tall");
    check_model_nomination(index[4]);
    check_all_frames();
  endtask

  // --------------------------------------------------------------------------
  // Test: one frame, then silence (R6)
  // --------------------------------------------------------------------------

  realtime idle_window_start = 0.0;
  realtime idle_window_end   = 0.0;

  task automatic test_idle();
    gdc_set_t    set;
    gdc_image_t  image;
    int          index, bursts;
    realtime     done_time, idle_start, idle_end;
    logic [31:0] status;
    int unsigned macro_edges [sram_observe_pkg::MACROS];
    bit          enables_seen [sram_observe_pkg::MACROS];
    set   = build_set(2048, 16, 0.5, 1.5, 0.2, 1.3, 4095, 3);
    image = build_image(16, 4094);
    power_on_reset();
    write_register(REG_CTRL, 32'h1);
    apply_set(set, "idle frame");
    wait_input_ready();
    send_frame(set, image, index);
    wait_source_idle();

    // Frame done by interrupt
    done_time = $realtime;
    while (irq !== 1'b1) begin
      @(posedge clk_fabric);
      if ($realtime - done_time > 200_000.0) begin
        fail("no frame-done interrupt");
        break;
      end
    end
    done_time = $realtime;
    poll_frame_count();
    if (frames_done != 1) fail("FRAME_COUNT does not show the frame");
    if (rows_complete(index) != tile_rows(set)) begin
      fail($sformatf("frame done with %0d of %0d tile rows", rows_complete(index), tile_rows(set)));
    end
    $display("note: %0d tiles of the output frame counted at frame done", rows_complete(index) / TILE_HEIGHT);
    clear_events(32'h1);
    read_status(status);
    if (status[STATUS_BUSY]) fail("BUSY high after frame done");

    // Silence, with every register file's clocks still and its enable pins low
    idle_start = done_time + 500.0;
    idle_end   = idle_start + 2500.0;
    bursts     = u_memory.bursts;
    idle_window_start = idle_start;
    idle_window_end   = idle_end;
    #(idle_start - $realtime);
    macro_edges = sram_observe_pkg::clock_edges;
    while ($realtime < idle_end) begin
      foreach (sram_observe_pkg::enable_high[m]) enables_seen[m] |= sram_observe_pkg::enable_high[m];
      #(10.0);
    end
    if (u_memory.bursts != bursts || u_memory.last_activity > idle_start) fail("AXI traffic in the idle window");
    foreach (macro_edges[m]) begin
      if (sram_observe_pkg::clock_edges[m] != macro_edges[m]) begin
        fail($sformatf("register file %0d clocked %0d times in the idle window", m,
                       sram_observe_pkg::clock_edges[m] - macro_edges[m]));
      end
      if (enables_seen[m]) fail($sformatf("register file %0d has an enable pin high in the idle window", m));
    end
    if (u_isp.beats_accepted != int'(set.in_w) / LANES * 16) fail("beat count");
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
    check_all_frames();
  endtask

  // --------------------------------------------------------------------------
  // Test: register, drain and receiver gates around idle windows
  // --------------------------------------------------------------------------

  // Windows that clock_gate_tb counts gated edges in
  realtime write_window_start  = 0.0;
  realtime write_window_end    = 0.0;
  realtime commit_window_start = 0.0;
  realtime commit_window_end   = 0.0;
  realtime wake_window_start   = 0.0;
  realtime wake_window_end     = 0.0;
  realtime reset_window_start  = 0.0;
  realtime reset_window_end    = 0.0;
  realtime rearm_window_start  = 0.0;
  realtime rearm_window_end    = 0.0;

  task automatic expect_set_registers(input gdc_set_t set, input logic [11:0] written, input string what);
    for (int i = 0; i < SET_REGISTERS; i++) begin
      logic [11:0] address;
      address = set_register_address(i);
      if (address != written) expect_register(address, register_readback(address, set_register_value(set, address)), what);
    end
  endtask

  task automatic test_gates();
    gdc_set_t    first_set, quiet_set, reset_set_next;
    int          index, fill_ticket, control_ticket;
    logic [31:0] size_value, fill_value, event_bits;
    test_idle();
    first_set = frame_set[0];

    // Two writes in the middle of a quiet window
    quiet_set  = build_set(256, 8, 0.6, 1.0, 0.5, 3.3, 4095, 1);
    size_value = set_register_value(quiet_set, REG_IN_SIZE);
    write_window_start = $realtime + 1.0;
    write_window_end   = write_window_start + 2000.0;
    #(write_window_start + 1000.0 - $realtime);
    write_register(REG_IN_SIZE, size_value);
    write_register(REG_CTRL, 32'h3);
    #(write_window_end - $realtime);

    // Every gated register kept its value
    expect_register(REG_IN_SIZE, register_readback(REG_IN_SIZE, size_value), "IN_SIZE written in the quiet window");
    expect_register(REG_CTRL, 32'h3, "CTRL written in the quiet window");
    expect_register(REG_FRAME_COUNT, 32'd1, "FRAME_COUNT after the quiet window");
    expect_register(REG_PLL_CFG, PLL_CFG_RESET, "PLL_CFG after the quiet window");
    expect_set_registers(first_set, REG_IN_SIZE, "set registers after the quiet window");

    // Commit after idle, then more silence before the frame
    for (int i = 0; i < SET_REGISTERS; i++) begin
      if (set_register_address(i) != REG_IN_SIZE) begin
        write_register(set_register_address(i), set_register_value(quiet_set, set_register_address(i)));
      end
    end
    commit_window_start = $realtime;
    commit();
    wait_commit_acknowledged("commit after the quiet window");
    read_register(REG_EVENT, event_bits);
    if (event_bits[EVENT_COEF_ERROR]) fail("commit after the quiet window refused");
    #(1000.0);
    commit_window_end = $realtime;

    // Frame start after idle
    wake_window_start = $realtime;
    wait_input_ready();
    send_frame(quiet_set, build_image(8, 4094), index);
    wait_frames_done(2, 100_000.0, "frame after the quiet window");
    repeat (16) @(posedge clk_fabric);
    wake_window_end = $realtime;
    expect_register(REG_FRAME_COUNT, 32'd2, "FRAME_COUNT after the frame that followed the quiet window");
    check_all_frames();

    // fabric_rst_n alone while idle
    #(500.0);
    @(posedge clk_fabric);
    #(0.2);
    reset_window_start = $realtime;
    fabric_reset_time  = $realtime;
    fabric_rst_n       = 1'b0;
    #(40.0);
    @(posedge clk_fabric);
    #(0.2);

    // FILL in the first cycle after the release, CTRL right behind it
    fill_value     = 32'h0000_0ABC;
    fill_ticket    = u_ahb.submit(1'b1, REG_FILL, fill_value, 3'd2, 1);
    control_ticket = u_ahb.submit(1'b1, REG_CTRL, 32'h2, 3'd2, 0);
    @(posedge clk_fabric);
    #(0.1);
    fabric_rst_n       = 1'b1;
    reset_window_end   = $realtime;
    rearm_window_start = $realtime;
    u_ahb.wait_done(control_ticket);
    if (u_ahb.responded_error[fill_ticket] || u_ahb.responded_error[control_ticket]) begin
      fail("write in the first cycle after the fabric reset answered ERROR");
    end
    count_offset = frames_done;
    pll_value    = PLL_CFG_RESET;
    wait_pll_settled(pll_value, "idle fabric reset");
    wait_status(STATUS_CORE_READY, 1'b1, 20_000.0, "idle fabric reset");
    rearm_window_end = $realtime;

    // Written values kept, every other gated register at its reset value
    expect_register(REG_FILL, register_readback(REG_FILL, fill_value), "FILL written in the first cycle after the fabric reset");
    expect_register(REG_CTRL, 32'h2, "CTRL written in the second cycle after the fabric reset");
    expect_register(REG_FRAME_COUNT, 32'd0, "FRAME_COUNT after the fabric reset");
    expect_register(REG_EVENT, 32'd0, "EVENT after the fabric reset");
    expect_register(REG_PLL_CFG, PLL_CFG_RESET, "PLL_CFG after the fabric reset");
    for (int i = 0; i < SET_REGISTERS; i++) begin
      if (set_register_address(i) != REG_FILL) begin
        expect_register(set_register_address(i), register_reset(set_register_address(i)), "set register after the fabric reset");
      end
    end

    // A frame after the reset
    reset_set_next = build_set(256, 8, 0.7, -1.0, 0.8, 2.6, 4095, 1);
    apply_set(reset_set_next, "set after the fabric reset");
    wait_input_ready();
    send_frame(reset_set_next, build_image(8, 4094), index);
    wait_frames_done(frames_done + 1, 100_000.0, "frame after the fabric reset");
    check_all_frames();
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, "", 0);
    #0;
    u_isp.random_state    = 32'h1357_9BDF ^ (seed * 32'h2C1B_3C6D);
    u_memory.random_state = 32'h2468_ACE1 ^ (seed * 32'h297A_2D39);
    $display("test %s, seed %0d, clk_ref period %0.3f ns", test_name, seed, ref_period);
    if (!(test_name inside {"workload", "r1_zero", "r1_plus2", "r1_minus2", "r1_half", "stalls", "reset_core",
                            "reset_fabric", "settings", "rotated", "idle", "tall", "sustained_plus2",
                            "sustained_minus2", "sustained_small", "cut_switch", "gates", "store_columns"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  task automatic end_run();
    $display("FIGURE cycles %0d", (cycles_figure < 0) ? u_isp.cycles : cycles_figure);
    finish_bench();
  endtask

  // One process a test, so that each is built as a function of its own
  initial begin #(0.001); if (test_name == "workload")     begin test_workload();      end_run(); end end
  initial begin #(0.001); if (test_name == "r1_zero")      begin test_r1(0.7, 0.0);    end_run(); end end
  initial begin #(0.001); if (test_name == "r1_plus2")     begin test_r1(0.7, 2.0);    end_run(); end end
  initial begin #(0.001); if (test_name == "r1_minus2")    begin test_r1(0.7, -2.0);   end_run(); end end
  initial begin #(0.001); if (test_name == "r1_half")      begin test_r1(0.5, 1.5);    end_run(); end end
  initial begin #(0.001); if (test_name == "stalls")       begin test_stalls();        end_run(); end end
  initial begin #(0.001); if (test_name == "reset_core")   begin test_reset_core();    end_run(); end end
  initial begin #(0.001); if (test_name == "reset_fabric") begin test_reset_fabric();  end_run(); end end
  initial begin #(0.001); if (test_name == "settings")     begin test_settings();      end_run(); end end
  initial begin #(0.001); if (test_name == "rotated")      begin test_rotated();       end_run(); end end
  initial begin #(0.001); if (test_name == "idle")         begin test_idle();          end_run(); end end
  initial begin #(0.001); if (test_name == "tall")         begin test_tall();          end_run(); end end
  initial begin #(0.001); if (test_name == "store_columns") begin test_store_columns(1, 0); end_run(); end end

  // Gate windows of clock_gate_tb, outside the sign-off list
  initial begin #(0.001); if (test_name == "gates")        begin test_gates();         end_run(); end end

  // Sustained runs of the make target, outside the sign-off list
  initial begin #(0.001); if (test_name == "sustained_plus2")  begin test_sustained(0.70, 2.0, 80);    end_run(); end end
  initial begin #(0.001); if (test_name == "sustained_minus2") begin test_sustained(0.70, -2.0, 80);   end_run(); end end
  initial begin #(0.001); if (test_name == "sustained_small")  begin test_sustained(0.1251, 0.0, 256); end_run(); end end

  // Frame cut after its switch alone, for the bench that watches the switch
  initial begin #(0.001); if (test_name == "cut_switch") begin power_on_reset(); test_cut_after_switch(); check_all_frames(); end_run(); end end

endmodule
