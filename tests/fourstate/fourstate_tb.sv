`timescale 1ns/1ps

module fourstate_tb;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0020;

  localparam realtime CORE_HALF_NS = 0.625;
  localparam realtime CFG_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 300;
  localparam int ACCESS_LIMIT = 50;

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
  logic         luma_a_ready;
  logic         luma_b_ready;
  logic         tvec_ready;
  logic         mv_valid;
  logic [63:0]  mv_data;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [15:0]  scan_out;

  galley_me dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .luma_a_valid(1'b0),
    .luma_a_ready(luma_a_ready),
    .luma_a_data(128'd0),
    .luma_b_valid(1'b0),
    .luma_b_ready(luma_b_ready),
    .luma_b_data(128'd0),
    .tvec_valid(1'b0),
    .tvec_ready(tvec_ready),
    .tvec_data(64'd0),
    .mv_valid(mv_valid),
    .mv_ready(1'b1),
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

  int errors = 0;

  // gated clock edges
  logic gated_any;
  int   gated_edges = 0;

  assign gated_any = |dut.gated_clk;

  // a rise to X is not counted, it is not a clock edge in silicon
  always @(posedge gated_any)
    if (gated_any === 1'b1)
      gated_edges++;

  function automatic void error(input string text);
    errors++;
    $display("ERROR %s at %.3f ns", text, $realtime);
  endfunction

  // register port access
  task automatic access(input logic is_write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] result);
    int waited;

    result = 'x;
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_write <= is_write;
    cfg_addr <= address;
    cfg_wdata <= value;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACCESS_LIMIT);
    if (cfg_ack !== 1'b1) begin
      error($sformatf("no acknowledge for address %h", address));
      cfg_req <= 1'b0;
      return;
    end
    result = cfg_rdata;
    cfg_req <= 1'b0;

    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACCESS_LIMIT);
    if (cfg_ack !== 1'b0)
      error($sformatf("acknowledge held for address %h", address));
  endtask

  function automatic void phase(input string name);
    $display("PHASE %s at %.3f ns", name, $realtime);
  endfunction

  // run
  initial begin
    logic [31:0] result;
    int          edges;

    phase("power_up");
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #2.0;
    if (gated_edges == 0)
      error("the gates stayed closed during the core reset");
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    phase("resets_released");

    // idle from reset, once the core reset has ended
    repeat (2) @(posedge cfg_clk);
    edges = gated_edges;
    phase("idle");
    repeat (IDLE_CYCLES) @(posedge cfg_clk);
    if (gated_edges != edges)
      error($sformatf("%0d gated clock edges while idle after reset", gated_edges - edges));

    // enable set, gates open
    edges = gated_edges;
    phase("enable_set");
    access(1'b1, CONTROL, 32'd1, result);
    repeat (10) @(posedge cfg_clk);
    access(1'b0, STATUS, 32'd0, result);
    if (result !== 32'h0000_0002)
      error($sformatf("STATUS reads %h with the enable set, 00000002 expected", result));
    if (gated_edges == edges)
      error("the gates stayed closed with the enable set");

    // enable clear, gates close
    phase("enable_cleared");
    access(1'b1, CONTROL, 32'd0, result);
    access(1'b0, CONTROL, 32'd0, result);
    if (result !== 32'd0)
      error($sformatf("CONTROL reads %h after the clear", result));
    repeat (4) @(posedge cfg_clk);
    edges = gated_edges;
    phase("idle");

    repeat (IDLE_CYCLES) @(posedge cfg_clk);
    if (gated_edges != edges)
      error($sformatf("%0d gated clock edges after the clear", gated_edges - edges));
    phase("end");

    $display("END unknown_events %0d errors %0d gated_edges %0d at %.3f ns",
             u_watch.unknown_events, errors, gated_edges, $realtime);
    $finish(0);
  end

endmodule
