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
  localparam int SQUARE_BITS = 2 * MU_BITS;
  localparam int LINEAR_BITS = B_BITS + MU_BITS;
  localparam int CURVE_BITS = A_BITS + SQUARE_BITS;
  localparam int SUM_BITS = SAMPLE_BITS + 13 + MU_BITS + 1;

  logic signed [SAMPLE_BITS-1:0] xm [2];
  logic signed [SAMPLE_BITS-1:0] x0 [2];
  logic signed [SAMPLE_BITS-1:0] x1 [2];
  logic signed [SAMPLE_BITS-1:0] x2 [2];

  logic signed [A_BITS-1:0]      a_1 [2];
  logic signed [B_BITS-1:0]      b_1 [2];
  logic signed [SAMPLE_BITS-1:0] x0_1 [2];
  logic [MU_BITS-1:0]            mu_1;
  logic [SQUARE_BITS-1:0]        square_1;

  logic signed [LINEAR_BITS-1:0] linear_2 [2];
  logic signed [CURVE_BITS-1:0]  curve_2 [2];
  logic signed [SAMPLE_BITS-1:0] x0_2 [2];

  logic signed [MU_BITS:0]       mu_signed_1;
  logic signed [SQUARE_BITS:0]   square_signed_1;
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

  // stage 1: a, b and mu*mu
  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      a_1[part] <= A_BITS'(xm[part]) - A_BITS'(x0[part]) - A_BITS'(x1[part]) + A_BITS'(x2[part]);
      b_1[part] <= B_BITS'(x1[part]) * B_BITS'(3) - B_BITS'(x2[part]) - B_BITS'(x0[part]) - B_BITS'(xm[part]);
      x0_1[part] <= x0[part];
    end
    mu_1 <= mu;
    square_1 <= mu * mu;
  end

  // stage 2: mu*b and mu*mu*a, since mu*t = 256*mu*b + mu*mu*a
  assign mu_signed_1 = $signed({1'b0, mu_1});
  assign square_signed_1 = $signed({1'b0, square_1});

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      linear_2[part] <= LINEAR_BITS'(mu_signed_1) * LINEAR_BITS'(b_1[part]);
      curve_2[part] <= CURVE_BITS'(square_signed_1) * CURVE_BITS'(a_1[part]);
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
