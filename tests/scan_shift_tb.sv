// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int      CHAINS  = 16;
  localparam realtime PERIOD  = 10.0;
  localparam int      CHECKED = 96;

  // --------------------------------------------------------------------------
  // Chains as the stitching report lists them
  // --------------------------------------------------------------------------

  int    length[CHAINS];
  int    falling[CHAINS];
  int    delay[CHAINS];
  int    longest = 0;
  string report  = "";

  initial begin
    int    handle;
    int    index;
    int    flops;
    int    edges;
    string domain;
    string line;
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = 0;
    if (!$value$plusargs("chains=%s", report)) $fatal(1, "no +chains=REPORT given");
    handle = $fopen(report, "r");
    if (handle == 0) $fatal(1, "cannot read %s", report);
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d %s %d flops, %d falling-edge", index, domain, flops, edges) == 4) begin
        if (index >= 0 && index < CHAINS) begin
          length[index]  = flops;
          falling[index] = edges;
        end
      end
    end
    $fclose(handle);

    // Falling-edge flops lead each chain, and a bit driven after a rising
    // edge reaches the first of them half a period early.
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay[chain] = length[chain] - ((falling[chain] > 0) ? 1 : 0);
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  logic        clk_ref    = 1'b0;
  logic        clk_fabric = 1'b0;
  logic [15:0] scan_in    = '0;
  wire  [15:0] scan_out;

  // Every shift clock runs at 100 MHz in phase; the core clock is clk_ref
  // through the PLL bypass.
  always #(PERIOD / 2.0) clk_ref    = ~clk_ref;
  always #(PERIOD / 2.0) clk_fabric = ~clk_fabric;

  gdc_top dut (
    .clk_ref       (clk_ref),
    .rst_n         (1'b1),
    .clk_fabric    (clk_fabric),
    .fabric_rst_n  (1'b1),
    .isp_clk_o     (),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  (48'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_bresp   (2'd0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Bit of chain c at shift cycle n, a different sequence on each chain
  function automatic logic pattern(input int chain, input int cycle);
    int unsigned hash;
    hash = (cycle * 32'h9E37_79B1) ^ (chain * 32'h85EB_CA77);
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 13);
    return hash[7];
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // scan_in changes a quarter period after each rising edge, and scan_out is
  // read three quarters after it, clear of both clock edges.
  logic [CHAINS-1:0] sampled[$];

  initial begin
    int passed;
    int mismatches[CHAINS];
    int unknown[CHAINS];
    #1;
    if (longest == 0) $fatal(1, "%s lists no chain", report);

    for (int cycle = 0; cycle < longest + CHECKED + 2; cycle++) begin
      @(posedge clk_ref);
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
      #(PERIOD / 2.0);
      sampled.push_back(scan_out);
    end

    // Bit n leaves the chain delay cycles later, inverted once for each stage
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      for (int cycle = 0; cycle < CHECKED; cycle++) begin
        logic expected;
        logic seen;
        expected = pattern(chain, cycle) ^ length[chain][0];
        seen     = sampled[cycle + delay[chain]][chain];
        if (seen === 1'bx || seen === 1'bz) unknown[chain]++;
        else if (seen !== expected)         mismatches[chain]++;
      end
      if (length[chain] > 0 && mismatches[chain] == 0 && unknown[chain] == 0) begin
        passed++;
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, %0d unknown", chain, length[chain],
                 mismatches[chain], CHECKED, unknown[chain]);
      end
    end

    $display("FIGURE scan_chains_passed %0d of %0d", passed, CHAINS);
    if (passed == CHAINS) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL");
      $error("scan shift failed on %0d chains", CHAINS - passed);
    end
    $finish;
  end

endmodule
