module cost_lane
  import galley_me_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      load,
  input  logic [PIXEL_BITS-1:0]     reference_pixel,
  input  logic [PIXEL_BITS-1:0]     window_pixel,
  output logic [LANE_COST_BITS-1:0] lane_cost
);

  logic [PIXEL_BITS-1:0]     reference_q;
  logic [PIXEL_BITS-1:0]     window_q;
  logic [7:0]                forward_difference;
  logic [7:0]                backward_difference;
  logic                      wraps;
  logic [7:0]                circular_difference;
  logic                      reference_weak;
  logic                      window_weak;
  logic                      reference_smaller;
  logic [7:0]                difference;
  logic [7:0]                weight;
  logic [7:0]                difference_q;
  logic [7:0]                weight_q;
  logic [LANE_COST_BITS-1:0] cost_q;

  // operands, held between candidates
  always_ff @(posedge clk) begin
    if (reset) begin
      reference_q <= '0;
      window_q <= '0;
    end else if (load) begin
      reference_q <= reference_pixel;
      window_q <= window_pixel;
    end
  end

  // circular difference and weight
  assign forward_difference = reference_q[7:0] - window_q[7:0];
  assign backward_difference = window_q[7:0] - reference_q[7:0];
  assign wraps = forward_difference[7] & (|forward_difference[6:0]);
  assign circular_difference = wraps ? backward_difference : forward_difference;

  // weak pixels
  // a pixel with almost no gradient has no orientation to compare, so a weak
  // pixel against a strong one costs a fixed quarter turn at the larger
  // magnitude, and two weak pixels cost nothing.
  assign reference_weak = reference_q[15:8] < WEAK_MAGNITUDE;
  assign window_weak = window_q[15:8] < WEAK_MAGNITUDE;
  assign reference_smaller = reference_q[15:8] < window_q[15:8];

  always_comb begin
    if (reference_weak != window_weak) begin
      difference = WEAK_DIFFERENCE;
      weight = reference_smaller ? window_q[15:8] : reference_q[15:8];
    end else if (reference_weak) begin
      difference = '0;
      weight = reference_smaller ? reference_q[15:8] : window_q[15:8];
    end else begin
      difference = circular_difference;
      weight = reference_smaller ? reference_q[15:8] : window_q[15:8];
    end
  end

  always_ff @(posedge clk) begin
    difference_q <= difference;
    weight_q <= weight;
  end

  // a difference of 128 is a shift, so the product is only 7 by 8 bits
  always_ff @(posedge clk) begin
    if (difference_q[7]) begin
      cost_q <= {weight_q, 7'd0};
    end else begin
      cost_q <= LANE_COST_BITS'(difference_q[6:0] * weight_q);
    end
  end

  assign lane_cost = cost_q;

endmodule
