package dcb_pkg;

  // interpolator size
  localparam int TAPS = 4;
  localparam int TAPS_HALF = TAPS / 2;
  localparam int PHASES = 32;

  // sample and symbol geometry
  localparam int SAMPLE_BITS = 16;
  localparam int DELAY_LINE_LEN = 1024;
  localparam int CP_LEN = 128;
  localparam int SYMBOL_LEN = 1152;
  localparam int PEAK_BITS = 11;
  localparam int QUALITY_BITS = 31;

  // tracking limits
  localparam int DELTA_MAX = 32;
  localparam int DELAY_MIN = DELTA_MAX + TAPS_HALF - 1;
  localparam int DELAY_MAX = DELAY_LINE_LEN - 1 - DELTA_MAX - (TAPS - TAPS_HALF);
  localparam int DELAY_RESET = 64;

  // update schedule in slots after a window's last slot
  localparam int REPORT_SLOTS = 32;
  localparam int READY_SLOTS = 64;
  localparam int THETA_SLOTS = 16;
  localparam int AHEAD_SLOTS = 20;

  // partition pin timing in cycles after in_slot
  localparam int ALIGN_CYCLES = 15;
  localparam int REF_CYCLES = 17;
  localparam int FIXED_LATENCY = 27;

  localparam int PAIRS = 4;
  localparam int BRANCHES = 2 * PAIRS;

endpackage
