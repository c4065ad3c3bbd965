module cpi_response
  import cpi_pkg::*;
(
  input  logic                      clk,
  input  logic                      gclk,
  input  logic                      rst_n,
  input  logic                      remote_clear,

  input  logic                      start,
  input  logic [3:0]                cfg_tap_shift,

  input  logic                      bank_ready,
  input  logic [6:0]                bank_base,
  input  logic [1:0]                bank_class,
  input  logic                      bank_final,
  input  logic [2*TAP_ACC_BITS-1:0] bank_tap,
  output logic                      bank_shift,

  output logic                      resp_write_enable,
  output logic [RAM_ADDR_BITS-1:0]  resp_write_addr,
  output logic [RAM_DATA_BITS-1:0]  resp_write_data,

  output logic                      response_done,
  output logic [FIELD_BITS-1:0]     peak,
  output logic [15:0]               response_cycles
);

  localparam logic [6:0] LAST_CHIP = 7'(CODE_CHIPS - 1);
  localparam logic [4:0] LAST_TAP = 5'(TAPS - 1);

  logic                    writing;
  logic [6:0]              write_chip;
  logic [1:0]              write_class;
  logic [4:0]              write_count;
  logic                    write_final;
  logic                    write_last;

  logic [3:0]              shift;
  logic [TAP_ACC_BITS-1:0] shifted_i;
  logic [TAP_ACC_BITS-1:0] shifted_q;
  logic [FIELD_BITS-1:0]   scaled_i;
  logic [FIELD_BITS-1:0]   scaled_q;
  logic                    scaled_valid;
  logic                    scaled_last;

  logic [FIELD_BITS-1:0]   absolute_i;
  logic [FIELD_BITS-1:0]   absolute_q;
  logic                    absolute_valid;
  logic                    absolute_last;

  logic [FIELD_BITS-1:0]   larger;
  logic [FIELD_BITS-1:0]   smaller;
  logic [FIELD_BITS-1:0]   magnitude;
  logic                    magnitude_valid;
  logic                    magnitude_last;

  logic                    counting;
  logic [15:0]             cycle_count;

  // holding bank write-out
  assign write_last = write_count == LAST_TAP || write_chip == LAST_CHIP;
  assign bank_shift = writing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_chip <= '0;
      write_class <= '0;
      write_count <= '0;
      write_final <= 1'b0;
    end else if (remote_clear) begin
      writing <= 1'b0;
    end else if (bank_ready) begin
      writing <= 1'b1;
      write_chip <= bank_base;
      write_class <= bank_class;
      write_count <= '0;
      write_final <= bank_final;
    end else if (writing) begin
      writing <= !write_last;
      write_chip <= write_chip + 1'b1;
      write_count <= write_count + 1'b1;
    end
  end

  // scaling, shifts of 9 to 15 act as 8
  assign shift = cfg_tap_shift[3] ? 4'd8 : cfg_tap_shift;
  assign shifted_i = $signed(bank_tap[TAP_ACC_BITS-1:0]) >>> shift;
  assign shifted_q = $signed(bank_tap[2*TAP_ACC_BITS-1:TAP_ACC_BITS]) >>> shift;

  always_ff @(posedge gclk) begin
    if (writing) begin
      scaled_i <= saturate(shifted_i);
      scaled_q <= saturate(shifted_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_last <= 1'b0;
      resp_write_addr <= '0;
    end else if (remote_clear) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= writing;
      scaled_last <= write_final && write_last;
      if (writing) begin
        resp_write_addr <= {write_chip, write_class};
      end
    end
  end

  // response macro write
  assign resp_write_enable = scaled_valid;
  assign resp_write_data = {scaled_q, scaled_i};

  // magnitude, max(|I|, |Q|) + min(|I|, |Q|) / 2
  always_ff @(posedge gclk) begin
    if (scaled_valid) begin
      absolute_i <= scaled_i[FIELD_BITS-1] ? -scaled_i : scaled_i;
      absolute_q <= scaled_q[FIELD_BITS-1] ? -scaled_q : scaled_q;
    end
  end

  assign larger = absolute_i > absolute_q ? absolute_i : absolute_q;
  assign smaller = absolute_i > absolute_q ? absolute_q : absolute_i;

  always_ff @(posedge gclk) begin
    if (absolute_valid) begin
      magnitude <= larger + (smaller >> 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absolute_valid <= 1'b0;
      absolute_last <= 1'b0;
      magnitude_valid <= 1'b0;
      magnitude_last <= 1'b0;
    end else if (remote_clear) begin
      absolute_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      absolute_valid <= scaled_valid;
      absolute_last <= scaled_valid && scaled_last;
      magnitude_valid <= absolute_valid;
      magnitude_last <= absolute_valid && absolute_last;
    end
  end

  // peak tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= '0;
      response_done <= 1'b0;
    end else if (remote_clear) begin
      response_done <= 1'b0;
    end else begin
      response_done <= magnitude_valid && magnitude_last;
      if (start) begin
        peak <= '0;
      end else if (magnitude_valid && magnitude > peak) begin
        peak <= magnitude;
      end
    end
  end

  // response cycles, from the start cycle to the last write inclusive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycle_count <= '0;
      response_cycles <= '0;
    end else if (remote_clear) begin
      counting <= 1'b0;
    end else if (start) begin
      counting <= 1'b1;
      cycle_count <= 16'd2;
    end else if (counting) begin
      cycle_count <= cycle_count + 1'b1;
      if (scaled_valid && scaled_last) begin
        counting <= 1'b0;
        response_cycles <= cycle_count;
      end
    end
  end

  function automatic logic [FIELD_BITS-1:0] saturate(input logic [TAP_ACC_BITS-1:0] value);
    logic [TAP_ACC_BITS-FIELD_BITS:0] top;
    top = value[TAP_ACC_BITS-1:FIELD_BITS-1];
    if (top == '0 || top == '1) begin
      saturate = value[FIELD_BITS-1:0];
    end else if (value[TAP_ACC_BITS-1]) begin
      saturate = {1'b1, {(FIELD_BITS-1){1'b0}}};
    end else begin
      saturate = {1'b0, {(FIELD_BITS-1){1'b1}}};
    end
  endfunction

endmodule
