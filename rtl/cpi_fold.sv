module cpi_fold
  import cpi_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [LANES-1:0]                lane_valid,
  input  logic [LANES*LAG_BITS-1:0]       lane_lag,
  input  logic [LANES*2*DEROT_BITS-1:0]   lane_sample,

  input  logic                            clear_start,
  input  logic                            copy_start,
  input  logic [1:0]                      cfg_copy_shift,
  output logic                            clear_done,
  output logic                            copy_done,

  output logic                            fifo_push,
  output logic [RAM_DATA_BITS-1:0]        fifo_word,
  input  logic                            fifo_full
);

  logic                           copy_read_enable;
  logic [LAG_BITS-1:0]            copy_read_lag;
  logic                           zero_enable;
  logic [LAG_BITS-1:0]            zero_lag;
  logic [LANES*RAM_DATA_BITS-1:0] lane_words;

  for (genvar k = 0; k < LANES; k++) begin : lane
    cpi_fold_lane u_lane (
      .clk              (clk),
      .rst_n            (rst_n),
      .fold_valid       (lane_valid[k]),
      .fold_lag         (lane_lag[k*LAG_BITS +: LAG_BITS]),
      .fold_sample      (lane_sample[k*2*DEROT_BITS +: 2*DEROT_BITS]),
      .copy_read_enable (copy_read_enable),
      .copy_read_lag    (copy_read_lag),
      .zero_enable      (zero_enable),
      .zero_lag         (zero_lag),
      .read_word        (lane_words[k*RAM_DATA_BITS +: RAM_DATA_BITS])
    );
  end

  cpi_copy_read u_copy_read (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear_start    (clear_start),
    .copy_start     (copy_start),
    .cfg_copy_shift (cfg_copy_shift),
    .clear_done     (clear_done),
    .copy_done      (copy_done),
    .read_enable    (copy_read_enable),
    .read_lag       (copy_read_lag),
    .zero_enable    (zero_enable),
    .zero_lag       (zero_lag),
    .lane_words     (lane_words),
    .fifo_push      (fifo_push),
    .fifo_word      (fifo_word),
    .fifo_full      (fifo_full)
  );

endmodule
