// ----------------------------------------------------------------------------
// gdc_tb_isp.sv    ISP pixel stream source for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module gdc_tb_isp
  import gdc_model_pkg::*;
(
  input  logic        clk,
  output logic        tvalid,
  input  logic        tready,
  output logic [47:0] tdata,
  output logic        tuser,
  output logic        tlast
);

  // --------------------------------------------------------------------------
  // Frames to send
  // --------------------------------------------------------------------------

  // Rows of in_w / 4 beats, except those listed in row_length. The idle cycles hold tvalid low between the
  // previous frame's last beat, or the push if later, and this frame's first beat.
  typedef struct packed {
    gdc_image_t  image;
    logic [11:0] in_w;
    logic [15:0] number;
    int          idle_cycles;
  } stream_frame_t;

  stream_frame_t queue[$];

  // Beats up to and including tlast, by frame number and row
  int row_length[int];

  // Beats of the first row of a frame cut by the next tuser, sent without tlast
  int first_row_cut[int];

  // Settings from the test
  int unsigned stall_percent = 0;
  int unsigned random_state  = 32'h1357_9BDF;
  bit          watch_ready   = 0;

  // Counters for the test
  int      beats_accepted  = 0;
  int      frames_started  = 0;
  int      frames_sent     = 0;
  int      frames_queued   = 0;
  longint  first_valid_cycle = 0;
  int      rows_sent       = 0;
  int      row_in_frame    = 0;
  int      beat_in_row     = 0;
  int      ready_drops     = 0;
  realtime first_drop      = 0.0;
  int      first_drop_frame = 0;
  int      first_drop_row  = 0;
  int      drop_runs       = 0;
  bit      dropping        = 0;
  longint  cycles          = 0;
  realtime valid_time      = 0.0;
  realtime first_valid     = 0.0;
  realtime last_valid      = 0.0;
  realtime last_edge       = 0.0;
  bit      mid_row_offered = 0;

  // Edges of each frame's last beat taken and first beat driven, by frame number
  longint  last_beat_edge[int];
  longint  first_offer_edge[int];

  stream_frame_t current;
  bit            busy      = 0;
  int            row       = 0;
  int            beat      = 0;
  int            idle_left = 0;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int beats_in_row(input stream_frame_t frame, input int y);
    int key;
    key = (int'(frame.number) << 12) | y;
    if (y == 0 && first_row_cut.exists(int'(frame.number))) return first_row_cut[int'(frame.number)];
    return row_length.exists(key) ? row_length[key] : int'(frame.in_w) / LANES;
  endfunction

  function automatic bit row_cut(input stream_frame_t frame, input int y);
    return y == 0 && first_row_cut.exists(int'(frame.number));
  endfunction

  function automatic void push(input gdc_image_t image, input int in_w, input int idle_cycles = 0);
    stream_frame_t frame;
    frames_queued++;
    frame.image       = image;
    frame.in_w        = 12'(in_w);
    frame.number      = 16'(frames_queued);
    frame.idle_cycles = idle_cycles;
    queue.push_back(frame);
  endfunction

  // Rows first to last of frame number end after the given beats, early or late
  function automatic void set_row_length(input int number, input int first, input int last, input int beats);
    for (int y = first; y <= last; y++) row_length[(number << 12) | y] = beats;
  endfunction

  // Frame number ends after the given beats of its first row; its image must have one row
  function automatic void cut_first_row(input int number, input int beats);
    first_row_cut[number] = beats;
  endfunction

  function automatic bit idle();
    return !busy && queue.size() == 0 && !tvalid;
  endfunction

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  // tready is sampled at the falling edge and the beat is driven 0.1 ns after the rising edge, so no
  // simulator's ordering of events at the edge changes what the design sees. The source never withdraws
  // a beat: tvalid stays high until the beat is taken.
  localparam realtime DRIVE_DELAY = 0.1;

  logic ready_sampled = 1'b0;

  initial begin
    tvalid = 1'b0;
    tdata  = '0;
    tuser  = 1'b0;
    tlast  = 1'b0;
    forever begin
      bit offer;
      @(negedge clk);
      ready_sampled = tready;
      @(posedge clk);
      cycles++;

      // Time offered and beats taken at this edge
      if (tvalid) begin
        valid_time += $realtime - last_edge;
        last_valid  = $realtime;
      end
      last_edge = $realtime;
      if (watch_ready && tvalid && ready_sampled !== 1'b1) begin
        if (ready_drops == 0) begin
          first_drop       = $realtime;
          first_drop_frame = frames_started;
          first_drop_row   = row;
        end
        if (!dropping) drop_runs++;
        dropping = 1;
        ready_drops++;
      end else begin
        dropping = 0;
      end

      if (tvalid && ready_sampled === 1'b1) begin
        beats_accepted++;
        if (tuser) frames_started++;
        beat++;
        if (beat == beats_in_row(current, row)) begin
          beat = 0;
          row++;
          rows_sent++;
          if (row == int'(current.image.rows)) begin
            busy = 0;
            frames_sent++;
            last_beat_edge[int'(current.number)] = cycles;
          end
        end
      end

      // Next beat
      #(DRIVE_DELAY);
      if (!tvalid || ready_sampled === 1'b1) begin
        if (!busy && queue.size() != 0) begin
          current   = queue.pop_front();
          busy      = 1;
          row       = 0;
          beat      = 0;
          idle_left = current.idle_cycles;
        end

        // Idle cycles draw no random number, which keeps the stall pattern of the beats
        offer = busy && idle_left == 0 && (stall_percent == 0 || (next_random() % 100) >= stall_percent);
        if (idle_left > 0) idle_left--;
        if (offer) begin
          if (!tvalid && valid_time == 0.0) begin
            first_valid       = last_edge;
            first_valid_cycle = cycles;
          end
          tvalid = 1'b1;
          tdata  = image_beat(current.image, beat, row);
          tuser  = (row == 0 && beat == 0);
          tlast  = (beat == beats_in_row(current, row) - 1) && !row_cut(current, row);
          if (tuser && !first_offer_edge.exists(int'(current.number))) first_offer_edge[int'(current.number)] = cycles;
        end else begin
          tvalid = 1'b0;
          tuser  = 1'b0;
          tlast  = 1'b0;
        end
      end
      row_in_frame    = row;
      beat_in_row     = beat;
      mid_row_offered = busy && beat > 0 && beat < beats_in_row(current, row) - 1;
    end
  end

endmodule
