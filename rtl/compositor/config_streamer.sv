// Partition configuration streamer

module config_streamer
  import compositor_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stream_start,
  input  logic [31:0]       active_word [PLANES][CFG_WORDS],

  // Partition configuration ports
  output logic [PLANES-1:0] cfg_valid,
  output logic [3:0]        cfg_addr [PLANES],
  output logic [31:0]       cfg_data [PLANES],
  output logic [PLANES-1:0] frame_start,

  // Frame start inside the top
  output logic              frame_start_core
);

  logic       streaming;
  logic [3:0] word;
  logic       last_word;
  logic       words_sent;
  logic [31:0] word_data [PLANES];

  assign last_word = word == 4'(CFG_WORDS - 1);

  // Step through the words of every plane in parallel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streaming <= 1'b0;
      word <= 4'd0;
    end else if (stream_start) begin
      streaming <= 1'b1;
      word <= 4'd0;
    end else if (streaming) begin
      streaming <= !last_word;
      word <= last_word ? 4'd0 : word + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= {PLANES{streaming}};
    end
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      word_data[p] = 32'd0;
      for (int w = 0; w < CFG_WORDS; w++) begin
        if (word == 4'(w)) begin
          word_data[p] = active_word[p][w];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PLANES; p++) begin
      cfg_addr[p] <= word;
      cfg_data[p] <= word_data[p];
    end
  end

  // Pulse frame_start in the cycle after the last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_sent <= 1'b0;
      frame_start <= '0;
      frame_start_core <= 1'b0;
    end else begin
      words_sent <= streaming && last_word;
      frame_start <= {PLANES{words_sent}};
      frame_start_core <= words_sent;
    end
  end

endmodule
