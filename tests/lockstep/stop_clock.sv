module stop_clock;

  real start_us;
  real stopped;

  // rst_smp_n for about 300 ns with clk_sys stopped from 200 ns into it until 10 us after the release,
  // which the integration notes do not allow
  initial begin
    if ($value$plusargs("stop_sys_at_us=%f", start_us)) begin
      #(start_us * 1000.0);
      force cpi_tb.rst_smp_n = 1'b0;
      #(200.0);
      @(negedge cpi_tb.clk_sys);
      force cpi_tb.clk_sys = 1'b0;
      stopped = $realtime;
      #(100.0);
      release cpi_tb.rst_smp_n;
      cpi_tb.rst_smp_n = 1'b1;
      #(10000.0);
      release cpi_tb.clk_sys;
      $display("STOP CLOCK clk_sys stopped from %0.3f to %0.3f ns, rst_smp_n low from %0.3f to %0.3f ns",
               stopped, $realtime, start_us * 1000.0, stopped + 100.0);
    end
  end

endmodule

bind cpi_tb stop_clock u_stop_clock ();
