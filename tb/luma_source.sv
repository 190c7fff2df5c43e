`timescale 1ns/1ps

module luma_source #(
  parameter bit FRAME_B = 1'b0
) (
  input  logic         clk,
  input  logic         run,
  input  logic [31:0]  width,
  input  logic [31:0]  height,
  input  logic [31:0]  frames,
  input  logic [31:0]  seed,
  input  logic [31:0]  seed_b_offset,
  input  logic [31:0]  gain,
  input  logic [31:0]  offset,
  input  logic [31:0]  move_x,
  input  logic [31:0]  move_y,
  input  logic [31:0]  picture,
  input  logic [31:0]  stall_chance,
  input  logic [31:0]  stall_seed,
  output logic         valid = 1'b0,
  input  logic         ready,
  output logic [127:0] data = '0,
  output int           frame = 0,
  output int           beat = 0,
  output logic         finished = 1'b0
);

  logic [31:0] random_state = 32'h1;
  logic        skip_frame = 1'b0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [31:0] texture(input logic [31:0] texture_seed, input logic [31:0] x,
                                          input logic [31:0] y);
    logic [31:0] h;
    h = x * 32'h9E3779B1 + y * 32'h85EBCA77 + texture_seed * 32'hC2B2AE3D;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h & 32'hFF;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int floor_mod(input int value, input int divisor);
    return ((value % divisor) + divisor) % divisor;
  endfunction

  // noisy triangle ramp along x in bands of 16 rows, flat between them
  function automatic logic [31:0] ramp(input logic [31:0] ramp_seed, input int x, input int y);
    int phase;
    int level;
    if (floor_mod(y + 4, 32) >= 16)
      return 32'd128;
    phase = floor_mod(x, 64);
    level = 32 + 6 * (phase < 64 - phase ? phase : 64 - phase);
    level = level + int'(texture(ramp_seed, x, y) % 32'd3) - 1;
    return 32'(level);
  endfunction

  function automatic logic [31:0] source(input logic [31:0] source_seed, input int x, input int y);
    if (picture == 32'd1)
      return ramp(source_seed, x, y);
    if (picture == 32'd2)
      return 32'd128;
    return texture(source_seed, x, y);
  endfunction

  // picture pixel, x and y already inside the picture
  function automatic logic [7:0] pixel(input int frame_index, input int x, input int y);
    logic [31:0] seed_a;
    logic [31:0] seed_b;
    int          level;
    seed_a = seed + frame_index;
    if (!FRAME_B)
      return 8'(source(seed_a, x, y));
    seed_b = seed_a + seed_b_offset;
    level = (int'(gain) * int'(source(seed_b, x - int'(move_x), y - int'(move_y)))) >>> 4;
    level = level + int'(offset);
    return 8'(clamp(level, 0, 255));
  endfunction

  function automatic logic [127:0] make_beat(input int frame_index, input int beat_index,
                                             input logic [31:0] filler);
    int          strip_beats;
    int          row;
    int          group;
    int          line;
    int          x;
    int          y;
    logic [127:0] word;
    strip_beats = (int'(width) + 8) * 42;
    row = beat_index / strip_beats;
    group = (beat_index % strip_beats) / 42 - 4;
    line = beat_index % 42;
    y = clamp(8 * row - 17 + line, 0, 8 * int'(height) - 1);
    word = {filler, filler, filler, filler};
    for (int i = 0; i < 10; i++) begin
      x = clamp(8 * group - 1 + i, 0, 8 * int'(width) - 1);
      word[8*i +: 8] = pixel(frame_index, x, y);
    end
    word[80] = (beat_index == 0);
    return word;
  endfunction

  // from frame 0 again, once every frame of the case has been sent
  function automatic void restart();
    frame = 0;
    beat = 0;
    finished = 1'b0;
    skip_frame = 1'b0;
  endfunction

  // the rest of the frame is dropped once the waiting beat has passed
  function automatic void skip();
    skip_frame = 1'b1;
  endfunction

  // strip beats in frame order, with random gaps
  always @(posedge clk) begin
    int frame_beats;
    frame_beats = int'(height) * (int'(width) + 8) * 42;

    if (!run) begin
      random_state <= {stall_seed[23:0], 8'h5B} ^ (FRAME_B ? 32'h6C8E9CF5 : 32'h2545F491);
    end else if (!finished) begin
      logic [31:0] draw;
      draw = next_random(random_state);

      if (valid && ready) begin
        if (beat + 1 == frame_beats) begin
          beat <= 0;
          frame <= frame + 1;
        end else begin
          beat <= beat + 1;
        end
      end

      if (!valid || ready) begin
        int next_frame;
        int next_beat;
        next_frame = frame;
        next_beat = beat;
        if (valid) begin
          next_beat = beat + 1;
          if (next_beat == frame_beats) begin
            next_beat = 0;
            next_frame = frame + 1;
          end
        end
        if (skip_frame && next_beat != 0) begin
          next_beat = 0;
          next_frame = next_frame + 1;
          frame <= next_frame;
          beat <= 0;
        end
        skip_frame <= 1'b0;
        if (next_frame >= int'(frames)) begin
          valid <= 1'b0;
          finished <= 1'b1;
        end else if (draw[31:24] >= stall_chance[7:0]) begin
          valid <= 1'b1;
          data <= make_beat(next_frame, next_beat, next_random(draw));
        end else begin
          valid <= 1'b0;
          data <= {4{next_random(draw)}};
        end
      end
      random_state <= draw;
    end
  end

endmodule
