module cpi_offset_in
  import cpi_pkg::*;
(
  // clk_sys side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        remote_clear,
  input  logic        ofs_valid,
  output logic        ofs_ready,
  input  logic [23:0] ofs_time,
  input  logic [23:0] ofs_freq,
  input  logic        sys_ready,
  input  logic [SMP_CONFIG_BITS-1:0] sys_cfg_front,
  output logic        seed_idle,

  // clk_smp side
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_remote_clear,
  input  logic        seed_ready,
  output logic        seed_load,
  output logic [23:0] seed_time,
  output logic [23:0] seed_freq,
  output logic [SMP_CONFIG_BITS-1:0] seed_cfg
);

  logic seed_ready_seen;
  logic transfer;
  logic transfer_busy;
  logic ready_drop_pending;
  logic front_empty;

  cpi_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_seed_ready_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (remote_clear),
    .d     (seed_ready),
    .q     (seed_ready_seen)
  );

  assign transfer = ofs_valid && ofs_ready;

  // the acknowledge can overtake the fall of seed_ready, so wait to see it low once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_drop_pending <= 1'b0;
    end else if (remote_clear || !seed_ready_seen) begin
      ready_drop_pending <= 1'b0;
    end else if (transfer) begin
      ready_drop_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      ofs_ready <= 1'b0;
    end else begin
      ofs_ready <= sys_ready
                && seed_ready_seen
                && !remote_clear
                && !transfer_busy
                && !ready_drop_pending
                && !transfer;
    end
  end

  // No frame is in the front end or on its way there: none since a reset of
  // either fast domain, or the front end idle again after the last seed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_empty <= 1'b1;
    end else if (remote_clear) begin
      front_empty <= 1'b1;
    end else if (transfer) begin
      front_empty <= 1'b0;
    end else if (seed_ready_seen && !ready_drop_pending && !transfer_busy) begin
      front_empty <= 1'b1;
    end
  end

  assign seed_idle = front_empty && !transfer_busy && !ofs_ready;

  // seed crossing, with the front end's configuration as its direct part
  cpi_config_sync #(
    .WIDTH      (SMP_CONFIG_BITS + 48),
    .HELD_WIDTH (48)
  ) u_seed_sync (
    .src_clk          (clk),
    .src_rst_n        (rst_n),
    .src_remote_clear (remote_clear),
    .src_send         (transfer),
    .src_data         ({sys_cfg_front, ofs_freq, ofs_time}),
    .src_busy         (transfer_busy),
    .dst_clk          (smp_clk),
    .dst_rst_n        (smp_rst_n),
    .dst_remote_clear (smp_remote_clear),
    .dst_allow        (1'b1),
    .dst_load         (seed_load),
    .dst_valid        (),
    .dst_pending      (),
    .dst_data         ({seed_cfg, seed_freq, seed_time})
  );

endmodule
