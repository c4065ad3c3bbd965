`timescale 1ns/1ps

module cpi_tb;

  localparam int LAGS = cpi_pkg::LAGS;
  localparam int TAPS = cpi_pkg::TAPS;
  localparam int PASSES = cpi_pkg::PASSES;

  localparam real SYS_PERIOD = 15.625;
  localparam real REG_PERIOD = 62.5;
  localparam real SHIFT_PERIOD = 40.0;
  localparam real RESET_MIN = 250.0;
  localparam int LANE_CLEAR = 512;

  // inputs change this long after their clock edge
  localparam real SMP_DRIVE = 3.0;
  localparam real SYS_DRIVE = 4.0;
  localparam real REG_DRIVE = 15.0;

  // clk_smp cycles of smp_valid low after rst_smp_n is released
  localparam int SMP_QUIET = 6;

  // clk_smp cycles from the end of a reset to the start of a frame seeded through it
  localparam int CLEAR_LEAD = 48;

  // clk_smp cycles from a seed's offer to its planned frame start
  localparam int OFFER_LEAD = 300;
  localparam int HOLD_LEAD = 900;

  // lateness allowed on STATUS.folding after the planned fold end, in clk_smp cycles
  localparam int FOLD_SLACK = 96;

  // registers
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] SYMBOLS = 8'h02;
  localparam logic [7:0] LOOP = 8'h03;
  localparam logic [7:0] CHIP_RATIO = 8'h04;
  localparam logic [7:0] SCALE = 8'h05;
  localparam logic [7:0] FIRST_PATH = 8'h06;
  localparam logic [7:0] TAP_INDEX = 8'h07;
  localparam logic [7:0] TAP_I = 8'h08;
  localparam logic [7:0] TAP_Q = 8'h09;
  localparam logic [7:0] PEAK = 8'h0a;
  localparam logic [7:0] FIRST_INDEX = 8'h0b;
  localparam logic [7:0] RESPONSE_CYCLES = 8'h0c;
  localparam logic [7:0] FRAME_COUNT = 8'h0d;
  localparam logic [7:0] CODE0 = 8'h10;

  // status bits
  localparam int READY_BIT = 0;
  localparam int FOLDING_BIT = 1;
  localparam int CORRELATING_BIT = 3;
  localparam int STREAMING_BIT = 4;
  localparam int HOLD_BIT = 5;
  localparam int GAP_BIT = 6;
  localparam int SMP_RESET_BIT = 7;
  localparam int SYS_RESET_BIT = 8;

  // reset selections
  localparam int SMP = 1;
  localparam int SYS = 2;
  localparam int REG = 4;
  localparam int ALL = 7;

  // traffic phases for a reset
  localparam int FOLD = 0;
  localparam int COPY = 1;
  localparam int CORRELATION = 2;
  localparam int STREAM = 3;

  // ports
  logic clk_smp = 1'b0;
  logic clk_sys = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_shift = 1'b0;
  logic smp_valid = 1'b0;
  logic [71:0] smp_data = '0;
  logic ofs_valid = 1'b0;
  logic ofs_ready;
  logic [23:0] ofs_time = '0;
  logic [23:0] ofs_freq = '0;
  logic tap_valid;
  logic tap_ready = 1'b0;
  logic [31:0] tap_data;
  logic [8:0] tap_index;
  logic tap_first;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic [15:0] reg_rdata;
  logic rst_smp_n = 1'b1;
  logic rst_sys_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] test_domain = 2'b00;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  cpi dut (
    .clk_smp,
    .smp_valid,
    .smp_data,
    .clk_sys,
    .ofs_valid,
    .ofs_ready,
    .ofs_time,
    .ofs_freq,
    .tap_valid,
    .tap_ready,
    .tap_data,
    .tap_index,
    .tap_first,
    .clk_reg,
    .reg_req,
    .reg_ack,
    .reg_write,
    .reg_addr,
    .reg_wdata,
    .reg_rdata,
    .rst_smp_n,
    .rst_sys_n,
    .rst_reg_n,
    .clk_shift,
    .test_mode,
    .scan_en,
    .test_domain,
    .scan_in,
    .scan_out
  );

  // run settings
  string test_name = "workload";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  real smp_period = 12.019;
  logic settings_done = 1'b0;

  // random numbers
  int unsigned random_state = 1;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    int unsigned span;
    int unsigned value;

    span = high - low + 1;
    value = random32();
    return low + int'(value % span);
  endfunction

  // reporting
  int errors = 0;
  logic finished = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 50 && !finished)
      $display("%0.3f ns: ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    if (!finished)
      $display("%0.3f ns: %s", $realtime, text);
  endfunction

  // $finish takes effect at the end of the time step, so later lines are held back
  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void abort(string text);
    errors++;
    if (!finished)
      $display("%0.3f ns: ERROR %s", $realtime, text);
    finish_bench();
  endfunction

  // case files
  localparam int SMP_LINES_MAX = 65536;
  localparam int FRAMES_MAX = 16;
  localparam int TAP_LINES_MAX = FRAMES_MAX * LAGS;
  localparam int CFG_LINES_MAX = 128;

  // the top bit of each word marks a line that the file did not fill
  logic [72:0] smp_file [SMP_LINES_MAX];
  logic [44:0] tap_file [TAP_LINES_MAX];
  logic [64:0] seed_file [FRAMES_MAX];
  logic [32:0] plan_file [FRAMES_MAX];
  logic [48:0] info_file [FRAMES_MAX];
  logic [24:0] cfg_file [CFG_LINES_MAX];

  string case_name = "";
  int smp_lines = 0;
  int frames = 0;
  int cfg_lines = 0;
  int offer_cycle [FRAMES_MAX];
  int start_cycle [FRAMES_MAX];
  int frame_symbols [FRAMES_MAX];
  logic [15:0] frame_peak [FRAMES_MAX];
  logic [8:0] frame_first [FRAMES_MAX];
  logic [23:0] seed_time [FRAMES_MAX];
  logic [23:0] seed_freq [FRAMES_MAX];

  // register writes made before the seed of a later frame, as lines of the register list
  int frame_writes_first [FRAMES_MAX];
  int frame_writes_count [FRAMES_MAX];

  function automatic int fold_cycles(int symbols);
    return (LAGS * symbols + 5) / 6;
  endfunction

  function automatic string case_file(string name, string kind);
    return {case_dir, "/", name, ".", kind, ".hex"};
  endfunction

  task automatic load_case(string name);
    int tap_lines;
    int line;

    for (int i = 0; i < SMP_LINES_MAX; i++)
      smp_file[i] = {1'b1, 72'd0};
    for (int i = 0; i < TAP_LINES_MAX; i++)
      tap_file[i] = {1'b1, 44'd0};
    for (int i = 0; i < FRAMES_MAX; i++) begin
      seed_file[i] = {1'b1, 64'd0};
      plan_file[i] = {1'b1, 32'd0};
      info_file[i] = {1'b1, 48'd0};
    end
    for (int i = 0; i < CFG_LINES_MAX; i++)
      cfg_file[i] = {1'b1, 24'd0};

    $readmemh(case_file(name, "smp"), smp_file);
    $readmemh(case_file(name, "taps"), tap_file);
    $readmemh(case_file(name, "seed"), seed_file);
    $readmemh(case_file(name, "plan"), plan_file);
    $readmemh(case_file(name, "info"), info_file);
    $readmemh(case_file(name, "cfg"), cfg_file);

    smp_lines = 0;
    while (smp_lines < SMP_LINES_MAX && !smp_file[smp_lines][72])
      smp_lines++;
    tap_lines = 0;
    while (tap_lines < TAP_LINES_MAX && !tap_file[tap_lines][44])
      tap_lines++;
    frames = 0;
    while (frames < FRAMES_MAX && !info_file[frames][48])
      frames++;
    cfg_lines = 0;
    while (cfg_lines < CFG_LINES_MAX && !cfg_file[cfg_lines][24] && cfg_file[cfg_lines][23:0] != 24'hffffff)
      cfg_lines++;

    if (smp_lines == 0 || frames == 0)
      abort($sformatf("case %s: no samples or no frames in %s", name, case_dir));
    if (tap_lines != frames * LAGS)
      abort($sformatf("case %s: %0d tap lines for %0d frames", name, tap_lines, frames));
    if (cfg_lines == CFG_LINES_MAX || cfg_file[cfg_lines][24])
      abort($sformatf("case %s: the register list does not end with FFFFFF", name));

    // a group of writes ended by FFFFFF for each frame after the first, if any frame has writes
    for (int f = 0; f < FRAMES_MAX; f++) begin
      frame_writes_first[f] = 0;
      frame_writes_count[f] = 0;
    end
    line = cfg_lines + 1;
    for (int f = 1; f < FRAMES_MAX && line < CFG_LINES_MAX && !cfg_file[line][24]; f++) begin
      frame_writes_first[f] = line;
      while (line < CFG_LINES_MAX && !cfg_file[line][24] && cfg_file[line][23:0] != 24'hffffff)
        line++;
      if (line == CFG_LINES_MAX || cfg_file[line][24])
        abort($sformatf("case %s: the writes before frame %0d do not end with FFFFFF", name, f));
      frame_writes_count[f] = line - frame_writes_first[f];
      line++;
    end

    for (int f = 0; f < frames; f++) begin
      if (seed_file[f][64] || plan_file[f][32])
        abort($sformatf("case %s: frame %0d has no seed or no plan", name, f));
      offer_cycle[f] = int'(seed_file[f][63:48]);
      seed_freq[f] = seed_file[f][47:24];
      seed_time[f] = seed_file[f][23:0];
      start_cycle[f] = int'(plan_file[f][31:16]);
      frame_peak[f] = info_file[f][47:32];
      frame_first[f] = info_file[f][24:16];
      frame_symbols[f] = int'(info_file[f][15:0]);
      for (int i = 0; i < LAGS; i++) begin
        if (tap_file[f * LAGS + i][41:33] != 9'(i))
          abort($sformatf("case %s: frame %0d line %0d holds tap %0d", name, f, i, tap_file[f * LAGS + i][41:33]));
        if (tap_file[f * LAGS + i][32] != (9'(i) == frame_first[f]))
          abort($sformatf("case %s: frame %0d tap %0d disagrees with the first path %0d", name, f, i, frame_first[f]));
      end
    end

    case_name = name;
    note($sformatf("case %s: %0d frames, %0d sample cycles", name, frames, smp_lines));
  endtask

  // first-path search
  function automatic int tap_magnitude(logic [31:0] word);
    int in_phase;
    int quadrature;

    in_phase = int'($signed(word[15:0]));
    quadrature = int'($signed(word[31:16]));
    if (in_phase < 0)
      in_phase = -in_phase;
    if (quadrature < 0)
      quadrature = -quadrature;
    if (in_phase > quadrature)
      return in_phase + (quadrature >> 1);
    return quadrature + (in_phase >> 1);
  endfunction

  function automatic int search_first(int f, int fraction);
    int threshold;

    threshold = (int'(frame_peak[f]) * fraction) >> 8;
    for (int i = 0; i < LAGS; i++)
      if (tap_magnitude(tap_file[f * LAGS + i][31:0]) >= threshold)
        return i;
    return -1;
  endfunction

  // FIRST_PATH that puts the threshold just above a tap with a negative I ahead of the first path
  function automatic int edge_first_path(int f);
    int best;
    int best_margin;
    int threshold;
    int first;
    int margin;
    int peak;
    logic [31:0] word;

    peak = 0;
    for (int i = 0; i < LAGS; i++)
      if (tap_magnitude(tap_file[f * LAGS + i][31:0]) > peak)
        peak = tap_magnitude(tap_file[f * LAGS + i][31:0]);
    if (peak != int'(frame_peak[f]))
      fail($sformatf("case %s frame %0d: the largest tap magnitude is %0d, the model's peak %0d", case_name, f, peak, frame_peak[f]));

    best = -1;
    best_margin = 1 << 30;
    for (int fraction = 1; fraction < 256; fraction++) begin
      threshold = (peak * fraction) >> 8;
      first = search_first(f, fraction);
      for (int i = 0; i < first; i++) begin
        word = tap_file[f * LAGS + i][31:0];
        margin = threshold - tap_magnitude(word);
        if (word[15] && margin < best_margin) begin
          best = fraction;
          best_margin = margin;
        end
      end
    end
    return best;
  endfunction

  // the case's register list with FIRST_PATH set, and the first paths that follow from it
  function automatic void set_first_path(int fraction);
    int line;

    line = 0;
    while (line < cfg_lines && cfg_file[line][23:16] != FIRST_PATH)
      line++;
    if (line == cfg_lines) begin
      for (int i = cfg_lines + 1; i > 0; i--)
        cfg_file[i] = cfg_file[i - 1];
      cfg_lines++;
      line = 0;
    end
    cfg_file[line] = {1'b0, FIRST_PATH, 16'(fraction)};
    for (int f = 0; f < frames; f++) begin
      frame_first[f] = 9'(search_first(f, fraction));
      note($sformatf("case %s frame %0d: FIRST_PATH 0x%02x moves the first path to tap %0d", case_name, f, fraction, frame_first[f]));
    end
  endfunction

  // clocks
  logic shift_clock_on = 1'b0;
  logic reg_clock_stopped = 1'b0;

  // a part may run clk_reg below 16 MHz
  real reg_period = REG_PERIOD;
  real reg_rise_time = -1.0e9;

  initial begin
    wait (settings_done);
    #(smp_period * real'(random_range(0, 999)) / 1000.0);
    forever begin
      clk_smp = 1'b1;
      #(smp_period / 2.0);
      clk_smp = 1'b0;
      #(smp_period / 2.0);
    end
  end

  initial begin
    wait (settings_done);
    #(SYS_PERIOD * real'(random_range(0, 999)) / 1000.0);
    forever begin
      clk_sys = 1'b1;
      #(SYS_PERIOD / 2.0);
      clk_sys = 1'b0;
      #(SYS_PERIOD / 2.0);
    end
  end

  initial begin
    wait (settings_done);
    #(REG_PERIOD * real'(random_range(0, 999)) / 1000.0);
    forever begin
      wait (!reg_clock_stopped);
      clk_reg = 1'b1;
      reg_rise_time = $realtime;
      #(reg_period / 2.0);
      clk_reg = 1'b0;
      #(reg_period / 2.0);
    end
  end

  initial begin
    forever begin
      wait (shift_clock_on);
      clk_shift = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk_shift = 1'b0;
      #(SHIFT_PERIOD / 2.0);
    end
  end

  // resets
  real smp_assert_time = -1.0e9;
  real smp_release_time = -1.0e9;
  real sys_assert_time = -1.0e9;
  real sys_release_time = -1.0e9;
  real reg_release_time = -1.0e9;
  int ready_block_cycle = -1;

  function automatic void assert_reset(int which);
    if (which & SMP) begin
      rst_smp_n = 1'b0;
      smp_assert_time = $realtime;
    end
    if (which & SYS) begin
      rst_sys_n = 1'b0;
      sys_assert_time = $realtime;
    end
    if (which & REG)
      rst_reg_n = 1'b0;
    if (which & (SMP | SYS))
      ready_block_cycle = -1;
  endfunction

  function automatic void release_reset(int which);
    if (which & SMP) begin
      rst_smp_n = 1'b1;
      smp_release_time = $realtime;
    end
    if (which & SYS) begin
      rst_sys_n = 1'b1;
      sys_release_time = $realtime;
    end
    if (which & REG) begin
      rst_reg_n = 1'b1;
      reg_release_time = $realtime;
      shadow_reset();
      frame_count_base = streams_started;
      gap_known = 1'b0;
    end
  endfunction

  task automatic pulse_reset(int which, real length);
    assert_reset(which);
    #(length);
    release_reset(which);
  endtask

  // sample bus
  logic samples_on = 1'b0;
  logic drivers_frozen = 1'b0;
  logic gap_request = 1'b0;
  int driven_cycle = -1;
  int quiet_cycles = 0;
  int segment_base = 0;
  int segment_id = 0;
  int sample_shift = 0;

  // samples rounded to nearest on the shift, so that a scaled stream carries no DC offset
  function automatic logic [71:0] scale_samples(logic [71:0] word, int shift);
    logic [71:0] scaled;
    int value;

    if (shift == 0)
      return word;
    for (int part = 0; part < 12; part++) begin
      value = int'($signed(word[6 * part +: 6]));
      value = (value + (1 << (shift - 1))) >>> shift;
      scaled[6 * part +: 6] = 6'(value);
    end
    return scaled;
  endfunction

  initial begin
    wait (settings_done);
    forever begin
      int line;

      @(posedge clk_smp);
      #(SMP_DRIVE);
      if (!drivers_frozen) begin
        if (!rst_smp_n) begin
          smp_valid = 1'b0;
          driven_cycle = -1;
          quiet_cycles = SMP_QUIET;
        end else if (quiet_cycles > 0 || !samples_on || gap_request) begin
          if (quiet_cycles > 0)
            quiet_cycles--;
          else if (samples_on)
            gap_request = 1'b0;
          smp_valid = 1'b0;
          smp_data = {random32(), random32(), 8'(random32())};
        end else begin
          driven_cycle++;
          line = driven_cycle - segment_base;
          smp_valid = 1'b1;
          smp_data = (line >= 0 && line < smp_lines) ? scale_samples(smp_file[line][71:0], sample_shift) : 72'd0;
        end
      end
    end
  end

  // offset input
  logic seed_pending = 1'b0;
  logic [23:0] pending_time = '0;
  logic [23:0] pending_freq = '0;
  int pending_block = -1;
  int seeds_taken = 0;
  int seed_take_cycle = 0;
  real seed_take_time = 0.0;
  logic [23:0] seed_take_word = '0;

  // a train offers a new ofs_time in every clk_sys cycle
  logic train_on = 1'b0;
  logic [23:0] train_time = '0;
  int train_offers = 0;

  // a floating seed offers a frame of the loaded case with its time renewed in every cycle,
  // float_lead cycles ahead, so that it can be held at the port for any length of time.
  // its take moves the sample file under the frame
  logic float_on = 1'b0;
  logic float_expected = 1'b0;
  int float_frame = 0;
  int float_lead = 200;
  int float_base = 0;
  int float_start = 0;

  initial begin
    wait (settings_done);
    forever begin
      @(posedge clk_sys);
      #(SYS_DRIVE);
      if (!drivers_frozen) begin
        if (train_on) begin
          ofs_valid = 1'b1;
          ofs_time = train_time + 24'(256 * train_offers);
          ofs_freq = 24'(random32());
          train_offers++;
        end else if (float_on) begin
          float_base = driven_cycle + 1 + float_lead - start_cycle[float_frame];
          ofs_valid = 1'b1;
          ofs_time = shifted_time(float_frame, float_base);
          ofs_freq = seed_freq[float_frame];
        end else if (seed_pending) begin
          ofs_valid = 1'b1;
          ofs_time = pending_time;
          ofs_freq = pending_freq;
        end else begin
          ofs_valid = 1'b0;
          ofs_time = 24'(random32());
          ofs_freq = 24'(random32());
        end
      end
    end
  end

  function automatic void offer_seed(logic [23:0] time_word, logic [23:0] freq, int block_until);
    pending_time = time_word;
    pending_freq = freq;
    pending_block = block_until;
    seed_pending = 1'b1;
  endfunction

  // tap_ready: 0 always high, 1 random runs, 2 always low
  int ready_mode = 0;
  int ready_run = 0;

  initial begin
    wait (settings_done);
    forever begin
      @(posedge clk_sys);
      #(SYS_DRIVE);
      if (!drivers_frozen) begin
        if (ready_mode == 0) begin
          tap_ready = 1'b1;
        end else if (ready_mode == 2) begin
          tap_ready = 1'b0;
        end else if (ready_run > 0) begin
          ready_run--;
        end else begin
          tap_ready = (random32() % 3) != 0;
          ready_run = random_range(0, 6);
        end
      end
    end
  end

  // offset and tap port checks
  logic monitors_on = 1'b0;
  logic ready_last = 1'b0;
  logic seed_taken_last = 1'b0;
  int ready_rises = 0;

  // set while CTRL.enable is clear and a seed is held at the port
  logic ready_barred = 1'b0;
  int barred_cycle = 0;

  // set while ofs_ready must stay low, whether it rises or was never low
  logic ready_forbidden = 1'b0;
  logic forbidden_seen = 1'b0;
  string forbidden_reason = "";
  real forbidden_since = 0.0;

  // clk_smp edges since both fast domains left reset, and their count at the last rise of ofs_ready
  int clear_edges = 0;
  int ready_rise_edges = 0;

  always @(posedge clk_smp)
    clear_edges = (rst_smp_n && rst_sys_n) ? clear_edges + 1 : 0;

  int expect_frames [$];
  logic streams_lenient = 1'b0;
  int tap_next = 0;
  int stream_frame = -1;
  int stream_firsts = 0;
  int stream_mismatches = 0;
  int streams_started = 0;
  int streams_done = 0;
  int streams_cut = 0;
  logic tap_held = 1'b0;
  logic [41:0] held_word = '0;
  logic [31:0] stream_taps [LAGS];
  logic [31:0] last_stream_taps [LAGS];
  int last_stream_frame = -1;

  function automatic void check_offset_port();
    if (ofs_ready) begin
      if (!rst_sys_n)
        fail("ofs_ready is high at a clk_sys edge while rst_sys_n is asserted");
      else if (!rst_smp_n)
        fail("ofs_ready is high at a clk_sys edge while rst_smp_n is asserted");
      if (seed_taken_last)
        fail("ofs_ready is still high in the cycle after a seed was taken");
    end

    // rises that come too early
    if (ofs_ready && !ready_last) begin
      ready_rises++;
      ready_rise_edges = clear_edges;
      if ($realtime < smp_release_time + real'(LANE_CLEAR) * smp_period)
        fail($sformatf("ofs_ready rose %0.1f ns after rst_smp_n was released, before a 512-cycle lane clear can end", $realtime - smp_release_time));
      else if ($realtime < sys_assert_time + real'(LANE_CLEAR) * smp_period)
        fail($sformatf("ofs_ready rose %0.1f ns after rst_sys_n was asserted, before a 512-cycle lane clear can end", $realtime - sys_assert_time));
      else if (ready_block_cycle >= 0 && driven_cycle < ready_block_cycle)
        fail($sformatf("ofs_ready rose at sample cycle %0d, before the fold of the last seed can end at %0d", driven_cycle, ready_block_cycle));
      if (ready_barred)
        fail($sformatf("ofs_ready rose at sample cycle %0d with CTRL.enable clear since sample cycle %0d", driven_cycle, barred_cycle));
    end
    if (ofs_ready && ready_forbidden && !forbidden_seen) begin
      forbidden_seen = 1'b1;
      fail($sformatf("ofs_ready is high %0.1f ns after %s", $realtime - forbidden_since, forbidden_reason));
    end
    ready_last = ofs_ready;
    seed_taken_last = ofs_valid && ofs_ready;
    if (ofs_valid && ofs_ready) begin
      seeds_taken++;
      seed_pending = 1'b0;
      seed_take_cycle = driven_cycle;
      seed_take_time = $realtime;
      seed_take_word = ofs_time;
      ready_block_cycle = pending_block;
      if (float_on) begin
        float_on = 1'b0;
        float_start = float_base + start_cycle[float_frame];
        segment_base = float_base;
        ready_block_cycle = float_start + fold_cycles(frame_symbols[float_frame]) - 4;
        if (!float_expected)
          expect_frames.push_back(-1);
      end
    end
  endfunction

  function automatic void accept_tap(logic [8:0] index, logic first, logic [31:0] data);
    logic [44:0] expected;

    if (tap_next == 0) begin
      if (expect_frames.size() > 0) begin
        stream_frame = expect_frames.pop_front();
      end else begin
        stream_frame = -1;
        if (!streams_lenient)
          fail("a response streams while no frame is in flight");
      end
      streams_started++;
      stream_firsts = 0;
      stream_mismatches = 0;
    end

    if (index != 9'(tap_next)) begin
      fail($sformatf("tap %0d taken where tap %0d was due", index, tap_next));
      tap_next = int'(index);
    end
    if (tap_next >= LAGS) begin
      fail($sformatf("tap index %0d is past the response", tap_next));
      tap_next = LAGS - 1;
    end

    stream_taps[tap_next] = data;
    if (first)
      stream_firsts++;
    if (stream_frame >= 0) begin
      expected = tap_file[stream_frame * LAGS + tap_next];
      expected[32] = tap_next == int'(frame_first[stream_frame]);
      if (expected[32:0] != {first, data}) begin
        stream_mismatches++;
        if (stream_mismatches <= 6)
          fail($sformatf("case %s frame %0d tap %0d: expected I %0d Q %0d first %0d, seen I %0d Q %0d first %0d",
                         case_name, stream_frame, tap_next,
                         $signed(expected[15:0]), $signed(expected[31:16]), expected[32],
                         $signed(data[15:0]), $signed(data[31:16]), first));
      end
    end

    tap_next++;
    if (tap_next == LAGS) begin
      if (stream_firsts != 1)
        fail($sformatf("tap_first marked %0d taps of the response, not one", stream_firsts));
      if (stream_frame >= 0 && stream_mismatches > 0)
        fail($sformatf("case %s frame %0d: %0d of 508 taps differ from the model", case_name, stream_frame, stream_mismatches));
      else if (stream_frame >= 0)
        note($sformatf("case %s frame %0d: 508 taps equal the model", case_name, stream_frame));
      last_stream_taps = stream_taps;
      last_stream_frame = stream_frame;
      stream_frame = -1;
      tap_next = 0;
      streams_done++;
    end
  endfunction

  function automatic void check_tap_port();
    if (!rst_sys_n) begin
      if (tap_valid)
        fail("tap_valid is high while rst_sys_n is asserted");
      if (tap_next != 0) begin
        note($sformatf("response stream cut at tap %0d by the clk_sys reset", tap_next));
        tap_next = 0;
        stream_frame = -1;
        streams_cut++;
      end
      tap_held = 1'b0;
      return;
    end

    if (tap_held) begin
      if (!tap_valid)
        fail($sformatf("tap_valid fell while tap %0d was offered and not taken", held_word[41:33]));
      else if ({tap_index, tap_first, tap_data} != held_word)
        fail($sformatf("tap %0d changed while tap_ready was low", held_word[41:33]));
    end
    if (tap_valid && tap_ready)
      accept_tap(tap_index, tap_first, tap_data);
    tap_held = tap_valid && !tap_ready;
    held_word = {tap_index, tap_first, tap_data};
  endfunction

  always @(posedge clk_sys) begin
    if (monitors_on) begin
      check_offset_port();
      check_tap_port();
    end
  end

  function automatic void clear_monitors();
    expect_frames.delete();
    tap_next = 0;
    stream_frame = -1;
    tap_held = 1'b0;
    ready_block_cycle = -1;
    seed_taken_last = 1'b0;
    ready_last = 1'b0;
  endfunction

  // register port
  logic reg_dropped = 1'b0;
  logic [15:0] reg_result = '0;
  logic reg_req_last = 1'b0;
  logic reg_ack_last = 1'b0;
  int frame_count_base = 0;
  logic gap_known = 1'b0;
  logic gap_expected = 1'b0;

  logic [15:0] shadow_value [256];
  logic [15:0] shadow_mask [256];

  function automatic void shadow_reset();
    for (int a = 0; a < 256; a++) begin
      shadow_value[a] = 16'h0000;
      shadow_mask[a] = 16'hffff;
    end
    shadow_mask[STATUS] = 16'h0000;
    shadow_mask[TAP_I] = 16'h0000;
    shadow_mask[TAP_Q] = 16'h0000;
    shadow_mask[PEAK] = 16'h0000;
    shadow_mask[FIRST_INDEX] = 16'h0000;
    shadow_mask[RESPONSE_CYCLES] = 16'h0000;
    shadow_mask[FRAME_COUNT] = 16'h0000;
    shadow_mask[CTRL] = 16'h0003;
    shadow_mask[SYMBOLS] = 16'h00ff;
    shadow_value[SYMBOLS] = 16'h00ff;
    shadow_mask[LOOP] = 16'h00ff;
    shadow_value[LOOP] = 16'h00a4;
    shadow_value[CHIP_RATIO] = 16'h13b1;
    shadow_mask[SCALE] = 16'h0f03;
    shadow_value[SCALE] = 16'h0803;
    shadow_mask[FIRST_PATH] = 16'h00ff;
    shadow_value[FIRST_PATH] = 16'h0080;
    shadow_mask[TAP_INDEX] = 16'h01ff;
  endfunction

  function automatic logic listed(logic [7:0] addr);
    return addr <= FRAME_COUNT || (addr >= CODE0 && addr <= CODE0 + 8'd15);
  endfunction

  function automatic void shadow_write(logic [7:0] addr, logic [15:0] data);
    if (addr == STATUS) begin
      if (data[GAP_BIT]) begin
        gap_known = 1'b1;
        gap_expected = 1'b0;
      end
    end else if (listed(addr) && shadow_mask[addr] != 16'h0000) begin
      shadow_value[addr] = data & shadow_mask[addr];
    end
  endfunction

  function automatic void shadow_read(logic [7:0] addr, logic [15:0] data);
    if (shadow_mask[addr] != 16'h0000 && (data & shadow_mask[addr]) != shadow_value[addr])
      fail($sformatf("register 0x%02x reads 0x%04x, expected 0x%04x in the bits 0x%04x", addr, data, shadow_value[addr], shadow_mask[addr]));
    if (addr == STATUS && gap_known && data[GAP_BIT] != gap_expected)
      fail($sformatf("STATUS.gap reads %0d, expected %0d", data[GAP_BIT], gap_expected));
    if (addr == TAP_Q && shadow_mask[TAP_INDEX] != 16'h0000) begin
      if (shadow_value[TAP_INDEX] < 16'd507)
        shadow_value[TAP_INDEX]++;
      else if (shadow_value[TAP_INDEX] == 16'd507)
        shadow_value[TAP_INDEX] = 16'd0;
      else
        shadow_mask[TAP_INDEX] = 16'h0000;
    end
  endfunction

  always @(posedge clk_reg) begin
    if (monitors_on) begin
      if (reg_ack && !rst_reg_n)
        fail("reg_ack is high while rst_reg_n is asserted");
      if (reg_ack && reg_ack_last)
        fail("reg_ack is high for more than one clk_reg cycle");
      if (reg_ack && !reg_req_last)
        fail("reg_ack rose with no request");
    end
    reg_req_last = reg_req;
    reg_ack_last = reg_ack;
  end

  task automatic reg_tick();
    @(posedge clk_reg);
    #(REG_DRIVE);
  endtask

  // one process serves every access, so that its body is built once
  logic host_busy = 1'b0;
  logic host_go = 1'b0;
  logic host_write = 1'b0;
  logic [7:0] host_addr = '0;
  logic [15:0] host_data = '0;

  task automatic reg_access(logic write, logic [7:0] addr, logic [15:0] data);
    while (host_busy)
      wait (!host_busy);
    host_busy = 1'b1;
    host_write = write;
    host_addr = addr;
    host_data = data;
    host_go = 1'b1;
    wait (!host_go);
    host_busy = 1'b0;
  endtask

  initial begin
    wait (settings_done);
    forever begin
      int cycles;
      int sys_cycles;
      logic crossing;
      logic after_release;

      wait (host_go);
      reg_tick();
      while (!rst_reg_n)
        reg_tick();

      crossing = !host_write && host_addr == TAP_I;
      after_release = $realtime < reg_release_time + 3.0 * reg_period;
      reg_req = 1'b1;
      reg_write = host_write;
      reg_addr = host_addr;
      reg_wdata = host_write ? host_data : 16'(random32());
      reg_dropped = 1'b0;
      cycles = 0;
      sys_cycles = 0;

      forever begin
        reg_tick();
        cycles++;
        if (!rst_reg_n) begin
          reg_dropped = 1'b1;
          break;
        end
        if (reg_ack)
          break;
        if (!rst_sys_n || $realtime < sys_release_time + 4.0 * reg_period)
          sys_cycles = 0;
        else
          sys_cycles++;
        if ((!crossing && cycles >= 40) || (crossing && sys_cycles >= 60) || cycles >= 2000)
          abort($sformatf("register access to 0x%02x (%s) hangs after %0d clk_reg cycles", host_addr, host_write ? "write" : "read", cycles));
      end

      if (!reg_dropped) begin
        reg_result = reg_rdata;
        // the two-flop release of clk_reg's own reset can delay the first access by two cycles
        if (!crossing && cycles > (after_release ? 4 : 2))
          fail($sformatf("access to register 0x%02x took %0d clk_reg cycles, not two", host_addr, cycles));
        if (crossing && sys_cycles > 12)
          fail($sformatf("TAP_I read took %0d clk_reg cycles, more than 12", sys_cycles));
        if (crossing && !rst_sys_n && $realtime - sys_assert_time > 3.0 * reg_period)
          fail("TAP_I read acknowledged while clk_sys is in reset");
        if (host_write && reg_rdata != 16'h0000)
          fail($sformatf("reg_rdata is 0x%04x with the acknowledge of a write", reg_rdata));
        if (host_write)
          shadow_write(host_addr, host_data);
        else
          shadow_read(host_addr, reg_result);
      end

      reg_req = 1'b0;
      reg_write = 1'(random32());
      reg_addr = 8'(random32());
      reg_wdata = 16'(random32());
      host_go = 1'b0;
    end
  end

  task automatic write_register(logic [7:0] addr, logic [15:0] data);
    reg_access(1'b1, addr, data);
  endtask

  task automatic read_register(logic [7:0] addr, output logic [15:0] data);
    reg_access(1'b0, addr, 16'h0000);
    data = reg_result;
  endtask

  task automatic write_configuration();
    logic ctrl_written;

    ctrl_written = 1'b0;
    for (int i = 0; i < cfg_lines; i++) begin
      write_register(cfg_file[i][23:16], cfg_file[i][15:0]);
      if (cfg_file[i][23:16] == CTRL)
        ctrl_written = 1'b1;
    end
    if (!ctrl_written)
      write_register(CTRL, 16'h0001);
  endtask

  // frames of the loaded case
  function automatic logic [23:0] shifted_time(int f, int base);
    return {seed_time[f][23:8] + 16'(6 * base), seed_time[f][7:0]};
  endfunction

  task automatic offer_case_seeds(int count, int base, int id, logic first_now);
    for (int f = 0; f < count; f++) begin
      int taken;
      int latest;

      if (!(f == 0 && first_now)) begin
        wait (driven_cycle >= base + offer_cycle[f] || segment_id != id);
        if (segment_id != id)
          return;
        @(posedge clk_sys);
      end
      taken = seeds_taken;
      offer_seed(shifted_time(f, base), seed_freq[f], base + start_cycle[f] + fold_cycles(frame_symbols[f]) - 4);
      wait (seeds_taken > taken || segment_id != id);
      if (segment_id != id) begin
        seed_pending = 1'b0;
        return;
      end
      latest = base + start_cycle[f] - 16;
      if (seed_take_cycle > latest)
        fail($sformatf("case %s frame %0d: seed taken at sample cycle %0d, later than %0d", case_name, f, seed_take_cycle - base, start_cycle[f] - 16));
    end
  endtask

  task automatic start_case(int count, int base, logic first_now);
    segment_id++;
    segment_base = base;
    for (int f = 0; f < count; f++)
      expect_frames.push_back(f);
    fork
      offer_case_seeds(count, base, segment_id, first_now);
    join_none
  endtask

  task automatic wait_streams(int count, real limit_ns, string what);
    real deadline;

    deadline = $realtime + limit_ns;
    while (streams_done < count) begin
      if ($realtime > deadline)
        abort($sformatf("%s: %0d of %0d responses streamed within %0.0f us", what, streams_done, count, limit_ns / 1000.0));
      #(200.0);
    end
  endtask

  task automatic wait_expected(real limit_ns, string what);
    real deadline;

    deadline = $realtime + limit_ns;
    while (expect_frames.size() > 0 || tap_next != 0) begin
      if ($realtime > deadline)
        abort($sformatf("%s: %0d frames still expected after %0.0f us", what, expect_frames.size(), limit_ns / 1000.0));
      #(200.0);
    end
  endtask

  function automatic real frame_limit(int f, int base);
    int remaining;

    remaining = base + start_cycle[f] + fold_cycles(frame_symbols[f]) - driven_cycle;
    if (remaining < 0)
      remaining = 0;
    return real'(remaining) * smp_period + 150000.0;
  endfunction

  int last_response_cycles = 0;

  task automatic check_results(int f, logic count_frames);
    logic [15:0] value;

    read_register(PEAK, value);
    if (value != frame_peak[f])
      fail($sformatf("case %s frame %0d: PEAK reads %0d, the model gives %0d", case_name, f, value, frame_peak[f]));
    read_register(FIRST_INDEX, value);
    if (value[8:0] != frame_first[f])
      fail($sformatf("case %s frame %0d: FIRST_INDEX reads %0d, the model gives %0d", case_name, f, value[8:0], frame_first[f]));
    read_register(RESPONSE_CYCLES, value);
    last_response_cycles = int'(value);
    if (last_response_cycles < PASSES * 127 || last_response_cycles > PASSES * 131)
      fail($sformatf("RESPONSE_CYCLES reads %0d, outside %0d to %0d", last_response_cycles, PASSES * 127, PASSES * 131));
    if (count_frames) begin
      read_register(FRAME_COUNT, value);
      if (value != 16'(streams_started - frame_count_base))
        fail($sformatf("FRAME_COUNT reads %0d after %0d responses", value, streams_started - frame_count_base));
    end
    read_register(STATUS, value);
  endtask

  task automatic play_case(string name, int count, logic count_frames);
    load_case(name);
    play_loaded(count, count_frames);
  endtask

  task automatic play_loaded(int count, logic count_frames);
    int done;
    int base;

    if (count == 0 || count > frames)
      count = frames;
    done = streams_done;
    base = driven_cycle + 1;
    start_case(count, base, 1'b0);
    write_configuration();
    for (int f = 0; f < count; f++) begin
      wait_streams(done + f + 1, frame_limit(f, base), $sformatf("case %s frame %0d", case_name, f));
      check_results(f, count_frames);
    end
  endtask

  // power-on
  task automatic power_on();
    #(1.0 + real'(random_range(0, 20)));
    assert_reset(ALL);
    #(RESET_MIN);
    clear_monitors();
    monitors_on = 1'b1;
    #(real'(random_range(0, 40)));
    release_reset(ALL);
    samples_on = 1'b1;
  endtask

  task automatic measure_fold(int first, int planned, string what);
    int seen;
    int elapsed;
    logic high_seen;
    logic [15:0] value;

    wait (driven_cycle >= first + planned - 48);
    high_seen = 1'b0;
    forever begin
      read_register(STATUS, value);
      seen = driven_cycle;
      if (!value[FOLDING_BIT] || seen > first + planned + 400)
        break;
      high_seen = 1'b1;
    end
    elapsed = seen - first;
    if (!high_seen)
      fail($sformatf("%s: STATUS.folding was already low %0d cycles after the start, the fold is planned for %0d", what, elapsed, planned));
    else if (elapsed < planned - 2 || elapsed > planned + FOLD_SLACK)
      fail($sformatf("%s: STATUS.folding fell %0d cycles after the start, the fold is planned for %0d", what, elapsed, planned));
    else
      note($sformatf("%s: STATUS.folding fell %0d cycles after the start, fold planned for %0d cycles", what, elapsed, planned));
  endtask

  task automatic measure_folds(int base, int count);
    for (int f = 0; f < count; f++)
      measure_fold(base + start_cycle[f], fold_cycles(frame_symbols[f]), $sformatf("frame %0d", f));
  endtask

  // sustained workload
  task automatic test_workload();
    int base;
    int done;

    power_on();
    load_case("workload");
    ready_mode = 0;
    done = streams_done;
    base = driven_cycle + 1;
    start_case(frames, base, 1'b0);
    write_configuration();
    fork
      measure_folds(base, frames);
    join_none
    for (int f = 0; f < frames; f++) begin
      wait_streams(done + f + 1, frame_limit(f, base), $sformatf("workload frame %0d", f));
      check_results(f, 1'b1);
    end
    $display("FIGURE response_cycles %0d", last_response_cycles);
    $display("FIGURE tap_accumulators %0d", TAPS);
  endtask

  // loop gain at two signal levels
  localparam int LEVEL_SHIFT = 3;
  localparam logic [15:0] LOOP_OPEN = 16'h00ff;
  localparam logic [15:0] LOOP_FAST = 16'h0000;

  // seed placed a quarter chip early, in 1/256 chip
  localparam int SEED_ERROR = 64;

  function automatic real tap_projection(logic [31:0] word, logic [31:0] reference);
    real in_phase;
    real quadrature;
    real reference_i;
    real reference_q;

    in_phase = real'($signed(word[15:0]));
    quadrature = real'($signed(word[31:16]));
    reference_i = real'($signed(reference[15:0]));
    reference_q = real'($signed(reference[31:16]));
    return (in_phase * reference_i + quadrature * reference_q) / $sqrt(reference_i * reference_i + reference_q * reference_q);
  endfunction

  // timing error in chips of the path at tap 0, from the taps either side of it in its phase.
  // the triangle pulse puts the error's share of the path into tap 1 or tap 507, and the three taps add to the whole path
  function automatic real response_error(logic [31:0] taps [LAGS]);
    real early;
    real prompt;
    real late;

    if (taps[0] == 32'd0)
      return 0.0;
    prompt = tap_projection(taps[0], taps[0]);
    late = tap_projection(taps[1], taps[0]);
    early = tap_projection(taps[LAGS - 1], taps[0]);
    return (late - early) / (early + prompt + late);
  endfunction

  task automatic level_frame(int shift, logic [15:0] loop_setting, output real error);
    int base;

    sample_shift = shift;
    write_register(LOOP, loop_setting);
    repeat (8)
      reg_tick();
    base = driven_cycle + 1 + OFFER_LEAD - start_cycle[0];
    segment_id++;
    segment_base = base;
    expect_frames.push_back(-1);
    offer_seed(shifted_time(0, base) - 24'(SEED_ERROR), seed_freq[0], base + start_cycle[0] + fold_cycles(2) - 4);
    wait_expected(real'(OFFER_LEAD + fold_cycles(2)) * smp_period + 200000.0, $sformatf("level frame at shift %0d, LOOP 0x%02x", shift, loop_setting));
    error = response_error(last_stream_taps);
    note($sformatf("samples shifted by %0d, LOOP 0x%02x: tap 0 I %0d Q %0d, timing error %0.4f chip",
                   shift, loop_setting, $signed(last_stream_taps[0][15:0]), $signed(last_stream_taps[0][31:16]), error));
  endtask

  // the gain is the share of the seed's timing error, read from the response, that the loop removes at its
  // fastest setting. only symbol 0 updates the loop within a two-symbol frame, so the share follows its discriminator
  task automatic test_level();
    real error [2][2];
    real gain [2];
    real ratio;

    power_on();
    ready_mode = 0;
    load_case("workload");
    write_register(SYMBOLS, 16'h0001);
    write_register(SCALE, 16'h0000);
    write_configuration();

    for (int level = 0; level < 2; level++) begin
      level_frame(level * LEVEL_SHIFT, LOOP_OPEN, error[level][0]);
      level_frame(level * LEVEL_SHIFT, LOOP_FAST, error[level][1]);
      if (error[level][0] < 0.15 && error[level][0] > -0.15)
        abort($sformatf("open-loop timing error %0.4f chip at shift %0d is too small to measure a gain", error[level][0], level * LEVEL_SHIFT));
      gain[level] = (error[level][0] - error[level][1]) / error[level][0];
    end

    ratio = gain[0] / gain[1];
    $display("loop correction at full scale %0.4f, at 1/%0d scale %0.4f, ratio %0.2f", gain[0], 1 << LEVEL_SHIFT, gain[1], ratio);
    if (gain[0] < 0.05)
      fail($sformatf("the loop removes only %0.4f of the timing error at full scale", gain[0]));
    else if (gain[1] <= 0.0 || ratio > 2.0 || ratio < 0.5)
      fail($sformatf("loop gain at full scale is %0.2f times the gain at 1/%0d scale, outside 0.5 to 2", ratio, 1 << LEVEL_SHIFT));
  endtask

  // clock offsets at +40 and -40 ppm
  task automatic test_ppm();
    int fraction;
    int done;
    int base;
    int peak;
    int peak_tap;
    logic [31:0] taps [LAGS];
    logic [15:0] value;

    power_on();
    ready_mode = 1;
    play_case("ppm_plus", 0, 1'b1);

    load_case("ppm_minus");
    fraction = edge_first_path(0);
    if (fraction < 0)
      abort("case ppm_minus has no tap with a negative I ahead of its first path");
    set_first_path(fraction);
    play_loaded(0, 1'b1);

    // seed rate alone holds the path at tap 0
    ready_mode = 0;
    load_case("ppm_seed");
    done = streams_done;
    base = driven_cycle + 1;
    start_case(frames, base, 1'b0);
    write_configuration();
    for (int f = 0; f < frames; f++) begin
      // a path found late in the response delays the stream by up to 525 clk_sys
      // cycles of search, so a wrong first path is reported and not timed out
      wait_streams(done + f + 1, frame_limit(f, base) + 525.0 * SYS_PERIOD, $sformatf("case %s frame %0d", case_name, f));
      taps = last_stream_taps;
      check_results(f, 1'b1);

      peak = 0;
      peak_tap = 0;
      for (int i = 0; i < LAGS; i++) begin
        if (tap_magnitude(taps[i]) > peak) begin
          peak = tap_magnitude(taps[i]);
          peak_tap = i;
        end
      end
      read_register(FIRST_INDEX, value);
      if (peak_tap != 0 || value[8:0] != 9'd0)
        fail($sformatf("case %s frame %0d, transmitter %s: peak at tap %0d, FIRST_INDEX reads %0d, the path is at tap 0",
                       case_name, f, seed_freq[f][23] ? "slow" : "fast", peak_tap, value[8:0]));
      else
        note($sformatf("case %s frame %0d: peak %0d and first path at tap 0", case_name, f, peak));
    end
  endtask

  // register file
  task automatic check_register_file();
    logic [7:0] writable [$];
    logic [7:0] unused [$];
    logic [15:0] value;

    writable = '{CTRL, SYMBOLS, LOOP, CHIP_RATIO, SCALE, FIRST_PATH, TAP_INDEX};
    for (int m = 0; m < 16; m++)
      writable.push_back(CODE0 + 8'(m));
    unused = '{8'h0e, 8'h0f, 8'h20, 8'(random_range(8'h21, 8'hff))};

    foreach (writable[i]) begin
      write_register(writable[i], 16'(random32()));
      read_register(writable[i], value);
    end
    foreach (writable[i])
      read_register(writable[i], value);
    foreach (unused[i]) begin
      write_register(unused[i], 16'(random32()));
      read_register(unused[i], value);
    end
  endtask

  task automatic check_gap();
    logic [15:0] value;

    read_register(STATUS, value);
    gap_known = 1'b1;
    gap_expected = 1'b0;
    if (value[GAP_BIT])
      fail("STATUS.gap is set with no gap on smp_valid");
    gap_request = 1'b1;
    wait (!gap_request);
    repeat (4)
      reg_tick();
    gap_expected = 1'b1;
    read_register(STATUS, value);
    write_register(STATUS, 16'h0040);
    read_register(STATUS, value);
  endtask

  // a gap abandons a frame that waits for its first chip or folds
  task automatic abandon_by_gap(logic folding);
    int base;
    int taken;
    int target;
    int first;
    logic [15:0] value;

    taken = seeds_taken;
    base = driven_cycle + 1;
    first = base + start_cycle[0];
    start_case(1, base, 1'b0);
    wait (seeds_taken > taken);

    // the seed reaches clk_smp within 12 cycles of its handshake
    if (folding)
      target = first + random_range(8, fold_cycles(frame_symbols[0]) - 8);
    else
      target = random_range(seed_take_cycle + 16, first - 8);
    wait (driven_cycle >= target);
    expect_frames.delete();
    ready_block_cycle = -1;
    gap_request = 1'b1;
    wait (!gap_request);
    note($sformatf("smp_valid low for a cycle, %0d cycles from the planned start of frame 0", driven_cycle - first));

    repeat (4)
      reg_tick();
    gap_known = 1'b1;
    gap_expected = 1'b1;
    read_register(STATUS, value);
    if (value[FOLDING_BIT])
      fail($sformatf("STATUS 0x%04x still shows the frame folding after the gap", value));
    write_register(STATUS, 16'h0040);
  endtask

  task automatic test_seed_edges();
    int done;

    power_on();
    ready_mode = 1;
    play_case("seed_edges", 0, 1'b1);
    check_gap();

    // the replay needs the chip count to have stopped for each gap cycle
    abandon_by_gap(1'b0);
    abandon_by_gap(1'b1);
    done = streams_done;
    start_case(1, driven_cycle + 1, 1'b0);
    wait_streams(done + 1, frame_limit(0, segment_base), "seed_edges frame 0 after two gaps");
    check_results(0, 1'b1);

    check_register_file();
  endtask

  // response readback with the hold bit clear and set
  task automatic read_response(output logic [31:0] words [LAGS]);
    logic [15:0] low;
    logic [15:0] high;

    write_register(TAP_INDEX, 16'h0000);
    for (int i = 0; i < LAGS; i++) begin
      read_register(TAP_I, low);
      read_register(TAP_Q, high);
      words[i] = {high, low};
    end
    read_register(TAP_INDEX, low);
  endtask

  function automatic logic [31:0] model_tap(int f, int i);
    return tap_file[f * LAGS + i][31:0];
  endfunction

  task automatic test_readback();
    logic [31:0] words [LAGS];
    logic [15:0] value;
    int done;
    int started;
    int base;
    int from_first;
    int from_second;
    int held_streams;
    int hold_tap;
    int mismatches;
    logic [31:0] expected;

    power_on();
    ready_mode = 1;
    load_case("short");
    if (frames < 2)
      abort("case short needs two frames");

    // reads during the stream and across the next frame
    done = streams_done;
    started = streams_started;
    base = driven_cycle + 1;
    start_case(2, base, 1'b0);
    write_configuration();
    wait (streams_started > started);
    read_response(words);
    from_first = 0;
    from_second = 0;
    for (int i = 0; i < LAGS; i++) begin
      if (words[i] == model_tap(0, i))
        from_first++;
      else if (words[i] == model_tap(1, i))
        from_second++;
      else
        fail($sformatf("readback tap %0d is 0x%08x, neither frame's (0x%08x, 0x%08x)", i, words[i], model_tap(0, i), model_tap(1, i)));
    end
    note($sformatf("readback without hold: %0d taps of frame 0 and %0d of frame 1", from_first, from_second));
    wait_streams(done + 2, frame_limit(1, base), "short frame 1");
    check_results(1, 1'b1);

    // hold set while frame 0 streams
    done = streams_done;
    started = streams_started;
    base = driven_cycle + 1;
    start_case(2, base, 1'b0);
    hold_tap = random_range(1, 300);
    wait (streams_started > started && tap_next >= hold_tap || streams_done > done);
    held_streams = streams_started;
    note($sformatf("CTRL.hold set at tap %0d of the stream of frame 0", tap_next));
    write_register(CTRL, 16'h0003);
    do begin
      read_register(STATUS, value);
      if (value[HOLD_BIT] && streams_done == done)
        fail("hold granted while the stream of frame 0 is running");
    end while (!value[HOLD_BIT]);
    if (streams_started != held_streams)
      fail("the next response started after CTRL.hold was set during a stream, before the hold was granted");
    held_streams = streams_started;
    read_response(words);
    mismatches = 0;
    for (int i = 0; i < LAGS; i++) begin
      expected = last_stream_frame >= 0 ? model_tap(last_stream_frame, i) : last_stream_taps[i];
      if (words[i] != last_stream_taps[i] || words[i] != expected) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("held readback tap %0d is 0x%08x, streamed 0x%08x, model 0x%08x", i, words[i], last_stream_taps[i], expected));
      end
    end
    if (mismatches == 0)
      note($sformatf("held readback equals the %0d streamed taps of frame %0d", LAGS, last_stream_frame));
    read_register(STATUS, value);
    if (value[CORRELATING_BIT] || value[STREAMING_BIT])
      fail($sformatf("STATUS 0x%04x shows a response running while hold is granted", value));
    if (streams_started != held_streams)
      fail("a response streamed while hold was granted");
    write_register(CTRL, 16'h0001);
    do
      read_register(STATUS, value);
    while (value[HOLD_BIT]);
    wait_streams(done + 2, frame_limit(1, base), "short frame 1 after the hold");
    check_results(1, 1'b1);
  endtask

  // resets in traffic
  task automatic wait_for_phase(int phase, int base, int started, int done);
    int planned;
    int first;
    int rises;
    int target;

    planned = fold_cycles(frame_symbols[0]);
    first = base + start_cycle[0];
    case (phase)
      FOLD: begin
        target = first + random_range(8, planned - 8);
        wait (driven_cycle >= target);
      end
      COPY: begin
        target = first + planned + random_range(4, 400);
        wait (driven_cycle >= target);
      end
      CORRELATION: begin
        wait (driven_cycle >= first);
        rises = ready_rises;
        wait (ready_rises > rises);
        #(SYS_PERIOD * real'(random_range(200, 3500)));
      end
      default: begin
        target = random_range(2, 480);
        wait (streams_started > started && tap_next >= target || streams_done > done);
      end
    endcase
  endtask

  function automatic string reset_name(int which);
    case (which)
      SMP: return "rst_smp_n";
      SYS: return "rst_sys_n";
      REG: return "rst_reg_n";
      default: return "all resets";
    endcase
  endfunction

  function automatic string phase_name(int phase);
    case (phase)
      FOLD: return "fold";
      COPY: return "copy";
      CORRELATION: return "correlation";
      default: return "stream";
    endcase
  endfunction

  task automatic first_cycle_read(int which);
    logic [15:0] value;

    if (which & REG)
      read_register(CTRL, value);
    else
      read_register(STATUS, value);
  endtask

  task automatic reset_in_traffic(int which, int phase);
    int base;
    int started;
    int done;
    int replay;
    logic stream_running;

    started = streams_started;
    done = streams_done;
    base = driven_cycle + 1;
    start_case(1, base, 1'b0);
    wait_for_phase(phase, base, started, done);
    stream_running = streams_started > started && streams_done == done;
    note($sformatf("%s for %0.0f ns in the %s of frame 0", reset_name(which), RESET_MIN, phase_name(phase)));

    // what survives the reset
    if (which & SYS)
      expect_frames.delete();
    else if ((which & SMP) && !stream_running)
      expect_frames.delete();

    segment_id++;
    seed_pending = 1'b0;
    assert_reset(which);
    #(RESET_MIN);
    release_reset(which);

    // replay from a fresh chip count after clk_smp resets, with its seed in the first cycle
    if (phase == FOLD && which == REG) begin
      first_cycle_read(which);
      write_configuration();
    end else begin
      replay = (which & SMP) ? -offer_cycle[0] : driven_cycle + 1 - offer_cycle[0];
      start_case(1, replay, 1'b1);
      first_cycle_read(which);
      if (which & REG)
        write_configuration();
    end
    wait_expected(frame_limit(0, driven_cycle) + 120000.0, $sformatf("after %s", reset_name(which)));
    check_results(0, 1'b0);
  endtask

  task automatic long_reset_status(int which);
    logic [15:0] value;
    int bit_index;

    bit_index = (which == SMP) ? SMP_RESET_BIT : SYS_RESET_BIT;
    assert_reset(which);
    #(8.0 * REG_PERIOD);
    read_register(STATUS, value);
    if (!value[bit_index])
      fail($sformatf("STATUS 0x%04x does not show %s", value, reset_name(which)));
    #(4.0 * REG_PERIOD);
    release_reset(which);
    #(real'(LANE_CLEAR + 64) * smp_period + 16.0 * REG_PERIOD);
    read_register(STATUS, value);
    if (value[bit_index] || value[SMP_RESET_BIT] || !value[READY_BIT])
      fail($sformatf("STATUS reads 0x%04x after %s and its lane clear", value, reset_name(which)));
  endtask

  // a seed held from the first cycle after the reset is taken only after the lane clear,
  // and its frame, planned to start soon after, still matches the model
  task automatic seed_after_clear(int which);
    int start;
    int base;
    int taken;

    wait_expected(200000.0, {"before the seed through ", reset_name(which)});
    segment_id++;
    seed_pending = 1'b0;
    assert_reset(which);
    #(RESET_MIN / 2.0);
    if (which & SMP)
      start = LANE_CLEAR + CLEAR_LEAD - SMP_QUIET;
    else
      start = driven_cycle + int'(RESET_MIN / (2.0 * smp_period)) + LANE_CLEAR + CLEAR_LEAD;
    base = start - start_cycle[0];
    taken = seeds_taken;
    start_case(1, base, 1'b1);
    #(RESET_MIN / 2.0);
    release_reset(which);
    wait (seeds_taken > taken || clear_edges > 4 * LANE_CLEAR);
    if (seeds_taken == taken)
      fail($sformatf("no seed taken %0d clk_smp cycles after %s", clear_edges, reset_name(which)));
    else if (ready_rise_edges < LANE_CLEAR)
      fail($sformatf("ofs_ready rose %0d clk_smp cycles after %s, inside the %0d-cycle lane clear", ready_rise_edges, reset_name(which), LANE_CLEAR));
    else
      note($sformatf("ofs_ready rose %0d clk_smp cycles after %s", ready_rise_edges, reset_name(which)));
    wait_expected(frame_limit(0, base) + 120000.0, $sformatf("seed through %s", reset_name(which)));
    check_results(0, 1'b0);
  endtask

  task automatic check_reset_values();
    logic [15:0] value;
    logic [7:0] results [$];

    pulse_reset(REG, RESET_MIN);
    read_register(PEAK, value);
    for (int a = 0; a < 32; a++)
      read_register(8'(a), value);
    results = '{PEAK, FIRST_INDEX, RESPONSE_CYCLES, FRAME_COUNT};
    foreach (results[i]) begin
      read_register(results[i], value);
      if (value != 16'h0000)
        fail($sformatf("register 0x%02x reads 0x%04x after rst_reg_n, not 0", results[i], value));
    end
  endtask

  // what follows the refused seeds
  localparam int RISE_ONLY = 0;
  localparam int OFFER_AFTER = 1;
  localparam int HOLD_OVER = 2;

  // a new seed in every clk_sys cycle from the one in which the reset is asserted until
  // the lane clear is half done, none of which may be taken
  task automatic seeds_across_reset(int which, real phase, int follow);
    int taken;
    int offers;
    int base;
    real asserted;
    real released;
    real deadline;

    while (!ofs_ready)
      @(posedge clk_sys);
    @(posedge clk_sys);
    taken = seeds_taken;
    train_time = {16'(6 * (driven_cycle + OFFER_LEAD)), 8'(random32())};
    train_offers = 0;
    pending_block = -1;
    train_on = 1'b1;

    #(phase);
    assert_reset(which);
    asserted = $realtime;
    #(RESET_MIN);
    release_reset(which);
    #(real'(LANE_CLEAR / 2) * smp_period);

    // the held seed is the case's frame, offered while ofs_ready is still low
    if (follow == HOLD_OVER) begin
      base = driven_cycle + 1 + HOLD_LEAD - start_cycle[0];
      start_case(1, base, 1'b1);
    end
    train_on = 1'b0;
    @(posedge clk_sys);
    offers = train_offers;
    if (seeds_taken != taken) begin
      taken = seeds_taken;
      fail($sformatf("%s asserted %0.2f ns after a clk_sys edge: seed 0x%06x taken %0.1f ns after the assertion",
                     reset_name(which), phase, seed_take_word, seed_take_time - asserted));
    end

    released = (which & SMP) ? smp_release_time : sys_release_time;
    deadline = $realtime + real'(4 * LANE_CLEAR) * smp_period;
    while (!ofs_ready) begin
      if ($realtime > deadline)
        abort($sformatf("ofs_ready still low %0.0f ns after %s was released", $realtime - released, reset_name(which)));
      @(posedge clk_sys);
    end
    #(1.0);
    if (follow == HOLD_OVER && seeds_taken != taken + 1)
      fail($sformatf("%s: the held seed was not taken at the first edge with ofs_ready high", reset_name(which)));
    else if (follow != HOLD_OVER && seeds_taken != taken)
      fail($sformatf("%s: seed 0x%06x of the train taken when ofs_ready rose", reset_name(which), seed_take_word));
    note($sformatf("%s asserted %0.2f ns after a clk_sys edge: %0d seeds offered, ofs_ready rose %0.0f ns after the release",
                   reset_name(which), phase, offers, $realtime - released));

    if (follow == OFFER_AFTER) begin
      base = driven_cycle + 1 + OFFER_LEAD - start_cycle[0];
      start_case(1, base, 1'b1);
    end
    if (follow != RISE_ONLY) begin
      wait_expected(frame_limit(0, base) + 120000.0, $sformatf("the frame after %s", reset_name(which)));
      if (follow == HOLD_OVER && seed_take_word != shifted_time(0, base))
        fail($sformatf("seed 0x%06x taken when ofs_ready rose, 0x%06x was held", seed_take_word, shifted_time(0, base)));
      check_results(0, 1'b1);
    end
  endtask

  task automatic test_resets();
    int resets [5];
    int phases [5];

    power_on();
    ready_mode = 0;
    load_case("resets");
    write_configuration();

    resets = '{SMP, SYS, REG, REG, ALL};
    foreach (phases[i])
      phases[i] = random_range(FOLD, STREAM);
    phases[2] = FOLD;
    phases[3] = random_range(CORRELATION, STREAM);
    for (int i = 4; i > 0; i--) begin
      int j;
      int swap;

      j = random_range(0, i);
      swap = resets[i];
      resets[i] = resets[j];
      resets[j] = swap;
      swap = phases[i];
      phases[i] = phases[j];
      phases[j] = swap;
    end
    for (int i = 0; i < 5; i++)
      reset_in_traffic(resets[i], phases[i]);

    long_reset_status(SMP);
    long_reset_status(SYS);
    seed_after_clear(SMP);
    seed_after_clear(SYS);
    check_reset_values();

    write_configuration();
    for (int k = 0; k < 6; k++)
      seeds_across_reset(SMP, SYS_PERIOD * (real'(k) + 0.1 + 0.8 * real'(random_range(0, 1000)) / 1000.0) / 6.0,
                         k == 2 ? OFFER_AFTER : (k == 5 ? HOLD_OVER : RISE_ONLY));
    for (int k = 0; k < 2; k++)
      seeds_across_reset(SYS, SYS_PERIOD * (real'(k) + 0.1 + 0.8 * real'(random_range(0, 1000)) / 1000.0) / 2.0, RISE_ONLY);
  endtask

  // reset sweeps over the cycles of a transfer
  int configured_symbols = 1;
  int dynamic_start = 0;
  int dynamic_taken = 0;

  function automatic void offer_dynamic_seed(int lead, logic fresh_count);
    int window;
    logic [15:0] chip;

    dynamic_start = (fresh_count ? 0 : driven_cycle + 1) + lead;
    dynamic_taken = seeds_taken;
    window = random_range(0, 5);
    chip = 16'(6 * dynamic_start + window);
    offer_seed({chip, 8'(random32())}, 24'(random_range(-3000, 3000)), dynamic_start + fold_cycles(configured_symbols) - 4);
  endfunction

  task automatic wait_dynamic_take();
    wait (seeds_taken > dynamic_taken);
    if (seed_take_cycle > dynamic_start - 16)
      fail($sformatf("seed taken at sample cycle %0d, later than %0d", seed_take_cycle, dynamic_start - 16));
  endtask

  task automatic finish_sweep(string what, logic dynamic_frame);
    configured_symbols = 16;
    load_case("resets");
    write_configuration();
    if (dynamic_frame) begin
      wait_dynamic_take();
      expect_frames.push_back(-1);
      wait_expected(200000.0, {what, ", the frame after the sweep"});
    end
    start_case(1, driven_cycle + 1, 1'b0);
    wait_expected(frame_limit(0, segment_base) + 120000.0, {what, ", the replay"});
    check_results(0, 1'b0);
  endtask

  task automatic sweep_seed_handshake();
    power_on();
    ready_mode = 0;
    load_case("resets");
    write_configuration();
    configured_symbols = frame_symbols[0];
    offer_dynamic_seed(1300, 1'b0);

    for (int which = SMP; which <= SYS; which++) begin
      for (int k = 0; k < 24; k++) begin
        real wait_ns;

        wait_dynamic_take();
        wait_ns = 12.5 * real'(k) + real'(random_range(0, 1000)) / 1000.0;
        #(wait_ns);
        assert_reset(which);
        #(RESET_MIN);
        release_reset(which);
        offer_dynamic_seed(1300, which == SMP);
        first_cycle_read(which);
      end
    end
    finish_sweep("seed handshake sweep", 1'b1);
  endtask

  task automatic sweep_copy();
    int offsets [$];

    power_on();
    ready_mode = 0;
    load_case("resets");
    write_configuration();
    write_register(SYMBOLS, 16'h0000);
    configured_symbols = 1;
    for (int k = 0; k < 24; k++)
      offsets.push_back(k);
    repeat (4)
      offsets.push_back(random_range(24, 700));

    // the new symbol count must reach clk_smp before the first seed
    #(2000.0);
    offer_dynamic_seed(400, 1'b0);
    for (int which = SMP; which <= SYS; which++) begin
      foreach (offsets[k]) begin
        int end_cycle;

        wait_dynamic_take();
        end_cycle = dynamic_start + fold_cycles(configured_symbols);
        wait (driven_cycle >= end_cycle + offsets[k]);
        #(smp_period * real'(random_range(0, 999)) / 1000.0);
        assert_reset(which);
        #(RESET_MIN);
        release_reset(which);
        offer_dynamic_seed(1300, which == SMP);
        first_cycle_read(which);
      end
    end
    finish_sweep("copy sweep", 1'b1);
  endtask

  task automatic sweep_readback();
    logic [15:0] value;
    logic [31:0] expected;
    int tap;

    power_on();
    ready_mode = 0;
    play_case("resets", 0, 1'b0);
    configured_symbols = frame_symbols[0];

    for (int which = SYS; which <= REG; which += 2) begin
      for (int k = 0; k < 24; k++) begin
        real raised;

        tap = random_range(0, LAGS - 1);
        write_register(TAP_INDEX, 16'(tap));
        fork
          read_register(TAP_I, value);
          begin
            wait (reg_req);
            #(15.0 * real'(k) + real'(random_range(0, 1000)) / 1000.0);
            assert_reset(which);
            #(RESET_MIN);
            release_reset(which);
          end
        join
        if (which == SYS) begin
          expected = model_tap(0, tap);
          if (reg_dropped)
            fail("TAP_I read dropped by a clk_sys reset");
          else if (value != expected[15:0])
            fail($sformatf("TAP_I of tap %0d read across rst_sys_n is 0x%04x, the response holds 0x%04x", tap, value, expected[15:0]));
          read_register(TAP_Q, value);
          if (value != expected[31:16])
            fail($sformatf("TAP_Q of tap %0d read across rst_sys_n is 0x%04x, the response holds 0x%04x", tap, value, expected[31:16]));
        end else begin
          expected = model_tap(0, 0);
          read_register(TAP_I, value);
          if (value != expected[15:0])
            fail($sformatf("TAP_I after rst_reg_n is 0x%04x, tap 0 holds 0x%04x", value, expected[15:0]));
        end
      end
    end

    // configuration transfers
    write_configuration();
    for (int which = SMP; which <= SYS; which++) begin
      for (int k = 0; k < 12; k++) begin
        write_register(SYMBOLS, 16'(random_range(0, 255)));
        #(15.0 * real'(k) + real'(random_range(0, 1000)) / 1000.0);
        pulse_reset(which, RESET_MIN);
        #(1000.0);
      end
    end
    finish_sweep("readback and configuration sweep", 1'b0);
    config_between_frames();
    enable_cleared_in_fold();
  endtask

  // a SYMBOLS write made while a frame runs is taken when the front end goes idle,
  // so the next frame uses it even with its seed already waiting at the port
  task automatic config_between_frames();
    int first;

    write_register(SYMBOLS, 16'h0000);
    configured_symbols = 1;
    #(2000.0);
    offer_dynamic_seed(400, 1'b0);
    wait_dynamic_take();
    expect_frames.push_back(-1);
    first = dynamic_start;

    wait (driven_cycle >= first + 8);
    write_register(SYMBOLS, 16'h000f);
    configured_symbols = 16;
    offer_dynamic_seed(first + fold_cycles(1) + 1300 - driven_cycle - 1, 1'b0);
    note($sformatf("SYMBOLS 0x000f written at sample cycle %0d of a one-symbol frame, next seed planned for %0d", driven_cycle - first, dynamic_start));
    wait_dynamic_take();
    expect_frames.push_back(-1);
    measure_fold(dynamic_start, fold_cycles(16), "frame seeded after a SYMBOLS write in the previous fold");
    wait_expected(400000.0, "configuration between frames");
  endtask

  // clk_sys cycles from the end of a fold to the end of its stream when the copy macro is free:
  // the copy, the response at TAPS accumulators, the first-path search and the stream
  localparam int PASSES_PER_CLASS = cpi_pkg::PASSES_PER_CLASS;
  localparam int RESPONSE_DOCUMENTED = LAGS * PASSES_PER_CLASS + 127 - (PASSES_PER_CLASS - 1) * TAPS + 6;
  localparam int AFTER_FOLD = 520 + RESPONSE_DOCUMENTED + 525 + LAGS;

  // CTRL.enable cleared early in a fold is taken when the front end goes idle, so the seed
  // held at the port must wait through the copy, the response and well beyond
  task automatic enable_cleared_in_fold();
    int first;
    int fold_end;
    int base;
    int taken;
    real cleared;
    real hold_end;
    real enabled;
    logic [15:0] value;

    offer_dynamic_seed(400, 1'b0);
    wait_dynamic_take();
    expect_frames.push_back(-1);
    first = dynamic_start;
    fold_end = first + fold_cycles(configured_symbols);

    wait (driven_cycle >= first + 8);
    write_register(CTRL, 16'h0000);
    cleared = $realtime;
    barred_cycle = driven_cycle;
    ready_barred = 1'b1;
    offer_dynamic_seed(fold_end + 1300 - driven_cycle - 1, 1'b0);
    note($sformatf("CTRL.enable cleared at sample cycle %0d of a %0d-cycle fold, next seed held at the port", driven_cycle - first, fold_end - first));

    // twice the time to the end of the stream
    wait (driven_cycle >= fold_end);
    hold_end = $realtime + 2.0 * real'(AFTER_FOLD) * SYS_PERIOD;
    while ($realtime < hold_end && seeds_taken == dynamic_taken)
      #(200.0);

    // what becomes of a seed taken here is not specified, so the run ends
    if (seeds_taken != dynamic_taken)
      abort($sformatf("seed taken at sample cycle %0d, %0d cycles after the fold end, with CTRL.enable clear", seed_take_cycle, seed_take_cycle - fold_end));
    read_register(STATUS, value);
    if (value[READY_BIT])
      fail($sformatf("STATUS 0x%04x shows ready with CTRL.enable clear", value));
    else
      note($sformatf("no seed taken in the %0.0f us after CTRL.enable was cleared", ($realtime - cleared) / 1000.0));
    wait_expected(200000.0, "the frames after CTRL.enable was cleared");

    // the held seed becomes the case's frame 0, which must run once CTRL.enable is set
    base = driven_cycle + 1 - offer_cycle[0];
    taken = seeds_taken;
    start_case(1, base, 1'b1);
    ready_barred = 1'b0;
    write_register(CTRL, 16'h0001);
    enabled = $realtime;
    wait (seeds_taken > taken);
    note($sformatf("seed taken %0.0f ns after CTRL.enable was set", seed_take_time - enabled));
    wait_expected(frame_limit(0, base) + 120000.0, "the frame seeded after CTRL.enable was set again");
    check_results(0, 1'b0);
  endtask

  // test mode
  localparam real CAPTURE_TIME = 24.0 * SHIFT_PERIOD;

  task automatic hold_outputs(logic [1:0] domain);
    logic [43:0] sys_outputs;
    logic [16:0] reg_outputs;
    logic [8:0] index;
    int steps;
    real capture_end;

    sys_outputs = {ofs_ready, tap_valid, tap_data, tap_index, tap_first};
    reg_outputs = {reg_ack, reg_rdata};
    index = tap_index;
    steps = 0;
    capture_end = $realtime + CAPTURE_TIME;
    while ($realtime < capture_end) begin
      @(posedge clk_shift or negedge clk_shift or posedge clk_smp or posedge clk_sys);
      if (tap_index != index)
        steps++;
      index = tap_index;
      if (domain != 2'b10 && {ofs_ready, tap_valid, tap_data, tap_index, tap_first} != sys_outputs)
        fail($sformatf("clk_sys outputs changed while capturing domain %b", domain));
      if (domain != 2'b11 && {reg_ack, reg_rdata} != reg_outputs)
        fail($sformatf("clk_reg outputs changed while capturing domain %b", domain));
    end

    // each clk_sys pulse takes at most one tap
    if (domain == 2'b10 && steps > 2)
      fail($sformatf("tap_index stepped %0d times in a clk_sys capture of two pulses", steps));
    else if (domain == 2'b10)
      note($sformatf("tap_index stepped %0d times in the clk_sys capture", steps));
  endtask

  // a read held over the capture, answered only when clk_reg's domain captures
  task automatic request_in_capture(logic [1:0] domain);
    int cycles;

    @(posedge clk_shift);
    #(SHIFT_PERIOD / 4.0);
    reg_write = 1'b0;
    reg_addr = CTRL;
    reg_req = 1'b1;
    cycles = 0;
    while (real'(cycles + 3) * SHIFT_PERIOD < CAPTURE_TIME && !(domain == 2'b11 && reg_ack)) begin
      @(posedge clk_shift);
      #(SHIFT_PERIOD / 4.0);
      cycles++;
    end
    if (domain == 2'b11 && reg_ack)
      note($sformatf("read in the clk_reg capture acknowledged after %0d clk_shift cycles", cycles));
    reg_req = 1'b0;
  endtask

  task automatic shift(int cycles);
    repeat (cycles) begin
      @(posedge clk_shift);
      #(SHIFT_PERIOD / 4.0);
      scan_in = 8'(random32());
    end
  endtask

  task automatic test_scan_modes();
    logic [1:0] domains [$];
    int base;
    real deadline;

    // the response waits at tap 0 with tap_ready low, so that taps flow in test mode
    power_on();
    ready_mode = 2;
    load_case("short");
    base = driven_cycle + 1;
    start_case(1, base, 1'b0);
    write_configuration();
    deadline = $realtime + frame_limit(0, base);
    while (!tap_valid) begin
      if ($realtime > deadline)
        abort("case short frame 0: no tap offered");
      #(200.0);
    end

    // the result may reach clk_reg up to ten cycles after the stream starts
    repeat (10)
      reg_tick();
    check_results(0, 1'b0);

    // functional state is not judged from here until the next reset
    monitors_on = 1'b0;
    drivers_frozen = 1'b1;
    tap_ready = 1'b1;
    shift_clock_on = 1'b1;
    @(posedge clk_shift);
    #(SHIFT_PERIOD / 4.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift(32);

    domains = '{2'b01, 2'b10, 2'b11};
    for (int i = 2; i > 0; i--) begin
      int j;
      logic [1:0] swap;

      j = random_range(0, i);
      swap = domains[i];
      domains[i] = domains[j];
      domains[j] = swap;
    end
    foreach (domains[i]) begin
      test_domain = domains[i];
      shift(8);
      @(posedge clk_shift);
      #(5.0 + real'(random_range(0, 2500)) / 100.0);
      scan_en = 1'b0;
      fork
        hold_outputs(domains[i]);
        request_in_capture(domains[i]);
      join
      @(posedge clk_shift);
      #(5.0 + real'(random_range(0, 2500)) / 100.0);
      scan_en = 1'b1;
      shift(24);
    end

    // back to functional mode through a reset
    @(posedge clk_shift);
    #(SHIFT_PERIOD / 4.0);
    test_domain = 2'b00;
    scan_en = 1'b0;
    shift(8);
    test_mode = 1'b0;
    shift(4);
    shift_clock_on = 1'b0;
    assert_reset(ALL);
    drivers_frozen = 1'b0;
    #(RESET_MIN);
    clear_monitors();
    monitors_on = 1'b1;
    release_reset(ALL);
    ready_mode = 0;
    play_case("short", 1, 1'b1);
  endtask

  // parts of the config and crossings runs, each from power-on
  string part = "";
  localparam int FLOAT_LEAD = 200;
  localparam real FRAMES_LIMIT = 800000.0;

  function automatic logic part_chosen(string name);
    if (part != "" && part != name)
      return 1'b0;
    note($sformatf("part %s", name));
    return 1'b1;
  endfunction

  function automatic logic part_named(string name);
    if (part != name)
      return 1'b0;
    note($sformatf("part %s", name));
    return 1'b1;
  endfunction

  task automatic begin_part(string name);
    float_on = 1'b0;
    seed_pending = 1'b0;
    ready_barred = 1'b0;
    ready_forbidden = 1'b0;
    reg_clock_stopped = 1'b0;
    reg_period = REG_PERIOD;
    power_on();
    ready_mode = 0;
    load_case(name);
    write_configuration();
  endtask

  function automatic void offer_float(int f, int lead, logic expected);
    float_frame = f;
    float_lead = lead;
    float_expected = expected;
    float_on = 1'b1;
    if (expected)
      expect_frames.push_back(f);
  endfunction

  // a held seed must be taken 10 us after the frames ahead of it have streamed, at the latest
  task automatic wait_float_take(string what);
    real settled;

    settled = -1.0;
    while (float_on) begin
      if (expect_frames.size() > (float_expected ? 1 : 0) || tap_next != 0)
        settled = -1.0;
      else if (settled < 0.0)
        settled = $realtime;
      else if ($realtime > settled + 10000.0)
        abort($sformatf("%s: seed not taken 10 us after the frames ahead of it have streamed", what));
      #(100.0);
    end
    note($sformatf("%s: seed taken at sample cycle %0d, frame of case %s starts at %0d", what, seed_take_cycle, case_name, float_start));
  endtask

  task automatic wait_ready(real limit_ns, string what);
    real deadline;

    deadline = $realtime + limit_ns;
    while (!ofs_ready) begin
      if ($realtime > deadline)
        abort($sformatf("%s: ofs_ready still low after %0.0f us", what, limit_ns / 1000.0));
      @(posedge clk_sys);
    end
  endtask

  task automatic wait_status(int bit_index, real limit_ns, string what);
    logic [15:0] value;
    real deadline;

    deadline = $realtime + limit_ns;
    do begin
      read_register(STATUS, value);
      if (!value[bit_index] && $realtime > deadline)
        abort($sformatf("%s: STATUS bit %0d still clear after %0.0f us", what, bit_index, limit_ns / 1000.0));
    end while (!value[bit_index]);
  endtask

  task automatic write_frame_configuration(int f);
    for (int i = 0; i < frame_writes_count[f]; i++)
      write_register(cfg_file[frame_writes_first[f] + i][23:16], cfg_file[frame_writes_first[f] + i][15:0]);
  endtask

  // the register list of the case with ofs_ready barred, then CTRL.enable
  task automatic enable_after_reset();
    for (int i = 0; i < cfg_lines; i++)
      write_register(cfg_file[i][23:16], cfg_file[i][15:0]);
    ready_forbidden = 1'b0;
    write_register(CTRL, 16'h0001);
  endtask

  function automatic void forbid_ready(string reason, real since);
    ready_forbidden = 1'b1;
    forbidden_seen = 1'b0;
    forbidden_reason = reason;
    forbidden_since = since;
  endfunction

  // the clock stops low at the end of its current period
  task automatic stop_reg_clock();
    reg_clock_stopped = 1'b1;
    #(REG_PERIOD);
  endtask

  task automatic expect_ready_fall(logic [7:0] addr);
    real limit;

    limit = $realtime - REG_DRIVE + 4.0 * REG_PERIOD;
    while ($realtime < limit) begin
      @(posedge clk_sys);
      if (!ofs_ready)
        return;
    end
    fail($sformatf("ofs_ready still high four clk_reg cycles after a write of register 0x%02x was acknowledged", addr));
  endtask

  // writes to an idle block, the seed offered five clk_reg cycles after the last acknowledge
  task automatic config_idle_writes();
    begin_part("reconfig");
    offer_float(0, FLOAT_LEAD, 1'b1);
    wait_float_take("idle writes, frame 0");
    wait_expected(FRAMES_LIMIT, "idle writes, frame 0");
    check_results(0, 1'b1);
    wait_ready(20000.0, "idle writes");

    for (int i = 0; i < frame_writes_count[1]; i++) begin
      logic [7:0] addr;

      addr = cfg_file[frame_writes_first[1] + i][23:16];
      write_register(addr, cfg_file[frame_writes_first[1] + i][15:0]);
      fork
        automatic logic [7:0] written = addr;
        expect_ready_fall(written);
      join_none
    end
    repeat (5)
      reg_tick();
    offer_float(1, FLOAT_LEAD, 1'b1);
    wait_float_take("idle writes, frame 1");
    wait_expected(FRAMES_LIMIT, "idle writes, frame 1");
    check_results(1, 1'b1);
  endtask

  // LOOP and SCALE written while frame A waits for its first chip, 3,000 chips after its seed,
  // with the seed of frame B held at the port from the last acknowledge on
  task automatic config_busy_writes();
    int first;

    begin_part("reconfig");
    offer_float(0, 500, 1'b1);
    wait_float_take("busy writes, frame A");
    first = float_start;
    repeat (20)
      reg_tick();
    write_frame_configuration(1);
    note($sformatf("LOOP and SCALE written by sample cycle %0d, frame A starts at %0d", driven_cycle, first));
    offer_float(1, FLOAT_LEAD, 1'b1);
    wait_float_take("busy writes, frame B");
    wait_expected(FRAMES_LIMIT, "busy writes");
    check_results(1, 1'b1);
  endtask

  // CTRL written 1, 1, 1 and 0 while frame A correlates and the copy of frame B waits for the
  // copy macro, after which no seed may be taken
  task automatic config_enable_race();
    int taken;
    int target;
    int started;
    real cleared;
    logic [15:0] value;

    begin_part("short");
    started = streams_started;
    offer_float(0, FLOAT_LEAD, 1'b1);
    wait_float_take("enable race, frame A");
    offer_float(1, FLOAT_LEAD, 1'b1);
    wait_float_take("enable race, frame B");
    target = float_start + fold_cycles(frame_symbols[1]) + 64;
    wait (driven_cycle >= target);
    read_register(STATUS, value);
    if (!value[CORRELATING_BIT] || streams_started != started)
      fail($sformatf("enable race: STATUS reads 0x%04x after the fold of frame B, frame A is not correlating", value));

    repeat (3)
      write_register(CTRL, 16'h0001);
    write_register(CTRL, 16'h0000);
    repeat (4)
      reg_tick();
    cleared = $realtime;
    ready_barred = 1'b1;
    barred_cycle = driven_cycle;
    forbid_ready("CTRL.enable was cleared and four clk_reg cycles passed", cleared);
    taken = seeds_taken;
    offer_float(0, FLOAT_LEAD, 1'b0);
    wait_expected(FRAMES_LIMIT, "enable race, frames A and B");
    #(10000.0);
    ready_barred = 1'b0;
    ready_forbidden = 1'b0;
    if (seeds_taken != taken) begin
      fail($sformatf("enable race: seed taken at sample cycle %0d, %0.1f us after CTRL.enable was cleared", seed_take_cycle, (seed_take_time - cleared) / 1000.0));
      return;
    end
    note($sformatf("no seed taken in the %0.0f us after CTRL.enable was cleared", ($realtime - cleared) / 1000.0));

    float_expected = 1'b1;
    expect_frames.push_back(0);
    write_register(CTRL, 16'h0001);
    wait_float_take("enable race, frame after CTRL.enable is set again");
    wait_expected(FRAMES_LIMIT, "enable race, frame after CTRL.enable is set again");
    check_results(0, 1'b1);
  endtask

  // four frames back to back, each seed held at the port until taken. the writes made while the
  // second frame waits for its first chip must reach the third and fourth frames in both domains
  task automatic config_back_to_back();
    begin_part("reconfig");
    write_frame_configuration(1);
    repeat (40)
      reg_tick();
    offer_float(1, FLOAT_LEAD, 1'b1);
    wait_float_take("back to back, first frame");
    offer_float(1, FLOAT_LEAD, 1'b1);
    wait_float_take("back to back, second frame");
    write_frame_configuration(2);
    note($sformatf("SCALE, FIRST_PATH and the code written by sample cycle %0d, the second frame starts at %0d", driven_cycle, float_start));
    offer_float(2, FLOAT_LEAD, 1'b1);
    wait_float_take("back to back, third frame");
    offer_float(2, FLOAT_LEAD, 1'b1);
    wait_float_take("back to back, fourth frame");
    wait_expected(FRAMES_LIMIT, "back to back");
    check_results(2, 1'b1);
  endtask

  // SCALE, FIRST_PATH and the code written 20 clk_reg cycles after the seed, while the frame
  // folds and the back end is idle
  task automatic config_fold_writes();
    int first;

    begin_part("reconfig");
    write_frame_configuration(1);
    repeat (40)
      reg_tick();
    offer_float(1, 64, 1'b1);
    wait_float_take("fold writes, folded frame");
    first = float_start;
    repeat (20)
      reg_tick();
    if (driven_cycle < first)
      fail($sformatf("fold writes: sample cycle %0d, the fold starts at %0d", driven_cycle, first));
    write_frame_configuration(2);
    if (driven_cycle >= first + fold_cycles(frame_symbols[1]))
      fail($sformatf("fold writes: the writes end at sample cycle %0d, after the fold", driven_cycle));
    offer_float(2, FLOAT_LEAD, 1'b1);
    wait_float_take("fold writes, next frame");
    wait_expected(FRAMES_LIMIT, "fold writes");
    check_results(2, 1'b1);
  endtask

  task automatic test_config();
    if (part_chosen("idle_writes"))
      config_idle_writes();
    if (part_chosen("busy_writes"))
      config_busy_writes();
    if (part_chosen("enable_race"))
      config_enable_race();
    if (part_chosen("back_to_back"))
      config_back_to_back();
    if (part_chosen("fold_writes"))
      config_fold_writes();
  endtask

  // rst_reg_n for 7 us with ofs_ready high and a seed offered from six clk_sys cycles after the assertion
  task automatic reg_reset_idle();
    int taken;
    real asserted;

    begin_part("reconfig");
    wait_ready(20000.0, "rst_reg_n with ofs_ready high");
    @(posedge clk_reg);
    #(real'(random_range(0, 600)) / 10.0);
    assert_reset(REG);
    asserted = $realtime;
    #(6.0 * SYS_PERIOD);
    forbid_ready("rst_reg_n was asserted", asserted);
    taken = seeds_taken;
    offer_float(0, FLOAT_LEAD, 1'b0);
    #(7000.0 - 6.0 * SYS_PERIOD);
    release_reset(REG);
    #(10000.0);
    if (seeds_taken != taken) begin
      ready_forbidden = 1'b0;
      fail($sformatf("seed taken %0.1f us after rst_reg_n was asserted, CTRL.enable not written since", (seed_take_time - forbidden_since) / 1000.0));
      return;
    end

    float_expected = 1'b1;
    expect_frames.push_back(0);
    enable_after_reset();
    wait_float_take("the seed held through rst_reg_n");
    wait_expected(FRAMES_LIMIT, "the seed held through rst_reg_n");
    check_results(0, 1'b1);
  endtask

  // rst_reg_n while a frame folds, released in the fold or after the copy. the frame keeps the
  // configuration of its seed, and the next seed waits for CTRL.enable to be written again
  task automatic reg_reset_frame(logic after_copy);
    int taken;
    int first;
    int fold_end;
    real asserted;
    string what;

    what = after_copy ? "rst_reg_n from the fold to after the copy" : "rst_reg_n in the fold";
    begin_part("reconfig");
    offer_float(0, FLOAT_LEAD, 1'b1);
    wait_float_take(what);
    first = float_start;
    fold_end = first + fold_cycles(frame_symbols[0]);
    wait (driven_cycle >= first + 40);
    assert_reset(REG);
    asserted = $realtime;
    #(6.0 * SYS_PERIOD);
    forbid_ready("rst_reg_n was asserted", asserted);
    taken = seeds_taken;
    offer_float(0, FLOAT_LEAD, 1'b0);
    if (after_copy)
      wait (driven_cycle >= fold_end + 1000);
    else
      #(1000.0);
    release_reset(REG);
    note($sformatf("%s: released at sample cycle %0d, the fold ends at %0d", what, driven_cycle, fold_end));
    wait_expected(FRAMES_LIMIT, {what, ", the frame in flight"});
    #(10000.0);
    if (seeds_taken != taken) begin
      ready_forbidden = 1'b0;
      fail($sformatf("%s: seed taken %0.1f us after the assertion, CTRL.enable not written since", what, (seed_take_time - forbidden_since) / 1000.0));
      return;
    end

    float_expected = 1'b1;
    expect_frames.push_back(0);
    enable_after_reset();
    wait_float_take({what, ", the next seed"});
    wait_expected(FRAMES_LIMIT, {what, ", the next frame"});
    check_results(0, 1'b1);
  endtask

  // rst_smp_n or rst_sys_n of 250 ns with clk_reg stopped, each made twice with one configuration
  // transfer in between, so that one of them meets the request toggle at 0 and one at 1
  task automatic stopped_clock_resets();
    logic [15:0] value;
    logic ready_seen;
    real restarted;
    real deadline;

    begin_part("reconfig");
    wait_ready(20000.0, "stopped clk_reg");
    for (int which = SMP; which <= SYS; which++) begin
      for (int attempt = 0; attempt < 2; attempt++) begin
        if (attempt == 1) begin
          write_register(SCALE, shadow_value[SCALE]);
          repeat (40)
            reg_tick();
        end
        repeat (16)
          reg_tick();
        stop_reg_clock();
        #(1000.0 + real'(random_range(0, 4000)));
        pulse_reset(which, RESET_MIN);
        #(10000.0 + real'(random_range(0, 30000)));
        restarted = $realtime;
        reg_clock_stopped = 1'b0;

        deadline = restarted + 20000.0;
        while (!ofs_ready && $realtime < deadline)
          @(posedge clk_sys);
        ready_seen = ofs_ready;
        do
          read_register(STATUS, value);
        while (!value[READY_BIT] && $realtime < deadline);
        if (!ready_seen)
          fail($sformatf("ofs_ready still low 20 us after clk_reg restarted, following %s of 250 ns with clk_reg stopped", reset_name(which)));
        if (!value[READY_BIT])
          fail($sformatf("STATUS reads 0x%04x 20 us after clk_reg restarted, following %s of 250 ns with clk_reg stopped", value, reset_name(which)));
        else
          note($sformatf("%s with clk_reg stopped: STATUS.ready read 1 %0.1f us after clk_reg restarted", reset_name(which), ($realtime - restarted) / 1000.0));

        // a write sends the configuration again, so that the next attempt starts from a working block
        if (!ready_seen || !value[READY_BIT]) begin
          write_register(SCALE, shadow_value[SCALE]);
          wait_ready(20000.0, "the write after a stopped clk_reg");
        end
      end
    end

    offer_float(0, FLOAT_LEAD, 1'b1);
    wait_float_take("after the resets with clk_reg stopped");
    wait_expected(FRAMES_LIMIT, "after the resets with clk_reg stopped");
    check_results(0, 1'b1);
  endtask

  // three responses complete while clk_reg is stopped
  task automatic frame_count_stopped();
    begin_part("seed_edges");
    wait_ready(20000.0, "FRAME_COUNT with clk_reg stopped");
    repeat (16)
      reg_tick();
    stop_reg_clock();
    for (int f = 0; f < 3; f++) begin
      offer_float(f, FLOAT_LEAD, 1'b1);
      wait_float_take($sformatf("clk_reg stopped, frame %0d", f));
    end
    wait_expected(FRAMES_LIMIT, "frames with clk_reg stopped");
    #(2000.0);
    reg_clock_stopped = 1'b0;
    repeat (100)
      reg_tick();
    check_results(2, 1'b1);
  endtask

  // STATUS read back to back through rst_smp_n of 250 ns and of 2 us and the lane clear after it.
  // a read comes every fourth clk_reg cycle, so each length is tried at four phases of the reads
  task automatic smp_reset_status();
    logic [15:0] value;
    real lengths [2];
    real asserted;
    real released;
    real acknowledged;
    logic reading;
    int misses;

    begin_part("reconfig");
    wait_ready(20000.0, "smp_reset reads");
    lengths = '{RESET_MIN, 2000.0};
    foreach (lengths[k]) begin
      for (int phase = 0; phase < 4; phase++) begin
        asserted = 1.0e18;
        released = 1.0e18;
        reading = 1'b1;
        misses = 0;
        @(posedge clk_reg);
        fork
          while (reading) begin
            read_register(STATUS, value);
            acknowledged = $realtime - REG_DRIVE;
            if (acknowledged >= asserted + 4.0 * REG_PERIOD && acknowledged <= released + real'(LANE_CLEAR) * smp_period && !value[SMP_RESET_BIT]) begin
              misses++;
              if (acknowledged < released)
                fail($sformatf("STATUS reads 0x%04x %0.1f ns into rst_smp_n of %0.0f ns", value, acknowledged - asserted, lengths[k]));
              else
                fail($sformatf("STATUS reads 0x%04x %0.1f ns after rst_smp_n of %0.0f ns was released, within the lane clear", value, acknowledged - released, lengths[k]));
            end
          end
          begin
            #(real'(8 + phase) * REG_PERIOD + real'(random_range(10, 500)) / 10.0);
            assert_reset(SMP);
            asserted = $realtime;
            #(lengths[k]);
            release_reset(SMP);
            released = $realtime;
            #(real'(LANE_CLEAR + 100) * smp_period + 2000.0);
            reading = 1'b0;
          end
        join
        if (misses == 0)
          note($sformatf("STATUS.smp_reset read 1 from the assertion of rst_smp_n of %0.0f ns to the end of the lane clear", lengths[k]));
        read_register(STATUS, value);
        if (value[SMP_RESET_BIT])
          fail($sformatf("STATUS reads 0x%04x %0.1f us after rst_smp_n of %0.0f ns was released", value, ($realtime - released) / 1000.0, lengths[k]));
      end
    end
  endtask

  // rst_reg_n 5 ns before a clk_reg edge while a FIRST_PATH write waits at the correlating
  // clk_sys side. the crossing's assertion judges the held word
  task automatic held_word_reset();
    begin_part("reconfig");
    offer_float(0, FLOAT_LEAD, 1'b1);
    wait_float_take("held word");
    wait_status(CORRELATING_BIT, 200000.0, "held word");
    write_register(FIRST_PATH, 16'h0050);
    repeat (4)
      reg_tick();
    @(posedge clk_reg);
    #(REG_PERIOD - 5.0);
    assert_reset(REG);
    #(RESET_MIN);
    release_reset(REG);
    wait_expected(FRAMES_LIMIT, "held word");
    check_results(0, 1'b1);
  endtask

  // a configuration write and clk_reg stopped four cycles after its acknowledge, with the
  // block idle and with a frame in flight: the write reaches clk_sys and ofs_ready rises
  // while clk_reg stays stopped
  task automatic stop_after_write();
    real deadline;

    begin_part("reconfig");
    wait_ready(20000.0, "stop after write");
    for (int attempt = 0; attempt < 2; attempt++) begin
      string what;

      what = attempt == 0 ? "idle" : "frame in flight";
      if (attempt == 1) begin
        offer_float(0, FLOAT_LEAD, 1'b1);
        wait_float_take("stop after write, frame in flight");
      end
      write_register(SCALE, shadow_value[SCALE]);
      repeat (4)
        reg_tick();
      stop_reg_clock();
      if (attempt == 1)
        wait_expected(FRAMES_LIMIT, "stop after write, frame in flight");
      deadline = $realtime + 10000.0;
      while (!ofs_ready && $realtime < deadline)
        @(posedge clk_sys);
      if (!ofs_ready)
        fail($sformatf("stop after write, %s: ofs_ready still low 10 us after clk_reg stopped four cycles after a SCALE write", what));
      else
        note($sformatf("stop after write, %s: ofs_ready high with clk_reg stopped", what));
      reg_clock_stopped = 1'b0;

      // the result crosses once clk_reg runs again
      repeat (8)
        reg_tick();
      if (attempt == 1)
        check_results(0, 1'b1);
    end
  endtask

  // rst_sys_n twice with no configuration write, the second pulse of 250 ns asserted some
  // time after the first was released. clk_sys must ask for the configuration again and
  // ofs_ready rise within 20 us of the last release, or of the restart of a stopped clk_reg
  task automatic sys_reset_pair(real first_length, real spacing, logic stopped);
    logic [15:0] value;
    logic ready_seen;
    real asserted;
    real settled;
    real deadline;
    string what;
    string since;

    what = $sformatf("rst_sys_n of %0.0f ns, then of %0.0f ns asserted %0.1f ns after its release", first_length, RESET_MIN, spacing);
    since = "the release";
    if (stopped) begin
      what = {what, ", clk_reg stopped"};
      since = "clk_reg restarted";
    end
    wait_ready(20000.0, what);
    if (stopped) begin
      repeat (16)
        reg_tick();
      stop_reg_clock();
      #(1000.0 + real'(random_range(0, 4000)));
    end else begin
      @(posedge clk_reg);
      #(real'(random_range(0, 624)) / 10.0);
    end

    pulse_reset(SYS, first_length);
    #(spacing);
    asserted = $realtime;
    pulse_reset(SYS, RESET_MIN);
    settled = $realtime;
    if (stopped) begin
      #(10000.0 + real'(random_range(0, 10000)));
      reg_clock_stopped = 1'b0;
      settled = $realtime;
    end

    deadline = settled + 20000.0;
    while (!ofs_ready && $realtime < deadline)
      @(posedge clk_sys);
    ready_seen = ofs_ready;
    do
      read_register(STATUS, value);
    while (!value[READY_BIT] && $realtime < deadline);
    if (!ready_seen)
      fail($sformatf("%s: ofs_ready still low 20 us after %s", what, since));
    if (!value[READY_BIT])
      fail($sformatf("%s: STATUS reads 0x%04x 20 us after %s", what, value, since));
    if (ready_seen && value[READY_BIT])
      note($sformatf("%s: STATUS.ready read 1 %0.1f us after the second assertion", what, ($realtime - asserted) / 1000.0));

    // a write sends the configuration again, so that the next pair starts from a working block
    if (!ready_seen || !value[READY_BIT]) begin
      write_register(SCALE, shadow_value[SCALE]);
      wait_ready(20000.0, "the write after a pair of rst_sys_n pulses");
    end
  endtask

  task automatic sys_reset_pairs();
    begin_part("reconfig");
    for (int k = 0; k < 6; k++)
      sys_reset_pair(RESET_MIN, 40.0 + 40.0 * real'(k) + real'(random_range(0, 399)) / 10.0, 1'b0);
    sys_reset_pair(1000.0, 125.0, 1'b0);
    sys_reset_pair(RESET_MIN, real'(random_range(40, 260)), 1'b1);
  endtask

  // rst_sys_n of 250 ns with clk_reg stopped 16 cycles after the last access, after one
  // response and after two. when clk_reg runs 10 to 20 us later, FRAME_COUNT must not count
  // the last result again and the first TAP_I read must answer for its own tap
  task automatic stopped_sys_reset();
    logic [15:0] value;
    int index;

    begin_part("short");
    for (int f = 0; f < 2; f++) begin
      wait_ready(20000.0, "rst_sys_n with clk_reg stopped");
      offer_float(f, FLOAT_LEAD, 1'b1);
      wait_float_take($sformatf("rst_sys_n with clk_reg stopped, frame %0d", f));
      wait_expected(FRAMES_LIMIT, "rst_sys_n with clk_reg stopped");
      check_results(f, 1'b1);

      // a tap read before the stop, and the next tap read first after it
      index = random_range(0, LAGS - 2);
      while (model_tap(f, index)[15:0] == model_tap(f, index + 1)[15:0])
        index = (index + 1) % (LAGS - 1);
      write_register(TAP_INDEX, 16'(index));
      read_register(TAP_I, value);
      if (value != model_tap(f, index)[15:0])
        fail($sformatf("TAP_I of tap %0d reads %0d, the model gives %0d", index, $signed(value), $signed(model_tap(f, index)[15:0])));
      read_register(TAP_Q, value);

      repeat (16)
        reg_tick();
      stop_reg_clock();
      #(1000.0 + real'(random_range(0, 4000)));
      pulse_reset(SYS, RESET_MIN);
      #(10000.0 + real'(random_range(0, 10000)));
      reg_clock_stopped = 1'b0;

      read_register(TAP_I, value);
      if (value != model_tap(f, index + 1)[15:0])
        fail($sformatf("TAP_I of tap %0d reads %0d after rst_sys_n with clk_reg stopped, the model gives %0d (tap %0d %0d)",
                       index + 1, $signed(value), $signed(model_tap(f, index + 1)[15:0]), index, $signed(model_tap(f, index)[15:0])));
      read_register(TAP_Q, value);
      if (value != model_tap(f, index + 1)[31:16])
        fail($sformatf("TAP_Q of tap %0d reads %0d after rst_sys_n with clk_reg stopped, the model gives %0d",
                       index + 1, $signed(value), $signed(model_tap(f, index + 1)[31:16])));

      repeat (100)
        reg_tick();
      read_register(FRAME_COUNT, value);
      if (value != 16'(streams_started - frame_count_base))
        fail($sformatf("FRAME_COUNT reads %0d after %0d responses, rst_sys_n and a stopped clk_reg", value, streams_started - frame_count_base));
      else
        note($sformatf("FRAME_COUNT reads %0d after rst_sys_n with clk_reg stopped", value));
    end
  endtask

  // a gap, cleared, then rst_smp_n of 250 ns with clk_reg stopped 16 cycles after the clear.
  // STATUS.gap must stay 0 when clk_reg runs 10 to 20 us later
  task automatic stopped_smp_reset();
    logic [15:0] value;

    begin_part("reconfig");
    wait_ready(20000.0, "STATUS.gap through rst_smp_n");
    check_gap();

    repeat (16)
      reg_tick();
    stop_reg_clock();
    #(1000.0 + real'(random_range(0, 4000)));
    pulse_reset(SMP, RESET_MIN);
    #(10000.0 + real'(random_range(0, 10000)));
    reg_clock_stopped = 1'b0;
    repeat (100)
      reg_tick();
    read_register(STATUS, value);
    if (value != 16'h0001)
      fail($sformatf("STATUS reads 0x%04x after rst_smp_n with clk_reg stopped, expected 0x0001", value));
    else
      note("STATUS reads 0x0001 after rst_smp_n with clk_reg stopped");
  endtask

  // rst_reg_n clears CTRL.hold, so a response held back by the hold starts a fixed time after the
  // assertion, which the first pass measures. The second pass releases rst_reg_n just after a
  // clk_reg edge, 168 to 184 ns ahead of the first tap and so ahead of the second clk_reg edge,
  // while clk_reg's own reset still holds. clk_reg runs at 8 MHz to widen that window.
  task automatic reg_release_response();
    logic [15:0] value;
    real lead;
    real asserted;
    real predicted;
    real residue;
    real released;
    real first_tap;
    real deadline;

    begin_part("short");
    reg_period = 2.0 * REG_PERIOD;
    wait_ready(20000.0, "response in the rst_reg_n release");
    lead = 0.0;
    for (int pass = 0; pass < 2; pass++) begin
      write_register(CTRL, 16'h0003);
      wait_status(HOLD_BIT, 20000.0, "response in the rst_reg_n release, hold");
      offer_float(0, FLOAT_LEAD, 1'b1);
      wait_float_take("response in the rst_reg_n release");
      wait_ready(200000.0, "response in the rst_reg_n release, copy");
      #(2000.0);

      // assertion at the clk_sys edge that puts the predicted first tap 52 ns into a clk_reg period
      do begin
        @(posedge clk_sys);
        predicted = $realtime + SYS_DRIVE + lead;
        residue = predicted - reg_rise_time;
        residue = residue - reg_period * $floor(residue / reg_period);
      end while (pass == 1 && (residue < 52.0 - SYS_PERIOD / 2.0 || residue >= 52.0 + SYS_PERIOD / 2.0));
      #(SYS_DRIVE);
      assert_reset(REG);
      asserted = $realtime;

      if (pass == 1) begin
        released = predicted - residue - reg_period + 1.0;
        #(released - $realtime);
        release_reset(REG);
      end

      deadline = $realtime + 400000.0;
      while (!tap_valid) begin
        if ($realtime > deadline)
          abort("response in the rst_reg_n release: no tap 400 us after the hold was cleared");
        @(posedge clk_sys);
      end
      first_tap = $realtime;

      if (pass == 0) begin
        lead = first_tap - asserted;
        wait_expected(FRAMES_LIMIT, "response during rst_reg_n");
        release_reset(REG);
        read_register(FRAME_COUNT, value);
        if (value != 16'h0000)
          fail($sformatf("FRAME_COUNT reads %0d after a response that completed during rst_reg_n", value));
        enable_after_reset();
        wait_ready(20000.0, "response in the rst_reg_n release, second frame");
        continue;
      end

      if (first_tap - asserted > lead + 0.5 || first_tap - asserted < lead - 0.5)
        fail($sformatf("response in the rst_reg_n release: first tap %0.3f ns after the assertion, %0.3f ns in the first pass", first_tap - asserted, lead));
      if (first_tap >= released - 1.0 + 2.0 * reg_period)
        fail($sformatf("response in the rst_reg_n release: first tap %0.1f ns after the release, not before the second clk_reg edge", first_tap - released));
      wait_expected(FRAMES_LIMIT, "response in the rst_reg_n release");
      repeat (8)
        reg_tick();
      read_register(FRAME_COUNT, value);
      if (value != 16'h0000)
        fail($sformatf("FRAME_COUNT reads %0d after a response whose first tap came %0.1f ns after rst_reg_n was released, before clk_reg's reset synchronizer released", value, first_tap - released));
      read_register(PEAK, value);
      if (value != 16'h0000)
        fail($sformatf("PEAK reads %0d after a response that completed before clk_reg left reset", value));
      else
        note($sformatf("response whose first tap came %0.1f ns after the release of rst_reg_n not counted", first_tap - released));
    end
  endtask

  // frame A's stream held by tap_ready low, frame B copied and waiting behind it, and a SCALE
  // write waiting at clk_sys for the correlation of B. rst_reg_n is asserted at four phases of
  // clk_reg with a seed held at the port, and SCALE is written again after each release
  task automatic reg_reset_pending_write();
    int taken;
    int done;
    real asserted;
    real offset;

    begin_part("short");
    ready_mode = 2;
    done = streams_done;
    offer_float(0, FLOAT_LEAD, 1'b1);
    wait_float_take("write behind a waiting frame, frame A");
    offer_float(0, FLOAT_LEAD, 1'b1);
    wait_float_take("write behind a waiting frame, frame B");
    wait_ready(400000.0, "write behind a waiting frame, copy of frame B");

    write_register(SCALE, shadow_value[SCALE]);
    repeat (8)
      reg_tick();
    if (ofs_ready)
      fail("ofs_ready is high eight clk_reg cycles after a SCALE write, with frame B waiting for its correlation");
    taken = seeds_taken;
    offer_float(0, FLOAT_LEAD, 1'b0);

    for (int phase = 0; phase < 4; phase++) begin
      @(posedge clk_reg);
      offset = (real'(phase) + real'(random_range(0, 999)) / 1000.0) * REG_PERIOD / 4.0;
      #(offset);
      assert_reset(REG);
      asserted = $realtime;
      forbid_ready($sformatf("rst_reg_n was asserted %0.1f ns after a clk_reg edge with a SCALE write waiting", offset), asserted);
      #(RESET_MIN);
      release_reset(REG);
      #(2000.0);
      if (seeds_taken != taken) begin
        ready_forbidden = 1'b0;
        fail($sformatf("seed taken %0.1f ns after rst_reg_n was asserted %0.1f ns after a clk_reg edge, with a SCALE write waiting behind frame B",
                       seed_take_time - asserted, offset));
        return;
      end

      write_register(SCALE, shadow_value[SCALE]);
      repeat (8)
        reg_tick();
    end

    // CTRL.enable again, while frame B still holds the writes back
    for (int i = 0; i < cfg_lines; i++)
      write_register(cfg_file[i][23:16], cfg_file[i][15:0]);
    forbid_ready("CTRL.enable was written 1 again with frame B waiting for its correlation", $realtime);
    write_register(CTRL, 16'h0001);
    repeat (8)
      reg_tick();
    if (seeds_taken != taken) begin
      ready_forbidden = 1'b0;
      fail($sformatf("seed taken %0.1f us after CTRL.enable was written, with frame B waiting for its correlation", (seed_take_time - forbidden_since) / 1000.0));
      return;
    end
    note("no seed taken through four assertions of rst_reg_n with a SCALE write waiting behind frame B");

    ready_forbidden = 1'b0;
    float_expected = 1'b1;
    expect_frames.push_back(0);
    ready_mode = 0;
    wait_float_take("write behind a waiting frame, the seed after CTRL.enable");
    wait_streams(done + 2, FRAMES_LIMIT, "write behind a waiting frame, frames A and B");
    check_results(0, 1'b0);
  endtask

  // a tap whose I differs from the next one's, so that a read answered with the wrong tap shows
  function automatic int distinct_tap(int f);
    int index;

    index = random_range(0, LAGS - 2);
    while (model_tap(f, index)[15:0] == model_tap(f, index + 1)[15:0])
      index = (index + 1) % (LAGS - 1);
    return index;
  endfunction

  // a TAP_I read is taken by the port, and rst_sys_n falls 0.1 ns before the next clk_reg edge
  // for 300 ns. The reply toggle is at 1 from an earlier read. The read must answer with its own
  // tap, and only after the release.
  task automatic sys_reset_read();
    logic [15:0] value;
    int index;
    real acknowledged;

    begin_part("short");
    offer_float(0, FLOAT_LEAD, 1'b1);
    wait_float_take("rst_sys_n in a TAP_I read");
    wait_expected(FRAMES_LIMIT, "rst_sys_n in a TAP_I read");
    check_results(0, 1'b1);

    index = distinct_tap(0);
    write_register(TAP_INDEX, 16'(index));
    read_register(TAP_I, value);
    if (value != model_tap(0, index)[15:0])
      fail($sformatf("TAP_I of tap %0d reads 0x%04x, the model gives 0x%04x", index, value, model_tap(0, index)[15:0]));
    read_register(TAP_Q, value);

    write_register(TAP_INDEX, 16'(index + 1));
    fork
      begin
        read_register(TAP_I, value);
        acknowledged = $realtime - REG_DRIVE;
      end
      begin
        wait (reg_req);
        @(posedge clk_reg);
        #(reg_period - 0.1);
        pulse_reset(SYS, 300.0);
      end
    join

    if (value != model_tap(0, index + 1)[15:0])
      fail($sformatf("TAP_I of tap %0d reads 0x%04x after rst_sys_n 0.1 ns before a clk_reg edge, the model gives 0x%04x (tap %0d 0x%04x)",
                     index + 1, value, model_tap(0, index + 1)[15:0], index, model_tap(0, index)[15:0]));
    if (acknowledged < sys_release_time)
      fail($sformatf("TAP_I read acknowledged %0.1f ns after rst_sys_n was asserted, inside the reset of 300 ns", acknowledged - sys_assert_time));
    read_register(TAP_Q, value);
    if (value != model_tap(0, index + 1)[31:16])
      fail($sformatf("TAP_Q of tap %0d reads 0x%04x after rst_sys_n 0.1 ns before a clk_reg edge, the model gives 0x%04x",
                     index + 1, value, model_tap(0, index + 1)[31:16]));
    note($sformatf("TAP_I read through rst_sys_n 0.1 ns before a clk_reg edge acknowledged %0.1f ns after the release",
                   acknowledged - sys_release_time));
    check_results(0, 1'b1);
  endtask

  // a gap, cleared by a write of 1, and 2 us later rst_smp_n 0.1 ns before a clk_reg edge for
  // 300 ns. CTRL.enable is cleared first, so that STATUS must read 0 once the lanes are clear.
  task automatic smp_reset_gap();
    logic [15:0] value;

    begin_part("reconfig");
    write_register(CTRL, 16'h0000);
    check_gap();

    #(2000.0);
    @(posedge clk_reg);
    #(reg_period - 0.1);
    pulse_reset(SMP, 300.0);
    #(10000.0);
    read_register(STATUS, value);
    if (value != 16'h0000)
      fail($sformatf("STATUS reads 0x%04x 10 us after rst_smp_n 0.1 ns before a clk_reg edge, no gap since the clear", value));
    else
      note("STATUS reads 0x0000 after rst_smp_n 0.1 ns before a clk_reg edge");
  endtask

  // rst_smp_n and rst_sys_n at five phases of clk_reg each, assertion and release both away from
  // the edges. Ahead of every pulse the crossings that the pin clears have each made an odd
  // number of transfers since their last clear, so their toggles are at 1: a gap before each
  // rst_smp_n, and before each rst_sys_n one TAP_I read and the configuration sent again after
  // the last reset. A response precedes the first and the last rst_sys_n. After each pulse the
  // reads must answer for their own tap, and FRAME_COUNT, PEAK and STATUS.gap must not move.
  task automatic remote_reset_phases();
    real asserts [5];
    real releases [5];
    logic [15:0] value;
    int index;
    real start;

    begin_part("short");
    offer_float(0, FLOAT_LEAD, 1'b1);
    wait_float_take("resets at five phases of clk_reg");
    wait_expected(FRAMES_LIMIT, "resets at five phases of clk_reg");
    check_results(0, 1'b1);

    asserts = '{0.1, 0.25, 0.5, 0.75, REG_PERIOD - 0.1};
    releases = '{REG_PERIOD - 0.1, 0.1, 0.25, 0.5, 0.75};
    for (int k = 1; k < 4; k++) begin
      asserts[k] = (asserts[k] + real'(random_range(-100, 100)) / 1000.0) * REG_PERIOD;
      releases[k + 1] = (releases[k + 1] + real'(random_range(-100, 100)) / 1000.0) * REG_PERIOD;
    end

    for (int which = SMP; which <= SYS; which++) begin
      for (int phase = 0; phase < 5; phase++) begin
        if (which == SMP) begin
          check_gap();
        end else if (phase == 4) begin
          offer_float(0, FLOAT_LEAD, 1'b1);
          wait_float_take("resets at five phases of clk_reg");
          wait_expected(FRAMES_LIMIT, "resets at five phases of clk_reg");
          check_results(0, 1'b1);
        end
        if (which == SYS && phase == 0) begin
          index = distinct_tap(0);
          write_register(TAP_INDEX, 16'(index));
          read_register(TAP_I, value);
          if (value != model_tap(0, index)[15:0])
            fail($sformatf("TAP_I of tap %0d reads 0x%04x, the model gives 0x%04x", index, value, model_tap(0, index)[15:0]));
          read_register(TAP_Q, value);
        end
        repeat (8)
          reg_tick();

        // the release comes five clk_reg periods after the edge ahead of the assertion
        @(posedge clk_reg);
        start = $realtime;
        #(asserts[phase]);
        assert_reset(which);
        #(start + 5.0 * REG_PERIOD + releases[phase] - $realtime);
        release_reset(which);
        #(real'(LANE_CLEAR + 100) * smp_period);

        if (which == SYS) begin
          index = distinct_tap(0);
          write_register(TAP_INDEX, 16'(index));
          read_register(TAP_I, value);
          if (value != model_tap(0, index)[15:0])
            fail($sformatf("TAP_I of tap %0d reads 0x%04x after rst_sys_n asserted %0.1f ns and released %0.1f ns after a clk_reg edge, the model gives 0x%04x",
                           index, value, asserts[phase], releases[phase], model_tap(0, index)[15:0]));
          read_register(TAP_Q, value);
        end
        check_results(0, 1'b1);
      end
      note($sformatf("%s at five phases of clk_reg: reads, FRAME_COUNT, PEAK and STATUS.gap as before", reset_name(which)));
    end
  endtask

  // TAP_I reads with rst_smp_n, then rst_sys_n, asserted for 250 ns in the middle of each of the
  // 11 clk_reg cycles that follow the edge that registers the request, so that the reset meets
  // the request in flight and the load of the reply in clk_reg. Every read must answer for its
  // own tap.
  task automatic remote_reset_reads();
    logic [15:0] value;
    int index;

    begin_part("short");
    offer_float(0, FLOAT_LEAD, 1'b1);
    wait_float_take("resets in TAP_I reads");
    wait_expected(FRAMES_LIMIT, "resets in TAP_I reads");
    check_results(0, 1'b1);

    for (int which = SMP; which <= SYS; which++) begin
      for (int cycle = 1; cycle <= 11; cycle++) begin
        index = distinct_tap(0);
        write_register(TAP_INDEX, 16'(index));
        fork
          read_register(TAP_I, value);
          begin
            wait (reg_req);
            @(posedge clk_reg);
            #((real'(cycle) - 0.5) * reg_period);
            pulse_reset(which, RESET_MIN);
          end
        join
        if (value != model_tap(0, index)[15:0])
          fail($sformatf("TAP_I of tap %0d reads 0x%04x with %s asserted in clk_reg cycle %0d of the read, the model gives 0x%04x",
                         index, value, reset_name(which), cycle, model_tap(0, index)[15:0]));
        read_register(TAP_Q, value);
        if (value != model_tap(0, index)[31:16])
          fail($sformatf("TAP_Q of tap %0d reads 0x%04x with %s asserted in clk_reg cycle %0d of the TAP_I read, the model gives 0x%04x",
                         index, value, reset_name(which), cycle, model_tap(0, index)[31:16]));
      end
      note($sformatf("TAP_I reads with %s asserted in clk_reg cycles 1 to 11 of the read answer for their own taps", reset_name(which)));
    end
    #(real'(LANE_CLEAR + 100) * smp_period);
    check_results(0, 1'b1);
  endtask

  // a gap sets STATUS.gap, which must hold through rst_sys_n, rst_smp_n and both together, each
  // of 250 ns at a random phase of clk_reg, and fall on a write of 1
  task automatic remote_reset_gap();
    int pins [3];
    logic [15:0] value;

    begin_part("reconfig");
    read_register(STATUS, value);
    gap_known = 1'b1;
    gap_expected = 1'b0;
    gap_request = 1'b1;
    wait (!gap_request);
    repeat (4)
      reg_tick();
    gap_expected = 1'b1;
    read_register(STATUS, value);

    pins = '{SYS, SMP, SMP | SYS};
    foreach (pins[i]) begin
      @(posedge clk_reg);
      #(real'(random_range(1, 624)) / 10.0);
      pulse_reset(pins[i], RESET_MIN);
      repeat (8)
        reg_tick();
      read_register(STATUS, value);
      if (value[GAP_BIT])
        note($sformatf("STATUS.gap held through %s", pins[i] == (SMP | SYS) ? "rst_smp_n and rst_sys_n together" : reset_name(pins[i])));
    end

    write_register(STATUS, 16'h0040);
    read_register(STATUS, value);
  endtask

  // clk_reg stopped from a seed's take until its response streams, so that the result waits at
  // the input of clk_reg's synchronizer, and then stepped one edge at a time with a reset pulse
  // of 250 ns after each of ten edges. Every state of the result crossing in clk_reg thus meets
  // an assertion of rst_smp_n. rst_sys_n joins it from edge 1, 4 or 7 on, one response each, so
  // that its first assertion meets the state after each of edges 1 to 9 once. A result that
  // rst_sys_n drops is not counted, and the results must be the frame's once any response has
  // been counted.
  task automatic remote_reset_results();
    logic [15:0] value;
    int started;
    int counted;
    int first_sys;

    begin_part("short");
    counted = 0;
    for (int k = 0; k < 3; k++) begin
      first_sys = 1 + 3 * k;
      wait_ready(20000.0, "resets in the result crossing");
      started = streams_started;
      offer_float(0, FLOAT_LEAD, 1'b1);
      wait_float_take("resets in the result crossing");
      stop_reg_clock();
      wait (streams_started > started);
      #(1000.0);

      for (int edge_count = 1; edge_count <= 10; edge_count++) begin
        reg_clock_stopped = 1'b0;
        @(posedge clk_reg);
        reg_clock_stopped = 1'b1;
        #(reg_period + real'(random_range(100, 1000)) / 10.0);
        pulse_reset(edge_count >= first_sys ? SMP | SYS : SMP, RESET_MIN);
        #(real'(random_range(100, 1000)) / 10.0);
      end
      reg_clock_stopped = 1'b0;
      wait_expected(FRAMES_LIMIT, "resets in the result crossing");

      read_register(FRAME_COUNT, value);
      if (value == 16'(streams_started - 1 - frame_count_base)) begin
        frame_count_base++;
        note($sformatf("result dropped by rst_sys_n from clk_reg edge %0d of its crossing", first_sys));
      end else if (value == 16'(streams_started - frame_count_base)) begin
        counted++;
        note($sformatf("result counted with rst_sys_n from clk_reg edge %0d of its crossing", first_sys));
      end else begin
        fail($sformatf("FRAME_COUNT reads %0d after %0d responses, the last with rst_sys_n from clk_reg edge %0d of its result's crossing",
                       value, streams_started - frame_count_base, first_sys));
        frame_count_base = streams_started - int'(value);
      end
      if (counted > 0)
        check_results(0, 1'b1);
    end
  endtask

  task automatic test_crossings();
    if (part_chosen("reg_reset_idle"))
      reg_reset_idle();
    if (part_chosen("reg_reset_fold"))
      reg_reset_frame(1'b0);
    if (part_chosen("reg_reset_copy"))
      reg_reset_frame(1'b1);
    if (part_chosen("stopped_clock"))
      stopped_clock_resets();
    if (part_chosen("frame_count"))
      frame_count_stopped();
    if (part_chosen("smp_reset_status"))
      smp_reset_status();
    if (part_chosen("stop_after_write"))
      stop_after_write();
    if (part_chosen("sys_reset_pairs"))
      sys_reset_pairs();
    if (part_chosen("stopped_sys_reset"))
      stopped_sys_reset();
    if (part_chosen("stopped_smp_reset"))
      stopped_smp_reset();
    if (part_chosen("reg_release_response"))
      reg_release_response();
    if (part_chosen("reg_reset_pending_write"))
      reg_reset_pending_write();
    if (part_chosen("sys_reset_read"))
      sys_reset_read();
    if (part_chosen("smp_reset_gap"))
      smp_reset_gap();
    if (part_chosen("remote_reset_phases"))
      remote_reset_phases();
    if (part_chosen("remote_reset_reads"))
      remote_reset_reads();
    if (part_chosen("remote_reset_gap"))
      remote_reset_gap();

    // Its three responses take 0.5 ms, so this part runs only when it is named, to keep the
    // bench's own runs of test=crossings short. make remote_reset runs it.
    if (part_named("remote_reset_results"))
      remote_reset_results();

    // a failed assertion stops the simulation, so this part comes last
    if (part_chosen("held_word"))
      held_word_reset();
  endtask

  // each of these runs has a process of its own, because inlined into the main process
  // they made one C++ function that more than doubled the bench's compile time
  initial begin
    wait (settings_done);
    if (test_name == "config") begin
      test_config();
      #(1000.0);
      finish_bench();
    end
  end

  initial begin
    wait (settings_done);
    if (test_name == "crossings") begin
      test_crossings();
      #(1000.0);
      finish_bench();
    end
  end

  // watchdog
  initial begin
    real limit_us;

    wait (settings_done);
    case (test_name)
      "workload": limit_us = 1500.0;
      "readback", "sweep_copy", "sweep_readback": limit_us = 2500.0;
      "resets", "config": limit_us = 4000.0;
      "crossings": limit_us = 5000.0;
      default: limit_us = 1500.0;
    endcase
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    abort($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("part=%s", part));
    if (!$value$plusargs("period_ns=%f", smp_period))
      smp_period = 12.019;
    random_state = (seed * 32'h9e3779b9) ^ 32'h6a09e667;
    if (random_state == 0)
      random_state = 1;
    shadow_reset();
    note($sformatf("test %s, seed %0d, clk_smp period %0.3f ns, %0d tap accumulators", test_name, seed, smp_period, TAPS));
    settings_done = 1'b1;

    case (test_name)
      "workload": test_workload();
      "ppm": test_ppm();
      "level": test_level();
      "seed_edges": test_seed_edges();
      "readback": test_readback();
      "resets": test_resets();
      "sweep_seed": sweep_seed_handshake();
      "sweep_copy": sweep_copy();
      "sweep_readback": sweep_readback();
      "scan_modes": test_scan_modes();
      "config", "crossings": wait (finished);
      default: abort($sformatf("unknown test %s", test_name));
    endcase

    #(1000.0);
    finish_bench();
  end

endmodule
