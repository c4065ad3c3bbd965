module cpi_tap_output
  import cpi_pkg::*;
(
  input  logic                     clk,
  input  logic                     gclk,
  input  logic                     rst_n,

  input  logic                     response_done,
  input  logic [FIELD_BITS-1:0]    peak,
  input  logic [15:0]              response_cycles,
  input  logic [7:0]               cfg_first_path,

  output logic                     resp_read_enable,
  output logic [RAM_ADDR_BITS-1:0] resp_read_addr,
  input  logic [RAM_DATA_BITS-1:0] resp_read_data,

  input  logic                     rb_req,
  input  logic [RAM_ADDR_BITS-1:0] rb_addr,
  output logic                     rb_done,
  output logic [RAM_DATA_BITS-1:0] rb_data,

  output logic                     tap_valid,
  input  logic                     tap_ready,
  output logic [RAM_DATA_BITS-1:0] tap_data,
  output logic [LAG_BITS-1:0]      tap_index,
  output logic                     tap_first,

  output logic                     result_valid,
  output logic [FIELD_BITS-1:0]    result_peak,
  output logic [LAG_BITS-1:0]      result_first_index,
  output logic [15:0]              result_cycles,

  output logic                     streaming,
  output logic                     active
);

  localparam logic [LAG_BITS-1:0] LAST_LAG = LAG_BITS'(LAGS - 1);

  // A read takes four cycles from its issue to the output register, so five
  // taps in flight keep the port busy in every cycle without looking at
  // tap_ready when a read is issued.
  localparam int BUFFER_DEPTH = 4;
  localparam logic [2:0] STREAM_CREDITS = 3'(BUFFER_DEPTH + 1);

  typedef enum logic [1:0] {
    IDLE,
    THRESHOLD,
    SEARCH,
    STREAM
  } phase_t;

  phase_t                   phase;
  logic [2:0]               threshold_step;
  logic [FIELD_BITS+7:0]    product;
  logic [FIELD_BITS-1:0]    threshold;

  logic [LAG_BITS-1:0]      issue_index;
  logic                     search_issue;
  logic                     stream_issue;

  logic                     port_host;
  logic                     port_search;
  logic                     port_stream;
  logic                     data_host;
  logic                     data_search;
  logic                     data_stream;
  logic [LAG_BITS-1:0]      data_index;
  logic                     word_host;
  logic                     word_search;
  logic                     word_stream;
  logic [LAG_BITS-1:0]      word_index;
  logic [RAM_DATA_BITS-1:0] read_word;

  logic [FIELD_BITS-1:0]    absolute_i;
  logic [FIELD_BITS-1:0]    absolute_q;
  logic                     absolute_valid;
  logic [LAG_BITS-1:0]      absolute_index;
  logic [FIELD_BITS-1:0]    larger;
  logic [FIELD_BITS-1:0]    smaller;
  logic [FIELD_BITS-1:0]    magnitude;
  logic                     magnitude_valid;
  logic [LAG_BITS-1:0]      magnitude_index;
  logic                     found;

  logic [2:0]               stream_credits;
  logic                     stream_free;
  logic                     stream_pop;
  logic                     stream_direct;
  logic                     stream_from_buffer;
  logic                     stream_push;
  logic [LAG_BITS-1:0]      stream_index;
  logic                     stream_last;

  logic [BUFFER_DEPTH-1:0][RAM_DATA_BITS-1:0] buffer;
  logic [1:0]               buffer_write;
  logic [1:0]               buffer_read;
  logic [2:0]               buffer_count;

  assign active = streaming || data_host || word_host;

  // threshold, (peak * FIRST_PATH) >> 8 by shift and add over eight cycles
  assign threshold = product[FIELD_BITS+7:8];

  always_ff @(posedge gclk) begin
    if (response_done) begin
      product <= '0;
    end else if (phase == THRESHOLD) begin
      product <= {product[FIELD_BITS+6:0], 1'b0} + (cfg_first_path[3'd7 - threshold_step] ? {8'd0, peak} : '0);
    end
  end

  // response macro port 1, the host read goes first
  assign search_issue = phase == SEARCH && issue_index <= LAST_LAG && !rb_req;
  assign stream_issue = phase == STREAM && issue_index <= LAST_LAG && !rb_req && stream_credits != STREAM_CREDITS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_read_enable <= 1'b0;
      resp_read_addr <= '0;
      port_host <= 1'b0;
      port_search <= 1'b0;
      port_stream <= 1'b0;
      data_host <= 1'b0;
      data_search <= 1'b0;
      data_stream <= 1'b0;
      data_index <= '0;
      word_host <= 1'b0;
      word_search <= 1'b0;
      word_stream <= 1'b0;
      word_index <= '0;
    end else begin
      resp_read_enable <= rb_req || search_issue || stream_issue;
      resp_read_addr <= rb_req ? rb_addr : issue_index;
      port_host <= rb_req;
      port_search <= search_issue;
      port_stream <= stream_issue;
      data_host <= port_host;
      data_search <= port_search;
      data_stream <= port_stream;
      data_index <= resp_read_addr;
      word_host <= data_host;
      word_search <= data_search;
      word_stream <= data_stream;
      word_index <= data_index;
    end
  end

  // dout1 is valid only from the falling edge to just after the next rising
  // edge, so it is captured unchanged before any use
  always_ff @(posedge gclk) begin
    if (data_host || data_search || data_stream) begin
      read_word <= resp_read_data;
    end
  end

  // host readback
  always_ff @(posedge gclk) begin
    if (word_host) begin
      rb_data <= read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_done <= 1'b0;
    end else begin
      rb_done <= word_host;
    end
  end

  // first-path search
  always_ff @(posedge gclk) begin
    if (word_search) begin
      absolute_i <= read_word[FIELD_BITS-1] ? -read_word[FIELD_BITS-1:0] : read_word[FIELD_BITS-1:0];
      absolute_q <= read_word[RAM_DATA_BITS-1] ? -read_word[RAM_DATA_BITS-1:FIELD_BITS] : read_word[RAM_DATA_BITS-1:FIELD_BITS];
    end
  end

  assign larger = absolute_i > absolute_q ? absolute_i : absolute_q;
  assign smaller = absolute_i > absolute_q ? absolute_q : absolute_i;

  always_ff @(posedge gclk) begin
    if (absolute_valid) begin
      magnitude <= larger + (smaller >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid <= 1'b0;
      absolute_index <= '0;
      magnitude_valid <= 1'b0;
      magnitude_index <= '0;
    end else begin
      absolute_valid <= word_search;
      absolute_index <= word_index;
      magnitude_valid <= absolute_valid;
      magnitude_index <= absolute_index;
    end
  end

  // The peak tap always reaches the threshold, so the search ends by then.
  assign found = phase == SEARCH && magnitude_valid && magnitude >= threshold;

  // tap stream
  assign stream_free = !tap_valid || tap_ready;
  assign stream_pop = tap_valid && tap_ready;
  assign stream_direct = word_stream && buffer_count == '0 && stream_free;
  assign stream_from_buffer = buffer_count != '0 && stream_free;
  assign stream_push = word_stream && !stream_direct;
  assign stream_last = stream_pop && tap_index == LAST_LAG;

  always_ff @(posedge gclk) begin
    if (stream_push) begin
      buffer[buffer_write] <= read_word;
    end
    if (stream_from_buffer) begin
      tap_data <= buffer[buffer_read];
    end else if (stream_direct) begin
      tap_data <= read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_credits <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      stream_index <= '0;
      tap_valid <= 1'b0;
      tap_index <= '0;
      tap_first <= 1'b0;
    end else begin
      stream_credits <= stream_credits + 3'(stream_issue) - 3'(stream_pop);
      buffer_count <= buffer_count + 3'(stream_push) - 3'(stream_from_buffer);
      if (stream_push) begin
        buffer_write <= buffer_write + 1'b1;
      end
      if (stream_from_buffer) begin
        buffer_read <= buffer_read + 1'b1;
      end
      if (found) begin
        stream_index <= '0;
      end else if (stream_direct || stream_from_buffer) begin
        stream_index <= stream_index + 1'b1;
      end
      if (stream_direct || stream_from_buffer) begin
        tap_valid <= 1'b1;
        tap_index <= stream_index;
        tap_first <= stream_index == result_first_index;
      end else if (tap_ready) begin
        tap_valid <= 1'b0;
      end
    end
  end

  // phase and read index
  // streaming equals phase != IDLE but is kept as a flop, because STATUS.streaming synchronizes it into clk_reg
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      streaming <= 1'b0;
      threshold_step <= '0;
      issue_index <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (response_done) begin
            phase <= THRESHOLD;
            streaming <= 1'b1;
            threshold_step <= '0;
          end
        end
        THRESHOLD: begin
          threshold_step <= threshold_step + 1'b1;
          if (threshold_step == 3'd7) begin
            phase <= SEARCH;
            issue_index <= '0;
          end
        end
        SEARCH: begin
          if (found) begin
            phase <= STREAM;
            issue_index <= '0;
          end else if (search_issue) begin
            issue_index <= issue_index + 1'b1;
          end
        end
        STREAM: begin
          if (stream_last) begin
            phase <= IDLE;
            streaming <= 1'b0;
          end
          if (stream_issue) begin
            issue_index <= issue_index + 1'b1;
          end
        end
      endcase
    end
  end

  // results of the last complete response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_peak <= '0;
      result_first_index <= '0;
      result_cycles <= '0;
    end else begin
      result_valid <= found;
      if (found) begin
        result_peak <= peak;
        result_first_index <= magnitude_index;
        result_cycles <= response_cycles;
      end
    end
  end

endmodule
