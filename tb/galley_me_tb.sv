`timescale 1ns/1ps

module galley_me_tb;

  // register map
  localparam logic [15:0] CONTROL    = 16'h0000;
  localparam logic [15:0] FRAME_SIZE = 16'h0004;
  localparam logic [15:0] PENALTY    = 16'h0008;
  localparam logic [15:0] UPDATE0    = 16'h0010;
  localparam logic [15:0] UPDATE1    = 16'h0014;
  localparam logic [15:0] UPDATE2    = 16'h0018;
  localparam logic [15:0] UPDATE3    = 16'h001C;
  localparam logic [15:0] STATUS     = 16'h0020;

  localparam logic [31:0] RESET_FRAME_SIZE = 32'h010E01E0;
  localparam logic [31:0] RESET_PENALTY    = 32'h20100800;
  localparam logic [31:0] RESET_UPDATE0    = 32'h00FF0001;
  localparam logic [31:0] RESET_UPDATE1    = 32'h7F000100;
  localparam logic [31:0] RESET_UPDATE2    = 32'h00FD0003;
  localparam logic [31:0] RESET_UPDATE3    = 32'h7E000200;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int CYCLE_LIMIT     = 400000;

  // cfg_clk runs 0.26% slow, so its edges sweep every phase of core_clk
  localparam realtime CFG_HALF_NS = 5.013;

  // clocks
  logic    core_clk = 1'b0;
  logic    cfg_clk = 1'b0;
  realtime core_half_ns = 0.625;

  initial begin
    real period_ns;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_half_ns = period_ns / 2.0;
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    #(2.719);
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // case parameters
  localparam int PARAM_WORDS = 20;

  logic [31:0] params [0:PARAM_WORDS-1];
  logic [31:0] width = 32'd2;
  logic [31:0] height = 32'd1;
  logic [31:0] frames = 32'd0;
  logic [31:0] penalty = '0;
  logic [31:0] update [0:3];
  int          blocks = 0;
  int          tvec_beats = 0;
  int          expected_total = 0;

  // run state
  string   tests [$];
  string   cases [$];
  int      test_index = 0;
  string   test_name = "";
  string   case_name = "";
  string   case_dir = "tests/cases";
  logic    run = 1'b0;
  logic    expect_idle = 1'b1;
  logic    expect_quiet = 1'b0;
  logic    pending_done = 1'b0;
  logic [31:0] pending_value = '0;
  logic    sink_hold = 1'b0;
  int      tvec_stop = 32'h7FFFFFFF;
  int      errors = 0;
  int      run_errors = 0;
  string   failed_tests = "";
  logic    reported = 1'b0;
  longint  cycle = 0;
  longint  start_cycle = 0;
  longint  run_start_cycle = 0;

  galley_me dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .luma_a_valid (luma_a_valid),
    .luma_a_ready (luma_a_ready),
    .luma_a_data  (luma_a_data),
    .luma_b_valid (luma_b_valid),
    .luma_b_ready (luma_b_ready),
    .luma_b_data  (luma_b_data),
    .tvec_valid   (tvec_valid),
    .tvec_ready   (tvec_ready),
    .tvec_data    (tvec_data),
    .mv_valid     (mv_valid),
    .mv_ready     (mv_ready),
    .mv_data      (mv_data),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  luma_source #(.FRAME_B(1'b0)) u_luma_a (
    .clk           (core_clk),
    .run           (run),
    .width         (width),
    .height        (height),
    .frames        (frames),
    .seed          (params[3]),
    .seed_b_offset (params[4]),
    .gain          (params[5]),
    .offset        (params[6]),
    .move_x        (params[7]),
    .move_y        (params[8]),
    .picture       (params[19]),
    .stall_chance  (params[14]),
    .stall_seed    (params[18]),
    .valid         (luma_a_valid),
    .ready         (luma_a_ready),
    .data          (luma_a_data),
    .frame         (),
    .beat          (),
    .finished      ()
  );

  luma_source #(.FRAME_B(1'b1)) u_luma_b (
    .clk           (core_clk),
    .run           (run),
    .width         (width),
    .height        (height),
    .frames        (frames),
    .seed          (params[3]),
    .seed_b_offset (params[4]),
    .gain          (params[5]),
    .offset        (params[6]),
    .move_x        (params[7]),
    .move_y        (params[8]),
    .picture       (params[19]),
    .stall_chance  (params[15]),
    .stall_seed    (params[18]),
    .valid         (luma_b_valid),
    .ready         (luma_b_ready),
    .data          (luma_b_data),
    .frame         (),
    .beat          (),
    .finished      ()
  );

  tvec_source u_tvec (
    .clk          (core_clk),
    .run          (run),
    .stop_index   (tvec_stop),
    .stall_chance (params[16]),
    .stall_seed   (params[18]),
    .valid        (tvec_valid),
    .ready        (tvec_ready),
    .data         (tvec_data),
    .index        (),
    .finished     ()
  );

  result_sink u_sink (
    .clk          (core_clk),
    .run          (run),
    .hold         (sink_hold),
    .width        (width),
    .height       (height),
    .stall_chance (params[17]),
    .stall_seed   (params[18]),
    .valid        (mv_valid),
    .ready        (mv_ready),
    .data         (mv_data)
  );

  cfg_master u_cfg (
    .clk        (cfg_clk),
    .port_rst_n (cfg_rst_n),
    .checking   (cfg_checking),
    .req        (cfg_req),
    .write      (cfg_write),
    .addr       (cfg_addr),
    .wdata      (cfg_wdata),
    .ack        (cfg_ack),
    .rdata      (cfg_rdata)
  );

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR: %s", message);
  endfunction

  function automatic int total_errors();
    return errors + u_sink.mismatches + u_sink.extra_beats + u_sink.mark_errors + u_cfg.errors;
  endfunction

  function automatic void add_failed(input string name);
    failed_tests = failed_tests == "" ? name : {failed_tests, ", ", name};
  endfunction

  // Report only once. The simulation ends after the time step of $finish,
  // so a stop in one process can meet a report from another in that step.
  function automatic void report_test();
    int count;
    if (reported)
      return;
    count = total_errors();
    run_errors += count;
    if (count == 0) begin
      $display("TEST PASS %s, case %s, %0d cycles", test_name, cases[test_index], cycle - start_cycle);
    end else begin
      $display("TEST FAIL %s, case %s: %0d errors", test_name, cases[test_index], count);
      add_failed(test_name);
    end
  endfunction

  // Tests that a stop leaves out are failed, not skipped.
  function automatic void report_run(input string stop);
    if (reported)
      return;
    reported = 1'b1;
    for (int t = test_index + 1; t < tests.size(); t++) begin
      $display("TEST FAIL %s, case %s: not run, %s", tests[t], cases[t], stop);
      add_failed(tests[t]);
    end
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
    if (failed_tests == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", run_errors, failed_tests);
  endfunction

  // A reset acts on the third edge after the fall and lasts until the third
  // edge after the rise. Outputs are sampled before each edge, so they are
  // checked from the fourth edge on.
  int      core_low_edges = 0;
  int      core_high_edges = 0;
  logic    core_acted = 1'b0;
  logic    core_in_reset = 1'b0;
  realtime core_reset_act = 0;
  realtime core_reset_end = 0;
  logic    request_at_act = 1'b0;

  // register port reset window, the same on cfg_clk
  int   cfg_low_edges = 0;
  int   cfg_high_edges = 0;
  logic cfg_acted = 1'b0;
  logic cfg_in_reset = 1'b0;
  logic cfg_checking = 1'b0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (cfg_high_edges != 0)
        cfg_low_edges = 0;
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else if (cfg_high_edges < 1000000) begin
      cfg_high_edges++;
    end
    cfg_in_reset = cfg_rst_n ? cfg_high_edges <= 3 : cfg_low_edges >= 4;
    if (!cfg_rst_n && cfg_low_edges >= 4)
      cfg_acted = 1'b1;
    if (cfg_acted && cfg_in_reset && (cfg_ack || cfg_rdata != '0))
      fail($sformatf("cfg_ack %b, cfg_rdata %h during the register port reset", cfg_ack, cfg_rdata));
    cfg_checking <= cfg_acted && cfg_rst_n && !cfg_in_reset;
  end

  // core side checks, on values sampled before each edge
  logic         last_a_valid = 1'b0;
  logic         last_a_ready = 1'b0;
  logic [127:0] last_a_data = '0;
  logic         last_b_valid = 1'b0;
  logic         last_b_ready = 1'b0;
  logic [127:0] last_b_data = '0;
  logic         last_t_valid = 1'b0;
  logic         last_t_ready = 1'b0;
  logic [63:0]  last_t_data = '0;
  logic         last_mv_valid = 1'b0;
  logic         last_mv_ready = 1'b0;
  logic [63:0]  last_mv_data = '0;
  realtime      begin_time = 0;
  int           begins = 0;
  realtime      request_rise = 0;
  realtime      ack_rise = 0;
  longint       quiet_cycles = 0;
  int           last_accesses = 0;
  int           mark_a = -1;
  int           mark_b = -1;
  int           mark_t = -1;

  always @(posedge cfg_req)
    request_rise = $realtime;

  always @(posedge cfg_ack)
    ack_rise = $realtime;

  function automatic void mark_passed_early(input string input_name, input int frame);
    fail($sformatf("%s marked beat of frame %0d passed at %0.3f ns, when luma A, luma B and tvec had shown the marks of frames %0d, %0d and %0d",
                   input_name, frame, $realtime, mark_a, mark_b, mark_t));
  endfunction

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    // reset window
    if (!core_rst_n) begin
      if (core_high_edges != 0)
        core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_high_edges < 1000000) begin
      core_high_edges++;
      if (core_high_edges == 3)
        core_reset_end = $realtime;
    end
    core_in_reset = core_rst_n ? core_high_edges <= 3 : core_low_edges >= 4;
    if (!core_rst_n && core_low_edges == 3) begin
      core_reset_act = $realtime;
      request_at_act = cfg_req;
    end
    if (!core_rst_n && core_low_edges >= 4)
      core_acted = 1'b1;
    if (!core_rst_n && core_low_edges == 4)
      u_sink.expect_mark("the core reset");

    if (core_acted) begin
      if ($isunknown({luma_a_ready, luma_b_ready, tvec_ready, mv_valid, mv_data, scan_out}))
        fail("unknown value on a core_clk output");
      if (core_in_reset && (luma_a_ready || luma_b_ready || tvec_ready || mv_valid))
        fail($sformatf("ready %b%b%b or mv_valid %b high during the core reset", luma_a_ready,
                       luma_b_ready, tvec_ready, mv_valid));
      if (expect_idle && !core_in_reset && (luma_a_ready || luma_b_ready || tvec_ready))
        fail($sformatf("ready %b%b%b high while the enable is clear", luma_a_ready, luma_b_ready,
                       tvec_ready));
      if (expect_quiet && mv_valid)
        fail("mv_valid high in idle after every result was delivered");

      if (last_a_valid && !last_a_ready && (!luma_a_valid || luma_a_data !== last_a_data))
        fail("bench withdrew or changed a luma A beat before it was accepted");
      if (last_b_valid && !last_b_ready && (!luma_b_valid || luma_b_data !== last_b_data))
        fail("bench withdrew or changed a luma B beat before it was accepted");
      if (last_t_valid && !last_t_ready && (!tvec_valid || tvec_data !== last_t_data))
        fail("bench withdrew or changed a tvec beat before it was accepted");

      if (last_mv_valid && !last_mv_ready && core_rst_n && !core_in_reset) begin
        if (!mv_valid)
          fail($sformatf("mv_valid fell before beat %h was accepted", last_mv_data));
        else if (mv_data !== last_mv_data)
          fail($sformatf("mv_data changed from %h to %h before it was accepted", last_mv_data,
                         mv_data));
      end
    end

    last_a_valid <= luma_a_valid;
    last_a_ready <= luma_a_ready;
    last_a_data <= luma_a_data;
    last_b_valid <= luma_b_valid;
    last_b_ready <= luma_b_ready;
    last_b_data <= luma_b_data;
    last_t_valid <= tvec_valid;
    last_t_ready <= tvec_ready;
    last_t_data <= tvec_data;
    last_mv_valid <= mv_valid;
    last_mv_ready <= mv_ready;
    last_mv_data <= mv_data;

    // frame begin, all three marked beats passing together
    if (luma_a_valid && luma_a_ready && luma_a_data[80] && luma_b_valid && luma_b_ready &&
        luma_b_data[80] && tvec_valid && tvec_ready && tvec_data[63]) begin
      begin_time = $realtime;
      begins++;
    end

    // A marked beat may pass only once every input has shown the mark of its
    // frame, so no input can run into the next frame ahead of the others.
    if (run) begin
      if (luma_a_valid && luma_a_data[80] && u_luma_a.frame > mark_a)
        mark_a = u_luma_a.frame;
      if (luma_b_valid && luma_b_data[80] && u_luma_b.frame > mark_b)
        mark_b = u_luma_b.frame;
      if (tvec_valid && tvec_data[63] && u_tvec.index / tvec_beats > mark_t)
        mark_t = u_tvec.index / tvec_beats;
      if (luma_a_valid && luma_a_ready && luma_a_data[80] && (mark_b < mark_a || mark_t < mark_a))
        mark_passed_early("luma A", mark_a);
      if (luma_b_valid && luma_b_ready && luma_b_data[80] && (mark_a < mark_b || mark_t < mark_b))
        mark_passed_early("luma B", mark_b);
      if (tvec_valid && tvec_ready && tvec_data[63] && (mark_a < mark_t || mark_b < mark_t))
        mark_passed_early("tvec", mark_t);
    end

    // watchdog
    if (!run || (luma_a_valid && luma_a_ready) || (luma_b_valid && luma_b_ready) ||
        (tvec_valid && tvec_ready) || (mv_valid && mv_ready) || u_cfg.accesses != last_accesses)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    last_accesses = u_cfg.accesses;
    if (quiet_cycles > WATCHDOG_CYCLES || cycle - start_cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no progress for %0d cycles at cycle %0d of %s, %0d of %0d results",
                     quiet_cycles, cycle - start_cycle, test_name, u_sink.next_index, expected_total));
      report_test();
      report_run($sformatf("the watchdog stopped %s", test_name));
      $finish;
    end
  end

  // register access
  task automatic reg_access(input logic is_write, input logic [15:0] address,
                            input logic [31:0] value, output logic [31:0] result);
    logic completed;
    u_cfg.access(is_write, address, value, 1'b0, result, completed);
    if (!completed)
      fail($sformatf("register access to %h was abandoned", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] result;
    reg_access(1'b1, address, value, result);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  function automatic logic [31:0] frame_size_word();
    return {7'd0, height[8:0], 7'd0, width[8:0]};
  endfunction

  task automatic configure();
    reg_write(FRAME_SIZE, frame_size_word());
    reg_write(PENALTY, penalty);
    reg_write(UPDATE0, update[0]);
    reg_write(UPDATE1, update[1]);
    reg_write(UPDATE2, update[2]);
    reg_write(UPDATE3, update[3]);
    reg_expect(FRAME_SIZE, frame_size_word(), "configured frame size");
  endtask

  task automatic set_enable(input logic on);
    if (on)
      expect_idle = 1'b0;
    else
      u_sink.allow_abandon();
    reg_write(CONTROL, {31'd0, on});
    if (!on) begin
      repeat (4)
        @(posedge core_clk);
      expect_idle = 1'b1;
    end
  endtask

  task automatic check_status(input int done, input logic running, input logic aligning,
                              input string what);
    reg_expect(STATUS, {16'(done), 14'd0, aligning, running}, what);
  endtask

  task automatic wait_results(input int count);
    while (u_sink.next_index < count)
      @(posedge core_clk);
  endtask

  task automatic wait_core(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic wait_cfg(input int count);
    repeat (count)
      @(posedge cfg_clk);
  endtask

  // First frame that can begin from the stream positions, since an input that
  // is inside a frame drops beats up to the next mark. Inputs that would align
  // on different frames mean that a beat of a later frame passed before that
  // frame began, and was then lost with the abandoned frame.
  function automatic int pending_frame();
    int frame_a;
    int frame_b;
    int frame_t;
    frame_a = u_luma_a.frame + (u_luma_a.beat != 0 ? 1 : 0);
    frame_b = u_luma_b.frame + (u_luma_b.beat != 0 ? 1 : 0);
    frame_t = u_tvec.index / tvec_beats + (u_tvec.index % tvec_beats != 0 ? 1 : 0);
    $display("stream positions: luma A frame %0d beat %0d, luma B frame %0d beat %0d, tvec beat %0d",
             u_luma_a.frame, u_luma_a.beat, u_luma_b.frame, u_luma_b.beat, u_tvec.index);
    if (frame_a != frame_b || frame_a != frame_t)
      fail($sformatf("inputs out of step: luma A, luma B and tvec align on frames %0d, %0d and %0d",
                     frame_a, frame_b, frame_t));
    if (frame_b > frame_a)
      frame_a = frame_b;
    if (frame_t > frame_a)
      frame_a = frame_t;
    return frame_a;
  endfunction

  task automatic realign(output int first, input string what);
    first = pending_frame();
    if (first >= int'(frames))
      fail($sformatf("case %s has no whole frame left after %s", case_name, what));
    else
      $display("frame %0d is the next to begin after %s", first, what);
    u_sink.expect_frame(first);
    u_sink.expect_mark(what);
    set_enable(1'b1);
  endtask

  // case files
  function automatic int load_params(input string path);
    int          file;
    int          count;
    logic [31:0] word;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    count = 0;
    while ($fscanf(file, "%h", word) == 1) begin
      if (count < PARAM_WORDS)
        params[count] = word;
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  task automatic load_case();
    string prefix;
    int    count;
    prefix = {case_dir, "/", case_name};
    for (int i = 0; i < PARAM_WORDS; i++)
      params[i] = '0;

    count = load_params({prefix, ".params.hex"});
    if (count != PARAM_WORDS) begin
      fail($sformatf("%s.params.hex: %0d words, expected %0d", prefix, count, PARAM_WORDS));
      return;
    end
    width = params[0];
    height = params[1];
    frames = params[2];
    penalty = params[9];
    for (int i = 0; i < 4; i++)
      update[i] = params[10+i];
    if (width < 2 || width > 480 || height < 1 || height > 270 || frames < 1) begin
      fail($sformatf("case %s: size %0dx%0d, %0d frames out of range", case_name, width, height,
                     frames));
      return;
    end
    blocks = int'(width) * int'(height);
    tvec_beats = int'(height) * ((int'(width) + 1) / 2);
    expected_total = blocks * int'(frames);

    count = u_tvec.load({prefix, ".tvec.hex"});
    if (count != tvec_beats * int'(frames))
      fail($sformatf("%s.tvec.hex: %0d beats, expected %0d", prefix, count,
                     tvec_beats * int'(frames)));
    count = u_sink.load({prefix, ".expect.hex"});
    if (count != expected_total)
      fail($sformatf("%s.expect.hex: %0d beats, expected %0d", prefix, count, expected_total));
  endtask

  // runs
  task automatic run_frames();
    configure();
    set_enable(1'b1);
    wait_results(expected_total);
    check_status(int'(frames), 1'b0, 1'b1, "status after the last frame");
  endtask

  // mean interval between results of one block row, over every row of every frame
  function automatic real slot_cycles();
    longint span;
    longint intervals;
    int     w;
    int     first;
    w = int'(width);
    span = 0;
    intervals = 0;
    for (int row = 0; row < int'(height) * int'(frames); row++) begin
      first = row * w;
      span += u_sink.present_cycle[first + w - 1] - u_sink.present_cycle[first];
      intervals += w - 1;
    end
    return real'(span) / real'(intervals);
  endfunction

  task automatic run_workload();
    real slot;
    real block;
    int  w;
    w = int'(width);
    if (width != 480 || height < 2)
      fail($sformatf("workload case is %0dx%0d, at least two rows of 480 blocks are needed",
                     width, height));
    configure();
    set_enable(1'b1);
    wait_results(w / 2);
    check_status(0, 1'b1, 1'b0, "status in mid-frame");
    wait_results(expected_total);
    check_status(int'(frames), 1'b0, 1'b1, "status after the last frame");
    if (height < 2)
      return;

    slot = slot_cycles();
    block = real'(u_sink.present_cycle[2*w - 1] - u_sink.present_cycle[w - 1]) / real'(w);
    $display("FIGURE workload_start_ns %0d", longint'(u_sink.first_time));
    $display("FIGURE workload_end_ns %0d", longint'(u_sink.last_time));
    $display("FIGURE slot_cycles %0.3f", slot);
    $display("FIGURE block_cycles %0.3f", block);
    if (slot > 48.0)
      fail($sformatf("slot_cycles %0.3f above 48", slot));
    if (block > 51.4)
      fail($sformatf("block_cycles %0.3f above 51.4", block));
  endtask

  // The worst candidate sequence must not stretch the slot. Stalls would hide
  // the cost, so the case must have none.
  task automatic run_conflict();
    real slot;
    if (params[14] != 0 || params[15] != 0 || params[16] != 0 || params[17] != 0)
      fail("conflict case has stalls, the slot cannot be measured");
    run_frames();
    slot = slot_cycles();
    $display("conflict slot interval %0.3f cycles", slot);
    if (slot > 48.0)
      fail($sformatf("slot interval %0.3f above 48 with the worst candidate sequence", slot));
  endtask

  // Configuration written in mid-frame must wait for the next frame. With
  // more frames to come the writes are undone before the frame ends.
  task automatic run_stalls();
    logic [31:0] other_size;
    configure();
    set_enable(1'b1);
    wait_results(blocks / 4);
    other_size = {7'd0, height[8:0] == 9'd1 ? 9'd2 : 9'd1, 7'd0, width[8:0] == 9'd2 ? 9'd3 : 9'd2};
    reg_write(FRAME_SIZE, other_size);
    reg_write(PENALTY, ~penalty);
    reg_write(UPDATE0, ~update[0]);
    reg_write(UPDATE2, ~update[2]);
    reg_expect(STATUS, 32'h1, "status in mid-frame");
    if (frames > 1) begin
      reg_write(FRAME_SIZE, frame_size_word());
      reg_write(PENALTY, penalty);
      reg_write(UPDATE0, update[0]);
      reg_write(UPDATE2, update[2]);
      if (u_sink.next_index + 4 >= blocks)
        fail("stalls case too small: frame 0 ended before its configuration was restored");
    end
    wait_results(expected_total);
    check_status(int'(frames), 1'b0, 1'b1, "status after the last frame");
  endtask

  // inputs with an unmarked beat waiting and ready low, as {tvec, luma B, luma A}
  function automatic logic [2:0] unmarked_held();
    return {tvec_valid && !tvec_ready && !tvec_data[63],
            luma_b_valid && !luma_b_ready && !luma_b_data[80],
            luma_a_valid && !luma_a_ready && !luma_a_data[80]};
  endfunction

  // every input of the mask holds an unmarked beat for four cycles
  task automatic wait_held(input logic [2:0] inputs, input string what);
    int tries;
    int steady;
    tries = 0;
    steady = 0;
    while (tries < 4000 && steady < 4) begin
      @(posedge core_clk);
      steady = (unmarked_held() & inputs) == inputs ? steady + 1 : 0;
      tries++;
    end
    if (steady < 4)
      fail($sformatf("no unmarked beat held on inputs %b before %s", inputs, what));
    $display("before %s: luma A frame %0d beat %0d, luma B frame %0d beat %0d, tvec beat %0d of frame %0d, held %b",
             what, u_luma_a.frame, u_luma_a.beat, u_luma_b.frame, u_luma_b.beat,
             u_tvec.index % tvec_beats, u_tvec.index / tvec_beats, unmarked_held());
  endtask

  // each input of the mask still presents an unmarked beat
  task automatic check_held(input logic [2:0] inputs, input string what);
    logic [2:0] presented;
    @(posedge core_clk);
    presented = {tvec_valid && !tvec_data[63], luma_b_valid && !luma_b_data[80],
                 luma_a_valid && !luma_a_data[80]};
    if ((presented & inputs) != inputs)
      fail($sformatf("unmarked beats presented %b at %s, expected %b", presented, what, inputs));
  endtask

  task automatic pulse_core_reset(input int cycles);
    #(core_half_ns * 0.6);
    core_rst_n = 1'b0;
    wait_core(cycles);
    #(core_half_ns * 0.7);
    core_rst_n = 1'b1;
    wait_core(4);
  endtask

  task automatic check_reset_values(input string what);
    reg_expect(CONTROL, 32'h0, what);
    reg_expect(FRAME_SIZE, RESET_FRAME_SIZE, what);
    reg_expect(UPDATE0, RESET_UPDATE0, what);
    reg_expect(UPDATE1, RESET_UPDATE1, what);
    reg_expect(UPDATE2, RESET_UPDATE2, what);
    reg_expect(UPDATE3, RESET_UPDATE3, what);
    check_status(0, 1'b0, 1'b0, what);
  endtask

  task automatic run_core_reset();
    logic [31:0] marker;
    int          first;
    int          frame;
    int          row_beats;
    marker = 32'h5A3C1E0F;
    row_beats = (int'(width) + 8) * 42;
    configure();
    set_enable(1'b1);

    // First reset in mid-frame, with a result waiting on mv and an unmarked
    // beat waiting on every input. The DMA keeps those beats through the reset.
    wait_results(int'(width) / 4);
    sink_hold = 1'b1;
    wait_held(3'b111, "the core reset in mid-frame");
    #(core_half_ns * 0.6);
    core_rst_n = 1'b0;
    wait_core(16);
    expect_idle = 1'b1;
    sink_hold = 1'b0;

    // request raised during the reset, carried out once it ends
    pending_done = 1'b0;
    fork
      begin
        reg_write(PENALTY, marker);
        pending_done = 1'b1;
      end
    join_none
    wait (cfg_req);
    wait_cfg(4);
    if (pending_done || cfg_ack)
      fail("register write acknowledged during the core reset");

    @(posedge core_clk);
    #(core_half_ns * 0.7);
    core_rst_n = 1'b1;
    wait (pending_done);
    $display("core reset ended at %0.3f ns, write made during it acknowledged at %0.3f ns",
             core_reset_end, u_cfg.ack_time);
    if (u_cfg.ack_time <= core_reset_end + 2.0 * CFG_HALF_NS)
      fail($sformatf("write acknowledged at %0.3f ns, before the core reset ended at %0.3f ns",
                     u_cfg.ack_time, core_reset_end));
    reg_expect(PENALTY, marker, "write made during the core reset");
    check_reset_values("register after the core reset in traffic");
    check_held(3'b111, "the enable after the core reset in mid-frame");
    configure();
    realign(first, "the core reset in mid-frame");
    wait_results((first + 1) * blocks);

    // Reset in the last block row, with the tvec input through the whole
    // frame and its next marked beat waiting at the port.
    frame = first + 1;
    while (u_sink.frame <= frame &&
           !(u_sink.frame == frame && u_sink.count > blocks - int'(width) &&
             tvec_valid && !tvec_ready && tvec_data[63] && u_tvec.index == (frame + 1) * tvec_beats))
      @(posedge core_clk);
    if (u_sink.frame != frame)
      fail($sformatf("frame %0d ended before the tvec input showed the next mark", frame));
    $display("reset in the last row of frame %0d after %0d results, tvec mark of frame %0d waiting",
             frame, u_sink.count, frame + 1);
    pulse_core_reset(20);
    configure();
    realign(first, "the core reset with the next tvec mark waiting");
    if (first != frame + 1)
      fail($sformatf("frame %0d began after the reset in the last row of frame %0d", first, frame));

    // Reset from idle. The temporal vectors stop half-way into the frame
    // after the next, so its units are gated with work half done, and the
    // tvec input is still inside that frame when the reset ends.
    frame = first + 1;
    tvec_stop = frame * tvec_beats + (tvec_beats + 1) / 2;
    wait_results(frame * blocks);
    while (u_tvec.index < tvec_stop)
      @(posedge core_clk);
    wait_core(300);
    set_enable(1'b0);
    wait_core(50);

    // The reset falls while a read of FRAME_SIZE is acknowledged and its
    // request is still held, so the read data must not follow the reset.
    // a plain join, because verilator 5.046 stops in V3Localize on the
    // join_none form when the bench is built with the netlist
    u_cfg.hold_after_ack = 4;
    fork
      reg_read(FRAME_SIZE, pending_value);
      begin
        wait (cfg_ack);
        pulse_core_reset(20);
      end
    join
    u_cfg.hold_after_ack = 0;
    if (pending_value !== frame_size_word())
      fail($sformatf("FRAME_SIZE read across the core reset returned %h, expected %h",
                     pending_value, frame_size_word()));
    tvec_stop = 32'h7FFFFFFF;
    check_reset_values("register after the core reset from idle");
    configure();
    realign(first, "the core reset from idle");

    // Reset with the luma inputs in the last block row and the tvec input
    // held one beat short of the end of the frame after the next.
    frame = first + 1;
    tvec_stop = (frame + 1) * tvec_beats - 1;
    wait_results(frame * blocks);
    while (!(u_luma_a.frame == frame && u_luma_a.beat >= (int'(height) - 1) * row_beats + 42 &&
             u_luma_b.frame == frame && u_luma_b.beat >= (int'(height) - 1) * row_beats + 42 &&
             u_tvec.index == tvec_stop) && u_sink.frame <= frame)
      @(posedge core_clk);
    wait_core(200);
    if (u_sink.frame != frame || u_tvec.index != tvec_stop)
      fail($sformatf("frame %0d did not wait for its last tvec beat in the last row", frame));
    $display("reset with luma A at beat %0d and luma B at beat %0d of frame %0d, tvec at beat %0d of %0d",
             u_luma_a.beat, u_luma_b.beat, frame, u_tvec.index % tvec_beats, tvec_beats);
    pulse_core_reset(20);
    tvec_stop = 32'h7FFFFFFF;
    configure();
    realign(first, "the core reset with the tvec input inside the frame");
    if (first != frame + 1)
      fail($sformatf("frame %0d began after the reset in the last row of frame %0d", first, frame));

    wait_results(expected_total);
    check_status(int'(frames) - first, 1'b0, 1'b1, "status after the last frame");
  endtask

  task automatic run_cfg_reset();
    logic [31:0] result;
    logic        completed;
    logic [31:0] marker;
    realtime     reset_end;
    marker = 32'h3C5A0F1E;
    configure();
    set_enable(1'b1);
    wait_results(blocks / 2);

    // write in flight, abandoned by the reset
    fork
      u_cfg.access(1'b1, PENALTY, penalty, 1'b0, result, completed);
    join_none
    wait (cfg_req);
    @(posedge cfg_clk);
    #(3.1);
    if (cfg_ack)
      fail("bench: the write was acknowledged before the register port reset");
    cfg_rst_n = 1'b0;
    wait_cfg(6);
    #(2.3);
    cfg_rst_n = 1'b1;

    // access in the first cycle after the reset ends
    @(posedge cfg_clk);
    reg_expect(PENALTY, penalty, "PENALTY after the register port reset");
    reg_expect(CONTROL, 32'h1, "CONTROL after the register port reset");
    reg_expect(FRAME_SIZE, frame_size_word(), "FRAME_SIZE after the register port reset");
    reg_expect(UPDATE0, update[0], "UPDATE0 after the register port reset");
    reg_expect(UPDATE3, update[3], "UPDATE3 after the register port reset");
    wait_results(expected_total);
    check_status(int'(frames), 1'b0, 1'b1, "status after the last frame");

    // request raised during a second reset and held, taken as new once it ends
    #(1.7);
    cfg_rst_n = 1'b0;
    wait_cfg(4);
    pending_done = 1'b0;
    fork
      begin
        u_cfg.access(1'b1, PENALTY, marker, 1'b1, result, completed);
        pending_done = 1'b1;
      end
    join_none
    wait_cfg(4);
    #(2.3);
    cfg_rst_n = 1'b1;
    wait_cfg(3);
    reset_end = $realtime;
    wait (pending_done);
    if (!completed || u_cfg.ack_time <= reset_end)
      fail($sformatf("request held through the register port reset: completed %b, acknowledged at %0.3f ns, reset ended at %0.3f ns",
                     completed, u_cfg.ack_time, reset_end));
    reg_expect(PENALTY, marker, "write held through the register port reset");
  endtask

  task automatic run_enable();
    int first;
    configure();
    set_enable(1'b1);

    // Clear the enable in mid-frame with strips streaming at full rate and an
    // unmarked tvec beat waiting, and set it again while the DMA keeps every
    // input's unmarked beat at its port.
    wait_results(int'(width) / 2);
    wait_held(3'b100, "the enable clear");
    set_enable(1'b0);
    wait_core(400);
    check_status(0, 1'b0, 1'b0, "status with the frame abandoned");
    check_held(3'b111, "the new enable");
    realign(first, "the enable was set again");
    wait_results((first + 1) * blocks);

    // clear it again with a result waiting on the output, which must still be delivered
    wait_results((first + 1) * blocks + blocks / 2);
    sink_hold = 1'b1;
    wait_core(2);
    while (!mv_valid)
      @(posedge core_clk);
    set_enable(1'b0);
    wait_core(100);
    sink_hold = 1'b0;
    wait_core(400);
    check_status(1, 1'b0, 1'b0, "status with the second frame abandoned");
    realign(first, "the enable was set a second time");
    wait_results(expected_total);
    check_status(int'(frames) - first + 1, 1'b0, 1'b1, "status after the last frame");
  endtask

  task automatic run_idle();
    configure();
    set_enable(1'b1);
    wait_results(expected_total);
    set_enable(1'b0);
    check_status(int'(frames), 1'b0, 1'b0, "status with the enable clear");
    wait_core(100);
    expect_quiet = 1'b1;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_core(4000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  // register access against core resets

  localparam realtime CFG_PERIOD_NS = 2.0 * CFG_HALF_NS;
  localparam logic [31:0] OLD_FRAME_SIZE = 32'h009B00DC;

  function automatic realtime core_edge_after(input realtime moment);
    int index;
    index = int'($floor((moment / core_half_ns - 1.0) / 2.0)) + 1;
    return real'(2 * index + 1) * core_half_ns;
  endfunction

  // An access that the core made before its reset acted may be acknowledged
  // during the reset, which the port shows within three cfg_clk cycles.
  task automatic check_ack_in_reset(input realtime act, input realtime finish, input string what);
    if (ack_rise > act + 3.0 * CFG_PERIOD_NS && ack_rise < finish)
      fail($sformatf("%s: cfg_ack rose at %0.3f ns, %0.3f ns into the core reset that acted at %0.3f ns and ended at %0.3f ns",
                     what, ack_rise, ack_rise - act, act, finish));
  endtask

  task automatic check_read(input logic [31:0] value, input logic [31:0] held, input realtime finish,
                            input string what);
    if (value !== held && value !== RESET_FRAME_SIZE)
      fail($sformatf("%s: FRAME_SIZE read returned %h, a value the register did not hold (%h, or %h after the reset)",
                     what, value, held, RESET_FRAME_SIZE));
    else if (value !== held && ack_rise < finish)
      fail($sformatf("%s: FRAME_SIZE read returned the reset value with cfg_ack at %0.3f ns, before the reset ended at %0.3f ns",
                     what, ack_rise, finish));
  endtask

  task automatic check_after_reset(input logic is_write, input logic [31:0] marker, input string what);
    reg_expect(FRAME_SIZE, RESET_FRAME_SIZE, {what, ", FRAME_SIZE after the reset"});
    reg_expect(PENALTY, is_write ? marker : RESET_PENALTY, {what, ", PENALTY after the reset"});
  endtask

  // core reset timed from the request
  task automatic access_in_reset(input logic is_write, input int edges, input realtime delay,
                                 input int cycles, input logic [31:0] marker);
    logic [31:0] result;
    logic        completed;
    string       what;
    what = $sformatf("%s with the core reset %0d cfg_clk edges and %0.1f ns after the request, held %0d cycles",
                     is_write ? "PENALTY write" : "FRAME_SIZE read", edges, delay, cycles);
    reg_write(FRAME_SIZE, OLD_FRAME_SIZE);

    fork
      u_cfg.access(is_write, is_write ? PENALTY : FRAME_SIZE, marker, 1'b0, result, completed);
      begin
        @(posedge cfg_req);
        wait_cfg(edges);
        #(delay);
        core_rst_n = 1'b0;
        wait_core(cycles);
        #(core_half_ns * 0.7);
        core_rst_n = 1'b1;
        wait_core(4);
      end
    join
    $display("%s: request %0.3f ns, reset %0.3f to %0.3f ns, cfg_ack %0.3f ns, cfg_rdata %h", what,
             request_rise, core_reset_act, core_reset_end, ack_rise, result);

    if (!request_at_act)
      fail($sformatf("%s: the request fell before the reset acted", what));
    if (!completed)
      fail($sformatf("%s: access abandoned", what));
    check_ack_in_reset(core_reset_act, core_reset_end, what);
    if (!is_write)
      check_read(result, OLD_FRAME_SIZE, core_reset_end, what);
    check_after_reset(is_write, marker, what);
  endtask

  // request raised in one core reset, caught by a second
  task automatic access_in_two_resets(input logic is_write, input realtime gap, input int cycles,
                                      input logic [31:0] marker);
    logic [31:0] result;
    logic        completed;
    realtime     first_act;
    realtime     first_end;
    string       what;
    what = $sformatf("%s raised in a core reset, with a second reset %0.1f ns after it",
                     is_write ? "PENALTY write" : "FRAME_SIZE read", gap);
    reg_write(FRAME_SIZE, OLD_FRAME_SIZE);
    #(core_half_ns * 0.4);
    core_rst_n = 1'b0;
    wait_core(4);

    fork
      u_cfg.access(is_write, is_write ? PENALTY : FRAME_SIZE, marker, 1'b0, result, completed);
      begin
        @(posedge cfg_req);
        first_act = core_reset_act;
        wait_core(cycles);
        #(core_half_ns * 0.7);
        core_rst_n = 1'b1;
        wait (core_high_edges == 3);
        first_end = core_reset_end;
        #(gap);
        core_rst_n = 1'b0;
        wait_core(cycles);
        #(core_half_ns * 0.7);
        core_rst_n = 1'b1;
        wait_core(4);
      end
    join
    $display("%s: request %0.3f ns, resets %0.3f to %0.3f and %0.3f to %0.3f ns, cfg_ack %0.3f ns, cfg_rdata %h",
             what, request_rise, first_act, first_end, core_reset_act, core_reset_end, ack_rise, result);

    if (ack_rise > first_act && ack_rise < first_end)
      fail($sformatf("%s: cfg_ack rose at %0.3f ns, during the first reset", what, ack_rise));
    if (!request_at_act)
      fail($sformatf("%s: the request fell before the second reset acted", what));
    if (!completed)
      fail($sformatf("%s: access abandoned", what));
    check_ack_in_reset(core_reset_act, core_reset_end, what);
    if (!is_write)
      check_read(result, RESET_FRAME_SIZE, core_reset_end, what);
    check_after_reset(is_write, marker, what);
  endtask

  task automatic run_reset_access();
    realtime delays [0:2];
    int      trial;
    delays = '{0.4, 2.9, 5.4};
    trial = 0;

    // one reset, falling in each of the five cfg_clk cycles after the request
    for (int kind = 0; kind < 2; kind++)
      for (int edges = 0; edges <= 4; edges++)
        for (int d = 0; d < 3; d++) begin
          access_in_reset(kind == 1, edges, delays[d], 20 + 7 * (trial % 3), 32'h06818B48 + trial);
          trial++;
        end

    // request raised in one reset, caught by the next
    for (int kind = 0; kind < 2; kind++)
      for (int step = 0; step < 11; step++) begin
        access_in_two_resets(kind == 1, 0.3 + 2.5 * step, 20 + 10 * (step % 3), 32'h06818B48 + trial);
        trial++;
      end

    run_frames();
  endtask

  // enable clears timed against the frame begin

  // Offsets are counted from the begin to the first core edge after the
  // second cfg_clk edge of the CONTROL request, so they come in whole cycles
  // whatever the phase between the clocks.
  function automatic realtime request_anchor(input realtime request);
    return core_edge_after(request + 2.0 * CFG_PERIOD_NS);
  endfunction

  function automatic int cycles_between(input realtime earlier, input realtime later);
    return int'((later - earlier) / (2.0 * core_half_ns));
  endfunction

  // cycles from the posedge that presents the tvec marked beat to the begin
  int begin_lead = 0;

  task automatic begin_now(input int frame);
    realtime present;
    int      count;
    count = begins;
    @(negedge core_clk);
    present = $realtime + core_half_ns;
    tvec_stop = (frame + 1) * tvec_beats;
    while (begins == count)
      @(posedge core_clk);
    begin_lead = cycles_between(present, begin_time);
  endtask

  // The tvec marked beat is held back and let go so that the frame begins
  // the given offset ahead of a CONTROL write of 0.
  task automatic begin_then_clear(input int frame, input int offset, output int seen);
    realtime start;
    realtime request;
    realtime present;
    int      edges;
    int      count;
    @(posedge cfg_clk);
    start = $realtime;
    edges = 0;
    do begin
      edges++;
      request = start + edges * CFG_PERIOD_NS;
      present = request_anchor(request) - real'(offset + begin_lead) * 2.0 * core_half_ns;
    end while (present < start + 10.0 * core_half_ns);
    count = begins;

    fork
      begin
        #(present - core_half_ns - $realtime);
        tvec_stop = (frame + 1) * tvec_beats;
      end
      begin
        wait_cfg(edges - 1);
        set_enable(1'b0);
      end
    join
    seen = cycles_between(begin_time, request_anchor(request_rise));
    if (begins != count + 1 || seen != offset)
      fail($sformatf("frame %0d: %0d begins, clear at %0d cycles, planned %0d", frame,
                     begins - count, seen, offset));
  endtask

  function automatic int delivered(input int frame);
    return u_sink.frame == frame ? u_sink.count : 0;
  endfunction

  task automatic run_late_clear();
    int          first_offset;
    int          last_offset;
    int          seen;
    int          done;
    int          counted;
    int          lost;
    int          frame;
    int          results;
    logic [31:0] status;
    logic [31:0] expected;
    first_offset = 636;
    last_offset = 668;
    if (int'(frames) < last_offset - first_offset + 3)
      fail($sformatf("case %s has %0d frames, %0d needed", case_name, frames,
                     last_offset - first_offset + 3));
    tvec_stop = 0;
    configure();
    set_enable(1'b1);

    // whole frame, measuring the begin lead
    wait_core(20);
    begin_now(0);
    wait_results(blocks);
    wait_core(100);
    check_status(1, 1'b0, 1'b1, "status after a whole frame");
    done = 1;
    counted = 0;
    lost = 0;

    // one clear a frame, a cycle later each time
    frame = 1;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      begin_then_clear(frame, offset, seen);
      wait_core(200);
      results = delivered(frame);
      if (results == blocks)
        counted++;
      else
        lost++;
      reg_read(STATUS, status);
      $display("frame %0d: clear at %0d cycles, %0d of %0d results delivered, STATUS %h", frame, seen,
               results, blocks, status);
      expected = {16'(done + (results == blocks ? 1 : 0)), 16'd0};
      if (status !== expected)
        fail($sformatf("frame %0d: STATUS %h after the clear at %0d cycles with %0d of %0d results delivered, expected %h",
                       frame, status, seen, results, blocks, expected));
      done = int'(status[31:16]);
      frame++;
      set_enable(1'b1);
    end
    if (counted == 0 || lost == 0)
      fail($sformatf("the clears missed the end of the frame: %0d frames counted, %0d lost", counted,
                     lost));

    tvec_stop = 32'h7FFFFFFF;
    wait_results(expected_total);
    wait_core(100);
    check_status(done + int'(frames) - frame, 1'b0, 1'b1, "status after the last frame");
  endtask

  // new frames straight after a clear or a short core reset

  // next case from its frame 0, once every input is through the last
  task automatic switch_case(input string name);
    while (!(u_luma_a.finished && u_luma_b.finished && u_tvec.finished))
      @(posedge core_clk);
    @(negedge core_clk);
    case_name = name;
    load_case();
    tvec_stop = 32'h7FFFFFFF;
    mark_a = -1;
    mark_b = -1;
    mark_t = -1;
    u_luma_a.restart();
    u_luma_b.restart();
    u_tvec.restart();
    u_sink.restart();
    $display("case %s: %0dx%0d blocks, %0d frames", case_name, width, height, frames);
  endtask

  // The DMA gives up the rest of an abandoned frame and sends the next one
  // once its waiting beat has been dropped.
  task automatic skip_frame(input int frame);
    @(negedge core_clk);
    if (u_luma_a.frame == frame)
      u_luma_a.skip();
    if (u_luma_b.frame == frame)
      u_luma_b.skip();
    u_tvec.skip_to((frame + 1) * tvec_beats);
  endtask

  // The frame must begin before CONTROL is acknowledged. A later begin
  // means a long alignment, and the check no longer follows the clear or
  // reset closely.
  task automatic check_quick_begin(input int count, input string what);
    if (begins != count + 1 || begin_time > ack_rise)
      fail($sformatf("%s: %0d begins, the last at %0.3f ns, CONTROL acknowledged at %0.3f ns", what,
                     begins - count, begin_time, ack_rise));
  endtask

  // Frames go in pairs. The first is cleared with the output stalled from
  // its begin, a cycle later in each pair. The second begins as soon as
  // CONTROL is set again, so that few gated clock edges pass between the
  // clear and the begin, and it runs to its end.
  task automatic restart_after_clear(input int first_offset, input int last_offset);
    int frame;
    int seen;
    int done;
    int count;
    if (int'(frames) < 2 * (last_offset - first_offset + 1) + 1)
      fail($sformatf("case %s has %0d frames, %0d needed", case_name, frames,
                     2 * (last_offset - first_offset + 1) + 1));
    tvec_stop = 0;
    configure();
    set_enable(1'b1);
    wait_core(20);
    begin_now(0);
    wait_results(blocks);
    done = 1;

    frame = 1;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      sink_hold = 1'b1;
      begin_then_clear(frame, offset, seen);
      $display("frame %0d: clear at %0d cycles, result held %b, inputs at frame %0d, %0d and %0d", frame,
               seen, mv_valid, u_luma_a.frame, u_luma_b.frame, u_tvec.index / tvec_beats);
      skip_frame(frame);
      wait_core(50);
      sink_hold = 1'b0;
      wait_core(100 + (100 * (offset - first_offset)) / (last_offset - first_offset + 1));
      u_sink.allow_abandon();
      check_status(done, 1'b0, 1'b0, "status after the clear with the output stalled");

      configure();
      tvec_stop = (frame + 2) * tvec_beats;
      count = begins;
      set_enable(1'b1);
      check_quick_begin(count, $sformatf("frame %0d after the clear", frame + 1));
      while (!(u_sink.frame == frame + 1 && u_sink.count == blocks))
        @(posedge core_clk);
      done++;
      frame += 2;
    end

    tvec_stop = 32'h7FFFFFFF;
    wait_results(expected_total);
    wait_core(100);
    check_status(done + int'(frames) - frame, 1'b0, 1'b1, "status after the last frame");
  endtask

  // A result waits on the stalled output, with every input through the
  // frame, when the core reset falls.
  task automatic restart_after_reset(input int shortest, input int longest);
    int frame;
    int first;
    int tries;
    int count;
    configure();
    sink_hold = 1'b1;
    set_enable(1'b1);
    frame = 0;
    for (int cycles = shortest; cycles <= longest; cycles++) begin
      tries = 0;
      while (tries < 2000 && !(mv_valid && u_luma_a.frame > frame && u_luma_b.frame > frame &&
                               u_tvec.index >= (frame + 1) * tvec_beats)) begin
        @(posedge core_clk);
        tries++;
      end
      if (tries == 2000)
        fail($sformatf("frame %0d: no result held with every input through the frame", frame));
      wait_core(16 * (cycles % 3));
      $display("frame %0d: core reset of %0d cycles", frame, cycles);
      pulse_core_reset(cycles);
      expect_idle = 1'b1;
      configure();
      count = begins;
      realign(first, $sformatf("a core reset of %0d cycles", cycles));
      check_quick_begin(count, $sformatf("frame %0d after the reset", first));
      frame = first;
    end

    sink_hold = 1'b0;
    wait_results(expected_total);
    wait_core(100);
    check_status(1, 1'b0, 1'b1, "status after the last frame");
  endtask

  task automatic run_restart();
    string base;
    base = case_name;
    restart_after_clear(612, 688);
    for (int w = 3; w <= 6; w++) begin
      set_enable(1'b0);
      switch_case($sformatf("%s_%0d", base, w));
      restart_after_reset(3, 16);
    end
  endtask

  // register checks against a copy of the expected contents
  logic [31:0] shadow [0:8];

  function automatic int shadow_index(input logic [15:0] address);
    case (address & 16'hFFFC)
      CONTROL:    return 0;
      FRAME_SIZE: return 1;
      PENALTY:    return 2;
      UPDATE0:    return 4;
      UPDATE1:    return 5;
      UPDATE2:    return 6;
      UPDATE3:    return 7;
      STATUS:     return 8;
      default:    return -1;
    endcase
  endfunction

  function automatic logic [31:0] stored_value(input logic [15:0] address, input logic [31:0] value);
    int w;
    int h;
    case (address & 16'hFFFC)
      CONTROL: return {31'd0, value[0]};
      FRAME_SIZE: begin
        w = int'(value[8:0]);
        h = int'(value[24:16]);
        w = w < 2 ? 2 : (w > 480 ? 480 : w);
        h = h < 1 ? 1 : (h > 270 ? 270 : h);
        return {7'd0, 9'(h), 7'd0, 9'(w)};
      end
      PENALTY: return value;
      UPDATE0, UPDATE1, UPDATE2, UPDATE3: return value & 32'h7FFF7FFF;
      default: return 32'h0;
    endcase
  endfunction

  task automatic shadow_write(input logic [15:0] address, input logic [31:0] value);
    int index;
    reg_write(address, value);
    index = shadow_index(address);
    if (index >= 0 && index != 8)
      shadow[index] = stored_value(address, value);
  endtask

  task automatic shadow_check(input string what);
    logic [15:0] address;
    for (int i = 0; i < 9; i++) begin
      if (i == 3)
        continue;
      address = 16'(4 * i);
      reg_expect(address, shadow[i], what);
    end
  endtask

  task automatic run_registers();
    logic [15:0] mapped [0:7];
    logic [15:0] unmapped [0:6];
    logic [31:0] value;
    mapped = '{CONTROL, FRAME_SIZE, PENALTY, UPDATE0, UPDATE1, UPDATE2, UPDATE3, STATUS};
    unmapped = '{16'h000C, 16'h0024, 16'h0028, 16'h0040, 16'h0100, 16'h8020, 16'hFFFC};
    shadow = '{32'h0, RESET_FRAME_SIZE, RESET_PENALTY, 32'h0, RESET_UPDATE0, RESET_UPDATE1,
               RESET_UPDATE2, RESET_UPDATE3, 32'h0};
    shadow_check("reset value");

    // every bit set, then every bit clear; CONTROL keeps the enable clear
    for (int i = 0; i < 8; i++)
      shadow_write(mapped[i], mapped[i] == CONTROL ? 32'hFFFFFFFE : 32'hFFFFFFFF);
    shadow_check("all ones written");
    for (int i = 0; i < 8; i++)
      shadow_write(mapped[i], 32'h0);
    shadow_check("all zeros written");

    // frame size clamping and reserved bits
    shadow_write(FRAME_SIZE, 32'h012C01FF);
    reg_expect(FRAME_SIZE, 32'h010E01E0, "width 511 and height 300 clamped");
    shadow_write(FRAME_SIZE, 32'h00000000);
    reg_expect(FRAME_SIZE, 32'h00010002, "width 0 and height 0 clamped");
    shadow_write(FRAME_SIZE, 32'h00010001);
    reg_expect(FRAME_SIZE, 32'h00010002, "width 1 clamped");
    shadow_write(FRAME_SIZE, 32'h010F01E1);
    reg_expect(FRAME_SIZE, 32'h010E01E0, "width 481 and height 271 clamped");
    shadow_write(FRAME_SIZE, 32'h010E01E0);
    reg_expect(FRAME_SIZE, 32'h010E01E0, "largest frame size");
    shadow_write(FRAME_SIZE, 32'hFE05FE07);
    reg_expect(FRAME_SIZE, 32'h00050007, "reserved bits of FRAME_SIZE");

    // distinct patterns
    shadow_write(PENALTY, 32'h5AC3E10F);
    shadow_write(UPDATE0, 32'h12345678);
    shadow_write(UPDATE1, 32'hA5A5A5A5);
    shadow_write(UPDATE2, 32'h80008000);
    shadow_write(UPDATE3, 32'h7FFF7FFF);
    shadow_write(STATUS, 32'h5555AAAA);
    shadow_check("patterns written");

    // address bits 1:0 are ignored
    shadow_write(PENALTY | 16'h0003, 32'h0BADF00D);
    reg_expect(PENALTY | 16'h0002, 32'h0BADF00D, "PENALTY at byte address 0x000A");
    reg_expect(UPDATE1 | 16'h0001, shadow[5], "UPDATE1 at byte address 0x0015");

    // unmapped addresses read zero and ignore writes
    for (int i = 0; i < 7; i++) begin
      reg_expect(unmapped[i], 32'h0, "unmapped address");
      reg_write(unmapped[i], 32'hFFFFFFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address after a write");
    end
    shadow_check("after writes to unmapped addresses");
    reg_expect(CONTROL, 32'h0, "CONTROL after the register checks");

    run_frames();
  endtask

  // tests of a run
  function automatic void split_list(input string text, ref string items [$]);
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        items.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  task automatic run_test();
    case (test_name)
      "workload":   run_workload();
      "stalls":     run_stalls();
      "conflict":   run_conflict();
      "fade", "edges", "mismatch", "weak":
                    run_frames();
      "core_reset": run_core_reset();
      "cfg_reset":  run_cfg_reset();
      "enable":     run_enable();
      "registers":  run_registers();
      "idle":       run_idle();
      "reset_access": run_reset_access();
      "late_clear": run_late_clear();
      "restart":    run_restart();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Both domains are reset between the tests of a run, so that each test
  // starts from the reset values and a frame count of zero as at power-up.
  // The inputs restart from the first beat of the next case and draw their
  // gaps from its seed.
  task automatic reset_for_next_test();
    @(posedge core_clk);
    #(core_half_ns * 0.6);
    run = 1'b0;
    core_rst_n = 1'b0;
    start_cycle = cycle;
    expect_idle = 1'b1;
    expect_quiet = 1'b0;
    sink_hold = 1'b0;
    pending_done = 1'b0;
    tvec_stop = 32'h7FFFFFFF;
    u_cfg.hold_after_ack = 0;
    mark_a = -1;
    mark_b = -1;
    mark_t = -1;
    begin_lead = 0;
    u_luma_a.restart();
    u_luma_b.restart();
    u_tvec.restart();
    u_sink.restart();
    @(posedge cfg_clk);
    #(1.7);
    cfg_rst_n = 1'b0;
  endtask

  task automatic release_for_next_test();
    wait_cfg(6);
    @(posedge core_clk);
    #(core_half_ns * 0.7);
    core_rst_n = 1'b1;
    @(posedge cfg_clk);
    #(3.1);
    cfg_rst_n = 1'b1;
    wait_cfg(4);
  endtask

  // sequence
  initial begin
    string list;
    string stop;
    for (int i = 0; i < PARAM_WORDS; i++)
      params[i] = '0;
    for (int i = 0; i < 4; i++)
      update[i] = '0;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    split_list(list, tests);
    if ($value$plusargs("case=%s", list)) begin
      split_list(list, cases);
      if (cases.size() != tests.size())
        fail($sformatf("%0d cases given for %0d tests", cases.size(), tests.size()));
    end
    for (int t = cases.size(); t < tests.size(); t++)
      cases.push_back(tests[t]);
    void'($value$plusargs("cases=%s", case_dir));

    for (int t = 0; t < tests.size(); t++) begin
      test_index = t;
      test_name = tests[t];
      case_name = cases[t];
      if (t > 0) begin
        errors = 0;
        u_sink.clear_errors();
        u_cfg.clear_errors();
        reset_for_next_test();
      end
      $display("test %s, case %s", test_name, case_name);

      load_case();
      if (errors != 0) begin
        report_test();
        stop = $sformatf("%s could not start", test_name);
        break;
      end

      // power-up reset of both domains
      if (t == 0) begin
        wait_cfg(6);
        #(1.37);
        core_rst_n = 1'b1;
        #(3.11);
        cfg_rst_n = 1'b1;
        wait_cfg(4);
        run_start_cycle = cycle;
      end else begin
        release_for_next_test();
      end

      start_cycle = cycle;
      run = 1'b1;
      run_test();

      wait_core(200);
      if (u_sink.next_index != expected_total)
        fail($sformatf("%0d of %0d results compared", u_sink.next_index, expected_total));

      // every input through its case before the next test
      if (t + 1 < tests.size())
        while (!(u_luma_a.finished && u_luma_b.finished && u_tvec.finished))
          @(posedge core_clk);
      report_test();
    end

    report_run(stop);
    $finish;
  end

endmodule
