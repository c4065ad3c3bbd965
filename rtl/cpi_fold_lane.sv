module cpi_fold_lane
  import cpi_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     fold_valid,
  input  logic [LAG_BITS-1:0]      fold_lag,
  input  logic [2*DEROT_BITS-1:0]  fold_sample,

  input  logic                     copy_read_enable,
  input  logic [LAG_BITS-1:0]      copy_read_lag,
  input  logic                     zero_enable,
  input  logic [LAG_BITS-1:0]      zero_lag,
  output logic [RAM_DATA_BITS-1:0] read_word
);

  logic                     read_enable;
  logic [LAG_BITS-1:0]      read_lag;
  logic [RAM_DATA_BITS-1:0] read_data;
  logic                     read_issued;

  logic                     fold_valid_d1;
  logic                     fold_valid_d2;
  logic [LAG_BITS-1:0]      fold_lag_d1;
  logic [LAG_BITS-1:0]      fold_lag_d2;
  logic [2*DEROT_BITS-1:0]  fold_sample_d1;
  logic [2*DEROT_BITS-1:0]  fold_sample_d2;

  logic [FIELD_BITS-1:0]    sum_i;
  logic [FIELD_BITS-1:0]    sum_q;
  logic                     write_enable;
  logic [LAG_BITS-1:0]      write_lag;
  logic [RAM_DATA_BITS-1:0] write_word;

  // port 1 read
  assign read_enable = fold_valid | copy_read_enable;
  assign read_lag = copy_read_enable ? copy_read_lag : fold_lag;

  // read capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_enable;
    end
  end

  // dout1 is registered before any logic because it settles only after the
  // falling edge plus the access time
  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_word <= read_data;
    end
  end

  // fold pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid_d1 <= 1'b0;
      fold_valid_d2 <= 1'b0;
    end else begin
      fold_valid_d1 <= fold_valid;
      fold_valid_d2 <= fold_valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    fold_lag_d1 <= fold_lag;
    fold_lag_d2 <= fold_lag_d1;
    fold_sample_d1 <= fold_sample;
    fold_sample_d2 <= fold_sample_d1;
  end

  // accumulate
  assign sum_i = read_word[FIELD_BITS-1:0]
               + {{(FIELD_BITS-DEROT_BITS){fold_sample_d2[DEROT_BITS-1]}}, fold_sample_d2[DEROT_BITS-1:0]};
  assign sum_q = read_word[RAM_DATA_BITS-1:FIELD_BITS]
               + {{(FIELD_BITS-DEROT_BITS){fold_sample_d2[2*DEROT_BITS-1]}}, fold_sample_d2[2*DEROT_BITS-1:DEROT_BITS]};

  // port 0 write
  // a zero write wins the port over a fold write. the two meet only during the
  // lane clear, where the fold write must be dropped
  assign write_enable = zero_enable | fold_valid_d2;
  assign write_lag = zero_enable ? zero_lag : fold_lag_d2;
  assign write_word = zero_enable ? '0 : {sum_q, sum_i};

  cpi_sram_512x32 u_ram (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_lag),
    .write_data   (write_word),
    .write_mask   (4'hf),
    .read_enable  (read_enable),
    .read_addr    (read_lag),
    .read_data    (read_data)
  );

endmodule
