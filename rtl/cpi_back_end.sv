module cpi_back_end
  import cpi_pkg::*;
(
  input  logic                     clk,
  input  logic                     gclk,
  input  logic                     rst_n,
  input  logic                     remote_clear,

  input  logic                     copy_complete,
  input  logic [2*CODE_CHIPS-1:0]  cfg_code,
  input  logic [3:0]               cfg_tap_shift,
  input  logic [7:0]               cfg_first_path,
  input  logic                     cfg_hold,

  output logic                     copy_read_enable,
  output logic [RAM_ADDR_BITS-1:0] copy_read_addr,
  input  logic [RAM_DATA_BITS-1:0] copy_read_data,

  output logic                     resp_write_enable,
  output logic [RAM_ADDR_BITS-1:0] resp_write_addr,
  output logic [RAM_DATA_BITS-1:0] resp_write_data,
  output logic                     resp_read_enable,
  output logic [RAM_ADDR_BITS-1:0] resp_read_addr,
  input  logic [RAM_DATA_BITS-1:0] resp_read_data,

  output logic                     tap_valid,
  input  logic                     tap_ready,
  output logic [RAM_DATA_BITS-1:0] tap_data,
  output logic [LAG_BITS-1:0]      tap_index,
  output logic                     tap_first,

  input  logic                     rb_req,
  input  logic [RAM_ADDR_BITS-1:0] rb_addr,
  output logic                     rb_done,
  output logic [RAM_DATA_BITS-1:0] rb_data,

  output logic                     copy_release,
  output logic                     st_correlating,
  output logic                     st_streaming,
  output logic                     st_hold_granted,

  output logic                     result_valid,
  output logic [FIELD_BITS-1:0]    result_peak,
  output logic [LAG_BITS-1:0]      result_first_index,
  output logic [15:0]              result_cycles,

  output logic                     clock_enable
);

  logic                      start;
  logic                      correlating;
  logic                      hold_granted;
  logic                      streaming;
  logic                      output_active;

  logic                      bank_ready;
  logic [6:0]                bank_base;
  logic [1:0]                bank_class;
  logic                      bank_final;
  logic [2*TAP_ACC_BITS-1:0] bank_tap;
  logic                      bank_shift;

  logic [3:0]                frame_tap_shift;
  logic [7:0]                frame_first_path;

  logic                      response_done;
  logic [FIELD_BITS-1:0]     peak;
  logic [15:0]               response_cycles;

  // start and hold grant
  // A hold request blocks the start even before it is granted, so that the
  // grant and a start never fall in one cycle.
  assign start = copy_complete && !cfg_hold && !hold_granted
              && !correlating && !streaming && !remote_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlating <= 1'b0;
      hold_granted <= 1'b0;
    end else begin
      hold_granted <= cfg_hold && !correlating && !streaming;
      if (remote_clear || response_done) begin
        correlating <= 1'b0;
      end else if (start) begin
        correlating <= 1'b1;
      end
    end
  end

  // The frame keeps the settings of its seed, which the configuration holds
  // until the correlation starts; the correlator takes the code at the start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tap_shift <= '0;
      frame_first_path <= '0;
    end else if (start) begin
      frame_tap_shift <= cfg_tap_shift;
      frame_first_path <= cfg_first_path;
    end
  end

  assign st_correlating = correlating;
  assign st_streaming = streaming;
  assign st_hold_granted = hold_granted;
  assign clock_enable = start || correlating || output_active;

  cpi_correlator u_correlator (
    .clk              (clk),
    .gclk             (gclk),
    .rst_n            (rst_n),
    .remote_clear     (remote_clear),
    .start            (start),
    .cfg_code         (cfg_code),
    .copy_read_enable (copy_read_enable),
    .copy_read_addr   (copy_read_addr),
    .copy_read_data   (copy_read_data),
    .copy_release     (copy_release),
    .bank_ready       (bank_ready),
    .bank_base        (bank_base),
    .bank_class       (bank_class),
    .bank_final       (bank_final),
    .bank_tap         (bank_tap),
    .bank_shift       (bank_shift)
  );

  cpi_response u_response (
    .clk               (clk),
    .gclk              (gclk),
    .rst_n             (rst_n),
    .remote_clear      (remote_clear),
    .start             (start),
    .cfg_tap_shift     (frame_tap_shift),
    .bank_ready        (bank_ready),
    .bank_base         (bank_base),
    .bank_class        (bank_class),
    .bank_final        (bank_final),
    .bank_tap          (bank_tap),
    .bank_shift        (bank_shift),
    .resp_write_enable (resp_write_enable),
    .resp_write_addr   (resp_write_addr),
    .resp_write_data   (resp_write_data),
    .response_done     (response_done),
    .peak              (peak),
    .response_cycles   (response_cycles)
  );

  cpi_tap_output u_tap_output (
    .clk                (clk),
    .gclk               (gclk),
    .rst_n              (rst_n),
    .response_done      (response_done),
    .peak               (peak),
    .response_cycles    (response_cycles),
    .cfg_first_path     (frame_first_path),
    .resp_read_enable   (resp_read_enable),
    .resp_read_addr     (resp_read_addr),
    .resp_read_data     (resp_read_data),
    .rb_req             (rb_req),
    .rb_addr            (rb_addr),
    .rb_done            (rb_done),
    .rb_data            (rb_data),
    .tap_valid          (tap_valid),
    .tap_ready          (tap_ready),
    .tap_data           (tap_data),
    .tap_index          (tap_index),
    .tap_first          (tap_first),
    .result_valid       (result_valid),
    .result_peak        (result_peak),
    .result_first_index (result_first_index),
    .result_cycles      (result_cycles),
    .streaming          (streaming),
    .active             (output_active)
  );

endmodule
