module sequencer (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic [8:0]   width,
  input  logic [8:0]   height,
  input  logic [31:0]  penalty,
  input  logic [119:0] update,
  input  logic         luma_a_marked,
  input  logic         luma_b_marked,
  input  logic         tvec_marked,
  input  logic [2:0]   port_valid,
  input  logic [2:0]   port_ready,
  output logic [2:0]   port_enable,
  input  logic [17:0]  strips_done_a,
  input  logic [17:0]  strips_done_b,
  input  logic         vectors_ready,
  input  logic         result_room,
  input  logic         result_queued,
  output logic         frame_aligning,
  output logic         frame_running,
  output logic [8:0]   frame_width,
  output logic [8:0]   frame_height,
  output logic [8:0]   frame_last_column,
  output logic [8:0]   frame_last_row,
  output logic [31:0]  frame_penalty,
  output logic [119:0] frame_update,
  output logic [17:0]  strip_limit,
  output logic         block_start,
  output logic         slot_active,
  output logic [5:0]   slot_count,
  output logic         block_first_column,
  output logic         block_last_column,
  output logic         block_first_row,
  output logic         block_last_row,
  output logic [3:0]   block_ring_slot,
  output logic [1:0]   block_update_index,
  output logic [15:0]  frames_done,
  output logic [8:0]   gate_enable
);

  localparam int LAST_SLOT_CYCLE = 47;

  // ring slot, needed strip and ring bound of block (0, 0)
  localparam logic [3:0]  FIRST_RING_SLOT = 4'd5;
  localparam logic [17:0] FIRST_NEED = 18'd9;
  localparam logic [17:0] FIRST_BOUND = 18'd13;

  logic        frame_idle;
  logic        all_marked;
  logic        begin_frame;
  logic        end_frame;
  logic        next_idle;
  logic        next_aligning;
  logic        next_running;
  logic [1:0]  idle_hold;
  logic [1:0]  idle_hold_next;

  logic [8:0]  width_minus_two;
  logic [8:0]  width_plus_six;
  logic [8:0]  width_plus_seven;

  logic [17:0] done_a;
  logic [17:0] done_b;
  logic [8:0]  next_column;
  logic [8:0]  next_row;
  logic [3:0]  next_ring_slot;
  logic [1:0]  next_update_index;
  logic [17:0] need;
  logic        all_started;
  logic        start_ok;
  logic        slot_free;
  logic        start;
  logic        next_last_column;
  logic        release_block;

  logic [17:0] bound;
  logic [8:0]  limit_column;
  logic [8:0]  limit_row;
  logic [17:0] limit_position;
  logic        limit_ok;

  logic [8:0]  done_column;
  logic [8:0]  done_row;
  logic        done_last;

  logic [3:0]  multiply_step;
  logic [8:0]  multiplier;
  logic [17:0] luma_multiplicand;
  logic [16:0] tvec_multiplicand;
  logic [17:0] luma_product;
  logic [16:0] tvec_product;
  logic [22:0] frame_beats [3];
  logic [2:0]  accepted;
  logic [22:0] accepted_count [3];

  // frame state
  assign all_marked = luma_a_marked & luma_b_marked & tvec_marked;
  assign begin_frame = frame_aligning & enable & all_marked;
  assign done_last = (done_column == frame_last_column) & (done_row == frame_last_row);
  assign end_frame = result_queued & done_last;

  always_comb begin
    next_idle = frame_idle;
    next_aligning = frame_aligning;
    next_running = frame_running;
    if (!enable) begin
      next_idle = 1'b1;
      next_aligning = 1'b0;
      next_running = 1'b0;
    end else if (frame_idle || end_frame) begin
      next_idle = 1'b0;
      next_aligning = 1'b1;
      next_running = 1'b0;
    end else if (begin_frame) begin
      next_aligning = 1'b0;
      next_running = 1'b1;
    end
  end

  // The gates stay open for three edges after the block goes idle, so that
  // every gated unit sees frame_running low and clears its queues.
  always_comb begin
    idle_hold_next = 2'd0;
    if (next_idle && !frame_idle) begin
      idle_hold_next = 2'd3;
    end else if (idle_hold != 2'd0) begin
      idle_hold_next = idle_hold - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_idle <= 1'b1;
      frame_aligning <= 1'b0;
      frame_running <= 1'b0;
      idle_hold <= 2'd0;
      gate_enable <= 9'd0;
      frames_done <= 16'd0;
    end else begin
      frame_idle <= next_idle;
      frame_aligning <= next_aligning;
      frame_running <= next_running;
      idle_hold <= idle_hold_next;
      gate_enable <= {9{!next_idle || idle_hold_next != 2'd0}};
      if (end_frame) begin
        frames_done <= frames_done + 16'd1;
      end
    end
  end

  // configuration of the frame
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_width <= 9'd480;
      frame_height <= 9'd270;
      frame_last_column <= 9'd479;
      frame_last_row <= 9'd269;
      width_minus_two <= 9'd478;
      width_plus_six <= 9'd486;
      width_plus_seven <= 9'd487;
      frame_penalty <= 32'd0;
      frame_update <= 120'd0;
    end else if (begin_frame) begin
      frame_width <= width;
      frame_height <= height;
      frame_last_column <= width - 9'd1;
      frame_last_row <= height - 9'd1;
      width_minus_two <= width - 9'd2;
      width_plus_six <= width + 9'd6;
      width_plus_seven <= width + 9'd7;
      frame_penalty <= penalty;
      frame_update <= update;
    end
  end

  // block start
  always_ff @(posedge clk) begin
    if (reset) begin
      done_a <= 18'd0;
      done_b <= 18'd0;
    end else begin
      done_a <= strips_done_a;
      done_b <= strips_done_b;
    end
  end

  assign slot_free = ~slot_active | (slot_count == 6'(LAST_SLOT_CYCLE));
  assign start = frame_running & enable & start_ok & vectors_ready & result_room & slot_free;
  assign next_last_column = next_column == frame_last_column;

  always_ff @(posedge clk) begin
    if (reset || !frame_running) begin
      start_ok <= 1'b0;
    end else begin
      start_ok <= ~start & ~all_started & (done_a > need) & (done_b > need);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !frame_running) begin
      next_column <= 9'd0;
      next_row <= 9'd0;
      next_ring_slot <= FIRST_RING_SLOT;
      next_update_index <= 2'd0;
      need <= FIRST_NEED;
      all_started <= 1'b0;
    end else if (start) begin
      next_update_index <= next_update_index + 2'd1;
      if (next_last_column) begin
        next_column <= 9'd0;
        next_row <= next_row + 9'd1;
        need <= need + 18'd10;
        if (next_ring_slot >= 4'd2) begin
          next_ring_slot <= next_ring_slot - 4'd2;
        end else begin
          next_ring_slot <= next_ring_slot + 4'd10;
        end
        if (next_row == frame_last_row) begin
          all_started <= 1'b1;
        end
      end else begin
        next_column <= next_column + 9'd1;
        if (next_column < width_minus_two) begin
          need <= need + 18'd1;
        end
        if (next_ring_slot == 4'd11) begin
          next_ring_slot <= 4'd0;
        end else begin
          next_ring_slot <= next_ring_slot + 4'd1;
        end
      end
    end
  end

  // slot counter, two cycles ahead of the command bus and three ahead of the banks
  always_ff @(posedge clk) begin
    if (reset || !frame_running) begin
      slot_active <= 1'b0;
      slot_count <= 6'd0;
      block_start <= 1'b0;
    end else begin
      block_start <= start;
      if (start) begin
        slot_active <= 1'b1;
        slot_count <= 6'd0;
      end else if (slot_active) begin
        if (slot_count == 6'(LAST_SLOT_CYCLE)) begin
          slot_active <= 1'b0;
        end
        slot_count <= slot_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_first_column <= 1'b0;
      block_last_column <= 1'b0;
      block_first_row <= 1'b0;
      block_last_row <= 1'b0;
      block_ring_slot <= 4'd0;
      block_update_index <= 2'd0;
    end else if (start) begin
      block_first_column <= next_column == 9'd0;
      block_last_column <= next_last_column;
      block_first_row <= next_row == 9'd0;
      block_last_row <= next_row == frame_last_row;
      block_ring_slot <= next_ring_slot;
      block_update_index <= next_update_index;
    end
  end

  // Ring limit. The bound is 12 beyond the oldest word that an unfinished
  // block still needs, and moves when a block makes its last candidate read
  // (slot cycle 45, three cycles after the counter shows it).
  assign release_block = slot_active & (slot_count == 6'(LAST_SLOT_CYCLE));

  always_ff @(posedge clk) begin
    if (reset || !frame_running) begin
      bound <= FIRST_BOUND;
    end else if (release_block) begin
      if (block_last_column) begin
        bound <= bound + 18'd10;
      end else begin
        bound <= bound + 18'd1;
      end
    end
  end

  // Strip limit. limit_position is the highest ring position written by strip
  // strip_limit. The last strip of a row also writes the word of its own
  // group, one position further on. The limit advances at most every other
  // cycle.
  always_ff @(posedge clk) begin
    if (reset || !frame_running) begin
      limit_ok <= 1'b0;
    end else begin
      limit_ok <= ~limit_ok & (limit_row != frame_height) & (limit_position < bound);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !frame_running) begin
      strip_limit <= 18'd0;
      limit_column <= 9'd0;
      limit_row <= 9'd0;
      limit_position <= 18'd0;
    end else if (limit_ok) begin
      strip_limit <= strip_limit + 18'd1;
      if (limit_column == width_plus_seven) begin
        limit_column <= 9'd0;
        limit_row <= limit_row + 9'd1;
        limit_position <= limit_position + 18'd1;
      end else if (limit_column == width_plus_six) begin
        limit_column <= limit_column + 9'd1;
        limit_position <= limit_position + 18'd2;
      end else begin
        limit_column <= limit_column + 9'd1;
        limit_position <= limit_position + 18'd1;
      end
    end
  end

  // frame end
  always_ff @(posedge clk) begin
    if (reset || !frame_running) begin
      done_column <= 9'd0;
      done_row <= 9'd0;
    end else if (result_queued) begin
      if (done_column == frame_last_column) begin
        done_column <= 9'd0;
        done_row <= done_row + 9'd1;
      end else begin
        done_column <= done_column + 9'd1;
      end
    end
  end

  // Beats of a frame. A stream takes exactly the beats of its frame, so a
  // disturbance never leaves part of the next frame inside the block and
  // every input realigns on the same frame mark. Until the totals are known
  // the limit is one beat, the marked beat that every frame begins with.
  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_step <= 4'd0;
    end else if (begin_frame) begin
      multiply_step <= 4'd10;
    end else if (!frame_running) begin
      multiply_step <= 4'd0;
    end else if (multiply_step != 4'd0) begin
      multiply_step <= multiply_step - 4'd1;
    end
  end

  // shift and add over the nine bits of the height
  always_ff @(posedge clk) begin
    if (begin_frame) begin
      multiplier <= height;
      luma_multiplicand <= 18'(width) + 18'd8;
      tvec_multiplicand <= 17'(width[8:1]) + 17'(width[0]);
      luma_product <= 18'd0;
      tvec_product <= 17'd0;
    end else if (multiply_step > 4'd1) begin
      if (multiplier[0]) begin
        luma_product <= luma_product + luma_multiplicand;
        tvec_product <= tvec_product + tvec_multiplicand;
      end
      multiplier <= multiplier >> 1;
      luma_multiplicand <= luma_multiplicand << 1;
      tvec_multiplicand <= tvec_multiplicand << 1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !frame_running) begin
      frame_beats[0] <= 23'd1;
      frame_beats[1] <= 23'd1;
      frame_beats[2] <= 23'd1;
    end else if (multiply_step == 4'd1) begin
      frame_beats[0] <= {luma_product, 5'd0} + {2'd0, luma_product, 3'd0} + {4'd0, luma_product, 1'b0};
      frame_beats[1] <= {luma_product, 5'd0} + {2'd0, luma_product, 3'd0} + {4'd0, luma_product, 1'b0};
      frame_beats[2] <= 23'(tvec_product);
    end
  end

  // Port handshakes, registered before use. Only beats taken while running
  // are counted. The marked beat is the first of them, because an input
  // takes no beat in the last cycle of aligning.
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 3'd0;
    end else begin
      accepted <= port_valid & port_ready;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_port
    logic [22:0] count_next;
    logic [2:0]  below;

    always_comb begin
      count_next = accepted_count[i];
      if (!frame_running || !next_running) begin
        count_next = 23'd0;
      end else if (accepted[i]) begin
        count_next = accepted_count[i] + 23'd1;
      end
    end

    // below[k]: the count plus k is still short of the frame
    always_ff @(posedge clk) begin
      if (reset) begin
        accepted_count[i] <= 23'd0;
        below <= 3'd0;
      end else begin
        accepted_count[i] <= count_next;
        below[0] <= count_next < frame_beats[i];
        below[1] <= count_next + 23'd1 < frame_beats[i];
        below[2] <= count_next + 23'd2 < frame_beats[i];
      end
    end

    // A beat may pass in this cycle and one passed in the last, neither yet
    // counted, so both are allowed for before the next ready is set. While
    // aligning, the input takes only unmarked beats, which it drops.
    always_comb begin
      port_enable[i] = 1'b0;
      if (frame_aligning) begin
        port_enable[i] = 1'b1;
      end else if (frame_running) begin
        case ({accepted[i], port_ready[i]})
          2'b00: port_enable[i] = below[0];
          2'b11: port_enable[i] = below[2];
          default: port_enable[i] = below[1];
        endcase
      end
    end
  end

endmodule
