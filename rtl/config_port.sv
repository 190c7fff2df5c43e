module config_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:2] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data
);

  logic requested;
  logic acknowledge_synced;
  logic start;
  logic finish;

  sync_cell u_acknowledge_sync (
    .clk(clk),
    .d(core_acknowledge),
    .q(acknowledge_synced)
  );

  // A new request waits until the core has dropped the acknowledge of the
  // previous one, which after a reset of this port may still be high.
  assign start = requested & ~request & ~cfg_ack & ~acknowledge_synced;
  assign finish = request & acknowledge_synced & ~cfg_ack;

  always_ff @(posedge clk) begin
    if (reset) begin
      requested <= 1'b0;
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      requested <= cfg_req;
      if (start) begin
        request <= 1'b1;
      end else if (cfg_ack && !requested) begin
        request <= 1'b0;
      end
      if (finish) begin
        cfg_ack <= 1'b1;
        if (request_write) begin
          cfg_rdata <= 32'd0;
        end else begin
          cfg_rdata <= core_read_data;
        end
      end else if (cfg_ack && !request && !acknowledge_synced) begin
        cfg_ack <= 1'b0;
        cfg_rdata <= 32'd0;
      end
    end
  end

  // held for the core while the request is high
  always_ff @(posedge clk) begin
    if (reset) begin
      request_write <= 1'b0;
    end else if (start) begin
      request_write <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

endmodule
