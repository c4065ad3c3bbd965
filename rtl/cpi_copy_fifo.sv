module cpi_copy_fifo
  import cpi_pkg::*;
(
  input  logic                     smp_clk,
  input  logic                     smp_rst_n,
  input  logic                     smp_remote_clear,
  input  logic                     fifo_push,
  input  logic [RAM_DATA_BITS-1:0] push_word,
  output logic                     fifo_full,

  input  logic                     sys_clk,
  input  logic                     sys_rst_n,
  input  logic                     sys_remote_clear,
  input  logic                     fifo_pop,
  output logic [RAM_DATA_BITS-1:0] pop_word,
  output logic                     fifo_empty
);

  localparam int INDEX_BITS = $clog2(COPY_FIFO_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [RAM_DATA_BITS-1:0] storage [COPY_FIFO_DEPTH];

  logic [POINTER_BITS-1:0]  write_binary;
  logic [POINTER_BITS-1:0]  write_binary_next;
  logic [POINTER_BITS-1:0]  write_gray;
  logic [POINTER_BITS-1:0]  read_gray_synced;
  logic                     push_accept;

  logic [POINTER_BITS-1:0]  read_binary;
  logic [POINTER_BITS-1:0]  read_binary_next;
  logic [POINTER_BITS-1:0]  read_gray;
  logic [POINTER_BITS-1:0]  write_gray_synced;
  logic                     pop_accept;

  // write side, clk_smp
  // full is forced while clk_sys is in reset so that no word is taken
  assign fifo_full = smp_remote_clear
                   || write_gray == {~read_gray_synced[POINTER_BITS-1 -: 2], read_gray_synced[POINTER_BITS-3:0]};
  assign push_accept = fifo_push && !fifo_full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (smp_remote_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge smp_clk) begin
    if (push_accept) begin
      storage[write_binary[INDEX_BITS-1:0]] <= push_word;
    end
  end

  cpi_sync #(
    .WIDTH  (POINTER_BITS),
    .STAGES (3)
  ) u_read_pointer_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .clear (smp_remote_clear),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // read side, clk_sys
  // the word is read from the clk_smp storage without a synchronizer. its slot
  // was written before the write pointer that shows it passed three
  // synchronizer stages, so it is stable when read
  assign fifo_empty = sys_remote_clear || read_gray == write_gray_synced;
  assign pop_accept = fifo_pop && !fifo_empty;
  assign read_binary_next = read_binary + 1'b1;
  assign pop_word = storage[read_binary[INDEX_BITS-1:0]];

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (sys_remote_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  cpi_sync #(
    .WIDTH  (POINTER_BITS),
    .STAGES (3)
  ) u_write_pointer_sync (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .clear (sys_remote_clear),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

endmodule
