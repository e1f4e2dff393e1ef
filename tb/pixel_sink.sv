// Pixel stream sink

`timescale 1ns/1ps

module pixel_sink
  import compositor_model::*;
  import compositor_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [23:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol
);

  random_source random;
  int           phase;
  int           low_length;
  int           high_cycles;
  int           valid_in_reset;
  bit           valid_reported;
  bit           held;
  logic [25:0]  held_beat;

  initial begin
    random = new(seed_plusarg() * 13 + 5);
    phase = 0;
    low_length = 0;
    high_cycles = 0;
    valid_in_reset = 0;
    valid_reported = 0;
    held = 0;
    held_beat = 0;
    pix_ready = 1;
  end

  // Choose pix_ready for the next cycle
  function automatic bit next_ready();
    phase++;
    case (ready_pattern)
      READY_RANDOM: return random.chance(60);
      READY_ALTERNATE: return phase[0];
      READY_SPARSE: return random.chance(12);
      READY_BURSTS: begin
        if (phase >= 1200) phase = 0;
        if (phase == 1) low_length = random.range(20, 400);
        return phase > low_length;
      end
      default: return 1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      held = 0;
      high_cycles = 0;
      valid_in_reset++;
      if (valid_in_reset > RESET_GRACE_CYCLES && pix_valid !== 1'b0 && !valid_reported) begin
        valid_reported = 1;
        fail($sformatf("pix_valid not low %0d cycles into rst_n", valid_in_reset));
      end
    end else begin
      valid_in_reset = 0;
      valid_reported = 0;
      if (high_cycles < 1000000) high_cycles++;

      // Check the stream rules
      if (high_cycles > RESET_SETTLE_CYCLES) begin
        if (pix_valid === 1'bx) fail("pix_valid unknown outside reset");
        if (held) begin
          checks++;
          if (pix_valid !== 1'b1) fail("pix_valid dropped while pix_ready was low");
          else if ({pix_sof, pix_eol, pix_data} !== held_beat)
            fail($sformatf("pixel changed while pix_ready was low: %h then %h", held_beat, {pix_sof, pix_eol, pix_data}));
        end
      end
      held = pix_valid === 1'b1 && pix_ready !== 1'b1;
      held_beat = {pix_sof, pix_eol, pix_data};
      if (pix_valid === 1'b1 && pix_ready === 1'b1) pixels_transferred++;
    end
    pix_ready <= next_ready() && (pixel_limit < 0 || pixels_transferred < pixel_limit);
  end

endmodule
