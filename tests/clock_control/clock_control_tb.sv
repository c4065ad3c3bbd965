`timescale 1ns/1fs

module clock_watch #(
  parameter real FUNC_PERIOD = 10.0,
  parameter real SHIFT_PERIOD = 40.0,
  parameter NAME = "clock"
) (
  input clk_out,
  input clk_func,
  input clk_shift,
  input enable
);

  localparam integer FROM_NONE = 0;
  localparam integer FROM_FUNC = 1;
  localparam integer FROM_SHIFT = 2;

  real func_edge = -1.0;
  real shift_edge = -1.0;
  real last_edge = -1.0;
  integer last_source = FROM_NONE;
  integer rises = 0;
  integer shift_rises = 0;
  integer errors = 0;
  real rise_time [0:3];
  real high_time [0:3];
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;

  always @(clk_func)
    func_edge = $realtime;

  always @(clk_shift)
    shift_edge = $realtime;

  function real period_of(input integer source);
    period_of = (source == FROM_SHIFT) ? SHIFT_PERIOD : FUNC_PERIOD;
  endfunction

  always @(clk_out) begin : edge_check
    real now;
    real width;
    integer source;

    now = $realtime;
    if (func_edge == now)
      source = FROM_FUNC;
    else if (shift_edge == now)
      source = FROM_SHIFT;
    else
      source = FROM_NONE;

    if (enable) begin
      if (source == FROM_NONE) begin
        errors = errors + 1;
        $display("%0.3f ns: ERROR %s: %s edge on no edge of its clocks", now, NAME, clk_out ? "rising" : "falling");
      end
      if (last_source != FROM_NONE) begin
        width = now - last_edge;
        if (clk_out && width < shortest_low)
          shortest_low = width;
        if (!clk_out && width < shortest_high)
          shortest_high = width;
        if (width < 0.45 * period_of(last_source)) begin
          errors = errors + 1;
          $display("%0.3f ns: ERROR %s: runt %0s phase of %0.3f ns on the %0s clock", now, NAME, clk_out ? "low" : "high",
                   width, last_source == FROM_SHIFT ? "shift" : "functional");
        end
      end
    end

    if (clk_out) begin
      if (rises < 4)
        rise_time[rises] = now;
      rises = rises + 1;
      if (source == FROM_SHIFT)
        shift_rises = shift_rises + 1;
    end else if (rises > 0 && rises <= 4) begin
      high_time[rises - 1] = now - rise_time[rises - 1];
    end
    last_edge = now;
    last_source = source;
  end

endmodule

module clock_control_tb;

  localparam real SMP_PERIOD = 12.019;
  localparam real SYS_PERIOD = 15.625;
  localparam real REG_PERIOD = 62.5;
  localparam real SHIFT_PERIOD = 40.0;

  // clk_shift cycles that scan_en stays low in a pattern, and high between patterns
  localparam integer CAPTURE_CYCLES = 16;
  localparam integer SHIFT_CYCLES = 16;

  reg clk_smp = 1'b0;
  reg clk_sys = 1'b0;
  reg clk_reg = 1'b0;
  reg clk_shift = 1'b0;
  reg rst_smp_n = 1'b0;
  reg rst_sys_n = 1'b0;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [1:0] test_domain = 2'b00;
  reg watching = 1'b0;

  wire shift_open;
  wire capture_smp;
  wire capture_sys;
  wire reg_clock;
  wire smp_clock;
  wire sys_clock;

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

  // the clk_reg path is a static multiplexer, so test_mode changes only while it is not watched
  reg reg_watching = 1'b0;

  clock_watch #(.FUNC_PERIOD(SMP_PERIOD), .SHIFT_PERIOD(SHIFT_PERIOD), .NAME("clk_smp controller")) smp_watch (
    .clk_out(smp_clock), .clk_func(clk_smp), .clk_shift(clk_shift), .enable(watching));
  clock_watch #(.FUNC_PERIOD(SYS_PERIOD), .SHIFT_PERIOD(SHIFT_PERIOD), .NAME("clk_sys controller")) sys_watch (
    .clk_out(sys_clock), .clk_func(clk_sys), .clk_shift(clk_shift), .enable(watching));
  clock_watch #(.FUNC_PERIOD(REG_PERIOD), .SHIFT_PERIOD(SHIFT_PERIOD), .NAME("clk_reg gate")) reg_watch (
    .clk_out(reg_clock), .clk_func(clk_reg), .clk_shift(clk_shift), .enable(reg_watching));

  // free-running clocks with unrelated phases
  initial begin
    #3.217;
    forever begin
      clk_smp = ~clk_smp;
      #(SMP_PERIOD / 2.0);
    end
  end

  initial begin
    #7.001;
    forever begin
      clk_sys = ~clk_sys;
      #(SYS_PERIOD / 2.0);
    end
  end

  initial begin
    #11.3;
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD / 2.0);
    end
  end

  initial begin
    #1.9;
    forever begin
      clk_shift = ~clk_shift;
      #(SHIFT_PERIOD / 2.0);
    end
  end

  integer errors = 0;
  integer patterns = 0;
  real latest_first_pulse = 0.0;

  task fail(input string text);
    begin
      errors = errors + 1;
      $display("%0.3f ns: ERROR %s", $realtime, text);
    end
  endtask

  task check_capture(input integer before_smp, input integer before_sys, input integer before_reg, input real fall_time);
    integer smp_count;
    integer sys_count;
    integer reg_count;
    begin
      smp_count = smp_watch.rises - before_smp;
      sys_count = sys_watch.rises - before_sys;
      reg_count = reg_watch.rises - before_reg;
      if (smp_count != (test_domain == 2'b01 ? 2 : 0))
        fail($sformatf("domain %b, scan_en fell at %0.3f ns: %0d capture pulses on clk_smp", test_domain, fall_time, smp_count));
      if (sys_count != (test_domain == 2'b10 ? 2 : 0))
        fail($sformatf("domain %b, scan_en fell at %0.3f ns: %0d capture pulses on clk_sys", test_domain, fall_time, sys_count));
      if (test_domain == 2'b11 && reg_count == 0)
        fail($sformatf("domain 11, scan_en fell at %0.3f ns: no capture pulse on clk_reg", fall_time));
      if (test_domain != 2'b11 && reg_count != 0)
        fail($sformatf("domain %b, scan_en fell at %0.3f ns: %0d capture pulses on clk_reg", test_domain, fall_time, reg_count));
      if (test_domain == 2'b01 && smp_count == 2)
        check_pulses(1, fall_time);
      if (test_domain == 2'b10 && sys_count == 2)
        check_pulses(2, fall_time);
    end
  endtask

  // both pulses at the functional period, on the functional clock, and full width
  task check_pulses(input integer which, input real fall_time);
    real first;
    real second;
    real high_first;
    real high_second;
    real period;
    integer from_shift;
    begin
      if (which == 1) begin
        first = smp_watch.rise_time[0];
        second = smp_watch.rise_time[1];
        high_first = smp_watch.high_time[0];
        high_second = smp_watch.high_time[1];
        from_shift = smp_watch.shift_rises;
        period = SMP_PERIOD;
      end else begin
        first = sys_watch.rise_time[0];
        second = sys_watch.rise_time[1];
        high_first = sys_watch.high_time[0];
        high_second = sys_watch.high_time[1];
        from_shift = sys_watch.shift_rises;
        period = SYS_PERIOD;
      end
      if (from_shift != 0)
        fail($sformatf("scan_en fell at %0.3f ns: a capture pulse came from clk_shift", fall_time));
      if (second - first < 0.999 * period || second - first > 1.001 * period)
        fail($sformatf("scan_en fell at %0.3f ns: capture pulses %0.3f ns apart, not %0.3f", fall_time, second - first, period));
      if (high_first < 0.45 * period || high_first > 0.55 * period || high_second < 0.45 * period || high_second > 0.55 * period)
        fail($sformatf("scan_en fell at %0.3f ns: capture pulses high for %0.3f and %0.3f ns", fall_time, high_first, high_second));
      if (first - fall_time > latest_first_pulse)
        latest_first_pulse = first - fall_time;
    end
  endtask

  task clear_watch;
    begin
      smp_watch.rises = 0;
      sys_watch.rises = 0;
      reg_watch.rises = 0;
      smp_watch.shift_rises = 0;
      sys_watch.shift_rises = 0;
      reg_watch.shift_rises = 0;
    end
  endtask

  // one pattern: shift, capture with scan_en falling at the given time, shift again
  real release_smp;
  real release_sys;
  real release_reg;

  task capture_at(input real fall_time);
    real rise_time;
    begin
      if (fall_time > $realtime)
        #(fall_time - $realtime);
      clear_watch;
      scan_en = 1'b0;
      repeat (CAPTURE_CYCLES)
        @(posedge clk_shift);
      check_capture(0, 0, 0, fall_time);
      #(5.0 + 30.0 * $itor(patterns % 7) / 7.0);
      clear_watch;
      scan_en = 1'b1;
      rise_time = $realtime;
      repeat (SHIFT_CYCLES)
        @(posedge clk_shift);
      check_release(rise_time);
      patterns = patterns + 1;
    end
  endtask

  // all three domains resume shifting on one clk_shift edge
  task check_release(input real rise_time);
    begin
      if (smp_watch.rises == 0 || sys_watch.rises == 0 || reg_watch.rises == 0)
        fail($sformatf("scan_en rose at %0.3f ns: a domain does not shift (%0d %0d %0d edges)", rise_time,
                       smp_watch.rises, sys_watch.rises, reg_watch.rises));
      else if (smp_watch.rise_time[0] != sys_watch.rise_time[0] || smp_watch.rise_time[0] != reg_watch.rise_time[0])
        fail($sformatf("scan_en rose at %0.3f ns: shifting resumes at %0.3f, %0.3f and %0.3f ns", rise_time,
                       smp_watch.rise_time[0], sys_watch.rise_time[0], reg_watch.rise_time[0]));
      if (smp_watch.shift_rises != smp_watch.rises || sys_watch.shift_rises != sys_watch.rises || reg_watch.shift_rises != reg_watch.rises)
        fail($sformatf("scan_en rose at %0.3f ns: a shift edge came from a functional clock", rise_time));
    end
  endtask

  real base;
  integer step;

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // functional mode out of reset
    #100.0;
    rst_smp_n = 1'b1;
    rst_sys_n = 1'b1;
    #200.0;
    watching = 1'b1;
    reg_watching = 1'b1;
    clear_watch;
    #1000.0;
    if (smp_watch.rises < 80 || sys_watch.rises < 60 || reg_watch.rises < 15 || smp_watch.shift_rises != 0)
      fail("functional clocks do not pass in func mode");

    // func to shift
    reg_watching = 1'b0;
    @(posedge clk_shift);
    #13.7;
    test_mode = 1'b1;
    scan_en = 1'b1;
    test_domain = 2'b01;
    repeat (SHIFT_CYCLES)
      @(posedge clk_shift);
    reg_watching = 1'b1;

    // scan_en falls at every phase of clk_shift, for each domain
    // scan_en is launched from clk_shift, so no phase coincides with the edge itself
    for (step = 0; step < 240; step = step + 1) begin
      test_domain = 2'b01 + (step % 3);
      @(posedge clk_shift);
      base = $realtime;
      capture_at(base + 0.25 + 0.5 * $itor(step / 3));
    end

    // and at every phase of each functional clock
    for (step = 0; step < 48; step = step + 1) begin
      test_domain = 2'b01;
      @(posedge clk_smp);
      base = $realtime;
      capture_at(base + 0.25 * $itor(step));
    end
    for (step = 0; step < 63; step = step + 1) begin
      test_domain = 2'b10;
      @(posedge clk_sys);
      base = $realtime;
      capture_at(base + 0.25 * $itor(step));
    end

    // test to func from shift and from capture, then back to test
    for (step = 0; step < 12; step = step + 1) begin
      reg_watching = 1'b0;
      test_domain = 2'b01 + (step % 3);
      @(posedge clk_shift);
      #(3.3 * $itor(step));
      if (step % 2)
        scan_en = 1'b0;
      #(7.9 * $itor(step % 5));
      test_mode = 1'b0;
      scan_en = 1'b0;
      repeat (8)
        @(posedge clk_shift);
      #(2.9 * $itor(step));
      test_mode = 1'b1;
      scan_en = 1'b1;
      repeat (SHIFT_CYCLES)
        @(posedge clk_shift);
      reg_watching = 1'b1;
      @(posedge clk_shift);
      capture_at($realtime + 0.9 + 1.7 * $itor(step));
    end

    errors = errors + smp_watch.errors + sys_watch.errors + reg_watch.errors;
    $display("%0d capture patterns, first capture pulse at most %0.3f ns after scan_en fell", patterns, latest_first_pulse);
    $display("shortest phases: clk_smp high %0.3f low %0.3f, clk_sys high %0.3f low %0.3f, clk_reg high %0.3f low %0.3f ns",
             smp_watch.shortest_high, smp_watch.shortest_low, sys_watch.shortest_high, sys_watch.shortest_low,
             reg_watch.shortest_high, reg_watch.shortest_low);
    if (errors == 0)
      $display("CLOCK CONTROL PASS");
    else
      $display("CLOCK CONTROL FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000.0;
    $display("CLOCK CONTROL FAIL: watchdog");
    $finish;
  end

endmodule
