module cpi_aligner
  import cpi_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   gclk,
  input  logic                                   rst_n,
  input  logic                                   sample_valid,
  input  logic [LANES*2*SAMPLE_BITS-1:0]         sample_data,
  input  logic [2:0]                             window_offset,
  output logic [LANES+2:0][2*SAMPLE_BITS-1:0]    window
);

  localparam int SAMPLE_WIDTH = 2 * SAMPLE_BITS;
  localparam int HISTORY = 2 * LANES + 2;

  logic [LANES-1:0][SAMPLE_WIDTH-1:0]   current;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0]   previous;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0]   older;
  logic [SAMPLE_WIDTH-1:0]              oldest;
  logic [HISTORY-1:0][SAMPLE_WIDTH-1:0] history;

  assign current = sample_data;

  // history of the sample stream
  // it is reset because a frame that starts in the first valid cycle reads the
  // sample before that cycle as zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
      older <= '0;
      oldest <= '0;
    end else if (sample_valid) begin
      previous <= current;
      older <= previous;
      oldest <= older[LANES-1];
    end
  end

  // samples 6c-1 to 6c+12 of cycle c, two cycles behind the input
  always_comb begin
    history[0] = oldest;
    for (int k = 0; k < LANES; k++) begin
      history[1 + k] = older[k];
      history[1 + LANES + k] = previous[k];
    end
    history[HISTORY-1] = current[0];
  end

  // window at the frame's offset
  always_ff @(posedge gclk) begin
    for (int i = 0; i < LANES + 3; i++) begin
      window[i] <= history[int'(window_offset) + i];
    end
  end

endmodule
