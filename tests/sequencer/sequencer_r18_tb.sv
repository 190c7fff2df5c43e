`timescale 1ns/1ps

module sequencer_r18_tb;

  localparam realtime HALF_NS = 0.625;
  localparam int WIDTH = 2;
  localparam int HEIGHT = 1;
  localparam int OTHER_WIDTH = 5;
  localparam int OTHER_HEIGHT = 4;
  localparam int STRIP_BEATS = 42;
  localparam int LUMA_BEATS = HEIGHT * (WIDTH + 8) * STRIP_BEATS;
  localparam int TVEC_BEATS = HEIGHT * ((WIDTH + 1) / 2);
  localparam int BLOCKS = WIDTH * HEIGHT;
  localparam int PREPARE_CYCLES = 6;
  localparam int RESULT_DELAY = 60;
  localparam int IDLE_CYCLES = 150;
  localparam int SETTLE_CYCLES = 40;
  localparam int GATE_CYCLES = 8;
  localparam int WAIT_LIMIT = 5000;
  localparam int CYCLE_LIMIT = 30000;
  localparam int TRACE = 32768;
  localparam int REPORT_LIMIT = 30;

  logic clk = 1'b0;

  initial forever #(HALF_NS) clk = ~clk;

  // sequencer ports
  logic         reset = 1'b1;
  logic         enable = 1'b0;
  logic [8:0]   width = 9'(OTHER_WIDTH);
  logic [8:0]   height = 9'(OTHER_HEIGHT);
  logic [31:0]  penalty = '0;
  logic [119:0] update = '0;
  logic [2:0]   marks;
  logic [2:0]   port_valid;
  logic [2:0]   port_ready;
  logic [2:0]   port_enable;
  logic [17:0]  strips_done_a;
  logic [17:0]  strips_done_b;
  logic         vectors_ready;
  logic         result_queued;
  logic         frame_aligning;
  logic         frame_running;
  logic [8:0]   frame_width;
  logic [8:0]   frame_height;
  logic [8:0]   frame_last_column;
  logic [8:0]   frame_last_row;
  logic [31:0]  frame_penalty;
  logic [119:0] frame_update;
  logic [17:0]  strip_limit;
  logic         block_start;
  logic         slot_active;
  logic [5:0]   slot_count;
  logic         block_first_column;
  logic         block_last_column;
  logic         block_first_row;
  logic         block_last_row;
  logic [3:0]   block_ring_slot;
  logic [1:0]   block_update_index;
  logic [15:0]  frames_done;
  logic [8:0]   gate_enable;

  sequencer dut (
    .clk(clk),
    .reset(reset),
    .enable(enable),
    .width(width),
    .height(height),
    .penalty(penalty),
    .update(update),
    .luma_a_marked(marks[0]),
    .luma_b_marked(marks[1]),
    .tvec_marked(marks[2]),
    .port_valid(port_valid),
    .port_ready(port_ready),
    .port_enable(port_enable),
    .strips_done_a(strips_done_a),
    .strips_done_b(strips_done_b),
    .vectors_ready(vectors_ready),
    .result_room(1'b1),
    .result_queued(result_queued),
    .frame_aligning(frame_aligning),
    .frame_running(frame_running),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .frame_last_column(frame_last_column),
    .frame_last_row(frame_last_row),
    .frame_penalty(frame_penalty),
    .frame_update(frame_update),
    .strip_limit(strip_limit),
    .block_start(block_start),
    .slot_active(slot_active),
    .slot_count(slot_count),
    .block_first_column(block_first_column),
    .block_last_column(block_last_column),
    .block_first_row(block_first_row),
    .block_last_row(block_last_row),
    .block_ring_slot(block_ring_slot),
    .block_update_index(block_update_index),
    .frames_done(frames_done),
    .gate_enable(gate_enable)
  );

  int cycle = 0;

  // frame-fetch dma, bit 0 luma A, bit 1 luma B, bit 2 temporal vectors
  int          frame_limit = 0;
  int          beats_per_frame [3] = '{LUMA_BEATS, LUMA_BEATS, TVEC_BEATS};
  int          position [3];
  int          frames_sent [3];
  logic [2:0]  port_marked;
  logic [2:0]  take;

  assign take = port_valid & port_ready;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      port_marked[i] = position[i] == 0;
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      int next_position;
      int next_frame;

      next_position = position[i];
      next_frame = frames_sent[i];
      if (take[i]) begin
        next_position = next_position + 1;
        if (next_position == beats_per_frame[i]) begin
          next_position = 0;
          next_frame = next_frame + 1;
        end
      end

      if (reset) begin
        position[i] <= 0;
        frames_sent[i] <= 0;
        port_valid[i] <= 1'b0;
      end else begin
        position[i] <= next_position;
        frames_sent[i] <= next_frame;
        if (!port_valid[i] || take[i]) begin
          port_valid[i] <= next_frame < frame_limit;
        end
      end
    end
  end

  // stream inputs, whose buffers always have room
  logic [2:0] marks_next;

  assign marks_next = {3{frame_aligning}} & port_valid & port_marked;

  always @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (reset) begin
        port_ready[i] <= 1'b0;
        marks[i] <= 1'b0;
      end else begin
        if (frame_aligning) begin
          port_ready[i] <= port_enable[i] & port_valid[i] & ~port_marked[i] & ~take[i];
        end else begin
          port_ready[i] <= port_enable[i];
        end
        marks[i] <= marks_next[i];
      end
    end
  end

  // window side, cleared while no frame runs
  int luma_taken [2];
  int tvec_taken;

  always @(posedge clk) begin
    if (reset || !frame_running) begin
      luma_taken[0] <= 0;
      luma_taken[1] <= 0;
      tvec_taken <= 0;
      strips_done_a <= '0;
      strips_done_b <= '0;
    end else begin
      luma_taken[0] <= luma_taken[0] + take[0];
      luma_taken[1] <= luma_taken[1] + take[1];
      tvec_taken <= tvec_taken + take[2];
      strips_done_a <= 18'((luma_taken[0] + take[0]) / STRIP_BEATS);
      strips_done_b <= 18'((luma_taken[1] + take[1]) / STRIP_BEATS);
    end
  end

  // vector store, ready some cycles after the previous block starts
  int prepare;

  always @(posedge clk) begin
    if (reset || !frame_running || block_start) begin
      prepare <= 0;
      vectors_ready <= 1'b0;
    end else begin
      if (prepare < PREPARE_CYCLES) begin
        prepare <= prepare + 1;
      end
      vectors_ready <= prepare == PREPARE_CYCLES && tvec_taken > 0;
    end
  end

  // result queued a fixed time after its block starts
  logic [RESULT_DELAY-1:0] result_pipe;

  always @(posedge clk) begin
    if (reset || !frame_running) begin
      result_pipe <= '0;
      result_queued <= 1'b0;
    end else begin
      result_pipe <= {result_pipe[RESULT_DELAY-2:0], block_start};
      result_queued <= result_pipe[RESULT_DELAY-1];
    end
  end

  // register values, a different configuration in every cycle
  function automatic logic [31:0] scramble(input int value);
    logic [31:0] h;
    h = 32'(value) * 32'h9E3779B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    return h ^ (h >> 12);
  endfunction

  // The frame size is the test size only in the first cycle in which all
  // three marks are present, so a copy taken in any other cycle is seen.
  always @(posedge clk) begin
    logic [31:0] high;

    if (&marks_next && !(&marks)) begin
      width <= 9'(WIDTH);
      height <= 9'(HEIGHT);
    end else begin
      width <= 9'(OTHER_WIDTH);
      height <= 9'(OTHER_HEIGHT);
    end
    penalty <= scramble(cycle + 1);
    high = scramble(cycle + 2);
    update <= {high[23:0], scramble(cycle + 3), scramble(cycle + 4), scramble(cycle + 5)};
  end

  // trace
  logic [TRACE-1:0] enable_at;
  logic [TRACE-1:0] aligning_at;
  logic [TRACE-1:0] running_at;
  logic [TRACE-1:0] block_start_at;
  logic [TRACE-1:0] result_queued_at;
  logic [2:0]       marks_at [TRACE];
  logic [2:0]       port_enable_at [TRACE];
  logic [2:0]       port_valid_at [TRACE];
  logic [2:0]       port_marked_at [TRACE];
  logic [2:0]       take_at [TRACE];
  logic [15:0]      frames_done_at [TRACE];
  logic [8:0]       gate_enable_at [TRACE];
  logic [8:0]       width_at [TRACE];
  logic [8:0]       height_at [TRACE];
  logic [31:0]      penalty_at [TRACE];
  logic [119:0]     update_at [TRACE];
  logic [8:0]       frame_width_at [TRACE];
  logic [8:0]       frame_height_at [TRACE];
  logic [8:0]       frame_last_column_at [TRACE];
  logic [8:0]       frame_last_row_at [TRACE];
  logic [31:0]      frame_penalty_at [TRACE];
  logic [119:0]     frame_update_at [TRACE];

  always @(posedge clk) begin
    if (cycle < TRACE) begin
      enable_at[cycle] = enable;
      aligning_at[cycle] = frame_aligning;
      running_at[cycle] = frame_running;
      block_start_at[cycle] = block_start;
      result_queued_at[cycle] = result_queued;
      marks_at[cycle] = marks;
      port_enable_at[cycle] = port_enable;
      port_valid_at[cycle] = port_valid;
      port_marked_at[cycle] = port_marked;
      take_at[cycle] = take;
      frames_done_at[cycle] = frames_done;
      gate_enable_at[cycle] = gate_enable;
      width_at[cycle] = width;
      height_at[cycle] = height;
      penalty_at[cycle] = penalty;
      update_at[cycle] = update;
      frame_width_at[cycle] = frame_width;
      frame_height_at[cycle] = frame_height;
      frame_last_column_at[cycle] = frame_last_column;
      frame_last_row_at[cycle] = frame_last_row;
      frame_penalty_at[cycle] = frame_penalty;
      frame_update_at[cycle] = frame_update;
    end
    cycle <= cycle + 1;
  end

  initial begin
    #(2 * HALF_NS * CYCLE_LIMIT);
    $display("ERROR bench: time-out after %0d cycles at cycle %0d", CYCLE_LIMIT, cycle);
    $display("BENCH FAIL errors 1");
    $finish(0);
  end

  // checks
  string case_name = "reset";
  int errors = 0;
  int case_errors = 0;

  function automatic void error(input string message, input int at);
    errors++;
    case_errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %s: %s at cycle %0d", case_name, message, at);
    end
  endfunction

  function automatic int first_differing(input logic [TRACE-1:0] trace, input int from,
                                         input int to, input logic value);
    for (int c = from; c <= to; c++) begin
      if (trace[c] !== value) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic int beats_taken(input int port, input int from, input int to);
    int count = 0;
    for (int c = from; c <= to; c++) begin
      count += take_at[c][port];
    end
    return count;
  endfunction

  function automatic int first_beat(input int port, input int from, input int to);
    for (int c = from; c <= to; c++) begin
      if (take_at[c][port]) begin
        return c;
      end
    end
    return -1;
  endfunction

  function automatic void expect_level(input logic [TRACE-1:0] trace, input int from,
                                       input int to, input logic value, input string message);
    int c;
    c = first_differing(trace, from, to, value);
    if (c >= 0) begin
      error(message, c);
    end
  endfunction

  function automatic void check_copy(input int begin_cycle, input int from, input int to);
    for (int c = from; c <= to; c++) begin
      if (frame_width_at[c] !== width_at[begin_cycle] || frame_height_at[c] !== height_at[begin_cycle]) begin
        error($sformatf("frame size %0d x %0d, registers held %0d x %0d in the frame-begin cycle %0d",
                        frame_width_at[c], frame_height_at[c], width_at[begin_cycle],
                        height_at[begin_cycle], begin_cycle), c);
        return;
      end
      if (frame_last_column_at[c] !== width_at[begin_cycle] - 1
          || frame_last_row_at[c] !== height_at[begin_cycle] - 1) begin
        error($sformatf("last column %0d and last row %0d do not follow the frame size",
                        frame_last_column_at[c], frame_last_row_at[c]), c);
        return;
      end
      if (frame_penalty_at[c] !== penalty_at[begin_cycle] || frame_update_at[c] !== update_at[begin_cycle]) begin
        error($sformatf("penalties or update table not those of the frame-begin cycle %0d", begin_cycle), c);
        return;
      end
    end
  endfunction

  // rules of every cycle
  function automatic void check_always(input int from, input int to);
    for (int c = from; c <= to; c++) begin
      if (take_at[c] != 0 && !aligning_at[c-1] && !running_at[c-1]) begin
        error($sformatf("beat taken on inputs %b after an idle cycle", take_at[c]), c);
        return;
      end
      if (block_start_at[c] && !running_at[c]) begin
        error("block_start while no frame runs", c);
        return;
      end
    end
  endfunction

  // the frame that begins after the new enable must run to its end as usual
  function automatic void check_next_frame(input int reenable, input int last,
                                           input bit waited_marks, input int clear);
    int next_begin;
    int possible;
    int frame_end;
    int last_result;
    int results;
    int starts;
    int expected [3];

    next_begin = -1;
    for (int c = reenable; c < last; c++) begin
      if (!running_at[c] && running_at[c+1]) begin
        next_begin = c;
        break;
      end
    end
    if (next_begin < 0) begin
      error("no frame began after the new enable", last);
      return;
    end

    possible = -1;
    for (int c = reenable; c < last; c++) begin
      if (enable_at[c] && aligning_at[c] && marks_at[c] == 3'b111) begin
        possible = c;
        break;
      end
    end
    if (possible != next_begin) begin
      error($sformatf("frame began after cycle %0d, marks, enable and aligning first met in cycle %0d",
                      next_begin, possible), next_begin);
    end
    if (width_at[next_begin] != WIDTH || width_at[next_begin+1] != OTHER_WIDTH) begin
      error("test size not set in the frame-begin cycle alone", next_begin);
    end

    frame_end = next_begin + 1;
    while (frame_end < last && running_at[frame_end+1]) begin
      frame_end++;
    end
    if (frame_end >= last) begin
      error("frame after the new enable never ended", last);
      return;
    end

    check_copy(next_begin, next_begin + 1, frame_end);
    if (port_enable_at[next_begin+1] !== 3'b111) begin
      error($sformatf("port_enable %b in the first cycle of the frame, 111 expected",
                      port_enable_at[next_begin+1]), next_begin + 1);
    end

    // beats
    expected = '{LUMA_BEATS, LUMA_BEATS, TVEC_BEATS};
    for (int i = 0; i < 3; i++) begin
      int first;
      int count;

      count = beats_taken(i, next_begin + 1, last);
      if (count != expected[i]) begin
        error($sformatf("input %0d took %0d beats of the frame, %0d expected", i, count, expected[i]), last);
      end
      first = first_beat(i, next_begin + 1, last);
      if (first >= 0 && !port_marked_at[first][i]) begin
        error($sformatf("first beat of the frame on input %0d is not the marked one", i), first);
      end
      if (waited_marks && beats_taken(i, clear, next_begin) != 0) begin
        error($sformatf("input %0d took a beat before the frame began", i), next_begin);
      end
    end

    // blocks and results
    results = 0;
    last_result = -1;
    for (int c = next_begin + 1; c <= frame_end; c++) begin
      if (result_queued_at[c]) begin
        results++;
        last_result = c;
      end
    end
    starts = 0;
    for (int c = next_begin + 1; c <= frame_end; c++) begin
      starts += block_start_at[c];
    end
    if (starts != BLOCKS) begin
      error($sformatf("%0d blocks started in the frame, %0d expected", starts, BLOCKS), frame_end);
    end
    expect_level(block_start_at, frame_end + 1, last, 1'b0, "block_start after the frame ended");
    if (results != BLOCKS) begin
      error($sformatf("%0d results queued in the frame, %0d expected", results, BLOCKS), frame_end);
    end else if (frame_end < last_result || frame_end > last_result + 2) begin
      error($sformatf("frame ended after cycle %0d, last result queued in cycle %0d", frame_end, last_result),
            frame_end);
    end

    // frame end
    for (int c = next_begin; c <= frame_end; c++) begin
      if (frames_done_at[c] !== 16'd0) begin
        error($sformatf("frames_done %0d before the frame ended", frames_done_at[c]), c);
        break;
      end
    end
    for (int c = frame_end + 1; c <= last; c++) begin
      if (frames_done_at[c] !== 16'd1) begin
        error($sformatf("frames_done %0d after the frame ended, 1 expected", frames_done_at[c]), c);
        break;
      end
    end
    expect_level(aligning_at, frame_end + 1, last, 1'b1, "not aligning after the frame ended");
    $display("NOTE %s: next frame began in cycle %0d and ran to cycle %0d, last result in cycle %0d",
             case_name, next_begin, frame_end, last_result);
  endfunction

  // the enable is cleared from cycle clear on and set again from cycle reenable
  function automatic void check_case(input int begin_cycle, input int clear, input int reenable,
                                     input int start, input int last);
    bit begins;

    begins = clear > begin_cycle;
    check_always(start + 1, last);

    if (!aligning_at[begin_cycle] || marks_at[begin_cycle] !== 3'b111) begin
      error("marks not all present while aligning in the frame-begin cycle", begin_cycle);
    end
    if (width_at[begin_cycle] != WIDTH) begin
      error("test size not set in the frame-begin cycle", begin_cycle);
    end
    if (enable_at[clear] || !enable_at[clear-1]) begin
      error("enable not cleared in the planned cycle", clear);
    end

    if (begins) begin
      // the frame begins and is abandoned
      if (!running_at[begin_cycle+1]) begin
        error("frame_running did not rise after the frame-begin cycle", begin_cycle + 1);
      end else begin
        expect_level(running_at, begin_cycle + 1, clear, 1'b1, "frame ended before the clear");
      end
      expect_level(running_at, clear + 1, reenable, 1'b0, "frame_running still high after the clear");
      check_copy(begin_cycle, begin_cycle + 1, begin_cycle + 1);
      if (port_enable_at[begin_cycle+1] !== 3'b111) begin
        error($sformatf("port_enable %b in the first cycle of the frame, 111 expected",
                        port_enable_at[begin_cycle+1]), begin_cycle + 1);
      end
      for (int i = 0; i < 3; i++) begin
        int count;
        int first;

        count = beats_taken(i, begin_cycle, reenable);
        first = first_beat(i, begin_cycle, reenable);
        if (count != 1) begin
          error($sformatf("input %0d took %0d beats of the abandoned frame, its marked beat alone expected",
                          i, count), first >= 0 ? first : reenable);
        end else if (!port_marked_at[first][i]) begin
          error($sformatf("input %0d took an unmarked beat of the abandoned frame", i), first);
        end
      end
    end else begin
      // the frame never begins and its marked beats wait
      expect_level(running_at, begin_cycle, reenable, 1'b0, "frame began although the enable was clear");
      for (int i = 0; i < 3; i++) begin
        if (beats_taken(i, begin_cycle, reenable) != 0) begin
          error($sformatf("input %0d took a beat after the clear", i), first_beat(i, begin_cycle, reenable));
        end
      end
      if ((port_valid_at[reenable] & port_marked_at[reenable]) !== 3'b111) begin
        error("marked beats no longer wait at the ports", reenable);
      end
    end

    // idle until the new enable
    expect_level(aligning_at, clear + 1, reenable, 1'b0, "aligning while the enable is clear");
    expect_level(block_start_at, begin_cycle, reenable, 1'b0, "block_start for a frame that was abandoned");
    for (int c = begin_cycle; c <= reenable; c++) begin
      if (frames_done_at[c] !== 16'd0) begin
        error($sformatf("frames_done %0d while no frame has ended", frames_done_at[c]), c);
        break;
      end
    end
    for (int c = clear + GATE_CYCLES; c <= reenable; c++) begin
      if (gate_enable_at[c] !== '0) begin
        error($sformatf("gate_enable %b while idle", gate_enable_at[c]), c);
        break;
      end
    end
    if (!aligning_at[reenable+1]) begin
      error("not aligning in the cycle after the new enable", reenable + 1);
    end

    check_next_frame(reenable, last, !begins, clear);
  endfunction

  // the enable is cleared so that its last high cycle is the frame-begin
  // cycle plus offset
  task automatic run_case(input string name, input int offset);
    int start;
    int begin_cycle;
    int clear;
    int reenable;
    int waited;
    bit seen;

    case_name = name;
    case_errors = 0;
    frame_limit = offset < 0 ? 1 : 2;
    reset <= 1'b1;
    enable <= 1'b0;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (4) @(posedge clk);
    start = cycle;

    enable <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(frame_aligning && &marks_next) && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      error("the three marks never came", cycle);
      return;
    end
    begin_cycle = cycle + 1;

    while (cycle < begin_cycle + offset) begin
      @(posedge clk);
    end
    enable <= 1'b0;
    clear = cycle + 1;

    repeat (IDLE_CYCLES) @(posedge clk);
    enable <= 1'b1;
    reenable = cycle + 1;

    seen = 0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      seen |= frame_running;
    end while (!(seen && !frame_running) && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      error(seen ? "frame after the new enable never ended" : "no frame after the new enable", cycle);
    end
    repeat (SETTLE_CYCLES) @(posedge clk);

    check_case(begin_cycle, clear, reenable, start, cycle - 1);
    $display("CASE %s begin %0d clear %0d enable %0d errors %0d", name, begin_cycle, clear, reenable,
             case_errors);
  endtask

  initial begin
    run_case("begin_clear", 0);
    run_case("early_clear", -1);
    run_case("late_clear", 1);
    if (errors == 0) begin
      $display("BENCH PASS cases 3");
    end else begin
      $display("BENCH FAIL errors %0d", errors);
    end
    $finish(0);
  end

endmodule
