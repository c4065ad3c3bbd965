module cpi_sample_in
  import cpi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           smp_valid,
  input  logic [LANES*2*SAMPLE_BITS-1:0] smp_data,
  output logic                           sample_valid,
  output logic [LANES*2*SAMPLE_BITS-1:0] sample_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= smp_data;
  end

endmodule
