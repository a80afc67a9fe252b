// ----------------------------------------------------------------------------
// conger_pkg.sv : shared sizes and constants
// ----------------------------------------------------------------------------

package conger_pkg;

  // Slot and burst
  localparam int SLOT_SAMPLES    = 1024;
  localparam int SLOT_SYMBOLS    = 512;
  localparam int BURST_SYMBOLS   = 472;
  localparam int UW_SYMBOLS      = 32;
  localparam int START_POSITIONS = 80;
  localparam logic [63:0] UNIQUE_WORD = 64'hC0FE_086D_65C1_4198;

  // Datapath widths
  localparam int SAMPLE_WIDTH      = 12;
  localparam int RESIDUAL_WIDTH    = 16;
  localparam int SUM_WIDTH         = 19;
  localparam int SOFT_WIDTH        = 8;
  localparam int METRIC_WIDTH      = 19;
  localparam int ACCUMULATOR_WIDTH = 48;

  // Engine parameter word
  //   [78]    active
  //   [77:69] start (j0)
  //   [68:61] delay (R, signed)
  //   [60:45] frequency (f, signed)
  //   [44:29] phase (theta)
  //   [28:17] amplitude Q (signed)
  //   [16:5]  amplitude I (signed)
  //   [4:0]   soft shift (S)
  localparam int PARAMETER_WIDTH = 79;

  // Array timing
  localparam int TOKEN_LEAD                = 24;
  localparam int ACCUMULATOR_READ_LATENCY  = 2;
  localparam int LANE_WIDTH                = 26;

  // Output formatter
  localparam int DESKEW_DEPTH = 8;
  localparam int FIFO_DEPTH   = 18;

  // Register reset values
  localparam logic [18:0] THRESHOLD_RESET       = 19'h04000;
  localparam logic [4:0]  TIMING_SHIFT_RESET    = 5'd4;
  localparam logic [4:0]  FREQUENCY_SHIFT_RESET = 5'd3;
  localparam logic [15:0] AMPLITUDE_GAIN_RESET  = 16'd84;

endpackage
