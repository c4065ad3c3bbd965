module cpi_copy_read
  import cpi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           clear_start,
  input  logic                           copy_start,
  input  logic [1:0]                     cfg_copy_shift,
  output logic                           clear_done,
  output logic                           copy_done,

  output logic                           read_enable,
  output logic [LAG_BITS-1:0]            read_lag,
  output logic                           zero_enable,
  output logic [LAG_BITS-1:0]            zero_lag,
  input  logic [LANES*RAM_DATA_BITS-1:0] lane_words,

  output logic                           fifo_push,
  output logic [RAM_DATA_BITS-1:0]       fifo_word,
  input  logic                           fifo_full
);

  localparam int PAIR_BITS = FIELD_BITS + 1;
  localparam int TOTAL_BITS = FIELD_BITS + 3;
  localparam int PAIRS = LANES / 2;
  localparam int BUFFER_DEPTH = 4;
  localparam int BUFFER_BITS = $clog2(BUFFER_DEPTH);
  localparam logic [LAG_BITS-1:0] LAST_LAG = LAG_BITS'(LAGS - 1);
  localparam logic [RAM_ADDR_BITS-1:0] LAST_ADDR = '1;
  localparam logic signed [TOTAL_BITS-1:0] FIELD_MAX = TOTAL_BITS'((1 << (FIELD_BITS-1)) - 1);
  localparam logic signed [TOTAL_BITS-1:0] FIELD_MIN = -TOTAL_BITS'(1 << (FIELD_BITS-1));

  logic                         clearing;
  logic                         copying;
  logic                         reads_done;
  logic [LAG_BITS-1:0]          next_lag;
  logic [LAG_BITS-1:0]          push_count;
  logic [BUFFER_BITS:0]         in_flight;
  logic                         issue;

  logic                         read_enable_d1;
  logic [LAG_BITS-1:0]          read_lag_d1;
  logic                         capture_valid;
  logic                         pair_valid;
  logic signed [PAIR_BITS-1:0]  pair_i [PAIRS];
  logic signed [PAIR_BITS-1:0]  pair_q [PAIRS];
  logic signed [TOTAL_BITS-1:0] rounding;
  logic signed [TOTAL_BITS-1:0] total_i;
  logic signed [TOTAL_BITS-1:0] total_q;
  logic [FIELD_BITS-1:0]        scaled_i;
  logic [FIELD_BITS-1:0]        scaled_q;

  logic [RAM_DATA_BITS-1:0]     buffer_word [BUFFER_DEPTH];
  logic [BUFFER_BITS-1:0]       buffer_write;
  logic [BUFFER_BITS-1:0]       buffer_read;
  logic [BUFFER_BITS:0]         buffer_count;

  function automatic logic [FIELD_BITS-1:0] saturate(input logic signed [TOTAL_BITS-1:0] value);
    if (value > FIELD_MAX) begin
      return FIELD_MAX[FIELD_BITS-1:0];
    end else if (value < FIELD_MIN) begin
      return FIELD_MIN[FIELD_BITS-1:0];
    end else begin
      return value[FIELD_BITS-1:0];
    end
  endfunction

  // lane clear and copy state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing && zero_lag == LAST_ADDR && !clear_start;
      if (clear_start) begin
        clearing <= 1'b1;
      end else if (clearing && zero_lag == LAST_ADDR) begin
        clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copying <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      copy_done <= fifo_push && push_count == LAST_LAG && !clear_start;
      if (clear_start) begin
        copying <= 1'b0;
      end else if (copy_start && !clearing) begin
        copying <= 1'b1;
      end else if (fifo_push && push_count == LAST_LAG) begin
        copying <= 1'b0;
      end
    end
  end

  // read issue
  // a read is issued only while fewer words are in flight than the output
  // buffer holds, because the lane read data cannot be held back
  assign issue = copying && !reads_done && (in_flight != (BUFFER_BITS+1)'(BUFFER_DEPTH) || fifo_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_done <= 1'b0;
      next_lag <= '0;
      push_count <= '0;
      in_flight <= '0;
      read_enable <= 1'b0;
      read_lag <= '0;
    end else if (clear_start || !copying) begin
      reads_done <= 1'b0;
      next_lag <= '0;
      push_count <= '0;
      in_flight <= '0;
      read_enable <= 1'b0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        read_lag <= next_lag;
        next_lag <= next_lag + 1'b1;
        reads_done <= next_lag == LAST_LAG;
      end
      if (fifo_push) begin
        push_count <= push_count + 1'b1;
      end
      in_flight <= in_flight + (BUFFER_BITS+1)'(issue) - (BUFFER_BITS+1)'(fifo_push);
    end
  end

  // lane port 0 writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_d1 <= 1'b0;
      capture_valid <= 1'b0;
      zero_enable <= 1'b0;
      zero_lag <= '0;
      read_lag_d1 <= '0;
    end else if (clear_start) begin
      read_enable_d1 <= 1'b0;
      capture_valid <= 1'b0;
      zero_enable <= 1'b1;
      zero_lag <= '0;
    end else if (clearing) begin
      zero_enable <= zero_lag != LAST_ADDR;
      zero_lag <= zero_lag + 1'b1;
    end else begin
      read_enable_d1 <= read_enable;
      read_lag_d1 <= read_lag;
      capture_valid <= read_enable_d1;
      zero_enable <= read_enable_d1;
      zero_lag <= read_lag_d1;
    end
  end

  // lane sum, first stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= capture_valid && !clear_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_i[p] <= PAIR_BITS'($signed(lane_words[2*p*RAM_DATA_BITS +: FIELD_BITS]))
                 + PAIR_BITS'($signed(lane_words[(2*p+1)*RAM_DATA_BITS +: FIELD_BITS]));
      pair_q[p] <= PAIR_BITS'($signed(lane_words[2*p*RAM_DATA_BITS+FIELD_BITS +: FIELD_BITS]))
                 + PAIR_BITS'($signed(lane_words[(2*p+1)*RAM_DATA_BITS+FIELD_BITS +: FIELD_BITS]));
    end
  end

  // lane sum, second stage with rounding and saturation
  assign rounding = (TOTAL_BITS'(1) << cfg_copy_shift) >>> 1;

  assign total_i = TOTAL_BITS'(pair_i[0]) + TOTAL_BITS'(pair_i[1]) + TOTAL_BITS'(pair_i[2]) + rounding;
  assign total_q = TOTAL_BITS'(pair_q[0]) + TOTAL_BITS'(pair_q[1]) + TOTAL_BITS'(pair_q[2]) + rounding;
  assign scaled_i = saturate(total_i >>> cfg_copy_shift);
  assign scaled_q = saturate(total_q >>> cfg_copy_shift);

  // output buffer
  assign fifo_push = buffer_count != '0 && !fifo_full;
  assign fifo_word = buffer_word[buffer_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else if (clear_start) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      if (pair_valid) begin
        buffer_write <= buffer_write + 1'b1;
      end
      if (fifo_push) begin
        buffer_read <= buffer_read + 1'b1;
      end
      buffer_count <= buffer_count + (BUFFER_BITS+1)'(pair_valid) - (BUFFER_BITS+1)'(fifo_push);
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      buffer_word[buffer_write] <= {scaled_q, scaled_i};
    end
  end

endmodule
