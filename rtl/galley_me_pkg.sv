// verilator lint_off UNUSEDPARAM
package galley_me_pkg;

  // lanes and clusters
  localparam int LANES = 32;
  localparam int CLUSTERS = 4;
  localparam int LANES_PER_CLUSTER = LANES / CLUSTERS;

  // stream formats
  localparam int LUMA_BITS = 128;
  localparam int LUMA_PIXELS = 10;
  localparam int LUMA_MARK_BIT = 80;
  localparam int TVEC_BITS = 64;
  localparam int TVEC_MARK_BIT = 63;
  localparam int MV_BITS = 64;
  localparam int VECTOR_BITS = 16;

  // frame geometry
  localparam int WIDTH_BITS = 9;
  localparam int HEIGHT_BITS = 9;
  localparam int MAX_WIDTH = 480;
  localparam int MAX_HEIGHT = 270;
  localparam int STRIP_BEATS = 42;
  localparam int STRIP_BEAT_BITS = 6;
  localparam int STRIP_COUNT_BITS = 18;
  localparam int WINDOW_ROWS = 40;
  localparam int WINDOW_ROW_BITS = 6;

  // gradient codes and window words
  localparam int PIXEL_BITS = 16;
  localparam logic [7:0] WEAK_MAGNITUDE = 8'd48;
  localparam logic [7:0] WEAK_DIFFERENCE = 8'd64;
  localparam int GROUP_PIXELS = 8;
  localparam int GROUP_BITS = GROUP_PIXELS * PIXEL_BITS;
  localparam int WORD_PIXELS = 2 * GROUP_PIXELS;
  localparam int WORD_BITS = 2 * GROUP_BITS;

  // window banks
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 64;
  localparam int BANK_ADDR_BITS = 6;
  localparam int WORD_ROWS = 5;
  localparam int RING_SLOTS = 12;
  localparam int SLOT_BITS = 4;
  localparam int REFERENCE_WORD_ROW = 2;

  // command bus
  localparam int DX_BITS = 7;
  localparam int DY_BITS = 6;
  localparam int PENALTY_BITS = 12;

  // cost widths
  localparam int LANE_COST_BITS = 15;
  localparam int PARTIAL_COST_BITS = LANE_COST_BITS + $clog2(LANES_PER_CLUSTER);
  localparam int HALF_COST_BITS = PARTIAL_COST_BITS + $clog2(CLUSTERS);
  localparam int COST_BITS = 21;
  localparam int OUTPUT_COST_BITS = 16;

  // candidates
  localparam int CANDIDATES = 11;
  localparam int UPDATE_ENTRIES = 8;

  // slot schedule, in access cycles
  localparam int SLOT_CYCLES = 48;
  localparam int SLOT_COUNT_BITS = 6;
  localparam int SLOT_REFERENCE_LOW = 0;
  localparam int SLOT_REFERENCE_HIGH = 1;
  localparam int SLOT_FORWARD_FIRST = 2;
  localparam int SLOT_BACKWARD_FIRST = 24;
  localparam int SLOT_SPARE_FIRST = 46;

  // access cycle of the last half to win_valid
  localparam int WINNER_LATENCY = 10;

endpackage
