// ----------------------------------------------------------------------------
// gdc_top.sv    Hallstatt-GDC streaming affine warp engine
// ----------------------------------------------------------------------------

module gdc_top
  import gdc_pkg::*;
(
  // Reference and resets
  input  logic                 clk_ref,
  input  logic                 rst_n,
  input  logic                 clk_fabric,
  input  logic                 fabric_rst_n,

  // ISP stream
  output logic                 isp_clk_o,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,
  input  logic [BEAT_BITS-1:0] s_axis_tdata,
  input  logic                 s_axis_tuser,
  input  logic                 s_axis_tlast,

  // AXI4 write master
  output logic [31:0]          m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic [2:0]           m_axi_awsize,
  output logic [1:0]           m_axi_awburst,
  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,
  output logic [127:0]         m_axi_wdata,
  output logic [15:0]          m_axi_wstrb,
  output logic                 m_axi_wlast,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,
  input  logic [1:0]           m_axi_bresp,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,

  // AHB-Lite slave
  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hresp,
  output logic                 irq,

  // Test
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  localparam int MACRO_BITS = $clog2(BANK_MACROS);
  localparam int U_BITS     = COLUMN_BITS + $clog2(TILE_WIDTH);
  localparam int V_BITS     = BAND_BITS + $clog2(TILE_HEIGHT);
  localparam int ENTRIES    = TILE_COLUMNS * SLOTS;
  localparam int USED_BITS  = FLAG_BASE + WORD_PIXELS;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic             clk_core;
  logic [LANES-1:0] clk_lane;
  logic             clk_lbuf;
  logic             clk_bank;
  logic             clk_table;
  logic             clk_drain;
  logic             core_rst_n;
  logic             fabric_rst_n_sync;
  logic             fabric_link_rst_n;
  logic             ref_rst_n;
  logic             ref_link_rst_n;
  logic             pll_lock;
  logic             fabric_pll_lock;
  logic             pipe_enable;
  logic             bank_enable;
  logic             table_enable;
  logic             drain_enable;

  logic             pll_bypass;
  logic [6:0]       pll_fbdiv;
  logic [3:0]       pll_refdiv;

  pll_core u_pll (
    .ref_clk (clk_ref),
    .bypass  (pll_bypass),
    .fbdiv   (pll_fbdiv),
    .refdiv  (pll_refdiv),
    .clk_out (clk_core),
    .lock    (pll_lock)
  );

  clk_rst u_clk_rst (
    .clk_core          (clk_core),
    .clk_fabric        (clk_fabric),
    .clk_ref           (clk_ref),
    .rst_n             (rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .pll_lock          (pll_lock),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .pipe_enable       (pipe_enable),
    .bank_enable       (bank_enable),
    .table_enable      (table_enable),
    .drain_enable      (drain_enable),
    .clk_lane          (clk_lane),
    .clk_lbuf          (clk_lbuf),
    .clk_bank          (clk_bank),
    .clk_table         (clk_table),
    .clk_drain         (clk_drain),
    .isp_clk_o         (isp_clk_o),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n_sync (fabric_rst_n_sync),
    .fabric_link_rst_n (fabric_link_rst_n),
    .ref_rst_n         (ref_rst_n),
    .ref_link_rst_n    (ref_link_rst_n),
    .fabric_pll_lock   (fabric_pll_lock)
  );

  // --------------------------------------------------------------------------
  // Registers and settings hand-offs
  // --------------------------------------------------------------------------

  logic        commit_valid;
  logic        commit_ready;
  settings_t   commit_data;
  logic        core_commit_valid;
  logic        core_commit_ready;
  settings_t   core_commit_data;
  logic        pll_valid;
  logic        pll_ready;
  logic [11:0] pll_data;
  logic        ref_pll_valid;
  logic [11:0] ref_pll_data;
  logic        frame_done;
  logic        axi_error;
  logic        drain_busy;
  logic [2:0]  core_events;
  logic        core_busy;
  logic        core_ready;

  ahb_regs u_ahb_regs (
    .clk_fabric        (clk_fabric),
    .fabric_rst_n_sync (fabric_rst_n_sync),
    .fabric_link_rst_n (fabric_link_rst_n),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .commit_valid      (commit_valid),
    .commit_ready      (commit_ready),
    .commit_data       (commit_data),
    .pll_valid         (pll_valid),
    .pll_ready         (pll_ready),
    .pll_data          (pll_data),
    .frame_done        (frame_done),
    .axi_error         (axi_error),
    .drain_busy        (drain_busy),
    .fabric_pll_lock   (fabric_pll_lock),
    .core_events       (core_events),
    .core_busy         (core_busy),
    .core_ready        (core_ready)
  );

  cdc_handshake #(
    .WIDTH ($bits(settings_t))
  ) u_commit_handoff (
    .src_clk   (clk_fabric),
    .src_rst_n (fabric_link_rst_n),
    .src_valid (commit_valid),
    .src_ready (commit_ready),
    .src_data  (commit_data),
    .dst_clk   (clk_core),
    .dst_rst_n (core_rst_n),
    .dst_valid (core_commit_valid),
    .dst_ready (core_commit_ready),
    .dst_data  (core_commit_data)
  );

  // pll_ctrl takes every transfer in the cycle it arrives
  cdc_handshake #(
    .WIDTH (12)
  ) u_pll_handoff (
    .src_clk   (clk_fabric),
    .src_rst_n (fabric_link_rst_n),
    .src_valid (pll_valid),
    .src_ready (pll_ready),
    .src_data  (pll_data),
    .dst_clk   (clk_ref),
    .dst_rst_n (ref_link_rst_n),
    .dst_valid (ref_pll_valid),
    .dst_ready (1'b1),
    .dst_data  (ref_pll_data)
  );

  pll_ctrl u_pll_ctrl (
    .clk_ref    (clk_ref),
    .ref_rst_n  (ref_rst_n),
    .scan_mode  (scan_mode),
    .pll_valid  (ref_pll_valid),
    .pll_data   (ref_pll_data),
    .pll_fbdiv  (pll_fbdiv),
    .pll_refdiv (pll_refdiv),
    .pll_bypass (pll_bypass)
  );

  settings_t   active_settings;
  logic        settings_switch;
  logic        settings_loaded;
  logic [9:0]  pending_width_beats;
  logic [11:0] pending_in_height;

  // --------------------------------------------------------------------------
  // Input receiver
  // --------------------------------------------------------------------------

  logic                       beat_valid;
  logic [BEAT_BITS-1:0]       beat_data;
  logic [BEAT_INDEX_BITS-1:0] beat_index;
  logic [ROW_BITS-1:0]        row_index;
  logic                       row_start;
  logic                       row_end;
  logic                       frame_end;
  logic                       frame_end_next;
  logic                       frame_start;
  logic                       pipe_row_end;
  logic                       pipe_frame_end;
  logic                       pipe_empty;
  logic                       bank_conflict;
  logic                       slot_miss;
  logic [11:0]                rows_allowed;
  logic                       final_pass_done;
  logic                       initial_pass_done;
  logic [COLUMN_BITS-1:0]     settled_columns;
  logic                       settled_row_two;
  logic                       clear_all_done;
  logic                       tile_busy;

  // Frame ends are counted as they are decoded, in step with the frame start,
  // so the end of a cut frame is counted before the next switch can arm.
  settings_rx u_settings_rx (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .commit_valid        (core_commit_valid),
    .commit_ready        (core_commit_ready),
    .commit_data         (core_commit_data),
    .frame_start         (frame_start),
    .frame_end           (frame_end_next),
    .pipe_frame_end      (pipe_frame_end),
    .final_pass_done     (final_pass_done),
    .active_settings     (active_settings),
    .settings_switch     (settings_switch),
    .settings_loaded     (settings_loaded),
    .pending_width_beats (pending_width_beats),
    .pending_in_height   (pending_in_height)
  );

  isp_rx u_isp_rx (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tlast        (s_axis_tlast),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_index          (beat_index),
    .row_index           (row_index),
    .row_start           (row_start),
    .row_end             (row_end),
    .frame_end           (frame_end),
    .frame_end_next      (frame_end_next),
    .frame_start         (frame_start),
    .pipe_empty          (pipe_empty),
    .bank_conflict       (bank_conflict),
    .slot_miss           (slot_miss),
    .rows_allowed        (rows_allowed),
    .initial_pass_done   (initial_pass_done),
    .settled_columns     (settled_columns),
    .settled_row_two     (settled_row_two),
    .clear_all_done      (clear_all_done),
    .tile_busy           (tile_busy),
    .active_settings     (active_settings),
    .settings_switch     (settings_switch),
    .settings_loaded     (settings_loaded),
    .pending_width_beats (pending_width_beats),
    .pending_in_height   (pending_in_height),
    .pipe_enable         (pipe_enable),
    .bank_enable         (bank_enable),
    .core_events         (core_events),
    .core_busy           (core_busy),
    .core_ready          (core_ready)
  );

  // --------------------------------------------------------------------------
  // Line buffer and lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0][4*PIXEL_BITS-1:0] window;
  logic [LANES-1:0]                   lane_valid;
  logic [LANES-1:0][U_BITS-1:0]       lane_u;
  logic [LANES-1:0][V_BITS-1:0]       lane_v;
  logic [LANES-1:0][PIXEL_BITS-1:0]   lane_pixel;
  logic [LANES-1:0]                   lane_row_end;
  logic [LANES-1:0]                   lane_frame_end;
  logic [LANES-1:0]                   lane_busy;

  line_buffer u_line_buffer (
    .clk_lbuf   (clk_lbuf),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_index (beat_index),
    .window     (window)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    warp_lane #(
      .LANE (lane)
    ) u_lane (
      .clk_lane        (clk_lane[lane]),
      .core_rst_n      (core_rst_n),
      .active_settings (active_settings),
      .beat_valid      (beat_valid),
      .beat_index      (beat_index),
      .row_index       (row_index),
      .row_start       (row_start),
      .row_end         (row_end),
      .frame_end       (frame_end),
      .window          (window[lane]),
      .lane_valid      (lane_valid[lane]),
      .lane_u          (lane_u[lane]),
      .lane_v          (lane_v[lane]),
      .lane_pixel      (lane_pixel[lane]),
      .lane_row_end    (lane_row_end[lane]),
      .lane_frame_end  (lane_frame_end[lane]),
      .lane_busy       (lane_busy[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Crossbar, output banks and tile controller
  // --------------------------------------------------------------------------

  logic [COLUMN_BITS-1:0]               store_offset;
  logic [COLUMN_BITS:0]                 store_wrap;
  logic [ENTRIES-1:0]                   slot_map_valid;
  logic [ENTRIES-1:0]                   slot_map_slot;
  logic [ENTRIES*BAND_BITS-1:0]         slot_map_band;
  logic [BANKS-1:0]                     write_report_valid;
  logic [BANKS*COLUMN_BITS-1:0]         write_report_tcol;
  logic [BANKS-1:0]                     write_report_slot;
  logic [BANKS-1:0]                     clear_valid;
  logic [BANKS*MACRO_BITS-1:0]          clear_macro;
  logic [BANKS*ADDRESS_BITS-1:0]        clear_address;
  logic [BANKS-1:0]                     clear_ready;
  logic [BANKS-1:0][BANK_MACROS-1:0]    bank_wr_enable;
  logic [BANKS-1:0][ADDRESS_BITS-1:0]   bank_wr_address;
  logic [BANKS-1:0][USED_BITS-1:0]      bank_wr_data;
  logic [BANKS-1:0][USED_BITS-1:0]      bank_wr_mask;
  logic                                 bank_rd_enable;
  logic [MACRO_BITS-1:0]                bank_rd_macro;
  logic [ADDRESS_BITS-1:0]              bank_rd_address;
  logic [BANKS-1:0][WORD_BITS-1:0]      bank_rd_data;

  bank_xbar u_bank_xbar (
    .clk_bank           (clk_bank),
    .core_rst_n         (core_rst_n),
    .lane_valid         (lane_valid),
    .lane_u             (lane_u),
    .lane_v             (lane_v),
    .lane_pixel         (lane_pixel),
    .lane_row_end       (lane_row_end[0]),
    .lane_frame_end     (lane_frame_end[0]),
    .lane_busy          (lane_busy[0]),
    .store_offset       (store_offset),
    .store_wrap         (store_wrap),
    .slot_map_valid     (slot_map_valid),
    .slot_map_slot      (slot_map_slot),
    .slot_map_band      (slot_map_band),
    .write_report_valid (write_report_valid),
    .write_report_tcol  (write_report_tcol),
    .write_report_slot  (write_report_slot),
    .clear_valid        (clear_valid),
    .clear_macro        (clear_macro),
    .clear_address      (clear_address),
    .clear_ready        (clear_ready),
    .bank_wr_enable     (bank_wr_enable),
    .bank_wr_address    (bank_wr_address),
    .bank_wr_data       (bank_wr_data),
    .bank_wr_mask       (bank_wr_mask),
    .pipe_row_end       (pipe_row_end),
    .pipe_frame_end     (pipe_frame_end),
    .pipe_empty         (pipe_empty),
    .bank_conflict      (bank_conflict),
    .slot_miss          (slot_miss)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    out_bank u_out_bank (
      .clk_bank          (clk_bank),
      .core_rst_n        (core_rst_n),
      .clk_fabric        (clk_fabric),
      .fabric_link_rst_n (fabric_link_rst_n),
      .scan_en           (scan_en),
      .bank_wr_enable    (bank_wr_enable[bank]),
      .bank_wr_address   (bank_wr_address[bank]),
      .bank_wr_data      (bank_wr_data[bank]),
      .bank_wr_mask      (bank_wr_mask[bank]),
      .bank_rd_enable    (bank_rd_enable),
      .bank_rd_macro     (bank_rd_macro),
      .bank_rd_address   (bank_rd_address),
      .bank_rd_data      (bank_rd_data[bank])
    );
  end

  logic             tile_message_valid;
  logic             tile_message_ready;
  tile_message_t    tile_message;
  logic             fabric_tile_valid;
  logic             fabric_tile_ready;
  tile_message_t    fabric_tile_message;
  logic             release_message_valid;
  logic             release_message_ready;
  release_message_t release_message;
  logic             core_release_valid;
  logic             core_release_ready;
  release_message_t core_release_message;

  tile_ctrl u_tile_ctrl (
    .clk_core              (clk_core),
    .clk_table             (clk_table),
    .core_rst_n            (core_rst_n),
    .active_settings       (active_settings),
    .settings_switch       (settings_switch),
    .frame_start           (frame_start),
    .pipe_row_end          (pipe_row_end),
    .pipe_frame_end        (pipe_frame_end),
    .rows_allowed          (rows_allowed),
    .final_pass_done       (final_pass_done),
    .initial_pass_done     (initial_pass_done),
    .settled_columns       (settled_columns),
    .settled_row_two       (settled_row_two),
    .clear_all_done        (clear_all_done),
    .table_enable          (table_enable),
    .tile_busy             (tile_busy),
    .store_offset          (store_offset),
    .store_wrap            (store_wrap),
    .slot_map_valid        (slot_map_valid),
    .slot_map_slot         (slot_map_slot),
    .slot_map_band         (slot_map_band),
    .write_report_valid    (write_report_valid),
    .write_report_tcol     (write_report_tcol),
    .write_report_slot     (write_report_slot),
    .clear_valid           (clear_valid),
    .clear_macro           (clear_macro),
    .clear_address         (clear_address),
    .clear_ready           (clear_ready),
    .tile_message_valid    (tile_message_valid),
    .tile_message_ready    (tile_message_ready),
    .tile_message          (tile_message),
    .release_message_valid (core_release_valid),
    .release_message_ready (core_release_ready),
    .release_message       (core_release_message)
  );

  // --------------------------------------------------------------------------
  // Tile hand-offs and drain
  // --------------------------------------------------------------------------

  cdc_handshake #(
    .WIDTH ($bits(tile_message_t))
  ) u_tile_handoff (
    .src_clk   (clk_core),
    .src_rst_n (core_rst_n),
    .src_valid (tile_message_valid),
    .src_ready (tile_message_ready),
    .src_data  (tile_message),
    .dst_clk   (clk_fabric),
    .dst_rst_n (fabric_link_rst_n),
    .dst_valid (fabric_tile_valid),
    .dst_ready (fabric_tile_ready),
    .dst_data  (fabric_tile_message)
  );

  cdc_handshake #(
    .WIDTH ($bits(release_message_t))
  ) u_release_handoff (
    .src_clk   (clk_fabric),
    .src_rst_n (fabric_link_rst_n),
    .src_valid (release_message_valid),
    .src_ready (release_message_ready),
    .src_data  (release_message),
    .dst_clk   (clk_core),
    .dst_rst_n (core_rst_n),
    .dst_valid (core_release_valid),
    .dst_ready (core_release_ready),
    .dst_data  (core_release_message)
  );

  tile_drain u_tile_drain (
    .clk_fabric            (clk_fabric),
    .clk_drain             (clk_drain),
    .fabric_link_rst_n     (fabric_link_rst_n),
    .fabric_rst_n_sync     (fabric_rst_n_sync),
    .tile_message_valid    (fabric_tile_valid),
    .tile_message_ready    (fabric_tile_ready),
    .tile_message          (fabric_tile_message),
    .release_message_valid (release_message_valid),
    .release_message_ready (release_message_ready),
    .release_message       (release_message),
    .bank_rd_enable        (bank_rd_enable),
    .bank_rd_macro         (bank_rd_macro),
    .bank_rd_address       (bank_rd_address),
    .bank_rd_data          (bank_rd_data),
    .m_axi_awaddr          (m_axi_awaddr),
    .m_axi_awlen           (m_axi_awlen),
    .m_axi_awsize          (m_axi_awsize),
    .m_axi_awburst         (m_axi_awburst),
    .m_axi_awvalid         (m_axi_awvalid),
    .m_axi_awready         (m_axi_awready),
    .m_axi_wdata           (m_axi_wdata),
    .m_axi_wstrb           (m_axi_wstrb),
    .m_axi_wlast           (m_axi_wlast),
    .m_axi_wvalid          (m_axi_wvalid),
    .m_axi_wready          (m_axi_wready),
    .m_axi_bresp           (m_axi_bresp),
    .m_axi_bvalid          (m_axi_bvalid),
    .m_axi_bready          (m_axi_bready),
    .frame_done            (frame_done),
    .axi_error             (axi_error),
    .drain_busy            (drain_busy),
    .drain_enable          (drain_enable)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
