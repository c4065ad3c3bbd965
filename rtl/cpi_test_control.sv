module cpi_test_control (
  input  logic       clk_shift,
  input  logic       clk_reg,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] test_domain,
  output logic       shift_open,
  output logic       capture_smp,
  output logic       capture_sys,
  output logic       clk_reg_out
);

  // clk_shift cycles from scan_en rising to the first shift edge, longer than any switch handover
  localparam int SHIFT_DELAY = 8;

  logic       shift_arm_n;
  logic [3:0] shift_count;
  logic       capture_reg;
  logic       selected_reg_clock;
  logic       reg_gate_enable;

  // shift release
  // scan_en low clears the count at once, so no shift edge follows the capture trigger
  assign shift_arm_n = test_mode && scan_en;

  always_ff @(negedge clk_shift or negedge shift_arm_n) begin
    if (!shift_arm_n) begin
      shift_count <= 4'd0;
      shift_open <= 1'b0;
    end else begin
      if (shift_count != 4'(SHIFT_DELAY)) begin
        shift_count <= shift_count + 4'd1;
      end
      if (shift_count == 4'(SHIFT_DELAY - 1)) begin
        shift_open <= 1'b1;
      end
    end
  end

  // capture domain
  assign capture_smp = test_domain == 2'b01;
  assign capture_sys = test_domain == 2'b10;
  assign capture_reg = test_mode && !scan_en && test_domain == 2'b11;

  // clk_reg multiplexer and gate
  // test_mode is static, so it may change only while clk_reg is stopped or rst_reg_n is low
  sky130_fd_sc_hd__mux2_2 reg_clock_mux (
    .A0 (clk_reg),
    .A1 (clk_shift),
    .S  (test_mode),
    .X  (selected_reg_clock)
  );

  assign reg_gate_enable = !test_mode || shift_open || capture_reg;

  cpi_clock_gate u_reg_gate (
    .clk         (selected_reg_clock),
    .enable      (reg_gate_enable),
    .test_enable (1'b0),
    .gclk        (clk_reg_out)
  );

endmodule
