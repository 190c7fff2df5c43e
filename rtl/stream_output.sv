module stream_output (
  input  logic        clk,
  input  logic        reset,
  input  logic        frame_running,
  input  logic        block_start,
  input  logic        win_valid,
  input  logic        win_backward,
  input  logic [6:0]  win_dx,
  input  logic [5:0]  win_dy,
  input  logic [20:0] win_cost,
  output logic        result_room,
  output logic        result_queued,
  output logic        mv_valid,
  input  logic        mv_ready,
  output logic [63:0] mv_data
);

  localparam int DEPTH = 4;

  logic        running;
  logic        started;
  logic        winner_valid;
  logic        winner_backward;
  logic [14:0] winner_vector;
  logic [15:0] winner_cost;
  logic [30:0] forward_half;
  logic        first_result;
  logic        push;
  logic        advance;
  logic        pop;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic [1:0]  reserved;
  logic [63:0] entry [DEPTH];

  // winner capture, vector in the result format and cost saturated to 16 bits
  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      started <= 1'b0;
      winner_valid <= 1'b0;
    end else begin
      running <= frame_running;
      started <= block_start;
      winner_valid <= win_valid & frame_running;
    end
  end

  always_ff @(posedge clk) begin
    if (win_valid) begin
      winner_backward <= win_backward;
      winner_vector <= {win_dy[5], win_dy, win_dx[6], win_dx};
      if (win_cost[20:16] != 5'd0) begin
        winner_cost <= 16'hFFFF;
      end else begin
        winner_cost <= win_cost[15:0];
      end
    end
  end

  // the backward winner completes the result of a block
  assign push = winner_valid & winner_backward & frame_running;

  always_ff @(posedge clk) begin
    if (winner_valid && !winner_backward) begin
      forward_half <= {winner_cost, winner_vector};
    end
  end

  // bit 15 of the forward vector marks the first result of a frame
  always_ff @(posedge clk) begin
    if (reset || !running) begin
      first_result <= 1'b1;
    end else if (push) begin
      first_result <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {winner_cost, 1'b0, winner_vector, forward_half[30:15], first_result, forward_half[14:0]};
    end
  end

  // queue and output register, with mv_ready on the load enable alone
  assign advance = ~mv_valid | mv_ready;
  assign pop = advance & (count != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
      mv_valid <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
      if (advance) begin
        mv_valid <= count != 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mv_data <= 64'd0;
    end else if (pop) begin
      mv_data <= entry[read_pointer];
    end
  end

  // room for every block in flight, released when a frame is abandoned
  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= 2'd0;
      result_room <= 1'b0;
      result_queued <= 1'b0;
    end else begin
      if (!running) begin
        reserved <= 2'd0;
      end else if (started && !push) begin
        reserved <= reserved + 2'd1;
      end else if (push && !started) begin
        reserved <= reserved - 2'd1;
      end
      result_room <= ({1'b0, count} + {2'b00, reserved}) < 4'(DEPTH);
      result_queued <= push;
    end
  end

endmodule
