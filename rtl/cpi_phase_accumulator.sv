module cpi_phase_accumulator
  import cpi_pkg::*;
(
  input  logic                  clk,
  input  logic                  load,
  input  logic [PHASE_BITS-1:0] start,
  input  logic [PHASE_BITS-1:0] step,
  output logic [PHASE_BITS-1:0] phase
);

  always_ff @(posedge clk) begin
    if (load) begin
      phase <= start;
    end else begin
      phase <= phase + step;
    end
  end

endmodule
