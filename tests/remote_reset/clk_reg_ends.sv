module cpi_clk_reg_watch #(
  parameter int    WIDTH = 512,
  parameter string NAME = ""
) (
  input logic             clock,
  input logic             rst_n,
  input logic [WIDTH-1:0] value
);

  real edge_time = -1.0;
  real change_time = -1.0;
  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] previous;
  int sys_asserts = 0;
  int sys_asserts_set = 0;
  int smp_asserts = 0;
  int smp_asserts_set = 0;

  always @(posedge clock)
    edge_time = $realtime;

  // the testbench stamps each pin change in the same step
  function automatic real pin_time();
    real latest;

    latest = cpi_tb.smp_assert_time;
    if (cpi_tb.smp_release_time > latest)
      latest = cpi_tb.smp_release_time;
    if (cpi_tb.sys_assert_time > latest)
      latest = cpi_tb.sys_assert_time;
    if (cpi_tb.sys_release_time > latest)
      latest = cpi_tb.sys_release_time;
    return latest;
  endfunction

  // a change away from every clk_reg edge, outside clk_reg's own reset
  always @(value) begin
    if (cpi_tb.monitors_on && rst_n === 1'b1 && $realtime != edge_time)
      cpi_tb.fail($sformatf("%s changed from 0x%0h to 0x%0h %0.3f ns after a clk_reg edge, %0.3f ns after a change of rst_sys_n (now %b) or rst_smp_n (now %b)",
                            NAME, last, value, $realtime - edge_time, $realtime - pin_time(), cpi_tb.rst_sys_n, cpi_tb.rst_smp_n));
    previous = last;
    last = value;
    change_time = $realtime;
  end

  // A clear that the pin makes in its own time step may reach the watch
  // before or after the assertion does, so the value ahead of that step counts.
  function automatic logic set_at_assertion();
    if (change_time == $realtime)
      return previous != '0;
    return last != '0;
  endfunction

  // how often the flop held a 1 when a remote reset pin fell, so that a clear could be seen
  always @(negedge cpi_tb.rst_sys_n) begin
    if (cpi_tb.monitors_on && rst_n === 1'b1) begin
      sys_asserts++;
      if (set_at_assertion())
        sys_asserts_set++;
    end
  end

  always @(negedge cpi_tb.rst_smp_n) begin
    if (cpi_tb.monitors_on && rst_n === 1'b1) begin
      smp_asserts++;
      if (set_at_assertion())
        smp_asserts_set++;
    end
  end

  final
    $display("clk_reg end %s: set at %0d of %0d assertions of rst_sys_n and %0d of %0d assertions of rst_smp_n",
             NAME, sys_asserts_set, sys_asserts, smp_asserts_set, smp_asserts);

endmodule

module cpi_clk_reg_ends;

  real skew = 0.0;

  `define WATCH(name, signal) \
    cpi_clk_reg_watch #(.NAME(`"name`")) \
      u_``name (.clock(cpi_tb.dut.reg_clock), .rst_n(cpi_tb.dut.reg_rst_n), .value(signal));

  // configuration and readback, sent from clk_reg
  `WATCH(sys_config_request, cpi_tb.dut.u_registers.u_sys_config_sync.request)
  `WATCH(sys_config_running, cpi_tb.dut.u_registers.u_sys_config_sync.running)
  `WATCH(sys_config_held, cpi_tb.dut.u_registers.u_sys_config_sync.held)
  `WATCH(sys_config_acknowledge_seen, cpi_tb.dut.u_registers.u_sys_config_sync.u_acknowledge_sync.stage[2:1])
  `WATCH(sys_dirty, cpi_tb.dut.u_registers.sys_dirty)
  `WATCH(sys_unsent, {cpi_tb.dut.u_registers.sys_unsent, cpi_tb.dut.u_registers.sys_unsent_hold})
  `WATCH(readback_request, cpi_tb.dut.u_registers.u_readback_sync.request)
  `WATCH(readback_running, cpi_tb.dut.u_registers.u_readback_sync.running)
  `WATCH(readback_held, cpi_tb.dut.u_registers.u_readback_sync.held)
  `WATCH(readback_acknowledge_seen, cpi_tb.dut.u_registers.u_readback_sync.u_acknowledge_sync.stage[2:1])
  `WATCH(readback_sent, cpi_tb.dut.u_registers.readback_sent)

  // results and readback replies, received in clk_reg
  `WATCH(result_request_seen, cpi_tb.dut.u_registers.u_result_sync.u_request_sync.stage[2:1])
  `WATCH(result_acknowledge, cpi_tb.dut.u_registers.u_result_sync.acknowledge)
  `WATCH(result_load, cpi_tb.dut.u_registers.u_result_sync.dst_load)
  `WATCH(result_valid, cpi_tb.dut.u_registers.u_result_sync.dst_valid)
  `WATCH(result_data, cpi_tb.dut.u_registers.u_result_sync.dst_data)
  `WATCH(reply_request_seen, cpi_tb.dut.u_registers.u_reply_sync.u_request_sync.stage[2:1])
  `WATCH(reply_acknowledge, cpi_tb.dut.u_registers.u_reply_sync.acknowledge)
  `WATCH(reply_load, cpi_tb.dut.u_registers.u_reply_sync.dst_load)
  `WATCH(reply_valid, cpi_tb.dut.u_registers.u_reply_sync.dst_valid)
  `WATCH(reply_data, cpi_tb.dut.u_registers.u_reply_sync.dst_data)

  // gap event, status and remote resets
  `WATCH(gap_toggle_seen, cpi_tb.dut.u_registers.u_gap_sync.stage[2:1])
  `WATCH(gap_toggle_last, cpi_tb.dut.u_registers.gap_toggle_last)
  `WATCH(gap, cpi_tb.dut.u_registers.gap)
  `WATCH(smp_status, cpi_tb.dut.u_registers.u_smp_status_sync.stage[1])
  `WATCH(smp_clear_delay, cpi_tb.dut.u_registers.smp_clear_delay)
  `WATCH(sys_status, cpi_tb.dut.u_registers.u_sys_status_sync.stage[1])
  `WATCH(remote_reset, cpi_tb.dut.u_reg_remote_reset.stage)
  `WATCH(remote_flag, cpi_tb.dut.u_reg_remote_flag.stage)
  `WATCH(sys_clearing, cpi_tb.dut.reg_sys_clearing)

  // first synchronizer stages
  `WATCH(first_stages, {cpi_tb.dut.u_registers.u_sys_config_sync.u_acknowledge_sync.stage[0],
                        cpi_tb.dut.u_registers.u_readback_sync.u_acknowledge_sync.stage[0],
                        cpi_tb.dut.u_registers.u_result_sync.u_request_sync.stage[0],
                        cpi_tb.dut.u_registers.u_reply_sync.u_request_sync.stage[0],
                        cpi_tb.dut.u_registers.u_gap_sync.stage[0],
                        cpi_tb.dut.u_registers.u_smp_status_sync.stage[0],
                        cpi_tb.dut.u_registers.u_sys_status_sync.stage[0]})

  // port and registers
  `WATCH(port_state, cpi_tb.dut.u_registers.port_state)
  `WATCH(port_request, {cpi_tb.dut.u_registers.request, cpi_tb.dut.u_registers.request_write, cpi_tb.dut.u_registers.request_addr, cpi_tb.dut.u_registers.request_data})
  `WATCH(port_reply, {cpi_tb.dut.u_registers.reg_ack, cpi_tb.dut.u_registers.reg_rdata, cpi_tb.dut.u_registers.tap_q})
  `WATCH(frame_count, cpi_tb.dut.u_registers.frame_count)
  `WATCH(tap_index, cpi_tb.dut.u_registers.tap_index)
  `WATCH(control, {cpi_tb.dut.u_registers.ctrl_enable, cpi_tb.dut.u_registers.ctrl_hold, cpi_tb.dut.u_registers.symbols, cpi_tb.dut.u_registers.first_path})
  `WATCH(settings, {cpi_tb.dut.u_registers.loop_kp, cpi_tb.dut.u_registers.loop_ki, cpi_tb.dut.u_registers.chip_ratio,
                    cpi_tb.dut.u_registers.copy_shift, cpi_tb.dut.u_registers.tap_shift})
  `WATCH(code, {cpi_tb.dut.u_registers.code[0], cpi_tb.dut.u_registers.code[1], cpi_tb.dut.u_registers.code[2], cpi_tb.dut.u_registers.code[3],
                cpi_tb.dut.u_registers.code[4], cpi_tb.dut.u_registers.code[5], cpi_tb.dut.u_registers.code[6], cpi_tb.dut.u_registers.code[7],
                cpi_tb.dut.u_registers.code[8], cpi_tb.dut.u_registers.code[9], cpi_tb.dut.u_registers.code[10], cpi_tb.dut.u_registers.code[11],
                cpi_tb.dut.u_registers.code[12], cpi_tb.dut.u_registers.code[13], cpi_tb.dut.u_registers.code[14], cpi_tb.dut.u_registers.code[15]})

  `undef WATCH

  // With +reset_skew_ns=T the acknowledge flops of the result and reply
  // crossings are held for T after rst_sys_n falls, and gap_toggle_last for T
  // after rst_smp_n falls, at the value that each took at the last clk_reg
  // edge. A flop that the pin does not clear keeps that value anyway.
  logic result_acknowledge;
  logic reply_acknowledge;
  logic gap_toggle_last;

  initial
    void'($value$plusargs("reset_skew_ns=%f", skew));

  always @(posedge cpi_tb.dut.reg_clock) begin
    #(0.001);
    result_acknowledge = cpi_tb.dut.u_registers.u_result_sync.acknowledge;
    reply_acknowledge = cpi_tb.dut.u_registers.u_reply_sync.acknowledge;
    gap_toggle_last = cpi_tb.dut.u_registers.gap_toggle_last;
  end

  always @(negedge cpi_tb.rst_sys_n) begin
    if (skew > 0.0 && cpi_tb.dut.reg_rst_n) begin
      force cpi_tb.dut.u_registers.u_result_sync.acknowledge = result_acknowledge;
      force cpi_tb.dut.u_registers.u_reply_sync.acknowledge = reply_acknowledge;
      #(skew);
      release cpi_tb.dut.u_registers.u_result_sync.acknowledge;
      release cpi_tb.dut.u_registers.u_reply_sync.acknowledge;
    end
  end

  always @(negedge cpi_tb.rst_smp_n) begin
    if (skew > 0.0 && cpi_tb.dut.reg_rst_n) begin
      force cpi_tb.dut.u_registers.gap_toggle_last = gap_toggle_last;
      #(skew);
      release cpi_tb.dut.u_registers.gap_toggle_last;
    end
  end

endmodule

bind cpi_tb cpi_clk_reg_ends cpi_ends ();
