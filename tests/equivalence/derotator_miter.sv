module derotator_miter
  import cpi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                        clk,
  input  logic                        phase_load,
  input  logic [PHASE_BITS-1:0]       seed_freq,
  input  logic [1:0][INTERP_BITS-1:0] y
);

  logic [1:0][DEROT_BITS-1:0] z_reference;
  logic [1:0][DEROT_BITS-1:0] z_revised;
  logic [2:0]                 cycles = '0;

  cpi_derotator_reference #(
    .LANE (LANE)
  ) reference (
    .clk        (clk),
    .phase_load (phase_load),
    .seed_freq  (seed_freq),
    .y          (y),
    .z          (z_reference)
  );

  cpi_derotator #(
    .LANE (LANE)
  ) revised (
    .clk        (clk),
    .phase_load (phase_load),
    .seed_freq  (seed_freq),
    .y          (y),
    .z          (z_revised)
  );

  always_ff @(posedge clk) begin
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  // The carrier phase path is the same code in both copies, so both start
  // with the same phase and its two registered products. Every pipeline
  // register starts free, and z is compared once the three stages have filled.
  // The stage relations below make the comparison provable by induction.
  always_comb begin
    if (cycles == 3'd0) begin
      assume (reference.phase == revised.phase);
      assume (reference.phase_start == revised.phase_start);
      assume (reference.phase_step == revised.phase_step);
    end else begin
      assert (reference.phase == revised.phase);
      assert (reference.phase_start == revised.phase_start);
      assert (reference.phase_step == revised.phase_step);
    end

    // stage 1
    if (cycles >= 3'd1) begin
      assert (reference.yi_cosine_1 >= -1024 && reference.yi_cosine_1 <= 1024);
      assert (reference.yq_sine_1 >= -1024 && reference.yq_sine_1 <= 1024);
      assert (reference.yq_cosine_1 >= -1024 && reference.yq_cosine_1 <= 1024);
      assert (reference.yi_sine_1 >= -1024 && reference.yi_sine_1 <= 1024);
      for (int k = 0; k < 4; k++) begin
        assert (revised.yi_cosine_1[k] == 14'(reference.yi_cosine_1) * 14'(2 * k + 1));
        assert (revised.yq_sine_1[k] == 14'(reference.yq_sine_1) * 14'(2 * k + 1));
        assert (revised.yq_cosine_1[k] == 14'(reference.yq_cosine_1) * 14'(2 * k + 1));
        assert (revised.yi_sine_1[k] == 14'(reference.yi_sine_1) * 14'(2 * k + 1));
      end
      for (int digit = 0; digit < 3; digit++) begin
        for (int multiple = 1; multiple < 8; multiple++) begin
          assert (revised.sine_select_1[digit][multiple] == (((reference.sine_magnitude_1 >> 3 * digit) % 8) == multiple));
          assert (revised.cosine_select_1[digit][multiple] == (((reference.cosine_magnitude_1 >> 3 * digit) % 8) == multiple));
        end
      end
    end

    // stage 2
    if (cycles >= 3'd2) begin
      assert (revised.yi_cosine_2 == reference.yi_cosine_2);
      assert (revised.yq_sine_2 == reference.yq_sine_2);
      assert (revised.yq_cosine_2 == reference.yq_cosine_2);
      assert (revised.yi_sine_2 == reference.yi_sine_2);
    end

    // output
    if (cycles >= 3'd3) begin
      assert (z_reference == z_revised);
    end
  end

endmodule
