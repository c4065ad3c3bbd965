module cpi_lane_tags
  import cpi_pkg::*;
(
  input  logic                            clk,
  input  logic                            gclk,
  input  logic                            rst_n,
  input  logic                            kill,

  input  logic [LANES-1:0]                valid_0,
  input  logic [LANES-1:0][LAG_BITS-1:0]  lag_0,
  input  logic                            frame_first_0,
  input  logic                            boundary_0,
  input  logic                            frame_end_0,

  output logic                            phase_load,
  output logic [LANES-1:0]                select_valid,
  output logic [LAG_BITS-1:0]             select_pointer,
  output logic [LANES-1:0]                lane_valid,
  output logic [LANES-1:0][LAG_BITS-1:0]  lane_lag,
  output logic                            symbol_start,
  output logic                            symbol_end,
  output logic                            fold_done
);

  // stage s follows the interpolator input by s cycles
  localparam int STAGES = 6;
  localparam int LAST = STAGES - 1;

  logic [LANES-1:0]               valid [1:LAST];
  logic [LANES-1:0][LAG_BITS-1:0] lag [1:STAGES];
  logic                           frame_first [1:STAGES];
  logic                           boundary [1:STAGES];
  logic                           frame_end [1:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= LAST; s++) begin
        valid[s] <= '0;
      end
      for (int s = 1; s <= STAGES; s++) begin
        frame_first[s] <= 1'b0;
        boundary[s] <= 1'b0;
        frame_end[s] <= 1'b0;
      end
    end else if (kill) begin
      for (int s = 1; s <= LAST; s++) begin
        valid[s] <= '0;
      end
      for (int s = 1; s <= STAGES; s++) begin
        frame_first[s] <= 1'b0;
        boundary[s] <= 1'b0;
        frame_end[s] <= 1'b0;
      end
    end else begin
      valid[1] <= valid_0;
      frame_first[1] <= frame_first_0;
      boundary[1] <= boundary_0;
      frame_end[1] <= frame_end_0;
      for (int s = 2; s <= LAST; s++) begin
        valid[s] <= valid[s-1];
      end
      for (int s = 2; s <= STAGES; s++) begin
        frame_first[s] <= frame_first[s-1];
        boundary[s] <= boundary[s-1];
        frame_end[s] <= frame_end[s-1];
      end
    end
  end

  // one output register for each lane
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else if (kill) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= valid[LAST];
    end
  end

  always_ff @(posedge gclk) begin
    lag[1] <= lag_0;
    for (int s = 2; s <= STAGES; s++) begin
      lag[s] <= lag[s-1];
    end
  end

  assign phase_load = frame_first[2];
  assign select_valid = valid[LAST];
  assign select_pointer = lag[LAST][0];
  assign lane_lag = lag[STAGES];
  assign symbol_start = frame_first[STAGES] | boundary[STAGES];
  assign symbol_end = boundary[STAGES];
  assign fold_done = frame_end[STAGES];

endmodule
