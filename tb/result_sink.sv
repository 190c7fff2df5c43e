`timescale 1ns/1ps

module result_sink (
  input  logic        clk,
  input  logic        run,
  input  logic        hold,
  input  logic [31:0] width,
  input  logic [31:0] height,
  input  logic [31:0] stall_chance,
  input  logic [31:0] stall_seed,
  input  logic        valid,
  output logic        ready = 1'b0,
  input  logic [63:0] data
);

  logic [63:0] expected[$];
  longint      present_cycle[];
  realtime     first_time = 0;
  realtime     last_time = 0;
  int          next_index = 0;
  int          received = 0;
  int          mismatches = 0;
  int          extra_beats = 0;
  int          mark_errors = 0;

  // position from the frame marks alone, as the interpolator keeps it
  int          frame = -1;
  int          count = 0;
  int          first_frame = 0;
  int          abandoned_frame = -1;
  int          abandoned_count = 0;
  logic        mark_due = 1'b0;
  logic        may_abandon = 1'b0;
  string       mark_reason = "";
  longint      cycle = 0;
  longint      beat_start = 0;
  logic        holding = 1'b0;
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int load(input string path);
    int          file;
    logic [63:0] word;
    expected.delete();
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while ($fscanf(file, "%h", word) == 1)
      expected.push_back(word);
    $fclose(file);
    present_cycle = new[expected.size()];
    return expected.size();
  endfunction

  // position back to the start, for the next case of a run
  function automatic void restart();
    frame = -1;
    count = 0;
    first_frame = 0;
    abandoned_frame = -1;
    next_index = 0;
    mark_due = 1'b0;
    may_abandon = 1'b0;
  endfunction

  function automatic void clear_errors();
    mismatches = 0;
    extra_beats = 0;
    mark_errors = 0;
  endfunction

  // The next frame mark starts frame first_frame at the earliest, the frame on
  // which the DMA streams align after a disturbance. The count itself restarts
  // only on a mark.
  function automatic void expect_frame(input int first);
    first_frame = first;
  endfunction

  // after a core reset or a new enable the next result must carry the mark
  function automatic void expect_mark(input string reason);
    mark_due = 1'b1;
    may_abandon = 1'b1;
    mark_reason = reason;
  endfunction

  // a frame may end short only after a disturbance
  function automatic void allow_abandon();
    may_abandon = 1'b1;
  endfunction

  function automatic string place(input int frame_index, input int block);
    return $sformatf("frame %0d row %0d column %0d", frame_index, block / int'(width),
                     block % int'(width));
  endfunction

  function automatic void mark_error(input string message);
    mark_errors++;
    if (mark_errors <= 10)
      $display("ERROR: %s", message);
  endfunction

  function automatic void take(input logic [63:0] beat);
    int blocks;
    int index;
    blocks = int'(width) * int'(height);

    if (beat[15]) begin
      if (frame >= 0 && count < blocks) begin
        if (!may_abandon)
          mark_error($sformatf("frame mark at %0.3f ns after %0d of %0d results of frame %0d, with no disturbance",
                               $realtime, count, blocks, frame));
        abandoned_frame = frame;
        abandoned_count = count;
        $display("frame mark at %0.3f ns after %0d of %0d results of frame %0d", $realtime, count,
                 blocks, frame);
      end else begin
        abandoned_frame = -1;
      end
      frame = frame + 1 > first_frame ? frame + 1 : first_frame;
      count = 0;
      may_abandon = 1'b0;
    end else if (mark_due) begin
      mark_error($sformatf("first result after %s has no frame mark: %h at %0.3f ns", mark_reason,
                           beat, $realtime));
    end
    mark_due = 1'b0;

    if (frame < 0) begin
      mark_error($sformatf("result %h at %0.3f ns before any frame mark", beat, $realtime));
      return;
    end
    index = frame * blocks + count;
    if (count >= blocks || index >= expected.size()) begin
      extra_beats++;
      $display("ERROR: result beat %h beyond %s", beat,
               count >= blocks ? $sformatf("the %0d blocks of frame %0d", blocks, frame)
                               : $sformatf("the %0d expected", expected.size()));
    end else begin
      if (beat !== expected[index]) begin
        mismatches++;
        if (mismatches <= 10) begin
          $display("ERROR: result mismatch at %s (beat %0d): expected %h, seen %h",
                   place(frame, count), index, expected[index], beat);
          if (abandoned_frame >= 0 && abandoned_count < blocks &&
              beat === expected[abandoned_frame * blocks + abandoned_count])
            $display("  the beat is the result of abandoned %s, after the next frame mark",
                     place(abandoned_frame, abandoned_count));
        end
      end
      present_cycle[index] = beat_start;
    end
    if (abandoned_frame >= 0)
      abandoned_count++;
    count++;
    next_index = index + 1;
  endfunction

  always @(posedge clk) begin
    logic [31:0] draw;
    cycle <= cycle + 1;
    draw = next_random(random_state);

    if (!run) begin
      random_state <= {stall_seed[23:0], 8'h1D} ^ 32'hA54FF53A;
      ready <= 1'b0;
    end else begin
      if (valid && !holding)
        beat_start = cycle;

      if (valid && ready) begin
        take(data);
        if (received == 0)
          first_time = $realtime;
        last_time = $realtime;
        received++;
      end

      holding <= valid && !ready;
      ready <= !hold && draw[31:24] >= stall_chance[7:0];
      random_state <= draw;
    end
  end

endmodule
