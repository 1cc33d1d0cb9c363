// ----------------------------------------------------------------------------
// gdc_model_pkg.sv    Bit-exact reference model of the warp engine
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package gdc_model_pkg;

  // Every function carries Verilator's no_inline_task pragma. Inlined at each call, these functions made
  // the testbench's C++ build many times larger and slower.

  // --------------------------------------------------------------------------
  // Sizes and formats
  // --------------------------------------------------------------------------

  localparam int LANES         = 4;
  localparam int TILE_WIDTH    = 32;
  localparam int TILE_HEIGHT   = 4;
  localparam int GUARD_LSB     = 512;
  localparam int EXTENT_LIMIT  = 47448;
  localparam int SKEW_LIMIT    = 1638;
  localparam int MAX_TCOLS     = 40;
  localparam int MAX_BANDS     = 512;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_EVENT       = 12'h00C;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h010;
  localparam logic [11:0] REG_IN_SIZE     = 12'h020;
  localparam logic [11:0] REG_OUT_SIZE    = 12'h024;
  localparam logic [11:0] REG_FWD_A       = 12'h030;
  localparam logic [11:0] REG_FWD_B       = 12'h034;
  localparam logic [11:0] REG_FWD_C       = 12'h038;
  localparam logic [11:0] REG_FWD_D       = 12'h03C;
  localparam logic [11:0] REG_FWD_E       = 12'h040;
  localparam logic [11:0] REG_FWD_F       = 12'h044;
  localparam logic [11:0] REG_INV_P       = 12'h050;
  localparam logic [11:0] REG_INV_Q       = 12'h054;
  localparam logic [11:0] REG_INV_R       = 12'h058;
  localparam logic [11:0] REG_INV_S       = 12'h05C;
  localparam logic [11:0] REG_INV_T       = 12'h060;
  localparam logic [11:0] REG_INV_W       = 12'h064;
  localparam logic [11:0] REG_DST_BASE    = 12'h070;
  localparam logic [11:0] REG_DST_STRIDE  = 12'h074;
  localparam logic [11:0] REG_FILL        = 12'h078;
  localparam logic [11:0] REG_COMMIT      = 12'h07C;
  localparam logic [11:0] REG_PLL_CFG     = 12'h080;

  // EVENT bits
  localparam int EVENT_FRAME_DONE    = 0;
  localparam int EVENT_AXI_ERROR     = 1;
  localparam int EVENT_COEF_ERROR    = 2;
  localparam int EVENT_BANK_CONFLICT = 3;
  localparam int EVENT_STREAM_ERROR  = 4;
  localparam int EVENT_SLOT_MISS     = 5;

  // STATUS bits
  localparam int STATUS_BUSY           = 0;
  localparam int STATUS_COMMIT_PENDING = 1;
  localparam int STATUS_PLL_PENDING    = 2;
  localparam int STATUS_PLL_LOCK       = 3;
  localparam int STATUS_CORE_READY     = 4;

  localparam logic [31:0] ID_VALUE       = 32'h4744_0104;
  localparam logic [31:0] PLL_CFG_RESET  = 32'h0000_0535;

  // Set registers in write order
  localparam int SET_REGISTERS = 17;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------

  // One register set, field for field as written over the bus
  typedef struct packed {
    logic [11:0]        in_w;
    logic [11:0]        in_h;
    logic [5:0]         out_tcols;
    logic [9:0]         out_bands;
    logic signed [17:0] a;
    logic signed [17:0] b;
    logic signed [27:0] c;
    logic signed [17:0] d;
    logic signed [17:0] e;
    logic signed [27:0] f;
    logic signed [19:0] p;
    logic signed [19:0] q;
    logic signed [31:0] r;
    logic signed [19:0] s;
    logic signed [19:0] t;
    logic signed [31:0] w;
    logic [31:0]        dst_base;
    logic [15:0]        dst_stride;
    logic [11:0]        fill;
  } gdc_set_t;

  // Input image as the source sends it and as the frame takes it
  typedef struct packed {
    logic [31:0] seed;
    logic [11:0] pixel_max;
    logic [11:0] rows;
  } gdc_image_t;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  function automatic longint wrap24(input longint value);
    /* verilator no_inline_task */
    logic signed [23:0] low;
    low = value[23:0];
    return longint'(low);
  endfunction

  // round12(z) = floor(z / 16 + 1/2), from 16 to 12 fraction bits
  function automatic longint round12(input longint value);
    /* verilator no_inline_task */
    return (value + 8) >>> 4;
  endfunction

  function automatic longint absolute(input longint value);
    /* verilator no_inline_task */
    return (value < 0) ? -value : value;
  endfunction

  // --------------------------------------------------------------------------
  // Input image
  // --------------------------------------------------------------------------

  function automatic logic [11:0] image_pixel(input gdc_image_t image, input int x, input int y);
    /* verilator no_inline_task */
    int unsigned hash;
    hash = image.seed ^ (int'(x) * 32'h9E37_79B1) ^ (int'(y) * 32'h85EB_CA77);
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h7FEB_352D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846C_A68B;
    hash = hash ^ (hash >> 16);
    return 12'(hash % (int'(image.pixel_max) + 1));
  endfunction

  function automatic logic [47:0] image_beat(input gdc_image_t image, input int k, input int y);
    /* verilator no_inline_task */
    logic [47:0] beat;
    for (int i = 0; i < LANES; i++) begin
      beat[12*i +: 12] = image_pixel(image, LANES * k + i, y);
    end
    return beat;
  endfunction

  // --------------------------------------------------------------------------
  // Commit checks
  // --------------------------------------------------------------------------

  function automatic bit commit_accepted(input gdc_set_t set);
    /* verilator no_inline_task */
    longint a, b, d, e;
    a = set.a;
    b = set.b;
    d = set.d;
    e = set.e;
    if (a <= 0 || e <= 0)                                        return 0;
    if (absolute(a) + absolute(b) > EXTENT_LIMIT)                return 0;
    if (absolute(d) + absolute(e) > EXTENT_LIMIT)                return 0;
    if (absolute(b) > SKEW_LIMIT || absolute(d) > SKEW_LIMIT)    return 0;
    if (set.in_w % 4 != 0 || set.in_w < 256 || set.in_w > 2048) return 0;
    if (set.in_h < 2 || set.in_h > 2048)                         return 0;
    if (set.out_tcols < 1 || set.out_tcols > MAX_TCOLS)          return 0;
    if (set.out_bands < 1 || set.out_bands > MAX_BANDS)          return 0;
    if (int'(set.dst_stride[15:6]) < int'(set.out_tcols))        return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Corner accumulators and nomination
  // --------------------------------------------------------------------------

  // Accumulator of one corner (dx, dy) of lane l at beat k of row y, 12 fraction bits
  function automatic longint corner_accumulator(input gdc_set_t set, input bit axis_v, input int y, input int k,
                                                input int l, input int dx, input int dy);
    /* verilator no_inline_task */
    longint gain_x, gain_y, offset, base, step;
    gain_x = axis_v ? longint'(set.d) : longint'(set.a);
    gain_y = axis_v ? longint'(set.e) : longint'(set.b);
    offset = axis_v ? longint'(set.f) : longint'(set.c);
    base   = gain_x * (l - 1 + dx) + gain_y * (y - 1 + dy) + offset;
    step   = round12(LANES * gain_x);
    return wrap24(round12(base) + longint'(k) * step);
  endfunction

  // Candidate of one axis: floor(max + G) when it lies at or above min - G
  function automatic bit axis_nominate(input longint corner[4], output longint candidate);
    /* verilator no_inline_task */
    longint low, high;
    low  = corner[0];
    high = corner[0];
    for (int i = 1; i < 4; i++) begin
      if (corner[i] < low)  low  = corner[i];
      if (corner[i] > high) high = corner[i];
    end
    candidate = (high + GUARD_LSB) >>> 12;
    return (candidate * 4096) >= (low - GUARD_LSB);
  endfunction

  function automatic bit window_exists(input gdc_set_t set, input int y, input int k, input int l);
    /* verilator no_inline_task */
    int x;
    x = LANES * k + l - 1;
    return (x >= 0) && (y >= 1) && (x <= int'(set.in_w) - 2) && (y <= int'(set.in_h) - 1);
  endfunction

  // Point nominated by the window of lane l at beat k of row y
  function automatic bit window_nominate(input gdc_set_t set, input int y, input int k, input int l,
                                         output int u, output int v);
    /* verilator no_inline_task */
    longint corner_u[4];
    longint corner_v[4];
    longint candidate_u, candidate_v;
    bit     hit_u, hit_v;
    for (int corner = 0; corner < 4; corner++) begin
      corner_u[corner] = corner_accumulator(set, 0, y, k, l, corner % 2, corner / 2);
      corner_v[corner] = corner_accumulator(set, 1, y, k, l, corner % 2, corner / 2);
    end
    hit_u = axis_nominate(corner_u, candidate_u);
    hit_v = axis_nominate(corner_v, candidate_v);
    u = int'(candidate_u);
    v = int'(candidate_v);
    if (!hit_u || !hit_v || !window_exists(set, y, k, l)) return 0;
    if (candidate_u < 0 || candidate_u >= TILE_WIDTH * int'(set.out_tcols))  return 0;
    if (candidate_v < 0 || candidate_v >= TILE_HEIGHT * int'(set.out_bands)) return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Inverse map, ownership, weights and interpolation
  // --------------------------------------------------------------------------

  function automatic longint inverse_x(input gdc_set_t set, input longint u, input longint v);
    /* verilator no_inline_task */
    return longint'(set.p) * u + longint'(set.q) * v + longint'(set.r);
  endfunction

  function automatic longint inverse_y(input gdc_set_t set, input longint u, input longint v);
    /* verilator no_inline_task */
    return longint'(set.s) * u + longint'(set.t) * v + longint'(set.w);
  endfunction

  function automatic bit window_owns(input gdc_set_t set, input int u, input int v, input int x, input int y0);
    /* verilator no_inline_task */
    return ((inverse_x(set, u, v) >>> 16) == x) && ((inverse_y(set, u, v) >>> 16) == y0);
  endfunction

  function automatic int weight(input longint position);
    /* verilator no_inline_task */
    return int'((position >>> 6) & 1023);
  endfunction

  function automatic int interpolate(input int p00, input int p10, input int p01, input int p11,
                                     input int fx, input int fy);
    /* verilator no_inline_task */
    longint top, bottom;
    top    = longint'(p00) * (1024 - fx) + longint'(p10) * fx;
    bottom = longint'(p01) * (1024 - fx) + longint'(p11) * fx;
    return int'((top * (1024 - fy) + bottom * fy + (longint'(1) << 19)) >>> 20);
  endfunction

  function automatic int window_value(input gdc_set_t set, input gdc_image_t image, input int u, input int v,
                                      input int x, input int y0);
    /* verilator no_inline_task */
    longint xq, yq;
    xq = inverse_x(set, u, v);
    yq = inverse_y(set, u, v);
    return interpolate(image_pixel(image, x, y0), image_pixel(image, x + 1, y0),
                       image_pixel(image, x, y0 + 1), image_pixel(image, x + 1, y0 + 1),
                       weight(xq), weight(yq));
  endfunction

  // Lane result: the nominated point, kept when the window owns it
  function automatic bit lane_result(input gdc_set_t set, input gdc_image_t image, input int y, input int k,
                                     input int l, output int u, output int v, output int value);
    /* verilator no_inline_task */
    int x;
    x = LANES * k + l - 1;
    value = 0;
    if (!window_nominate(set, y, k, l, u, v)) return 0;
    if (!window_owns(set, u, v, x, y - 1))     return 0;
    value = window_value(set, image, u, v, x, y - 1);
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Expected output frame
  // --------------------------------------------------------------------------

  // Rows that the frame takes: the committed height, or fewer when a new frame cut it short
  function automatic int frame_rows(input gdc_set_t set, input gdc_image_t image);
    /* verilator no_inline_task */
    return (image.rows < set.in_h) ? int'(image.rows) : int'(set.in_h);
  endfunction

  // A frame that the next tuser cuts within its first row holds no window. When the cut comes before the
  // frame's settings switch, the frame is dropped: no tile is written and FRAME_COUNT does not count it. A
  // frame cut after its switch is written as fill and counted.
  function automatic bit cut_frame_dropped(input int rows, input bit before_switch);
    /* verilator no_inline_task */
    return rows <= 1 && before_switch;
  endfunction

  // Interpolated when the exact inverse lies in [0, IN_W - 1) x [0, rows - 1), else the fill value
  function automatic bit pixel_inside(input gdc_set_t set, input gdc_image_t image, input int u, input int v);
    /* verilator no_inline_task */
    longint xq, yq;
    xq = inverse_x(set, u, v);
    yq = inverse_y(set, u, v);
    if (xq < 0 || yq < 0) return 0;
    return ((xq >>> 16) <= longint'(set.in_w) - 2) && ((yq >>> 16) <= longint'(frame_rows(set, image)) - 2);
  endfunction

  function automatic int expected_pixel(input gdc_set_t set, input gdc_image_t image, input int u, input int v);
    /* verilator no_inline_task */
    if (!pixel_inside(set, image, u, v)) return int'(set.fill);
    return window_value(set, image, u, v, int'(inverse_x(set, u, v) >>> 16), int'(inverse_y(set, u, v) >>> 16));
  endfunction

  function automatic int grid_width(input gdc_set_t set);
    /* verilator no_inline_task */
    return TILE_WIDTH * int'(set.out_tcols);
  endfunction

  function automatic int grid_height(input gdc_set_t set);
    /* verilator no_inline_task */
    return TILE_HEIGHT * int'(set.out_bands);
  endfunction

  // Whole output grid, row by row
  function automatic void expected_frame(input gdc_set_t set, input gdc_image_t image, ref int frame[]);
    /* verilator no_inline_task */
    int width;
    width = grid_width(set);
    frame = new[width * grid_height(set)];
    for (int v = 0; v < grid_height(set); v++) begin
      for (int u = 0; u < width; u++) begin
        frame[v * width + u] = expected_pixel(set, image, u, v);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Tile band limits
  // --------------------------------------------------------------------------

  function automatic int first_row(input gdc_set_t set, input int t, input int r);
    /* verilator no_inline_task */
    longint low, corner;
    low = inverse_y(set, TILE_WIDTH * t, TILE_HEIGHT * r);
    corner = inverse_y(set, TILE_WIDTH * t + TILE_WIDTH - 1, TILE_HEIGHT * r);
    if (corner < low) low = corner;
    return int'(low >>> 16) + 1;
  endfunction

  function automatic int last_row(input gdc_set_t set, input int t, input int r);
    /* verilator no_inline_task */
    longint high, corner;
    high = inverse_y(set, TILE_WIDTH * t, TILE_HEIGHT * r + TILE_HEIGHT - 1);
    corner = inverse_y(set, TILE_WIDTH * t + TILE_WIDTH - 1, TILE_HEIGHT * r + TILE_HEIGHT - 1);
    if (corner > high) high = corner;
    return int'(high >>> 16) + 1;
  endfunction

  // --------------------------------------------------------------------------
  // AXI tile writes
  // --------------------------------------------------------------------------

  function automatic logic [31:0] tile_row_address(input gdc_set_t set, input int t, input int r, input int q);
    /* verilator no_inline_task */
    logic [31:0] base, stride;
    base   = {set.dst_base[31:6], 6'd0};
    stride = {16'd0, set.dst_stride[15:6], 6'd0};
    return base + (TILE_HEIGHT * r + q) * stride + 64 * t;
  endfunction

  function automatic logic [127:0] pack_beat(input int pixel[8]);
    /* verilator no_inline_task */
    logic [127:0] beat;
    for (int i = 0; i < 8; i++) begin
      beat[16*i +: 16] = {4'd0, 12'(pixel[i])};
    end
    return beat;
  endfunction

  function automatic logic [127:0] expected_beat(input gdc_set_t set, input gdc_image_t image, input int t,
                                                 input int r, input int q, input int j);
    /* verilator no_inline_task */
    int pixel[8];
    for (int i = 0; i < 8; i++) begin
      pixel[i] = expected_pixel(set, image, TILE_WIDTH * t + 8 * j + i, TILE_HEIGHT * r + q);
    end
    return pack_beat(pixel);
  endfunction

  // Bytes from the first to the end of the last tile row of a frame
  function automatic longint frame_span(input gdc_set_t set);
    /* verilator no_inline_task */
    return longint'(grid_height(set) - 1) * set.dst_stride[15:6] * 64 + 64 * set.out_tcols;
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  function automatic gdc_set_t reset_set();
    /* verilator no_inline_task */
    gdc_set_t set;
    set.in_w       = 12'd2048;
    set.in_h       = 12'd1536;
    set.out_tcols  = 6'd40;
    set.out_bands  = 10'd240;
    set.a          = 18'sh0A000;
    set.b          = 18'sh0;
    set.c          = 28'sh0;
    set.d          = 18'sh0;
    set.e          = 18'sh0A000;
    set.f          = 28'sh0;
    set.p          = 20'sh1999A;
    set.q          = 20'sh0;
    set.r          = 32'sh0;
    set.s          = 20'sh0;
    set.t          = 20'sh1999A;
    set.w          = 32'sh0;
    set.dst_base   = 32'h0;
    set.dst_stride = 16'h0A00;
    set.fill       = 12'h0;
    return set;
  endfunction

  function automatic logic [11:0] set_register_address(input int index);
    /* verilator no_inline_task */
    case (index)
      0:       return REG_IN_SIZE;
      1:       return REG_OUT_SIZE;
      2:       return REG_FWD_A;
      3:       return REG_FWD_B;
      4:       return REG_FWD_C;
      5:       return REG_FWD_D;
      6:       return REG_FWD_E;
      7:       return REG_FWD_F;
      8:       return REG_INV_P;
      9:       return REG_INV_Q;
      10:      return REG_INV_R;
      11:      return REG_INV_S;
      12:      return REG_INV_T;
      13:      return REG_INV_W;
      14:      return REG_DST_BASE;
      15:      return REG_DST_STRIDE;
      default: return REG_FILL;
    endcase
  endfunction

  // Bus value of one set register, reserved bits zero
  function automatic logic [31:0] set_register_value(input gdc_set_t set, input logic [11:0] address);
    /* verilator no_inline_task */
    case (address)
      REG_IN_SIZE:    return {4'd0, set.in_h, 4'd0, set.in_w};
      REG_OUT_SIZE:   return {6'd0, set.out_bands, 10'd0, set.out_tcols};
      REG_FWD_A:      return 32'(set.a);
      REG_FWD_B:      return 32'(set.b);
      REG_FWD_C:      return 32'(set.c);
      REG_FWD_D:      return 32'(set.d);
      REG_FWD_E:      return 32'(set.e);
      REG_FWD_F:      return 32'(set.f);
      REG_INV_P:      return 32'(set.p);
      REG_INV_Q:      return 32'(set.q);
      REG_INV_R:      return 32'(set.r);
      REG_INV_S:      return 32'(set.s);
      REG_INV_T:      return 32'(set.t);
      REG_INV_W:      return 32'(set.w);
      REG_DST_BASE:   return {set.dst_base[31:6], 6'd0};
      REG_DST_STRIDE: return {16'd0, set.dst_stride[15:6], 6'd0};
      REG_FILL:       return {20'd0, set.fill};
      default:        return 32'd0;
    endcase
  endfunction

  // Value read back after a write of data; coefficient fields are sign-extended
  function automatic logic [31:0] register_readback(input logic [11:0] address, input logic [31:0] data);
    /* verilator no_inline_task */
    case (address)
      REG_CTRL:       return {30'd0, data[1:0]};
      REG_IN_SIZE:    return {4'd0, data[27:16], 4'd0, data[11:0]};
      REG_OUT_SIZE:   return {6'd0, data[25:16], 10'd0, data[5:0]};
      REG_FWD_A, REG_FWD_B, REG_FWD_D, REG_FWD_E: return {{14{data[17]}}, data[17:0]};
      REG_FWD_C, REG_FWD_F:                       return {{4{data[27]}}, data[27:0]};
      REG_INV_P, REG_INV_Q, REG_INV_S, REG_INV_T: return {{12{data[19]}}, data[19:0]};
      REG_INV_R, REG_INV_W:                       return data;
      REG_DST_BASE:   return {data[31:6], 6'd0};
      REG_DST_STRIDE: return {16'd0, data[15:6], 6'd0};
      REG_FILL:       return {20'd0, data[11:0]};
      REG_PLL_CFG:    return {15'd0, data[16], 4'd0, data[11:8], 1'b0, data[6:0]};
      default:        return 32'd0;
    endcase
  endfunction

  // Reset value; STATUS has none
  function automatic logic [31:0] register_reset(input logic [11:0] address);
    /* verilator no_inline_task */
    case (address)
      REG_ID:      return ID_VALUE;
      REG_PLL_CFG: return PLL_CFG_RESET;
      default:     return set_register_value(reset_set(), address);
    endcase
  endfunction

  function automatic bit set_from_register(inout gdc_set_t set, input logic [11:0] address, input logic [31:0] data);
    /* verilator no_inline_task */
    case (address)
      REG_IN_SIZE:    begin set.in_w = data[11:0]; set.in_h = data[27:16]; end
      REG_OUT_SIZE:   begin set.out_tcols = data[5:0]; set.out_bands = data[25:16]; end
      REG_FWD_A:      set.a = data[17:0];
      REG_FWD_B:      set.b = data[17:0];
      REG_FWD_C:      set.c = data[27:0];
      REG_FWD_D:      set.d = data[17:0];
      REG_FWD_E:      set.e = data[17:0];
      REG_FWD_F:      set.f = data[27:0];
      REG_INV_P:      set.p = data[19:0];
      REG_INV_Q:      set.q = data[19:0];
      REG_INV_R:      set.r = data;
      REG_INV_S:      set.s = data[19:0];
      REG_INV_T:      set.t = data[19:0];
      REG_INV_W:      set.w = data;
      REG_DST_BASE:   set.dst_base = {data[31:6], 6'd0};
      REG_DST_STRIDE: set.dst_stride = {data[15:6], 6'd0};
      REG_FILL:       set.fill = data[11:0];
      default:        return 0;
    endcase
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Transform from magnification, rotation and offsets
  // --------------------------------------------------------------------------

  function automatic longint to_fixed16(input real value);
    /* verilator no_inline_task */
    return longint'(value * 65536.0);
  endfunction

  // Forward map u = m (cos x - sin y) + offset_u, v = m (sin x + cos y) + offset_v, and its exact inverse,
  // each coefficient rounded to nearest
  function automatic void derive_transform(inout gdc_set_t set, input real magnification, input real rotation_deg,
                                           input real offset_u, input real offset_v);
    /* verilator no_inline_task */
    real angle, cosine, sine, p, q, s, t;
    angle  = rotation_deg * 3.14159265358979323846 / 180.0;
    cosine = $cos(angle);
    sine   = $sin(angle);
    p      = cosine / magnification;
    q      = sine / magnification;
    s      = -sine / magnification;
    t      = cosine / magnification;
    set.a  = 18'(to_fixed16(magnification * cosine));
    set.b  = 18'(to_fixed16(-magnification * sine));
    set.c  = 28'(to_fixed16(offset_u));
    set.d  = 18'(to_fixed16(magnification * sine));
    set.e  = 18'(to_fixed16(magnification * cosine));
    set.f  = 28'(to_fixed16(offset_v));
    set.p  = 20'(to_fixed16(p));
    set.q  = 20'(to_fixed16(q));
    set.r  = 32'(to_fixed16(-(p * offset_u + q * offset_v)));
    set.s  = 20'(to_fixed16(s));
    set.t  = 20'(to_fixed16(t));
    set.w  = 32'(to_fixed16(-(s * offset_u + t * offset_v)));
  endfunction

  // Output grid that holds the mapped image, clipped to the block's limits
  function automatic void fit_grid(inout gdc_set_t set, input int spare_bands);
    /* verilator no_inline_task */
    longint corner_u, corner_v, u_high, v_high, x, y;
    int     tcols;
    u_high = 0;
    v_high = 0;
    for (int corner = 0; corner < 4; corner++) begin
      x        = (corner % 2) * (longint'(set.in_w) - 1);
      y        = (corner / 2) * (longint'(set.in_h) - 1);
      corner_u = (longint'(set.a) * x + longint'(set.b) * y + longint'(set.c)) >>> 16;
      corner_v = (longint'(set.d) * x + longint'(set.e) * y + longint'(set.f)) >>> 16;
      if (corner_u > u_high) u_high = corner_u;
      if (corner_v > v_high) v_high = corner_v;
    end
    tcols          = int'(u_high) / TILE_WIDTH + 1;
    set.out_tcols  = 6'((tcols > MAX_TCOLS) ? MAX_TCOLS : tcols);
    set.out_bands  = 10'(int'(v_high) / TILE_HEIGHT + 1 + spare_bands);
    set.dst_stride = 16'(64 * int'(set.out_tcols));
  endfunction

  // --------------------------------------------------------------------------
  // PLL
  // --------------------------------------------------------------------------

  // Average output period for a 10 ns reference
  function automatic real pll_period_ns(input logic [31:0] config_value);
    /* verilator no_inline_task */
    if (config_value[16]) return 10.0;
    return 10.0 * real'(config_value[11:8]) / real'(config_value[6:0]);
  endfunction

endpackage
