`timescale 1ns/1ps

module tvec_source (
  input  logic        clk,
  input  logic        run,
  input  int          stop_index,
  input  logic [31:0] stall_chance,
  input  logic [31:0] stall_seed,
  output logic        valid = 1'b0,
  input  logic        ready,
  output logic [63:0] data = '0,
  output int          index = 0,
  output logic        finished = 1'b0
);

  logic [63:0] beats[$];
  logic [31:0] random_state = 32'h1;
  int          skip_index = 0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int load(input string path);
    int          file;
    logic [63:0] word;
    beats.delete();
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while ($fscanf(file, "%h", word) == 1)
      beats.push_back(word);
    $fclose(file);
    return beats.size();
  endfunction

  function automatic void restart();
    index = 0;
    finished = 1'b0;
    skip_index = 0;
  endfunction

  // beats before position are dropped once the waiting beat has passed
  function automatic void skip_to(input int position);
    skip_index = position;
  endfunction

  // beats of the case file in order, with random gaps
  always @(posedge clk) begin
    if (!run) begin
      random_state <= {stall_seed[23:0], 8'hA7} ^ 32'h3C6EF372;
    end else if (!finished) begin
      logic [31:0] draw;
      int          next_index;
      draw = next_random(random_state);
      next_index = index;
      if (valid && ready) begin
        next_index = index + 1;
        index <= next_index;
      end

      if (!valid || ready) begin
        if (next_index < skip_index) begin
          next_index = skip_index;
          index <= skip_index;
        end
        if (next_index >= beats.size()) begin
          valid <= 1'b0;
          finished <= 1'b1;
        end else if (draw[31:24] >= stall_chance[7:0] && next_index < stop_index) begin
          valid <= 1'b1;
          data <= beats[next_index];
        end else begin
          valid <= 1'b0;
          data <= {next_random(draw), draw};
        end
      end
      random_state <= draw;
    end
  end

endmodule
