// ----------------------------------------------------------------------------
// ahb_regs.sv    AHB-Lite register slave, commit and PLL settings
// ----------------------------------------------------------------------------

module ahb_regs
  import gdc_pkg::*;
(
  input  logic        clk_fabric,
  input  logic        fabric_rst_n_sync,
  input  logic        fabric_link_rst_n,
  input  logic        scan_en,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // commit hand-off, sending end
  output logic        commit_valid,
  input  logic        commit_ready,
  output settings_t   commit_data,

  // PLL settings hand-off, sending end
  output logic        pll_valid,
  input  logic        pll_ready,
  output logic [11:0] pll_data,

  // fabric status
  input  logic        frame_done,
  input  logic        axi_error,
  input  logic        drain_busy,
  input  logic        fabric_pll_lock,

  // core status, asynchronous levels
  input  logic [2:0]  core_events,
  input  logic        core_busy,
  input  logic        core_ready
);

  // ---------------------------------------------------------------------------
  // Register map (word index)
  // ---------------------------------------------------------------------------

  localparam logic [9:0] INDEX_ID          = 10'h000;
  localparam logic [9:0] INDEX_CTRL        = 10'h001;
  localparam logic [9:0] INDEX_STATUS      = 10'h002;
  localparam logic [9:0] INDEX_EVENT       = 10'h003;
  localparam logic [9:0] INDEX_FRAME_COUNT = 10'h004;
  localparam logic [9:0] INDEX_IN_SIZE     = 10'h008;
  localparam logic [9:0] INDEX_OUT_SIZE    = 10'h009;
  localparam logic [9:0] INDEX_FWD_A       = 10'h00C;
  localparam logic [9:0] INDEX_FWD_B       = 10'h00D;
  localparam logic [9:0] INDEX_FWD_C       = 10'h00E;
  localparam logic [9:0] INDEX_FWD_D       = 10'h00F;
  localparam logic [9:0] INDEX_FWD_E       = 10'h010;
  localparam logic [9:0] INDEX_FWD_F       = 10'h011;
  localparam logic [9:0] INDEX_INV_P       = 10'h014;
  localparam logic [9:0] INDEX_INV_Q       = 10'h015;
  localparam logic [9:0] INDEX_INV_R       = 10'h016;
  localparam logic [9:0] INDEX_INV_S       = 10'h017;
  localparam logic [9:0] INDEX_INV_T       = 10'h018;
  localparam logic [9:0] INDEX_INV_W       = 10'h019;
  localparam logic [9:0] INDEX_DST_BASE    = 10'h01C;
  localparam logic [9:0] INDEX_DST_STRIDE  = 10'h01D;
  localparam logic [9:0] INDEX_FILL        = 10'h01E;
  localparam logic [9:0] INDEX_COMMIT      = 10'h01F;
  localparam logic [9:0] INDEX_PLL_CFG     = 10'h020;

  // Position of each register in the one-hot select
  typedef enum int {
    REG_ID,
    REG_CTRL,
    REG_STATUS,
    REG_EVENT,
    REG_FRAME_COUNT,
    REG_IN_SIZE,
    REG_OUT_SIZE,
    REG_FWD_A,
    REG_FWD_B,
    REG_FWD_C,
    REG_FWD_D,
    REG_FWD_E,
    REG_FWD_F,
    REG_INV_P,
    REG_INV_Q,
    REG_INV_R,
    REG_INV_S,
    REG_INV_T,
    REG_INV_W,
    REG_DST_BASE,
    REG_DST_STRIDE,
    REG_FILL,
    REG_COMMIT,
    REG_PLL_CFG,
    REGISTERS
  } register_t;

  localparam logic [31:0] BLOCK_ID = {16'h4744, 8'h01, 4'h0, 4'(LANES)};

  // 2,048 x 1,536 scaled by 0.625 onto 1,280 x 960, stride 2,560 bytes
  localparam settings_t SETTINGS_RESET = '{
    in_width:   12'd2048,
    in_height:  12'd1536,
    out_tcols:  6'd40,
    out_bands:  10'd240,
    fwd_a:      18'sh0A000,
    fwd_b:      18'sh00000,
    fwd_c:      28'sh0000000,
    fwd_d:      18'sh00000,
    fwd_e:      18'sh0A000,
    fwd_f:      28'sh0000000,
    inv_p:      20'sh1999A,
    inv_q:      20'sh00000,
    inv_r:      32'sh00000000,
    inv_s:      20'sh00000,
    inv_t:      20'sh1999A,
    inv_w:      32'sh00000000,
    dst_base:   26'd0,
    dst_stride: 10'd40,
    fill:       12'd0
  };

  // bypass, refdiv, fbdiv
  localparam logic [11:0] PLL_RESET = {1'b0, 4'd5, 7'd53};

  // bus
  logic        address_valid;
  logic        size_error;
  logic        transfer_q;
  logic        write_q;
  logic [REGISTERS-1:0] address_select;
  logic [REGISTERS-1:0] select_q;
  logic        error_first_q;
  logic        error_second_q;
  logic        held_wait;
  logic        write_fire;
  logic        commit_fire;
  logic        commit_accept;
  logic [31:0] read_data;

  // register clock gates
  logic        set_write;
  logic        control_write;
  logic        set_enable;
  logic        committed_enable;
  logic        control_enable;
  logic        count_enable;
  logic        clk_set;
  logic        clk_committed;
  logic        clk_control;
  logic        clk_count;

  // registers
  logic [1:0]  ctrl_q;
  logic [5:0]  event_q;
  logic [15:0] frame_count_q;
  settings_t   set_q;
  settings_t   committed_q;
  logic [11:0] pll_cfg_q;

  // hand-offs
  logic        link_up_q;
  logic        commit_send_q;
  logic        pll_send_q;
  logic        commit_pending;
  logic        pll_pending;
  logic        commit_busy;
  logic        pll_busy;

  // status and events
  logic [4:0]  core_status_sync;
  logic [2:0]  core_events_sync;
  logic [2:0]  core_events_seen_q;
  logic        core_busy_sync;
  logic        core_ready_sync;
  logic [5:0]  event_set;
  logic [5:0]  event_clear;

  // commit checks
  logic [17:0] b_magnitude;
  logic [17:0] d_magnitude;
  logic [18:0] a_extent;
  logic [18:0] e_extent;
  logic        set_valid;

  // ---------------------------------------------------------------------------
  // Bus transfers
  // ---------------------------------------------------------------------------

  assign address_valid = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_error    = ahb_hsize != 3'b010;

  // A wrong size answers with ERROR in two cycles: hreadyout low, then high
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n_sync) begin
      transfer_q     <= 1'b0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      error_first_q  <= address_valid && size_error;
      error_second_q <= error_first_q;
      if (ahb_hready) begin
        transfer_q <= address_valid && !size_error;
      end
    end
  end

  // The address is decoded in the address phase, so that the read data of
  // the data phase is a shallow AND-OR of the registers.
  always_comb begin
    address_select = '0;
    case (ahb_haddr[11:2])
      INDEX_ID:          address_select[REG_ID]          = 1'b1;
      INDEX_CTRL:        address_select[REG_CTRL]        = 1'b1;
      INDEX_STATUS:      address_select[REG_STATUS]      = 1'b1;
      INDEX_EVENT:       address_select[REG_EVENT]       = 1'b1;
      INDEX_FRAME_COUNT: address_select[REG_FRAME_COUNT] = 1'b1;
      INDEX_IN_SIZE:     address_select[REG_IN_SIZE]     = 1'b1;
      INDEX_OUT_SIZE:    address_select[REG_OUT_SIZE]    = 1'b1;
      INDEX_FWD_A:       address_select[REG_FWD_A]       = 1'b1;
      INDEX_FWD_B:       address_select[REG_FWD_B]       = 1'b1;
      INDEX_FWD_C:       address_select[REG_FWD_C]       = 1'b1;
      INDEX_FWD_D:       address_select[REG_FWD_D]       = 1'b1;
      INDEX_FWD_E:       address_select[REG_FWD_E]       = 1'b1;
      INDEX_FWD_F:       address_select[REG_FWD_F]       = 1'b1;
      INDEX_INV_P:       address_select[REG_INV_P]       = 1'b1;
      INDEX_INV_Q:       address_select[REG_INV_Q]       = 1'b1;
      INDEX_INV_R:       address_select[REG_INV_R]       = 1'b1;
      INDEX_INV_S:       address_select[REG_INV_S]       = 1'b1;
      INDEX_INV_T:       address_select[REG_INV_T]       = 1'b1;
      INDEX_INV_W:       address_select[REG_INV_W]       = 1'b1;
      INDEX_DST_BASE:    address_select[REG_DST_BASE]    = 1'b1;
      INDEX_DST_STRIDE:  address_select[REG_DST_STRIDE]  = 1'b1;
      INDEX_FILL:        address_select[REG_FILL]        = 1'b1;
      INDEX_COMMIT:      address_select[REG_COMMIT]      = 1'b1;
      INDEX_PLL_CFG:     address_select[REG_PLL_CFG]     = 1'b1;
      default:           address_select                  = '0;
    endcase
  end

  always_ff @(posedge clk_fabric) begin
    if (address_valid) begin
      write_q  <= ahb_hwrite;
      select_q <= address_select;
    end
  end

  // Writes to a held register wait until its previous transfer is back
  assign held_wait = (select_q[REG_COMMIT] && commit_busy)
                  || (select_q[REG_PLL_CFG] && pll_busy);

  assign write_fire    = transfer_q && write_q && !held_wait;
  assign commit_fire   = write_fire && select_q[REG_COMMIT];
  assign commit_accept = commit_fire && set_valid;

  // Low from the asynchronous assertion of the fabric reset
  assign ahb_hreadyout = fabric_rst_n_sync && !error_first_q && !(transfer_q && write_q && held_wait);
  assign ahb_hresp     = error_first_q || error_second_q;

  // ---------------------------------------------------------------------------
  // Register clock gates
  // ---------------------------------------------------------------------------

  // The bus registers above stay on the free clock, so a write in the first
  // cycle after reset opens its gate in time. Each gate is on through reset.
  assign set_write     = write_fire && (select_q[REG_FILL:REG_IN_SIZE] != '0);
  assign control_write = write_fire && (select_q[REG_CTRL] || select_q[REG_PLL_CFG]);

  assign set_enable       = !fabric_rst_n_sync || set_write;
  assign committed_enable = !fabric_rst_n_sync || commit_accept;
  assign control_enable   = !fabric_rst_n_sync || control_write;
  assign count_enable     = !fabric_rst_n_sync || frame_done;

  clock_gate u_set_gate (
    .clk         (clk_fabric),
    .enable      (set_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_set)
  );

  clock_gate u_committed_gate (
    .clk         (clk_fabric),
    .enable      (committed_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_committed)
  );

  clock_gate u_control_gate (
    .clk         (clk_fabric),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  clock_gate u_count_gate (
    .clk         (clk_fabric),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  // ---------------------------------------------------------------------------
  // Control, PLL and set registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_control) begin
    if (!fabric_rst_n_sync) begin
      ctrl_q <= '0;
    end else if (write_fire && select_q[REG_CTRL]) begin
      ctrl_q <= ahb_hwdata[1:0];
    end
  end

  always_ff @(posedge clk_control) begin
    if (!fabric_rst_n_sync) begin
      pll_cfg_q <= PLL_RESET;
    end else if (write_fire && select_q[REG_PLL_CFG]) begin
      pll_cfg_q <= {ahb_hwdata[16], ahb_hwdata[11:8], ahb_hwdata[6:0]};
    end
  end

  always_ff @(posedge clk_set) begin
    if (!fabric_rst_n_sync) begin
      set_q <= SETTINGS_RESET;
    end else begin
      if (select_q[REG_IN_SIZE]) begin
        set_q.in_width  <= ahb_hwdata[11:0];
        set_q.in_height <= ahb_hwdata[27:16];
      end
      if (select_q[REG_OUT_SIZE]) begin
        set_q.out_tcols <= ahb_hwdata[5:0];
        set_q.out_bands <= ahb_hwdata[25:16];
      end
      if (select_q[REG_FWD_A])      set_q.fwd_a      <= ahb_hwdata[17:0];
      if (select_q[REG_FWD_B])      set_q.fwd_b      <= ahb_hwdata[17:0];
      if (select_q[REG_FWD_C])      set_q.fwd_c      <= ahb_hwdata[27:0];
      if (select_q[REG_FWD_D])      set_q.fwd_d      <= ahb_hwdata[17:0];
      if (select_q[REG_FWD_E])      set_q.fwd_e      <= ahb_hwdata[17:0];
      if (select_q[REG_FWD_F])      set_q.fwd_f      <= ahb_hwdata[27:0];
      if (select_q[REG_INV_P])      set_q.inv_p      <= ahb_hwdata[19:0];
      if (select_q[REG_INV_Q])      set_q.inv_q      <= ahb_hwdata[19:0];
      if (select_q[REG_INV_R])      set_q.inv_r      <= ahb_hwdata;
      if (select_q[REG_INV_S])      set_q.inv_s      <= ahb_hwdata[19:0];
      if (select_q[REG_INV_T])      set_q.inv_t      <= ahb_hwdata[19:0];
      if (select_q[REG_INV_W])      set_q.inv_w      <= ahb_hwdata;
      if (select_q[REG_DST_BASE])   set_q.dst_base   <= ahb_hwdata[31:6];
      if (select_q[REG_DST_STRIDE]) set_q.dst_stride <= ahb_hwdata[15:6];
      if (select_q[REG_FILL])       set_q.fill       <= ahb_hwdata[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Commit checks
  // ---------------------------------------------------------------------------

  // A and E must be positive, so their magnitudes are their values
  assign b_magnitude = set_q.fwd_b[17] ? 18'(-set_q.fwd_b) : 18'(set_q.fwd_b);
  assign d_magnitude = set_q.fwd_d[17] ? 18'(-set_q.fwd_d) : 18'(set_q.fwd_d);
  assign a_extent    = {1'b0, set_q.fwd_a} + {1'b0, b_magnitude};
  assign e_extent    = {1'b0, set_q.fwd_e} + {1'b0, d_magnitude};

  assign set_valid = !set_q.fwd_a[17] && (set_q.fwd_a != '0)
                  && !set_q.fwd_e[17] && (set_q.fwd_e != '0)
                  && (a_extent <= 19'(EXTENT_LIMIT))
                  && (e_extent <= 19'(EXTENT_LIMIT))
                  && (b_magnitude <= 18'(SKEW_LIMIT))
                  && (d_magnitude <= 18'(SKEW_LIMIT))
                  && (set_q.in_width[1:0] == 2'b00)
                  && (set_q.in_width >= 12'd256)
                  && (set_q.in_width <= 12'd2048)
                  && (set_q.in_height >= 12'd2)
                  && (set_q.in_height <= 12'd2048)
                  && (set_q.out_tcols != '0)
                  && (set_q.out_tcols <= 6'd40)
                  && (set_q.out_bands != '0)
                  && (set_q.out_bands <= 10'd512)
                  && (set_q.dst_stride >= {4'b0000, set_q.out_tcols});

  // ---------------------------------------------------------------------------
  // Committed copy and PLL settings for the hand-offs
  // ---------------------------------------------------------------------------

  // The committed copy is the held data of the commit hand-off. It and the
  // frame count are loaded at every edge that their gates pass.
  always_ff @(posedge clk_committed) begin
    if (!fabric_rst_n_sync) begin
      committed_q <= SETTINGS_RESET;
    end else begin
      committed_q <= set_q;
    end
  end

  // Both copies are sent again after every link reset. A write during the
  // link reset is not held: it replaces the copy that waits to be sent.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_link_rst_n) begin
      link_up_q     <= 1'b0;
      commit_send_q <= 1'b1;
      pll_send_q    <= 1'b1;
    end else begin
      link_up_q <= 1'b1;

      if (commit_accept) begin
        commit_send_q <= 1'b1;
      end else if (commit_valid && commit_ready) begin
        commit_send_q <= 1'b0;
      end

      if (write_fire && select_q[REG_PLL_CFG]) begin
        pll_send_q <= 1'b1;
      end else if (pll_valid && pll_ready) begin
        pll_send_q <= 1'b0;
      end
    end
  end

  assign commit_valid   = commit_send_q && link_up_q;
  assign commit_data    = committed_q;
  assign commit_pending = commit_send_q || !commit_ready;
  assign commit_busy    = link_up_q && commit_pending;

  assign pll_valid      = pll_send_q && link_up_q;
  assign pll_data       = pll_cfg_q;
  assign pll_pending    = pll_send_q || !pll_ready;
  assign pll_busy       = link_up_q && pll_pending;

  // ---------------------------------------------------------------------------
  // Core status
  // ---------------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (5)
  ) u_core_status_sync (
    .clk   (clk_fabric),
    .reset (!fabric_rst_n_sync),
    .d     ({core_ready, core_busy, core_events}),
    .q     (core_status_sync)
  );

  assign core_events_sync = core_status_sync[2:0];
  assign core_busy_sync   = core_status_sync[3];
  assign core_ready_sync  = core_status_sync[4];

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n_sync) begin
      core_events_seen_q <= '0;
    end else begin
      core_events_seen_q <= core_events_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Events and frame count
  // ---------------------------------------------------------------------------

  assign event_set = {core_events_sync & ~core_events_seen_q, commit_fire && !set_valid, axi_error, frame_done};

  assign event_clear = (write_fire && select_q[REG_EVENT]) ? ahb_hwdata[5:0] : 6'b000000;

  // A new event wins over a clear in the same cycle
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n_sync) begin
      event_q <= '0;
    end else begin
      event_q <= (event_q & ~event_clear) | event_set;
    end
  end

  always_ff @(posedge clk_count) begin
    if (!fabric_rst_n_sync) begin
      frame_count_q <= '0;
    end else begin
      frame_count_q <= frame_count_q + 1'b1;
    end
  end

  assign irq = (event_q[0] && ctrl_q[0]) || ((event_q[5:1] != '0) && ctrl_q[1]);

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Unused addresses select nothing and read as zero
  always_comb begin
    read_data = '0;
    read_data = read_data | ({32{select_q[REG_ID]}}          & BLOCK_ID);
    read_data = read_data | ({32{select_q[REG_CTRL]}}        & {30'd0, ctrl_q});
    read_data = read_data | ({32{select_q[REG_STATUS]}}      & {27'd0, core_ready_sync, fabric_pll_lock,
                                                                pll_pending, commit_pending,
                                                                core_busy_sync || drain_busy});
    read_data = read_data | ({32{select_q[REG_EVENT]}}       & {26'd0, event_q});
    read_data = read_data | ({32{select_q[REG_FRAME_COUNT]}} & {16'd0, frame_count_q});
    read_data = read_data | ({32{select_q[REG_IN_SIZE]}}     & {4'd0, set_q.in_height, 4'd0, set_q.in_width});
    read_data = read_data | ({32{select_q[REG_OUT_SIZE]}}    & {6'd0, set_q.out_bands, 10'd0, set_q.out_tcols});
    read_data = read_data | ({32{select_q[REG_FWD_A]}}       & 32'(set_q.fwd_a));
    read_data = read_data | ({32{select_q[REG_FWD_B]}}       & 32'(set_q.fwd_b));
    read_data = read_data | ({32{select_q[REG_FWD_C]}}       & 32'(set_q.fwd_c));
    read_data = read_data | ({32{select_q[REG_FWD_D]}}       & 32'(set_q.fwd_d));
    read_data = read_data | ({32{select_q[REG_FWD_E]}}       & 32'(set_q.fwd_e));
    read_data = read_data | ({32{select_q[REG_FWD_F]}}       & 32'(set_q.fwd_f));
    read_data = read_data | ({32{select_q[REG_INV_P]}}       & 32'(set_q.inv_p));
    read_data = read_data | ({32{select_q[REG_INV_Q]}}       & 32'(set_q.inv_q));
    read_data = read_data | ({32{select_q[REG_INV_R]}}       & set_q.inv_r);
    read_data = read_data | ({32{select_q[REG_INV_S]}}       & 32'(set_q.inv_s));
    read_data = read_data | ({32{select_q[REG_INV_T]}}       & 32'(set_q.inv_t));
    read_data = read_data | ({32{select_q[REG_INV_W]}}       & set_q.inv_w);
    read_data = read_data | ({32{select_q[REG_DST_BASE]}}    & {set_q.dst_base, 6'd0});
    read_data = read_data | ({32{select_q[REG_DST_STRIDE]}}  & {16'd0, set_q.dst_stride, 6'd0});
    read_data = read_data | ({32{select_q[REG_FILL]}}        & {20'd0, set_q.fill});
    read_data = read_data | ({32{select_q[REG_PLL_CFG]}}     & {15'd0, pll_cfg_q[11], 4'd0, pll_cfg_q[10:7], 1'b0,
                                                                pll_cfg_q[6:0]});
  end

  assign ahb_hrdata = read_data;

endmodule
