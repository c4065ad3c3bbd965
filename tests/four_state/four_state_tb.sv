`timescale 1ns/1ps

module four_state_tb;

  localparam real SMP_PERIOD = 12.019;
  localparam real SYS_PERIOD = 15.625;
  localparam real REG_PERIOD = 62.5;
  localparam real RESET_MIN = 250.0;

  reg clk_smp = 1'b0;
  reg clk_sys = 1'b0;
  reg clk_reg = 1'b0;
  reg clk_shift = 1'b0;
  reg smp_valid = 1'b0;
  reg [71:0] smp_data = 72'd0;
  reg ofs_valid = 1'b0;
  reg [23:0] ofs_time = 24'd0;
  reg [23:0] ofs_freq = 24'd0;
  reg tap_ready = 1'b1;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [7:0] reg_addr = 8'd0;
  reg [15:0] reg_wdata = 16'd0;
  reg rst_smp_n = 1'b1;
  reg rst_sys_n = 1'b1;
  reg rst_reg_n = 1'b1;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [1:0] test_domain = 2'b00;
  reg [7:0] scan_in = 8'd0;

  wire ofs_ready;
  wire tap_valid;
  wire [31:0] tap_data;
  wire [8:0] tap_index;
  wire tap_first;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire [7:0] scan_out;

  cpi dut (
    .clk_smp(clk_smp), .smp_valid(smp_valid), .smp_data(smp_data),
    .clk_sys(clk_sys), .ofs_valid(ofs_valid), .ofs_ready(ofs_ready), .ofs_time(ofs_time), .ofs_freq(ofs_freq),
    .tap_valid(tap_valid), .tap_ready(tap_ready), .tap_data(tap_data), .tap_index(tap_index), .tap_first(tap_first),
    .clk_reg(clk_reg), .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .rst_smp_n(rst_smp_n), .rst_sys_n(rst_sys_n), .rst_reg_n(rst_reg_n),
    .clk_shift(clk_shift), .test_mode(test_mode), .scan_en(scan_en), .test_domain(test_domain),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // case short, first frame
  reg [71:0] samples [0:4095];
  reg [63:0] seeds [0:1];
  reg [43:0] taps [0:1015];
  reg [23:0] writes [0:63];

  initial begin
    #(3.1);
    forever begin
      clk_smp = ~clk_smp;
      #(SMP_PERIOD / 2.0);
    end
  end

  initial begin
    #(5.3);
    forever begin
      clk_sys = ~clk_sys;
      #(SYS_PERIOD / 2.0);
    end
  end

  initial begin
    #(17.9);
    forever begin
      clk_reg = ~clk_reg;
      #(REG_PERIOD / 2.0);
    end
  end

  // control outputs are judged once the resets have been held for their minimum length
  reg judged = 1'b0;
  integer unknown = 0;
  integer checks = 0;

  task judge(input [8*16-1:0] clock);
    begin
      if (judged) begin
        checks = checks + 1;
        if (^{ofs_ready, tap_valid, tap_first, reg_ack, scan_out} === 1'bx) begin
          unknown = unknown + 1;
          if (unknown <= 20)
            $display("%0.3f ns: ERROR at %0s: ofs_ready %b tap_valid %b tap_first %b reg_ack %b scan_out %b",
                     $realtime, clock, ofs_ready, tap_valid, tap_first, reg_ack, scan_out);
        end
      end
    end
  endtask

  always @(posedge clk_smp)
    judge("clk_smp");

  always @(posedge clk_sys)
    judge("clk_sys");

  always @(posedge clk_reg)
    judge("clk_reg");

  task reg_access(input write, input [7:0] addr, input [15:0] data);
    integer cycles;
    begin
      @(posedge clk_reg);
      #(15.0);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = addr;
      reg_wdata = data;
      cycles = 0;
      while (reg_ack !== 1'b1 && cycles < 40) begin
        @(posedge clk_reg);
        #(15.0);
        cycles = cycles + 1;
      end
      reg_req = 1'b0;
      if (cycles >= 40) begin
        $display("ERROR register access to 0x%h hangs", addr);
        unknown = unknown + 1;
      end
    end
  endtask

  integer line;
  integer offer;
  integer taps_seen;
  integer firsts;

  // samples from the first valid cycle after reset, as in the case file
  initial begin
    wait (judged && rst_smp_n);
    repeat (6)
      @(posedge clk_smp);
    line = 0;
    forever begin
      @(posedge clk_smp);
      #(3.0);
      smp_valid = 1'b1;
      smp_data = (line < 4096) ? samples[line] : 72'd0;
      line = line + 1;
    end
  end

  always @(posedge clk_sys)
    if (judged && tap_valid === 1'b1 && tap_ready) begin
      taps_seen = taps_seen + 1;
      if (tap_first === 1'b1)
        firsts = firsts + 1;
    end

  integer i;

  initial begin
    $readmemh("tests/cases/short.smp.hex", samples);
    $readmemh("tests/cases/short.seed.hex", seeds);
    $readmemh("tests/cases/short.taps.hex", taps);
    for (i = 0; i < 64; i = i + 1)
      writes[i] = 24'hffffff;
    $readmemh("tests/cases/short.cfg.hex", writes);
    taps_seen = 0;
    firsts = 0;

    #(1.0);
    rst_smp_n = 1'b0;
    rst_sys_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_MIN);
    judged = 1'b1;
    rst_smp_n = 1'b1;
    rst_sys_n = 1'b1;
    rst_reg_n = 1'b1;

    for (i = 0; i < 64 && writes[i] !== 24'hffffff; i = i + 1)
      reg_access(1'b1, writes[i][23:16], writes[i][15:0]);
    reg_access(1'b1, 8'h00, 16'h0001);

    // first frame's seed at its planned cycle
    offer = seeds[0][63:48];
    wait (line > offer);
    @(posedge clk_sys);
    #(4.0);
    ofs_valid = 1'b1;
    ofs_time = seeds[0][23:0];
    ofs_freq = seeds[0][47:24];
    @(posedge clk_sys);
    while (ofs_ready !== 1'b1)
      @(posedge clk_sys);
    #(4.0);
    ofs_valid = 1'b0;

    // the first response streams
    while (taps_seen < 508 && $realtime < 200000.0) begin
      reg_access(1'b0, 8'h01, 16'h0000);
      #(1000.0);
    end

    $display("%0d checks of the control outputs, %0d unknown, %0d taps streamed, %0d marked first", checks, unknown, taps_seen, firsts);
    if (taps_seen < 508)
      $display("ERROR the response did not stream");
    if (unknown == 0 && taps_seen >= 508)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
