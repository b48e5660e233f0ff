// Shared sizes, encodings and reset values of the census engine.
package uvira_pkg;

  // SIZING
  localparam int LANES = 2;
  localparam int SLICES = 4;
  localparam int CARRIERS = 8;
  localparam int SLOTS = 4;

  // DATA WIDTHS
  localparam int TAG_W = 3;
  localparam int SAMPLE_W = 12;
  localparam int POINT_W = 16;
  localparam int POWER_W = 32;

  // FRAME GEOMETRY
  localparam int BINS = 256;
  localparam int FRAME_WORDS = 128;

  // LANE SCHEDULE
  localparam int FRAME_GRID = 1100;
  localparam int LANE_OFFSET_RESET = 550;
  localparam int MAX_DWELL_FRAMES = 4096;

  // SCAN
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_W = TOP_CHAINS + SLICES * SLICE_CHAINS;

  // NONLINEAR MODES
  localparam logic [1:0] MODE_ENV = 2'd0;
  localparam logic [1:0] MODE_SQ = 2'd1;
  localparam logic [1:0] MODE_QUAD = 2'd2;

endpackage
