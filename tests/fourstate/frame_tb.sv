`timescale 1ns/1ps

module fourstate_frame_tb;

  localparam logic [15:0] CONTROL    = 16'h0000;
  localparam logic [15:0] FRAME_SIZE = 16'h0004;
  localparam logic [15:0] PENALTY    = 16'h0008;
  localparam logic [15:0] UPDATE0    = 16'h0010;
  localparam logic [15:0] UPDATE1    = 16'h0014;
  localparam logic [15:0] UPDATE2    = 16'h0018;
  localparam logic [15:0] UPDATE3    = 16'h001C;
  localparam logic [15:0] STATUS     = 16'h0020;

  localparam realtime CORE_HALF_NS = 0.625;
  localparam realtime CFG_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 6;
  localparam int PARAM_WORDS = 20;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int DRAIN_CYCLES = 200;
  localparam int REPORT_LIMIT = 40;

  // clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial forever #(CORE_HALF_NS) core_clk = ~core_clk;

  // every cfg_clk edge comes 175 ps after a core_clk rising edge, never on one
  initial begin
    #3.3;
    forever begin
      cfg_clk = ~cfg_clk;
      #(CFG_HALF_NS);
    end
  end

  // ports
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         luma_a_valid;
  logic         luma_a_ready;
  logic [127:0] luma_a_data;
  logic         luma_b_valid;
  logic         luma_b_ready;
  logic [127:0] luma_b_data;
  logic         tvec_valid;
  logic         tvec_ready;
  logic [63:0]  tvec_data;
  logic         mv_valid;
  logic         mv_ready;
  logic [63:0]  mv_data;
  logic         cfg_req;
  logic         cfg_write;
  logic [15:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  // case
  string       case_name = "edges";
  string       case_path = "";
  logic [31:0] params [0:PARAM_WORDS-1];
  logic [31:0] width = 32'd2;
  logic [31:0] height = 32'd1;
  logic [31:0] frames = 32'd0;
  int          luma_beats = 0;
  int          tvec_beats = 0;
  int          expected_total = 0;
  logic        run = 1'b0;
  logic        checking = 1'b0;

  galley_me dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .luma_a_valid(luma_a_valid),
    .luma_a_ready(luma_a_ready),
    .luma_a_data(luma_a_data),
    .luma_b_valid(luma_b_valid),
    .luma_b_ready(luma_b_ready),
    .luma_b_data(luma_b_data),
    .tvec_valid(tvec_valid),
    .tvec_ready(tvec_ready),
    .tvec_data(tvec_data),
    .mv_valid(mv_valid),
    .mv_ready(mv_ready),
    .mv_data(mv_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  luma_source #(.FRAME_B(1'b0)) u_luma_a (
    .clk(core_clk),
    .run(run),
    .width(width),
    .height(height),
    .frames(frames),
    .seed(params[3]),
    .seed_b_offset(params[4]),
    .gain(params[5]),
    .offset(params[6]),
    .move_x(params[7]),
    .move_y(params[8]),
    .picture(params[19]),
    .stall_chance(params[14]),
    .stall_seed(params[18]),
    .valid(luma_a_valid),
    .ready(luma_a_ready),
    .data(luma_a_data),
    .frame(),
    .beat(),
    .finished()
  );

  luma_source #(.FRAME_B(1'b1)) u_luma_b (
    .clk(core_clk),
    .run(run),
    .width(width),
    .height(height),
    .frames(frames),
    .seed(params[3]),
    .seed_b_offset(params[4]),
    .gain(params[5]),
    .offset(params[6]),
    .move_x(params[7]),
    .move_y(params[8]),
    .picture(params[19]),
    .stall_chance(params[15]),
    .stall_seed(params[18]),
    .valid(luma_b_valid),
    .ready(luma_b_ready),
    .data(luma_b_data),
    .frame(),
    .beat(),
    .finished()
  );

  tvec_source u_tvec (
    .clk(core_clk),
    .run(run),
    .stop_index(32'h7FFFFFFF),
    .stall_chance(params[16]),
    .stall_seed(params[18]),
    .valid(tvec_valid),
    .ready(tvec_ready),
    .data(tvec_data),
    .index(),
    .finished()
  );

  result_sink u_sink (
    .clk(core_clk),
    .run(run),
    .hold(1'b0),
    .width(width),
    .height(height),
    .stall_chance(params[17]),
    .stall_seed(params[18]),
    .valid(mv_valid),
    .ready(mv_ready),
    .data(mv_data)
  );

  cfg_master u_cfg (
    .clk(cfg_clk),
    .port_rst_n(cfg_rst_n),
    .checking(checking),
    .req(cfg_req),
    .write(cfg_write),
    .addr(cfg_addr),
    .wdata(cfg_wdata),
    .ack(cfg_ack),
    .rdata(cfg_rdata)
  );

  // watched outputs
  output_watch u_watch (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .luma_a_ready(luma_a_ready),
    .luma_b_ready(luma_b_ready),
    .tvec_ready(tvec_ready),
    .mv_valid(mv_valid),
    .scan_out(scan_out),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  int unknown_data = 0;
  int errors = 0;
  logic ended = 1'b0;

  function automatic void error(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %s at %.3f ns", text, $realtime);
  endfunction

  function automatic void phase(input string name);
    $display("PHASE %s at %.3f ns", name, $realtime);
  endfunction

  // result data, sampled before each edge
  always @(posedge core_clk)
    if (u_watch.core_armed && mv_valid === 1'b1 && $isunknown(mv_data)) begin
      unknown_data++;
      if (unknown_data <= 10)
        $display("ERROR mv_data = %h unknown with mv_valid high at %.3f ns", mv_data, $realtime);
    end

  // accepted beats and watchdog
  int luma_a_taken = 0;
  int luma_b_taken = 0;
  int tvec_taken = 0;
  int quiet_cycles = 0;
  int last_accesses = 0;

  always @(posedge core_clk) begin
    if (luma_a_valid && luma_a_ready === 1'b1)
      luma_a_taken++;
    if (luma_b_valid && luma_b_ready === 1'b1)
      luma_b_taken++;
    if (tvec_valid && tvec_ready === 1'b1)
      tvec_taken++;

    if (!run || (mv_valid === 1'b1 && mv_ready) || u_cfg.accesses != last_accesses)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    last_accesses = u_cfg.accesses;
    if (quiet_cycles == WATCHDOG_CYCLES && !ended) begin
      error($sformatf("watchdog: no result and no register access for %0d cycles, %0d of %0d results",
                      WATCHDOG_CYCLES, u_sink.next_index, expected_total));
      finish_run();
    end
  end

  function automatic void finish_run();
    if (ended)
      return;
    ended = 1'b1;
    $display("END results %0d of %0d mismatches %0d extra_beats %0d mark_errors %0d unknown_data %0d register_errors %0d unknown_events %0d errors %0d at %.3f ns",
             u_sink.next_index, expected_total, u_sink.mismatches, u_sink.extra_beats,
             u_sink.mark_errors, unknown_data, u_cfg.errors, u_watch.unknown_events, errors, $realtime);
    $finish(0);
  endfunction

  // register access
  task automatic register_access(input logic is_write, input logic [15:0] address,
                                 input logic [31:0] value, output logic [31:0] result);
    logic completed;
    u_cfg.access(is_write, address, value, 1'b0, result, completed);
    if (!completed)
      error($sformatf("access to %h abandoned", address));
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] result;
    register_access(1'b1, address, value, result);
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if (value !== expected)
      error($sformatf("%s reads %h, %h expected", what, value, expected));
  endtask

  // case files
  function automatic int load_case();
    int          file;
    int          count;
    logic [31:0] word;

    for (int i = 0; i < PARAM_WORDS; i++)
      params[i] = '0;
    file = $fopen({case_path, ".params.hex"}, "r");
    if (file == 0) begin
      error($sformatf("cannot open %s.params.hex", case_path));
      return 0;
    end
    count = 0;
    while ($fscanf(file, "%h", word) == 1) begin
      if (count < PARAM_WORDS)
        params[count] = word;
      count++;
    end
    $fclose(file);
    if (count != PARAM_WORDS) begin
      error($sformatf("%s.params.hex has %0d words, %0d expected", case_path, count, PARAM_WORDS));
      return 0;
    end

    width = params[0];
    height = params[1];
    frames = params[2];
    if (width < 2 || width > 480 || height < 1 || height > 270 || frames < 1) begin
      error($sformatf("case size %0dx%0d with %0d frames out of range", width, height, frames));
      return 0;
    end
    luma_beats = int'(height) * (int'(width) + 8) * 42;
    tvec_beats = int'(height) * ((int'(width) + 1) / 2);
    expected_total = int'(width) * int'(height) * int'(frames);

    count = u_tvec.load({case_path, ".tvec.hex"});
    if (count != tvec_beats * int'(frames)) begin
      error($sformatf("%s.tvec.hex has %0d beats, %0d expected", case_path, count,
                      tvec_beats * int'(frames)));
      return 0;
    end
    count = u_sink.load({case_path, ".expect.hex"});
    if (count != expected_total) begin
      error($sformatf("%s.expect.hex has %0d beats, %0d expected", case_path, count, expected_total));
      return 0;
    end
    return 1;
  endfunction

  // run
  initial begin
    void'($value$plusargs("case=%s", case_name));
    case_path = {"tests/cases/", case_name};

    phase("power_up");
    if (!load_case())
      finish_run();
    else
      $display("CASE %s width %0d height %0d frames %0d luma_beats %0d tvec_beats %0d results %0d",
               case_name, width, height, frames, luma_beats * int'(frames),
               tvec_beats * int'(frames), expected_total);

    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #2.0;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    phase("resets_released");

    repeat (4) @(posedge cfg_clk);
    checking = 1'b1;
    run = 1'b1;
    phase("configure");
    register_write(FRAME_SIZE, {7'd0, height[8:0], 7'd0, width[8:0]});
    register_write(PENALTY, params[9]);
    register_write(UPDATE0, params[10]);
    register_write(UPDATE1, params[11]);
    register_write(UPDATE2, params[12]);
    register_write(UPDATE3, params[13]);
    register_expect(FRAME_SIZE, {7'd0, height[8:0], 7'd0, width[8:0]}, "FRAME_SIZE");

    phase("enable_set");
    register_write(CONTROL, 32'd1);
    while (u_sink.next_index < expected_total)
      @(posedge core_clk);
    phase("results_done");

    // late or extra beats
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    register_expect(STATUS, {frames[15:0], 16'h0002}, "STATUS after the last frame");
    if (u_sink.received != expected_total)
      error($sformatf("%0d result beats received, %0d expected", u_sink.received, expected_total));
    if (luma_a_taken != luma_beats * int'(frames) || luma_b_taken != luma_beats * int'(frames))
      error($sformatf("luma inputs took %0d and %0d beats, %0d expected", luma_a_taken, luma_b_taken,
                      luma_beats * int'(frames)));
    if (tvec_taken != tvec_beats * int'(frames))
      error($sformatf("tvec input took %0d beats, %0d expected", tvec_taken,
                      tvec_beats * int'(frames)));
    phase("end");
    finish_run();
  end

endmodule
