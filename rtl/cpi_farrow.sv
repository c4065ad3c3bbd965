module cpi_farrow
  import cpi_pkg::*;
(
  input  logic                               clk,
  input  logic [3:0][2*SAMPLE_BITS-1:0]      samples,
  input  logic [MU_BITS-1:0]                 mu,
  output logic [1:0][INTERP_BITS-1:0]        y
);

  localparam int A_BITS = SAMPLE_BITS + 3;
  localparam int B_BITS = SAMPLE_BITS + 4;
  localparam int B_TRIPLE_BITS = B_BITS + 2;
  localparam int A_DIGITS = (A_BITS + 1) / 2;
  localparam int MU_DIGITS = MU_BITS / 2;
  localparam int SQUARE_BITS = 2 * MU_BITS;
  localparam int LINEAR_BITS = B_BITS + MU_BITS;
  localparam int CURVE_BITS = A_BITS + SQUARE_BITS;
  localparam int SUM_BITS = SAMPLE_BITS + 13 + MU_BITS + 1;

  logic signed [SAMPLE_BITS-1:0] xm [2];
  logic signed [SAMPLE_BITS-1:0] x0 [2];
  logic signed [SAMPLE_BITS-1:0] x1 [2];
  logic signed [SAMPLE_BITS-1:0] x2 [2];

  logic signed [B_BITS-1:0]      b_1 [2];
  logic signed [SAMPLE_BITS-1:0] x0_1 [2];
  logic signed [B_TRIPLE_BITS-1:0] b_triple_1 [2];
  logic [MU_DIGITS-1:0][3:1]     mu_select_1;
  logic [A_DIGITS-1:0]           a_one_1 [2];
  logic [A_DIGITS-1:0]           a_two_1 [2];
  logic [A_DIGITS-1:0]           a_negative_1 [2];
  logic [SQUARE_BITS-1:0]        square_1;

  logic signed [LINEAR_BITS-1:0] linear_2 [2];
  logic signed [CURVE_BITS-1:0]  curve_2 [2];
  logic signed [SAMPLE_BITS-1:0] x0_2 [2];

  logic signed [A_BITS-1:0]      a [2];
  logic signed [CURVE_BITS-1:0]  square_row [A_DIGITS];
  logic signed [CURVE_BITS-1:0]  curve [2];
  logic [3:1]                    digit_select;
  logic signed [LINEAR_BITS-1:0] b_row [MU_DIGITS];
  logic signed [LINEAR_BITS-1:0] linear [2];
  logic signed [SUM_BITS-1:0]    sum [2];

  // I in the low half of each sample, Q in the high half
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      xm[part] = samples[0][part*SAMPLE_BITS +: SAMPLE_BITS];
      x0[part] = samples[1][part*SAMPLE_BITS +: SAMPLE_BITS];
      x1[part] = samples[2][part*SAMPLE_BITS +: SAMPLE_BITS];
      x2[part] = samples[3][part*SAMPLE_BITS +: SAMPLE_BITS];
    end
  end

  // stage 1: a, b, three times b, and mu*mu
  // a is registered again as radix-4 Booth digits, since it multiplies mu*mu
  // and mu*mu has no time left for a triple
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      a[part] = A_BITS'(xm[part]) - A_BITS'(x0[part]) - A_BITS'(x1[part]) + A_BITS'(x2[part]);
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      b_1[part] <= B_BITS'(x1[part]) * B_BITS'(3) - B_BITS'(x2[part]) - B_BITS'(x0[part]) - B_BITS'(xm[part]);
      b_triple_1[part] <= B_TRIPLE_BITS'(x1[part]) * B_TRIPLE_BITS'(9) - (B_TRIPLE_BITS'(x2[part]) + B_TRIPLE_BITS'(x0[part]) + B_TRIPLE_BITS'(xm[part])) * B_TRIPLE_BITS'(3);
      x0_1[part] <= x0[part];
    end
    square_1 <= mu * mu;
  end

  // Booth digits of a
  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      for (int digit = 0; digit < A_DIGITS; digit++) begin
        logic [2:0] window;
        window = 3'({a[part][A_BITS-1], a[part], 1'b0} >> 2*digit);
        a_one_1[part][digit] <= window[1] ^ window[0];
        a_two_1[part][digit] <= window == 3'b100 || window == 3'b011;
        a_negative_1[part][digit] <= window[2];
      end
    end
  end

  // one-hot multiple of each radix-4 digit of mu
  // the two-index selects go through a one-digit copy, which Icarus needs
  always_ff @(posedge clk) begin
    for (int digit = 0; digit < MU_DIGITS; digit++) begin
      logic [3:1] select;
      for (int multiple = 1; multiple < 4; multiple++) begin
        select[multiple] = mu[2*digit +: 2] == 2'(multiple);
      end
      mu_select_1[digit] <= select;
    end
  end

  // stage 2: mu*b and mu*mu*a, since mu*t = 256*mu*b + mu*mu*a
  // mu*b from rows of 0, b, 2b and 3b
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int digit = 0; digit < MU_DIGITS; digit++) begin
        digit_select = mu_select_1[digit];
        b_row[digit] = ({LINEAR_BITS{digit_select[1]}} & LINEAR_BITS'(b_1[part]))
                     | ({LINEAR_BITS{digit_select[2]}} & (LINEAR_BITS'(b_1[part]) <<< 1))
                     | ({LINEAR_BITS{digit_select[3]}} & LINEAR_BITS'(b_triple_1[part]));
      end
      linear[part] = b_row[0] + (b_row[1] <<< 2) + (b_row[2] <<< 4) + (b_row[3] <<< 6);
    end
  end

  // mu*mu*a from rows of 0, mu*mu and 2*mu*mu, each inverted and one added
  // for a negative digit
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      curve[part] = '0;
      for (int digit = 0; digit < A_DIGITS; digit++) begin
        square_row[digit] = ({CURVE_BITS{a_one_1[part][digit]}} & CURVE_BITS'(square_1))
                          | ({CURVE_BITS{a_two_1[part][digit]}} & (CURVE_BITS'(square_1) <<< 1));
        square_row[digit] = square_row[digit] ^ {CURVE_BITS{a_negative_1[part][digit]}};
        curve[part] = curve[part] + (square_row[digit] <<< 2*digit) + (CURVE_BITS'(a_negative_1[part][digit]) <<< 2*digit);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      linear_2[part] <= linear[part];
      curve_2[part] <= curve[part];
      x0_2[part] <= x0_1[part];
    end
  end

  // stage 3: y = (x0*131072 + mu*t + 4096) >>> 13
  always_comb begin
    for (int part = 0; part < 2; part++) begin
      sum[part] = (SUM_BITS'(x0_2[part]) <<< 17) + (SUM_BITS'(linear_2[part]) <<< 8) + SUM_BITS'(curve_2[part]) + SUM_BITS'(4096);
    end
  end

  // y stays within 11 bits for every input, so the upper bits are dropped
  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      y[part] <= sum[part][13 +: INTERP_BITS];
    end
  end

endmodule
