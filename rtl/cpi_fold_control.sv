module cpi_fold_control
  import cpi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic        seed_load,
  input  logic [15:0] seed_chip,
  input  logic        abort,
  input  logic        fold_done,
  input  logic        clear_done,
  input  logic        copy_done,

  output logic [2:0]  window_offset,
  output logic        seed_taken,
  output logic        frame_load,
  output logic        kill,
  output logic        clock_enable,
  output logic        clear_start,
  output logic        copy_start,
  output logic        seed_ready,
  output logic        st_folding,
  output logic        st_copying,
  output logic        st_clearing,
  output logic        gap_pulse
);

  // cycles for the lane writes in flight to land
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    WAIT,
    FOLD,
    DRAIN,
    COPY
  } frame_state_t;

  frame_state_t state;
  frame_state_t state_next;

  logic [15:0] chip_count;
  logic [15:0] distance;
  logic        started;
  logic        previous_valid;
  logic        gap;
  logic        match;
  logic [1:0]  start_delay;
  logic [2:0]  settle_count;
  logic        settled;
  logic        clear_issued;
  logic        issue_clear;
  logic        issue_copy;

  // chip count of the cycle in the sample register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_count <= '0;
      started <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      if (sample_valid) begin
        chip_count <= chip_count + 16'(LANES);
        started <= 1'b1;
      end
      previous_valid <= sample_valid;
    end
  end

  assign gap = started & !sample_valid;
  assign distance = seed_chip - chip_count;

  // seed match
  // a match in the first two cycles of WAIT is ignored so that the seed rate is
  // ready at the load. such a seed starts its frame one counter period late
  assign match = (state == WAIT) && settle_count >= 3'd2 && sample_valid && (distance < 16'(LANES));

  // frame state
  assign settled = settle_count == SETTLE_CYCLES;
  assign issue_clear = (state == CLEAR) && !clear_issued && !abort && settled;
  assign issue_copy = (state == DRAIN) && settled;
  assign kill = abort || (gap && (state == WAIT || state == FOLD));

  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (clear_issued && clear_done) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (seed_load) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (match) begin
          state_next = FOLD;
        end
      end
      FOLD: begin
        if (fold_done) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (issue_copy) begin
          state_next = COPY;
        end
      end
      COPY: begin
        if (copy_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = CLEAR;
      end
    endcase
    if (kill) begin
      state_next = CLEAR;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      settle_count <= '0;
      clear_issued <= 1'b0;
    end else begin
      state <= state_next;
      if (state_next != state || (state == CLEAR && abort && !clear_issued)) begin
        settle_count <= '0;
      end else if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end
      if (state != CLEAR || state_next != CLEAR) begin
        clear_issued <= 1'b0;
      end else if (issue_clear) begin
        clear_issued <= 1'b1;
      end
    end
  end

  // window offset and the start two cycles later, when the window holds the first cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_offset <= '0;
      start_delay <= '0;
      seed_taken <= 1'b0;
    end else begin
      seed_taken <= state == IDLE && seed_load && !kill;
      if (match) begin
        window_offset <= distance[2:0];
      end
      if (kill) begin
        start_delay <= '0;
      end else begin
        start_delay <= {start_delay[0], match};
      end
    end
  end

  assign frame_load = start_delay[1];

  // seed hold check
  // the timing loop and the lanes use register copies of the seed one clock
  // behind it, which give the seed's own products only if no seed arrives from
  // the frame's start to its last lane cycle
  always_ff @(posedge clk) begin
    if (seed_load) begin
      assert (state != WAIT && state != FOLD && state != DRAIN)
        else $error("seed arrived in frame state %0d", state);
    end
  end

  // registered outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
      clear_start <= 1'b0;
      copy_start <= 1'b0;
      seed_ready <= 1'b0;
      st_folding <= 1'b0;
      st_copying <= 1'b0;
      st_clearing <= 1'b1;
      gap_pulse <= 1'b0;
    end else begin
      clock_enable <= state_next == FOLD || state_next == DRAIN;
      clear_start <= issue_clear;
      copy_start <= issue_copy;
      seed_ready <= state_next == IDLE;
      st_folding <= state_next == WAIT || state_next == FOLD || state_next == DRAIN;
      st_copying <= state_next == COPY;
      st_clearing <= state_next == CLEAR;
      gap_pulse <= previous_valid & !sample_valid;
    end
  end

endmodule
