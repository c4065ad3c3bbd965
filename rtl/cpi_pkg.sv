package cpi_pkg;

  // front end
  localparam int LANES = 6;
  localparam int SAMPLE_BITS = 6;
  localparam int INTERP_BITS = 11;
  localparam int DEROT_BITS = 8;
  localparam int MU_BITS = 8;
  localparam int PHASE_BITS = 24;
  localparam int LOOP_LATENCY = 13;

  // fold
  localparam int LAGS = 508;
  localparam int CODE_CHIPS = 127;
  localparam int SPREAD = 4;
  localparam int LAG_BITS = 9;
  localparam int FIELD_BITS = 16;
  localparam int MAX_SYMBOLS = 256;

  // correlator
  localparam int TAPS = 8;
  localparam int TAP_ACC_BITS = 24;
  localparam int PASSES_PER_CLASS = (CODE_CHIPS + TAPS - 1) / TAPS;
  localparam int PASSES = SPREAD * PASSES_PER_CLASS;

  // memories
  localparam int RAM_ADDR_BITS = 9;
  localparam int RAM_DATA_BITS = 32;
  localparam int COPY_FIFO_DEPTH = 8;

  // register port
  localparam int REG_ADDR_BITS = 8;
  localparam int REG_DATA_BITS = 16;

  // front end configuration: symbols, kp, ki, chip ratio, copy shift, code
  localparam int SMP_CONFIG_BITS = 8 + 4 + 4 + 16 + 2 + 2 * CODE_CHIPS;

endpackage
