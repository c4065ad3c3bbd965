module cpi_clock_control (
  input  logic clk_func,
  input  logic clk_shift,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic capture_enable,
  input  logic shift_open,
  output logic clk_out
);

  logic       switch_rst_n;
  logic       select_shift;
  logic [1:0] func_stage;
  logic [1:0] shift_stage;
  logic [1:0] mode_stage;
  logic [1:0] pulse_count;
  logic       capture_open;
  logic       func_open;
  logic       switched_clock;
  logic       gate_enable;

  // the tester drives the pin resets in test mode, so they must not reach the switch
  assign switch_rst_n = rst_n || test_mode;
  assign select_shift = test_mode && scan_en;

  // glitch-free switch
  always_ff @(negedge clk_func or negedge switch_rst_n) begin
    if (!switch_rst_n) begin
      func_stage <= 2'b11;
    end else begin
      func_stage <= {func_stage[0], !select_shift && !shift_stage[1]};
    end
  end

  always_ff @(negedge clk_shift or negedge switch_rst_n) begin
    if (!switch_rst_n) begin
      shift_stage <= 2'b00;
    end else begin
      shift_stage <= {shift_stage[0], select_shift && !func_stage[1]};
    end
  end

  sky130_fd_sc_hd__a22o_4 switch_cell (
    .A1 (clk_func),
    .A2 (func_stage[1]),
    .B1 (clk_shift),
    .B2 (shift_stage[1]),
    .X  (switched_clock)
  );

  // capture pulses
  // runs on the falling edge, so the gate latch sees its enable settle half a period before the rising edge
  always_ff @(negedge clk_func or negedge switch_rst_n) begin
    if (!switch_rst_n) begin
      mode_stage <= 2'b00;
      pulse_count <= 2'd3;
      capture_open <= 1'b0;
    end else begin
      mode_stage <= {mode_stage[0], test_mode};
      capture_open <= mode_stage[1] && capture_enable && func_stage[1] && (pulse_count < 2'd2);
      if (!func_stage[1]) begin
        pulse_count <= 2'd0;
      end else if (pulse_count != 2'd3) begin
        pulse_count <= pulse_count + 2'd1;
      end
    end
  end

  assign func_open = !mode_stage[1] && func_stage[1];
  assign gate_enable = func_open || capture_open || shift_open;

  cpi_clock_gate u_gate (
    .clk         (switched_clock),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gclk        (clk_out)
  );

endmodule
