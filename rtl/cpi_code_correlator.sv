module cpi_code_correlator
  import cpi_pkg::*;
(
  input  logic                                clk,
  input  logic                                gclk,
  input  logic                                rst_n,
  input  logic                                kill,
  input  logic [2*CODE_CHIPS-1:0]             cfg_code,

  input  logic [LANES-1:0]                    select_valid,
  input  logic [LAG_BITS-1:0]                 select_pointer,
  input  logic [LANES-1:0][2*DEROT_BITS-1:0]  lane_sample,
  input  logic                                symbol_start,
  input  logic                                symbol_end,

  output logic signed [FIELD_BITS-1:0]        discriminator,
  output logic                                discriminator_valid
);

  localparam int CHIP_BITS = $clog2(CODE_CHIPS);
  localparam int MAGNITUDE_BITS = FIELD_BITS - 1;
  localparam int EARLY = 0;
  localparam int PROMPT = 1;
  localparam int LATE = 2;
  localparam int SHIFT_FLOOR = 6;
  localparam int SHIFT_REFERENCE = 10;
  localparam int WIDE_BITS = FIELD_BITS + SHIFT_REFERENCE;
  localparam logic signed [FIELD_BITS-1:0] FIELD_MAX = {1'b0, {(FIELD_BITS-1){1'b1}}};
  localparam logic signed [FIELD_BITS-1:0] FIELD_MIN = {1'b1, {(FIELD_BITS-1){1'b0}}};

  logic [2*CODE_CHIPS+3:0]          code_wrapped;
  logic [CHIP_BITS-1:0]             base;
  logic [1:0]                       phase;
  logic [2:0][1:0]                  chips;
  logic [1:0]                       residue [3];
  logic [1:0]                       first [3];
  logic                             first_high [3];
  logic [1:0]                       first_chip [3];
  logic [1:0]                       second_chip [3];

  logic [1:0]                       first_lane [3];
  logic                             first_use [3];
  logic                             first_negate [3];
  logic                             second_lane [3];
  logic                             second_use [3];
  logic                             second_negate [3];

  logic signed [DEROT_BITS-1:0]     z [LANES][2];
  logic signed [DEROT_BITS:0]       first_term [3][2];
  logic signed [DEROT_BITS:0]       second_term [3][2];
  logic signed [DEROT_BITS:0]       first_addend [3][2];
  logic signed [DEROT_BITS:0]       second_addend [3][2];
  logic                             sum_start;
  logic                             sum_end;
  logic signed [FIELD_BITS-1:0]     sum [3][2];

  logic [MAGNITUDE_BITS-1:0]        part_abs [3][2];
  logic [MAGNITUDE_BITS-1:0]        larger [3];
  logic [MAGNITUDE_BITS-1:0]        smaller [3];
  logic                             order_valid;

  logic signed [FIELD_BITS-1:0]     difference;
  logic [MAGNITUDE_BITS-1:0]        prompt_magnitude;
  logic                             magnitude_valid;

  logic signed [WIDE_BITS-1:0]      difference_wide;
  logic signed [FIELD_BITS-1:0]     candidate [SHIFT_FLOOR:MAGNITUDE_BITS-1];
  logic [MAGNITUDE_BITS-1:SHIFT_FLOOR] leading;
  logic                             above;
  logic signed [FIELD_BITS-1:0]     normalized;

  // chips met by the six lanes
  // lane k has lag P+k and meets chip (P+k+1)>>2, so the lanes of one cycle see
  // at most three chips from P>>2 on. chips 0 and 1 repeat after chip 126 for
  // the wrap at lag 507
  assign code_wrapped = {cfg_code[3:0], cfg_code};
  assign base = select_pointer[LAG_BITS-1:2];
  assign phase = select_pointer[1:0];
  assign chips = code_wrapped[2*base +: 6];

  // lanes of each correlator
  // the correlator that adds chip i at lag 4i+r takes lane (r - P) mod 4 and
  // that lane plus four, so at most two lanes reach it in a cycle
  assign residue[EARLY] = 2'd3;
  assign residue[PROMPT] = 2'd0;
  assign residue[LATE] = 2'd1;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      first[x] = residue[x] - phase;
      first_high[x] = {1'b0, phase} + {1'b0, first[x]} + 3'd1 >= 3'd4;
      first_chip[x] = first_high[x] ? chips[1] : chips[0];
      second_chip[x] = first_high[x] ? chips[2] : chips[1];
    end
  end

  always_ff @(posedge gclk) begin
    for (int x = 0; x < 3; x++) begin
      first_lane[x] <= first[x];
      first_use[x] <= select_valid[{1'b0, first[x]}] & first_chip[x][0];
      first_negate[x] <= first_chip[x][1];
      second_lane[x] <= first[x][0];
      second_use[x] <= !first[x][1] & select_valid[4 + first[x][0]] & second_chip[x][0];
      second_negate[x] <= second_chip[x][1];
    end
  end

  // symbol sums
  for (genvar k = 0; k < LANES; k++) begin : lane
    assign z[k][0] = lane_sample[k][DEROT_BITS-1:0];
    assign z[k][1] = lane_sample[k][2*DEROT_BITS-1:DEROT_BITS];
  end

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      for (int part = 0; part < 2; part++) begin
        first_term[x][part] = (DEROT_BITS+1)'(z[{1'b0, first_lane[x]}][part]);
        second_term[x][part] = (DEROT_BITS+1)'(z[4 + int'(second_lane[x])][part]);
        if (!first_use[x]) begin
          first_term[x][part] = '0;
        end else if (first_negate[x]) begin
          first_term[x][part] = -first_term[x][part];
        end
        if (!second_use[x]) begin
          second_term[x][part] = '0;
        end else if (second_negate[x]) begin
          second_term[x][part] = -second_term[x][part];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int x = 0; x < 3; x++) begin
      for (int part = 0; part < 2; part++) begin
        first_addend[x][part] <= first_term[x][part];
        second_addend[x][part] <= second_term[x][part];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_start <= 1'b0;
      sum_end <= 1'b0;
    end else if (kill) begin
      sum_start <= 1'b0;
      sum_end <= 1'b0;
    end else begin
      sum_start <= symbol_start;
      sum_end <= symbol_end;
    end
  end

  always_ff @(posedge gclk) begin
    for (int x = 0; x < 3; x++) begin
      for (int part = 0; part < 2; part++) begin
        sum[x][part] <= (sum_start ? '0 : sum[x][part]) + FIELD_BITS'(first_addend[x][part]) + FIELD_BITS'(second_addend[x][part]);
      end
    end
  end

  // magnitudes of the finished sums
  always_comb begin
    for (int x = 0; x < 3; x++) begin
      for (int part = 0; part < 2; part++) begin
        part_abs[x][part] = absolute(sum[x][part]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (sum_end) begin
      for (int x = 0; x < 3; x++) begin
        larger[x] <= part_abs[x][0] > part_abs[x][1] ? part_abs[x][0] : part_abs[x][1];
        smaller[x] <= part_abs[x][0] > part_abs[x][1] ? part_abs[x][1] : part_abs[x][0];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (order_valid) begin
      difference <= FIELD_BITS'(larger[LATE]) + FIELD_BITS'(smaller[LATE] >> 1) - FIELD_BITS'(larger[EARLY]) - FIELD_BITS'(smaller[EARLY] >> 1);
      prompt_magnitude <= larger[PROMPT] + (smaller[PROMPT] >> 1);
    end
  end

  // normalization by the prompt magnitude
  // every shift of the difference is formed and saturated in parallel with the
  // priority encoder, so the stage ends in a one-hot select
  assign difference_wide = WIDE_BITS'(difference) <<< SHIFT_REFERENCE;

  always_comb begin
    for (int b = SHIFT_FLOOR; b < MAGNITUDE_BITS; b++) begin
      candidate[b] = saturate(difference_wide >>> b);
    end
  end

  always_comb begin
    above = 1'b0;
    for (int b = MAGNITUDE_BITS - 1; b > SHIFT_FLOOR; b--) begin
      leading[b] = prompt_magnitude[b] & !above;
      above = above | prompt_magnitude[b];
    end
    leading[SHIFT_FLOOR] = !above;
  end

  always_comb begin
    normalized = '0;
    for (int b = SHIFT_FLOOR; b < MAGNITUDE_BITS; b++) begin
      normalized = normalized | (leading[b] ? candidate[b] : FIELD_BITS'(0));
    end
  end

  always_ff @(posedge gclk) begin
    if (magnitude_valid) begin
      discriminator <= normalized;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      discriminator_valid <= 1'b0;
    end else if (kill) begin
      order_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      discriminator_valid <= 1'b0;
    end else begin
      order_valid <= sum_end;
      magnitude_valid <= order_valid;
      discriminator_valid <= magnitude_valid;
    end
  end

  // a sum never reaches -32768, so its magnitude fits 15 bits
  function automatic logic [MAGNITUDE_BITS-1:0] absolute(input logic signed [FIELD_BITS-1:0] value);
    absolute = MAGNITUDE_BITS'(value < 0 ? -value : value);
  endfunction

  function automatic logic signed [FIELD_BITS-1:0] saturate(input logic signed [WIDE_BITS-1:0] value);
    if (value > WIDE_BITS'(FIELD_MAX)) begin
      saturate = FIELD_MAX;
    end else if (value < WIDE_BITS'(FIELD_MIN)) begin
      saturate = FIELD_MIN;
    end else begin
      saturate = value[FIELD_BITS-1:0];
    end
  endfunction

endmodule
