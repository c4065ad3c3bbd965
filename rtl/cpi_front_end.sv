module cpi_front_end
  import cpi_pkg::*;
(
  input  logic                            clk,
  input  logic                            gclk,
  input  logic                            rst_n,

  input  logic                            smp_valid,
  input  logic [LANES*2*SAMPLE_BITS-1:0]  smp_data,

  input  logic                            seed_load,
  input  logic [23:0]                     seed_time,
  input  logic [PHASE_BITS-1:0]           seed_freq,

  input  logic [7:0]                      cfg_symbols,
  input  logic [3:0]                      cfg_kp,
  input  logic [3:0]                      cfg_ki,
  input  logic [15:0]                     cfg_chip_ratio,
  input  logic [2*CODE_CHIPS-1:0]         cfg_code,

  input  logic                            abort,
  input  logic                            clear_done,
  input  logic                            copy_done,

  output logic                            clock_enable,
  output logic [LANES-1:0]                lane_valid,
  output logic [LANES*LAG_BITS-1:0]       lane_lag,
  output logic [LANES*2*DEROT_BITS-1:0]   lane_sample,
  output logic                            fold_done,
  output logic                            clear_start,
  output logic                            copy_start,
  output logic                            seed_ready,
  output logic                            st_folding,
  output logic                            st_copying,
  output logic                            st_clearing,
  output logic                            gap_pulse
);

  logic                                  sample_valid;
  logic [LANES*2*SAMPLE_BITS-1:0]        sample_data;
  logic [2:0]                            window_offset;
  logic [LANES+2:0][2*SAMPLE_BITS-1:0]   window;

  logic                                  seed_taken;
  logic                                  frame_load;
  logic                                  kill;

  logic [LANES-1:0][MU_BITS-1:0]         loop_mu;
  logic [LANES-1:0][LAG_BITS-1:0]        loop_lag;
  logic [LANES-1:0]                      loop_valid;
  logic                                  frame_first;
  logic                                  boundary;
  logic                                  frame_end;

  logic                                  phase_load;
  logic [LANES-1:0]                      select_valid;
  logic [LAG_BITS-1:0]                   select_pointer;
  logic [LANES-1:0][LAG_BITS-1:0]        output_lag;
  logic                                  symbol_start;
  logic                                  symbol_end;

  logic [LANES-1:0][1:0][INTERP_BITS-1:0] interpolated;
  logic [LANES-1:0][2*DEROT_BITS-1:0]     derotated;

  logic signed [FIELD_BITS-1:0]          discriminator;
  logic                                  discriminator_valid;

  cpi_sample_in u_sample_in (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .sample_valid (sample_valid),
    .sample_data  (sample_data)
  );

  cpi_fold_control u_fold_control (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .seed_load     (seed_load),
    .seed_chip     (seed_time[23:8]),
    .abort         (abort),
    .fold_done     (fold_done),
    .clear_done    (clear_done),
    .copy_done     (copy_done),
    .window_offset (window_offset),
    .seed_taken    (seed_taken),
    .frame_load    (frame_load),
    .kill          (kill),
    .clock_enable  (clock_enable),
    .clear_start   (clear_start),
    .copy_start    (copy_start),
    .seed_ready    (seed_ready),
    .st_folding    (st_folding),
    .st_copying    (st_copying),
    .st_clearing   (st_clearing),
    .gap_pulse     (gap_pulse)
  );

  cpi_aligner u_aligner (
    .clk           (clk),
    .gclk          (gclk),
    .rst_n         (rst_n),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .window_offset (window_offset),
    .window        (window)
  );

  cpi_timing_loop u_timing_loop (
    .clk                 (clk),
    .gclk                (gclk),
    .rst_n               (rst_n),
    .kill                (kill),
    .rate_start          (seed_taken),
    .load                (frame_load),
    .seed_fraction       (seed_time[7:0]),
    .seed_freq           (seed_freq),
    .cfg_chip_ratio      (cfg_chip_ratio),
    .cfg_kp              (cfg_kp),
    .cfg_ki              (cfg_ki),
    .cfg_symbols         (cfg_symbols),
    .discriminator       (discriminator),
    .discriminator_valid (discriminator_valid),
    .lane_mu             (loop_mu),
    .lane_lag            (loop_lag),
    .lane_valid          (loop_valid),
    .frame_first         (frame_first),
    .boundary            (boundary),
    .frame_end           (frame_end)
  );

  cpi_lane_tags u_lane_tags (
    .clk            (clk),
    .gclk           (gclk),
    .rst_n          (rst_n),
    .kill           (kill),
    .valid_0        (loop_valid),
    .lag_0          (loop_lag),
    .frame_first_0  (frame_first),
    .boundary_0     (boundary),
    .frame_end_0    (frame_end),
    .phase_load     (phase_load),
    .select_valid   (select_valid),
    .select_pointer (select_pointer),
    .lane_valid     (lane_valid),
    .lane_lag       (output_lag),
    .symbol_start   (symbol_start),
    .symbol_end     (symbol_end),
    .fold_done      (fold_done)
  );

  // per-lane window copies
  // each lane registers its own four samples, in step with the timing loop's
  // copy of mu. keep stops synthesis from merging the copies of a sample
  // that neighbouring lanes share
  for (genvar k = 0; k < LANES; k++) begin : lane
    logic [3:0][2*SAMPLE_BITS-1:0] samples;

    (* keep *)
    always_ff @(posedge gclk) begin
      samples <= window[k +: 4];
    end

    cpi_farrow u_farrow (
      .clk     (gclk),
      .samples (samples),
      .mu      (loop_mu[k]),
      .y       (interpolated[k])
    );

    cpi_derotator #(
      .LANE (k)
    ) u_derotator (
      .clk        (gclk),
      .phase_load (phase_load),
      .seed_freq  (seed_freq),
      .y          (interpolated[k]),
      .z          (derotated[k])
    );
  end

  cpi_code_correlator u_code_correlator (
    .clk                 (clk),
    .gclk                (gclk),
    .rst_n               (rst_n),
    .kill                (kill),
    .cfg_code            (cfg_code),
    .select_valid        (select_valid),
    .select_pointer      (select_pointer),
    .lane_sample         (derotated),
    .symbol_start        (symbol_start),
    .symbol_end          (symbol_end),
    .discriminator       (discriminator),
    .discriminator_valid (discriminator_valid)
  );

  assign lane_lag = output_lag;
  assign lane_sample = derotated;

endmodule
