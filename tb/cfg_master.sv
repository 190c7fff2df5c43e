`timescale 1ns/1ps

module cfg_master (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        checking,
  output logic        req = 1'b0,
  output logic        write = 1'b0,
  output logic [15:0] addr = '0,
  output logic [31:0] wdata = '0,
  input  logic        ack,
  input  logic [31:0] rdata
);

  int          accesses = 0;
  int          errors = 0;
  int          hold_after_ack = 0;
  realtime     ack_time = 0;
  logic        last_req = 1'b0;
  logic        last_ack = 1'b0;
  logic [31:0] last_rdata = '0;

  // Raises the request at the next edge once the acknowledge is low. A reset of
  // the port abandons the access and drops the request, as a requester that
  // shares the reset would, unless the request is to be held through it. The
  // request stays high for hold_after_ack more edges once the acknowledge is seen.
  task automatic access(input logic is_write, input logic [15:0] address, input logic [31:0] value,
                        input logic hold_through_reset, output logic [31:0] result,
                        output logic completed);
    logic live;
    result = '0;
    completed = 1'b0;
    @(posedge clk);
    while (ack || !port_rst_n)
      @(posedge clk);
    req <= 1'b1;
    write <= is_write;
    addr <= address;
    wdata <= is_write ? value : {address, ~address};

    do begin
      @(posedge clk);
      live = port_rst_n || hold_through_reset;
    end while (!ack && live);
    if (!live) begin
      req <= 1'b0;
      return;
    end
    ack_time = $realtime;
    result = rdata;
    repeat (hold_after_ack)
      @(posedge clk);
    req <= 1'b0;

    do begin
      @(posedge clk);
      live = port_rst_n || hold_through_reset;
    end while (ack && live);
    completed = live;
    accesses++;
  endtask

  function automatic void clear_errors();
    errors = 0;
  endfunction

  // handshake and read data rules
  always @(posedge clk) begin
    if (checking) begin
      if (!ack && rdata !== '0) begin
        errors++;
        $display("ERROR: cfg_rdata %h while cfg_ack is low", rdata);
      end
      if (ack && write && rdata !== '0) begin
        errors++;
        $display("ERROR: cfg_rdata %h on the acknowledge of a write", rdata);
      end
      if (ack && last_ack && rdata !== last_rdata) begin
        errors++;
        $display("ERROR: cfg_rdata changed from %h to %h while cfg_ack stayed high", last_rdata, rdata);
      end
      if (ack && !last_ack && !last_req) begin
        errors++;
        $display("ERROR: cfg_ack rose without a request");
      end
      if (!ack && last_ack && last_req) begin
        errors++;
        $display("ERROR: cfg_ack fell while the request was still high");
      end
      // Icarus 13 can find {ack, rdata} unknown while both are known, so each
      // is tested on its own.
      if ($isunknown(ack) || $isunknown(rdata)) begin
        errors++;
        $display("ERROR: unknown value on cfg_ack or cfg_rdata");
      end
    end
    last_req <= req;
    last_ack <= ack;
    last_rdata <= rdata;
  end

endmodule
