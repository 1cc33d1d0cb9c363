// ----------------------------------------------------------------------------
// tile_drain.sv    Tile reads, fill tiles and AXI4 write master
// ----------------------------------------------------------------------------

module tile_drain
  import gdc_pkg::*;
#(
  localparam int MACRO_BITS = $clog2(BANK_MACROS)
) (
  // clock and resets
  input  logic                       clk_fabric,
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
  output logic                       drain_busy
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
  localparam int SLOT_COLUMNS  = COLUMN_BITS - MACRO_BITS;

  localparam logic [1:0] FRAME_IDLE  = 2'd0;
  localparam logic [1:0] FRAME_IMAGE = 2'd1;
  localparam logic [1:0] FRAME_FILL  = 2'd2;

  logic link_reset;
  logic channel_reset;

  assign link_reset    = !fabric_link_rst_n;
  assign channel_reset = !fabric_rst_n_sync;

  // --------------------------------------------------------------------------
  // Message register
  // --------------------------------------------------------------------------

  logic          message_valid_q;
  tile_message_t message_q;
  logic          message_take;
  logic          message_consume;

  assign tile_message_ready = !message_valid_q;
  assign message_take       = tile_message_valid && tile_message_ready;

  always_ff @(posedge clk_fabric) begin
    if (link_reset) begin
      message_valid_q <= 1'b0;
    end else if (message_take) begin
      message_valid_q <= 1'b1;
    end else if (message_consume) begin
      message_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (message_take) begin
      message_q <= tile_message;
    end
  end

  // --------------------------------------------------------------------------
  // Frame tables
  // --------------------------------------------------------------------------

  // Tables per frame tag

  logic [1:0]             frame_state_q      [2];
  descriptor_t            frame_descriptor_q [2];
  logic [COLUMN_BITS-1:0] fill_column_q      [2];
  logic                   fill_first_q;
  logic [RANK_BITS-1:0]   next_band          [2][TILE_COLUMNS];

  logic                   message_tag;
  logic [1:0]             message_state;
  logic                   message_workable;
  logic                   message_end;
  logic                   message_gap;
  logic [1:0]             fill_work;
  logic                   fill_tag;
  logic                   fill_open;
  logic                   lookup_tag;
  logic [COLUMN_BITS-1:0] lookup_column;
  logic [RANK_BITS-1:0]   lookup_next;
  logic                   schedule;
  logic                   table_init;
  logic                   eof_take;
  logic                   gap_job;
  logic                   image_job;
  logic                   fill_step;
  logic                   fill_job;
  logic                   fill_advance;
  logic                   job_start;
  logic                   enter_fill;
  logic [1:0]             done_ready;
  logic                   done_tag;

  logic                   job_valid_q;
  logic                   job_tag_q;
  logic [COUNT_BITS-1:0]  burst_count_q [2];

  assign message_tag      = message_q.frame_tag;
  assign message_state    = frame_state_q[message_tag];
  assign message_end      = message_q.kind == MESSAGE_END_OF_FRAME;
  assign message_workable = message_valid_q && (message_state != FRAME_FILL);

  // Fill work, older frame first
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fill_work[k] = (frame_state_q[k] == FRAME_FILL)
                  && (fill_column_q[k] < frame_descriptor_q[k].out_tcols);
    end
  end

  assign fill_tag  = (&fill_work) ? fill_first_q : fill_work[1];

  // Next-band read for the message or the fill
  assign lookup_tag    = message_workable ? message_tag : fill_tag;
  assign lookup_column = message_workable ? message_q.tcol : fill_column_q[fill_tag];
  assign lookup_next   = next_band[lookup_tag][lookup_column];
  assign message_gap   = lookup_next < {1'b0, message_q.band};
  assign fill_open     = lookup_next < frame_descriptor_q[fill_tag].out_bands;

  // Messages, with the fill tiles before them in their column, go ahead of
  // the fill that follows an end of frame.
  assign schedule     = !job_valid_q;
  assign table_init   = schedule && message_workable && (message_state == FRAME_IDLE);
  assign eof_take     = schedule && message_workable && (message_state == FRAME_IMAGE) && message_end;
  assign gap_job      = schedule && message_workable && (message_state == FRAME_IMAGE) && !message_end && message_gap;
  assign image_job    = schedule && message_workable && (message_state == FRAME_IMAGE) && !message_end && !message_gap;
  assign fill_step    = schedule && !message_workable && (|fill_work);
  assign fill_job     = fill_step && fill_open;
  assign fill_advance = fill_step && !fill_open;
  assign job_start    = gap_job || image_job || fill_job;
  assign enter_fill   = (table_init && message_end) || eof_take;

  assign message_consume = (table_init && message_end) || eof_take || image_job;

  // Frame done
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      done_ready[k] = (frame_state_q[k] == FRAME_FILL)
                   && (fill_column_q[k] >= frame_descriptor_q[k].out_tcols)
                   && (burst_count_q[k] == '0)
                   && !(job_valid_q && (job_tag_q == 1'(k)));
    end
  end

  assign done_tag = !done_ready[0];

  always_ff @(posedge clk_fabric) begin
    if (link_reset) begin
      frame_state_q[0] <= FRAME_IDLE;
      frame_state_q[1] <= FRAME_IDLE;
      fill_first_q     <= 1'b0;
      frame_done       <= 1'b0;
    end else begin
      frame_done <= |done_ready;

      if (|done_ready) begin
        frame_state_q[done_tag] <= FRAME_IDLE;
      end

      if (table_init) begin
        frame_state_q[message_tag] <= message_end ? FRAME_FILL : FRAME_IMAGE;
      end else if (eof_take) begin
        frame_state_q[message_tag] <= FRAME_FILL;
      end

      if (enter_fill && (frame_state_q[!message_tag] != FRAME_FILL)) begin
        fill_first_q <= message_tag;
      end
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (table_init) begin
      frame_descriptor_q[message_tag] <= message_q.descriptor;
    end
  end

  always_ff @(posedge clk_fabric) begin
    for (int k = 0; k < 2; k++) begin
      if ((table_init || eof_take) && (message_tag == 1'(k))) begin
        fill_column_q[k] <= '0;
      end else if (fill_advance && (fill_tag == 1'(k))) begin
        fill_column_q[k] <= fill_column_q[k] + 1'b1;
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
  logic [1:0]             job_row_q;
  logic                   job_ready_q;
  logic [OFFSET_BITS-1:0] job_offset_q;
  logic [UNIT_BITS-1:0]   job_base_q;
  logic                   job_new_tag;
  logic [COLUMN_BITS-1:0] job_new_column;
  logic [BAND_BITS-1:0]   job_new_band;
  logic [9:0]             job_stride;
  logic                   push;
  logic                   queue_room;
  logic                   burst_room;

  assign job_new_tag    = fill_job ? fill_tag : message_tag;
  assign job_new_column = fill_job ? fill_column_q[fill_tag] : message_q.tcol;
  assign job_new_band   = image_job ? message_q.band : lookup_next[BAND_BITS-1:0];
  assign job_stride     = frame_descriptor_q[job_tag_q].dst_stride;

  for (genvar k = 0; k < 2; k++) begin : g_frame
    for (genvar c = 0; c < TILE_COLUMNS; c++) begin : g_column
      logic [RANK_BITS-1:0] next_q;

      always_ff @(posedge clk_fabric) begin
        if (table_init && (message_tag == 1'(k))) begin
          next_q <= '0;
        end else if (job_start && (job_new_tag == 1'(k)) && (job_new_column == COLUMN_BITS'(c))) begin
          next_q <= {1'b0, job_new_band} + 1'b1;
        end
      end

      assign next_band[k][c] = next_q;
    end
  end

  // Four bursts a tile, address base + (4r + q) stride + t in 64-byte units
  always_ff @(posedge clk_fabric) begin
    if (link_reset) begin
      job_valid_q <= 1'b0;
    end else if (job_start) begin
      job_valid_q <= 1'b1;
    end else if (push && (job_row_q == 2'd3)) begin
      job_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (job_start) begin
      job_tag_q    <= job_new_tag;
      job_column_q <= job_new_column;
      job_band_q   <= job_new_band;
      job_image_q  <= image_job;
      job_slot_q   <= message_q.slot;
      job_row_q    <= '0;
      job_ready_q  <= 1'b0;
    end else if (job_valid_q && !job_ready_q) begin
      job_offset_q <= OFFSET_BITS'({job_band_q, 2'b00}) * OFFSET_BITS'(job_stride);
      job_base_q   <= frame_descriptor_q[job_tag_q].dst_base + UNIT_BITS'(job_column_q);
      job_ready_q  <= 1'b1;
    end else if (push) begin
      job_offset_q <= job_offset_q + OFFSET_BITS'(job_stride);
      job_row_q    <= job_row_q + 1'b1;
    end
  end

  assign push = job_valid_q && job_ready_q && queue_room && burst_room;

  // Unanswered bursts per frame
  logic response_pop;
  logic response_live;
  logic response_tag;

  always_ff @(posedge clk_fabric) begin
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

  always_ff @(posedge clk_fabric) begin
    if (push) begin
      entry_address_q[tail_q[QUEUE_BITS-1:0]] <= job_base_q + UNIT_BITS'(job_offset_q);
      entry_image_q[tail_q[QUEUE_BITS-1:0]]   <= job_image_q;
      entry_slot_q[tail_q[QUEUE_BITS-1:0]]    <= job_slot_q;
      entry_column_q[tail_q[QUEUE_BITS-1:0]]  <= job_column_q;
      entry_row_q[tail_q[QUEUE_BITS-1:0]]     <= job_row_q;
      entry_tag_q[tail_q[QUEUE_BITS-1:0]]     <= job_tag_q;
    end
  end

  // Release and frame bookkeeping flags
  always_ff @(posedge clk_fabric) begin
    if (link_reset) begin
      entry_release_q <= '0;
      entry_live_q    <= '0;
    end else if (push) begin
      entry_release_q[tail_q[QUEUE_BITS-1:0]] <= job_image_q && (job_row_q == 2'd3);
      entry_live_q[tail_q[QUEUE_BITS-1:0]]    <= 1'b1;
    end
  end

  always_ff @(posedge clk_fabric) begin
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

  // Two half rows buffered or in flight. A read may start in the cycle that
  // frees one, so beats leave every cycle.
  assign read_start = read_available
                   && ((buffered < 3'd2) || ((buffered == 3'd2) && beat_pop))
                   && (!read_last || release_free);

  assign read_info.image        = entry_image_q[read_entry];
  assign read_info.tag          = entry_tag_q[read_entry];
  assign read_info.burst        = read_pointer_q;
  assign read_info.last_half    = read_half_q;
  assign read_info.release_slot = read_last && entry_live_q[read_entry];
  assign read_info.column       = entry_column_q[read_entry];
  assign read_info.slot         = entry_slot_q[read_entry];

  always_ff @(posedge clk_fabric) begin
    if (channel_reset) begin
      bank_rd_enable_q <= 1'b0;
      stage_valid_q    <= '0;
    end else begin
      bank_rd_enable_q <= read_start && read_info.image;
      stage_valid_q    <= {stage_valid_q[1:0], read_start};
    end
  end

  // A link reset withdraws the releases still in flight
  always_ff @(posedge clk_fabric) begin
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

  logic [HALF_PIXELS*PIXEL_BITS-1:0] fifo_pixels_q [2];
  logic [QUEUE_BITS:0]               fifo_burst_q  [2];
  logic [1:0]                        fifo_last_q;
  logic                              fifo_write_q;
  logic                              fifo_read_q;
  logic                              beat_high_q;
  logic                              head_ok;
  logic                              head_drop;
  logic                              data_handshake;
  logic [BEAT_PIXELS*PIXEL_BITS-1:0] beat_pixels;

  always_ff @(posedge clk_fabric) begin
    if (stage_valid_q[2]) begin
      fifo_pixels_q[fifo_write_q] <= half_pixels;
      fifo_burst_q[fifo_write_q]  <= stage_info_q[2].burst;
      fifo_last_q[fifo_write_q]   <= stage_info_q[2].last_half;
    end
  end

  // Half rows of dropped bursts are discarded without a beat
  assign head_ok        = (fifo_burst_q[fifo_read_q] - data_pointer_q) < (tail_q - data_pointer_q);
  assign data_valid     = (fifo_count_q != '0) && head_ok;
  assign head_drop      = (fifo_count_q != '0) && !head_ok;
  assign data_handshake = m_axi_wvalid && m_axi_wready;
  assign beat_pop       = (data_handshake && beat_high_q) || head_drop;

  assign data_last_handshake = data_handshake && m_axi_wlast;

  always_ff @(posedge clk_fabric) begin
    if (channel_reset) begin
      fifo_write_q <= 1'b0;
      fifo_read_q  <= 1'b0;
      fifo_count_q <= '0;
      beat_high_q  <= 1'b0;
      data_open_q  <= 1'b0;
    end else begin
      if (stage_valid_q[2]) begin
        fifo_write_q <= !fifo_write_q;
      end
      if (beat_pop) begin
        fifo_read_q <= !fifo_read_q;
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

  assign beat_pixels = fifo_pixels_q[fifo_read_q][beat_high_q*BEAT_PIXELS*PIXEL_BITS +: BEAT_PIXELS*PIXEL_BITS];

  always_comb begin
    for (int i = 0; i < BEAT_PIXELS; i++) begin
      m_axi_wdata[16*i +: 16] = {4'b0000, beat_pixels[i*PIXEL_BITS +: PIXEL_BITS]};
    end
  end

  assign m_axi_wvalid = data_valid && fabric_rst_n_sync;
  assign m_axi_wlast  = fifo_last_q[fifo_read_q] && beat_high_q;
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

  always_ff @(posedge clk_fabric) begin
    if (address_handshake) begin
      response_tag_q[response_write_q[RESPONSE_BITS-1:0]] <= entry_tag_q[address_pointer_q[QUEUE_BITS-1:0]];
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (link_reset) begin
      response_live_q <= '0;
    end else if (address_handshake) begin
      response_live_q[response_write_q[RESPONSE_BITS-1:0]] <= entry_live_q[address_pointer_q[QUEUE_BITS-1:0]];
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (channel_reset) begin
      response_write_q <= '0;
      response_read_q  <= '0;
      axi_error_q      <= 1'b0;
    end else begin
      if (address_handshake) begin
        response_write_q <= response_write_q + 1'b1;
      end
      if (response_pop) begin
        response_read_q <= response_read_q + 1'b1;
      end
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

  always_ff @(posedge clk_fabric) begin
    if (link_reset) begin
      release_valid_q <= 1'b0;
    end else if (release_load) begin
      release_valid_q <= 1'b1;
    end else if (release_message_ready) begin
      release_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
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

endmodule
