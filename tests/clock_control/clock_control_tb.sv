`timescale 1ns/1fs

module clock_watch #(
  parameter real FUNC_PERIOD = 10.0,
  parameter real SHIFT_PERIOD = 40.0,
  parameter real TOLERANCE = 0.1,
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

  // An output edge is matched to the input edge one path latency earlier.
  // The simulator rounds every delay to 1 ps, so 2 ps separates a match from
  // a miss.
  localparam real MATCH = 0.002;

  real func_edge [0:1];
  real shift_edge [0:1];
  real func_latency [0:1];
  real shift_latency [0:1];
  integer learning = FROM_NONE;

  real last_edge = -1.0;
  integer last_source = FROM_NONE;
  integer errors = 0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real worst_deviation = 0.0;
  real window_start = 0.0;

  // per window, cleared by the testbench
  integer rises = 0;
  integer func_rises = 0;
  integer late_shift_rises = 0;
  real rise_cause [0:3];
  real func_rise_time [0:1];
  real func_high_time [0:1];

  initial begin
    func_edge[0] = -1.0e9;
    func_edge[1] = -1.0e9;
    shift_edge[0] = -1.0e9;
    shift_edge[1] = -1.0e9;
    func_latency[0] = 0.0;
    func_latency[1] = 0.0;
    shift_latency[0] = 0.0;
    shift_latency[1] = 0.0;
  end

  always @(clk_func)
    func_edge[clk_func === 1'b1] = $realtime;

  always @(clk_shift)
    shift_edge[clk_shift === 1'b1] = $realtime;

  function real period_of(input integer source);
    period_of = (source == FROM_SHIFT) ? SHIFT_PERIOD : FUNC_PERIOD;
  endfunction

  function real absolute(input real value);
    absolute = value < 0.0 ? -value : value;
  endfunction

  integer pending_rise = 0;
  real pending_func_cause;
  real pending_shift_cause;
  real pending_time;

  task settle_rise(input integer source);
    begin
      if (pending_time >= window_start && rises > 0) begin
        if (source == FROM_SHIFT) begin
          func_rises = func_rises - 1;
          if (pending_shift_cause > window_start)
            late_shift_rises = late_shift_rises + 1;
          if (rises <= 4)
            rise_cause[rises - 1] = pending_shift_cause;
        end else begin
          func_rises = func_rises + 1;
          if (pending_shift_cause > window_start)
            late_shift_rises = late_shift_rises - 1;
          if (rises <= 4)
            rise_cause[rises - 1] = pending_func_cause;
        end
      end
      last_source = source;
    end
  endtask

  task clear(input real start);
    begin
      window_start = start;
      rises = 0;
      func_rises = 0;
      late_shift_rises = 0;
    end
  endtask

  always @(clk_out) begin : edge_check
    real now;
    real width;
    real cause;
    integer level;
    integer source;
    integer from_func;
    integer from_shift;

    now = $realtime;
    level = clk_out === 1'b1;

    // latency learning
    if (learning == FROM_FUNC)
      func_latency[level] = now - func_edge[level];
    if (learning == FROM_SHIFT)
      shift_latency[level] = now - shift_edge[level];

    // A rise that both clocks explain is settled by the fall that ends it.
    from_func = absolute(now - func_edge[level] - func_latency[level]) <= MATCH;
    from_shift = absolute(now - shift_edge[level] - shift_latency[level]) <= MATCH;
    if (!level && pending_rise && from_func != from_shift && (from_func ? FROM_FUNC : FROM_SHIFT) != last_source)
      settle_rise(from_func ? FROM_FUNC : FROM_SHIFT);
    pending_rise = level && from_func && from_shift;
    if (pending_rise) begin
      pending_func_cause = func_edge[1];
      pending_shift_cause = shift_edge[1];
      pending_time = now;
    end
    if (from_func && from_shift)
      source = last_source == FROM_SHIFT ? FROM_SHIFT : FROM_FUNC;
    else if (from_func)
      source = FROM_FUNC;
    else if (from_shift)
      source = FROM_SHIFT;
    else
      source = FROM_NONE;
    cause = source == FROM_SHIFT ? shift_edge[level] : func_edge[level];

    if (enable && learning == FROM_NONE) begin
      if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
        errors = errors + 1;
        $display("%0.3f ns: ERROR %s: output is %b", now, NAME, clk_out);
      end else if (source == FROM_NONE) begin
        errors = errors + 1;
        $display("%0.3f ns: ERROR %s: %s edge on no edge of its clocks, %s phase cut to %0.3f ns", now, NAME,
                 level ? "rising" : "falling", level ? "low" : "high", now - last_edge);
      end else if (last_source != FROM_NONE) begin
        width = now - last_edge;
        if (!level) begin
          if (width < shortest_high)
            shortest_high = width;
          if (source != last_source) begin
            errors = errors + 1;
            $display("%0.3f ns: ERROR %s: high phase of %0.3f ns rises on the %0s clock and falls on the other", now, NAME,
                     width, last_source == FROM_SHIFT ? "shift" : "functional");
          end else begin
            if (absolute(width - period_of(source) / 2.0) > worst_deviation)
              worst_deviation = absolute(width - period_of(source) / 2.0);
            if (absolute(width - period_of(source) / 2.0) > TOLERANCE) begin
              errors = errors + 1;
              $display("%0.3f ns: ERROR %s: high phase of %0.3f ns on the %0s clock", now, NAME, width,
                       source == FROM_SHIFT ? "shift" : "functional");
            end
          end
        end else begin
          if (width < shortest_low)
            shortest_low = width;
          if (width < (period_of(source) < period_of(last_source) ? period_of(source) : period_of(last_source)) / 2.0 - TOLERANCE) begin
            errors = errors + 1;
            $display("%0.3f ns: ERROR %s: runt low phase of %0.3f ns", now, NAME, width);
          end
        end
      end
    end

    // window record
    if (level) begin
      if (rises < 4)
        rise_cause[rises] = cause;
      rises = rises + 1;
      if (source == FROM_FUNC) begin
        if (func_rises < 2)
          func_rise_time[func_rises] = now;
        func_rises = func_rises + 1;
      end
      if (source == FROM_SHIFT) begin
        if (cause > window_start)
          late_shift_rises = late_shift_rises + 1;
      end
    end else if (source == FROM_FUNC && last_source == FROM_FUNC && func_rises > 0 && func_rises <= 2) begin
      func_high_time[func_rises - 1] = now - last_edge;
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

  // Full-width tolerances in force, derived from the tree of run cpi-28.
  // The netlist form judges with the tolerances of the database under test
  // and fails where they are not these.
  localparam real SMP_TOLERANCE = 0.30;
  localparam real SYS_TOLERANCE = 0.25;
  localparam real REG_TOLERANCE = 0.15;

`ifdef NETLIST
  localparam real SMP_APPLIED_TOLERANCE = `SMP_DERIVED_TOLERANCE;
  localparam real SYS_APPLIED_TOLERANCE = `SYS_DERIVED_TOLERANCE;
  localparam real REG_APPLIED_TOLERANCE = `REG_DERIVED_TOLERANCE;
`else
  localparam real SMP_APPLIED_TOLERANCE = SMP_TOLERANCE;
  localparam real SYS_APPLIED_TOLERANCE = SYS_TOLERANCE;
  localparam real REG_APPLIED_TOLERANCE = REG_TOLERANCE;
`endif

  // Trigger phases, in ns. Each phase is half a step away from the clock
  // edge, because a fall exactly on the edge is a race that the zero-delay
  // form settles by event order alone.
  localparam real PHASE_STEP = 0.1;
  localparam integer SHIFT_PHASES = 400;
  localparam integer SMP_PHASES = 121;
  localparam integer SYS_PHASES = 157;

  // clk_shift cycles that scan_en stays low in a pattern, and high between
  // patterns. clk_reg's gate passes one pulse for each cycle with scan_en low,
  // so its capture lasts two cycles.
  localparam integer CAPTURE_CYCLES = 16;
  localparam integer REG_CAPTURE_CYCLES = 2;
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

  wire smp_clock;
  wire sys_clock;
  wire reg_clock;

`ifdef NETLIST
  cpi_clock_slice dut (
    .clk_reg        (clk_reg),
    .clk_shift      (clk_shift),
    .clk_smp        (clk_smp),
    .clk_sys        (clk_sys),
    .rst_smp_n      (rst_smp_n),
    .rst_sys_n      (rst_sys_n),
    .scan_en        (scan_en),
    .test_domain_0_ (test_domain[0]),
    .test_domain_1_ (test_domain[1]),
    .test_mode      (test_mode),
    .tie_high       (1'b1)
  );

  assign smp_clock = `SMP_LEAF;
  assign sys_clock = `SYS_LEAF;
  assign reg_clock = `REG_LEAF;

  reg [1023:0] delay_file;

  initial begin
    if (!$value$plusargs("sdf=%s", delay_file)) begin
      $display("CLOCK CONTROL FAIL: no +sdf= file");
      $finish;
    end
    $sdf_annotate(delay_file, dut);
    $display("netlist of corner %s, leaves %s, %s and %s", `SLICE_CORNER, `SMP_LEAF_NAME, `SYS_LEAF_NAME, `REG_LEAF_NAME);
    check_tolerance("clk_smp", SMP_APPLIED_TOLERANCE, SMP_TOLERANCE);
    check_tolerance("clk_sys", SYS_APPLIED_TOLERANCE, SYS_TOLERANCE);
    check_tolerance("clk_reg", REG_APPLIED_TOLERANCE, REG_TOLERANCE);
  end

  // tolerances in force must be this database's
  task check_tolerance(input string domain, input real derived, input real in_force);
    begin
      $display("%0s tolerance: %0.2f ns derived from this database, %0.2f ns in force", domain, derived, in_force);
      if (derived - in_force > 0.001 || in_force - derived > 0.001)
        fail($sformatf("%0s tolerance in force is %0.2f ns, this database gives %0.2f ns", domain, in_force, derived));
    end
  endtask
`else
  wire shift_open;
  wire capture_smp;
  wire capture_sys;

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
`endif

  // the clk_reg path is a static multiplexer, so test_mode changes only while it is not watched
  reg reg_watching = 1'b0;

  clock_watch #(.FUNC_PERIOD(SMP_PERIOD), .SHIFT_PERIOD(SHIFT_PERIOD), .TOLERANCE(SMP_APPLIED_TOLERANCE), .NAME("clk_smp controller")) smp_watch (
    .clk_out(smp_clock), .clk_func(clk_smp), .clk_shift(clk_shift), .enable(watching));
  clock_watch #(.FUNC_PERIOD(SYS_PERIOD), .SHIFT_PERIOD(SHIFT_PERIOD), .TOLERANCE(SYS_APPLIED_TOLERANCE), .NAME("clk_sys controller")) sys_watch (
    .clk_out(sys_clock), .clk_func(clk_sys), .clk_shift(clk_shift), .enable(watching));
  clock_watch #(.FUNC_PERIOD(REG_PERIOD), .SHIFT_PERIOD(SHIFT_PERIOD), .TOLERANCE(REG_APPLIED_TOLERANCE), .NAME("clk_reg gate")) reg_watch (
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
  integer phases [1:3];
  real latest_second_pulse = 0.0;
  real capture_high_min [1:2];
  real capture_high_max [1:2];
  real capture_low_min [1:2];
  real capture_low_max [1:2];

  initial begin
    phases[1] = 0;
    phases[2] = 0;
    phases[3] = 0;
    capture_high_min[1] = 1.0e9;
    capture_high_min[2] = 1.0e9;
    capture_high_max[1] = 0.0;
    capture_high_max[2] = 0.0;
    capture_low_min[1] = 1.0e9;
    capture_low_min[2] = 1.0e9;
    capture_low_max[1] = 0.0;
    capture_low_max[2] = 0.0;
  end

  task fail(input string text);
    begin
      errors = errors + 1;
      $display("%0.3f ns: ERROR %s", $realtime, text);
    end
  endtask

  task clear_watch(input real start);
    begin
      smp_watch.clear(start);
      sys_watch.clear(start);
      reg_watch.clear(start);
    end
  endtask

  // Shift pulses from clk_shift edges after scan_en fell. Within the test
  // pin budget there must be none. A later fall may still let the next edge
  // through, but only as one whole pulse.
  localparam real SCAN_EN_BUDGET = 20.0;
  real latest_late_lead = 0.0;
  integer late_patterns = 0;

  function integer late_allowed(input real phase);
    late_allowed = phase > SCAN_EN_BUDGET ? 1 : 0;
  endfunction

  task check_late_shift(input integer count, input string domain, input real fall_time, input real phase);
    begin
      if (count > late_allowed(phase))
        fail($sformatf("domain %b, scan_en fell at %0.3f ns, %0.3f ns after clk_shift rose: %0d shift pulses on %0s after scan_en fell",
                       test_domain, fall_time, phase, count, domain));
      if (count > 0 && SHIFT_PERIOD - phase > latest_late_lead)
        latest_late_lead = SHIFT_PERIOD - phase;
    end
  endtask

  task check_capture(input real fall_time, input real phase);
    begin
      if (smp_watch.late_shift_rises + sys_watch.late_shift_rises > 0)
        late_patterns = late_patterns + 1;
      if (smp_watch.func_rises != (test_domain == 2'b01 ? 2 : 0))
        fail($sformatf("domain %b, scan_en fell at %0.3f ns: %0d capture pulses on clk_smp", test_domain, fall_time, smp_watch.func_rises));
      if (sys_watch.func_rises != (test_domain == 2'b10 ? 2 : 0))
        fail($sformatf("domain %b, scan_en fell at %0.3f ns: %0d capture pulses on clk_sys", test_domain, fall_time, sys_watch.func_rises));
      if (reg_watch.func_rises != 0)
        fail($sformatf("domain %b, scan_en fell at %0.3f ns: clk_reg reached its domain in test", test_domain, fall_time));
      check_late_shift(smp_watch.late_shift_rises, "clk_smp", fall_time, phase);
      check_late_shift(sys_watch.late_shift_rises, "clk_sys", fall_time, phase);
      if (test_domain == 2'b11) begin
        if (reg_watch.late_shift_rises < REG_CAPTURE_CYCLES || reg_watch.late_shift_rises > REG_CAPTURE_CYCLES + late_allowed(phase))
          fail($sformatf("domain 11, scan_en fell at %0.3f ns, %0.3f ns after clk_shift rose: %0d capture pulses on clk_reg",
                         fall_time, phase, reg_watch.late_shift_rises));
      end else begin
        check_late_shift(reg_watch.late_shift_rises, "clk_reg", fall_time, phase);
      end
      if (test_domain == 2'b01 && smp_watch.func_rises == 2)
        check_pulses(1, fall_time);
      if (test_domain == 2'b10 && sys_watch.func_rises == 2)
        check_pulses(2, fall_time);
      phases[test_domain] = phases[test_domain] + 1;
    end
  endtask

  // both pulses at the functional period and full width, the low phase
  // between them included
  task check_pulses(input integer which, input real fall_time);
    real first;
    real second;
    real high_first;
    real high_second;
    real low;
    real period;
    real tolerance;
    begin
      if (which == 1) begin
        first = smp_watch.func_rise_time[0];
        second = smp_watch.func_rise_time[1];
        high_first = smp_watch.func_high_time[0];
        high_second = smp_watch.func_high_time[1];
        period = SMP_PERIOD;
        tolerance = SMP_APPLIED_TOLERANCE;
      end else begin
        first = sys_watch.func_rise_time[0];
        second = sys_watch.func_rise_time[1];
        high_first = sys_watch.func_high_time[0];
        high_second = sys_watch.func_high_time[1];
        period = SYS_PERIOD;
        tolerance = SYS_APPLIED_TOLERANCE;
      end
      low = second - first - high_first;
      if (second - first < period - 0.004 || second - first > period + 0.004)
        fail($sformatf("scan_en fell at %0.3f ns: capture pulses %0.3f ns apart, not %0.3f", fall_time, second - first, period));
      if (high_first < period / 2.0 - tolerance || high_first > period / 2.0 + tolerance
          || high_second < period / 2.0 - tolerance || high_second > period / 2.0 + tolerance)
        fail($sformatf("scan_en fell at %0.3f ns: capture pulses high for %0.3f and %0.3f ns", fall_time, high_first, high_second));
      if (low < period / 2.0 - tolerance || low > period / 2.0 + tolerance)
        fail($sformatf("scan_en fell at %0.3f ns: capture pulses low for %0.3f ns between them", fall_time, low));
      if (high_first < capture_high_min[which])
        capture_high_min[which] = high_first;
      if (high_second < capture_high_min[which])
        capture_high_min[which] = high_second;
      if (high_first > capture_high_max[which])
        capture_high_max[which] = high_first;
      if (high_second > capture_high_max[which])
        capture_high_max[which] = high_second;
      if (low < capture_low_min[which])
        capture_low_min[which] = low;
      if (low > capture_low_max[which])
        capture_low_max[which] = low;
      if (second - fall_time > latest_second_pulse)
        latest_second_pulse = second - fall_time;
    end
  endtask

  // one pattern: shift, capture with scan_en falling at the given time, shift again
  task capture_at(input real fall_time);
    real rise_time;
    real phase;
    begin
      if (fall_time > $realtime)
        #(fall_time - $realtime);
      phase = fall_time - reg_watch.shift_edge[1];
      clear_watch(fall_time);
      scan_en = 1'b0;
      repeat (test_domain == 2'b11 ? REG_CAPTURE_CYCLES : CAPTURE_CYCLES)
        @(posedge clk_shift);
      #(fall_time - $realtime + SHIFT_PERIOD * $ceil(($realtime - fall_time) / SHIFT_PERIOD));
      scan_en = 1'b1;
      rise_time = $realtime;
      #(SHIFT_PERIOD);
      check_capture(fall_time, phase);
      #(5.0 + 30.0 * $itor(patterns % 7) / 7.0);
      clear_watch($realtime);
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
      else if (smp_watch.rise_cause[0] != sys_watch.rise_cause[0] || smp_watch.rise_cause[0] != reg_watch.rise_cause[0])
        fail($sformatf("scan_en rose at %0.3f ns: shifting resumes on the clk_shift edges at %0.3f, %0.3f and %0.3f ns", rise_time,
                       smp_watch.rise_cause[0], sys_watch.rise_cause[0], reg_watch.rise_cause[0]));
      if (smp_watch.late_shift_rises != smp_watch.rises || sys_watch.late_shift_rises != sys_watch.rises
          || reg_watch.late_shift_rises != reg_watch.rises)
        fail($sformatf("scan_en rose at %0.3f ns: a shift edge came from a functional clock", rise_time));
    end
  endtask

  task learn_latency(input integer source, input integer cycles);
    begin
      smp_watch.learning = source;
      sys_watch.learning = source;
      reg_watch.learning = source;
      repeat (cycles)
        @(posedge clk_shift);
      smp_watch.learning = 0;
      sys_watch.learning = 0;
      reg_watch.learning = 0;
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
    learn_latency(1, 4);
    watching = 1'b1;
    reg_watching = 1'b1;
    clear_watch($realtime);
    #1000.0;
    if (smp_watch.func_rises < 80 || sys_watch.func_rises < 60 || reg_watch.func_rises < 15 || smp_watch.late_shift_rises != 0)
      fail("functional clocks do not pass in func mode");

    // func to shift
    // The shift latencies are learnt once the gates have opened, so nothing
    // is judged until then. The later mode switches are judged in full.
    watching = 1'b0;
    reg_watching = 1'b0;
    @(posedge clk_shift);
    #13.7;
    test_mode = 1'b1;
    scan_en = 1'b1;
    test_domain = 2'b01;
    repeat (SHIFT_CYCLES - 4)
      @(posedge clk_shift);
    learn_latency(2, 4);
    watching = 1'b1;
    reg_watching = 1'b1;
    $display("latencies in ns, rise and fall: clk_smp %0.3f %0.3f, shift %0.3f %0.3f; clk_sys %0.3f %0.3f, shift %0.3f %0.3f; clk_reg %0.3f %0.3f, shift %0.3f %0.3f",
             smp_watch.func_latency[1], smp_watch.func_latency[0], smp_watch.shift_latency[1], smp_watch.shift_latency[0],
             sys_watch.func_latency[1], sys_watch.func_latency[0], sys_watch.shift_latency[1], sys_watch.shift_latency[0],
             reg_watch.func_latency[1], reg_watch.func_latency[0], reg_watch.shift_latency[1], reg_watch.shift_latency[0]);

    // scan_en falls at every phase of clk_shift, for each domain
    for (step = 0; step < 3 * SHIFT_PHASES; step = step + 1) begin
      test_domain = 2'b01 + (step % 3);
      @(posedge clk_shift);
      base = $realtime;
      capture_at(base + PHASE_STEP * ($itor(step / 3) + 0.5));
    end

    // and at every phase of each functional clock
    for (step = 0; step < SMP_PHASES; step = step + 1) begin
      test_domain = 2'b01;
      @(posedge clk_smp);
      base = $realtime;
      capture_at(base + PHASE_STEP * ($itor(step) + 0.5));
    end
    for (step = 0; step < SYS_PHASES; step = step + 1) begin
      test_domain = 2'b10;
      @(posedge clk_sys);
      base = $realtime;
      capture_at(base + PHASE_STEP * ($itor(step) + 0.5));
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
    $display("%0d capture patterns: %0d on clk_smp, %0d on clk_sys, %0d on clk_reg", patterns, phases[1], phases[2], phases[3]);
    $display("second capture pulse at most %0.3f ns after scan_en fell", latest_second_pulse);
    $display("%0d patterns with one more shift pulse, scan_en falling at most %0.3f ns before a clk_shift rising edge",
             late_patterns, latest_late_lead);
    $display("capture pulses: clk_smp high %0.3f to %0.3f low %0.3f to %0.3f, clk_sys high %0.3f to %0.3f low %0.3f to %0.3f ns",
             capture_high_min[1], capture_high_max[1], capture_low_min[1], capture_low_max[1],
             capture_high_min[2], capture_high_max[2], capture_low_min[2], capture_low_max[2]);
    $display("shortest phases: clk_smp high %0.3f low %0.3f, clk_sys high %0.3f low %0.3f, clk_reg high %0.3f low %0.3f ns",
             smp_watch.shortest_high, smp_watch.shortest_low, sys_watch.shortest_high, sys_watch.shortest_low,
             reg_watch.shortest_high, reg_watch.shortest_low);
    $display("largest high-phase deviation against tolerance: clk_smp %0.3f of %0.3f, clk_sys %0.3f of %0.3f, clk_reg %0.3f of %0.3f ns",
             smp_watch.worst_deviation, SMP_APPLIED_TOLERANCE, sys_watch.worst_deviation, SYS_APPLIED_TOLERANCE,
             reg_watch.worst_deviation, REG_APPLIED_TOLERANCE);
    if (errors == 0)
      $display("CLOCK CONTROL PASS");
    else
      $display("CLOCK CONTROL FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000000.0;
    $display("CLOCK CONTROL FAIL: watchdog");
    $finish;
  end

endmodule
