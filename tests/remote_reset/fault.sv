module cpi_remote_fault;

  // rst_smp_n clears gap_toggle_last at once, as an asynchronous remote clear would
  always @(negedge cpi_tb.rst_smp_n) begin
    if (cpi_tb.dut.reg_rst_n) begin
      force cpi_tb.dut.u_registers.gap_toggle_last = 1'b0;
      @(posedge cpi_tb.dut.reg_clock);
      release cpi_tb.dut.u_registers.gap_toggle_last;
    end
  end

  // rst_sys_n clears result_load at once
  always @(negedge cpi_tb.rst_sys_n) begin
    if (cpi_tb.dut.reg_rst_n) begin
      force cpi_tb.dut.u_registers.u_result_sync.dst_load = 1'b0;
      @(posedge cpi_tb.dut.reg_clock);
      release cpi_tb.dut.u_registers.u_result_sync.dst_load;
    end
  end

endmodule

bind cpi_tb cpi_remote_fault remote_fault ();
