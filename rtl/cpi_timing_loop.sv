module cpi_timing_loop
  import cpi_pkg::*;
(
  input  logic                              clk,
  input  logic                              gclk,
  input  logic                              rst_n,
  input  logic                              kill,

  input  logic                              rate_start,
  input  logic                              load,
  input  logic [7:0]                        seed_fraction,
  input  logic [PHASE_BITS-1:0]             seed_freq,
  input  logic [15:0]                       cfg_chip_ratio,
  input  logic [3:0]                        cfg_kp,
  input  logic [3:0]                        cfg_ki,
  input  logic [7:0]                        cfg_symbols,

  input  logic signed [FIELD_BITS-1:0]      discriminator,
  input  logic                              discriminator_valid,

  output logic [LANES-1:0][MU_BITS-1:0]     lane_mu,
  output logic [LANES-1:0][LAG_BITS-1:0]    lane_lag,
  output logic [LANES-1:0]                  lane_valid,
  output logic                              frame_first,
  output logic                              boundary,
  output logic                              frame_end
);

  localparam int ACC_BITS = 24;
  localparam int SUM_BITS = ACC_BITS + 2;
  localparam int INTEG_BITS = 21;
  localparam int KICK_BITS = 23;
  localparam int INCREMENT_BITS = FIELD_BITS + 4;
  localparam int CYCLE_RATE_BITS = INTEG_BITS + 3;
  localparam int CYCLE_INCREMENT_BITS = INCREMENT_BITS + 3;
  localparam int STEP_BITS = CYCLE_RATE_BITS + 1;
  localparam int PART_BITS = PHASE_BITS + 4;
  localparam int LOW_BITS = PHASE_BITS + 9;
  localparam int PRODUCT_BITS = PHASE_BITS + 9;
  localparam int SEED_BITS = PHASE_BITS;
  localparam int SHIFTED_BITS = FIELD_BITS + 10;
  localparam int STEP_MIN = LANES - 1;
  localparam int CANDIDATES = LANES + 2;
  localparam logic [LAG_BITS:0] LAG_COUNT = (LAG_BITS + 1)'(LAGS);

  localparam logic signed [INTEG_BITS-1:0] INTEG_MAX = {1'b0, {(INTEG_BITS-1){1'b1}}};
  localparam logic signed [INTEG_BITS-1:0] INTEG_MIN = {1'b1, {(INTEG_BITS-1){1'b0}}};
  localparam logic signed [KICK_BITS-1:0]  KICK_MAX = {1'b0, {(KICK_BITS-1){1'b1}}};
  localparam logic signed [KICK_BITS-1:0]  KICK_MIN = {1'b1, {(KICK_BITS-1){1'b0}}};
  localparam logic signed [CYCLE_RATE_BITS-1:0] CYCLE_RATE_MAX = CYCLE_RATE_BITS'(INTEG_MAX) * CYCLE_RATE_BITS'(LANES);
  localparam logic signed [CYCLE_RATE_BITS-1:0] CYCLE_RATE_MIN = CYCLE_RATE_BITS'(INTEG_MIN) * CYCLE_RATE_BITS'(LANES);

  logic signed [PART_BITS-1:0]        seed_single;
  logic signed [PART_BITS-1:0]        seed_triple;
  logic [2:0]                         rate_step;
  logic signed [PART_BITS-1:0]        rate_part [2];
  logic signed [LOW_BITS-1:0]         rate_low;
  logic signed [PRODUCT_BITS-1:0]     rate_product;
  logic signed [SEED_BITS-1:0]        rate_shifted;
  logic                               rate_over;
  logic                               rate_under;
  logic signed [INTEG_BITS-1:0]       seed_rate;
  logic signed [CYCLE_RATE_BITS-1:0]  seed_cycle_rate;

  logic signed [SHIFTED_BITS-1:0]     kick_shifted;
  logic signed [INCREMENT_BITS-1:0]   increment_shifted;
  logic signed [KICK_BITS-1:0]        kick_1;
  logic signed [INCREMENT_BITS-1:0]   increment_1;
  logic signed [CYCLE_INCREMENT_BITS-1:0] cycle_increment_1;
  logic                               filter_valid;
  logic signed [INTEG_BITS+1:0]       integ_sum;
  logic                               integ_over;
  logic                               integ_under;
  logic signed [INTEG_BITS-1:0]       integ;
  logic signed [CYCLE_RATE_BITS-1:0]  cycle_rate_sum;
  logic signed [STEP_BITS-1:0]        step_high;
  logic signed [STEP_BITS-1:0]        step_low;
  logic signed [STEP_BITS-1:0]        step_within;
  logic signed [CYCLE_RATE_BITS-1:0]  cycle_rate;
  logic signed [STEP_BITS-1:0]        cycle_step;

  logic [ACC_BITS-1:0]                acc;
  logic [LAG_BITS-1:0]                pointer;
  logic [7:0]                         symbol_count;
  logic                               running;

  logic signed [SUM_BITS-1:0]         sum;
  logic                               up;
  logic                               down;
  logic [LAG_BITS:0]                  ahead [CANDIDATES];
  logic [LAG_BITS-1:0]                ahead_lag [CANDIDATES];
  logic                               new_symbol;
  logic                               last_symbol;
  logic                               end_of_frame;
  logic [LANES-1:0][LAG_BITS-1:0]     lag_next;

  logic [MU_BITS-1:0]                 central_mu;
  logic [LANES-1:0][LAG_BITS-1:0]     central_lag;
  logic [LANES-1:0]                   central_valid;
  logic                               central_first;
  logic                               central_boundary;
  logic                               central_end;

  // seed rate, (-ofs_freq * CHIP_RATIO) >>> 16, two nibbles of CHIP_RATIO per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_step <= '0;
    end else begin
      rate_step <= {rate_step[1:0], rate_start};
    end
  end

  // the seed arrives one cycle before rate_start, so copies beside the loop
  // already hold it, and three times it, when the nibble products read them.
  // both copies are negated, because a positive ofs_freq is a fast transmitter
  // whose chips arrive early
  always_ff @(posedge clk) begin
    seed_single <= -PART_BITS'($signed(seed_freq));
    seed_triple <= -(PART_BITS'($signed(seed_freq)) * PART_BITS'(3));
  end

  // a nibble product as two digit multiples and one adder
  function automatic logic signed [PART_BITS-1:0] nibble_product(
    input logic signed [PART_BITS-1:0] single,
    input logic signed [PART_BITS-1:0] triple,
    input logic [3:0]                  nibble
  );
    logic signed [PART_BITS-1:0] multiple [4];
    multiple[0] = '0;
    multiple[1] = single;
    multiple[2] = single <<< 1;
    multiple[3] = triple;
    nibble_product = (multiple[nibble[3:2]] <<< 2) + multiple[nibble[1:0]];
  endfunction

  always_ff @(posedge clk) begin
    if (rate_start) begin
      rate_part[0] <= nibble_product(seed_single, seed_triple, cfg_chip_ratio[3:0]);
      rate_part[1] <= nibble_product(seed_single, seed_triple, cfg_chip_ratio[7:4]);
    end
    if (rate_step[0]) begin
      rate_part[0] <= nibble_product(seed_single, seed_triple, cfg_chip_ratio[11:8]);
      rate_part[1] <= nibble_product(seed_single, seed_triple, cfg_chip_ratio[15:12]);
      rate_low <= LOW_BITS'(rate_part[0]) + (LOW_BITS'(rate_part[1]) <<< 4);
    end
  end

  // rate_product holds the full product >>> 8
  always_ff @(posedge clk) begin
    if (rate_step[1]) begin
      rate_product <= PRODUCT_BITS'(rate_low >>> 8) + PRODUCT_BITS'(rate_part[0]) + (PRODUCT_BITS'(rate_part[1]) <<< 4);
    end
  end

  assign rate_shifted = SEED_BITS'(rate_product >>> 8);
  assign rate_over = rate_shifted > SEED_BITS'(INTEG_MAX);
  assign rate_under = rate_shifted < SEED_BITS'(INTEG_MIN);

  always_ff @(posedge clk) begin
    if (rate_step[2]) begin
      if (rate_over) begin
        seed_rate <= INTEG_MAX;
        seed_cycle_rate <= CYCLE_RATE_MAX;
      end else if (rate_under) begin
        seed_rate <= INTEG_MIN;
        seed_cycle_rate <= CYCLE_RATE_MIN;
      end else begin
        seed_rate <= rate_shifted[INTEG_BITS-1:0];
        seed_cycle_rate <= CYCLE_RATE_BITS'(rate_shifted) * CYCLE_RATE_BITS'(LANES);
      end
    end
  end

  // loop filter stage 1: kick and increment
  assign kick_shifted = (SHIFTED_BITS'(discriminator) <<< 10) >>> cfg_kp;
  assign increment_shifted = (INCREMENT_BITS'(discriminator) <<< 4) >>> cfg_ki;

  always_ff @(posedge gclk) begin
    if (discriminator_valid) begin
      if (kick_shifted > SHIFTED_BITS'(KICK_MAX)) begin
        kick_1 <= KICK_MAX;
      end else if (kick_shifted < SHIFTED_BITS'(KICK_MIN)) begin
        kick_1 <= KICK_MIN;
      end else begin
        kick_1 <= kick_shifted[KICK_BITS-1:0];
      end
      increment_1 <= increment_shifted;
      cycle_increment_1 <= CYCLE_INCREMENT_BITS'(increment_shifted) * CYCLE_INCREMENT_BITS'(LANES);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
    end else if (kill) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= discriminator_valid;
    end
  end

  // loop filter stage 2: rate update, kick held for one accumulator cycle
  // the accumulator adds cycle_step, which is 6*integ plus the kick. both are
  // kept ready here, with the limits applied to 6*integ, so that the
  // accumulator is a two-input add
  assign integ_sum = (INTEG_BITS+2)'(integ) + (INTEG_BITS+2)'(increment_1);
  assign integ_over = integ_sum > (INTEG_BITS+2)'(INTEG_MAX);
  assign integ_under = integ_sum < (INTEG_BITS+2)'(INTEG_MIN);
  assign cycle_rate_sum = cycle_rate + CYCLE_RATE_BITS'(cycle_increment_1);
  assign step_high = STEP_BITS'(CYCLE_RATE_MAX) + STEP_BITS'(kick_1);
  assign step_low = STEP_BITS'(CYCLE_RATE_MIN) + STEP_BITS'(kick_1);
  assign step_within = STEP_BITS'(cycle_rate) + STEP_BITS'(cycle_increment_1) + STEP_BITS'(kick_1);

  always_ff @(posedge gclk) begin
    if (load) begin
      integ <= seed_rate;
      cycle_rate <= seed_cycle_rate;
      cycle_step <= STEP_BITS'(seed_cycle_rate);
    end else if (filter_valid) begin
      if (integ_over) begin
        integ <= INTEG_MAX;
        cycle_rate <= CYCLE_RATE_MAX;
        cycle_step <= step_high;
      end else if (integ_under) begin
        integ <= INTEG_MIN;
        cycle_rate <= CYCLE_RATE_MIN;
        cycle_step <= step_low;
      end else begin
        integ <= integ_sum[INTEG_BITS-1:0];
        cycle_rate <= cycle_rate_sum;
        cycle_step <= step_within;
      end
    end else begin
      cycle_step <= STEP_BITS'(cycle_rate);
    end
  end

  // accumulator, wrap and pointer step
  assign sum = $signed({2'b00, acc}) + SUM_BITS'(cycle_step);
  assign up = !sum[SUM_BITS-1] && sum[SUM_BITS-2];
  assign down = sum[SUM_BITS-1];

  // lags P+5 to P+12 cover every lane at every step
  always_comb begin
    for (int d = 0; d < CANDIDATES; d++) begin
      ahead[d] = {1'b0, pointer} + (LAG_BITS + 1)'(STEP_MIN + d);
      ahead_lag[d] = ahead[d] >= LAG_COUNT ? LAG_BITS'(ahead[d] - LAG_COUNT) : ahead[d][LAG_BITS-1:0];
    end
  end

  always_comb begin
    if (up) begin
      new_symbol = ahead[0] >= LAG_COUNT;
    end else if (down) begin
      new_symbol = ahead[2] >= LAG_COUNT;
    end else begin
      new_symbol = ahead[1] >= LAG_COUNT;
    end
    for (int k = 0; k < LANES; k++) begin
      if (up) begin
        lag_next[k] = ahead_lag[k];
      end else if (down) begin
        lag_next[k] = ahead_lag[k + 2];
      end else begin
        lag_next[k] = ahead_lag[k + 1];
      end
    end
  end

  assign last_symbol = symbol_count == cfg_symbols;
  assign end_of_frame = new_symbol & last_symbol;

  // accumulator
  always_ff @(posedge gclk) begin
    if (load) begin
      acc <= {seed_fraction, 16'h0000};
      pointer <= '0;
    end else begin
      acc <= sum[ACC_BITS-1:0];
      pointer <= lag_next[0];
    end
  end

  // central lane values
  always_ff @(posedge gclk) begin
    if (load) begin
      central_mu <= seed_fraction;
      for (int k = 0; k < LANES; k++) begin
        central_lag[k] <= LAG_BITS'(k);
      end
    end else begin
      central_mu <= sum[ACC_BITS-1 -: MU_BITS];
      central_lag <= lag_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      central_valid <= '0;
    end else if (kill) begin
      central_valid <= '0;
    end else if (load) begin
      central_valid <= '1;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        central_valid[k] <= running && !end_of_frame && (k != 0 || !up);
      end
    end
  end

  // per-lane copies
  // the lanes sit up to 1.8 mm apart, so each takes a plain register copy of the
  // central values, one cycle later. keep stops synthesis from merging the
  // copies back into one register
  (* keep *)
  always_ff @(posedge gclk) begin
    for (int k = 0; k < LANES; k++) begin
      lane_mu[k] <= central_mu;
      lane_lag[k] <= central_lag[k];
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else if (kill) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= central_valid;
    end
  end

  // frame progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      symbol_count <= '0;
      central_first <= 1'b0;
      central_boundary <= 1'b0;
      central_end <= 1'b0;
    end else if (kill) begin
      running <= 1'b0;
      symbol_count <= '0;
      central_first <= 1'b0;
      central_boundary <= 1'b0;
      central_end <= 1'b0;
    end else if (load) begin
      running <= 1'b1;
      symbol_count <= '0;
      central_first <= 1'b1;
      central_boundary <= 1'b0;
      central_end <= 1'b0;
    end else if (running) begin
      if (new_symbol) begin
        symbol_count <= symbol_count + 8'd1;
      end
      if (end_of_frame) begin
        running <= 1'b0;
      end
      central_first <= 1'b0;
      central_boundary <= new_symbol & !end_of_frame;
      central_end <= end_of_frame;
    end else begin
      central_first <= 1'b0;
      central_boundary <= 1'b0;
      central_end <= 1'b0;
    end
  end

  // frame tags, aligned with the lane copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_first <= 1'b0;
      boundary <= 1'b0;
      frame_end <= 1'b0;
    end else if (kill) begin
      frame_first <= 1'b0;
      boundary <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      frame_first <= central_first;
      boundary <= central_boundary;
      frame_end <= central_end;
    end
  end

  // loop latency check
  // a count of c at the filter's update is a latency of c + 4 cycles from the
  // symbol's last sample at the interpolator, so 12 is the stability limit of 16
  logic [4:0] latency_count;
  logic       latency_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_open <= 1'b0;
      latency_count <= '0;
    end else if (kill || filter_valid) begin
      latency_open <= 1'b0;
      latency_count <= '0;
    end else if (boundary) begin
      latency_open <= 1'b1;
      latency_count <= 5'd1;
    end else if (latency_open && latency_count != 5'd31) begin
      latency_count <= latency_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (filter_valid) begin
      assert (!latency_open || latency_count <= 5'd12)
        else $error("loop update %0d cycles after the symbol's first cycle", latency_count);
    end
  end

endmodule
