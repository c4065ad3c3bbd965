module TWIN_lockstep;

  logic        ofs_ready;
  logic        tap_valid;
  logic [31:0] tap_data;
  logic [8:0]  tap_index;
  logic        tap_first;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic [7:0]  scan_out;

  TWIN_cpi u_design (
    .clk_smp     (cpi_tb.clk_smp),
    .smp_valid   (cpi_tb.smp_valid),
    .smp_data    (cpi_tb.smp_data),
    .clk_sys     (cpi_tb.clk_sys),
    .ofs_valid   (cpi_tb.ofs_valid),
    .ofs_ready   (ofs_ready),
    .ofs_time    (cpi_tb.ofs_time),
    .ofs_freq    (cpi_tb.ofs_freq),
    .tap_valid   (tap_valid),
    .tap_ready   (cpi_tb.tap_ready),
    .tap_data    (tap_data),
    .tap_index   (tap_index),
    .tap_first   (tap_first),
    .clk_reg     (cpi_tb.clk_reg),
    .reg_req     (cpi_tb.reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (cpi_tb.reg_write),
    .reg_addr    (cpi_tb.reg_addr),
    .reg_wdata   (cpi_tb.reg_wdata),
    .reg_rdata   (reg_rdata),
    .rst_smp_n   (cpi_tb.rst_smp_n),
    .rst_sys_n   (cpi_tb.rst_sys_n),
    .rst_reg_n   (cpi_tb.rst_reg_n),
    .clk_shift   (cpi_tb.clk_shift),
    .test_mode   (cpi_tb.test_mode),
    .scan_en     (cpi_tb.scan_en),
    .test_domain (cpi_tb.test_domain),
    .scan_in     (cpi_tb.scan_in),
    .scan_out    (scan_out)
  );

  lockstep_compare #(
    .NAME ("TWIN")
  ) u_compare (
    .original ({cpi_tb.ofs_ready, cpi_tb.tap_valid, cpi_tb.tap_data, cpi_tb.tap_index, cpi_tb.tap_first,
                cpi_tb.reg_ack, cpi_tb.reg_rdata, cpi_tb.scan_out}),
    .twin     ({ofs_ready, tap_valid, tap_data, tap_index, tap_first, reg_ack, reg_rdata, scan_out})
  );

endmodule

bind cpi_tb TWIN_lockstep u_TWIN ();

bind TWIN_cpi_offset_in seed_ready_check u_seed_ready_check (
  .clock  (clk),
  .rst_n  (rst_n),
  .clear  (remote_clear),
  .ready  (seed_ready),
  .stages (u_seed_ready_sync.stage)
);
