module cpi_correlator
  import cpi_pkg::*;
(
  input  logic                         clk,
  input  logic                         gclk,
  input  logic                         rst_n,
  input  logic                         remote_clear,

  input  logic                         start,
  input  logic [2*CODE_CHIPS-1:0]      cfg_code,

  output logic                         copy_read_enable,
  output logic [RAM_ADDR_BITS-1:0]     copy_read_addr,
  input  logic [RAM_DATA_BITS-1:0]     copy_read_data,
  output logic                         copy_release,

  output logic                         bank_ready,
  output logic [6:0]                   bank_base,
  output logic [1:0]                   bank_class,
  output logic                         bank_final,
  output logic [2*TAP_ACC_BITS-1:0]    bank_tap,
  input  logic                         bank_shift
);

  localparam logic [6:0] LAST_STEP = 7'(CODE_CHIPS - 1);
  localparam logic [6:0] LAST_BASE = 7'((PASSES_PER_CLASS - 1) * TAPS);
  localparam logic [1:0] LAST_CLASS = 2'(SPREAD - 1);

  logic                     reading;
  logic [6:0]               read_step;
  logic [6:0]               read_index;
  logic [6:0]               read_base;
  logic [1:0]               read_class;
  logic                     read_last_step;
  logic                     read_last_pass;
  logic [6:0]               read_next_base;

  logic                     fetch_valid;
  logic                     fetch_first;
  logic                     fetch_bank;
  logic                     fetch_final;

  logic                     word_valid;
  logic                     word_first;
  logic                     word_bank;
  logic                     word_final;
  logic [RAM_DATA_BITS-1:0] word;

  logic                     flush;
  logic                     bank_load;
  logic [6:0]               sum_base;
  logic [1:0]               sum_class;

  logic [CODE_CHIPS-1:0][1:0]         code_rotation;
  logic [TAPS-1:0][TAP_ACC_BITS-1:0]  sum_i;
  logic [TAPS-1:0][TAP_ACC_BITS-1:0]  sum_q;
  logic [TAPS-1:0][2*TAP_ACC_BITS-1:0] bank;

  // pass scheduler
  // Pass p of class r reads G_r[j] = F[4j + r] from j = p*TAPS onwards, so
  // every pass can use the same code rotation sequence starting at chip 0.
  assign read_last_step = read_step == LAST_STEP;
  assign read_last_pass = read_base == LAST_BASE && read_class == LAST_CLASS;
  assign read_next_base = read_base == LAST_BASE ? '0 : read_base + 7'(TAPS);

  assign copy_read_enable = reading;
  assign copy_read_addr = {read_index, read_class};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_step <= '0;
      read_index <= '0;
      read_base <= '0;
      read_class <= '0;
    end else if (remote_clear) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      read_step <= '0;
      read_index <= '0;
      read_base <= '0;
      read_class <= '0;
    end else if (reading) begin
      if (read_last_step) begin
        reading <= !read_last_pass;
        read_step <= '0;
        read_index <= read_next_base;
        read_base <= read_next_base;
        if (read_base == LAST_BASE) begin
          read_class <= read_class + 1'b1;
        end
      end else begin
        read_step <= read_step + 1'b1;
        read_index <= read_index == LAST_STEP ? '0 : read_index + 1'b1;
      end
    end
  end

  // read tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_first <= 1'b0;
      fetch_bank <= 1'b0;
      fetch_final <= 1'b0;
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_bank <= 1'b0;
      word_final <= 1'b0;
      flush <= 1'b0;
      copy_release <= 1'b0;
    end else if (remote_clear) begin
      fetch_valid <= 1'b0;
      word_valid <= 1'b0;
      flush <= 1'b0;
      copy_release <= 1'b0;
    end else begin
      fetch_valid <= reading;
      fetch_first <= read_step == '0;
      fetch_bank <= read_step == '0 && (read_base != '0 || read_class != '0);
      fetch_final <= read_last_step && read_last_pass;
      word_valid <= fetch_valid;
      word_first <= fetch_first;
      word_bank <= fetch_bank;
      word_final <= fetch_final;
      flush <= word_valid && word_final;
      copy_release <= fetch_valid && fetch_final;
    end
  end

  // copy word capture
  always_ff @(posedge gclk) begin
    if (fetch_valid) begin
      word <= copy_read_data;
    end
  end

  // code rotation
  // Chip (s - k) mod 127 sits at position k in step s of every pass.
  always_ff @(posedge gclk) begin
    if (start) begin
      for (int k = 0; k < CODE_CHIPS; k++) begin
        code_rotation[k] <= cfg_code[2*((CODE_CHIPS - k) % CODE_CHIPS) +: 2];
      end
    end else if (word_valid) begin
      code_rotation <= {code_rotation[CODE_CHIPS-2:0], code_rotation[CODE_CHIPS-1]};
    end
  end

  // tap accumulators
  for (genvar a = 0; a < TAPS; a++) begin : g_tap
    cpi_tap_accumulator u_tap (
      .clk    (gclk),
      .enable (word_valid),
      .first  (word_first),
      .chip   (code_rotation[a]),
      .word   (word),
      .sum_i  (sum_i[a]),
      .sum_q  (sum_q[a])
    );
  end

  // holding bank
  // A finished pass is taken at the first word of the next pass, and the last
  // pass one cycle after its final word.
  assign bank_load = (word_valid && word_bank) || flush;
  assign bank_tap = bank[0];

  always_ff @(posedge gclk) begin
    if (bank_load) begin
      for (int a = 0; a < TAPS; a++) begin
        bank[a] <= {sum_q[a], sum_i[a]};
      end
    end else if (bank_shift) begin
      for (int a = 0; a < TAPS - 1; a++) begin
        bank[a] <= bank[a+1];
      end
    end
  end

  // pass held by the accumulators
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_base <= '0;
      sum_class <= '0;
      bank_ready <= 1'b0;
      bank_base <= '0;
      bank_class <= '0;
      bank_final <= 1'b0;
    end else if (remote_clear) begin
      bank_ready <= 1'b0;
    end else begin
      bank_ready <= bank_load;
      if (start) begin
        sum_base <= '0;
        sum_class <= '0;
      end else if (bank_load) begin
        bank_base <= sum_base;
        bank_class <= sum_class;
        bank_final <= flush;
        sum_base <= sum_base == LAST_BASE ? '0 : sum_base + 7'(TAPS);
        if (sum_base == LAST_BASE) begin
          sum_class <= sum_class + 1'b1;
        end
      end
    end
  end

endmodule
