`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 4096;
  localparam int FLUSH = 256;
  localparam int MIN_COMPARED = 64;

  // the eighth rising clk_shift edge after the one that launches scan_en is the first shift edge
  localparam int SHIFT_DELAY = 8;

  localparam realtime SHIFT_PERIOD = 40.0ns;
  localparam realtime SMP_PERIOD = 12.019ns;
  localparam realtime SYS_PERIOD = 15.625ns;

  logic       clk_smp = 1'b0;
  logic       clk_sys = 1'b0;
  logic       clk_reg = 1'b0;
  logic       clk_shift = 1'b0;
  logic       rst_smp_n = 1'b0;
  logic       rst_sys_n = 1'b0;
  logic       rst_reg_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [1:0] test_domain = 2'b00;
  logic [7:0] scan_in = 'x;
  wire  [7:0] scan_out;

  wire        ofs_ready;
  wire        tap_valid;
  wire [31:0] tap_data;
  wire [8:0]  tap_index;
  wire        tap_first;
  wire        reg_ack;
  wire [15:0] reg_rdata;

  // clk_smp and clk_sys keep running in shift, because the switches hand over on their edges
  always #(SMP_PERIOD / 2) clk_smp = !clk_smp;
  always #(SYS_PERIOD / 2) clk_sys = !clk_sys;
  always #(SHIFT_PERIOD / 2) clk_shift = !clk_shift;

  cpi dut (
    .clk_smp     (clk_smp),
    .smp_valid   (1'b0),
    .smp_data    (72'd0),
    .clk_sys     (clk_sys),
    .ofs_valid   (1'b0),
    .ofs_ready   (ofs_ready),
    .ofs_time    (24'd0),
    .ofs_freq    (24'd0),
    .tap_valid   (tap_valid),
    .tap_ready   (1'b0),
    .tap_data    (tap_data),
    .tap_index   (tap_index),
    .tap_first   (tap_first),
    .clk_reg     (clk_reg),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_write   (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (16'd0),
    .reg_rdata   (reg_rdata),
    .rst_smp_n   (rst_smp_n),
    .rst_sys_n   (rst_sys_n),
    .rst_reg_n   (rst_reg_n),
    .clk_shift   (clk_shift),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .test_domain (test_domain),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int expected [CHAINS];
  int lockups [CHAINS];
  logic pattern [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];
  int shifts;

  // lengths from the database trace
  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int length;
    int latches;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("no +chains= file given");
      $display("SCAN FAIL");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot read %s", path);
      $display("SCAN FAIL");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      expected[k] = 0;
      lockups[k] = 0;
    end
    while ($fscanf(file, "%d %d %d", chain, length, latches) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        expected[chain] = length;
        lockups[chain] = latches;
      end
    end
    $fclose(file);
  endtask

  // PRBS31 pattern, seeded per chain so that crossed chains show
  task automatic make_patterns();
    logic [30:0] state;
    for (int k = 0; k < CHAINS; k++) begin
      state = 31'h2a5c_3e17 ^ (31'h0123_4567 * (k + 1));
      for (int n = 0; n < MAX_SHIFTS; n++) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[k][n] = state[0];
      end
    end
  endtask

  // The smallest lag at which scan_out repeats scan_in from the first shift
  // on, over every later shift, or 0 if there is none.
  function automatic int measure(int k);
    int found;
    bit match;
    found = 0;
    for (int length = 1; length <= shifts - MIN_COMPARED && found == 0; length++) begin
      match = 1'b1;
      for (int m = length - 1; m < shifts && match; m++) begin
        match = observed[k][m] === pattern[k][m - length + 1];
      end
      if (match) begin
        found = length;
      end
    end
    return found;
  endfunction

  initial begin
    int longest;
    int shortest;
    int measured;
    int next;
    string measured_text;
    string expected_text;
    string unknown_text;
    int unknown;
    int first_unknown;
    bit chain_pass;
    bit pass;

    read_lengths();
    make_patterns();
    longest = 0;
    shortest = MAX_SHIFTS;
    for (int k = 0; k < CHAINS; k++) begin
      longest = expected[k] > longest ? expected[k] : longest;
      shortest = expected[k] < shortest ? expected[k] : shortest;
    end
    shifts = longest + FLUSH;
    if (shifts > MAX_SHIFTS) begin
      $display("longest chain %0d is beyond the testbench's %0d shifts", longest, MAX_SHIFTS - FLUSH);
      $display("SCAN FAIL");
      $finish;
    end

    // reset in functional mode, then test mode with clk_reg held low
    #200ns;
    test_mode = 1'b1;
    #100ns;
    rst_smp_n = 1'b1;
    rst_sys_n = 1'b1;
    rst_reg_n = 1'b1;
    #100ns;

    // The tester changes inputs 5 ns after a rising clk_shift edge and
    // strobes scan_out 35 ns after it. Bit n of each pattern is shifted in
    // by edge SHIFT_DELAY + n, and the strobe after that edge is observed[n].
    @(posedge clk_shift);
    #5ns;
    scan_en = 1'b1;
    for (int edge_count = 0; edge_count < SHIFT_DELAY + shifts; edge_count++) begin
      for (int k = 0; k < CHAINS; k++) begin
        next = edge_count + 1 - SHIFT_DELAY;
        scan_in[k] = next >= 0 && next < shifts ? pattern[k][next] : 1'bx;
      end
      #30ns;
      if (edge_count >= SHIFT_DELAY) begin
        for (int k = 0; k < CHAINS; k++) begin
          observed[k][edge_count - SHIFT_DELAY] = scan_out[k];
        end
      end
      @(posedge clk_shift);
      #5ns;
    end

    // results
    pass = 1'b1;
    for (int k = 0; k < CHAINS; k++) begin
      measured = measure(k);
      unknown = 0;
      first_unknown = -1;
      for (int m = (expected[k] > 0 ? expected[k] : longest) - 1; m < shifts; m++) begin
        if (observed[k][m] !== 1'b0 && observed[k][m] !== 1'b1) begin
          unknown++;
          if (first_unknown < 0) begin
            first_unknown = m;
          end
        end
      end
      chain_pass = expected[k] > 0 && measured == expected[k] && unknown == 0;
      pass &= chain_pass;
      measured_text = "none";
      if (measured > 0) begin
        measured_text = $sformatf("%0d", measured);
      end
      expected_text = "none";
      if (expected[k] > 0) begin
        expected_text = $sformatf("%0d", expected[k]);
      end
      unknown_text = "";
      if (unknown > 0) begin
        unknown_text = $sformatf("  (%0d unknown bits after the flush, first at shift %0d)", unknown, first_unknown);
      end
      $display("chain %0d  measured %4s  expected %4s  lockups %0d  %s%s", k, measured_text,
        expected_text, lockups[k], chain_pass ? "pass" : "FAIL", unknown_text);
    end

    // balance
    chain_pass = shortest > 0 && longest * 10 <= shortest * 11;
    pass &= chain_pass;
    $display("lengths %0d to %0d, spread %0.1f%%, limit 10%%  %s", shortest, longest,
      shortest > 0 ? 100.0 * (longest - shortest) / shortest : 100.0, chain_pass ? "pass" : "FAIL");

    if (pass) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
