module cpi_registers
  import cpi_pkg::*;
(
  // clk_reg domain
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     smp_clear,
  input  logic                     sys_clear,
  input  logic                     reg_req,
  output logic                     reg_ack,
  input  logic                     reg_write,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [REG_DATA_BITS-1:0] reg_wdata,
  output logic [REG_DATA_BITS-1:0] reg_rdata,

  // clk_smp domain
  input  logic                     smp_clk,
  input  logic                     smp_rst_n,
  input  logic                     smp_remote_clear,
  input  logic                     st_folding,
  input  logic                     st_copying,
  input  logic                     st_clearing,
  input  logic                     gap_pulse,

  // clk_sys domain
  input  logic                     sys_clk,
  input  logic                     sys_rst_n,
  input  logic                     sys_remote_clear,
  input  logic                     sys_idle,
  output logic                     sys_cfg_current,
  output logic [SMP_CONFIG_BITS-1:0] sys_cfg_front,
  output logic [3:0]               sys_cfg_tap_shift,
  output logic [7:0]               sys_cfg_first_path,
  output logic [2*CODE_CHIPS-1:0]  sys_cfg_code,
  output logic                     sys_cfg_hold,
  output logic                     sys_cfg_enable,
  input  logic                     ofs_ready,
  input  logic                     st_correlating,
  input  logic                     st_streaming,
  input  logic                     st_hold_granted,
  input  logic                     result_valid,
  input  logic [15:0]              result_peak,
  input  logic [LAG_BITS-1:0]      result_first_index,
  input  logic [15:0]              result_cycles,
  output logic                     rb_req,
  output logic [LAG_BITS-1:0]      rb_addr,
  input  logic                     rb_done,
  input  logic [RAM_DATA_BITS-1:0] rb_data
);

  localparam logic [7:0] ADDRESS_CTRL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_SYMBOLS = 8'h02;
  localparam logic [7:0] ADDRESS_LOOP = 8'h03;
  localparam logic [7:0] ADDRESS_CHIP_RATIO = 8'h04;
  localparam logic [7:0] ADDRESS_SCALE = 8'h05;
  localparam logic [7:0] ADDRESS_FIRST_PATH = 8'h06;
  localparam logic [7:0] ADDRESS_TAP_INDEX = 8'h07;
  localparam logic [7:0] ADDRESS_TAP_I = 8'h08;
  localparam logic [7:0] ADDRESS_TAP_Q = 8'h09;
  localparam logic [7:0] ADDRESS_PEAK = 8'h0a;
  localparam logic [7:0] ADDRESS_FIRST_INDEX = 8'h0b;
  localparam logic [7:0] ADDRESS_RESPONSE_CYCLES = 8'h0c;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h0d;
  localparam logic [3:0] ADDRESS_CODE_PAGE = 4'h1;

  localparam int SYS_CONFIG_BITS = SMP_CONFIG_BITS + 1 + 4 + 8;
  localparam int RESULT_BITS = 16 + 16 + LAG_BITS + 16;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_REMOTE,
    PORT_RELEASE
  } port_state_t;

  port_state_t port_state;

  logic                     request;
  logic                     request_write;
  logic [REG_ADDR_BITS-1:0] request_addr;
  logic [REG_DATA_BITS-1:0] request_data;
  logic                     local_access;
  logic                     local_write;
  logic                     local_read;
  logic                     remote_access;
  logic [REG_DATA_BITS-1:0] read_value;

  logic        ctrl_enable;
  logic        ctrl_hold;
  logic [7:0]  symbols;
  logic [3:0]  loop_kp;
  logic [3:0]  loop_ki;
  logic [15:0] chip_ratio;
  logic [1:0]  copy_shift;
  logic [3:0]  tap_shift;
  logic [7:0]  first_path;
  logic [LAG_BITS-1:0] tap_index;
  logic [15:0] tap_q;
  logic [15:0] frame_count;
  logic [15:0] code [16];
  logic [2*CODE_CHIPS-1:0] code_chips;
  logic        gap;

  logic sys_dirty;
  logic sys_busy;
  logic sys_config_write;
  logic sys_unsent;
  logic sys_unsent_hold;
  logic sys_unsent_seen;
  logic sys_cfg_pending;
  logic sys_cfg_loaded;
  logic sys_cfg_load;

  logic [2:0] smp_status;
  logic [1:0] smp_clear_delay;
  logic [3:0] sys_status;
  logic       gap_toggle;
  logic       gap_toggle_seen;
  logic       gap_toggle_last;
  logic       gap_event;

  logic [15:0]            result_unsent;
  logic                   result_busy;
  logic                   result_send;
  logic                   result_load;
  logic [RESULT_BITS-1:0] result_data;

  logic                     readback_sent;
  logic                     readback_send;
  logic                     readback_busy;
  logic                     reply_load;
  logic [RAM_DATA_BITS-1:0] reply_data;

  // port inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
    end else begin
      request <= reg_req;
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_data <= reg_wdata;
    end
  end

  assign remote_access = port_state == PORT_IDLE && request && !request_write && request_addr == ADDRESS_TAP_I;
  assign local_access = port_state == PORT_IDLE && request && !remote_access;
  assign local_write = local_access && request_write;
  assign local_read = local_access && !request_write;

  // port sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state <= PORT_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      tap_q <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      case (port_state)
        PORT_IDLE: begin
          if (remote_access) begin
            port_state <= PORT_REMOTE;
          end else if (local_access) begin
            port_state <= PORT_RELEASE;
            reg_ack <= 1'b1;
            reg_rdata <= request_write ? '0 : read_value;
          end
        end
        PORT_REMOTE: begin
          if (reply_load) begin
            port_state <= PORT_RELEASE;
            reg_ack <= 1'b1;
            reg_rdata <= reply_data[15:0];
            tap_q <= reply_data[31:16];
          end
        end
        default: begin
          if (!request) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // register file
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_hold <= 1'b0;
      symbols <= 8'hff;
      loop_kp <= 4'h4;
      loop_ki <= 4'ha;
      chip_ratio <= 16'h13b1;
      copy_shift <= 2'd3;
      tap_shift <= 4'd8;
      first_path <= 8'h80;
      tap_index <= '0;
      for (int i = 0; i < 16; i++) begin
        code[i] <= '0;
      end
    end else if (local_write) begin
      case (request_addr)
        ADDRESS_CTRL: begin
          ctrl_enable <= request_data[0];
          ctrl_hold <= request_data[1];
        end
        ADDRESS_SYMBOLS: symbols <= request_data[7:0];
        ADDRESS_LOOP: begin
          loop_kp <= request_data[3:0];
          loop_ki <= request_data[7:4];
        end
        ADDRESS_CHIP_RATIO: chip_ratio <= request_data;
        ADDRESS_SCALE: begin
          copy_shift <= request_data[1:0];
          tap_shift <= request_data[11:8];
        end
        ADDRESS_FIRST_PATH: first_path <= request_data[7:0];
        ADDRESS_TAP_INDEX: tap_index <= request_data[LAG_BITS-1:0];
        default: begin
          if (request_addr[7:4] == ADDRESS_CODE_PAGE) begin
            code[request_addr[3:0]] <= request_data;
          end
        end
      endcase
    end else if (local_read && request_addr == ADDRESS_TAP_Q) begin
      tap_index <= tap_index == LAG_BITS'(LAGS - 1) ? '0 : tap_index + 1'b1;
    end
  end

  // chip 127 reads back as written but is never sent
  always_comb begin
    for (int i = 0; i < 15; i++) begin
      code_chips[16*i +: 16] = code[i];
    end
    code_chips[2*CODE_CHIPS-1:240] = code[15][2*CODE_CHIPS-241:0];
  end

  always_comb begin
    read_value = '0;
    case (request_addr)
      ADDRESS_CTRL: read_value[1:0] = {ctrl_hold, ctrl_enable};
      ADDRESS_STATUS: read_value[8:0] = {sys_clear, smp_clear || |smp_clear_delay || smp_status[2], gap, sys_status[3:1], smp_status[1:0], sys_status[0]};
      ADDRESS_SYMBOLS: read_value[7:0] = symbols;
      ADDRESS_LOOP: read_value[7:0] = {loop_ki, loop_kp};
      ADDRESS_CHIP_RATIO: read_value = chip_ratio;
      ADDRESS_SCALE: read_value = {4'd0, tap_shift, 6'd0, copy_shift};
      ADDRESS_FIRST_PATH: read_value[7:0] = first_path;
      ADDRESS_TAP_INDEX: read_value[LAG_BITS-1:0] = tap_index;
      ADDRESS_TAP_Q: read_value = tap_q;
      ADDRESS_PEAK: read_value = result_data[16+LAG_BITS +: 16];
      ADDRESS_FIRST_INDEX: read_value[LAG_BITS-1:0] = result_data[16 +: LAG_BITS];
      ADDRESS_RESPONSE_CYCLES: read_value = result_data[15:0];
      ADDRESS_FRAME_COUNT: read_value = frame_count;
      default: begin
        if (request_addr[7:4] == ADDRESS_CODE_PAGE) begin
          read_value = code[request_addr[3:0]];
        end
      end
    endcase
  end

  // gap flag, where a new gap wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 1'b0;
    end else if (gap_event) begin
      gap <= 1'b1;
    end else if (local_write && request_addr == ADDRESS_STATUS && request_data[6]) begin
      gap <= 1'b0;
    end
  end

  // configuration transfer
  // The whole configuration goes to clk_sys, which passes the front end's part
  // on with each seed. A write that leaves CTRL.enable as it is changes nothing
  // that is sent, so a hold request does not stop the seeds.
  assign sys_config_write = local_write
                         && ((request_addr == ADDRESS_CTRL && request_data[0] != ctrl_enable)
                          || request_addr == ADDRESS_SYMBOLS
                          || request_addr == ADDRESS_LOOP
                          || request_addr == ADDRESS_CHIP_RATIO
                          || request_addr == ADDRESS_SCALE
                          || request_addr == ADDRESS_FIRST_PATH
                          || request_addr[7:4] == ADDRESS_CODE_PAGE);

  // Every assertion of rst_sys_n sets the flag through the remote clear,
  // also with clk_reg stopped, since clk_sys loses its word and any word
  // still crossing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sys_dirty <= 1'b1;
    end else if (sys_config_write || sys_clear) begin
      sys_dirty <= 1'b1;
    end else if (!sys_busy) begin
      sys_dirty <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sys_unsent_hold <= 1'b1;
      sys_unsent <= 1'b1;
    end else begin
      sys_unsent_hold <= sys_config_write || sys_dirty;
      sys_unsent <= sys_config_write || sys_dirty || sys_unsent_hold;
    end
  end

  cpi_config_sync #(
    .WIDTH (SYS_CONFIG_BITS)
  ) u_sys_config_sync (
    .src_clk          (clk),
    .src_rst_n        (rst_n),
    .src_remote_clear (sys_clear),
    .src_send         (sys_dirty),
    .src_data         ({ctrl_enable, tap_shift, first_path, symbols, loop_kp, loop_ki, chip_ratio, copy_shift, code_chips}),
    .src_busy         (sys_busy),
    .dst_clk          (sys_clk),
    .dst_rst_n        (sys_rst_n),
    .dst_remote_clear (sys_remote_clear),
    .dst_allow        (sys_idle),
    .dst_load         (sys_cfg_load),
    .dst_valid        (),
    .dst_pending      (sys_cfg_pending),
    .dst_data         ({sys_cfg_enable, sys_cfg_tap_shift, sys_cfg_first_path, sys_cfg_front})
  );

  assign sys_cfg_code = sys_cfg_front[2*CODE_CHIPS-1:0];

  // Seeds are offered only under the configuration that clk_reg holds: none
  // while a write waits at either end, and none after a reset of clk_reg until
  // its values have arrived. The unsent flag falls two clk_reg cycles after the
  // send, later than the request toggle can reach clk_sys, and from then on the
  // pending request covers the word, so clk_reg may stop once it has fallen.
  cpi_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_unsent_sync (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .clear (sys_remote_clear),
    .d     (sys_unsent),
    .q     (sys_unsent_seen)
  );

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      sys_cfg_loaded <= 1'b0;
    end else if (sys_remote_clear) begin
      sys_cfg_loaded <= 1'b0;
    end else if (sys_cfg_load) begin
      sys_cfg_loaded <= 1'b1;
    end
  end

  assign sys_cfg_current = sys_cfg_loaded && !sys_cfg_pending && !sys_unsent_seen;

  // hold request
  // the hold bypasses the idle-gated transfer, so a request is seen while a copy waits for the correlator
  cpi_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_hold_sync (
    .clk   (sys_clk),
    .rst_n (sys_rst_n),
    .clear (sys_remote_clear),
    .d     (ctrl_hold),
    .q     (sys_cfg_hold)
  );

  // status
  cpi_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_smp_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (smp_clear),
    .d     ({st_clearing, st_copying, st_folding}),
    .q     (smp_status)
  );

  // the status synchronizer starts again from 0 when the remote reset ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_clear_delay <= '0;
    end else begin
      smp_clear_delay <= {smp_clear_delay[0], smp_clear};
    end
  end

  cpi_sync #(
    .WIDTH  (4),
    .STAGES (2)
  ) u_sys_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (sys_clear),
    .d     ({st_hold_granted, st_streaming, st_correlating, ofs_ready}),
    .q     (sys_status)
  );

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      gap_toggle <= 1'b0;
    end else if (smp_remote_clear) begin
      gap_toggle <= 1'b0;
    end else if (gap_pulse) begin
      gap_toggle <= !gap_toggle;
    end
  end

  cpi_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_gap_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (smp_clear),
    .d     (gap_toggle),
    .q     (gap_toggle_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_toggle_last <= 1'b0;
    end else if (smp_clear) begin
      gap_toggle_last <= 1'b0;
    end else begin
      gap_toggle_last <= gap_toggle_seen;
    end
  end

  assign gap_event = gap_toggle_seen != gap_toggle_last;

  // results
  // responses that complete while the previous result still crosses are
  // counted here and sent with the next result
  // no send in the cycle of a new result, so each word's count includes its own result
  assign result_send = result_unsent != '0 && !result_valid;

  always_ff @(posedge sys_clk or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      result_unsent <= '0;
    end else if (sys_remote_clear) begin
      result_unsent <= '0;
    end else if (result_send && !result_busy) begin
      result_unsent <= 16'(result_valid);
    end else if (result_valid) begin
      result_unsent <= result_unsent + 1'b1;
    end
  end

  cpi_config_sync #(
    .WIDTH (RESULT_BITS)
  ) u_result_sync (
    .src_clk          (sys_clk),
    .src_rst_n        (sys_rst_n),
    .src_remote_clear (sys_remote_clear),
    .src_send         (result_send),
    .src_data         ({result_unsent, result_peak, result_first_index, result_cycles}),
    .src_busy         (result_busy),
    .dst_clk          (clk),
    .dst_rst_n        (rst_n),
    .dst_remote_clear (sys_clear),
    .dst_allow        (1'b1),
    .dst_load         (result_load),
    .dst_valid        (),
    .dst_pending      (),
    .dst_data         (result_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (result_load) begin
      frame_count <= frame_count + result_data[RESULT_BITS-1 -: 16];
    end
  end

  // response readback
  // a clk_sys reset drops the request in flight, so the access is sent again once the reset ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_sent <= 1'b0;
    end else if (port_state != PORT_REMOTE || sys_clear) begin
      readback_sent <= 1'b0;
    end else if (readback_send) begin
      readback_sent <= 1'b1;
    end
  end

  assign readback_send = port_state == PORT_REMOTE && !readback_sent && !readback_busy;

  cpi_config_sync #(
    .WIDTH (LAG_BITS)
  ) u_readback_sync (
    .src_clk          (clk),
    .src_rst_n        (rst_n),
    .src_remote_clear (sys_clear),
    .src_send         (readback_send),
    .src_data         (tap_index),
    .src_busy         (readback_busy),
    .dst_clk          (sys_clk),
    .dst_rst_n        (sys_rst_n),
    .dst_remote_clear (sys_remote_clear),
    .dst_allow        (1'b1),
    .dst_load         (rb_req),
    .dst_valid        (),
    .dst_pending      (),
    .dst_data         (rb_addr)
  );

  cpi_config_sync #(
    .WIDTH (RAM_DATA_BITS)
  ) u_reply_sync (
    .src_clk          (sys_clk),
    .src_rst_n        (sys_rst_n),
    .src_remote_clear (sys_remote_clear),
    .src_send         (rb_done),
    .src_data         (rb_data),
    .src_busy         (),
    .dst_clk          (clk),
    .dst_rst_n        (rst_n),
    .dst_remote_clear (sys_clear),
    .dst_allow        (1'b1),
    .dst_load         (reply_load),
    .dst_valid        (),
    .dst_pending      (),
    .dst_data         (reply_data)
  );

endmodule
