// Tile header and payload requests

module tile_requester
  import plane_decoder_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_go,
  input  logic        plane_empty,
  input  logic [34:0] header_start,
  input  logic [15:0] stride,
  input  logic [6:0]  last_column,
  input  logic [9:0]  last_row,
  input  logic        payload_valid,
  input  logic [31:0] payload_address,
  input  logic [3:0]  payload_beats,
  output logic        payload_accept,
  input  logic        header_freed,
  input  logic        order_full,
  output logic        order_push,
  output logic        order_header,
  output logic [2:0]  order_length,
  input  logic        req_credit,
  output logic        req_valid,
  output logic [34:0] req_addr,
  output logic [3:0]  req_len
);

  // Count the request credits
  logic       credit_q;
  logic [1:0] credits;
  logic       issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= 2'(REQ_CREDITS);
    end else begin
      credit_q <= req_credit;
      credits <= credits - {1'b0, issue} + {1'b0, credit_q};
    end
  end

  // Walk the headers of the shown tiles
  logic        walk_active;
  logic [6:0]  walk_column;
  logic [9:0]  walk_row;
  logic [34:0] walk_address;
  logic [34:0] next_row_address;
  logic        burst_ready;
  logic [2:0]  burst_length;
  logic        burst_ends_row;
  logic [4:0]  reserved;

  // Size the next burst by the row end and the 4 KB page
  logic [6:0] columns_left;
  logic [2:0] row_limit;
  logic [2:0] page_limit;

  assign columns_left = last_column - walk_column;
  assign row_limit = (columns_left >= 7'd3) ? 3'd4 : (columns_left[2:0] + 3'd1);
  assign page_limit = (walk_address[6:2] == 5'h1f) ? (3'd4 - {1'b0, walk_address[1:0]}) : 3'd4;

  always_ff @(posedge clk) begin
    burst_length <= (row_limit < page_limit) ? row_limit : page_limit;
    burst_ends_row <= columns_left < 7'd4 && row_limit <= page_limit;
  end

  // Issue a header burst when the store has room for all of it
  logic       header_issue;
  logic [5:0] reserved_after;
  logic [4:0] reserved_issued;
  logic [4:0] reserved_issued_freed;
  logic [4:0] reserved_freed;

  assign reserved_after = {1'b0, reserved} + {3'd0, burst_length};
  assign header_issue = walk_active && burst_ready && credits != 2'd0 && !order_full && reserved_after <= 6'(HEADER_ENTRIES);
  assign payload_accept = payload_valid && credits != 2'd0 && !order_full && !header_issue;
  assign issue = header_issue || payload_accept;

  // Prepare the reservation for each case, so that the late header_freed only selects
  assign reserved_issued = reserved_after[4:0];
  assign reserved_issued_freed = reserved_after[4:0] - 5'd1;
  assign reserved_freed = reserved - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      burst_ready <= 1'b0;
      reserved <= 5'd0;
    end else if (frame_go) begin
      walk_active <= !plane_empty;
      burst_ready <= 1'b0;
      reserved <= 5'd0;
    end else begin
      burst_ready <= walk_active && !header_issue;
      if (header_issue && burst_ends_row && walk_row == last_row) begin
        walk_active <= 1'b0;
      end
      if (header_issue) begin
        reserved <= header_freed ? reserved_issued_freed : reserved_issued;
      end else if (header_freed) begin
        reserved <= reserved_freed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_go) begin
      walk_column <= 7'd0;
      walk_row <= 10'd0;
    end else if (header_issue) begin
      if (burst_ends_row) begin
        walk_column <= 7'd0;
        walk_row <= walk_row + 10'd1;
      end else begin
        walk_column <= walk_column + {4'd0, burst_length};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_go) begin
      walk_address <= header_start;
    end else if (header_issue) begin
      walk_address <= burst_ends_row ? next_row_address : (walk_address + {32'd0, burst_length});
    end
  end

  // Keep the next row's first header address ready
  logic row_step;

  assign row_step = frame_go || (header_issue && burst_ends_row);

  always_ff @(posedge clk) begin
    if (row_step) begin
      next_row_address <= (frame_go ? header_start : next_row_address) + {19'd0, stride};
    end
  end

  // Register the request and record its order
  assign order_push = issue;
  assign order_header = header_issue;
  assign order_length = header_issue ? (burst_length - 3'd1) : 3'(payload_beats - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_addr <= header_issue ? walk_address : {payload_address, 3'd0};
      req_len <= {1'b0, order_length};
    end
  end

endmodule
