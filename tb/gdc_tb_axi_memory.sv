// ----------------------------------------------------------------------------
// gdc_tb_axi_memory.sv    AXI4 write slave memory and burst monitor
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gdc_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready
);

  // --------------------------------------------------------------------------
  // Settings from the test
  // --------------------------------------------------------------------------

  int unsigned ready_percent  = 100;
  int unsigned b_latency      = 0;
  int unsigned b_delay_max    = 0;
  int unsigned aw_period      = 0;
  int unsigned aw_high        = 0;
  int unsigned w_period       = 0;
  int unsigned w_high         = 0;
  int unsigned w_offset       = 0;
  int unsigned in_flight_most = 0;
  int unsigned stall_period   = 0;
  int unsigned stall_length   = 0;
  int unsigned slverr_every   = 0;
  bit          address_hold   = 0;
  int unsigned random_state   = 32'h2468_ACE1;

  // --------------------------------------------------------------------------
  // Memory and monitor records
  // --------------------------------------------------------------------------

  // Keyed by address / 16 (beats) and address / 64 (tile rows)
  logic [127:0] beats [int unsigned];
  int           row_writes [int unsigned];
  realtime      row_time [int unsigned];
  realtime      row_start [int unsigned];
  realtime      row_response [int unsigned];
  int unsigned  burst_log[$];

  int      bursts         = 0;
  int      data_beats     = 0;
  int      responses      = 0;
  int      slverr_sent    = 0;
  int      duplicates     = 0;
  int      errors         = 0;
  int      most_pending   = 0;
  realtime last_activity  = 0.0;

  // --------------------------------------------------------------------------
  // Channel state
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] address;
    logic [63:0] start;
  } address_entry_t;

  typedef struct packed {
    logic [31:0] address;
    logic [1:0]  response;
    logic [63:0] due;
  } response_entry_t;

  address_entry_t  address_queue[$];
  logic [127:0]    data_queue[$];
  response_entry_t response_queue[$];
  realtime         data_start[$];

  int      data_beat        = 0;
  int      issued           = 0;
  longint  edge_count       = 0;
  bit      aw_waiting       = 0;
  bit      w_waiting        = 0;
  logic [31:0]  aw_held;
  logic [127:0] w_held;
  logic         wlast_held;
  realtime aw_rise          = 0.0;
  realtime w_rise           = 0.0;
  bit      aw_seen          = 0;
  bit      w_seen           = 0;
  int      edges_out_of_reset = 0;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10) $display("ERROR %0t ns axi: %s", $realtime, text);
  endfunction

  function automatic bit in_long_stall();
    return stall_period != 0 && (edge_count % stall_period) < stall_length;
  endfunction

  function automatic logic pick_ready();
    if (in_long_stall()) return 1'b0;
    return (next_random() % 100) < ready_percent;
  endfunction

  // Fixed pattern: high on the first `high` edges of every `period`
  function automatic bit pattern_high(input int unsigned period, input int unsigned high, input int unsigned offset);
    return period == 0 || ((edge_count + offset) % period) < high;
  endfunction

  // Fabric conditions from the command line; the defaults leave the test's own settings
  initial begin
    void'($value$plusargs("axi_b_latency=%d", b_latency));
    void'($value$plusargs("axi_aw_period=%d", aw_period));
    void'($value$plusargs("axi_aw_high=%d", aw_high));
    void'($value$plusargs("axi_w_period=%d", w_period));
    void'($value$plusargs("axi_w_high=%d", w_high));
    void'($value$plusargs("axi_w_offset=%d", w_offset));
    void'($value$plusargs("axi_outstanding=%d", in_flight_most));
  end

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // The interconnect shares the fabric reset: partial bursts and responses are dropped.
  always @(negedge rst_n) begin
    address_queue.delete();
    data_queue.delete();
    data_start.delete();
    response_queue.delete();
    data_beat          = 0;
    aw_waiting         = 0;
    w_waiting          = 0;
    aw_seen            = 0;
    w_seen             = 0;
    edges_out_of_reset = 0;
    issued             = responses;
    awready            = 1'b0;
    wready             = 1'b0;
    bvalid             = 1'b0;
    bresp              = 2'b00;
  end

  // --------------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------------

  // Master outputs are sampled at the falling edge, and the slave drives 0.1 ns after the rising edge.
  localparam realtime DRIVE_DELAY = 0.1;

  logic         reset_sampled;
  logic         awvalid_sampled;
  logic [31:0]  awaddr_sampled;
  logic [7:0]   awlen_sampled;
  logic [2:0]   awsize_sampled;
  logic [1:0]   awburst_sampled;
  logic         wvalid_sampled;
  logic [127:0] wdata_sampled;
  logic [15:0]  wstrb_sampled;
  logic         wlast_sampled;
  logic         bready_sampled;

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    bvalid  = 1'b0;
    bresp   = 2'b00;
    forever begin
      @(negedge clk);
      reset_sampled   = rst_n;
      awvalid_sampled = awvalid;
      awaddr_sampled  = awaddr;
      awlen_sampled   = awlen;
      awsize_sampled  = awsize;
      awburst_sampled = awburst;
      wvalid_sampled  = wvalid;
      wdata_sampled   = wdata;
      wstrb_sampled   = wstrb;
      wlast_sampled   = wlast;
      bready_sampled  = bready;
      @(posedge clk);
      edge_count++;

      if (reset_sampled !== 1'b1) begin
        if (awvalid_sampled !== 1'b0 || wvalid_sampled !== 1'b0 || bready_sampled !== 1'b0) begin
          fail("AXI valid or bready not low during fabric reset");
        end
      end else begin

        // Held values until the handshake
        if (aw_waiting && (awvalid_sampled !== 1'b1 || awaddr_sampled !== aw_held)) begin
          fail("awvalid or awaddr changed before awready");
        end
        if (w_waiting && (wvalid_sampled !== 1'b1 || wdata_sampled !== w_held || wlast_sampled !== wlast_held)) begin
          fail("wvalid, wdata or wlast changed before wready");
        end
        if ($isunknown(awvalid_sampled) || $isunknown(wvalid_sampled) || $isunknown(bready_sampled)) begin
          fail("AXI control output unknown");
        end

        // Start of each burst on either channel
        if (awvalid_sampled === 1'b1 && !aw_seen) begin
          aw_seen = 1;
          aw_rise = $realtime;
        end
        if (wvalid_sampled === 1'b1 && data_beat == 0 && !w_seen) begin
          w_seen = 1;
          w_rise = $realtime;
        end

        // Address channel
        if (awvalid_sampled === 1'b1 && awready) begin
          address_entry_t entry;
          if (awlen_sampled !== 8'd3)        fail($sformatf("awlen %0d, not 3", awlen_sampled));
          if (awsize_sampled !== 3'd4)       fail($sformatf("awsize %0d, not 4", awsize_sampled));
          if (awburst_sampled !== 2'd1)      fail($sformatf("awburst %0d, not INCR", awburst_sampled));
          if (awaddr_sampled[5:0] !== 6'd0)  fail($sformatf("awaddr %h not 64-byte aligned", awaddr_sampled));
          entry.address = awaddr_sampled;
          entry.start   = $realtobits(aw_rise);
          address_queue.push_back(entry);
          issued++;
          aw_seen       = 0;
          last_activity = $realtime;
        end

        // Data channel
        if (wvalid_sampled === 1'b1 && wready) begin
          if (wstrb_sampled !== 16'hFFFF) fail($sformatf("wstrb %h, not all ones", wstrb_sampled));
          if (wlast_sampled !== (data_beat == 3)) fail($sformatf("wlast %b on beat %0d", wlast_sampled, data_beat));
          if (data_beat == 0) begin
            data_start.push_back(w_rise);
            w_seen = 0;
          end
          data_queue.push_back(wdata_sampled);
          data_beats++;
          data_beat     = (data_beat + 1) % 4;
          last_activity = $realtime;
        end

        // Response channel
        if (bvalid && bready_sampled === 1'b1 && response_queue.size() != 0) begin
          response_entry_t done;
          done = response_queue.pop_front();
          row_response[done.address >> 6] = $realtime;
          responses++;
          last_activity = $realtime;
        end

        // Whole bursts into memory
        while (address_queue.size() != 0 && data_queue.size() >= 4) begin
          address_entry_t  entry;
          response_entry_t response;
          realtime         start;
          int unsigned     row;
          entry = address_queue.pop_front();
          start = $bitstoreal(entry.start);
          if (data_start.size() != 0) begin
            if (data_start[0] < start) start = data_start[0];
            void'(data_start.pop_front());
          end
          row = entry.address >> 6;
          for (int j = 0; j < 4; j++) begin
            beats[(entry.address >> 4) + j] = data_queue.pop_front();
          end
          if (row_writes.exists(row)) begin
            row_writes[row]++;
            duplicates++;
            fail($sformatf("tile row address %h written again", entry.address));
          end else begin
            row_writes[row] = 1;
          end
          row_time[row]  = $realtime;
          row_start[row] = start;
          burst_log.push_back(entry.address);
          bursts++;
          response.address  = entry.address;
          response.response = (slverr_every != 0 && bursts % slverr_every == 0) ? 2'b10 : 2'b00;
          response.due      = edge_count + b_latency + ((b_delay_max == 0) ? 0 : next_random() % (b_delay_max + 1));
          if (response.response != 2'b00) slverr_sent++;
          response_queue.push_back(response);
        end

        // Bursts in flight
        if (issued - responses > most_pending) most_pending = issued - responses;
        if (issued - responses > 8) fail($sformatf("%0d bursts outstanding", issued - responses));

        // bready high once the fabric side is out of reset
        if (edges_out_of_reset > 8 && bready_sampled !== 1'b1) fail("bready low out of reset");
        edges_out_of_reset++;

        // Values that must hold to the next edge
        aw_waiting = (awvalid_sampled === 1'b1) && !awready;
        w_waiting  = (wvalid_sampled === 1'b1) && !wready;
        aw_held    = awaddr_sampled;
        w_held     = wdata_sampled;
        wlast_held = wlast_sampled;
      end

      // Outputs for the next edge
      #(DRIVE_DELAY);
      if (rst_n) begin
        awready = pick_ready();
        wready  = pick_ready();
        if (address_hold) awready = 1'b0;
        if (!pattern_high(aw_period, aw_high, 0)) awready = 1'b0;
        if (!pattern_high(w_period, w_high, w_offset)) wready = 1'b0;

        // Addresses held off while the interconnect has its own limit of bursts in flight
        if (in_flight_most != 0 && issued - responses >= int'(in_flight_most)) awready = 1'b0;
        if (!bvalid || bready_sampled === 1'b1) begin
          if (response_queue.size() != 0 && longint'(response_queue[0].due) <= edge_count) begin
            bvalid = 1'b1;
            bresp  = response_queue[0].response;
          end else begin
            bvalid = 1'b0;
            bresp  = 2'b00;
          end
        end
      end
    end
  end

endmodule
