// Compositor reference model

package compositor_model;

  typedef bit [255:0] beat_t;
  typedef bit [31:0]  pixel_t;
  typedef bit [23:0]  color_t;
  typedef bit [39:0]  address_t;

  // Register byte addresses
  localparam int REG_ID         = 'h000;
  localparam int REG_CTRL       = 'h004;
  localparam int REG_STATUS     = 'h008;
  localparam int REG_IRQ_STATUS = 'h00C;
  localparam int REG_IRQ_ENABLE = 'h010;
  localparam int REG_FRAME_SIZE = 'h014;
  localparam int REG_BG_COLOR   = 'h018;
  localparam int REG_ZORDER     = 'h01C;
  localparam int REG_PLANE      = 'h100;
  localparam int PLANE_SPAN     = 'h040;

  // Plane register offsets
  localparam int PLANE_CTRL   = 'h00;
  localparam int HDR_BASE_LO  = 'h04;
  localparam int HDR_BASE_HI  = 'h08;
  localparam int PAY_BASE_LO  = 'h0C;
  localparam int PAY_BASE_HI  = 'h10;
  localparam int TILE_LAYOUT  = 'h14;
  localparam int CROP         = 'h18;
  localparam int WIN_POS      = 'h1C;
  localparam int WIN_SIZE     = 'h20;
  localparam int KEY_MIN      = 'h24;
  localparam int KEY_MAX      = 'h28;

  localparam bit [31:0] ID_VALUE          = 32'h5342_4C4D;
  localparam bit [31:0] FRAME_SIZE_RESET  = 32'h0001_0400;
  localparam bit [31:0] ZORDER_RESET      = 32'h0000_00E4;
  localparam bit [31:0] IRQ_MASK          = 32'h0000_1FFF;
  localparam int        IRQ_FRAME_DONE    = 12;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_EXOKAY = 2'b01;
  localparam bit [1:0] RESP_SLVERR = 2'b10;
  localparam bit [1:0] RESP_DECERR = 2'b11;

  function automatic int plane_register(int plane, int offset);
    return REG_PLANE + PLANE_SPAN * plane + offset;
  endfunction

  // Return the readable bits of a pending register, zero for anything else
  function automatic bit [31:0] pending_mask(int address);
    int offset;
    if (address == REG_FRAME_SIZE) return 32'h0FFF_07FF;
    if (address == REG_BG_COLOR) return 32'h00FF_FFFF;
    if (address == REG_ZORDER) return 32'h0000_00FF;
    if (address < REG_PLANE || address >= REG_PLANE + 4 * PLANE_SPAN) return 0;
    offset = (address - REG_PLANE) % PLANE_SPAN;
    case (offset)
      PLANE_CTRL:  return 32'h0000_0003;
      HDR_BASE_LO: return 32'hFFFF_FFE0;
      HDR_BASE_HI: return 32'h0000_00FF;
      PAY_BASE_LO: return 32'hFFFF_FF00;
      PAY_BASE_HI: return 32'h0000_00FF;
      TILE_LAYOUT: return 32'hFFFF_FFFF;
      CROP:        return 32'h0000_000F;
      WIN_POS:     return 32'h0FFF_07FF;
      WIN_SIZE:    return 32'h0FFF_07FF;
      KEY_MIN:     return 32'h00FF_FFFF;
      KEY_MAX:     return 32'h00FF_FFFF;
      default:     return 0;
    endcase
  endfunction

  function automatic bit is_pending_register(int address);
    if (address == REG_FRAME_SIZE || address == REG_BG_COLOR || address == REG_ZORDER) return 1;
    if (address < REG_PLANE || address >= REG_PLANE + 4 * PLANE_SPAN) return 0;
    return ((address - REG_PLANE) % PLANE_SPAN) <= KEY_MAX;
  endfunction

  // Tell the registers that go through the crossing
  function automatic bit is_core_register(int address);
    return address == REG_CTRL || address == REG_STATUS || is_pending_register(address);
  endfunction

  function automatic bit [7:0] div255(int value);
    int rounded;
    rounded = value + 128;
    return 8'((rounded + (rounded >> 8)) >> 8);
  endfunction

  // Pending register set, copied into a frame at CTRL.START
  class register_image;
    bit [31:0] word [1024];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (word[i]) word[i] = 0;
      word[REG_FRAME_SIZE >> 2] = FRAME_SIZE_RESET;
      word[REG_ZORDER >> 2] = ZORDER_RESET;
    endfunction

    function bit [31:0] get(int address);
      return word[(address >> 2) & 1023];
    endfunction

    function void put(int address, bit [31:0] value);
      word[(address >> 2) & 1023] = value & pending_mask(address);
    endfunction

    function register_image copy();
      register_image image;
      image = new();
      image.word = word;
      return image;
    endfunction
  endclass

  // Sparse beat memory with per-beat response codes
  class memory_image;
    beat_t    beat [longint];
    bit [1:0] response [longint];
    byte      kind [longint];
    int       payload_length [longint];

    localparam byte KIND_HEADER = 1;
    localparam byte KIND_PAYLOAD = 2;

    function longint index_of(address_t address);
      return longint'(address[39:5]);
    endfunction

    function void write(address_t address, beat_t data, byte beat_kind);
      longint index;
      index = index_of(address);
      beat[index] = data;
      kind[index] = beat_kind;
    endfunction

    function bit holds(address_t address);
      return beat.exists(index_of(address));
    endfunction

    function byte kind_of(address_t address);
      longint index;
      index = index_of(address);
      return kind.exists(index) ? kind[index] : 0;
    endfunction

    function beat_t read(address_t address);
      longint index;
      index = index_of(address);
      return beat.exists(index) ? beat[index] : '0;
    endfunction

    function bit [1:0] response_of(address_t address);
      longint index;
      index = index_of(address);
      return response.exists(index) ? response[index] : RESP_OKAY;
    endfunction

    function void set_response(address_t address, bit [1:0] code);
      response[index_of(address)] = code;
    endfunction

    // Return the beat as the design stores it, which is zero after an error response
    function beat_t effective(address_t address);
      if (response_of(address) != RESP_OKAY) return '0;
      return read(address);
    endfunction

    function int payload_length_at(address_t address);
      longint index;
      index = index_of(address);
      return payload_length.exists(index) ? payload_length[index] : -1;
    endfunction
  endclass

  // Tile description used to build memory images
  typedef struct {
    bit [3:0] width [4];
    pixel_t   base [4];
    bit [7:0] residual [4][16][4];
    bit       all_ones;
  } tile_description_t;

  function automatic int decoded_width(bit [3:0] width);
    return width > 8 ? 8 : int'(width);
  endfunction

  function automatic int tile_beats(bit [3:0] width [4]);
    int total;
    total = 0;
    for (int s = 0; s < 4; s++) total += decoded_width(width[s]);
    return (total + 3) / 4;
  endfunction

  function automatic bit [7:0] channel_value(int width, bit [7:0] base, bit [7:0] residual);
    if (width == 0) return base;
    if (width == 8) return residual;
    return base + residual;
  endfunction

  // Compute the pixels a description stands for, without going through memory
  function automatic pixel_t described_pixel(tile_description_t tile, int line, int column);
    int sub_block;
    int width;
    pixel_t value;
    sub_block = column / 4;
    width = tile.all_ones ? 8 : decoded_width(tile.width[sub_block]);
    for (int c = 0; c < 4; c++)
      value[8*c +: 8] = channel_value(width, tile.all_ones ? 8'hFF : tile.base[sub_block][8*c +: 8],
                                      tile.residual[sub_block][4 * line + column % 4][c]);
    return value;
  endfunction

  // Write one tile's header and payload beats
  function automatic void encode_tile(memory_image memory, address_t header_address, address_t payload_address,
                                      tile_description_t tile);
    beat_t header;
    bit [2047:0] stream;
    int position;
    int beats;
    bit [3:0] width [4];

    header = '0;
    for (int s = 0; s < 4; s++) begin
      header[32*s +: 32] = tile.base[s];
      header[128 + 4*s +: 4] = tile.width[s];
    end
    if (tile.all_ones) header = '1;
    for (int s = 0; s < 4; s++) width[s] = tile.all_ones ? 4'hF : tile.width[s];
    memory.write(header_address, header, memory_image::KIND_HEADER);

    stream = '0;
    position = 0;
    for (int s = 0; s < 4; s++) begin
      int w;
      w = decoded_width(width[s]);
      for (int k = 0; k < 16; k++)
        for (int c = 0; c < 4; c++) begin
          for (int b = 0; b < w; b++) stream[position + b] = tile.residual[s][k][c][b];
          position += w;
        end
    end

    beats = tile_beats(width);
    for (int b = 0; b < beats; b++)
      memory.write(payload_address + address_t'(32 * b), stream[256*b +: 256], memory_image::KIND_PAYLOAD);
    memory.payload_length[memory.index_of(payload_address)] = beats;
  endfunction

  // Decode one tile from memory as the design sees it
  function automatic void decode_tile(memory_image memory, address_t header_address, address_t payload_address,
                                      output pixel_t pixels [64], output int beats, output bit wide);
    beat_t header;
    bit [2047:0] stream;
    int width [4];
    int total;
    int position;

    header = memory.effective(header_address);
    total = 0;
    wide = 0;
    for (int s = 0; s < 4; s++) begin
      width[s] = int'(header[128 + 4*s +: 4]);
      if (width[s] > 8) begin
        width[s] = 8;
        wide = 1;
      end
      total += width[s];
    end
    beats = (total + 3) / 4;

    stream = '0;
    for (int b = 0; b < beats; b++) stream[256*b +: 256] = memory.effective(payload_address + address_t'(32 * b));

    position = 0;
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 16; k++) begin
        int line;
        int column;
        line = k / 4;
        column = 4 * s + k % 4;
        for (int c = 0; c < 4; c++) begin
          bit [7:0] residual;
          residual = 0;
          for (int b = 0; b < width[s]; b++) residual[b] = stream[position + b];
          position += width[s];
          pixels[16 * line + column][8*c +: 8] = channel_value(width[s], header[32*s + 8*c +: 8], residual);
        end
      end
  endfunction

  typedef struct {
    bit       enable;
    bit       key_enable;
    address_t header_base;
    address_t payload_base;
    int       stride;
    int       first_column;
    int       crop;
    int       x0;
    int       y0;
    int       width;
    int       height;
    color_t   key_min;
    color_t   key_max;
  } plane_settings_t;

  function automatic plane_settings_t plane_settings(register_image registers, int plane);
    plane_settings_t settings;
    bit [31:0] value;
    value = registers.get(plane_register(plane, PLANE_CTRL));
    settings.enable = value[0];
    settings.key_enable = value[1];
    settings.header_base = {registers.get(plane_register(plane, HDR_BASE_HI))[7:0],
                            registers.get(plane_register(plane, HDR_BASE_LO))[31:5], 5'b0};
    settings.payload_base = {registers.get(plane_register(plane, PAY_BASE_HI))[7:0],
                             registers.get(plane_register(plane, PAY_BASE_LO))[31:8], 8'b0};
    value = registers.get(plane_register(plane, TILE_LAYOUT));
    settings.stride = int'(value[15:0]);
    settings.first_column = int'(value[31:16]);
    settings.crop = int'(registers.get(plane_register(plane, CROP))[3:0]);
    value = registers.get(plane_register(plane, WIN_POS));
    settings.x0 = int'(value[10:0]);
    settings.y0 = int'(value[27:16]);
    value = registers.get(plane_register(plane, WIN_SIZE));
    settings.width = int'(value[10:0]);
    settings.height = int'(value[27:16]);
    settings.key_min = registers.get(plane_register(plane, KEY_MIN))[23:0];
    settings.key_max = registers.get(plane_register(plane, KEY_MAX))[23:0];
    return settings;
  endfunction

  // Expected output of one frame
  class frame_model;
    memory_image     memory;
    int              frame_width;
    int              frame_height;
    color_t          background;
    bit [7:0]        zorder;
    plane_settings_t plane [4];
    pixel_t          tile_pixel [longint];
    bit              tile_decoded [longint];
    string           name;
    bit              measured;
    bit              full_rate;
    int              steady_line;

    function new(memory_image memory, register_image registers, string name);
      bit [31:0] value;
      this.memory = memory;
      this.name = name;
      value = registers.get(REG_FRAME_SIZE);
      frame_width = int'(value[10:0]);
      frame_height = int'(value[27:16]);
      background = registers.get(REG_BG_COLOR)[23:0];
      zorder = registers.get(REG_ZORDER)[7:0];
      for (int p = 0; p < 4; p++) plane[p] = plane_settings(registers, p);
      measured = 0;
      full_rate = 0;
      steady_line = 0;
    endfunction

    function int pixels();
      return frame_width * frame_height;
    endfunction

    function address_t tile_index(int p, int row, int column);
      return address_t'(row) * address_t'(plane[p].stride) + address_t'(plane[p].first_column) + address_t'(column);
    endfunction

    function address_t header_address(int p, address_t index);
      return plane[p].header_base + {index[34:0], 5'b0};
    endfunction

    function address_t payload_address(int p, address_t index);
      return plane[p].payload_base + {index[31:0], 8'b0};
    endfunction

    // Window part that the plane fetches
    function void fetched_extent(int p, output int rows, output int columns);
      int visible_width;
      int visible_height;
      rows = 0;
      columns = 0;
      if (!plane[p].enable || plane[p].width == 0 || plane[p].height == 0) return;
      if (plane[p].x0 >= frame_width || plane[p].y0 >= frame_height) return;
      visible_width = plane[p].width < frame_width - plane[p].x0 ? plane[p].width : frame_width - plane[p].x0;
      visible_height = plane[p].height < frame_height - plane[p].y0 ? plane[p].height : frame_height - plane[p].y0;
      rows = (visible_height + 3) / 4;
      columns = (plane[p].crop + visible_width + 15) / 16;
    endfunction

    function pixel_t plane_pixel(int p, int x, int y);
      int u;
      int v;
      int position;
      address_t index;
      longint key;
      if (!plane[p].enable || plane[p].width == 0 || plane[p].height == 0) return 0;
      if (x < plane[p].x0 || x >= plane[p].x0 + plane[p].width) return 0;
      if (y < plane[p].y0 || y >= plane[p].y0 + plane[p].height) return 0;
      u = x - plane[p].x0;
      v = y - plane[p].y0;
      position = plane[p].crop + u;
      index = tile_index(p, v / 4, position / 16);
      key = (longint'(p) << 46) | (longint'(index) << 6);
      if (!tile_decoded.exists(key)) begin
        pixel_t pixels [64];
        int beats;
        bit wide;
        decode_tile(memory, header_address(p, index), payload_address(p, index), pixels, beats, wide);
        for (int k = 0; k < 64; k++) tile_pixel[key | k] = pixels[k];
        tile_decoded[key] = 1;
      end
      return tile_pixel[key | longint'(16 * (v % 4) + position % 16)];
    endfunction

    function bit keyed(int p, pixel_t value);
      if (!plane[p].key_enable) return 0;
      for (int c = 0; c < 3; c++)
        if (value[8*c +: 8] < plane[p].key_min[8*c +: 8] || value[8*c +: 8] > plane[p].key_max[8*c +: 8]) return 0;
      return 1;
    endfunction

    function color_t output_pixel(int x, int y);
      int destination [3];
      for (int c = 0; c < 3; c++) destination[c] = int'(background[8*c +: 8]);
      for (int level = 0; level < 4; level++) begin
        int p;
        pixel_t source;
        p = int'(zorder[2*level +: 2]);
        source = plane_pixel(p, x, y);
        if (keyed(p, source)) source = 0;
        for (int c = 0; c < 3; c++)
          destination[c] = int'(source[8*c +: 8]) + int'(div255(destination[c] * (255 - int'(source[31:24]))));
      end
      return {destination[2][7:0], destination[1][7:0], destination[0][7:0]};
    endfunction

    // Sum the beats a plane must request in this frame, and the flags its tiles raise
    function void fetch_totals(int p, output int header_beats, output int payload_beats, output bit wide,
                               output bit error);
      int rows;
      int columns;
      fetched_extent(p, rows, columns);
      header_beats = 0;
      payload_beats = 0;
      wide = 0;
      error = 0;
      for (int r = 0; r < rows; r++)
        for (int c = 0; c < columns; c++) begin
          address_t index;
          address_t header;
          address_t payload;
          pixel_t pixels [64];
          int beats;
          bit tile_wide;
          index = tile_index(p, r, c);
          header = header_address(p, index);
          payload = payload_address(p, index);
          decode_tile(memory, header, payload, pixels, beats, tile_wide);
          header_beats++;
          payload_beats += beats;
          wide |= tile_wide;
          if (memory.response_of(header) != RESP_OKAY) error = 1;
          for (int b = 0; b < beats; b++)
            if (memory.response_of(payload + address_t'(32 * b)) != RESP_OKAY) error = 1;
        end
    endfunction
  endclass

  // Deterministic generator shared by every simulator
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    // Return a valid premultiplied pixel
    function pixel_t pixel();
      int alpha;
      pixel_t value;
      case (range(0, 9))
        0: return 0;
        1, 2, 3: alpha = 255;
        default: alpha = range(0, 255);
      endcase
      value[31:24] = 8'(alpha);
      for (int c = 0; c < 3; c++) value[8*c +: 8] = 8'(range(0, alpha));
      return value;
    endfunction
  endclass

  // Fill one sub-block so that every decoded pixel is a valid premultiplied pixel
  function automatic void fill_sub_block(random_source random, ref tile_description_t tile, input int s);
    int w;
    int limit;
    w = tile.all_ones ? 8 : decoded_width(tile.width[s]);
    limit = (1 << w) - 1;
    tile.base[s] = random.pixel();
    for (int k = 0; k < 16; k++)
      for (int c = 0; c < 4; c++) tile.residual[s][k][c] = 0;
    if (w == 0) return;
    if (w == 8) begin
      for (int k = 0; k < 16; k++) begin
        pixel_t value;
        value = random.pixel();
        for (int c = 0; c < 4; c++) tile.residual[s][k][c] = value[8*c +: 8];
      end
      return;
    end
    case (random.range(0, 5))
      // opaque, colour channels wrap freely
      0, 1, 2: begin
        tile.base[s][31:24] = 8'hFF;
        for (int k = 0; k < 16; k++)
          for (int c = 0; c < 3; c++) tile.residual[s][k][c] = 8'(random.range(0, limit));
      end
      // translucent, no wrap
      3, 4: begin
        int alpha;
        alpha = random.range(limit, 255 - limit);
        tile.base[s][31:24] = 8'(alpha);
        for (int c = 0; c < 3; c++) tile.base[s][8*c +: 8] = 8'(random.range(0, alpha - limit));
        for (int k = 0; k < 16; k++)
          for (int c = 0; c < 4; c++) tile.residual[s][k][c] = 8'(random.range(0, limit));
      end
      // alpha wraps to a small value
      default: begin
        int offset;
        offset = random.range(1, limit);
        tile.base[s] = {8'(256 - offset), 24'h0};
        for (int k = 0; k < 16; k++) begin
          int alpha;
          alpha = random.range(0, limit - offset);
          tile.residual[s][k][3] = 8'(alpha + offset);
          for (int c = 0; c < 3; c++) tile.residual[s][k][c] = 8'(random.range(0, alpha));
        end
      end
    endcase
  endfunction

  // Width sets that put every width in every sub-block and give the sums 1, 2, 3, 5 and 31
  localparam int COVERAGE_TILES = 30;

  function automatic void coverage_widths(int n, output bit [3:0] width [4]);
    int k;
    k = n % COVERAGE_TILES;
    if (k < 9) begin
      for (int s = 0; s < 4; s++) width[s] = 4'((k + 2 * s + s / 2) % 9);
      return;
    end
    case (k)
      9:  width = '{4'd1, 4'd0, 4'd0, 4'd0};
      10: width = '{4'd0, 4'd1, 4'd0, 4'd0};
      11: width = '{4'd0, 4'd0, 4'd1, 4'd0};
      12: width = '{4'd0, 4'd0, 4'd0, 4'd1};
      13: width = '{4'd1, 4'd1, 4'd0, 4'd0};
      14: width = '{4'd0, 4'd2, 4'd0, 4'd0};
      15: width = '{4'd0, 4'd0, 4'd1, 4'd1};
      16: width = '{4'd1, 4'd1, 4'd1, 4'd0};
      17: width = '{4'd0, 4'd0, 4'd0, 4'd3};
      18: width = '{4'd2, 4'd0, 4'd1, 4'd0};
      19: width = '{4'd2, 4'd0, 4'd3, 4'd0};
      20: width = '{4'd1, 4'd1, 4'd1, 4'd2};
      21: width = '{4'd0, 4'd0, 4'd0, 4'd5};
      22: width = '{4'd8, 4'd8, 4'd8, 4'd7};
      23: width = '{4'd7, 4'd8, 4'd8, 4'd8};
      24: width = '{4'd8, 4'd7, 4'd8, 4'd8};
      25: width = '{4'd8, 4'd8, 4'd7, 4'd8};
      26: width = '{4'd0, 4'd0, 4'd0, 4'd0};
      27: width = '{4'd8, 4'd8, 4'd8, 4'd8};
      28: width = '{4'd0, 4'd5, 4'd0, 4'd0};
      default: width = '{4'd3, 4'd1, 4'd1, 4'd0};
    endcase
  endfunction

  typedef enum int {
    WIDTHS_RANDOM,
    WIDTHS_RAW,
    WIDTHS_COVERAGE,
    WIDTHS_LOW,
    WIDTHS_WIDE,
    WIDTHS_ALL_ONES,
    WIDTHS_OPAQUE_RAW
  } width_policy_t;

  // Layer in memory with tile (r, c) at index r * stride + c, built from column first_column onwards
  class layer_image;
    address_t          header_base;
    address_t          payload_base;
    int                stride;
    int                rows;
    int                first_column;
    int                columns;
    tile_description_t tile [longint];

    function new(address_t header_base, address_t payload_base, int stride, int rows, int first_column,
                 int columns);
      this.header_base = header_base;
      this.payload_base = payload_base;
      this.stride = stride;
      this.rows = rows;
      this.first_column = first_column;
      this.columns = columns;
    endfunction

    function void build(memory_image memory, random_source random, width_policy_t policy, int offset);
      for (int r = 0; r < rows; r++)
        for (int c = first_column; c < first_column + columns; c++) begin
          tile_description_t description;
          address_t index;
          int n;
          n = offset + r * columns + c;
          description.all_ones = 0;
          case (policy)
            WIDTHS_RAW, WIDTHS_OPAQUE_RAW: for (int s = 0; s < 4; s++) description.width[s] = 8;
            WIDTHS_COVERAGE: coverage_widths(n, description.width);
            WIDTHS_LOW: for (int s = 0; s < 4; s++) description.width[s] = 4'(random.range(0, 2));
            WIDTHS_WIDE: for (int s = 0; s < 4; s++) description.width[s] = 4'(random.range(0, 15));
            WIDTHS_ALL_ONES: description.all_ones = random.chance(50);
            default: for (int s = 0; s < 4; s++) description.width[s] = 4'(random.range(0, 8));
          endcase
          if (policy == WIDTHS_ALL_ONES && !description.all_ones)
            for (int s = 0; s < 4; s++) description.width[s] = 4'(random.range(0, 8));
          for (int s = 0; s < 4; s++) fill_sub_block(random, description, s);
          if (policy == WIDTHS_OPAQUE_RAW)
            for (int s = 0; s < 4; s++)
              for (int k = 0; k < 16; k++) description.residual[s][k][3] = 8'hFF;
          index = address_t'(r) * address_t'(stride) + address_t'(c);
          tile[longint'(index)] = description;
          encode_tile(memory, header_base + {index[34:0], 5'b0}, payload_base + {index[31:0], 8'b0}, description);
        end
    endfunction

    // Pixel at layer coordinates, from the descriptions alone
    function pixel_t pixel(int x, int y);
      address_t index;
      index = address_t'(y / 4) * address_t'(stride) + address_t'(x / 16);
      return described_pixel(tile[longint'(index)], y % 4, x % 16);
    endfunction

    function address_t header_address(int row, int column);
      address_t index;
      index = address_t'(row) * address_t'(stride) + address_t'(column);
      return header_base + {index[34:0], 5'b0};
    endfunction

    function address_t payload_address(int row, int column);
      address_t index;
      index = address_t'(row) * address_t'(stride) + address_t'(column);
      return payload_base + {index[31:0], 8'b0};
    endfunction
  endclass

endpackage
