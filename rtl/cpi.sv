module cpi (
  // sample bus
  input  logic        clk_smp,
  input  logic        smp_valid,
  input  logic [71:0] smp_data,

  // offset input
  input  logic        clk_sys,
  input  logic        ofs_valid,
  output logic        ofs_ready,
  input  logic [23:0] ofs_time,
  input  logic [23:0] ofs_freq,

  // tap output
  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [31:0] tap_data,
  output logic [8:0]  tap_index,
  output logic        tap_first,

  // register port
  input  logic        clk_reg,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  // resets
  input  logic        rst_smp_n,
  input  logic        rst_sys_n,
  input  logic        rst_reg_n,

  // test
  input  logic        clk_shift,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  test_domain,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
