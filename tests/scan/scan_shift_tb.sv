`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_CYCLES = 2 * MAX_LENGTH + 64;
  // a length is accepted only if the shifted pattern fits over at least
  // this many cycles after it, so a chance match is ruled out
  localparam int OVERLAP = 64;

  logic         shift_clock = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         luma_a_ready;
  logic         luma_b_ready;
  logic         tvec_ready;
  logic         mv_valid;
  logic [63:0]  mv_data;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  // both clocks run at the shift rate of 100 MHz on one waveform, which is
  // safe because no chain crosses between them
  galley_me dut (
    .core_clk     (shift_clock),
    .core_rst_n   (1'b1),
    .luma_a_valid (1'b0),
    .luma_a_ready (luma_a_ready),
    .luma_a_data  (128'd0),
    .luma_b_valid (1'b0),
    .luma_b_ready (luma_b_ready),
    .luma_b_data  (128'd0),
    .tvec_valid   (1'b0),
    .tvec_ready   (tvec_ready),
    .tvec_data    (64'd0),
    .mv_valid     (mv_valid),
    .mv_ready     (1'b1),
    .mv_data      (mv_data),
    .cfg_clk      (shift_clock),
    .cfg_rst_n    (1'b1),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (16'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // chain lengths from the chain list
  logic [31:0] listed [0:CHAINS-1];

  // QN of every flip-flop, by chain and position from scan_in
  logic flop_qn [0:CHAINS-1][0:MAX_LENGTH-1];
  `include "chain_flops.svh"

  bit pattern  [0:CHAINS-1][0:MAX_CYCLES-1];
  bit observed [0:CHAINS-1][0:MAX_CYCLES];
  int cycles;
  int errors = 0;
  int flops = 0;

  // one pseudo-random stream a chain, so that a link between two chains
  // shows as the wrong pattern
  function automatic void make_patterns();
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E3779B9 ^ (32'(c) * 32'h01000193);
      for (int k = 0; k < MAX_CYCLES; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[c][k] = state[0];
      end
    end
  endfunction

  function automatic bit delay_fits(int c, int delay, bit inverted);
    for (int e = delay; e <= cycles; e++)
      if (observed[c][e] != (pattern[c][e - delay] ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    string lengths_file;
    int    longest;
    int    length;
    int    measured;
    bit    measured_inversion;
    int    fits;
    int    wrong;
    bit    expected;

    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("ERROR no +lengths file");
      $finish;
    end
    $readmemh(lengths_file, listed);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (listed[c] == 0 || listed[c] > MAX_LENGTH) begin
        $display("ERROR chain %0d listed with %0d flops", c, listed[c]);
        errors++;
      end else if (int'(listed[c]) > longest) begin
        longest = int'(listed[c]);
      end
    end
    cycles = 2 * longest + OVERLAP;
    make_patterns();

    // shift
    // scan_out is sampled and scan_in changed while the clocks are low, so
    // sample e shows the chains after e rising edges
    for (int k = 0; k < cycles; k++) begin
      #2.5;
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][k] = scan_out[c];
        scan_in[c] = pattern[c][k];
      end
      #2.5 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end
    #2.5;
    for (int c = 0; c < CHAINS; c++)
      observed[c][cycles] = scan_out[c];

    // chain ends
    // every flip-flop inverts, so a bit shifted through a chain of length L
    // comes out inverted when L is odd
    for (int c = 0; c < CHAINS; c++) begin
      length = int'(listed[c]);
      measured = 0;
      measured_inversion = 1'b0;
      fits = 0;
      for (int delay = 1; delay <= cycles - OVERLAP; delay++)
        for (int inverted = 0; inverted < 2; inverted++)
          if (delay_fits(c, delay, 1'(inverted))) begin
            if (fits == 0) begin
              measured = delay;
              measured_inversion = 1'(inverted);
            end
            fits++;
          end

      // flip-flops in the listed order, after the last edge
      wrong = 0;
      for (int i = 0; i < length && i < MAX_LENGTH; i++) begin
        expected = ~(pattern[c][cycles - 1 - i] ^ 1'(i));
        if (flop_qn[c][i] !== expected) begin
          if (wrong < 3)
            $display("ERROR chain %0d position %0d holds QN = %b, %b expected", c, i, flop_qn[c][i], expected);
          wrong++;
        end
      end
      flops += length;

      $display("CHAIN %0d listed %0d measured %0d inversion %0s expected %0s fits %0d wrong_flops %0d",
               c, length, measured, measured_inversion ? "odd" : "even", length % 2 ? "odd" : "even",
               fits, wrong);
      if (fits == 0)
        $display("ERROR chain %0d: the pattern never reaches scan_out[%0d]", c, c);
      else if (fits > 1)
        $display("ERROR chain %0d: %0d lengths fit the pattern", c, fits);
      else if (measured != length || measured_inversion != 1'(length % 2))
        $display("ERROR chain %0d: %0d flops listed, %0d measured", c, length, measured);
      if (fits != 1 || measured != length || measured_inversion != 1'(length % 2) || wrong != 0)
        errors++;
    end

    $display("END chains %0d flops %0d cycles %0d errors %0d", CHAINS, flops, cycles, errors);
    $finish;
  end

endmodule
