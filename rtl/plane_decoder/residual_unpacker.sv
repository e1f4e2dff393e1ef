// Residual unpacker

module residual_unpacker
  import plane_decoder_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  frame_go,
  input  logic [6:0]            last_column,
  input  logic [1:0]            word_first,
  input  logic [8:0]            word_last,
  input  logic                  decode_available,
  input  logic [127:0]          decode_bases,
  input  logic [15:0]           decode_widths,
  output logic                  decode_take,
  input  logic                  fill,
  input  logic [127:0]          fill_data,
  output logic                  fill_ready,
  input  logic [1:0]            buffer_free,
  output logic                  row_start,
  output logic                  row_start_buffer,
  output logic                  group_valid,
  output logic [GROUP_BITS-1:0] group_bits,
  output logic [3:0]            group_width,
  output logic [31:0]           group_base,
  output logic [1:0]            group_line,
  output logic [1:0]            group_position,
  output logic                  group_complete,
  output logic                  group_shown,
  output logic [8:0]            group_address,
  output logic                  group_buffer,
  output logic                  group_row_end
);

  localparam int GL = GROUP_INDEX_BITS;

  // Read the next header ahead
  logic         next_valid;
  logic [127:0] next_bases;
  logic [15:0]  next_widths;
  logic         tile_load;

  assign decode_take = decode_available && (!next_valid || tile_load);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      next_valid <= 1'b0;
    end else if (decode_take) begin
      next_valid <= 1'b1;
    end else if (tile_load) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_take) begin
      next_bases <= decode_bases;
      next_widths <= decode_widths;
    end
  end

  // Step through the groups of the tile
  logic          tile_valid;
  logic [127:0]  tile_bases;
  logic [15:0]   tile_widths;
  logic [6:0]    tile_column;
  logic          tile_parity;
  logic          tile_last_column;
  logic          tile_first_column;
  logic [6:0]    load_column;
  logic          load_parity;
  logic [GL-1:0] group_index;
  logic [3:0]    width;
  logic [5:0]    byte_pointer;
  logic [2:0]    fill_count;
  logic          advance;
  logic          tile_end;
  logic          subblock_end;
  logic [1:0]    next_subblock;

  assign tile_end = group_index == GL'(GROUPS_PER_TILE - 1);
  assign subblock_end = group_index[SUBBLOCK_SHIFT-1:0] == SUBBLOCK_SHIFT'(GROUPS_PER_SUBBLOCK - 1);
  assign tile_load = next_valid && (!tile_valid || (advance && tile_end));

  // Wrap the sub-block index in two bits so that the width select stays inside the four widths
  assign next_subblock = group_index[GL-1:SUBBLOCK_SHIFT] + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      tile_valid <= 1'b0;
      load_column <= 7'd0;
      load_parity <= 1'b0;
      tile_column <= 7'd0;
      tile_parity <= 1'b0;
      tile_last_column <= 1'b0;
      tile_first_column <= 1'b0;
      group_index <= '0;
      width <= 4'd0;
    end else begin
      if (tile_load) begin
        tile_valid <= 1'b1;
        tile_column <= load_column;
        tile_parity <= load_parity;
        tile_last_column <= load_column == last_column;
        tile_first_column <= load_column == 7'd0;
        load_column <= (load_column == last_column) ? 7'd0 : (load_column + 7'd1);
        load_parity <= load_parity ^ (load_column == last_column);
        group_index <= '0;
        width <= next_widths[3:0];
      end else if (advance) begin
        if (tile_end) begin
          tile_valid <= 1'b0;
        end
        group_index <= group_index + GL'(1);
        if (subblock_end && !tile_end) begin
          width <= tile_widths[4*next_subblock +: 4];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_load) begin
      tile_bases <= next_bases;
      tile_widths <= next_widths;
    end
  end

  // Advance the byte pointer in a ring of four 128-bit slots
  logic [4:0] step;
  logic [4:0] span_end;
  logic [2:0] slots_needed;
  logic [5:0] pointer_next;
  logic       row_ok;

  assign step = 5'({1'b0, width} << (STEP_SHIFT - 3));
  assign span_end = {1'b0, byte_pointer[3:0]} + step;

  // At a tile end the pointer moves past the group to the next beat boundary and frees the padding too.
  // With four lanes the last group can cross into the tile's last beat, which takes three slots.
  always_comb begin
    if (tile_end) begin
      if (!byte_pointer[4] && span_end == 5'd0) begin
        slots_needed = 3'd0;
        pointer_next = byte_pointer;
      end else if (!byte_pointer[4]) begin
        slots_needed = 3'd2;
        pointer_next = {!byte_pointer[5], 5'd0};
      end else if (span_end <= 5'd16) begin
        slots_needed = 3'd1;
        pointer_next = {!byte_pointer[5], 5'd0};
      end else begin
        slots_needed = 3'd3;
        pointer_next = {byte_pointer[5], 5'd0};
      end
    end else begin
      if (step == 5'd0) begin
        slots_needed = 3'd0;
      end else if (span_end > 5'd16) begin
        slots_needed = 3'd2;
      end else begin
        slots_needed = 3'd1;
      end
      pointer_next = byte_pointer + {1'b0, step};
    end
  end

  // Start a tile row only in a released buffer
  assign row_ok = !(tile_first_column && group_index == '0) || buffer_free[tile_parity];
  assign advance = tile_valid && row_ok && fill_count >= slots_needed;
  assign row_start = advance && tile_first_column && group_index == '0;
  assign row_start_buffer = tile_parity;

  // Fill the bit buffer slots
  logic [127:0] slots [4];
  logic [1:0]   fill_slot;
  logic [2:0]   slots_freed;

  assign fill_slot = byte_pointer[5:4] + fill_count[1:0];
  assign fill_ready = fill_count != 3'd4;
  assign slots_freed = advance ? (tile_end ? slots_needed : {2'd0, span_end[4]}) : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      byte_pointer <= 6'd0;
      fill_count <= 3'd0;
    end else begin
      if (advance) begin
        byte_pointer <= pointer_next;
      end
      fill_count <= fill_count + {2'd0, fill} - slots_freed;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (fill && fill_slot == 2'(i)) begin
        slots[i] <= fill_data;
      end
    end
  end

  // Select the 64-bit chunks at the pointer
  logic [63:0]            chunks [8];
  logic [WINDOW_BITS-1:0] window;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      chunks[2*i] = slots[i][63:0];
      chunks[2*i+1] = slots[i][127:64];
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW_BITS; i++) begin
      window[i] = chunks[3'(byte_pointer[5:3] + 3'(i / 64))][i % 64];
    end
  end

  // Register the group and its place in the tile
  logic [1:0] subblock;
  logic [3:0] first_pixel;

  assign subblock = group_index[GL-1:SUBBLOCK_SHIFT];
  assign first_pixel = 4'(group_index[SUBBLOCK_SHIFT-1:0] * LANES);

  logic                   stage1_valid;
  logic [WINDOW_BITS-1:0] stage1_window;
  logic [2:0]             stage1_byte;
  logic [3:0]             stage1_width;
  logic [31:0]            stage1_base;
  logic [1:0]             stage1_line;
  logic [1:0]             stage1_position;
  logic                   stage1_complete;
  logic [8:0]             stage1_word;
  logic                   stage1_buffer;
  logic                   stage1_row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    stage1_window <= window;
    stage1_byte <= byte_pointer[2:0];
    stage1_width <= width;
    stage1_base <= tile_bases[32*subblock +: 32];
    stage1_line <= first_pixel[3:2];
    stage1_position <= first_pixel[1:0];
    stage1_complete <= first_pixel[1:0] == 2'(4 - LANES);
    stage1_word <= {tile_column, subblock};
    stage1_buffer <= tile_parity;
    stage1_row_end <= tile_last_column && tile_end;
  end

  // Shift by bytes inside the chunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_bits <= GROUP_BITS'(stage1_window >> {stage1_byte, 3'd0});
    group_width <= stage1_width;
    group_base <= stage1_base;
    group_line <= stage1_line;
    group_position <= stage1_position;
    group_complete <= stage1_complete;
    group_shown <= stage1_word >= {7'd0, word_first} && stage1_word <= word_last;
    group_address <= stage1_word - {7'd0, word_first};
    group_buffer <= stage1_buffer;
    group_row_end <= stage1_row_end;
  end

endmodule
