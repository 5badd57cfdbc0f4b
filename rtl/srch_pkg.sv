// Search engine parameters

package srch_pkg;

  // Sizing
  localparam int LANES = 14;
  localparam int HYPOTHESES = 512;
  localparam int PATHS = 64;
  localparam int FINGERS = 12;

  // Search window
  localparam int SEGMENTS = 4;
  localparam int SEGMENT_CHIPS = 256;
  localparam int BATCHES = (HYPOTHESES + LANES - 1) / LANES;
  localparam int BUFFER_SAMPLES = 2048;
  localparam int FRAME_CHIPS = 38400;
  localparam int FRAME_SAMPLES = 2 * FRAME_CHIPS;
  localparam int SYMBOLS_PER_FRAME = FRAME_CHIPS / SEGMENT_CHIPS;

  // Trigger rule
  localparam int MIN_LEAD_SAMPLES = 576;
  localparam int MIN_CONTIGUOUS_SAMPLES = 1088;

  // Front-end edges counted after its reset synchronizer releases
  localparam int FE_RELEASE_EDGES = 30;

  // Widths
  localparam int SAMPLE_WIDTH = 32;
  localparam int SYMBOL_WIDTH = 18;
  localparam int ENERGY_WIDTH = 16;
  localparam int RECORD_WIDTH = 80;
  localparam int SCAN_CHAINS = 10;

endpackage
