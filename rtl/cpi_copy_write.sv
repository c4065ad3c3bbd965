module cpi_copy_write
  import cpi_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     remote_clear,

  input  logic                     fifo_empty,
  input  logic [RAM_DATA_BITS-1:0] fifo_word,
  output logic                     fifo_pop,

  input  logic                     copy_release,

  output logic                     ram_write_enable,
  output logic [RAM_ADDR_BITS-1:0] ram_write_addr,
  output logic [RAM_DATA_BITS-1:0] ram_write_data,

  output logic                     copy_complete,
  output logic                     copy_busy
);

  localparam logic [LAG_BITS-1:0] LAST_LAG = LAG_BITS'(LAGS - 1);

  logic [LAG_BITS-1:0] word_count;
  logic                frame_received;

  // one word per cycle while the macro is free
  assign fifo_pop = !fifo_empty && !frame_received;
  assign copy_busy = (word_count != '0 || frame_received) && !copy_complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
      frame_received <= 1'b0;
      copy_complete <= 1'b0;
      ram_write_enable <= 1'b0;
      ram_write_addr <= '0;
    end else if (remote_clear) begin
      word_count <= '0;
      frame_received <= 1'b0;
      copy_complete <= 1'b0;
      ram_write_enable <= 1'b0;
    end else begin
      ram_write_enable <= fifo_pop;
      if (fifo_pop) begin
        ram_write_addr <= word_count;
        word_count <= word_count == LAST_LAG ? '0 : word_count + 1'b1;
        frame_received <= word_count == LAST_LAG;
      end

      // complete once the last write has been presented to the macro
      if (ram_write_enable && ram_write_addr == LAST_LAG) begin
        copy_complete <= 1'b1;
      end else if (copy_release && copy_complete) begin
        copy_complete <= 1'b0;
        frame_received <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      ram_write_data <= fifo_word;
    end
  end

endmodule
