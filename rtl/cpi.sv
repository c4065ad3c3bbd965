module cpi (
  // sample bus
  input  logic        clk_smp,
  input  logic        smp_valid,
  input  logic [71:0] smp_data,

  // offset input
  input  logic        clk_sys,
  input  logic        ofs_valid,
  output logic        ofs_ready,
  input  logic [23:0] ofs_time,
  input  logic [23:0] ofs_freq,

  // tap output
  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [31:0] tap_data,
  output logic [8:0]  tap_index,
  output logic        tap_first,

  // register port
  input  logic        clk_reg,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  // resets
  input  logic        rst_smp_n,
  input  logic        rst_sys_n,
  input  logic        rst_reg_n,

  // test
  input  logic        clk_shift,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  test_domain,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import cpi_pkg::*;

  logic smp_clock;
  logic sys_clock;
  logic reg_clock;
  logic shift_open;
  logic capture_smp;
  logic capture_sys;

  // test clocking and the clk_reg multiplexer
  cpi_test_control u_test_clock (
    .clk_shift   (clk_shift),
    .clk_reg     (clk_reg),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .test_domain (test_domain),
    .shift_open  (shift_open),
    .capture_smp (capture_smp),
    .capture_sys (capture_sys),
    .clk_reg_out (reg_clock)
  );

  // fast clock controllers
  cpi_clock_control u_smp_clock (
    .clk_func       (clk_smp),
    .clk_shift      (clk_shift),
    .rst_n          (rst_smp_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_enable (capture_smp),
    .shift_open     (shift_open),
    .clk_out        (smp_clock)
  );

  cpi_clock_control u_sys_clock (
    .clk_func       (clk_sys),
    .clk_shift      (clk_shift),
    .rst_n          (rst_sys_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_enable (capture_sys),
    .shift_open     (shift_open),
    .clk_out        (sys_clock)
  );

  // domain resets
  logic smp_rst_n;
  logic sys_rst_n;
  logic reg_rst_n;

  cpi_reset_sync u_smp_reset (
    .clk        (smp_clock),
    .rst_n      (rst_smp_n),
    .test_mode  (test_mode),
    .rst_sync_n (smp_rst_n)
  );

  cpi_reset_sync u_sys_reset (
    .clk        (sys_clock),
    .rst_n      (rst_sys_n),
    .test_mode  (test_mode),
    .rst_sync_n (sys_rst_n)
  );

  cpi_reset_sync u_reg_reset (
    .clk        (reg_clock),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n)
  );

  // remote reset flags
  // clk_reg may stop through a reset of clk_smp or clk_sys. Each of those
  // pins sets a flag in clk_reg at once, and the flag falls at the first
  // clk_reg edge after the release, so no reset goes unseen. Only a
  // synchronizer reads a flag; every other clk_reg flop changes on clk_reg
  // edges and rst_reg_n alone.
  logic reg_sys_reset_flag;
  logic reg_smp_reset_flag;

  always_ff @(posedge reg_clock or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      reg_sys_reset_flag <= 1'b1;
    end else begin
      reg_sys_reset_flag <= 1'b0;
    end
  end

  always_ff @(posedge reg_clock or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      reg_smp_reset_flag <= 1'b1;
    end else begin
      reg_smp_reset_flag <= 1'b0;
    end
  end

  // remote resets
  // each domain's synchronized reset is passed on to the other two, so the clear holds until that domain has left reset
  logic smp_sys_clear;
  logic smp_reg_clear;
  logic sys_smp_clear;
  logic sys_reg_clear;
  logic reg_smp_clear;
  logic reg_sys_clear;

  cpi_sync #(.WIDTH(2)) u_smp_remote_reset (
    .clk   (smp_clock),
    .rst_n (smp_rst_n),
    .clear (1'b0),
    .d     ({!reg_rst_n, !sys_rst_n}),
    .q     ({smp_reg_clear, smp_sys_clear})
  );

  cpi_sync #(.WIDTH(2)) u_sys_remote_reset (
    .clk   (sys_clock),
    .rst_n (sys_rst_n),
    .clear (1'b0),
    .d     ({!reg_rst_n, !smp_rst_n}),
    .q     ({sys_reg_clear, sys_smp_clear})
  );

  // clk_reg sees a remote reset through both the domain's synchronized reset
  // and the pin's flag, which stays visible with clk_reg stopped
  logic reg_sys_domain_clear;
  logic reg_smp_domain_clear;
  logic reg_sys_flag_clear;
  logic reg_smp_flag_clear;

  cpi_sync #(.WIDTH(2)) u_reg_remote_reset (
    .clk   (reg_clock),
    .rst_n (reg_rst_n),
    .clear (1'b0),
    .d     ({!sys_rst_n, !smp_rst_n}),
    .q     ({reg_sys_domain_clear, reg_smp_domain_clear})
  );

  cpi_sync #(.WIDTH(2)) u_reg_remote_flag (
    .clk   (reg_clock),
    .rst_n (reg_rst_n),
    .clear (1'b0),
    .d     ({reg_sys_reset_flag, reg_smp_reset_flag}),
    .q     ({reg_sys_flag_clear, reg_smp_flag_clear})
  );

  assign reg_sys_clear = reg_sys_domain_clear || reg_sys_flag_clear;
  assign reg_smp_clear = reg_smp_domain_clear || reg_smp_flag_clear;

  // After its reset, clk_sys keeps its ends of the handshakes with clk_reg
  // clear until clk_reg has cleared its own ends, which it may do long after
  // if clk_reg was stopped: clk_reg's clear, or its own reset, has to be seen
  // and then to end. Both ends then start again from 0.
  logic reg_sys_clearing;
  logic sys_reg_echo;
  logic sys_reg_echo_seen;
  logic sys_reg_wait;

  always_ff @(posedge reg_clock or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_sys_clearing <= 1'b1;
    end else begin
      reg_sys_clearing <= reg_sys_clear;
    end
  end

  cpi_sync #(.WIDTH(1)) u_sys_reg_echo (
    .clk   (sys_clock),
    .rst_n (sys_rst_n),
    .clear (1'b0),
    .d     (reg_sys_clearing),
    .q     (sys_reg_echo)
  );

  always_ff @(posedge sys_clock or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      sys_reg_echo_seen <= 1'b0;
      sys_reg_wait <= 1'b1;
    end else begin
      if (sys_reg_echo) begin
        sys_reg_echo_seen <= 1'b1;
      end
      if (sys_reg_echo_seen && !sys_reg_echo) begin
        sys_reg_wait <= 1'b0;
      end
    end
  end

  // configuration, status and host readback
  logic [7:0]              smp_cfg_symbols;
  logic [3:0]              smp_cfg_kp;
  logic [3:0]              smp_cfg_ki;
  logic [15:0]             smp_cfg_chip_ratio;
  logic [1:0]              smp_cfg_copy_shift;
  logic [2*CODE_CHIPS-1:0] smp_cfg_code;
  logic                    st_folding;
  logic                    st_copying;
  logic                    st_clearing;
  logic                    gap_pulse;

  logic                    sys_idle;
  logic                    sys_cfg_current;
  logic [SMP_CONFIG_BITS-1:0] sys_cfg_front;
  logic [3:0]              sys_cfg_tap_shift;
  logic [7:0]              sys_cfg_first_path;
  logic [2*CODE_CHIPS-1:0] sys_cfg_code;
  logic                    sys_cfg_hold;
  logic                    sys_cfg_enable;
  logic                    st_correlating;
  logic                    st_streaming;
  logic                    st_hold_granted;
  logic                    result_valid;
  logic [15:0]             result_peak;
  logic [LAG_BITS-1:0]     result_first_index;
  logic [15:0]             result_cycles;
  logic                    rb_req;
  logic [LAG_BITS-1:0]     rb_addr;
  logic                    rb_done;
  logic [RAM_DATA_BITS-1:0] rb_data;

  cpi_registers u_registers (
    .clk                 (reg_clock),
    .rst_n               (reg_rst_n),
    .smp_clear           (reg_smp_clear),
    .sys_clear           (reg_sys_clear),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .smp_clk             (smp_clock),
    .smp_rst_n           (smp_rst_n),
    .smp_remote_clear    (smp_reg_clear),
    .st_folding          (st_folding),
    .st_copying          (st_copying),
    .st_clearing         (st_clearing),
    .gap_pulse           (gap_pulse),
    .sys_clk             (sys_clock),
    .sys_rst_n           (sys_rst_n),
    .sys_remote_clear    (sys_reg_clear || sys_reg_wait),
    .sys_idle            (sys_idle),
    .sys_cfg_current     (sys_cfg_current),
    .sys_cfg_front       (sys_cfg_front),
    .sys_cfg_tap_shift   (sys_cfg_tap_shift),
    .sys_cfg_first_path  (sys_cfg_first_path),
    .sys_cfg_code        (sys_cfg_code),
    .sys_cfg_hold        (sys_cfg_hold),
    .sys_cfg_enable      (sys_cfg_enable),
    .ofs_ready           (ofs_ready),
    .st_correlating      (st_correlating),
    .st_streaming        (st_streaming),
    .st_hold_granted     (st_hold_granted),
    .result_valid        (result_valid),
    .result_peak         (result_peak),
    .result_first_index  (result_first_index),
    .result_cycles       (result_cycles),
    .rb_req              (rb_req),
    .rb_addr             (rb_addr),
    .rb_done             (rb_done),
    .rb_data             (rb_data)
  );

  // offset port reset
  // Either reset pin clears ofs_ready at once, because the synchronized remote reset arrives up to three clk_sys cycles late.
  // A clear that meets a clk_sys edge can still start a seed transfer, which the remote reset then abandons.
  logic offset_pins_n;
  logic offset_rst_n;

  assign offset_pins_n = rst_smp_n && rst_sys_n;

  cpi_reset_sync u_offset_reset (
    .clk        (sys_clock),
    .rst_n      (offset_pins_n),
    .test_mode  (test_mode),
    .rst_sync_n (offset_rst_n)
  );

  // offset seed
  logic        seed_ready;
  logic        seed_idle;
  logic        seed_load;
  logic [23:0] seed_time;
  logic [23:0] seed_freq;

  cpi_offset_in u_offset_in (
    .clk              (sys_clock),
    .rst_n            (sys_rst_n),
    .port_rst_n       (offset_rst_n),
    .remote_clear     (sys_smp_clear),
    .ofs_valid        (ofs_valid),
    .ofs_ready        (ofs_ready),
    .ofs_time         (ofs_time),
    .ofs_freq         (ofs_freq),
    .sys_ready        (sys_cfg_current && sys_cfg_enable),
    .sys_cfg_front    (sys_cfg_front),
    .seed_idle        (seed_idle),
    .smp_clk          (smp_clock),
    .smp_rst_n        (smp_rst_n),
    .smp_remote_clear (smp_sys_clear),
    .seed_ready       (seed_ready),
    .seed_load        (seed_load),
    .seed_time        (seed_time),
    .seed_freq        (seed_freq),
    .seed_cfg         ({smp_cfg_symbols, smp_cfg_kp, smp_cfg_ki, smp_cfg_chip_ratio, smp_cfg_copy_shift, smp_cfg_code})
  );

  // front end
  logic                          front_clock_enable;
  logic                          front_clock;
  logic [LANES-1:0]              lane_valid;
  logic [LANES*LAG_BITS-1:0]     lane_lag;
  logic [LANES*2*DEROT_BITS-1:0] lane_sample;
  logic                          fold_done;
  logic                          clear_start;
  logic                          copy_start;
  logic                          clear_done;
  logic                          copy_done;

  cpi_clock_gate u_front_gate (
    .clk         (smp_clock),
    .enable      (front_clock_enable),
    .test_enable (scan_en),
    .gclk        (front_clock)
  );

  cpi_front_end u_front_end (
    .clk            (smp_clock),
    .gclk           (front_clock),
    .rst_n          (smp_rst_n),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .seed_load      (seed_load),
    .seed_time      (seed_time),
    .seed_freq      (seed_freq),
    .cfg_symbols    (smp_cfg_symbols),
    .cfg_kp         (smp_cfg_kp),
    .cfg_ki         (smp_cfg_ki),
    .cfg_chip_ratio (smp_cfg_chip_ratio),
    .cfg_code       (smp_cfg_code),
    .abort          (smp_sys_clear),
    .clear_done     (clear_done),
    .copy_done      (copy_done),
    .clock_enable   (front_clock_enable),
    .lane_valid     (lane_valid),
    .lane_lag       (lane_lag),
    .lane_sample    (lane_sample),
    .fold_done      (fold_done),
    .clear_start    (clear_start),
    .copy_start     (copy_start),
    .seed_ready     (seed_ready),
    .st_folding     (st_folding),
    .st_copying     (st_copying),
    .st_clearing    (st_clearing),
    .gap_pulse      (gap_pulse)
  );

  // fold and copy
  logic                     fifo_push;
  logic [RAM_DATA_BITS-1:0] fifo_push_word;
  logic                     fifo_full;
  logic                     fifo_pop;
  logic [RAM_DATA_BITS-1:0] fifo_pop_word;
  logic                     fifo_empty;

  // a clk_sys reset stops a copy at once and starts the lane clear, so no stale word follows it into the cleared FIFO
  logic fold_clear;

  assign fold_clear = clear_start || smp_sys_clear;

  cpi_fold u_fold (
    .clk            (smp_clock),
    .rst_n          (smp_rst_n),
    .lane_valid     (lane_valid),
    .lane_lag       (lane_lag),
    .lane_sample    (lane_sample),
    .clear_start    (fold_clear),
    .copy_start     (copy_start),
    .cfg_copy_shift (smp_cfg_copy_shift),
    .clear_done     (clear_done),
    .copy_done      (copy_done),
    .fifo_push      (fifo_push),
    .fifo_word      (fifo_push_word),
    .fifo_full      (fifo_full)
  );

  cpi_copy_fifo u_copy_fifo (
    .smp_clk          (smp_clock),
    .smp_rst_n        (smp_rst_n),
    .smp_remote_clear (smp_sys_clear),
    .fifo_push        (fifo_push),
    .push_word        (fifo_push_word),
    .fifo_full        (fifo_full),
    .sys_clk          (sys_clock),
    .sys_rst_n        (sys_rst_n),
    .sys_remote_clear (sys_smp_clear),
    .fifo_pop         (fifo_pop),
    .pop_word         (fifo_pop_word),
    .fifo_empty       (fifo_empty)
  );

  logic                     copy_release;
  logic                     copy_complete;
  logic                     copy_busy;
  logic                     copy_write_enable;
  logic [RAM_ADDR_BITS-1:0] copy_write_addr;
  logic [RAM_DATA_BITS-1:0] copy_write_data;

  cpi_copy_write u_copy_write (
    .clk              (sys_clock),
    .rst_n            (sys_rst_n),
    .remote_clear     (sys_smp_clear),
    .fifo_empty       (fifo_empty),
    .fifo_word        (fifo_pop_word),
    .fifo_pop         (fifo_pop),
    .copy_release     (copy_release),
    .ram_write_enable (copy_write_enable),
    .ram_write_addr   (copy_write_addr),
    .ram_write_data   (copy_write_data),
    .copy_complete    (copy_complete),
    .copy_busy        (copy_busy)
  );

  // copy and response macros
  logic                     copy_read_enable;
  logic [RAM_ADDR_BITS-1:0] copy_read_addr;
  logic [RAM_DATA_BITS-1:0] copy_read_data;
  logic                     resp_write_enable;
  logic [RAM_ADDR_BITS-1:0] resp_write_addr;
  logic [RAM_DATA_BITS-1:0] resp_write_data;
  logic                     resp_read_enable;
  logic [RAM_ADDR_BITS-1:0] resp_read_addr;
  logic [RAM_DATA_BITS-1:0] resp_read_data;

  cpi_sram_512x32 u_copy_ram (
    .clk          (sys_clock),
    .write_enable (copy_write_enable),
    .write_addr   (copy_write_addr),
    .write_data   (copy_write_data),
    .write_mask   (4'hf),
    .read_enable  (copy_read_enable),
    .read_addr    (copy_read_addr),
    .read_data    (copy_read_data)
  );

  cpi_sram_512x32 u_response_ram (
    .clk          (sys_clock),
    .write_enable (resp_write_enable),
    .write_addr   (resp_write_addr),
    .write_data   (resp_write_data),
    .write_mask   (4'hf),
    .read_enable  (resp_read_enable),
    .read_addr    (resp_read_addr),
    .read_data    (resp_read_data)
  );

  // correlator, response and tap output
  logic back_clock_enable;
  logic back_clock;

  // The configuration loads only while no frame is between its seed and the
  // start of its correlation, since every frame keeps the settings of its seed.
  assign sys_idle = seed_idle && !copy_busy && !(copy_complete && !st_correlating);

  cpi_clock_gate u_back_gate (
    .clk         (sys_clock),
    .enable      (back_clock_enable),
    .test_enable (scan_en),
    .gclk        (back_clock)
  );

  cpi_back_end u_back_end (
    .clk                (sys_clock),
    .gclk               (back_clock),
    .rst_n              (sys_rst_n),
    .remote_clear       (sys_smp_clear),
    .copy_complete      (copy_complete),
    .cfg_code           (sys_cfg_code),
    .cfg_tap_shift      (sys_cfg_tap_shift),
    .cfg_first_path     (sys_cfg_first_path),
    .cfg_hold           (sys_cfg_hold),
    .copy_read_enable   (copy_read_enable),
    .copy_read_addr     (copy_read_addr),
    .copy_read_data     (copy_read_data),
    .resp_write_enable  (resp_write_enable),
    .resp_write_addr    (resp_write_addr),
    .resp_write_data    (resp_write_data),
    .resp_read_enable   (resp_read_enable),
    .resp_read_addr     (resp_read_addr),
    .resp_read_data     (resp_read_data),
    .tap_valid          (tap_valid),
    .tap_ready          (tap_ready),
    .tap_data           (tap_data),
    .tap_index          (tap_index),
    .tap_first          (tap_first),
    .rb_req             (rb_req),
    .rb_addr            (rb_addr),
    .rb_done            (rb_done),
    .rb_data            (rb_data),
    .copy_release       (copy_release),
    .st_correlating     (st_correlating),
    .st_streaming       (st_streaming),
    .st_hold_granted    (st_hold_granted),
    .result_valid       (result_valid),
    .result_peak        (result_peak),
    .result_first_index (result_first_index),
    .result_cycles      (result_cycles),
    .clock_enable       (back_clock_enable)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
