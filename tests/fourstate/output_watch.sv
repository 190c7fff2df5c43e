`timescale 1ns/1ps

module output_watch (
  input logic        core_clk,
  input logic        cfg_clk,
  input logic        luma_a_ready,
  input logic        luma_b_ready,
  input logic        tvec_ready,
  input logic        mv_valid,
  input logic [15:0] scan_out,
  input logic        cfg_ack,
  input logic [31:0] cfg_rdata
);

  localparam int OUTPUTS = 7;
  localparam int CFG_FIRST = 5;
  localparam int REPORT_LIMIT = 40;

  string names [OUTPUTS] = '{"luma_a_ready", "luma_b_ready", "tvec_ready", "mv_valid",
                             "scan_out", "cfg_ack", "cfg_rdata"};

  logic [OUTPUTS-1:0] unknown;
  logic [OUTPUTS-1:0] armed = '0;
  logic [OUTPUTS-1:0] flagged = '0;
  logic               core_armed;
  int                 reports = 0;
  int                 unknown_events = 0;

  assign unknown = {$isunknown(cfg_rdata), $isunknown(cfg_ack), $isunknown(scan_out),
                    $isunknown(mv_valid), $isunknown(tvec_ready), $isunknown(luma_b_ready),
                    $isunknown(luma_a_ready)};
  assign core_armed = armed[0];

  function automatic string value_text(input int index);
    case (index)
      0: return $sformatf("%b", luma_a_ready);
      1: return $sformatf("%b", luma_b_ready);
      2: return $sformatf("%b", tvec_ready);
      3: return $sformatf("%b", mv_valid);
      4: return $sformatf("%h", scan_out);
      5: return $sformatf("%b", cfg_ack);
      default: return $sformatf("%h", cfg_rdata);
    endcase
  endfunction

  // Every change into or out of an unknown value is reported, zero-time
  // glitches included, because the outputs come straight from registers.
  always @(unknown or armed) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (armed[i] && unknown[i] && !flagged[i]) begin
        flagged[i] = 1'b1;
        unknown_events++;
        if (reports < REPORT_LIMIT) begin
          reports++;
          $display("UNKNOWN %s = %s at %.3f ns", names[i], value_text(i), $realtime);
        end
      end else if (flagged[i] && !unknown[i]) begin
        flagged[i] = 1'b0;
        if (reports < REPORT_LIMIT) begin
          reports++;
          $display("KNOWN %s = %s at %.3f ns", names[i], value_text(i), $realtime);
        end
      end
    end
  end

  // arm each domain 100 ps after the third edge of its clock from time zero
  initial begin
    repeat (3) @(posedge core_clk);
    #0.1;
    armed[CFG_FIRST-1:0] = '1;
    $display("PHASE core_armed at %.3f ns", $realtime);
  end

  initial begin
    repeat (3) @(posedge cfg_clk);
    #0.1;
    armed[OUTPUTS-1:CFG_FIRST] = '1;
    $display("PHASE cfg_armed at %.3f ns", $realtime);
  end

endmodule
