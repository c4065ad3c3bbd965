module cpi_tap_accumulator
  import cpi_pkg::*;
(
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     first,
  input  logic [1:0]               chip,
  input  logic [RAM_DATA_BITS-1:0] word,
  output logic [TAP_ACC_BITS-1:0]  sum_i,
  output logic [TAP_ACC_BITS-1:0]  sum_q
);

  localparam int EXTEND_BITS = TAP_ACC_BITS - FIELD_BITS;

  logic                    chip_used;
  logic                    chip_negative;
  logic [TAP_ACC_BITS-1:0] word_i;
  logic [TAP_ACC_BITS-1:0] word_q;
  logic [TAP_ACC_BITS-1:0] operand_i;
  logic [TAP_ACC_BITS-1:0] operand_q;
  logic [TAP_ACC_BITS-1:0] base_i;
  logic [TAP_ACC_BITS-1:0] base_q;

  // chip 01 adds, 11 subtracts, 00 and 10 hold
  assign chip_used = chip[0];
  assign chip_negative = chip[0] & chip[1];

  assign word_i = {{EXTEND_BITS{word[FIELD_BITS-1]}}, word[FIELD_BITS-1:0]};
  assign word_q = {{EXTEND_BITS{word[RAM_DATA_BITS-1]}}, word[RAM_DATA_BITS-1:FIELD_BITS]};

  // subtraction as inverted operand plus carry in
  assign operand_i = chip_used ? word_i ^ {TAP_ACC_BITS{chip_negative}} : '0;
  assign operand_q = chip_used ? word_q ^ {TAP_ACC_BITS{chip_negative}} : '0;

  // the first word of a pass restarts the sum
  assign base_i = first ? '0 : sum_i;
  assign base_q = first ? '0 : sum_q;

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_i <= base_i + operand_i + TAP_ACC_BITS'(chip_negative);
      sum_q <= base_q + operand_q + TAP_ACC_BITS'(chip_negative);
    end
  end

endmodule
