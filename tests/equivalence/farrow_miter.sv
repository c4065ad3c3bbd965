module farrow_miter
  import cpi_pkg::*;
#(
  parameter string PROOF = "stage1",
  parameter int    MU_CASE = -1
) (
  input  logic                          clk,
  input  logic [3:0][2*SAMPLE_BITS-1:0] samples,
  input  logic [MU_BITS-1:0]            mu
);

  logic [1:0][INTERP_BITS-1:0] y_reference;
  logic [1:0][INTERP_BITS-1:0] y_revised;
  logic [2:0]                  cycles = '0;

  logic                        stage1_holds;
  logic                        linear_holds;
  logic                        curve_holds;
  logic                        output_holds;

  cpi_farrow_reference reference (
    .clk     (clk),
    .samples (samples),
    .mu      (mu),
    .y       (y_reference)
  );

  cpi_farrow revised (
    .clk     (clk),
    .samples (samples),
    .mu      (mu),
    .y       (y_revised)
  );

  always_ff @(posedge clk) begin
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  // stage 1 relation, bit for bit
  // mu*mu is tied to mu_1 so that a stage-2 proof has only mu_1 and one
  // operand free, which keeps the multiplier comparisons small for the solver.
  always_comb begin
    logic [10:0] window;
    int          digit_value;
    stage1_holds = reference.square_1 == 16'(reference.mu_1) * 16'(reference.mu_1);
    stage1_holds &= revised.square_1 == reference.square_1;
    for (int digit = 0; digit < 4; digit++) begin
      for (int multiple = 1; multiple < 4; multiple++) begin
        stage1_holds &= revised.mu_select_1[digit][multiple] == (((reference.mu_1 >> 2 * digit) % 4) == multiple);
      end
    end
    for (int part = 0; part < 2; part++) begin
      stage1_holds &= revised.x0_1[part] == reference.x0_1[part];
      stage1_holds &= revised.b_1[part] == reference.b_1[part];
      stage1_holds &= revised.b_triple_1[part] == 12'(reference.b_1[part]) * 12'sd3;
      window = {reference.a_1[part][8], reference.a_1[part], 1'b0};
      for (int digit = 0; digit < 5; digit++) begin
        digit_value = window[2 * digit] + window[2 * digit + 1] - 2 * window[2 * digit + 2];
        stage1_holds &= revised.a_negative_1[part][digit] == window[2 * digit + 2];
        stage1_holds &= !(revised.a_one_1[part][digit] && revised.a_two_1[part][digit]);
        stage1_holds &= revised.a_one_1[part][digit] + 2 * revised.a_two_1[part][digit] == (digit_value < 0 ? -digit_value : digit_value);
      end
    end
  end

  // stage 2 relations, one for each product
  // x0 rides with the linear product
  always_comb begin
    linear_holds = 1'b1;
    curve_holds = 1'b1;
    for (int part = 0; part < 2; part++) begin
      linear_holds &= revised.linear_2[part] == reference.linear_2[part];
      linear_holds &= revised.x0_2[part] == reference.x0_2[part];
      curve_holds &= revised.curve_2[part] == reference.curve_2[part];
    end
  end

  assign output_holds = y_reference == y_revised;

  // A product proof runs once for each value of mu_1[7:2]. With mu_1 known to
  // within four values, each multiplier comparison closes in seconds, where
  // the whole range was undecided after half an hour. The product registers
  // depend only on the stage-1 registers one cycle before, so the cases
  // together cover every state.
  always_comb begin
    if (MU_CASE >= 0) begin
      assume (reference.mu_1[7:2] == 6'(MU_CASE));
    end
  end

  // Every register starts free, and each relation is checked from the cycle
  // in which its stage has filled. Each proof asserts one group and assumes
  // only groups that another proof asserts without assuming this one: the
  // stage-1 relation holds alone, the curve product given stage 1, and the
  // linear product and the output given stage 1 and the curve product.
  always_comb begin
    if (cycles >= 3'd1) begin
      if (PROOF == "stage1") begin
        assert (stage1_holds);
      end else begin
        assume (stage1_holds);
      end
    end

    if (cycles >= 3'd2) begin
      if (PROOF == "curve") begin
        assert (curve_holds);
      end else if (PROOF == "linear") begin
        assume (curve_holds);
        assert (linear_holds);
      end
    end

    if (cycles >= 3'd3 && PROOF == "linear") begin
      assert (output_holds);
    end
  end

endmodule
