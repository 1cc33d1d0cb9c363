// ----------------------------------------------------------------------------
// tile_drain.sv    Tile reads, fill tiles and AXI4 write master
// ----------------------------------------------------------------------------

module tile_drain
  import gdc_pkg::*;
#(
  localparam int MACRO_BITS = $clog2(BANK_MACROS)
) (
  // clocks and resets
  input  logic                       clk_fabric,
  input  logic                       clk_drain,
  input  logic                       fabric_link_rst_n,
  input  logic                       fabric_rst_n_sync,

  // tile messages, receiving end
  input  logic                       tile_message_valid,
  output logic                       tile_message_ready,
  input  tile_message_t              tile_message,

  // slot releases, sending end
  output logic                       release_message_valid,
  input  logic                       release_message_ready,
  output release_message_t           release_message,

  // output bank reads
  output logic                       bank_rd_enable,
  output logic [MACRO_BITS-1:0]      bank_rd_macro,
  output logic [ADDRESS_BITS-1:0]    bank_rd_address,
  input  logic [BANKS*WORD_BITS-1:0] bank_rd_data,

  // AXI4 write master
  output logic [31:0]                m_axi_awaddr,
  output logic [7:0]                 m_axi_awlen,
  output logic [2:0]                 m_axi_awsize,
  output logic [1:0]                 m_axi_awburst,
  output logic                       m_axi_awvalid,
  input  logic                       m_axi_awready,
  output logic [127:0]               m_axi_wdata,
  output logic [15:0]                m_axi_wstrb,
  output logic                       m_axi_wlast,
  output logic                       m_axi_wvalid,
  input  logic                       m_axi_wready,
  input  logic [1:0]                 m_axi_bresp,
  input  logic                       m_axi_bvalid,
  output logic                       m_axi_bready,

  // events and status
  output logic                       frame_done,
  output logic                       axi_error,
  output logic                       drain_busy,

  // root clock gate enable
  output logic                       drain_enable
);

  // --------------------------------------------------------------------------
  // Sizes and codes
  // --------------------------------------------------------------------------

  localparam int RANK_BITS     = BAND_BITS + 1;
  localparam int UNIT_BITS     = 26;
  localparam int OFFSET_BITS   = 21;
  localparam int QUEUE_BITS    = 2;
  localparam int QUEUE_DEPTH   = 1 << QUEUE_BITS;
  localparam int RESPONSE_BITS = 3;
  localparam int BURST_LIMIT   = 8;
  localparam int COUNT_BITS    = 4;
  localparam int HALF_PIXELS   = 16;
  localparam int BEAT_PIXELS   = 8;
  localparam int HALF_DEPTH    = 3;
  localparam int SLOT_COLUMNS  = COLUMN_BITS - MACRO_BITS;
  localparam int SETTLE_CYCLES = 4;

  localparam logic [1:0] FRAME_IDLE  = 2'd0;
  localparam logic [1:0] FRAME_IMAGE = 2'd1;
  localparam logic [1:0] FRAME_FILL  = 2'd2;

  // The tile controller tags the first frame after a reset 1 and alternates
  // from there, so frames are reported done in tag order starting at 1.
  localparam logic FIRST_TAG = 1'b1;

  logic link_reset;
  logic channel_reset;

  assign link_reset    = !fabric_link_rst_n;
  assign channel_reset = !fabric_rst_n_sync;

  // --------------------------------------------------------------------------
  // Message register
  // --------------------------------------------------------------------------

  logic                   message_valid_q;
  tile_message_t          message_q;
  tile_message_t          message_in;
  logic [COLUMN_BITS-1:0] message_store_q;
  logic                   message_take;
  logic                   message_consume;

  assign tile_message_ready = !message_valid_q;
  assign message_take       = tile_message_valid && tile_message_ready;

  always_ff @(posedge clk_drain) begin
    if (link_reset) begin
      message_valid_q <= 1'b0;
    end else if (message_take) begin
      message_valid_q <= 1'b1;
    end else if (message_consume) begin
      message_valid_q <= 1'b0;
    end
  end

  // A tile message names a store column. The tile column goes on to the
  // tables and the address, the store column to the bank reads and the
  // release.
  always_comb begin
    message_in      = tile_message;
    message_in.tcol = store_difference(tile_message.tcol, tile_message.descriptor.store_offset);
  end

  always_ff @(posedge clk_drain) begin
    if (message_take) begin
      message_q       <= message_in;
      message_store_q <= tile_message.tcol;
    end
  end

  // --------------------------------------------------------------------------
  // Frame tables
  // --------------------------------------------------------------------------

  // Per frame tag and tile column: the next band to write below the image,
  // and the count of bands above the first image tile still to be filled.
  // This gap is filled from the band next to the image up to band 0.

  logic [1:0]              frame_state_q      [2];
  descriptor_t             frame_descriptor_q [2];
  logic [COLUMN_BITS-1:0]  fill_cursor_q      [2];
  logic [1:0]              gap_pending_q;
  logic                    oldest_tag_q;
  logic [RANK_BITS-1:0]    next_band          [2][TILE_COLUMNS];
  logic [BAND_BITS-1:0]    gap_bands          [2][TILE_COLUMNS];
  logic [TILE_COLUMNS-1:0] gap_open           [2];
  logic [COLUMN_BITS-1:0]  first_gap_column   [2];

  logic                    message_tag;
  logic [1:0]              message_state;
  logic                    message_workable;
  logic                    message_end;
  logic [1:0]              fill_work;

  logic                    job_valid_q;
  logic                    job_tag_q;
  logic [COUNT_BITS-1:0]   burst_count_q [2];

  assign message_tag      = message_q.frame_tag;
  assign message_state    = frame_state_q[message_tag];
  assign message_end      = message_q.kind == MESSAGE_END_OF_FRAME;
  assign message_workable = message_valid_q && (message_state != FRAME_FILL);

  // Lowest column with a gap
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      first_gap_column[k] = '0;
      for (int c = TILE_COLUMNS - 1; c >= 0; c--) begin
        if (gap_open[k][c]) begin
          first_gap_column[k] = COLUMN_BITS'(c);
        end
      end
    end
  end

  // Fill work: gaps before the end of frame, every column after it
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fill_work[k] = ((frame_state_q[k] == FRAME_IMAGE) && gap_pending_q[k])
                  || ((frame_state_q[k] == FRAME_FILL) && (fill_cursor_q[k] < frame_descriptor_q[k].out_tcols));
    end
  end

  // --------------------------------------------------------------------------
  // Table lookup
  // --------------------------------------------------------------------------

  // The column of the waiting message and the column of the fill are read
  // and judged in one cycle and acted on in the next. The fill column is
  // chosen a cycle before its read. Every action writes the tables or moves
  // a cursor, so a lookup is used only when neither of the two cycles before
  // it took an action.

  logic                   fill_tag_next;
  logic                   fill_tag_q;
  logic [COLUMN_BITS-1:0] fill_column_q;
  logic [RANK_BITS-1:0]   message_next;
  logic                   message_fresh;
  logic                   message_in_order;
  logic [BAND_BITS-1:0]   message_band;
  logic [RANK_BITS-1:0]   fill_next;
  logic [BAND_BITS-1:0]   fill_gap;
  logic                   fill_gap_open;
  logic                   fill_after_end;
  logic                   fill_below_open;
  logic [BAND_BITS-1:0]   fill_band;
  logic                   action;
  logic                   action_q;

  logic                   lookup_valid_q;
  logic                   lookup_message_q;
  logic                   lookup_tag_q;
  logic [COLUMN_BITS-1:0] lookup_column_q;
  logic [BAND_BITS-1:0]   lookup_band_q;
  logic                   lookup_in_order_q;
  logic                   lookup_fresh_q;
  logic                   lookup_work_q;
  logic                   lookup_gap_q;
  logic                   lookup_open_q;
  logic                   lookup_after_end_q;

  // Message column
  assign message_next     = message_tag ? next_band[1][message_q.tcol] : next_band[0][message_q.tcol];
  assign message_fresh    = message_next == '0;
  assign message_in_order = message_fresh || (message_next >= {1'b0, message_q.band});
  assign message_band     = message_in_order ? message_q.band : message_next[BAND_BITS-1:0];

  // Fill column, older frame first
  assign fill_tag_next   = fill_work[oldest_tag_q] ? oldest_tag_q : !oldest_tag_q;
  assign fill_next       = fill_tag_q ? next_band[1][fill_column_q] : next_band[0][fill_column_q];
  assign fill_gap        = fill_tag_q ? gap_bands[1][fill_column_q] : gap_bands[0][fill_column_q];
  assign fill_gap_open   = fill_gap != '0;
  assign fill_after_end  = frame_state_q[fill_tag_q] == FRAME_FILL;
  assign fill_below_open = fill_after_end && (fill_next < frame_descriptor_q[fill_tag_q].out_bands);
  assign fill_band       = fill_gap_open ? fill_gap - 1'b1 : fill_next[BAND_BITS-1:0];

  always_ff @(posedge clk_drain) begin
    if (link_reset) begin
      action_q       <= 1'b1;
      lookup_valid_q <= 1'b0;
      fill_tag_q     <= FIRST_TAG;
    end else begin
      action_q       <= action;
      lookup_valid_q <= !action && !action_q;
      fill_tag_q     <= fill_tag_next;
    end
  end

  always_ff @(posedge clk_drain) begin
    fill_column_q <= fill_cursor_q[fill_tag_next];
  end

  always_ff @(posedge clk_drain) begin
    lookup_message_q   <= message_workable;
    lookup_tag_q       <= message_workable ? message_tag : fill_tag_q;
    lookup_column_q    <= message_workable ? message_q.tcol : fill_column_q;
    lookup_band_q      <= message_workable ? message_band : fill_band;
    lookup_in_order_q  <= message_in_order;
    lookup_fresh_q     <= message_fresh;
    lookup_work_q      <= fill_work[fill_tag_q];
    lookup_gap_q       <= fill_gap_open;
    lookup_open_q      <= fill_gap_open || fill_below_open;
    lookup_after_end_q <= fill_after_end;
  end

  // --------------------------------------------------------------------------
  // Scheduling
  // --------------------------------------------------------------------------

  // Image tiles go ahead of every fill tile, and the fill runs only while no
  // message waits. The first image tile of a column is written at once and
  // leaves the bands above it to the fill as the gap. A later skip in the
  // same column, which contiguous image bands never leave, is filled ahead
  // of its tile.

  logic schedule;
  logic table_init;
  logic eof_take;
  logic message_tile;
  logic image_job;
  logic skip_job;
  logic fill_step;
  logic fill_job;
  logic fill_advance;
  logic job_start;
  logic next_write;
  logic gap_write;

  assign schedule     = !job_valid_q;
  assign table_init   = schedule && message_workable && (message_state == FRAME_IDLE);
  assign eof_take     = schedule && message_workable && (message_state == FRAME_IMAGE) && message_end;
  assign message_tile = schedule && message_workable && (message_state == FRAME_IMAGE) && !message_end
                     && lookup_valid_q && lookup_message_q;
  assign image_job    = message_tile && lookup_in_order_q;
  assign skip_job     = message_tile && !lookup_in_order_q;
  assign fill_step    = schedule && !message_workable && lookup_valid_q && !lookup_message_q && lookup_work_q;
  assign fill_job     = fill_step && lookup_open_q;
  assign fill_advance = fill_step && !lookup_open_q && lookup_after_end_q;
  assign job_start    = image_job || skip_job || fill_job;
  assign next_write   = image_job || skip_job || (fill_job && !lookup_gap_q);
  assign gap_write    = (image_job && lookup_fresh_q) || (fill_job && lookup_gap_q);
  assign action       = table_init || eof_take || job_start || fill_advance;

  assign message_consume = (table_init && message_end) || eof_take || image_job;

  // --------------------------------------------------------------------------
  // Frame sequence
  // --------------------------------------------------------------------------

  logic done_ready;

  // Only the oldest frame can be reported done
  assign done_ready = (frame_state_q[oldest_tag_q] == FRAME_FILL)
                   && (fill_cursor_q[oldest_tag_q] >= frame_descriptor_q[oldest_tag_q].out_tcols)
                   && (burst_count_q[oldest_tag_q] == '0)
                   && !(job_valid_q && (job_tag_q == oldest_tag_q));

  always_ff @(posedge clk_drain) begin
    if (link_reset) begin
      frame_state_q[0] <= FRAME_IDLE;
      frame_state_q[1] <= FRAME_IDLE;
      oldest_tag_q     <= FIRST_TAG;
      frame_done       <= 1'b0;
    end else begin
      frame_done <= done_ready;

      if (done_ready) begin
        frame_state_q[oldest_tag_q] <= FRAME_IDLE;
        oldest_tag_q                <= !oldest_tag_q;
      end

      if (table_init) begin
        frame_state_q[message_tag] <= message_end ? FRAME_FILL : FRAME_IMAGE;
      end else if (eof_take) begin
        frame_state_q[message_tag] <= FRAME_FILL;
      end
    end
  end

  always_ff @(posedge clk_drain) begin
    if (table_init) begin
      frame_descriptor_q[message_tag] <= message_q.descriptor;
    end
  end

  // The fill cursor follows the lowest gap until the end of frame, then
  // sweeps every column once.
  always_ff @(posedge clk_drain) begin
    for (int k = 0; k < 2; k++) begin
      if ((table_init || eof_take) && (message_tag == 1'(k))) begin
        fill_cursor_q[k] <= '0;
      end else if (frame_state_q[k] == FRAME_IMAGE) begin
        fill_cursor_q[k] <= first_gap_column[k];
      end else if (fill_advance && (lookup_tag_q == 1'(k))) begin
        fill_cursor_q[k] <= lookup_column_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_drain) begin
    if (link_reset) begin
      gap_pending_q <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        gap_pending_q[k] <= (frame_state_q[k] == FRAME_IMAGE) && (|gap_open[k]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tile jobs
  // --------------------------------------------------------------------------

  logic [COLUMN_BITS-1:0] job_column_q;
  logic [BAND_BITS-1:0]   job_band_q;
  logic                   job_image_q;
  logic                   job_slot_q;
  logic [COLUMN_BITS-1:0] job_store_q;
  logic [9:0]             job_stride_q;
  logic [1:0]             job_row_q;
  logic                   job_half_q;
  logic                   job_ready_q;
  logic [OFFSET_BITS-1:0] job_offset_q;
  logic [UNIT_BITS-1:0]   job_base_q;
  logic [RANK_BITS-1:0]   job_next_band;
  logic [OFFSET_BITS-6:0] product_low;
  logic [OFFSET_BITS-6:0] product_high;
  logic                   push;
  logic                   queue_room;
  logic                   burst_room;

  assign job_next_band = {1'b0, lookup_band_q} + 1'b1;

  for (genvar k = 0; k < 2; k++) begin : g_frame
    for (genvar c = 0; c < TILE_COLUMNS; c++) begin : g_column
      logic                 select;
      logic [RANK_BITS-1:0] next_q;
      logic [BAND_BITS-1:0] gap_q;

      assign select = job_start && (lookup_tag_q == 1'(k)) && (lookup_column_q == COLUMN_BITS'(c));

      always_ff @(posedge clk_drain) begin
        if (table_init && (message_tag == 1'(k))) begin
          next_q <= '0;
        end else if (select && next_write) begin
          next_q <= job_next_band;
        end
      end

      always_ff @(posedge clk_drain) begin
        if (table_init && (message_tag == 1'(k))) begin
          gap_q <= '0;
        end else if (select && gap_write) begin
          gap_q <= lookup_band_q;
        end
      end

      assign next_band[k][c] = next_q;
      assign gap_bands[k][c] = gap_q;
      assign gap_open[k][c]  = gap_q != '0;
    end
  end

  // Four bursts a tile, address base + (4r + q) stride + t in 64-byte units.
  // The product 4r stride is formed in two steps of five stride bits.
  assign product_low  = {job_band_q, 2'b00} * job_stride_q[4:0];
  assign product_high = {job_band_q, 2'b00} * job_stride_q[9:5];

  always_ff @(posedge clk_drain) begin
    if (link_reset) begin
      job_valid_q <= 1'b0;
    end else if (job_start) begin
      job_valid_q <= 1'b1;
    end else if (push && (job_row_q == 2'd3)) begin
      job_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_drain) begin
    if (job_start) begin
      job_tag_q    <= lookup_tag_q;
      job_column_q <= lookup_column_q;
      job_band_q   <= lookup_band_q;
      job_image_q  <= image_job;
      job_slot_q   <= message_q.slot;
      job_store_q  <= message_store_q;
      job_stride_q <= frame_descriptor_q[lookup_tag_q].dst_stride;
      job_base_q   <= frame_descriptor_q[lookup_tag_q].dst_base;
      job_row_q    <= '0;
      job_half_q   <= 1'b0;
      job_ready_q  <= 1'b0;
    end else if (job_valid_q && !job_ready_q && !job_half_q) begin
      job_offset_q <= OFFSET_BITS'(product_low);
      job_base_q   <= job_base_q + UNIT_BITS'(job_column_q);
      job_half_q   <= 1'b1;
    end else if (job_valid_q && !job_ready_q) begin
      job_offset_q <= job_offset_q + {product_high, 5'b00000};
      job_ready_q  <= 1'b1;
    end else if (push) begin
      job_offset_q <= job_offset_q + OFFSET_BITS'(job_stride_q);
      job_row_q    <= job_row_q + 1'b1;
    end
  end

  assign push = job_valid_q && job_ready_q && queue_room && burst_room;

  // Unanswered bursts per frame
  logic response_pop;
  logic response_live;
  logic response_tag;

  always_ff @(posedge clk_drain) begin
    if (link_reset) begin
      burst_count_q[0] <= '0;
      burst_count_q[1] <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        burst_count_q[k] <= burst_count_q[k]
                          + COUNT_BITS'(push && (job_tag_q == 1'(k)))
                          - COUNT_BITS'(response_pop && response_live && (response_tag == 1'(k)));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Burst queue
  // --------------------------------------------------------------------------

  // A burst stays until its address and its data are both sent. On a link
  // reset alone, bursts that neither channel has offered are dropped and the
  // others are finished.

  logic [UNIT_BITS-1:0]   entry_address_q [QUEUE_DEPTH];
  logic                   entry_image_q   [QUEUE_DEPTH];
  logic                   entry_slot_q    [QUEUE_DEPTH];
  logic [COLUMN_BITS-1:0] entry_column_q  [QUEUE_DEPTH];
  logic [1:0]             entry_row_q     [QUEUE_DEPTH];
  logic                   entry_tag_q     [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_release_q;
  logic [QUEUE_DEPTH-1:0] entry_live_q;

  logic [QUEUE_BITS:0]    tail_q;
  logic [QUEUE_BITS:0]    address_pointer_q;
  logic [QUEUE_BITS:0]    data_pointer_q;
  logic [QUEUE_BITS:0]    read_pointer_q;
  logic                   read_half_q;
  logic [QUEUE_BITS:0]    address_pending;
  logic [QUEUE_BITS:0]    data_pending;
  logic [QUEUE_BITS:0]    address_frontier;
  logic [QUEUE_BITS:0]    data_frontier;
  logic [QUEUE_BITS:0]    address_cut;
  logic [QUEUE_BITS:0]    data_cut;
  logic [QUEUE_BITS:0]    kept_tail;
  logic                   read_beyond;
  logic [RESPONSE_BITS:0] response_count;
  logic                   address_valid;
  logic                   address_handshake;
  logic                   data_valid;
  logic                   data_open_q;
  logic                   data_last_handshake;
  logic                   read_start;

  assign address_pending = tail_q - address_pointer_q;
  assign data_pending    = tail_q - data_pointer_q;
  assign queue_room      = (address_pending != (QUEUE_BITS+1)'(QUEUE_DEPTH))
                        && (data_pending != (QUEUE_BITS+1)'(QUEUE_DEPTH));
  assign burst_room      = ({1'b0, response_count} + (RESPONSE_BITS+2)'(address_pending))
                        < (RESPONSE_BITS+2)'(BURST_LIMIT);

  assign address_frontier = address_pointer_q + (QUEUE_BITS+1)'(address_pending != '0);
  assign data_frontier    = data_pointer_q + (QUEUE_BITS+1)'(data_open_q || data_valid);
  assign address_cut      = tail_q - address_frontier;
  assign data_cut         = tail_q - data_frontier;
  assign kept_tail        = tail_q - ((address_cut < data_cut) ? address_cut : data_cut);
  assign read_beyond      = (read_pointer_q - data_pointer_q) >= (kept_tail - data_pointer_q);

  always_ff @(posedge clk_drain) begin
    if (push) begin
      entry_address_q[tail_q[QUEUE_BITS-1:0]] <= job_base_q + UNIT_BITS'(job_offset_q);
      entry_image_q[tail_q[QUEUE_BITS-1:0]]   <= job_image_q;
      entry_slot_q[tail_q[QUEUE_BITS-1:0]]    <= job_slot_q;
      entry_column_q[tail_q[QUEUE_BITS-1:0]]  <= job_store_q;
      entry_row_q[tail_q[QUEUE_BITS-1:0]]     <= job_row_q;
      entry_tag_q[tail_q[QUEUE_BITS-1:0]]     <= job_tag_q;
    end
  end

  // Release and frame bookkeeping flags
  always_ff @(posedge clk_drain) begin
    if (link_reset) begin
      entry_release_q <= '0;
      entry_live_q    <= '0;
    end else if (push) begin
      entry_release_q[tail_q[QUEUE_BITS-1:0]] <= job_image_q && (job_row_q == 2'd3);
      entry_live_q[tail_q[QUEUE_BITS-1:0]]    <= 1'b1;
    end
  end

  always_ff @(posedge clk_drain) begin
    if (channel_reset) begin
      tail_q            <= '0;
      address_pointer_q <= '0;
      data_pointer_q    <= '0;
      read_pointer_q    <= '0;
      read_half_q       <= 1'b0;
    end else begin
      if (link_reset) begin
        tail_q <= kept_tail;
      end else if (push) begin
        tail_q <= tail_q + 1'b1;
      end

      if (address_handshake) begin
        address_pointer_q <= address_pointer_q + 1'b1;
      end

      if (data_last_handshake) begin
        data_pointer_q <= data_pointer_q + 1'b1;
      end

      if (link_reset && read_beyond) begin
        read_pointer_q <= kept_tail;
        read_half_q    <= 1'b0;
      end else if (read_start) begin
        read_half_q <= !read_half_q;
        if (read_half_q) begin
          read_pointer_q <= read_pointer_q + 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Address channel
  // --------------------------------------------------------------------------

  assign address_valid     = address_pending != '0;
  assign address_handshake = m_axi_awvalid && m_axi_awready;

  // Valids are forced low from the asynchronous assertion of the fabric reset
  assign m_axi_awvalid = address_valid && fabric_rst_n_sync;
  assign m_axi_awaddr  = {entry_address_q[address_pointer_q[QUEUE_BITS-1:0]], 6'b000000};
  assign m_axi_awlen   = 8'd3;
  assign m_axi_awsize  = 3'd4;
  assign m_axi_awburst = 2'b01;

  // --------------------------------------------------------------------------
  // Bank reads and fill
  // --------------------------------------------------------------------------

  // Word h of bank b holds pixels 16h + 4p + b of the tile row in lane p

  typedef struct packed {
    logic                   image;
    logic                   tag;
    logic [QUEUE_BITS:0]    burst;
    logic                   last_half;
    logic                   release_slot;
    logic [COLUMN_BITS-1:0] column;
    logic                   slot;
  } read_info_t;

  logic [QUEUE_BITS-1:0]   read_entry;
  logic                    read_available;
  logic                    read_last;
  logic                    release_free;
  logic [2:0]              buffered;
  logic                    beat_pop;
  logic [2:0]              stage_valid_q;
  read_info_t              stage_info_q [3];
  read_info_t              read_info;
  logic                    bank_rd_enable_q;
  logic [MACRO_BITS-1:0]   bank_rd_macro_q;
  logic [ADDRESS_BITS-1:0] bank_rd_address_q;
  logic [1:0]              fifo_count_q;

  assign read_entry     = read_pointer_q[QUEUE_BITS-1:0];
  assign read_available = read_pointer_q != tail_q;
  assign read_last      = entry_release_q[read_entry] && read_half_q;
  assign buffered       = {1'b0, fifo_count_q} + 3'(stage_valid_q[0]) + 3'(stage_valid_q[1]) + 3'(stage_valid_q[2]);

  // Three half rows buffered or in flight. A half row is popped five cycles
  // after its read starts and a read may start in the cycle that frees one,
  // so beats leave every cycle.
  assign read_start = read_available
                   && ((buffered < 3'(HALF_DEPTH)) || ((buffered == 3'(HALF_DEPTH)) && beat_pop))
                   && (!read_last || release_free);

  assign read_info.image        = entry_image_q[read_entry];
  assign read_info.tag          = entry_tag_q[read_entry];
  assign read_info.burst        = read_pointer_q;
  assign read_info.last_half    = read_half_q;
  assign read_info.release_slot = read_last && entry_live_q[read_entry];
  assign read_info.column       = entry_column_q[read_entry];
  assign read_info.slot         = entry_slot_q[read_entry];

  always_ff @(posedge clk_drain) begin
    if (channel_reset) begin
      bank_rd_enable_q <= 1'b0;
      stage_valid_q    <= '0;
    end else begin
      bank_rd_enable_q <= read_start && read_info.image;
      stage_valid_q    <= {stage_valid_q[1:0], read_start};
    end
  end

  // A link reset withdraws the releases still in flight
  always_ff @(posedge clk_drain) begin
    if (read_start) begin
      bank_rd_macro_q   <= read_info.column[COLUMN_BITS-1 -: MACRO_BITS];
      bank_rd_address_q <= {read_info.column[SLOT_COLUMNS-1:0], read_info.slot,
                            entry_row_q[read_entry], read_half_q};
    end
    stage_info_q[0] <= read_info;
    stage_info_q[1] <= stage_info_q[0];
    stage_info_q[2] <= stage_info_q[1];
    if (link_reset) begin
      stage_info_q[0].release_slot <= 1'b0;
      stage_info_q[1].release_slot <= 1'b0;
      stage_info_q[2].release_slot <= 1'b0;
    end
  end

  assign bank_rd_enable  = bank_rd_enable_q;
  assign bank_rd_macro   = bank_rd_macro_q;
  assign bank_rd_address = bank_rd_address_q;

  // Fill substitution in stage three
  logic [HALF_PIXELS*PIXEL_BITS-1:0] half_pixels;
  logic [PIXEL_BITS-1:0]             fill_value;

  assign fill_value = frame_descriptor_q[stage_info_q[2].tag].fill;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < WORD_PIXELS; p++) begin
        half_pixels[(4*p+b)*PIXEL_BITS +: PIXEL_BITS] =
          (stage_info_q[2].image && bank_rd_data[b*WORD_BITS + FLAG_BASE + p])
            ? bank_rd_data[b*WORD_BITS + p*PIXEL_BITS +: PIXEL_BITS]
            : fill_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data channel
  // --------------------------------------------------------------------------

  logic [HALF_PIXELS*PIXEL_BITS-1:0] fifo_pixels_q [HALF_DEPTH];
  logic [QUEUE_BITS:0]               fifo_burst_q  [HALF_DEPTH];
  logic [HALF_DEPTH-1:0]             fifo_last_q;
  logic [1:0]                        fifo_write_q;
  logic [1:0]                        fifo_read_q;
  logic                              beat_high_q;
  logic                              head_ok;
  logic                              head_drop;
  logic                              data_handshake;
  logic [HALF_PIXELS*PIXEL_BITS-1:0] head_pixels;
  logic [QUEUE_BITS:0]               head_burst;
  logic                              head_last;
  logic [BEAT_PIXELS*PIXEL_BITS-1:0] beat_pixels;

  always_ff @(posedge clk_drain) begin
    if (stage_valid_q[2]) begin
      fifo_pixels_q[fifo_write_q] <= half_pixels;
      fifo_burst_q[fifo_write_q]  <= stage_info_q[2].burst;
      fifo_last_q[fifo_write_q]   <= stage_info_q[2].last_half;
    end
  end

  // Entry at the read pointer, which stays below 3
  assign head_pixels = fifo_read_q[1] ? fifo_pixels_q[2] : fifo_pixels_q[{1'b0, fifo_read_q[0]}];
  assign head_burst  = fifo_read_q[1] ? fifo_burst_q[2]  : fifo_burst_q[{1'b0, fifo_read_q[0]}];
  assign head_last   = fifo_read_q[1] ? fifo_last_q[2]   : fifo_last_q[{1'b0, fifo_read_q[0]}];

  // Half rows of dropped bursts are discarded without a beat
  assign head_ok        = (head_burst - data_pointer_q) < (tail_q - data_pointer_q);
  assign data_valid     = (fifo_count_q != '0) && head_ok;
  assign head_drop      = (fifo_count_q != '0) && !head_ok;
  assign data_handshake = m_axi_wvalid && m_axi_wready;
  assign beat_pop       = (data_handshake && beat_high_q) || head_drop;

  assign data_last_handshake = data_handshake && m_axi_wlast;

  always_ff @(posedge clk_drain) begin
    if (channel_reset) begin
      fifo_write_q <= '0;
      fifo_read_q  <= '0;
      fifo_count_q <= '0;
      beat_high_q  <= 1'b0;
      data_open_q  <= 1'b0;
    end else begin
      if (stage_valid_q[2]) begin
        fifo_write_q <= (fifo_write_q == 2'(HALF_DEPTH - 1)) ? 2'd0 : fifo_write_q + 1'b1;
      end
      if (beat_pop) begin
        fifo_read_q <= (fifo_read_q == 2'(HALF_DEPTH - 1)) ? 2'd0 : fifo_read_q + 1'b1;
      end
      fifo_count_q <= fifo_count_q + 2'(stage_valid_q[2]) - 2'(beat_pop);

      if (head_drop) begin
        beat_high_q <= 1'b0;
      end else if (data_handshake) begin
        beat_high_q <= !beat_high_q;
      end

      data_open_q <= (data_open_q || data_valid) && !data_last_handshake;
    end
  end

  assign beat_pixels = head_pixels[beat_high_q*BEAT_PIXELS*PIXEL_BITS +: BEAT_PIXELS*PIXEL_BITS];

  always_comb begin
    for (int i = 0; i < BEAT_PIXELS; i++) begin
      m_axi_wdata[16*i +: 16] = {4'b0000, beat_pixels[i*PIXEL_BITS +: PIXEL_BITS]};
    end
  end

  assign m_axi_wvalid = data_valid && fabric_rst_n_sync;
  assign m_axi_wlast  = head_last && beat_high_q;
  assign m_axi_wstrb  = 16'hffff;

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------

  // Frame of each burst, in address order

  logic [2**RESPONSE_BITS-1:0] response_tag_q;
  logic [2**RESPONSE_BITS-1:0] response_live_q;
  logic [RESPONSE_BITS:0]      response_write_q;
  logic [RESPONSE_BITS:0]      response_read_q;
  logic                        axi_error_q;

  assign response_count = response_write_q - response_read_q;
  assign response_pop   = m_axi_bvalid && m_axi_bready && (response_count != '0);
  assign response_tag   = response_tag_q[response_read_q[RESPONSE_BITS-1:0]];
  assign response_live  = response_live_q[response_read_q[RESPONSE_BITS-1:0]];

  always_ff @(posedge clk_drain) begin
    if (address_handshake) begin
      response_tag_q[response_write_q[RESPONSE_BITS-1:0]] <= entry_tag_q[address_pointer_q[QUEUE_BITS-1:0]];
    end
  end

  always_ff @(posedge clk_drain) begin
    if (link_reset) begin
      response_live_q <= '0;
    end else if (address_handshake) begin
      response_live_q[response_write_q[RESPONSE_BITS-1:0]] <= entry_live_q[address_pointer_q[QUEUE_BITS-1:0]];
    end
  end

  always_ff @(posedge clk_drain) begin
    if (channel_reset) begin
      response_write_q <= '0;
      response_read_q  <= '0;
    end else begin
      if (address_handshake) begin
        response_write_q <= response_write_q + 1'b1;
      end
      if (response_pop) begin
        response_read_q <= response_read_q + 1'b1;
      end
    end
  end

  // Every response is seen, also one that no burst waits for
  always_ff @(posedge clk_fabric) begin
    if (channel_reset) begin
      axi_error_q <= 1'b0;
    end else begin
      axi_error_q <= m_axi_bvalid && m_axi_bready && (m_axi_bresp != 2'b00);
    end
  end

  assign m_axi_bready = fabric_rst_n_sync;
  assign axi_error    = axi_error_q;

  // --------------------------------------------------------------------------
  // Releases
  // --------------------------------------------------------------------------

  // Held data of the hand-off. A slot's last read waits until it is free.

  logic             release_valid_q;
  release_message_t release_q;
  logic             release_load;

  assign release_free = !release_valid_q && release_message_ready;
  assign release_load = stage_valid_q[2] && stage_info_q[2].release_slot;

  always_ff @(posedge clk_drain) begin
    if (link_reset) begin
      release_valid_q <= 1'b0;
    end else if (release_load) begin
      release_valid_q <= 1'b1;
    end else if (release_message_ready) begin
      release_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_drain) begin
    if (release_load) begin
      release_q.tcol <= stage_info_q[2].column;
      release_q.slot <= stage_info_q[2].slot;
    end
  end

  assign release_message_valid = release_valid_q;
  assign release_message       = release_q;

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  assign drain_busy = link_reset
                   || tile_message_valid
                   || message_valid_q
                   || (frame_state_q[0] != FRAME_IDLE)
                   || (frame_state_q[1] != FRAME_IDLE)
                   || job_valid_q
                   || (tail_q != address_pointer_q)
                   || (tail_q != data_pointer_q)
                   || (response_count != '0)
                   || (|stage_valid_q)
                   || (fifo_count_q != '0)
                   || release_valid_q
                   || !release_message_ready;

  // --------------------------------------------------------------------------
  // Root clock gate enable
  // --------------------------------------------------------------------------

  // The gate stays on for four cycles after the work ends, so that the
  // pipeline registers without a reset and the frame_done pulse reach their
  // idle values before the clock stops.
  logic                     drain_work;
  logic [SETTLE_CYCLES-1:0] settle_q;

  assign drain_work = drain_busy || channel_reset;

  always_ff @(posedge clk_fabric) begin
    if (link_reset) begin
      settle_q <= '1;
    end else begin
      settle_q <= {settle_q[SETTLE_CYCLES-2:0], drain_work};
    end
  end

  assign drain_enable = drain_work || (settle_q != '0);

endmodule
