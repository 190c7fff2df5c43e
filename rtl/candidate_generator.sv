module candidate_generator (
  input  logic         clk,
  input  logic         reset,
  input  logic         frame_running,
  input  logic [31:0]  frame_penalty,
  input  logic [119:0] frame_update,
  input  logic         block_start,
  input  logic         slot_active,
  input  logic [5:0]   slot_count,
  input  logic         block_first_column,
  input  logic         block_last_column,
  input  logic         block_first_row,
  input  logic         block_last_row,
  input  logic [3:0]   block_ring_slot,
  input  logic [1:0]   block_update_index,
  input  logic [104:0] forward_vectors,
  input  logic [104:0] backward_vectors,
  input  logic         win_valid,
  input  logic         win_backward,
  input  logic [6:0]   win_dx,
  input  logic [5:0]   win_dy,
  output logic         cmd_valid,
  output logic         cmd_reference,
  output logic         cmd_backward,
  output logic         cmd_half,
  output logic         cmd_first,
  output logic         cmd_last,
  output logic [6:0]   cmd_dx,
  output logic [5:0]   cmd_dy,
  output logic [11:0]  cmd_penalty,
  output logic [3:0]   cmd_slot
);

  // vector fields of the store, 15 bits each: above left, above, above right,
  // previous field at the block, right, below and below right
  localparam int ABOVE_LEFT = 0;
  localparam int ABOVE = 1;
  localparam int ABOVE_RIGHT = 2;
  localparam int TEMPORAL = 3;
  localparam int TEMPORAL_RIGHT = 4;
  localparam int TEMPORAL_BELOW = 5;
  localparam int TEMPORAL_BELOW_RIGHT = 6;

  localparam int CLASS_ZERO = 0;
  localparam int CLASS_SPATIAL = 1;
  localparam int CLASS_TEMPORAL = 2;
  localparam int CLASS_UPDATE = 3;

  logic [104:0] forward_block;
  logic [104:0] backward_block;
  logic [12:0]  left_forward;
  logic [12:0]  left_backward;

  // slot decode
  logic         access_valid;
  logic         access_reference;
  logic         access_backward;
  logic         access_half;
  logic [3:0]   access_index;
  logic [4:0]   candidate_cycle;

  // source selection
  logic [104:0] block_vectors;
  logic [12:0]  left;
  logic [14:0]  source;
  logic [14:0]  update_entry;
  logic [1:0]   penalty_class;
  logic         zero_source;

  // first stage
  logic         select_valid;
  logic         select_reference;
  logic         select_backward;
  logic         select_half;
  logic         select_first;
  logic         select_last;
  logic [14:0]  select_vector;
  logic [14:0]  select_update;
  logic [7:0]   select_penalty;

  // second stage
  logic [8:0]   sum_dx;
  logic [7:0]   sum_dy;
  logic [6:0]   clamped_dx;
  logic [5:0]   clamped_dy;

  function automatic logic [14:0] field(input logic [104:0] vectors, input int index);
    field = vectors[15 * index +: 15];
  endfunction

  // vectors of the block, copied as it starts
  always_ff @(posedge clk) begin
    if (block_start) begin
      forward_block <= forward_vectors;
      backward_block <= backward_vectors;
    end
  end

  // left neighbour, taken straight from the winner comparator
  always_ff @(posedge clk) begin
    if (reset) begin
      left_forward <= 13'd0;
      left_backward <= 13'd0;
    end else if (win_valid) begin
      if (win_backward) begin
        left_backward <= {win_dy, win_dx};
      end else begin
        left_forward <= {win_dy, win_dx};
      end
    end
  end

  // slot cycle to access: 0 and 1 reference rows, 2 to 23 forward, 24 to 45 backward
  always_comb begin
    access_valid = slot_active & (slot_count < 6'd46);
    access_reference = slot_count < 6'd2;
    access_backward = slot_count >= 6'd24;
    if (access_backward) begin
      candidate_cycle = slot_count[4:0] - 5'd24;
    end else begin
      candidate_cycle = slot_count[4:0] - 5'd2;
    end
    access_half = candidate_cycle[0];
    access_index = candidate_cycle[4:1];
  end

  // candidate source in table order
  assign block_vectors = access_backward ? backward_block : forward_block;
  assign left = access_backward ? left_backward : left_forward;

  always_comb begin
    source = 15'd0;
    zero_source = 1'b0;
    update_entry = 15'd0;
    penalty_class = 2'(CLASS_SPATIAL);
    case (access_index)
      4'd0: begin
        zero_source = 1'b1;
        penalty_class = 2'(CLASS_ZERO);
      end
      4'd1: begin
        source = {left[12], left[12:7], left[6], left[6:0]};
        zero_source = block_first_column;
      end
      4'd2: begin
        source = field(block_vectors, ABOVE_LEFT);
        zero_source = block_first_column | block_first_row;
      end
      4'd3: begin
        source = field(block_vectors, ABOVE);
        zero_source = block_first_row;
      end
      4'd4: begin
        source = field(block_vectors, ABOVE_RIGHT);
        zero_source = block_last_column | block_first_row;
      end
      4'd5: begin
        source = field(block_vectors, TEMPORAL);
        penalty_class = 2'(CLASS_TEMPORAL);
      end
      4'd6: begin
        source = field(block_vectors, TEMPORAL_RIGHT);
        zero_source = block_last_column;
        penalty_class = 2'(CLASS_TEMPORAL);
      end
      4'd7: begin
        source = field(block_vectors, TEMPORAL_BELOW);
        zero_source = block_last_row;
        penalty_class = 2'(CLASS_TEMPORAL);
      end
      4'd8: begin
        source = field(block_vectors, TEMPORAL_BELOW_RIGHT);
        zero_source = block_last_column | block_last_row;
        penalty_class = 2'(CLASS_TEMPORAL);
      end
      4'd9: begin
        source = {left[12], left[12:7], left[6], left[6:0]};
        zero_source = block_first_column;
        update_entry = frame_update[30 * block_update_index +: 15];
        penalty_class = 2'(CLASS_UPDATE);
      end
      default: begin
        source = field(block_vectors, ABOVE_RIGHT);
        zero_source = block_last_column | block_first_row;
        update_entry = frame_update[30 * block_update_index + 15 +: 15];
        penalty_class = 2'(CLASS_UPDATE);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || !frame_running) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_reference <= access_reference;
    select_backward <= access_backward;
    select_half <= access_half;
    select_first <= ~access_reference & (access_index == 4'd0) & ~access_half;
    select_last <= ~access_reference & (access_index == 4'd10) & access_half;
    if (access_reference || zero_source) begin
      select_vector <= 15'd0;
    end else begin
      select_vector <= source;
    end
    if (access_reference) begin
      select_update <= 15'd0;
      select_penalty <= 8'd0;
    end else begin
      select_update <= update_entry;
      select_penalty <= frame_penalty[8 * penalty_class +: 8];
    end
  end

  // update and clamp to the search range
  assign sum_dx = {select_vector[7], select_vector[7:0]} + {select_update[7], select_update[7:0]};
  assign sum_dy = {select_vector[14], select_vector[14:8]} + {select_update[14], select_update[14:8]};

  always_comb begin
    clamped_dx = sum_dx[6:0];
    if ($signed(sum_dx) > 9'sd32) begin
      clamped_dx = 7'd32;
    end else if ($signed(sum_dx) < -9'sd32) begin
      clamped_dx = -7'sd32;
    end
    clamped_dy = sum_dy[5:0];
    if ($signed(sum_dy) > 8'sd16) begin
      clamped_dy = 6'd16;
    end else if ($signed(sum_dy) < -8'sd16) begin
      clamped_dy = -6'sd16;
    end
  end

  // command bus, registered at the source
  always_ff @(posedge clk) begin
    if (reset || !frame_running) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_reference <= select_reference;
    cmd_backward <= select_backward;
    cmd_half <= select_half;
    cmd_first <= select_first;
    cmd_last <= select_last;
    cmd_dx <= clamped_dx;
    cmd_dy <= clamped_dy;
    cmd_penalty <= {select_penalty, 4'd0};
    cmd_slot <= block_ring_slot;
  end

  // The winner of a direction must be in its left-neighbour register no later
  // than 12 cycles after its last candidate read. That read is made in the
  // cycle after the bus shows cmd_last, and a winner loaded at the end of a
  // cycle is seen in the next. The bound is checked only when all twelve
  // edges before fell in a running frame, because this clock is gated and a
  // clear or a short reset leaves only a few edges between two frames.
  logic last_forward;
  logic last_backward;
  logic load_forward;
  logic load_backward;

  assign last_forward = cmd_valid & cmd_last & ~cmd_backward;
  assign last_backward = cmd_valid & cmd_last & cmd_backward;
  assign load_forward = win_valid & ~win_backward;
  assign load_backward = win_valid & win_backward;

  /* verilator lint_off TICKCOUNT */
  always @(posedge clk) begin
    if (!reset && frame_running && $past(frame_running, 1) && $past(frame_running, 2)
        && $past(frame_running, 3) && $past(frame_running, 4) && $past(frame_running, 5)
        && $past(frame_running, 6) && $past(frame_running, 7) && $past(frame_running, 8)
        && $past(frame_running, 9) && $past(frame_running, 10) && $past(frame_running, 11)
        && $past(frame_running, 12)) begin
      if ($past(last_forward, 12)) begin
        forward_recursion: assert (load_forward || $past(load_forward, 1) || $past(load_forward, 2)
          || $past(load_forward, 3) || $past(load_forward, 4) || $past(load_forward, 5)
          || $past(load_forward, 6) || $past(load_forward, 7) || $past(load_forward, 8)
          || $past(load_forward, 9) || $past(load_forward, 10) || $past(load_forward, 11));
      end
      if ($past(last_backward, 12)) begin
        backward_recursion: assert (load_backward || $past(load_backward, 1) || $past(load_backward, 2)
          || $past(load_backward, 3) || $past(load_backward, 4) || $past(load_backward, 5)
          || $past(load_backward, 6) || $past(load_backward, 7) || $past(load_backward, 8)
          || $past(load_backward, 9) || $past(load_backward, 10) || $past(load_backward, 11));
      end
    end
  end
  /* verilator lint_on TICKCOUNT */

endmodule
