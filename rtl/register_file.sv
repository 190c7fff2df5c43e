module register_file (
  input  logic         clk,
  input  logic         reset,
  input  logic         request,
  input  logic         request_write,
  input  logic [13:0]  request_address,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic [31:0]  read_data,
  input  logic         status_running,
  input  logic         status_aligning,
  input  logic [15:0]  frames_done,
  output logic         enable,
  output logic [8:0]   width,
  output logic [8:0]   height,
  output logic [31:0]  penalty,
  output logic [119:0] update
);

  localparam logic [13:0] CONTROL = 14'h0000;
  localparam logic [13:0] FRAME_SIZE = 14'h0001;
  localparam logic [13:0] PENALTY = 14'h0002;
  localparam logic [13:0] UPDATE0 = 14'h0004;
  localparam logic [13:0] UPDATE1 = 14'h0005;
  localparam logic [13:0] UPDATE2 = 14'h0006;
  localparam logic [13:0] UPDATE3 = 14'h0007;
  localparam logic [13:0] STATUS = 14'h0008;

  localparam logic [8:0] WIDTH_MIN = 9'd2;
  localparam logic [8:0] WIDTH_MAX = 9'd480;
  localparam logic [8:0] HEIGHT_MIN = 9'd1;
  localparam logic [8:0] HEIGHT_MAX = 9'd270;

  logic        request_synced;
  logic        access;
  logic        replay;
  logic [13:0] word;
  logic [8:0]  written_width;
  logic [8:0]  written_height;
  logic [8:0]  clamped_width;
  logic [8:0]  clamped_height;
  logic [31:0] selected;

  sync_cell u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  // an access is made once for each rising request
  assign access = request_synced & ~acknowledge;
  assign word = request_address;

  // frame size held to its legal range as it is stored
  assign written_width = request_data[8:0];
  assign written_height = request_data[24:16];

  always_comb begin
    clamped_width = written_width;
    if (written_width < WIDTH_MIN) begin
      clamped_width = WIDTH_MIN;
    end else if (written_width > WIDTH_MAX) begin
      clamped_width = WIDTH_MAX;
    end
    clamped_height = written_height;
    if (written_height < HEIGHT_MIN) begin
      clamped_height = HEIGHT_MIN;
    end else if (written_height > HEIGHT_MAX) begin
      clamped_height = HEIGHT_MAX;
    end
  end

  // read select
  always_comb begin
    selected = 32'd0;
    case (word)
      CONTROL: selected = {31'd0, enable};
      FRAME_SIZE: selected = {7'd0, height, 7'd0, width};
      PENALTY: selected = penalty;
      UPDATE0: selected = {1'b0, update[29:15], 1'b0, update[14:0]};
      UPDATE1: selected = {1'b0, update[59:45], 1'b0, update[44:30]};
      UPDATE2: selected = {1'b0, update[89:75], 1'b0, update[74:60]};
      UPDATE3: selected = {1'b0, update[119:105], 1'b0, update[104:90]};
      STATUS: selected = {frames_done, 14'd0, status_aligning, status_running};
      default: selected = 32'd0;
    endcase
  end

  // handshake
  // A core reset keeps an acknowledge that the port may already have sampled,
  // with its read data. A write that the reset cleared is made again in the
  // first cycle after it, and its acknowledge stays high until then, so the
  // port holds the address and data and starts no new request.
  always_ff @(posedge clk) begin
    if (reset) begin
      replay <= acknowledge & request_write & (replay | request_synced);
      if (!request_synced && !replay) begin
        acknowledge <= 1'b0;
      end
    end else if (replay) begin
      replay <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
      if (request_write) begin
        read_data <= 32'd0;
      end else begin
        read_data <= selected;
      end
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      width <= 9'd480;
      height <= 9'd270;
      penalty <= 32'h20100800;
      update <= {15'h7E00, 15'h0200, 15'h00FD, 15'h0003, 15'h7F00, 15'h0100, 15'h00FF, 15'h0001};
    end else if ((access && request_write) || replay) begin
      case (word)
        CONTROL: enable <= request_data[0];
        FRAME_SIZE: begin
          width <= clamped_width;
          height <= clamped_height;
        end
        PENALTY: penalty <= request_data;
        UPDATE0: update[29:0] <= {request_data[30:16], request_data[14:0]};
        UPDATE1: update[59:30] <= {request_data[30:16], request_data[14:0]};
        UPDATE2: update[89:60] <= {request_data[30:16], request_data[14:0]};
        UPDATE3: update[119:90] <= {request_data[30:16], request_data[14:0]};
        default: begin
        end
      endcase
    end
  end

endmodule
